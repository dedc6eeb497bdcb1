P23: release run of 1.1
=======================

P23 is the release run of release 1.1: ``make signoff`` from a fresh clone of commit 3574e2e with an empty build folder, an empty home
folder and only ``PATH`` and the kit variables set, on 8 threads, from 11:31 to 14:06 on 2026-12-26 (155 minutes). The clone stood
beside the locked limits, so ``signoff``'s lock check compared them. No CI trial or other flow run shared the machine with it: only
these records were written beside it.

Commit 3574e2e builds what dbf510b builds. ``git diff --stat dbf510b 3574e2e`` over ``flow``, ``scripts``, ``Makefile``,
``designs``, ``constraints``, ``rtl``, ``model``, ``tb``, ``tests``, ``.ci`` and ``signoff`` lists one file, ``signoff/pending``,
whose one row changed only in its reason text. The other commits between them change the README, the documents and the run records.

P22, the release run of dbf510b in the session before, rebuilt P21's placement and routed database byte for byte, finished its ECO
and its views, and ended with that session in its ``signoff`` run, without a verdict (``runs/p21_held_tree.rst``).

Result
------

The flow rebuilt the earlier runs' databases byte for byte. ``4_5_place.odb`` has the MD5 sum of the placement that release 1.0
built and P21 started from, ``5_2_grt.odb`` and ``6_2_fill.odb`` have those of P21, and the final DEF that ``signoff`` exports from
``6_final.odb`` (``build/signoff_runs/occ_full/layout/final.def``) has that of P22. The ECO printed the same lines as P22's, its
sizing step included, and the ECO lines recorded for P22 (``runs/p21_held_tree.rst``) stand unchanged in its log. Global routing
took 1,721 s against P22's 1,375 s and P12's 678 s, and the ECO 3,446 s against P12's 1,516 s. The held layout's ECO routes every net
globally again and runs four antenna rounds and the sizing step's route, against three rounds on P12. The time of each part of the
ECO, and why P23's global routing took longer than P22's on the same inputs, were not measured.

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
   * - 69
     - 15
     - 723
     - 71
     - 78
     - 1,721
     - 1,067
     - 3,446
     - 166
     - 1,947

The ``signoff`` run's verdict (``build/signoff_runs/occ_full.log``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  bench        15 of 15 items passed, 91 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  macros       7 of 7 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  slack        45 of 45 items passed, 146 s
   PASS  corners      12 of 12 items passed, 146 s
   PASS  placement    4 of 4 items passed, 189 s
   PASS  constrained  19 of 19 items passed, 239 s
   PASS  gatesim      22 of 22 items passed, 239 s
   PASS  clocks       10 of 10 items passed, 239 s
   PASS  sdc          21 of 21 items passed, 239 s
   PASS  power        4 of 4 items passed, 242 s
   PASS  exceptions   3 of 3 items passed, 242 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  rtl          6 of 6 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 319 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  lvs          10 of 10 items passed, 580 s
   PASS  drc          3 of 3 items passed, 1101 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures, which ``--record`` wrote to ``runs/signoff.csv``: setup +0.201 ns at ss (``u_traceback.capture_valid``
to ``u_traceback.start_second[0][8]``), hold +0.054 ns at ff (``scan_in[6]`` into the scan input of ``u_trans_cost.s_clamped[0][4]``,
in both modes), +0.159 ns at tt and +0.402 ns at ss, 0 slew misses (worst 0.513 ns at an SRAM address pin at ss, against 0.75 ns),
register clock pins at most 90 ps at tt, port skew on ``clk`` 0.141 ns at ss, IR drop 1.80% on VPWR and 1.70% on VGND, 120.1 mW at
tt on the workload, 34,727 synthesized cells, 46,635 placed cells and a routed cell area of 449,310 um² (P12: 428,396 um²). LVS
compared 409,781 instances, 43,089 nets and 133 ports. The flow's ECO stage ended at +0.201 ns on ``clk`` and +3.312 ns on ``vclk``
at ss and +0.044 ns of hold on ``clk`` at ff, with no antenna net after its sizing step, which sized one gate.

Held wire
---------

