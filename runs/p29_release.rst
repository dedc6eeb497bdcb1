P28 and P29: release runs of 1.2
================================

Both runs are ``make signoff`` from a fresh clone of main with an empty build folder and an empty home folder, on 8 threads, beside
the locked limits, so that ``signoff``'s lock check compared them. They are the first release runs of the flow of 87bb292 (repairs on
the last global route, antenna rounds in the detailed-route stage, an ECO that keeps every wire it does not change), and of the RTL
of 3b53d93, which changed the FIFO's read side and the output register after a report on a core reset alone (design review, rows 59
to 62).

P28: 3b53d93, stopped at crossings
----------------------------------

P28 ran from 02:27 to 05:25 on 2026-12-27. The flow and every project script passed, and ``signoff`` failed one check::

   FAIL  crossings    7 of 8 items passed, 150 s
           fail synchroniser/u_label_fifo.write_gray: u_label_fifo.write_gray[4] to u_label_fifo.u_write_sync.first_stage[4]: stage 2 of 3 (u_label_fifo.u_write_sync.second_stage[4]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_label_fifo.u_write_sync.g_third.third_stage[4]
   SIGNOFF FAIL occ (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

The scan stitcher had ended chain 7 on the write pointer synchronizer's second stage, which feeds the new third stage. It skipped only
first stages as chain ends. Commit 8d7ff07 makes it skip every stage whose output feeds another stage's data pin (design review, row
63). Run on P28's global placement, the stitcher then ends chain 7 on ``u_write_sync.g_third.third_stage[0]`` and leaves the other
seven chains as they were. P29 was started from a fresh clone of 8d7ff07 at 04:26, while P28's ``signoff`` run and scripts were
still going.

Other figures of P28, for comparison with P29: setup +0.568 ns on ``clk`` and +4.000 ns on ``vclk`` at ss, hold +0.092 ns at ff (the
ECO stage's extracted figures); ``make clock-tree`` 2.637 to 3.223 ns at ss with 0.587 ns of skew (limit 0.6 ns); the ECO resized 25
cells, added 10 buffers and routed 103 nets again; 34,842 synthesized cells. DRC and LVS passed.

P29: 8d7ff07, the release run
-----------------------------

P29 ran from 04:26 to 07:27 on 2026-12-27 (181 minutes). Its first hour shared the machine with P28's
``signoff`` run and scripts, and from 04:52 to 05:20 with a CI trial (``.ci/run`` in a clean clone of 8d7ff07, with only ``PATH``
and ``PDK_ROOT`` set, which passed in 28 min 16 s). Stage times, so, are not those of an idle machine.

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
   * - 135
     - 22
     - 1,249
     - 147
     - 117
     - 816
     - 3,044
     - 1,114
     - 309
     - 3,917

The detailed-route stage's antenna rounds and the ECO's lines (``build/occ/6_1_drt.log``, ``build/occ/6_3_eco.log``)::

   drt: 0 violations after detailed routing
   drt: round 1, 228 nets break an antenna rule
   drt: round 2, 6 nets break an antenna rule
   drt: round 3, 0 nets break an antenna rule
   drt: 33 upper clock nets, 96.0% on met3 and met4, 3 under 90%: clk_root 85%, clk_node_3_14_net 88%, clk_node_3_5_net 88%
   eco: 14 buffers added, 24 cells resized, 0 moved, 0 removed
   eco: 98 nets to route again, every other net keeps its wires
   eco: 0 violations after detailed routing, 0 nets without wires
   eco: round 1, 1 nets break an antenna rule
   eco: round 2, 0 nets break an antenna rule
   eco: 33 upper clock nets, 93.6% on met3 and met4, 7 under 90%: clk_node_3_1_net 88%, clk_node_3_4_net 87%, clk_node_3_3_net 89%, clk_root 85%, clk_node_3_9_net 90%, clk_node_3_8_net 82%, clk_node_3_5_net 80%
   eco: setup slack ss clk 0.480 ns
   eco: setup slack ss vclk 3.971 ns
   eco: hold slack ff vclk 0.072 ns
   eco: hold slack ff clk 0.098 ns
   eco: clk at ss, insertion delay 2.409 to 3.271 ns, skew 0.862 ns

The held share of the upper clock nets misses its target again (``signoff/pending``, ``occ_held_clock_wire``): 96.0% with three
nets under 90% after detailed routing, 93.6% with seven under 90% after the ECO. How many nets the ECO's detailed router re-laid
beyond the 98 that it routed again (``occ_eco_rerouted_nets``) was not measured on P29.

The ``signoff`` run's verdict (``build/signoff_runs/occ_full.log``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  bench        15 of 15 items passed, 108 s
   PASS  crossings    8 of 8 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  placement    4 of 4 items passed, 315 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  electrical   19 of 19 items passed, 371 s
   PASS  slack        45 of 45 items passed, 372 s
   PASS  corners      12 of 12 items passed, 374 s
   PASS  grid         7 of 7 items passed, 379 s
   PASS  antenna      1 of 1 items passed, 446 s
   PASS  gatesim      22 of 22 items passed, 485 s
   PASS  macros       7 of 7 items passed, 488 s
   PASS  power        4 of 4 items passed, 498 s
   PASS  constrained  19 of 19 items passed, 529 s
   PASS  clocks       10 of 10 items passed, 529 s
   PASS  exceptions   3 of 3 items passed, 532 s
   PASS  sdc          21 of 21 items passed, 534 s
   PASS  routing      6 of 6 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  rtl          6 of 6 items passed, 594 s
   PASS  ir           2 of 2 items passed, 757 s
   PASS  lvs          10 of 10 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 2288 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS occ: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 38 s
   N/A   placement    a netlist has no taps to judge
   PASS  lock         3 of 3 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 31 s
   PASS  sdc          21 of 21 items passed, 31 s
   PASS  exceptions   3 of 3 items passed, 31 s

Its main figures, which ``--record`` wrote to ``runs/signoff.csv``: setup +0.480 ns at ss, hold +0.072 ns at ff, +0.185 ns at tt and +0.383 ns at ss, register clock pins at most 80 ps at tt, port skew on ``clk`` 0.253 ns at ss, IR drop 1.79% on VPWR and 1.75% on VGND, 118.5 mW at tt on the workload, 34,842 synthesized cells, 46,284 placed cells and a routed cell area of 434,221 um² (P23: 449,310 um²). LVS compared 410960 instances, 42534 nets and 133 ports.

Project scripts
---------------

Each script's verdict line in ``make signoff``'s output::

   xcheck: PASS, no unknown output in 1746 core and 1553 vector cycles, 720 labels
   xcheck: PASS
   reset_skew: PASS
   latency: PASS, survivor costs 1 of 2 cycles, first label 10 of 11 cycles
   scan_shift: PASS, every chain returned the pattern after exactly its length
   scan_shift: PASS
   cell_count: PASS, 34842 sky130 cells, -0.5% from 35000 (window 33250 to 36750)
   check_floorplan: all checks passed
   clock_tree: func ss, 3853 sinks, insertion delay 2.663 to 3.271 ns (limit 3.5), skew 0.608 ns (limit 0.6): FAIL
   clock_tree: func ff, 3853 sinks, insertion delay 1.040 to 1.248 ns (limit 3.5), skew 0.208 ns (limit 0.6): PASS
   clock_tree: shift ss, 3853 sinks, insertion delay 2.663 to 3.271 ns (limit 3.5), skew 0.608 ns (limit 0.6): FAIL
   clock_tree: shift ff, 3853 sinks, insertion delay 1.040 to 1.248 ns (limit 3.5), skew 0.208 ns (limit 0.6): PASS
   clock_tree: FAIL
   idle_power: PASS, idle standard-cell power is 10.10% of full load, limit 15%
   views_link: PASS
   views_arcs: PASS, 24 clock-tree arcs at ss, tt, ff agree with report_clock_latency within 0.01 ps
   pg_netlist: PASS, occ_pg.v links with every supply pin on its own rail and matches occ.v and the database in 82 s
   abstract_route: PASS, 35 nets routed without violations, both supplies fed at every feed point
   SIGNOFF PARTIAL occ_ihp (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL occ_ihp (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
   ihp_timing: PASS, setup and hold met in func and shift, reports in build/occ_ihp/timing
   ihp_netlist_bench: PASS
   signoff: not signed off, see the verdict and the failing scripts above

The miss
--------

``make clock-tree`` failed only at ss, in both modes: 2.663 to 3.271 ns, a skew of 0.608 ns against 0.6 ns, from ``u_bp1``'s read
clock to ``u_row_ctrl.dc_wr_data[46]``. At ff the skew is 0.208 ns. P28, whose layout differs from P29's only from the stitcher's end
of chain 7 onwards, read 0.587 ns with its latest sink in ``u_acs``, so the tree is 8 to 13 ps from the limit on either layout. The
ECO stage's own figure on P29 is 2.409 to 3.271 ns (the SRAM clock pins included). Nothing was tried on it in this session: a change
to the tree or an ECO on P29's database needs a run of its own, and none fitted in this session after P29. It stands in ``signoff/pending`` as
``occ_clock_skew``.

