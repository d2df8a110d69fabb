The top's timing audit and the sign-off's patience
==================================================

A clean ``make signoff`` of release 1.0 on another machine of the same
kind ended SIGNOFF FAIL on ``link_top``: ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` errored because the sign-off's timing
audit at func/SS, which runs on one thread, had not finished within its
60-minute time-out. Every other check passed with run 39's figures.

The same four checks were run alone on the rebuilt release 1.0 top
(``signoff run signoff/link_top.toml -j 4 --only
clocks,sdc,constrained,exceptions``), with the partition's ECO being
developed and its sign-off running beside it::

    ERROR sdc          0 of 1 items passed, 4824 s
    ERROR exceptions   0 of 1 items passed, 4824 s
    ERROR clocks       0 of 1 items passed, 4824 s
    ERROR constrained  0 of 1 items passed, 4824 s
    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The six timing runs (two modes, three corners, four at a time) took about
8 minutes each. The audits of func/SS and shift/SS then started together.
The func/SS audit had written 43,774 data-pin rows after 15 minutes, then
timed each of the top's 1,956 port bits in two censuses, before and after
the exceptions, at about 2.5 s a port group. When the time-out stopped it,
the second census had reached 1,539 of 1,841 groups, so the audit needs
about 70 minutes here. The other machine had written 59,040 rows after 60
minutes, about as many as this one at that time, so it is of about the
same speed. Runs 39 and 41 passed these checks, but their reports are not
kept on this machine, so the audit's time in them is not known.

Fix
---

``patience = 10`` in ``signoff/link_top.common.toml``, which both the
release's and the ECO's top configurations include, multiplies every
time-out of the top's run by ten. Each tool's time-out is 20 minutes
times the patience (patience 3 gave the 60 minutes above), so the audit
gets 200 minutes. A machine at half this speed needs about 140. A first
setting of 4 (80 minutes) was too small for such a machine, since it
read the time-out as 60 minutes a unit. The partition's audit takes
a few minutes and keeps the default.

In ``make signoff`` the top's sign-off now runs beside one lane only: the
partition's sign-off, then the own checks of both levels one after the
other. Before, the top's own checks ran in a lane of their own beside the
top's sign-off, so up to three lanes shared the machine while the audit
ran. The wall time of ``make signoff`` is given in
``runs/eco1_signoff_clean.rst``.
