Placement gate on the mode constraints
======================================

``make ci-place`` places the partition and reads each mode's constraints
afresh on the placed database (``scripts/check_placement.tcl``). Any warning
while the constraints are read fails it, as do unconstrained endpoints,
macros that are not fixed, legal and apart, supply pins off their nets and a
supply grid that is not connected.

The gate was first shown to fail on a copy of the functional constraints
with the output delay of ``status_event`` left out and a false path to a port
that does not exist::

    check_placement: FAIL constraint: [WARNING STA-0366] port 'status_events' not found.
    check_placement: FAIL constraint: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
    check_placement: FAIL 8 unconstrained endpoints

On the project's constraints, the shift mode passes and the functional mode
fails::

    check_placement: FAIL 4 unconstrained endpoints (scan_out[0] to scan_out[3])

The early sign-off run on the placed DEF of run 1 (``signoff run
signoff/port_link.toml --early build/flow/p1/placed.def``) agrees, and passes
the taps::

    PASS  placement    2 of 2 items passed
    FAIL  exceptions   fail paths: 1 of 26 exceptions match no path in any mode: set_false_path at constraints/port_link.func.sdc:105
    FAIL  constrained  fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Once the chains are stitched, ``scan_out`` is driven by the last flop of each
chain, and the functional constraints cut it with a full false path, which
leaves it unconstrained. The same constraints also time the shift paths out
of the lockup latches between unrelated clocks (run 1). Both need a change in
``constraints/port_link.func.sdc``: a bound on ``scan_out`` in place of the
false path, and an exception for the paths from the lockup latches, which the
flow names ``scan_lockup_*``. Until then the gate fails in CI.
