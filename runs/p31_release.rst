P30 and P31: release runs of 1.3
================================

Both runs are ``make signoff`` from a fresh clone of main with an empty build folder and an empty home folder, on 8 threads, beside the
locked limits. They carry the RTL of 89f4b9e, which changed the output register and the vector reset's path into the core domain after
a second report on a core reset alone (design review, rows 61, 62 and 64), and the ECO's padding of early leaves (00a74af), which trial
E7 had tried first.

Trial E7: the ECO's padding on P29's routed database
----------------------------------------------------

P29's ``make clock-tree`` read the core clock's skew at ss as 0.608 ns against 0.6 ns. Its earliest sink was ``u_bp1``'s SRAM read
clock at 2.663 ns, then decoder registers on the free-running leaves at 2.705 ns, and its latest ``u_row_ctrl.dc_wr_data[46]`` at
3.271 ns. ``u_bp1``'s read gate hangs 1 mm below its tap ``clk_node_3_13``. The tree stage's estimate of that wire made the gate late,
so it got no delay cell, while the routed wire on met3 and met4 made it early.

The ECO now times every clock sink on its own extraction before its repairs and puts delay cells in front of each leaf whose first sink
is more than 0.45 ns ahead of the latest. E7 ran that ECO alone on P29's ``6_2_fill.odb``, on 8 threads, from 08:32 to 08:55 on
2026-12-27 (``build/occ/6_3_eco.log`` of the trial)::

   eco: leaf u_bp1.u_read_gate.u_cell, first sink at 2.664 ns of 3.275, 1 delay cells
   eco: leaf clk_free_2_leaf_5, first sink at 2.728 ns of 3.275, 1 delay cells
   eco: leaf clk_free_2_leaf_10, first sink at 2.712 ns of 3.275, 1 delay cells
   eco: leaf clk_free_2_leaf_11, first sink at 2.706 ns of 3.275, 1 delay cells
   eco: leaf clk_free_2_leaf_12, first sink at 2.708 ns of 3.275, 1 delay cells
   eco: leaf clk_free_2_leaf_13, first sink at 2.707 ns of 3.275, 1 delay cells
   eco: 20 buffers added, 24 cells resized, 0 moved, 0 removed
   eco: 110 nets to route again, every other net keeps its wires
   eco: 0 violations after detailed routing, 0 nets without wires
   eco: setup slack ss clk 0.464 ns
   eco: hold slack ff clk 0.085 ns

.. list-table:: ``make clock-tree`` on P29 and on trial E7 (both modes alike)
   :header-rows: 1

   * - Run
     - ss, insertion delay
     - ss, skew
     - ff, skew
   * - P29
     - 2.663 to 3.271 ns
     - 0.608 ns
     - 0.208 ns
   * - E7
     - 2.741 to 3.270 ns
     - 0.529 ns
     - 0.179 ns

E7 read its own extraction, not the views' SPEF of ``make views``, which extracts again with the same rules. No ``signoff`` check ran
on it.

P30: 00a74af, stopped after global routing
------------------------------------------

P30 ran from 08:58 to 09:43. Its tree stage put the latest sink at 3.65 ns on its estimate and padded 379 leaves up to it, against
3.24 ns and 62 leaves on P29 (``build/occ/5_1_cts.log``)::

   cts: round 1, core clock sinks arrive 2.400 to 3.658 ns
   cts: round 1 put 406 delay cells in front of 379 leaves
   cts: after padding, core clock sinks arrive 3.206 to 3.646 ns, skew 0.440 ns
   grt: clk at ss, insertion delay 3.277 to 4.184 ns, skew 0.907 ns

On P29 the routed latest sink came 35 ps after the tree stage's estimate, so P30 would have missed the 3.5 ns insertion delay. The
latest sinks hung on tap ``clk_node_3_12`` at (1384, 1093) um, whose parent node stood at (1785, 1330) um and whose sibling tap at
(2191, 1806) um. The median cuts of the sixteen tap centres had paired two taps 1.5 mm apart. The new RTL's placement moved the
k-means centres, and with them the cuts. P30 was stopped in detailed routing.

