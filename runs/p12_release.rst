P12: release run of 1.0
=======================

P12 is the release run of release 1.0: ``make signoff`` from a fresh clone of commit 3c0aa99 with an empty build folder, an empty home
folder and only ``PATH`` and the kit variables set, on 8 threads, from 14:19 to 15:59 on 2026-12-25 (99 minutes). The clone
stood beside the locked limits, so ``signoff``'s lock check compared them. The CI trial of the same commit ran beside it for
16 minutes, during detailed routing and the ECO.

A first release run from commit 435c70b was stopped in detailed routing when run P10 had shown that ``make signoff`` wrote no log of
the verdict in a clean checkout, and that a clone away from the locked limits leaves the lock check with nothing to compare. Commit
3c0aa99 mends the first, and P12 was cloned where the limits lie.

Result
------

The flow rebuilt the layout of runs P9 and P10 byte for byte: the final DEF, the final netlist, the abstract, both netlists of the
views and the three Liberty views have the same MD5 sums as P9's. The views' SPEF and SDC files differ only in their date line, and
the GDS only in the date records of its library and structures.

.. list-table:: Stage times (s)
   :header-rows: 1

   * - Synthesis
     - Floorplan, grid, scan
     - Global placement
     - Stitch, resize, place
     - Clock tree
     - Global routing
     - Detailed routing
     - ECO
     - GDS, views
     - ``signoff`` run and project scripts
   * - 55
     - 10
     - 515
     - 56
     - 66
     - 678
     - 1,168
     - 1,516
     - 157
     - 1,729, of which the DRC check took 1,020

The ``signoff`` run's verdict, whose log ``make signoff`` now keeps in ``build/signoff_runs/occ_full.log``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  bench        15 of 15 items passed, 45 s
   PASS  crossings    7 of 7 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   19 of 19 items passed, 161 s
   PASS  slack        45 of 45 items passed, 162 s
   PASS  corners      12 of 12 items passed, 162 s
   PASS  macros       7 of 7 items passed, 197 s
   PASS  constrained  19 of 19 items passed, 219 s
   PASS  clocks       10 of 10 items passed, 219 s
   PASS  sdc          21 of 21 items passed, 219 s
   PASS  exceptions   3 of 3 items passed, 219 s
   PASS  gatesim      22 of 22 items passed, 263 s
   PASS  power        4 of 4 items passed, 271 s
   PASS  routing      6 of 6 items passed, 303 s
   PASS  rtl          6 of 6 items passed, 329 s
   PASS  mutants      2 of 2 items passed, 349 s
   PASS  ir           2 of 2 items passed, 402 s
   PASS  lvs          10 of 10 items passed, 590 s
   PASS  drc          3 of 3 items passed, 1020 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures, which ``--record`` wrote to ``runs/signoff.csv`` unchanged from P9's: setup +0.372 ns at ss (``row_w_smooth`` to
``t_product``), hold +0.365 ns at ss, +0.128 ns at tt and +0.044 ns at ff (``scan_in[7]`` into a synchronizer's scan input, in both
modes), 0 slew misses (worst 0.649 ns at an SRAM address pin at ss), register clock pins at most 90 ps at tt, port skew on ``clk`` 0.164
ns at ss, IR drop 1.80% on VPWR and 1.70% on VGND, 119.1 mW at tt on the workload, 34,727 synthesized cells. The flow's ECO stage ended
at +0.372 ns on ``clk`` and +3.433 ns on ``vclk`` at ss, with no antenna violation after its third round.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make xcheck``
     - pass: no unknown output in 1,745 core and 1,552 vector cycles, 720 labels
   * - ``make latency``
     - pass: survivor costs 1 of 2 cycles over 13,003 blocks, first label 10 of 11 cycles over 56 rows
   * - ``make scan-shift`` (final netlist)
     - pass: 8 chains (547, 6 of 548, 56 flops), 0 wrong bits
   * - ``make cell-count``
     - pass: 34,727 sky130hd cells (IHP 33,405)
   * - ``make check-floorplan``
     - pass: aspect ratio 1.599, utilization 45.2% at placement, 0 of 165 capture registers away from their pins
   * - ``make clock-tree``
     - **fail**: clk at ss 3.410 to 3.839 ns against 3.5 ns, skew 0.429 ns, in both modes, and 1.342 to 1.549 ns at ff
   * - ``make idle-power``
     - pass: 10.11% (4.539 of 44.914 mW at tt)
   * - ``make views-link``
     - pass: 410,836 instances link, 131 signal pins agree in the abstract, each Liberty view and the netlist, and 127 carry a path at
       ss, ff and tt
   * - ``make bench-ihp``
     - pass: lock, design and bench (15 items) on the RTL with the IHP wrappers
   * - ``make early-ihp``
     - pass: lock, constrained, sdc and exceptions on the IHP netlist
   * - ``make ihp-timing``
     - pass: setup +4.575 ns and hold +0.052 ns at slow 1.08 V 125 C in func and shift
   * - ``make ihp-netlist-bench``
     - pass: 11 of 11 bench runs on the IHP reference netlist

``make signoff`` therefore ends with "not signed off": the core clock's insertion delay is the one miss, as on P9.
