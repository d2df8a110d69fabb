Partition sign-off after the receive fix
========================================

The partition was rebuilt from commit cbbdf15 (the receive path's joint
reads and peak SKP decision) with ``make finish LEVEL=port_link`` and
judged with ``signoff run signoff/port_link.toml --record``. Every check
passed, and the verdict is on record in ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 361 s
    PASS  bench        17 of 17 items passed, 361 s
    PASS  ir           2 of 2 items passed, 441 s
    PASS  gatesim      18 of 18 items passed, 460 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 642 s
    SIGNOFF PASS port_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - earlier whole run (54125fe)
     - this run (cbbdf15)
   * - synthesized cells
     - 16,771
     - 16,660
   * - placed cells, utilization
     - 20,246, 64.2%
     - 20,292, 64.7%
   * - setup, worst over modes and corners
     - +46.6 ps
     - +64.3 ps
   * - hold, worst over modes and corners
     - +9.7 ps
     - +8.2 ps
   * - lines, branches covered
     - 98.9%, 98.5%
     - 98.9%, 98.5%
   * - mutants caught (all, control)
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - power, workload at TT
     - 6.66 mW
     - 6.74 mW
   * - static IR drop (VSS)
     - 0.31%
     - 0.36%
   * - die, core area
     - 5,375 um2, 5,044 um2
     - 5,288 um2, 4,960 um2

Surviving mutants, for the bench: a test-mode select stuck at 0, the SKP
decision's cooling term stuck at 1, the link-reset term of the partition's
idle flag stuck at 0, the core gate's test enable inverted, a deskew
constant, the SKP window flag stuck at 1, ``skp_drop`` inverted, a deskew
wait-count bit stuck at 1 and lane 1's ``running`` stuck at 1. Since an
empty elastic buffer now only skips a slot, too many SKP drops cost no
data in the bench, and the drop and cooling mutants go unseen.
