R1 and P32: the antenna report on 589c6ab and the release run of 1.4
=====================================================================

A report on 589c6ab measured the GDS and found one net over an antenna limit that neither the flow nor ``signoff`` had shown: on
met3, the side area of ``u_acs.g_second_level[4].u_min3.cost2[11]`` over the gate area at
``u_acs.survivor[0][101]$_SDFFCE_PP0P_/SCD`` was 3772, against 3130 from the technology LEF for the diffusion that joins it there.
R1 rebuilt that layout, and P32 is the release run of the flow that repairs it (design review, row 67). All times are on 2026-12-27.

R1: 589c6ab rebuilt
-------------------

R1 is ``make gds`` in the checkout of 589c6ab with an empty build folder, on 8 threads held to 7 cores, from 19:41 to 21:00. Its ECO
gave the figures of P31 again: 137 nets routed again, 93.7% of the upper clock nets' wire on met3 and met4 with 9 nets under 90%, and
0 nets over an antenna limit after two rounds. The DEF of its routed database and its final DEF differ in the wires of 404 of 42,364
nets, 14 of them new, as on P31.

``check_antennas -verbose`` on that net lists five pins: the driver ``u_acs.group_cost[4][11]$_DFF_P_/Q`` (``sdfxtp_4``), the
flop's ``SCD`` (0.159 um² of gate), ``place15816/A`` and two diodes. The kit's abstract gives the diode's pin ``DIODE`` a gate area
of 0.4347 um², equal to its diffusion, and check_antennas adds every pin's gate area to the gates of the wire it is on. On met3 the
flop's wire holds one diode and the driver, so its limit is 3130.28, and its ratio read 998.55, as if the diode were a gate of 0.4347
um² beside the flop's 0.159. Without the diode's gate area the same wire reads 3728.55. The report measured 3772 on the GDS, and the
difference of 1.2% was not traced.

The final DEF of R1, read through the run-time abstract of commit 1d13c61 and written as a database, gives three nets over a limit in
``signoff run signoff/occ.toml --only antenna``, which reads the database's own abstract. R1's own database passes the same check:

.. list-table:: ``signoff`` antenna on R1's layout
   :header-rows: 1

   * - Cell abstract in the database
     - Verdict
     - Nets over a limit
   * - the kit's
     - PASS
     - none
   * - the run-time copy, diode without gate area
     - FAIL
     - ``u_acs.g_second_level[4].u_min3.cost2[11]`` on met3 at the flop's ``SCD``, 3728.55 against 3130.28; ``net17621`` on met3
       at ``_46626_/A1`` (``mux2_1``), 2897.59 against 2773.88; ``net14384`` on met4 at ``u_vec1.u_macro/addr0[5]``, 4878.13
       against 4830.76, with the SRAM pin's assumed 0.06 um²

P32: the flow of e095a1a
------------------------

P32 began as ``make signoff`` from a clean clone of 1d13c61 with an empty build folder and an empty home folder, on 8 threads held to 8
cores, at 19:44. Synthesis, the floorplan, the power grid and placement ran to 19:57. In global routing the antenna repair, which now
counted real gates only, put in more diodes than on R1, and the reroute of its fourth iteration stopped with GRT-0183, a heap
underflow, on ``clk_node_3_12_net``:

.. list-table:: Antenna repair at global routing (``build/occ/5_2_grt.log``)
   :header-rows: 1

   * - Iteration
     - R1 (589c6ab): nets, jumpers, diodes
     - 1d13c61: nets, jumpers, diodes
     - e095a1a: nets, jumpers, diodes
   * - 1
     - 1243, 570, 3309
     - 1243, 570, 3309
     - 1243, 570, 3309
   * - 2
     - 117, 114, 131
     - 191, 118, 631
     - 219, 107, 825
   * - 3
     - 43, 38, 38
     - 75, 41, 208
     - 87, 45, 312
   * - 4
     - 18, 6, 21
     - 33, 14, 92, then GRT-0183
     - 37, 10, 145
   * - 5
     - 10, 0, 14
     - not reached
     - 16, 1, 53

Each iteration's first figure is the count of nets over the limit at a ratio margin of 50%. Three iterations (168e2ea, the
global-route stage alone in the same folder) stopped the same way in the repair pass that follows. A clean clone of 168e2ea (P33) was stopped by hand in placement. Commit e095a1a takes the upper tree's double spacing off for the
incremental repair passes and puts it back before each full global route, each detailed route and each report of the held wire. Its
clock-tree and global-route stages ran in P32's folder from 20:27 to 20:36, and ``make signoff`` went on there from 20:37 to 21:55.
The stages through placement kept 1d13c61's results, whose inputs e095a1a does not change: the clean clone of e095a1a in the CI
trial rebuilt ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb`` and ``4_5_place.odb`` byte for byte.