Commit 248beb9 pairs each level of the tree by the least sum of squared distances, over every pairing of that level. The tree stage
alone on P30's placement (trial C1, 2.5 minutes)::

   cts: round 1, core clock sinks arrive 2.552 to 3.428 ns
   cts: round 1 put 93 delay cells in front of 93 leaves
   cts: after padding, core clock sinks arrive 2.990 to 3.428 ns, skew 0.437 ns

The longest path from the hub to a tap is then 2,011 um, against 1,895 um for the best balanced tree over these taps (an exhaustive
search, outside the flow) and 1,846 um with the same pairing on P29's taps.

P31: 248beb9, the release run
-----------------------------

P31 ran from 09:43 to 13:05 on 2026-12-27 (201 minutes), alone on the machine but for short checks: trial C1 ran before it, and
the project's clock-tree script, a DEF comparison and the layout picture ran on its database while its ``signoff`` run went on.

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
   * - 124
     - 26
     - 1,283
     - 132
     - 147
     - 767
     - 4,273
     - 1,247
     - 234
     - 3,849

The tree stage repeated trial C1 (latest sink 3.428 ns on its estimate). Detailed routing took four antenna rounds (214, 8 and 2
nets, then none), against three on P29. The ECO padded no leaf: after routing, no leaf's first sink was 0.54 ns or more ahead of the
latest. Its lines (``build/occ/6_3_eco.log``)::

   eco_start: clk at ss, insertion delay 2.691 to 3.452 ns, skew 0.761 ns
   eco: 0 delay cells in front of early leaves
   eco: 14 buffers added, 28 cells resized, 0 moved, 0 removed
   eco: 137 nets to route again, every other net keeps its wires
   eco: 0 violations after detailed routing, 0 nets without wires
   eco: round 1, 1 nets break an antenna rule
   eco: round 2, 0 nets break an antenna rule
   eco: 33 upper clock nets, 93.7% on met3 and met4, 9 under 90%: clk_node_2_5_net 88%, clk_node_3_10_net 84%, clk_root 85%, clk_node_3_13_net 85%, clk_node_3_14_net 86%, clk_node_3_7_net 90%, clk_node_3_4_net 87%, clk_node_3_3_net 81%, clk_node_3_2_net 90%
   eco: setup slack ss clk 0.492 ns
   eco: setup slack ss vclk 3.909 ns
   eco: hold slack ff vclk 0.072 ns
   eco: hold slack ff clk 0.056 ns

The stage reports' skew sets gate pins and derated arrivals against each other, so it is not the specification's figure (design review,
row 56). ``make clock-tree`` reads the register and SRAM pins::

   clock_tree: func ss, 3855 sinks, insertion delay 2.972 to 3.458 ns (limit 3.5), skew 0.487 ns (limit 0.6): PASS
   clock_tree: func ss, earliest u_row_ctrl.vec_wr_addr\[0\]$_DFFE_PP_/CLK, latest u_acs.survivor\[0\]\[77\]$_SDFFCE_PP0P_/CLK
   clock_tree: func ff, 3855 sinks, insertion delay 1.142 to 1.324 ns (limit 3.5), skew 0.182 ns (limit 0.6): PASS

The insertion delay is within 42 ps of its limit, and the latest sink is the one that trial C1 put latest. The held share of the upper
clock nets misses its target again (``occ_held_clock_wire``): 95.8% with five nets under 90% after detailed routing, 93.7% with nine
after the ECO. The DEF of the routed database (``6_2_fill.odb``, written for the comparison) and the final DEF differ in the wires of
404 of 42,364 nets, 14 of them new, where the ECO routed 137 again (``occ_eco_rerouted_nets``). The same comparison gives 367 nets
against 98 on P29.

