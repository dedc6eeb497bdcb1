Runs P21 and P22: release 1.0's tree with its upper nets held to met3 and met4
=============================================================================

Release 1.0's balanced tree misses the core clock's insertion delay because the global router laid most of its upper nets (port
buffer to the taps) on met1 and met2: 18% of that wire was on met3 and met4 in P12's final layout, and the latest sink arrived at
3.839 ns at ss. The wire experiment of ``runs/p15_routed_estimate.rst`` routed P12's layout again with those nets held to met3 and met4
and read 3.322 to 3.341 ns for its latest sink. Run P21 takes that change through the flow. The RTL, constraints, floorplan,
placement, the tree's structure and its gates are release 1.0's. P21 is the candidate, started from P12's placed database, which
``make place`` rebuilt byte for byte. P22 is the release run.

Changes
-------

- The clock-tree stage and the global-route stage's hold repair estimate clock nets that drive no register at 0.42 ohm and 0.165 fF
  per um (``set_clock_wire_rc``), the figures fitted on this tree in the wire experiment.
- Global routing, detailed routing and the ECO's global route hold every clock net without a register clock pin to met3 and met4
  (``set_held_routing_layers``). These are the upper tree, the gate copies' nets and the delay cells' nets, about 375 nets. The 33
  nets of the upper tree keep their double-spacing rule, and leaf nets use every signal layer.
- Clock cells stay locked while the repairs legalize, in the global-route stage and in the ECO, and the global-route stage ends with a
  full route.
- Each routing stage prints the upper tree's share on met3 and met4 (``report_held_wire``).

A separate review read the change against the requirements, the specification's clock sections and the flow scripts before the first
routing run. Its eleven findings are design review rows 48 to 58, and four of them changed the flow before global routing (commits
71990a7 and c7cf551).

Tree stage, global and detailed routing
---------------------------------------

On the fitted figures the tree stage read a latest sink of 3.384 ns before padding, against 4.006 ns on the met3 figures in P12, and
three rounds of padding put 90 delay cells in front of 90 leaves (P12: 345 in front of 334)::

   cts: round 1, core clock sinks arrive 2.560 to 3.384 ns
   cts: after padding, core clock sinks arrive 2.949 to 3.380 ns, skew 0.431 ns

Global routing had no overflow, with met3 at 18.1% and met4 at 7.6% of their capacity after the first route. The repairs' incremental
passes took the upper tree's guides from the first route's share down to 73.2% on met3 and met4, and the full route at the end of
the stage brought them back to 85.6%. Detailed routing ended with no violations, and 96.0% of the upper tree's wire lay on met3 and met4::

   grt_repaired: 33 upper clock nets, 73.2% on met3 and met4, 19 under 90%
   grt: 33 upper clock nets, 85.6% on met3 and met4, 17 under 90%
   drt: 0 violations after detailed routing
   drt: 33 upper clock nets, 96.0% on met3 and met4, 3 under 90%: clk_root 85%, clk_node_3_12_net 84%, clk_node_3_3_net 87%

Before the ECO, ``scripts/clock_tree_check.sh`` on the routed database and the ECO's own extraction passed in both modes: 2.874 to
3.349 ns at ss (skew 0.474 ns) and 1.114 to 1.283 ns at ff. The tree stage's estimate of the latest sink was 31 ps late.

The ECO
-------

