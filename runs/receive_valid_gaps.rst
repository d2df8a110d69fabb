Receive path across runs of valid-low cycles
============================================

Failing test
------------

The partition bench's run ``+test=skp +ppm=-300 +skew=2 +phase_ps=2100
+cluster=8 +seed=9`` failed on the RTL of 728cb12::

    ERROR at 37297.500 ns: port 0 partner to host: packet 8000009c (DPH, 1019 bytes, seq 5) lost, packet 8000009e delivered after it
    ...
    ERROR at 101526.500 ns: traffic did not drain: 6 to the host and 0 to the device outstanding
    BENCH FAIL (7 errors)

The partner's PHY there bunches the valid-low cycles, one in 33 on
average, into runs of eight.

Diagnosis
---------

Each lane's elastic buffer read on its own. Its reads stop on underflow and
start again at a fill of two, so a run of valid-low cycles that emptied one
lane gave that lane read slots without a word while the other lane read.
Deskew and bonding pair words only while both lanes carry data, so the pair
was lost until the next ordered set realigned the lanes, and a payload word
with it. The SKP decision averaged the fills over the 32 cycles after each
ordered set. With runs of valid-low cycles the fill rises and falls by the
run's length between ordered sets, at each lane's own phase, so that window
read the fill up to four words off and let the peak run into the depth.

Fix
---

- ``elastic_buffer``: new input ``read_allow``; an empty buffer skips the
  slot and no longer stops its reads; only a fill out of range does.
- ``port_link``: ``read_allow`` is high while each lane has a word or is
  held by deskew, so both lanes read in the same slots.
- ``skp_control``: the decision takes the peak of both fills between two
  ordered sets, a drop above ``ELASTIC_DEPTH`` - 5 and an add below
  ``ELASTIC_DEPTH``/2 - 1, in place of the 32-cycle average.

Figures before and after
------------------------

``make skp-envelope`` runs the bench's SKP test (seed 21, lane 1 at
1700 ps) for runs of 1, 4, 6 and 8 valid-low cycles and 0 to 7 words of
skew, each at +300 ppm and -300 ppm (P pass, F fail, in that order).

Before, RTL of 728cb12 (the check fails: its expected pairs miss)::

     run  skew 0   skew 1   skew 2   skew 3   skew 4   skew 5   skew 6   skew 7
       1  PP       PP       PP       PP       PP       PP       PP       PP
       4  PP       PP       PP       PP       PP       PF       PF       FF
       6  PP       PP       PP       PP       FF       FF       FF       FF
       8  PP       PP       FF       FF       FF       FF       FF       FF

After, with the fix::

     run  skew 0   skew 1   skew 2   skew 3   skew 4   skew 5   skew 6   skew 7
       1  PP       PP       PP       PP       PP       PP       PP       PP
       4  PP       PP       PP       PP       PP       PP       PP       FP
       6  PP       PP       PP       PP       PP       FP       FF       FF
       8  PP       PP       PP       FP       FF       FF       FF       FF

The joint reads alone gave runs of 6 with 4 words of skew and runs of 8
with 2 words at -300 ppm only; the peak decision added +300 ppm to both.
Counting the deskew wait in words rather than cycles changed nothing in
this table and was left out. A run length plus skew of ten words is what
depth 16 holds: beyond it a lane's fill reaches the depth before the
decision can act, and a payload is lost (run 8, skew 3, +300 ppm).

All nine partition bench runs and all ten top bench runs pass on the fixed
RTL; the bench line rate stays at 99.83% (partition) and 100% (top).
