Runs
====

Each row is one run of the flow on the full design, with the RTL and scripts of the commit named. Slack is at the slow corner (ss,
1.60 V, 100 C) with 5% OCV, 10% on the SRAMs and 0.4 ns setup uncertainty. From P6 on, slack is the flow's own figure on extracted
wires after the ECO, and DRC counts the router's markers and the kit deck's errors in the GDS. Placement runs use ideal clocks and estimated wires, so
hold, overflow and DRC are judged only from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um²)
     - Record
   * - P1
     - 9e71866
     - placement
     - -13.759
     - -113.8
     - not judged
     - not routed
     - not routed
     - 296,295 (synthesis)
     - ``p1_traceback.rst``
   * - P2
     - between 9e71866 and 343ad04
     - placement
     - -2.167
     - -224.4
     - not judged
     - not routed
     - not routed
     - not recorded
     - ``p2_transition_cost.rst``
   * - P3
     - a61a8e2
     - placement
     - +0.919
     - 0
     - not judged
     - 0 (trial global route)
     - not routed
     - 45.8% utilization
     - ``p3_placed.rst``
   * - P4
     - a61a8e2
     - detailed route, unfinished
     - -1.890 (global route)
     - not recorded
     - -0.608 ss, -0.384 ff
     - 0
     - about 470 (router)
     - 464,679 after global route
     - ``p4_first_route.rst``
   * - P5
     - b16c6f8
     - global route, overflowed
     - +0.636 (clock tree)
     - not recorded
     - +0.340 ss, +0.049 ff (clock tree)
     - 21
     - not routed
     - not recorded
     - ``p5_clock_trunk.rst``
   * - P6
     - b16c6f8
     - GDS, full sign-off
     - +0.378
     - 0
     - +0.257 ss, +0.001 ff
     - 0
     - 496 (router), 502 (GDS)
     - 454,873 after global route
     - ``p6_routed.rst``
   * - P7
     - b16c6f8
     - GDS, full sign-off
     - +0.432
     - 0
     - +0.221 ss, +0.030 ff
     - 0
     - 0 (router)
     - 449,505 routed
     - ``p7_native_macros.rst``
   * - P8
     - b16c6f8
     - final layout, project clock and idle scripts
     - +0.448 (flow, extracted)
     - 0
     - +0.397 ss, +0.044 ff (flow)
     - 0
     - 0 (router)
     - 420,811 without taps and fill (P7: 399,821)
     - ``p8_gate_copies.rst``
   * - P9
     - b16c6f8
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.372
     - 0
     - +0.365 ss, +0.044 ff
     - 0
     - 0 (router), clean (GDS)
     - 428,396 without taps and fill, 46.22% with the macros
     - ``p9_balanced_tree.rst``
   * - P10
     - b16c6f8
     - ``make signoff`` from a clean checkout of 6161a9f (SIGNOFF PASS)
     - +0.372
     - 0
     - +0.365 ss, +0.044 ff
     - 0
     - 0 (router), clean (GDS)
     - the same layout as P9, byte for byte
     - ``p10_clean_checkout.rst``
   * - P11
     - b16c6f8
     - global route, stopped in detailed routing
     - -0.012 (global route)
     - not recorded
     - -0.474 ff (global route, before the ECO)
     - 0
     - not routed
     - not recorded
     - ``p11_32_taps.rst``
   * - P12
     - b16c6f8
     - release run of 1.0: ``make signoff`` from a clean checkout of 3c0aa99 (SIGNOFF PASS)
     - +0.372
     - 0
     - +0.365 ss, +0.044 ff
     - 0
     - 0 (router), clean (GDS)
     - the same layout as P9, byte for byte
     - ``p12_release.rst``
   * - P13
     - b16c6f8
     - ``make signoff`` from a clean checkout of 551a379, distance-driven tree (SIGNOFF FAIL: slew on one net)
     - +0.277
     - 0
     - +0.317 ss, +0.059 ff
     - 0
     - 0 (router), clean (GDS)
     - 435,261 without taps and fill, 46.35% with the macros
     - ``p13_distance_tree.rst``
   * - P14
     - b16c6f8
     - ``make signoff`` from a clean checkout of 4af6117, stopped in detailed routing
     - +0.000 (global route)
     - not recorded
     - +0.049 ff (global route)
     - 0
     - not routed
     - not recorded
     - ``p13_distance_tree.rst``
   * - P15
     - b16c6f8
     - candidate of 9e8e760 from P12's placement, stopped in the ECO (5,383 router violations after a pin-access retry)
     - not reached
     - not recorded
     - not reached
     - 0
     - 0 (first route)
     - not recorded
     - ``p15_routed_estimate.rst``
   * - P16
     - b16c6f8
     - candidate of 9e8e760 with 0.25 ns of room for gates moved up, through the ECO and views (clock skew 0.805 ns, slew on one net)
     - +0.322
     - 0
     - +0.044 ff
     - 0
     - 0 (router)
     - not recorded
     - ``p15_routed_estimate.rst``
   * - P17
     - b16c6f8
     - candidate of 9e8e760 at double width, stopped in global routing (GRT-0183)
     - not reached
     - not recorded
     - not reached
     - not reached
     - not routed
     - not recorded
     - ``p15_routed_estimate.rst``
   * - P18
     - b16c6f8
     - candidate of 9e8e760 with a full route at the end of the global-route stage, through the ECO and views (skew 0.807 ns)
     - +0.404
     - 0
     - +0.009 ff
     - 0
     - 0 (router)
     - not recorded
     - ``p15_routed_estimate.rst``
   * - P19
     - b16c6f8
     - ``make signoff`` from a clean clone of a037146, stopped in its ECO's second slew round
     - not reached
     - not recorded
     - not reached
     - 0
     - 0 (router)
     - not recorded
     - ``p15_routed_estimate.rst``
   * - P20
     - b16c6f8
     - ``make signoff`` from a clean clone of 17e508d, fast-forwarded to 2cb5ce8 before its ECO (SIGNOFF FAIL: slew on one net; ``make clock-tree`` FAIL: skew 0.676 ns)
     - +0.394
     - 0
     - +0.012 ff
     - 0
     - 0 (router), clean (GDS)
     - 437,730 (``signoff`` figure)
     - ``p15_routed_estimate.rst``
   * - P21
     - b16c6f8
     - candidate from P12's placement through ECO E5 of 4f6fb17 (``make clock-tree`` PASS at 2.913 to 3.387 ns; ``signoff`` electrical, slack and clocks PASS; antenna one net)
     - +0.201
     - 0
     - +0.054 ff
     - 0
     - 0 (router)
     - not recorded
     - ``p21_held_tree.rst``
   * - P22
     - b16c6f8
     - ``make signoff`` from a clean clone of dbf510b, ended with its session in the ``signoff`` run, after the ECO (0 router violations, 0 antenna nets), with no verdict
     - +0.201
     - 0
     - +0.044 ff
     - 0
     - 0 (router, detailed routing and ECO)
     - not recorded
     - ``p21_held_tree.rst``
   * - P23
     - b16c6f8
     - ``make signoff`` from a clean clone of 3574e2e, release 1.1 (SIGNOFF PASS, every project script passed)
     - +0.201
     - 0
     - +0.044 ff
     - 0
     - 0 (router), clean (GDS)
     - 449,310 (``signoff`` figure)
     - ``p23_release.rst``
   * - P24
     - b16c6f8
     - global routing from P23's clock tree, stopped in its last repair (EST-0104)
     - not judged
     - not judged
     - not judged
     - 0
     - not routed
     - not recorded
     - ``p24_repair_before_routing.rst``
   * - P25
     - b16c6f8
     - global routing from P23's clock tree, stopped in detailed routing (a moved diode took a clock net off met3 and met4)
     - +0.010 (global-route estimate)
     - not judged
     - +0.017 ff (global-route estimate)
     - 0
     - not routed
     - not recorded
     - ``p24_repair_before_routing.rst``
   * - P26
     - b16c6f8
     - global routing with the diodes on clock nets held, stopped in detailed routing (three tap nets rerouted off met3 and met4)
     - +0.008 (global-route estimate)
     - not judged
     - +0.011 ff (global-route estimate)
     - 0
     - not routed
     - not recorded
     - ``p24_repair_before_routing.rst``
   * - P27
     - b16c6f8
     - ``make views`` with the release 1.2 flow, judged with ``signoff`` antenna, electrical, slack and clocks and the project's scripts
     - +0.442
     - 0
     - +0.079
     - 0
     - 0 (router, detailed routing and ECO)
     - 431,428
     - ``p24_repair_before_routing.rst``
   * - P28
     - 3b53d93
     - ``make signoff`` from a clean clone of 3b53d93 (SIGNOFF FAIL on crossings: scan chain 7 ended on a synchronizer's middle
       stage; every project script passed)
     - +0.568
     - 0
     - +0.073 ff
     - 0
     - 0 (router), clean (GDS)
     - 434,093 (``signoff`` figure)
     - ``p29_release.rst``
   * - P29
     - 3b53d93
     - ``make signoff`` from a clean clone of 8d7ff07, release 1.2 (SIGNOFF PASS, every project script passed but make clock-tree (skew 0.608 ns at ss against 0.6 ns))
     - +0.480
     - 0
     - +0.072 ff
     - 0
     - 0 (router), clean (GDS)
     - 434,221 (``signoff`` figure)
     - ``p29_release.rst``
   * - P30
     - 89f4b9e
     - ``make signoff`` from a clean clone of 00a74af, stopped at the start of detailed routing: the tree stage's estimate put the
       latest sink at 3.65 ns (median cuts paired taps 1.5 mm apart)
     - +0.017 (global routing estimate)
     - not judged
     - not judged
     - 0
     - not routed
     - not recorded
     - ``p31_release.rst``
   * - P31
     - 89f4b9e
     - ``make signoff`` from a clean clone of 248beb9, release 1.3 (SIGNOFF PASS, every project script passed)
     - +0.492
     - 0
     - +0.056 ff
     - 0
     - 0 (router), clean (GDS)
     - 432,487 (``signoff`` figure)
     - ``p31_release.rst``
   * - R1
     - 89f4b9e
     - ``make gds`` in a checkout of 589c6ab (release 1.3's flow), after a report of an antenna fault in its GDS; the ECO's figures
       equal P31's, and ``signoff`` antenna fails on three nets once the database carries an abstract whose diode has no gate area
     - +0.492 (flow)
     - 0
     - +0.056 ff (flow)
     - 0
     - 0 (router)
     - not recorded
     - ``p32_release.rst``
   * - P32
     - 89f4b9e
     - ``make signoff`` from a clean clone of 1d13c61, stopped in global routing by GRT-0183; the flow of e095a1a went on from its
       placement, release 1.4 (SIGNOFF PASS, every project script passed)
     - +0.307
     - 0
     - +0.061 ff
     - 0
     - 0 (router), clean (GDS)
     - 435,737 (``signoff`` figure)
     - ``p32_release.rst``

Synthesis counts
----------------

The first synthesis of the full design (``flow/synth.tcl``, sky130hd, W = 14) counted 34,850 cells. After the timing fixes of P1 and P2
(a61a8e2) it counted 34,799 cells on sky130hd and 33,318 on IHP SG13G2, split by unit in the table below. The frozen RTL of b16c6f8, whose
array copies are written element by element, counts 34,727 standard cells on sky130hd and 33,311 on IHP SG13G2 (``make cell-count``).

.. list-table:: Cells per unit, W = 14, RTL of a61a8e2
   :header-rows: 1

   * - Unit
     - sky130hd
     - IHP SG13G2
   * - ``occ_acs`` (with ``occ_min3``)
     - 17,928
     - 17,927
   * - ``occ_data_cost`` (with ``occ_booth_mult``)
     - 5,024
     - 4,277
   * - ``occ_trans_cost`` (with ``occ_booth_mult``)
     - 4,919
     - 4,513
   * - ``occ_traceback``
     - 3,130
     - 2,451
   * - ``occ_label_fifo`` and ``occ_label_out``
     - 1,809
     - 2,125
   * - ``occ_config``, ``occ_decoder``, ``occ_row_ctrl``
     - 1,736
     - 1,786
   * - seven ``occ_sram_512x32`` wrappers and the top
     - 314
     - 300
   * - total
     - 34,799
     - 33,318

The survivor width only changes the ACS. Module-level synthesis of ``occ_acs`` gave 12,598, 14,401 and 15,663 cells at W = 12, 14
and 16 with an earlier mapping script, about 650 cells for each bit. W = 14 comes nearest to 35,000 cells, so it stays as planned.