Release 1.0's ECO repairs on the extracted wires, takes up every signal wire and routes again from the guides. On P21 it was changed
five times (E1 to E5 below, and the sizing step after them) before its result passed ``signoff``'s electrical and antenna checks, each
change run on the same routed database:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ECO
     - Global routing after the repairs
     - Result
   * - E0 (71990a7)
     - incremental, with the upper tree held
     - ``global_route -end_incremental`` stopped with GRT-0232 (routing congestion too high)
   * - E1 (50b2fc3)
     - one full route
     - routed clean, but 31 pins over the slew limit at ss (``signoff`` electrical): a clkbuf_1 that the repair had added on
       wire-load models (EST-0027) drove 577 um and 105 fF at 1.918 ns, and unchanged nets took longer detours (``net12176``'s
       guides from 407 to 759 um)
   * - E2 (95563fa)
     - incremental with ``-allow_congestion``, and a repair on placement estimates for the repairs' new nets
     - detailed routing passed, then refused the guides of the first antenna round (DRT-0352, input route guides are congested)
   * - E3 (5c75017)
     - one full route, then ``repair_design`` on its estimates (800 um, 15% slew margin) in an incremental pass
     - one pin over: ``u_dc1.u_macro/din0[5]`` at 0.802 ns, a buf_6 driving 750 um whose own output stays at 0.50 ns
   * - E4 (trial)
     - as E3, and one more full route after the repair
     - five pins over, worst 0.816 ns, since the last route changes the nets that the repair was judged on
   * - E5 (4f6fb17)
     - as E3, with 600 um and a 25% slew margin
     - one antenna net left after four rounds (below), every other figure within its limit

