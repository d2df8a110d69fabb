Release 1.0: the release bars on the signed-off build
=====================================================

``make release SIGNOFF_JOBS=4`` ran the sign-off command with
``--release`` on both levels, side by side, on the build of runs 38 and 39
(one ``make signoff`` from a clean checkout of c9eb18e), from a checkout of
77a9bac. The commits between c9eb18e and 77a9bac
change only the documents, the run records and pictures, the picture
script and the names of two mutant cases; each file that the sign-off
command read (RTL, benches, constraints, design descriptions, the routed
layout and the partition's views) has the same checksum in the reports of
both runs. Run 40 is the partition and run 41 the top::

    SIGNOFF PASS port_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS link_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the locked limits (``lock``) and held each
level's figures to ``runs/signoff.csv`` (``record``), which runs 38 and 39
wrote with ``--record`` and so did not compare; every figure but the
simulation's run time is equal. A first attempt, from a checkout in which the sign-off command found no
lock to compare, was stopped after the partition's run, which had printed
``lock`` as not applicable.

Checks with nothing to judge
----------------------------

- ``frozen``: no ECO has frozen a database yet.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is compared with a built one.
- ``faults``: the project lists no fault of its own.
- ``macros`` and ``levels`` (partition only): it holds no macro and no
  hardened block.

Notes of the release run
------------------------

Excerpts of the sign-off command's notes that bear on what the release
means (run 40 and run 41)::

    port_link: PASS  lock         2 of 2 items passed, 0 s
    port_link: PASS  equiv        5 of 5 items passed, 219 s
    port_link: PASS  slack        39 of 39 items passed, 227 s
    port_link: PASS  rtl          5 of 5 items passed, 354 s
    port_link: PASS  drc          3 of 3 items passed, 725 s
    port_link: note: the deck ran on 36 of the die's 66 windows; --seed draws others
    port_link: PASS  goals        3 of 3 items passed, 0 s
    port_link: PASS  record       21 of 21 items passed, 0 s
    link_top: PASS  lock         2 of 2 items passed, 0 s
    link_top: PASS  slack        45 of 45 items passed, 1256 s
    link_top: note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
    link_top: note: timed by the project's Liberty views as given, not flat: port_link
    link_top: PASS  equiv        6 of 6 items passed, 1385 s
    link_top: PASS  rtl          7 of 7 items passed, 1765 s
    link_top: note: not a full proof: 8 of 70368 compare points rest on 20000 random cycles (u_registers.core_reply[24], u_registers.core_reply[25], u_registers.core_reply[26] and 5 more)
    link_top: note: the power of fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    link_top: PASS  drc          3 of 3 items passed, 7433 s
    link_top: note: the deck ran on 292 of the die's 1456 windows; --seed draws others
    link_top: PASS  goals        4 of 4 items passed, 0 s
    link_top: PASS  record       22 of 22 items passed, 0 s

The top is timed with the partition's Liberty views, and its payload banks
and regfiles with their typical-only models; the project's own flat
timing of both routed netlists gave +37.6 ps of setup at SS and +7.9 ps of
hold at FF (run 39, ``make flat-timing``). The ``rtl`` check settled all
but eight of the top's compare points by proof; the eight left, the top
byte of the APB read reply, rest on random cycles, as in run 39. The
``equiv`` check left no point to simulation at either level.

Each release run took as long as its sign-off run: 840 s for the
partition and 7,433 s for the top, whose DRC ends last, with further DRC
draws running beside it.

DRC windows
-----------

The ASAP7 deck runs on a draw of 10 um windows: 36 of the partition's 66
and 292 of the top's 1,456. Besides the release draw, further draws with
``--only drc --seed N`` passed::

    port_link --seed 1: PASS drc 3 of 3 items passed, 465 s; the deck ran on 36 of the die's 66 windows
    port_link --seed 2: PASS drc 3 of 3 items passed, 485 s; the deck ran on 36 of the die's 66 windows
    port_link --seed 3: PASS drc 3 of 3 items passed, 410 s; the deck ran on 36 of the die's 66 windows
    link_top --seed 1: PASS drc 3 of 3 items passed, 3854 s; the deck ran on 292 of the die's 1456 windows
    link_top --seed 2: PASS drc 3 of 3 items passed, 2867 s; the deck ran on 292 of the die's 1456 windows

The draws may overlap, and the sign-off command does not say which
windows it drew, so the share of the top's die that has been through the
deck is not known beyond the 292 windows of each draw.

