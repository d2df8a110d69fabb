Scan shift through every chain, first runs
==========================================

``make scan-shift`` reads a level's stitched netlist and traces each chain
back from its ``scan_out`` bit through buffers, inverters, lockup latches
and the scan flops' ``SI`` pins to its ``scan_in`` bit, entering a
partition copy where a top chain passes through one. Every scan flop must
sit on exactly one chain, and each chain's length, first flop and last flop
must match the stitcher's report (``scan_chains.txt``). The script then
simulates the netlist with cell models built from the kit's Liberty (the
clock gate's model is written by the script, since Liberty leaves it out),
holds ``test_mode`` and ``scan_en`` at 1, and shifts on ``scan_clk`` at
100 MHz. Each chain gets its length plus 64 zeros, a single one, as many
zeros again, a random block of the same length (seed 1) and a flush. Every
bit at every ``scan_out`` is compared from the cycle in which the first
pattern bit arrives, with the chain's inversions counted from the trace
(each ``SDFH`` flop has only ``QN``).

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - flops
     - lockup latches
     - wrong bits
     - result
     - time
   * - ``port_link`` routed, run 9 of ``runs/port_link_first_signoff.rst``
     - 4 (1,121, 1,121, 1,121, 1,122)
     - 4,485
     - 4
     - 0
     - PASS
     - 15 s
   * - ``link_top`` placed, with the run 9 partition in every copy
     - 36 (four of 5,616, 32 of the partition)
     - 58,344
     - 33
     - 0
     - PASS
     - about 10 min

The partition's chains with an odd flop count come out inverted at
``scan_out``, the 1,122-flop chain does not. The top's netlist was written
from its placed DEF (``make build/checks/link_top_placed.v LEVEL=link_top
PARTITION_LEF=build/port_link/port_link.lef``)
of the placement then in ``build/link_top``, with its own chain report::

    make scan-shift LEVEL=port_link CHECK_BUILD=<run 9 build>
    make scan-shift LEVEL=link_top CHECK_NETLIST=build/checks/link_top_placed.v \
        PARTITION_BUILD=<run 9 build>

Checks on bad inputs
--------------------

Two copies of the run 9 netlist were made in ``build/checks/bad``. In the
first, the ``SI`` nets of two flops were exchanged between chains: flop 101
of chain 0 (``u_lane1.write_data[2]``) and flop 301 of chain 1
(``u_elastic0.read_data[18]``). Both the trace and the simulation failed::

    chain  flops traced lockups inverts shifted  wrong  result
        0   1121   1321       2     yes    1321    904  FAIL
        1   1121    921       1     yes     921    704  FAIL
    scan_shift: FAIL chain 0 starts at scan_in[1], not at scan_in[0]
    scan_shift: FAIL chain 0 has 1321 flops from u_elastic0.entries[6][16]$_DFFE_PP_ to
        u_elastic0.entries[2][16]$_DFFE_PP_, the report 1121 from u_lane1.in_header[0]$_DFF_P_ to ...

In the second, the ``SE`` pin of ``u_elastic0.read_data[18]`` was tied to
0. The chain still traces as before, so only the simulation can see it::

    chain  flops traced lockups inverts shifted  wrong  result
        1   1121   1121       2     yes    2286   2915  FAIL
    scan_shift: chain 1: first wrong bit at cycle 1120, expected 1, seen x
    FIGURE scan_chains_failed 1

Not checked
-----------

The top has no routed netlist yet, so its chains were shifted in the placed
netlist. The simulation has no delays, so shift hold and the lockup
latches' timing are left to the shift mode's timing at sign-off.