GRT-0232 is not caused by the held layers alone. The same incremental pass on this database stopped with release 1.0's settings too
(no layer range and no capacity adjustment), and with the clock cells locked inside or outside the pass, while the global-route
stage's full route of the same layout had no overflow. What in the router causes it was not examined. The incremental repair pass
after the full route takes some tap nets off met3 and met4 (E3's ``clk_node_3_1_net`` ended at 46% and ``clk_node_3_13_net`` at 53%),
and E4's last full route restored them (96.3%) at the cost of the slew misses. The slew limit was preferred.

E5's repair on the new global route counted 1,696 slew violations at its 25% margin and 477 nets over 600 um, resized 1,465 cells and
added 645 buffers, and setup fell from +0.324 ns (E3) to +0.201 ns. Its four antenna rounds left one net, ``net16091``, whose
``inv_1`` input ``_51637_/A`` read a ratio of 615 against 400 on met1 with four diodes already on the net. Removing the diodes and
repairing again, as the distance tree's ECO did, brought the same net back after routing. Swapping the inverter for ``inv_2`` on the
same footprint cleared it, so the ECO now sizes up such inputs after its rounds and routes once more (commit dbf510b). On E5's final
database that step sized one gate and left no antenna net and no router violation, in 209 s.

Candidate P21 after the ECO
---------------------------

P21 was judged after ECO E5, before the sizing step was added. Setup and hold are ``signoff``'s figures
(``signoff run --only electrical,slack,clocks`` with its own output folder), and P12's are beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - P21 (E5)
     - P12 (release 1.0)
   * - ``make clock-tree``, clk at ss, both modes
     - at most 3.5 ns, skew 0.6 ns
     - 2.913 to 3.387 ns, skew 0.474 ns
     - 3.410 to 3.839 ns, skew 0.429 ns
   * - ``make clock-tree``, clk at ff, both modes
     - at most 3.5 ns, skew 0.6 ns
     - 1.128 to 1.293 ns, skew 0.165 ns
     - 1.342 to 1.549 ns, skew 0.207 ns
   * - Register clock-pin slew at tt (``signoff`` clocks)
     - at most 150 ps
     - 90.1 ps
     - 90 ps
   * - ``make idle-power``
     - at most 15%
     - 10.09%
     - 10.11%
   * - Setup at ss (``signoff`` slack)
     - 0 ns
     - +0.201 ns
     - +0.372 ns
   * - Hold at ff (``signoff`` slack)
     - 0 ns
     - +0.054 ns
     - +0.044 ns
   * - ``signoff`` electrical
     - clean
     - PASS
     - PASS
   * - ``signoff`` antenna
     - clean
     - one net, mended by the sizing step
     - PASS

The latest and earliest sinks at ss, stage by stage. The tree stage's figures are its placement estimate on the fitted wire figures,
and the later ones are ``scripts/clock_tree_check.sh`` on the extracted layout. The latest sink is a register of ``u_acs`` behind the
forward gate's copy 83 and tap ``clk_node_3_1`` throughout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Earliest
     - Latest
     - Skew
   * - tree stage, after padding
     - 2.949 ns
     - 3.380 ns
     - 0.431 ns
   * - routed, before the ECO
     - 2.874 ns
     - 3.349 ns
     - 0.474 ns
   * - after the ECO (P21, E5)
     - 2.913 ns
     - 3.387 ns
     - 0.474 ns

Through the latest sink's path the routed stages read within 80 ps of the tree stage's estimate at every cell (tap output 2.484 ns
estimated, 2.404 ns routed before the ECO, 2.398 ns after it). The tap net ``clk_node_3_1_net``, which the ECO left 53% on met3 and
met4, brought the gate copy behind it 31 ps later than before the ECO.

Held wire in the final layout
-----------------------------

``p21_layout.png`` is P21's final GDS after ECO E5, drawn by ``flow/layout_image.py`` (met1 to met4 and the SRAMs).

In P21's final DEF (ECO E5) the 33 upper nets carry 33,938 um of wire, 89.2% of it on met3 and met4, and 29 of them lie 90% or more
there, summed by layer from the DEF's routed segments. Four nets are under 90%:

- ``clk_node_3_9_net`` (11.0%), ``clk_node_3_1_net`` (53.1%) and ``clk_node_3_13_net`` (54.3%), three tap nets that the ECO's
  incremental repair pass after its full global route rerouted off met3 and met4. Their guides read 13%, 41% and 42% held after that
  pass, against 83%, 79% and 79% after the global-route stage.
- ``clk_root`` (84.9%), the 15.7 um net from the port buffer to the first line inverter, whose 2 um of met2 reach the pins.

The latest sink lies behind ``clk_node_3_1``, and its copy arrived 31 ps later than before the ECO (above).

.. list-table:: Upper clock nets in P21's final DEF, share of routed wire on met3 and met4
   :header-rows: 1

   * - Net
     - Wire (um)
     - On met3 and met4
   * - ``clk_line_0_net``
     - 1,462
     - 94.1%
   * - ``clk_line_1_net``
     - 1,074
     - 99.4%
   * - ``clk_node_0_0_net``
     - 865
     - 99.5%
   * - ``clk_node_0_1_net``
     - 620
     - 98.1%
   * - ``clk_node_1_0_net``
     - 442
     - 98.6%
   * - ``clk_node_1_1_net``
     - 388
     - 99.1%
   * - ``clk_node_1_2_net``
     - 1,178
     - 99.2%
   * - ``clk_node_1_3_net``
     - 1,196
     - 99.4%
   * - ``clk_node_2_0_net``
     - 1,445
     - 99.8%
   * - ``clk_node_2_1_net``
     - 415
     - 99.9%
   * - ``clk_node_2_2_net``
     - 625
     - 98.9%
   * - ``clk_node_2_3_net``
     - 978
     - 99.4%
   * - ``clk_node_2_4_net``
     - 1,200
     - 99.7%
   * - ``clk_node_2_5_net``
     - 766
     - 98.8%
   * - ``clk_node_2_6_net``
     - 250
     - 96.3%
   * - ``clk_node_2_7_net``
     - 863
     - 99.1%
   * - ``clk_node_3_0_net``
     - 1,139
     - 98.2%
   * - ``clk_node_3_1_net``
     - 1,626
     - 53.1%
   * - ``clk_node_3_2_net``
     - 1,456
     - 95.1%
   * - ``clk_node_3_3_net``
     - 1,242
     - 92.8%
   * - ``clk_node_3_4_net``
     - 1,281
     - 93.3%
   * - ``clk_node_3_5_net``
     - 1,177
     - 91.4%
   * - ``clk_node_3_6_net``
     - 1,091
     - 95.1%
   * - ``clk_node_3_7_net``
     - 1,265
     - 97.8%
   * - ``clk_node_3_8_net``
     - 1,209
     - 97.3%
   * - ``clk_node_3_9_net``
     - 1,501
     - 11.0%
   * - ``clk_node_3_10_net``
     - 1,883
     - 94.6%
   * - ``clk_node_3_11_net``
     - 792
     - 95.2%
   * - ``clk_node_3_12_net``
     - 1,086
     - 90.2%
   * - ``clk_node_3_13_net``
     - 1,299
     - 54.3%
   * - ``clk_node_3_14_net``
     - 932
     - 97.4%
   * - ``clk_node_3_15_net``
     - 1,175
     - 96.4%
   * - ``clk_root``
     - 16
     - 84.9%


Release attempts
----------------

A first release run, a clean clone of 4f6fb17 (ECO E5 without the sizing step) started at 08:15, was stopped in its ECO at 09:14
once P21's antenna result showed that it would fail there. It had rebuilt P21's placement and routed database byte for byte
(``4_5_place.odb`` and ``6_2_fill.odb``).

P22 is ``make signoff`` from a fresh clone of dbf510b (E5 with the sizing step) with an empty build folder, an empty home folder and
only ``PATH`` and the kit variables set, on 8 threads, beside the locked limits. It started at 09:14 on 2026-12-26, and the CI trial
of the same commit (.ci/run with an empty home folder) passed beside it in 13 min 28 s. It rebuilt P21's placement and routed database
byte for byte (``4_5_place.odb`` and ``6_2_fill.odb``), with the same logs as P21 through detailed routing::

   drt: 0 violations after detailed routing
   drt: 33 upper clock nets, 96.0% on met3 and met4, 3 under 90%: clk_root 85%, clk_node_3_12_net 84%, clk_node_3_3_net 87%

Its ECO ended at 11:00 with the sizing step at work on the same net as in P21, and its final wire's held share equals P21's::

   eco: round 4, 1 nets break an antenna rule
   eco: 1 gates sized up on nets that still break an antenna rule
   eco: 0 violations after sizing
   eco: 0 nets break an antenna rule after the last round
   eco: 33 upper clock nets, 89.2% on met3 and met4, 4 under 90%: clk_root 85%, clk_node_3_13_net 54%, clk_node_3_9_net 11%, clk_node_3_1_net 53%
   eco: setup slack ss clk 0.201 ns
   eco: hold slack ff clk 0.044 ns

The GDS and the views followed at 11:02, and the ``signoff`` run began. Beside it, outside ``make signoff`` and with their own output folders, ``scripts/clock_tree_check.sh`` read P22's final database
and views at 2.913 to 3.387 ns at ss (skew 0.474 ns) and 1.128 to 1.293 ns at ff in both modes, a PASS, and ``signoff run --only
antenna,electrical,slack,clocks`` passed all four checks, with setup +0.201 ns and hold +0.054 ns. These are not the release run's
verdict, and the other checks of ``signoff`` and the project scripts were not run on P22. When the records were written, P22 had no
verdict, and the stop that ended this work also ended the run.

P23 repeated P22 from a fresh clean clone in the next session, and is recorded in ``p23_release.rst``.

Stage times so far (s): synthesis 56, floorplan, grid and scan 10, global placement 631, stitch, resize and place 62, clock tree
59, global routing 1,375 (beside the CI trial), detailed routing 1,009.

Not done
--------

- P22 has no verdict. The release run of release 1.1 is P23, ``make signoff`` from a clean clone of 3574e2e, whose flow is
  dbf510b's (``p23_release.rst``).
- The sizing step was run on P21's final database in a session of its own, not inside P21's ECO.
- P21 was not taken through ``signoff``'s other checks (DRC, LVS, IR drop, power and the rest). Only electrical, slack, clocks and
  antenna were run on it.
- Idle power and ``make clock-tree`` were run on P21 with the same scripts as ``make signoff`` runs, but outside it.