Every routing stage prints the share of the 33 upper clock nets' wire that lies on met3 and met4, and each net under 90%. The lines of
P23's stage logs::

   grt_repaired: 33 upper clock nets, 73.2% on met3 and met4, 19 under 90%: clk_node_1_3_net 88%, clk_node_3_15_net 89%, clk_node_3_10_net 81%, clk_root 64%, clk_node_3_14_net 82%, clk_node_3_13_net 79%, clk_node_3_12_net 13%, clk_node_3_11_net 80%, clk_node_3_9_net 38%, clk_node_3_8_net 84%, clk_node_3_7_net 86%, clk_node_3_6_net 30%, clk_node_3_5_net 76%, clk_node_3_4_net 78%, clk_node_3_3_net 15%, clk_node_3_2_net 22%, clk_node_3_1_net 79%, clk_node_2_6_net 87%, clk_line_1_net 75%
   grt: 33 upper clock nets, 85.6% on met3 and met4, 17 under 90%: clk_node_3_15_net 88%, clk_node_3_10_net 81%, clk_root 64%, clk_node_3_14_net 82%, clk_node_3_13_net 79%, clk_node_3_12_net 80%, clk_node_3_11_net 80%, clk_node_3_9_net 83%, clk_node_3_8_net 84%, clk_node_3_7_net 87%, clk_node_3_6_net 75%, clk_node_3_5_net 76%, clk_node_3_4_net 78%, clk_node_3_3_net 81%, clk_node_3_2_net 79%, clk_node_3_1_net 79%, clk_node_2_6_net 88%
   drt: 33 upper clock nets, 96.0% on met3 and met4, 3 under 90%: clk_root 85%, clk_node_3_12_net 84%, clk_node_3_3_net 87%
   eco_grt: 33 upper clock nets, 78.5% on met3 and met4, 18 under 90%: clk_line_0_net 89%, clk_node_3_15_net 88%, clk_node_3_10_net 82%, clk_root 58%, clk_node_3_14_net 81%, clk_node_3_13_net 42%, clk_node_3_12_net 79%, clk_node_3_11_net 80%, clk_node_3_9_net 13%, clk_node_3_8_net 84%, clk_node_3_7_net 87%, clk_node_3_6_net 74%, clk_node_3_5_net 76%, clk_node_3_4_net 77%, clk_node_3_3_net 81%, clk_node_3_2_net 79%, clk_node_3_1_net 41%, clk_node_2_6_net 88%
   eco: 33 upper clock nets, 89.2% on met3 and met4, 4 under 90%: clk_root 85%, clk_node_3_13_net 54%, clk_node_3_9_net 11%, clk_node_3_1_net 53%

The tree stage's padding and the stage reports' clock figures (``5_1_cts.log``, ``5_2_grt.log``), and the first global route's
use of met3 and met4, with no overflow on any layer::

   cts: round 1 put 81 delay cells in front of 81 leaves
   cts: round 2 put 9 delay cells in front of 9 leaves
   cts: round 3 put 0 delay cells in front of 0 leaves
   cts: after padding, core clock sinks arrive 2.949 to 3.380 ns, skew 0.431 ns
   cts: clk at ss, insertion delay 2.659 to 3.372 ns, skew 0.713 ns
   grt: clk at ss, insertion delay 3.019 to 3.891 ns, skew 0.872 ns
   met3            551404         99717           18.08%             0 /  0 /  0
   met4            371919         28361            7.63%             0 /  0 /  0

The ECO
-------

The ECO's own lines on P23 (``build/occ/6_3_eco.log``)::

   eco: 42036 nets to route again
   eco: 0 violations after detailed routing
   eco: round 1, 232 nets break an antenna rule
   eco: 0 violations after antenna repair
   eco: round 2, 12 nets break an antenna rule
   eco: 0 violations after antenna repair
   eco: round 3, 1 nets break an antenna rule
   eco: 0 violations after antenna repair
   eco: round 4, 1 nets break an antenna rule
   eco: 0 violations after antenna repair
   eco: 1 gates sized up on nets that still break an antenna rule
   eco: 0 violations after sizing
   eco: 0 nets break an antenna rule after the last round
   eco: 33 upper clock nets, 89.2% on met3 and met4, 4 under 90%: clk_root 85%, clk_node_3_13_net 54%, clk_node_3_9_net 11%, clk_node_3_1_net 53%
   eco: setup slack ss clk 0.201 ns
   eco: setup slack ss vclk 3.312 ns
   eco: setup slack ss unclocked 3.349 ns
   eco: hold slack ss vclk 0.320 ns
   eco: hold slack ss clk 0.371 ns
   eco: hold slack ss unclocked 0.402 ns
   eco: setup slack ff clk 3.783 ns
   eco: setup slack ff vclk 5.021 ns
   eco: setup slack ff unclocked 5.062 ns
   eco: hold slack ff vclk 0.063 ns
   eco: hold slack ff clk 0.044 ns
   eco: hold slack ff unclocked 0.149 ns
   eco: clk at ss, insertion delay 2.636 to 3.387 ns, skew 0.751 ns
   eco: vclk at ss, insertion delay 0.973 to 1.098 ns, skew 0.125 ns
   eco: clk at ff, insertion delay 1.021 to 1.293 ns, skew 0.273 ns
   eco: vclk at ff, insertion delay 0.376 to 0.428 ns, skew 0.052 ns

Project scripts
---------------