The ``signoff`` run's verdict (``build/signoff_runs/occ_full.log``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  crossings    8 of 8 items passed, 147 s
   PASS  antenna      1 of 1 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  grid         7 of 7 items passed, 285 s
   PASS  placement    4 of 4 items passed, 298 s
   PASS  macros       7 of 7 items passed, 399 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  parasitics   3 of 3 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  electrical   19 of 19 items passed, 487 s
   PASS  slack        45 of 45 items passed, 492 s
   PASS  rtl          6 of 6 items passed, 492 s
   PASS  corners      12 of 12 items passed, 497 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  clocks       10 of 10 items passed, 572 s
   PASS  constrained  19 of 19 items passed, 572 s
   PASS  sdc          21 of 21 items passed, 573 s
   PASS  exceptions   3 of 3 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  lvs          10 of 10 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project scripts (``make signoff``'s last part)::

   xcheck: PASS, no unknown output in 1746 core and 1553 vector cycles, 720 labels
   reset_skew: PASS
   reset_take: 20 of 20 cases passed in 91 s
   reset_take: PASS
   reset_cones: rst_n: 0 crossings
   reset_cones: vrst_n: 0 crossings
   reset_cones: PASS
   latency: PASS, survivor costs 1 of 2 cycles, first label 10 of 11 cycles
   scan_shift: PASS, every chain returned the pattern after exactly its length
   cell_count: PASS, 34871 sky130 cells, -0.4% from 35000 (window 33250 to 36750)
   check_floorplan: all checks passed
   clock_tree: PASS, insertion delay and skew within limits in every mode and corner
   idle_power: PASS, idle standard-cell power is 10.07% of full load, limit 15%
   views_link: PASS
   views_arcs: PASS, 24 clock-tree arcs at ss, tt, ff agree with report_clock_latency within 0.01 ps
   pg_netlist: PASS, occ_pg.v links with every supply pin on its own rail and matches occ.v and the database in 98 s
   abstract_route: PASS, 35 nets routed without violations, both supplies fed at every feed point
   PASS  bench        16 of 16 items passed, 45 s                  (make bench-ihp)
   PASS  constrained  19 of 19 items passed, 30 s                  (make early-ihp, with sdc and exceptions)
   ihp_timing: PASS, setup and hold met in func and shift, reports in build/occ_ihp/timing
   ihp_netlist_bench: PASS
   signoff: SIGNOFF PASS and every project script passed

.. list-table:: Before and after, release runs (figures of the ``signoff`` run and the project scripts)
   :header-rows: 1

   * - Figure
     - P29 (1.2)
     - P31 (1.3)
   * - ``signoff`` verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup, ss
     - +0.480 ns
     - +0.492 ns
   * - hold, ff / tt / ss
     - +0.072 / +0.185 / +0.383 ns
     - +0.058 / +0.161 / +0.393 ns
   * - ``make clock-tree``, ss
     - 2.663 to 3.271 ns, skew 0.608 ns (fail)
     - 2.972 to 3.458 ns, skew 0.487 ns
   * - ``make clock-tree``, ff
     - 1.040 to 1.248 ns, skew 0.208 ns
     - 1.142 to 1.324 ns, skew 0.182 ns
   * - port skew on ``clk``, ss
     - 0.253 ns
     - 0.114 ns
   * - register clock-pin slew, tt
     - 80 ps
     - 89 ps
   * - idle power
     - 10.10%
     - 10.07%
   * - IR drop, VPWR / VGND
     - 1.79% / 1.75%
     - 1.79% / 1.75%
   * - cell area
     - 434,221 um²
     - 432,487 um²
   * - synthesized cells
     - 34,842
     - 34,871
   * - tree stage's delay cells
     - 64 in two rounds
     - 109 in three rounds
   * - ECO
     - 14 buffers, 24 resized, 98 nets routed again
     - 14 buffers, 28 resized, 137 nets routed again
   * - LVS
     - 410,960 instances, 42,534 nets
     - 411,300 instances, 42,686 nets
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20 (one survivor)
   * - project scripts
     - 15 of 16 pass
     - 18 of 18 pass
   * - run time
     - 181 minutes, partly beside other runs
     - 201 minutes

Not run or not checked on P31: the IHP reference's fast-corner hold (timed by hand on release 1.0 only), a metal density check, and
LVS inside the SRAMs. Trial C1 and P31 share the tree stage's inputs, and their tree-stage lines agree, but C1's database was not
compared with P31's byte for byte.
