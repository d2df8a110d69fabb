ECO 1: the lost-SKPEND test on both RTLs
========================================

The test comes from the deskew section of the units page and was written
before the RTL change. It is the bench patch of ECO 1 (``eco/eco1``): a
run ``+test=skpend`` that loses a SKPEND on lane 0 and then on lane 1 in
traffic both ways, at the largest skew that the receive tolerance accepts
(seven words) at +300 and -300 ppm, and once at six words with runs of four
valid-low cycles, one of which falls inside each set that loses its SKPEND.
It checks through the pins that no packet is lost or delivered twice, that
neither side sends LBAD or LRTY, that no header, payload or link-command
error is reported, that the link does not restart and that credits settle.
With the white-box checkers bound it also checks that neither buffer
restarts, that the deskew does not give up and that the lanes' offset after
each lost SKPEND equals the offset before it. The run ends with a stretch of
lane skew far beyond the tolerance on a quiet link, which must make lane 0's
buffer stop and restart its reads at the start level. The crc run's
lost-SKPEND block now also checks that no replay follows.

Release 1.0's RTL with the bench patch alone (``make eco-source
ECO_PATCHES=eco/eco1/bench.patch``), sign-off bench::

    FAIL  bench        16 of 20 items passed, 36 s
    fail run/test=crc,seed=3: ERROR at 22665.500 ns: port replayed 1 times after a lost SKPEND
    fail run/test=skpend,ppm=300,skew=7: ERROR at 4206.500 ns: port 0 partner to host: packet 8000000c (DPH, 1012 bytes, seq 5) lost, packet 8000000e delivered after it
    fail run/test=skpend,ppm=-300,skew=7: ERROR at 8111.500 ns: SKPEND lost on lane 0: LRTY from the port went from 0 to 1
    fail run/test=skpend,ppm=300,skew=6,cluster=4: ERROR at 6221.500 ns: port 0 partner to host: packet 8000001a (DPH, 658 bytes, seq 4) lost, packet 8000001c delivered after it

With the checkers bound, release 1.0 also shows the give-up and the lost
alignment::

    ERROR at 2164.800 ns: deskew: bonded lanes met a SKPEND lost on lane 0, ordered_set_end 0, holds 10
    ERROR at 8113.500 ns: SKPEND lost on lane 0: elastic buffer read starts went from 2 to 4
    ERROR at 8113.500 ns: SKPEND lost on lane 0: deskew give-ups went from 0 to 3
    ERROR at 8657.600 ns: deskew: bonded lanes met a SKPEND lost on lane 1, ordered_set_end 0, holds 01
    ERROR at 10276.800 ns: deskew: lane 1 31 words ahead of lane 0 at the set after a lost SKPEND, 0 at it

With both patches the sign-off bench passes all 12 runs (20 items) in
Verilator and in the simulator, ``make LEVEL=port_link bench-probes`` in the
ECO's copy passes 12 of 12 runs with 0 give-ups, 2 lost-SKPEND ends a run
and an offset of 0 before and after each, and the top's bench passes its
10 runs with the patched partner model.

Mutants
-------

With only the lost-SKPEND blocks, three hand-written mutants survived on the
patched RTL: the deskew's wait count and bonding flag (94, 106), whose only
hold had been the crc run's bonded lost SKPEND, and lane 0's out-of-range
stop (top14), which only the overflow after that give-up had exercised.
Two further blocks bring them back: the crc run loses the SKPEND of the first
ordered set after a link reset, while the lanes are not yet bonded, and the
skpend runs end with the stretch beyond the tolerance. ``make LEVEL=port_link
probe-mutants`` in the copy then catches all seven partition mutants, top14
by the start-level check (``reads started at fill 1, the start level is
2``). Through the pins alone, top14 only restarts one word early, so the
sign-off bench without the checkers does not catch it.

Lost SKPEND before the lanes are bonded
---------------------------------------

A probe outside the patch lost a SKPEND in the first ordered set after a
link reset, with a 200 us watchdog, on the patched RTL:

.. list-table::
   :header-rows: 1

   * - skew, offset
     - lanes aligned after
     - give-ups
     - buffers out of range (lane 0 / 1)
   * - 3 words, +300 ppm
     - 0.24 us
     - 1
     - 0 / 0
   * - 5, 6 and 7 words, +300 ppm; 7 words, -300 ppm; 6 words with runs of 4
     - 1.31 to 1.32 us
     - 4 or 5
     - 1 / 1

From five words of skew on, the device's first two data packets, sent while
the lanes were apart, are lost. The port sends no LBAD for them because no
later header reaches it, and the bench's device model has no pending-header
timer, so traffic from the device did not resume within 200 us. Whether a
real device's timer restores it was not checked. This case is unchanged from
release 1.0 and is listed as a weakness in the README.