Each script's verdict line in ``make signoff``'s output. The two SIGNOFF PARTIAL lines are ``make bench-ihp`` (lock, design and
bench on the RTL with the IHP wrappers) and ``make early-ihp`` (the early checks on the IHP netlist). PARTIAL is the verdict of a run
that leaves checks out, and it exits 0 only when every check that ran passed. ``make ihp-timing`` printed setup +4.575 ns and hold
+0.052 ns on ``clk`` at slow 1.08 V 125 C in both modes, and ``make ihp-netlist-bench`` 11 of 11 bench runs passing::

   xcheck: PASS, no unknown output in 1745 core and 1552 vector cycles, 720 labels
   xcheck: PASS
   latency: PASS, survivor costs 1 of 2 cycles, first label 10 of 11 cycles
   scan_shift: PASS, every chain returned the pattern after exactly its length
   scan_shift: PASS
   cell_count: PASS, 34727 sky130 cells, -0.8% from 35000 (window 33250 to 36750)
   check_floorplan: pass: aspect ratio 1.599 (1.6 required)
   check_floorplan: pass: utilization 45.2% (46% within 2 points)
   check_floorplan: all checks passed
   clock_tree: func ss, 3849 sinks, insertion delay 2.913 to 3.387 ns (limit 3.5), skew 0.474 ns (limit 0.6): PASS
   clock_tree: func ff, 3849 sinks, insertion delay 1.128 to 1.293 ns (limit 3.5), skew 0.165 ns (limit 0.6): PASS
   clock_tree: shift ss, 3849 sinks, insertion delay 2.913 to 3.387 ns (limit 3.5), skew 0.474 ns (limit 0.6): PASS
   clock_tree: shift ff, 3849 sinks, insertion delay 1.128 to 1.293 ns (limit 3.5), skew 0.165 ns (limit 0.6): PASS
   clock_tree: PASS, insertion delay and skew within limits in every mode and corner
   idle_power: full load 45.453 mW, idle 4.584 mW, ratio 10.09% at sky130_fd_sc_hd__tt_025C_1v80
   idle_power: PASS, idle standard-cell power is 10.09% of full load, limit 15%
   views_link: netlist, occ.v links with 409781 instances: PASS
   views_link: ss, 127 signal pins each carry a timing path, worst setup 8.673 ns and hold 1.015 ns with zero port delays: PASS
   views_link: ff, 127 signal pins each carry a timing path, worst setup 11.654 ns and hold 0.319 ns with zero port delays: PASS
   views_link: tt, 127 signal pins each carry a timing path, worst setup 10.782 ns and hold 0.523 ns with zero port delays: PASS
   views_link: PASS
   SIGNOFF PARTIAL occ_ihp (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL occ_ihp (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
   ihp_timing: PASS, setup and hold met in func and shift, reports in build/occ_ihp/timing
   ihp_netlist_bench: PASS
   signoff: SIGNOFF PASS and every project script passed

The release bars
----------------

After P23, its clone was moved to 1f9a37c, which changes only documents and run records, empties ``signoff/pending`` and carries
P23's figures in ``runs/signoff.csv``. ``signoff run signoff/occ.toml --release -j 8 --out build/signoff_runs/occ_release`` then read
P23's database and layout with nothing open. It took 30 minutes, and its record check compared 22 figures with ``runs/signoff.csv``::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS occ: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against P21 and P22
-------------------

P21 is the candidate, judged after ECO E5 and before the sizing step. P22 and P23 ran the same flow from clean clones. Setup and hold
are ``signoff``'s figures, from ``signoff run --only electrical,slack,clocks`` on P21 and P22 and from the full run on P23.

.. list-table::
   :header-rows: 1

   * - Figure
     - P21
     - P22
     - P23
   * - ``make clock-tree``, both modes, ss
     - 2.913 to 3.387 ns, skew 0.474 ns
     - 2.913 to 3.387 ns, skew 0.474 ns (run beside ``make signoff``)
     - 2.913 to 3.387 ns, skew 0.474 ns
   * - ``make clock-tree``, both modes, ff
     - 1.128 to 1.293 ns
     - 1.128 to 1.293 ns (run beside ``make signoff``)
     - 1.128 to 1.293 ns
   * - setup at ss
     - +0.201 ns
     - +0.201 ns
     - +0.201 ns
   * - hold at ff, tt and ss
     - +0.054, +0.159, +0.402 ns
     - +0.054, +0.159, +0.402 ns
     - +0.054, +0.159, +0.402 ns
   * - mean ``clk`` arrival at ss, port skew on ``clk``
     - 2.942 ns, 0.141 ns
     - 2.942 ns, 0.141 ns
     - 2.942 ns, 0.141 ns
   * - register clock-pin slew at tt
     - 90 ps
     - 90 ps
     - 90 ps
   * - idle power
     - 10.09%
     - not run
     - 10.09%
   * - upper nets on met3 and met4 after the ECO
     - 89.2%
     - 89.2%
     - 89.2%
   * - nets that break an antenna rule
     - 1 (no sizing step)
     - 0
     - 0

No figure differs by more than 5 ps. Every item of ``signoff``'s slack, electrical and clock checks is the same on P22 and P23 to the
last digit that the report prints. P21's ``clk`` arrivals and port skews differ from P23's by 0.003 ps or less, and its minimum pulse
width at ff by 0.2 ps, because the sizing step changed one ``inv_1`` to an ``inv_2`` after P21 was judged.

Not done
--------

- The clock-tree path arcs of P23's Liberty views were not compared with ``report_clock_latency``, as they were on run P9.
- ``occ_pg.v`` was not read back, and no router has used the abstract.
