Partition sign-off on the reset-run fix
=======================================

The partition was rebuilt from a clean export of commit 54125fe with
``make synth finish LEVEL=port_link`` and judged with ``signoff run
signoff/port_link.toml --record``. It is the first whole run in which every
check of the partition passes on its own items: bench, coverage (98.9% of
lines, 98.5% of branches), mutants (26 of 30, and 15 of 20 in control
logic), gate simulation on both netlists, equivalence, the RTL check,
structure, crossings, timing in both modes at every corner, layout, power,
IR, DRC and LVS. The commits after 54125fe change only the top's bench and
flow, so the result holds for the partition at the head of the branch.

The run ended ``SIGNOFF FAIL`` only because two rows of
``signoff/pending`` had nothing left under them::

    FAIL  gatesim      16 of 17 items passed, 954 s
            fail pending/*: nothing fails under the pending row port_link:gatesim: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row port_link:record: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared

Both rows are removed, and ``runs/signoff.csv`` is the file that this run
wrote with ``--record``. The lock check printed N/A in the export, which has
no locked copy beside it; CI runs it against the locked limits.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, placed cells
     - 16,771, 20,246
   * - utilization
     - 64.2%
   * - setup, func SS / shift SS
     - +46.6 ps / +1,601 ps
   * - hold, func FF / shift FF
     - +9.7 ps / +12.3 ps
   * - clock latency, skew (report figures, shift mode's skew)
     - 249 ps, 121 ps
   * - power at the workload, IR drop
     - 6.66 mW, 0.31% (2.2 mV)
   * - router violations, DRC
     - 0, 0 (11,547 markers in 12 rules that stock blocks also break)

The ``clock_skew_ns`` figure is the shift mode's, where ``scan_clk`` drives
every tree and lockup latches cover the difference; the functional skews are
in ``clock_tree_partition.rst``.