.. list-table:: Stage times of P32 (s)
   :header-rows: 1

   * - Synthesis to placement
     - Clock tree
     - Global routing
     - Detailed routing
     - ECO
     - GDS, views
     - ``signoff`` run and project scripts
   * - 807
     - 69
     - 360
     - 1,457
     - 572
     - 174
     - 2,478

Detailed routing repaired 211 nets in its first antenna round and 13 in its second, and the third found none. The ECO's lines
(``build/occ/6_3_eco.log``, P31's in ``p31_release.rst``)::

   eco: 0 delay cells in front of early leaves
   eco: 15 buffers added, 29 cells resized, 0 moved, 0 removed
   eco: 136 nets to route again, every other net keeps its wires
   eco: 0 violations after detailed routing, 0 nets without wires
   eco: round 1, 1 nets break an antenna rule
   eco: round 2, 0 nets break an antenna rule
   eco: 33 upper clock nets, 94.5% on met3 and met4, 6 under 90%: clk_root 85%, clk_node_3_13_net 90%, clk_node_3_14_net 86%, clk_node_3_5_net 87%, clk_node_3_4_net 87%, clk_node_1_1_net 89%
   eco: setup slack ss clk 0.307 ns
   eco: setup slack ss vclk 3.863 ns
   eco: hold slack ff vclk 0.074 ns
   eco: hold slack ff clk 0.057 ns

The final database holds 5,485 diodes (13,726 um²), against 4,222 (10,565 um²) on R1. The reported net carries 14 diodes and reads
996.35 on met3 against 5034.32. Setup at ss fell from +0.492 ns on P31 to +0.307 ns, and the cell area rose by 3,250 um². The DEF of
the routed database and the final DEF differ in the wires of 461 of 42,372 nets, 15 of them new, where the ECO routed 136 again
(``occ_eco_rerouted_nets``). The held share of the upper clock nets misses its target again (``occ_held_clock_wire``): 96.4% with two
nets under 90% after detailed routing, 94.5% with six after the ECO.

``make clock-tree``::

   clock_tree: func ss, 3855 sinks, insertion delay 2.901 to 3.343 ns (limit 3.5), skew 0.442 ns (limit 0.6): PASS
   clock_tree: func ss, earliest u_row_ctrl.vec_wr_addr\[0\]$_DFFE_PP_/CLK, latest u_acs.survivor\[0\]\[77\]$_SDFFCE_PP0P_/CLK
   clock_tree: func ff, 3855 sinks, insertion delay 1.110 to 1.273 ns (limit 3.5), skew 0.163 ns (limit 0.6): PASS

The ``signoff`` run of ``make signoff`` ran where its lock check found no locked limits to compare (lock N/A, 28 checks passed,
SIGNOFF PASS). The same ``signoff run signoff/occ.toml --record`` then ran again on the same files with the locked limits at hand, on
6 jobs held to 7 cores, while the project scripts ran::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  crossings    8 of 8 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  placement    4 of 4 items passed, 125 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 270 s
   PASS  slack        45 of 45 items passed, 274 s
   PASS  corners      12 of 12 items passed, 275 s
   PASS  macros       7 of 7 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  clocks       10 of 10 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 352 s
   PASS  constrained  19 of 19 items passed, 352 s
   PASS  sdc          21 of 21 items passed, 353 s
   PASS  power        4 of 4 items passed, 412 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  rtl          6 of 6 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 617 s
   PASS  lvs          10 of 10 items passed, 826 s
   PASS  drc          3 of 3 items passed, 1426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project scripts (``make signoff``'s last part)::

   xcheck: PASS, no unknown output in 1746 core and 1553 vector cycles, 720 labels
   reset_skew: PASS
   reset_take: 20 of 20 cases passed in 48 s
   reset_take: PASS
   reset_cones: rst_n: 0 crossings
   reset_cones: vrst_n: 0 crossings
   reset_cones: PASS
   latency: PASS, survivor costs 1 of 2 cycles, first label 10 of 11 cycles
   scan_shift: PASS, every chain returned the pattern after exactly its length
   cell_count: PASS, 34871 sky130 cells, -0.4% from 35000 (window 33250 to 36750)
   check_floorplan: all checks passed
   clock_tree: PASS, insertion delay and skew within limits in every mode and corner
   idle_power: PASS, idle standard-cell power is 10.05% of full load, limit 15%
   views_link: PASS
   views_arcs: PASS, 24 clock-tree arcs at ss, tt, ff agree with report_clock_latency within 0.01 ps
   pg_netlist: PASS, occ_pg.v links with every supply pin on its own rail and matches occ.v and the database in 84 s
   abstract_route: PASS, 35 nets routed without violations, both supplies fed at every feed point
   PASS  bench        16 of 16 items passed, 39 s                  (make bench-ihp)
   PASS  constrained  19 of 19 items passed, 24 s                  (make early-ihp, with sdc and exceptions)
   ihp_timing: PASS, setup and hold met in func and shift, reports in build/occ_ihp/timing
   ihp_netlist_bench: PASS
   signoff: SIGNOFF PASS and every project script passed
