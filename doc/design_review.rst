Design review
=============

The plan was read against the requirements before any design work, with concrete cases worked through it, and was read again later for a
second set of cases. Each row below gives the failing case that was shown, its severity, the fix now in the specification and the RTL,
the test or run that covers it, and whether it holds on the release run P12 of release 1.0 (``runs/p12_release.rst``) or, where the
row names it, on the release run P23 of release 1.1 (``runs/p23_release.rst``). Bench runs are named by their
plusargs (``test=backpressure``), and the runs of the flow by their record under ``runs/``. Rows 19 and 20 come from the first routed
runs rather than from a reading of the plan. Rows 21 to 33 come from a separate review of the clock tree of run P8 and of the
native-orientation floorplan, read against the requirements and the specification's clock and floorplan sections before run P9. Rows 34
to 40 come from a separate review of the distance-driven clock tree of release 1.1, read against the requirements and the
specification's clock sections before its first routing run (P13). Rows 41 to 47 come from a separate review of the clock wire
figures, the idle-power measures and the incremental ECO that followed, read the same way before the candidates P15 to P18 were
routed (``runs/p15_routed_estimate.rst``). Rows 48 to 58 come from a separate review of release 1.0's tree with its upper nets held to
met3 and met4, read against the requirements, the specification's clock sections and the flow scripts before its first routing run
(P21, ``runs/p21_held_tree.rst``). Rows 59 to 62 come from a report on a core reset alone, which showed that row 18's fix fails where
the reset reaches the flops at different times, and from a reading of every reset crossing of that kind in the RTL. Row 63 comes from
the release run P28 that followed, row 64 from a second report on a core reset alone, and rows 65 and 66 from the release runs P29
and P30. The last column of rows 59 to 66 names the release run P31 (``runs/p31_release.rst``). Row 67 comes from a report of an
antenna fault in the layout of 589c6ab, and its last column names the release run P32 (``runs/p32_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 26 19 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - On a release run
   * - 1
     - A register written during row r, with rows back to back, was copied into the shadow when row r+1 started, while row r's last
       block was still in its multiply and X sum, so its last data cost, the row-end decision and its first label used the new value.
     - serious
     - A row-start marker travels with column 0, and each stage loads its fields from the row set when the marker reaches it.
     - ``test=config``: writes of every register kind just before a row boundary, back-to-back rows, compared with the model.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 2
     - A bilateral error of 200 times a weight of 64 came out as -56 x 64 with an 8-bit Booth recoder, so a bad match looked good.
       Every operand of 128 or more failed.
     - serious
     - The recoder works on the zero-extended 9-bit operand with five partial products, and the compensation is derived for it.
     - ``occ_booth_tb`` checks all 65,536 pairs; ``test=extreme`` uses errors and weights of 128 and more.
     - Holds: signoff's bench passes, ``occ_booth_tb`` among its runs.
   * - 3
     - With ``lbl_ready`` only registered, the output register could not reload in the cycle of a transfer, so a row took 480
       vector-clock cycles and the throughput figure read about 214.
     - serious
     - ``lbl_ready`` drives the output load enable and the FIFO read increment directly.
     - ``test=workload`` prints ``cycles_per_100_blocks`` and checks one label per vector-clock cycle.
     - Holds: signoff's bench passes, 200 cycles per 100 blocks.
   * - 4
     - The pipeline's data cost was wider than the 10-bit copy kept in SRAM, so column 239 and column 100 gave different confidences
       for the same costs.
     - serious
     - D and T saturate at 511 for every W and are stored exactly.
     - ``test=extreme``: data costs at and above saturation, every column's confidence compared with the model.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 5
     - The kit abstract of the SRAM walls its met3 and met4 supply rings in with obstructions, so no grid on met1 to met4 reaches
       them and all seven macros stay unpowered.
     - serious
     - A run-time copy of the abstract opens the walls where met4 stubs land on the ring stripes.
     - ``check_power_grid`` in the pdn stage and in CI; sign-off's grid, macros, DRC and LVS at the first full pass.
     - Holds: signoff's grid, macros, DRC and LVS pass.
   * - 6
     - Four unturned macros need 2,882 um of row, more than the 2,840 to 2,870 um of the smaller outlines, and 30 um channels would run
       near 90% of their tracks.
     - serious
     - The macros were turned, with write ports west and read ports east and channels of about 200 um. Row 19 turned them back: the
       outline derived at RTL freeze is 2,923.30 um wide, which holds four native macros with channels of 45.54 um.
     - The floorplan check in CI (fit in the outline, channels of at least 40 um); run P7 routed with no overflow and no router
       violation.
     - Holds: ``make check-floorplan`` passes, global routing had no overflow and detailed routing no violation.
   * - 7
     - Saturation at 2^(W-3) - 1 made costs of 600 and 700 tie at W = 12, so the choice of W would change the labels.
     - minor
     - Saturation is at 511 for every W; W sets only the survivor register width.
     - The model's self-test compares W = 12 and W = 16 on every case.
     - Not part of the release run: ``make model-check`` runs in CI, which passed on the release commit.
   * - 8
     - Column 239's backpointers are written at the edge where the quickest traceback would read them.
     - minor
     - A traceback start register holds column 239's state, backpointers, vectors and data costs; SRAM reads start at column 238.
     - RTL assertion against same-word access on every port pair, active in every bench run.
     - Holds: the assertion is active in every run of signoff's bench, which passes.
   * - 9
     - A vector reset ending just before a row's first label reset the FIFO write side and let the rest of the row out, a 239-label
       row.
     - minor
     - Rows whose traceback would start while the synchronized vector reset is active are dropped whole.
     - ``test=vector_reset``: the reset ends in each cycle from 0 to 12 after a row's last beat.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 10
     - With the traceback's clock gate closed, a stale full flag made the next row's first write wait for the gate and two
       synchronizer stages, missing the 11-cycle bound.
     - minor
     - The core-side pointer synchronizer and the full flag run on the free-running clock.
     - ``test=latency``: the bound on the second row after an idle gap with the FIFO full before.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 11
     - In shift mode the synchronizer that carries ``rst_n`` into the vector domain shifted pattern bits, and a 0 cleared chain 7.
     - minor
     - With ``scan_mode`` high every asynchronous reset comes from the pins.
     - The scan-shift simulation of every chain.
     - Holds: ``make scan-shift`` on the final netlist, 0 wrong bits in 8 chains.
   * - 12
     - ``lbl_ready`` low for more than a row let row r+2 overwrite the pipeline registers that held row r+1's last-block values,
       and the latency assertion fired in legal operation.
     - minor
     - The traceback start register; the latency assertion applies only when the previous traceback has finished.
     - ``test=backpressure``.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 13
     - Under backpressure the core learned a cycle late that row r+1's last beat was taken, so row r+2's first beat overwrote column
       0 of row r's bank before its traceback read it.
     - minor
     - The next state of ``in_ready`` uses ``in_valid``.
     - ``test=backpressure`` holds ``in_valid`` high across the row boundary.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 14
     - Read-address bits 7 and 8 lie on the macro's write edge and bits 2 to 6 on a side edge, so the read address runs to the far
       side of every macro.
     - minor
     - The specification's pin description is corrected and the channels carry these nets.
     - Global route of the first full pass.
     - Holds: global routing had no overflow.
   * - 15
     - If the 3% also had to cover the top's met5 and bump drop, a block at 2.9% and a top at 0.5% would exceed it.
     - minor
     - The block's 3% is its own drop from its met4 pins; the integration notes say that the top's drop adds to it.
     - Sign-off's ir check with the stated feed points.
     - Holds: signoff's ir check, 1.80% VPWR and 1.70% VGND.
   * - 16
     - ``lbl_ready`` falls near the end of row 0's traceback, so row 0's last labels fill the FIFO and row 0 finishes. Row 1 ends,
       loads the start register and stalls before its first label. Row 2 is accepted, ends 480 cycles later and overwrote the single
       start register, so row 1 took row 2's column 239 and final state.
     - serious
     - One start register for each bank; the bank rule then protects both.
     - ``test=backpressure``: the stall starts near the end of row 0's traceback.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 17
     - A class-penalty write taken one cycle after a row's first block reached the X-sum stage before the row-start marker did, while
       a weight write in the same place waited for the next row, so a row could run on a mix of settings.
     - serious
     - The whole shadow set is copied into a row set when the row's first data beat is taken, and that beat is the specified
       cut-off for every register.
     - ``test=config``: writes on the beats right before and right after a row's first data beat, compared with the model.
     - Holds: signoff's bench passes every run on the RTL and on the synthesized and final netlists.
   * - 18
     - With only ``rst_n`` asserted near a ``vclk`` edge, the read side could see the cleared write pointer before its own reset
       and send a stale word as a label. Clearing ``lbl_valid`` instead would withdraw a label from an interpolator that is not in
       reset.
     - serious
     - The fix first made here cleared both FIFO sides at once, and fails where the clears land at different times (row 59). Now a
       core reset clears the read side only at ``vclk`` edges after the loads have stopped, so the read side never sees the write
       side's cleared pointer before its own (row 59). The output register is reset by ``vrst_n`` alone, and an offered label stays
       valid until taken.
     - ``make reset-skew`` (row 59), ``test=core_reset`` (an offered label survives) and ``test=resets`` (the reset swept over a
       label's crossing).
     - Holds on P29: ``make reset-skew`` and signoff's bench pass.
   * - 19
     - Turned by 90 degrees, each SRAM has its met4 pins on the west and east edges, where met4 (the vertical layer) must leave a
       pin pocket 1.58 um wide sideways, and its met3 pins on the north and south edges. The detailed router stalled at 496
       violations, all within 1.5 um of those edges.
     - serious
     - The macros stand in the kit's own orientation, write edge to the middle band and read edge to a strip of cell rows at the
       core edge (specification, Floorplan). The floorplan script checks its orientation, margins, middle band and channels. The
       separate review found the outline, slots, keep-outs, pin sides, layers, channel demand and supply sound, and raised rows
       25 and 33.
     - Runs P6 and P7 (``runs/p6_routed.rst``, ``runs/p7_native_macros.rst``): 496 router violations turned, 0 in the native
       orientation. Run P9 routed with 0 violations.
     - Holds: 0 router violations, DRC and LVS clean.
   * - 20
     - The forward branch's 2,645 registers span 2.2 mm of the middle band behind one clock gate. With the port on the west edge the
       trunk needs 1.4 ns to reach the hub, and the tree builder needs five clkbuf_16 levels behind the gate, so the insertion delay
       is about 4.6 ns against 3.5 ns at the slow corner.
     - serious
     - Each gate is copied into the regions of its registers, so that no gate drives more than 32 registers, and a balanced tree of
       clkinv_16 replaces the trunk and lines (specification, Clock tree). Run P8 put the copies at the leaves and run P9 above
       leaf buffers.
     - Runs P5 and P6 (``runs/p5_clock_trunk.rst``, ``runs/p6_routed.rst``); P8 and P9 (``runs/p8_gate_copies.rst``,
       ``runs/p9_balanced_tree.rst``). Does not hold: P9 reads 3.839 ns at ss (``make clock-tree``). Release 1.1 holds the tree's upper
       nets to met3 and met4 (runs P21 and P23, ``runs/p21_held_tree.rst``, ``runs/p23_release.rst``).
     - Does not hold on P12: 3.839 ns at ss (``make clock-tree``). Holds on P23: 2.913 to 3.387 ns at ss, skew
       0.474 ns.
   * - 21
     - P8's tree reaches its latest sink at 3.716 ns at ss at the tree stage, and 1,191 of 3,849 sinks are over 3.5 ns. The port buffer,
       the half nodes and the taps each drive 0.46 to 0.80 pF on edges of 0.5 to 0.8 ns.
     - serious
     - The port buffer drives a short wire to a line of clkinv_16 at most 1,100 um apart, and a balanced tree of clkinv_16 leads from
       the hub to 16 taps in regions made compact by k-means, with the upper nets at double spacing.
     - Run P9, ``make clock-tree`` in both modes at ss and ff (``runs/p9_balanced_tree.rst``). Holds for skew (0.429 ns), not for the
       insertion delay (3.839 ns).
     - Holds for skew (0.429 ns), not for the insertion delay (3.839 ns).
   * - 22
     - In P8, 58 pins of the upper tree are over the 0.75 ns slew limit at ss (up to 0.89 ns), and nothing repairs clock nets.
     - serious
     - No stage above the taps drives much more than 0.3 pF (row 21).
     - The tree stage's report of slew violators; signoff's electrical check on run P9. Holds: 0 pins over, worst 0.649 ns.
     - Holds: signoff's electrical check, 0 pins over.
   * - 23
     - The gate copies take SCE from the original gate's leaf of the ``scan_en`` tree: 632 loads with 6.3 ns of slew, because the tree
       stage repairs with the mode's case analysis holding ``scan_en``.
     - serious
     - The tree stage lifts the case analysis on ``scan_en`` and ``scan_mode`` for its repair, as the resize stage does.
     - Signoff's electrical check in both modes on run P9. Holds.
     - Holds: signoff's electrical check passes in both modes.
   * - 24
     - With a copy of the gate at every leaf (730 copies) and a level of branch buffers above them, the free-running part of P8's tree
       is estimated at 19 to 20% of full-load power while idle, against 15%.
     - serious
     - The copies stand above the leaf buffers, 239 of them with at most 32 registers each, so the leaf level is gated and the branch
       level is gone.
     - ``make idle-power`` on run P9. Holds: 10.11%.
     - Holds: ``make idle-power``, 10.11%.
   * - 25
     - The 81 read capture registers of the data-cost SRAMs stand in the middle band, 350 to 1,000 um from their ``dout1`` pins, behind
       565 repair buffers that take up to 2 ns of the half-cycle read (P7 and P8).
     - serious
     - The global-placement stage moves every ``rd_data`` register to its pin in the strip beyond the keep-out, and the floorplan check
       fails when one stands more than 30 um from its pin or outside the strip (it fails on P7's placement with 112 of 165 away).
     - ``make check-floorplan`` in CI; run P9 (0 of 165 away). Holds.
     - Holds: ``make check-floorplan``, 0 of 165 away.
   * - 26
     - P8's padding left 0.555 ns of spread against its 0.45 ns goal, counted leaves as padded that got no cell, and did not print the
       spread after its last round.
     - minor
     - Only leaves that get a cell are counted, the spread after the last round is printed, and the goal is 0.35 ns, since a leaf short
       by less than the smallest cell's 0.19 ns gets none.
     - The tree stage's log on run P9: 0.436 ns after padding, 0.429 ns routed. Holds.
     - Holds: 0.436 ns after padding, 0.429 ns routed.
   * - 27
     - The tree builder moves the vclk root buffer 680 um from its pin, which leaves the pin with 700 um of wire and 1.0 ns of slew at
       the tree stage.
     - minor
     - The buffer goes back beside its pin after the vclk tree is built.
     - Signoff's electrical and port-buffer checks on run P9. Holds.
     - Holds: signoff's electrical and clocks checks pass.
   * - 28
     - The pending rows ``occ:electrical:slew/*`` and ``occ:clocks:slew/*`` would report a new slew miss as open rather than failed.
     - minor
     - Pending rows name their figure for the run that they describe, and rows that passed are removed before each full run.
     - ``signoff/pending`` against run P9's verdict (SIGNOFF PASS, no row for a signoff check). Holds.
     - Holds: SIGNOFF PASS, and ``signoff/pending`` holds no row for a signoff check.
   * - 29
     - Hold at the SRAM write inputs is 0.088 ns at ff on the SRAM's typical view, and the write registers and the port gate share only
       the port buffer on their clock paths.
     - note
     - The ECO repairs hold with a 0.03 ns margin on extracted wires. The margin rests on a typical-only SRAM view.
     - Signoff's slack check at ff on run P9: hold is +0.044 ns at worst, on a scan input. Holds.
     - Holds: hold +0.044 ns at ff at worst, on a scan input.
   * - 30
     - Leaves that drive one or two registers cost idle power for nothing (121 gate copies and 30 free leaves in P8).
     - note
     - The copies group up to 32 registers within 180 um, and the free-running leaves up to 16 within 120 um.
     - ``make idle-power`` on run P9. Holds.
     - Holds: ``make idle-power``, 10.11%.
   * - 31
     - The SRAM write-port gates cannot stand beside ``clk0``, because the channels hold no cell rows.
     - note
     - The specification states where they stand (72 to 84 um from the pin, in the band).
     - Signoff's clock slew check on run P9: worst 90 ps at tt. Holds.
     - Holds: worst clock-pin slew 90 ps at tt.
   * - 32
     - With ``set_min_delay 0`` on ``scan_in``, hold from a scan input is made up by buffers against the whole clock latency: -0.004 ns
       at ff at P8's tree stage.
     - note
     - The ECO repairs it on extracted wires.
     - Signoff's slack check in shift mode at ff on run P9: +0.044 ns. Holds.
     - Holds: +0.044 ns at ff in shift mode.
   * - 33
     - The specification places the label path, FIFO and vector-clock domain at the south row's east end, where the layout holds 389 um²
       of cells, and the floorplan check accepts 44 to 48% utilization against a target of 46%.
     - note
     - The specification describes the layout as built, with those units in the band at x 2,110 to 2,400 um. The check keeps its two
       points of tolerance, since the outline is fixed and the cell area moves with each run.
     - ``make check-floorplan``; specification, Floorplan.
     - Holds: ``make check-floorplan`` passes.
   * - 34
     - The gate of 3.3 ns after global routing has no margin. The tree stage read 3.27 ns, and the estimate has missed the routed
       figure by -0.17 ns (P9) and +0.22 ns (P11). With 17% more wire capacitance, as P11's line showed, and the 5% derate, the two
       latest paths come to 3.49 and 3.43 ns.
     - serious
     - Every clock net that drives no register is held to met3 and met4 in global, detailed and ECO routing, where the tree stage
       estimates it, and the gate is judged on a global route with the layers held.
     - Run P13 (``runs/p13_distance_tree.rst``): 3.269 ns after global routing in both modes, 2.955 ns routed (``make clock-tree``).
     - Not on a release run. The distance tree is not in release 1.0, and its revisions did not meet the gate
       (``runs/p13_distance_tree.rst``).
   * - 35
     - The trial's latest path leaves out the farthest sink, the clock pin of ``u_dc1``'s read port at (2877, 1780) um, 3,871 um from
       ``clk``. By hand its path through three spine inverters, a head, a strip driver and a tap comes to 3.08 ns, 3.24 ns with derate.
     - serious
     - The tree stage and ``make clock-tree`` time every clock pin behind ``clk``, the SRAM clock pins among them.
     - Run P13: the SRAM clock pins are not the latest, and ``u_dc0``'s read port is the earliest sink at ss.
     - Not on a release run. On P13 the farthest sink, this pin, arrives at 2.475 ns.
   * - 36
     - The spines end at their farthest rib (x 2,291 um north), but the heads of the east channels stand at x 2,920 and 2,198 um.
     - minor
     - Each spine ends at the farthest of its ribs and heads. The stage prints both spines' extent.
     - Run P13's tree stage: north spine to 2,919.9 um, south spine to 2,197.6 um.
     - Not on a release run.
   * - 37
     - The parity of the strip branches is not defined. If a strip tap took a band tap's type, its copies would gate the inverted
       clock, and the capture registers would take the SRAM's read data half a cycle early.
     - serious
     - The tap and head cells are chosen from the inversions counted on each path from the port (specification, Clock tree).
     - Signoff's gate-level simulation on the final netlist and ``make clock-tree`` (no sink on the falling edge) on run P13. Holds.
     - Not on a release run.
   * - 38
     - Delay cells in front of strip copies and SRAM port gates stand above the gate and run while idle, so idle power rises.
     - serious
     - Run P13 read 15.21% against 15%. In commit 4af6117, taps with no gated leaves below them are padded once for all their loads
       before the leaf rounds, and band copies group up to 32 registers again.
     - ``make idle-power`` on run P13, and at the tree stage on trials y1, y2 and z1 (``runs/p13_distance_tree.rst``).
     - Not on a release run. P13 missed at 15.21%. The fix was measured at the tree stage only, 16.49% there against 17.82% for
       P13.
   * - 39
     - The delay cells run slower than their nominal figures (0.98, 0.58, 0.45 and 0.28 ns at ss into 8 fF), so a pad can push its
       sinks past the latest sink.
     - minor
     - In commit 0bee87d the pads use the cells' own delays, take a cell only where the latest sink behind the leaf leaves room for its
       whole delay, and every round pads toward the latest sink of the unpadded tree.
     - The tree stage's log: on run P13 the first round moved the latest sink from 3.206 to 3.287 ns, and on trials e25 to e32 it
       stayed at 3.268 ns.
     - Not on a release run. With the cells' own delays and room for the whole delay, the latest sink no longer rose (trials e25 to
       e32).
   * - 40
     - With the tree 0.9 ns faster, the earliest sink at ff arrives about 0.3 ns earlier than in release 1.0, so inputs with a minimum
       delay of 0 ns need more hold buffering.
     - minor
     - The ECO repairs hold on extracted wires. A release of this tree must give its insertion delays at ff in the integration
       notes (0.955 to 1.125 ns on P13).
     - Signoff's slack check at ff on run P13: hold +0.059 ns at worst.
     - Not on a release run.
   * - 41
     - The idle power of the proposed tree had not been measured. The trial quoted for it used the met3 wire figures, and on the
       fitted figures the rule moved 21 gates, eight of them at inverter taps with a single load, where the tap's wire is a stub and
       the move stops nothing.
     - serious
     - A tap with a single load keeps its copy, the stage lists the taps that it changes, and idle power is judged on the routed
       layout of each candidate.
     - ``make idle-power`` on the routed layouts: 12.49% on P16 (27 gates moved up) and 13.39% on P18 (11 moved up).
     - Not on a release run. The release attempt P20 read 13.49%.
   * - 42
     - The ECO's repair times every net that it adds or changes on wire-load estimates (EST-0027), so a new buffer can come out
       slower once routed. P13's slew miss was such a net, and routing only the changed nets does not remove the cause.
     - serious
     - The slew margin stays at 25%, and after routing the ECO times the extracted result and repairs and routes again any pin
       over the slew limit, at most twice. Estimating the changed nets from their guides was not tried.
     - ``signoff``'s electrical check: P16 failed on a repair buffer at 1.103 ns. On P18 and P19 the ECO's own rounds still left pins over the limit, so the slew rounds were changed to size up the drivers that the extracted wires show over it.
     - Not on a release run. P20's ECO ended with one net, from an xnor2_4 that cannot be sized up, at 0.952 ns, and signoff's electrical check failed on it.
   * - 43
     - The global-route stage still timed the tree on the met3 figures, so its hold repair saw a tree 0.3 ns slower at the far
       sinks than the tree stage padded for.
     - serious
     - The fitted figures moved into ``set_clock_wire_rc``, which the global-route stage calls as well. Its estimate from the
       global route itself still takes each layer's single-width capacitance.
     - The global-route stage's report on P18: clk 2.401 to 3.288 ns from the global route against 2.273 to 2.911 ns at the tree stage (both counting the gates' own pins), so its estimate is still 0.38 ns slow at the latest sink.
     - Not on a release run. The flow returned to release 1.0's scripts (commit 9fde104).
   * - 44
     - The wire figures were fitted to release 1.0's upper nets, all under the spacing rule and most of them tap nets, and judged
       at the upper tree's pins rather than at the sinks. At 0.160 fF/um that fit left the latest sink 39 ps early.
     - serious
     - The capacitance was raised to 0.165 fF/um, which puts the latest sink of the fit within 10 ps. The routed candidates give the
       agreement on the distance tree itself, stage by stage on the latest and the farthest sink.
     - The stage-by-stage table of P18 (``runs/p15_routed_estimate.rst``): the routed latest sink +0.116 ns and the farthest -0.183 ns from the tree stage, so one figure does not fit both kinds of held net.
     - Not on a release run. P20 read 2.501 to 3.177 ns at ss after its ECO, a skew of 0.676 ns.
   * - 45
     - Nothing checked that the held clock nets stay on met3 and met4 after the first global route. A diode or a moved neighbour puts
       a net back into the router's incremental pass, which can use any layer.
     - serious
     - The global-route stage keeps clock cells locked while it legalizes. On P15 its guides still lost met3 and met4 (80.8% against
       87.6% after the first route), so candidate P18 routes every net once more at the end of the stage.
     - Guides after global routing: 80.8% on met3 and met4 on P15 and 87.3% on P18, against 87.6% after the first route (the rest is pin access). Final wire: 91.4% on P16, with ``clk_spine_north_0_net`` at 44%, and 95.6% on P18.
     - Not on a release run. The flow returned to release 1.0's scripts (commit 9fde104).
   * - 46
     - The ECO writes its result whatever its own checks report: router markers, antenna nets and slew misses that remain reach the
       final database and show only in sign-off.
     - minor
     - Not changed. Sign-off's routing, antenna and electrical checks judge the final database, and the ECO's log gives the counts.
     - ``signoff`` on the release run.
     - Not on a release run. The flow returned to release 1.0's scripts (commit 9fde104).
   * - 47
     - Two RTL gates share their GATE and SCE nets (the read gates of ``u_dc0`` and ``u_dc1``), so a tap holding both would have
       kept one and destroyed the other.
     - minor
     - The key of a tap's gate holds the RTL gate's name as well as its GATE and SCE nets.
     - The tree stage of P15: all 25 RTL gates remain.
     - Not on a release run. The flow returned to release 1.0's scripts (commit 9fde104).
   * - 48
     - The clock layer range holds every clock net without a register clock pin, about 375 nets, and not only the 33 nets of the
       upper tree: the gate copies' and original gates' nets, the delay cells' nets and the vclk tree's upper nets are held as well.
     - serious
     - Accepted. The wire experiment that measured the held tree routed it with the same command, so its figures were taken with
       the same held set. The comments in ``flow/clock_nets.tcl`` name the held nets (commit 71990a7).
     - ``make clock-tree`` on P21 before and after its ECO.
     - Holds on P23: ``make clock-tree`` 2.913 to 3.387 ns at ss with the same held set (``runs/p23_release.rst``).
   * - 49
     - The fitted figures change the tree stage's padding: 90 delay cells in front of 90 leaves, against 345 in front of 334 on
       P12, so the tree that is routed is not the layout that the wire experiment extracted.
     - serious
     - Kept on purpose. The tree's balance is corrected at the tree stage on the figures fitted to the held wire, and the routed
       skew is judged by ``make clock-tree`` before detailed routing is trusted.
     - P21: 2.939 to 3.372 ns at the tree stage, 2.874 to 3.349 ns routed before the ECO (skew 0.474 ns).
     - Holds on P23: 90 delay cells in front of 90 leaves, 2.949 to 3.380 ns at the tree stage, 0.474 ns of skew routed
       (``runs/p23_release.rst``).
   * - 50
     - ``set_wire_rc -clock`` applies only to clock nets that drive no register, so the leaves keep the met2 signal figures. The
       comment said otherwise.
     - minor
     - The comment was corrected (commit 71990a7).
     - Reading of ``flow/clock_nets.tcl``.
     - Not a run figure. P23 built 3574e2e, whose comment is the corrected one.
   * - 51
     - The global-route stage's estimate from the global route takes each layer's own figures, so its setup repairs and its report
       time the held nets at the met3 figures, about 0.5 ns slow at the latest sink. Only its hold pass on placement estimates uses
       the fitted figures.
     - minor
     - Not changed. The stage's clock latency is not used to judge the tree.
     - P21's global-route report: 3.019 to 3.891 ns, against 2.874 to 3.349 ns extracted after detailed routing.
     - Holds on P23: 3.019 to 3.891 ns in the global-route report, 2.913 to 3.387 ns from ``make clock-tree``
       (``runs/p23_release.rst``).
   * - 52
     - The lock took every clock cell, the leaves too, and set every one to PLACED afterwards, whatever its status had been.
     - minor
     - Only cells that were PLACED are locked and returned (commit 71990a7). The leaves stay locked, since a moved leaf takes its
       leaf net back into the router.
     - The global-route stage and ECO logs of P21: no placement failures.
     - Holds on P23: no placement failure in its global-route and ECO logs (``runs/p23_release.rst``).
   * - 53
     - The full global route at the end of the global-route stage was justified by the incremental passes leaving met3 and met4,
       while the router's source applies the same layer range to a rerouted net. It also discards the routes that the stage's diodes
       were placed for.
     - minor
     - Kept, since the stage measures it: the upper tree's guides were 73.2% on met3 and met4 after the repairs and 85.6% after the
       full route. The ECO repairs antennas on the routed wires.
     - P21's global-route log (``grt_repaired`` and ``grt`` lines).
     - Holds on P23: 73.2% of the guides before the full route, 85.6% after it (``runs/p23_release.rst``).
   * - 54
     - The ECO's antenna rounds ran with the clock cells free to move.
     - minor
     - The rounds keep them locked (commit 71990a7).
     - P21's ECO log.
     - Holds on P23: its four antenna rounds and the sizing step ended with 0 router violations and 0 antenna nets
       (``runs/p23_release.rst``).
   * - 55
     - Nothing reported the routed layers of the held nets.
     - serious
     - The global-route, detailed-route and ECO stages print the upper tree's share on met3 and met4 and each net under 90%
       (``report_held_wire``).
     - P21: 85.6% of the guides after global routing, 96.0% of the wire after detailed routing, 89.2% after ECO E5 (three tap nets at 11 to 54%, rerouted by the ECO's last repair pass).
     - Holds on P23: 85.6% after global routing, 96.0% after detailed routing, 89.2% after the ECO (``runs/p23_release.rst``).
   * - 56
     - The stage reports' clock skew sets the early derated arrival against the late one, so it is not the specification's figure
       (0.713 ns in the tree stage's report against 0.431 ns from its padding).
     - note
     - Not changed. The skew is judged by ``make clock-tree``.
     - ``make clock-tree`` on P21.
     - Holds on P23: ``make clock-tree`` 0.474 ns against 0.713 ns in the tree stage's report (``runs/p23_release.rst``).
   * - 57
     - The upper nets take two tracks each on met3 and met4, whose capacity the stage already lowers by 20% and 15%, and about 340
       more held nets join them, so global routing could overflow (GRT-0183 and DRT-1231 had been seen before).
     - note
     - Not changed.
     - P21's first global route: met3 18.1% and met4 7.6% used, no overflow, and detailed routing ended with no violations.
     - Holds on P23: met3 18.08% and met4 7.63% used, no overflow, 0 router violations (``runs/p23_release.rst``).
   * - 58
     - The global-route, detailed-route and ECO stamps leave out ``flow/setup.tcl`` and ``flow/corners.tcl``, so an incremental
       build could keep routing done with old settings.
     - minor
     - The stamps list both files (commit c7cf551). A clean build was never affected.
     - Reading of ``flow/flow.mk``.
     - Not a run figure. P23 was a clean build, which the stamps never affected.

   * - 59
     - With ``rst_n`` alone, its clear reached the FIFO's read pointer and the write pointer's synchronizer at their own times while
       the output register, which that reset does not clear, kept loading from them. In the report's simulation, with the pointers at
       16 and the read pointer's clear 150 ps late, a load offered the first label of the last row again. A load in the setup window could take bits of two
       words, and ``lbl_valid`` could go metastable.
     - serious
     - The read side and the output register take the vector reset alone. ``read_flush``, ``flush_rst_n`` through two ``vclk``
       stages, stops the loads and the reads at a ``vclk`` edge and clears the read pointer at each edge while it is high. The write
       pointer's synchronizer has three stages, so its jump to zero arrives after the loads have stopped. The output register loads
       only from ``vclk`` flops (row 62). The read side is clear by the fourth ``vclk`` edge after the fall, before the core side leaves
       reset, when ``vclk`` runs at its rated period (interface, Resets).
     - ``make reset-skew``: fails on 0ce8bb3 with all three seeds (labels offered again), passes on 3b53d93. ``test=core_reset``,
       ``test=resets`` and ``test=scan_mode`` on the locked testbench.
     - Holds on P31: ``make reset-skew``, ``make reset-take`` and signoff's bench pass on its RTL and netlists.
   * - 60
     - The write side's reset clears ``write_count``, the FIFO's slot index, while the store clock's gate can still pass a write at
       that edge. The write could then land on a slot whose bits are a part of the old index, which can be the slot that the read side
       presents.
     - serious
     - The slot comes from ``store_count``, which the write-side reset clears only at ``clk`` edges. A write at the edge where the
       reset lands goes to the next free slot, which the read side does not present and which the flush empties.
     - Reading of ``occ_label_fifo``. ``make reset-skew`` runs its flowing state across such writes. It did not fail on this case on
       0ce8bb3, where it failed on row 59's.
     - Holds on P31: ``make reset-skew`` passes.
   * - 61
     - Other reset crossings of the same kind. With ``vrst_n`` alone, the traceback cleared at once while ``in_ready``, in the core
       reset's domain, sampled its bank hold. ``make reset-cones`` found it through seven flops (``capture_valid``, ``label_valid``,
       ``pending``, ``rank_valid``, ``read_issued``, ``run``, ``run_bank``).
     - serious
     - The traceback and the FIFO's write side take the core reset at once and the vector reset as a clear at ``clk`` edges, through
       ``u_vector_reset`` and the two stages of ``u_drop_sync`` (commit 89f4b9e). Rows are now dropped up to the fourth ``clk`` edge
       after ``vrst_n`` rises, against the second (interface, Resets). Earlier this row was left as a note, because either clean value
       of ``in_ready`` is right, but a late-settling ``in_ready`` drives the port and the take at once.
     - ``make reset-cones`` on the flattened RTL: fails on a953acf with these seven and row 62's two, passes on 89f4b9e with no flop,
       SRAM or clock gate of ``clk`` left sampling what ``vrst_n`` clears between edges. ``test=vector_reset`` and ``test=resets``.
     - Holds on P31: ``make reset-cones`` passes, and signoff's bench on its RTL and netlists.
   * - 62
     - Open from row 59. Two cases were left, both only when ``rst_n`` falls within the setup and hold window of a ``vclk`` edge at
       which the output register loads: ``lbl_valid`` took ``flush_rst_n``'s fall there and could settle late in that cycle, and, if no
       label had been offered since the last vector reset, the word register took it too, so the word offered at that edge could be
       loaded in part.
     - serious
     - The locked testbench now accepts labels of the interrupted stream loaded at the first three ``vclk`` edges after the fall. The
       output register offers only while ``read_flush`` is low, so ``lbl_valid`` and ``lbl_data`` load only from ``vclk`` flops,
       ``lbl_ready`` and the FIFO word that the synchronized write pointer shows, and ``lbl_data`` loads only with an offer (commit
       89f4b9e). ``flush_rst_n`` reaches the output register only through ``u_flush_sync``.
     - ``make reset-cones`` (fails on a953acf on ``lbl_valid`` and ``lbl_data``), ``make reset-take``, ``make reset-skew`` with the
       bound of three edges, and the locked testbench's ``test=core_reset``, ``test=resets`` and ``test=scan_mode``.
     - Holds on P31: ``make reset-cones``, ``make reset-take``, ``make reset-skew`` and signoff's bench pass.
   * - 63
     - Found by the release run P28 of 3b53d93, not by a reading. The stitcher ended scan chain 7 on the write pointer
       synchronizer's second stage, which now feeds a third stage, so that stage fed ``scan_out[7]`` as well. ``signoff``'s
       crossings check failed on it.
     - serious
     - The stitcher ends no chain on a synchronizer stage other than the last (commit 8d7ff07). Chain 7 now ends on
       ``u_write_sync.g_third.third_stage[0]``.
     - ``signoff`` crossings, on the final netlist.
     - Holds on P31: crossings passes.
   * - 64
     - Found by a report on a953acf. With a label on offer and ``lbl_ready`` low when ``rst_n`` falls alone, a take during the flush
       left ``lbl_valid`` high and ``lbl_data`` unchanged, because the output register changed ``lbl_valid`` only when it could load.
       The label was taken again at every edge until the flush ended. The locked testbench's ``test=core_reset`` showed it at seed 3.
     - serious
     - A take clears ``lbl_valid`` at its edge whatever the flush (commit 89f4b9e).
     - ``make reset-take``: 12 of 20 cases fail on a953acf, every one that takes the held label at the third to the eighth edge, and
       all pass on 89f4b9e. ``test=core_reset`` at seed 3 runs in both kits' bench configurations, and fails on a953acf with the sky130 wrappers.
     - Holds on P31: ``make reset-take`` and signoff's bench, both kits' configurations, pass.
   * - 65
     - Found by the release run P29 of 8d7ff07, not by a reading. ``make clock-tree`` read the core clock's skew at ss as 0.608 ns. The
       earliest sink was ``u_bp1``'s SRAM read clock at 2.663 ns: its read gate sits 1 mm below its tap, the tree stage's estimate made
       it late, so it got no delay cell, and its routed wire on met3 and met4 made it early.
     - serious
     - The ECO times every clock sink on its own extraction and puts delay cells in front of each leaf whose first sink is more than
       0.45 ns ahead of the latest (commit 00a74af).
     - ``make clock-tree``. Trial E7, the ECO alone on P29's routed database: 6 delay cells, skew 0.529 ns at ss.
     - Holds on P31: ``make clock-tree`` 2.972 to 3.458 ns at ss, skew 0.487 ns. The ECO padded no leaf there, because after the tree stage's new pairing (commit 248beb9, row 66) no first sink came 0.54 ns or more ahead of the latest.
   * - 66
     - Found by the release run P30 of 00a74af, not by a reading. The tree stage's median cuts of the sixteen tap centres paired taps
       1.5 mm apart, and its estimate put the latest sink at 3.65 ns, so the routed insertion delay would have passed 3.5 ns.
     - serious
     - Each level of the tree takes the pairing with the least sum of squared distances, over every pairing of that level (commit
       248beb9).
     - The tree stage's own estimate. Trial C1, the tree stage alone on P30's placement: latest sink 3.428 ns.
     - Holds on P31: ``make clock-tree`` reads the latest sink at 3.458 ns at ss against 3.5 ns.
   * - 67
     - Found by a report on 589c6ab, not by a reading. Measured on the GDS, the net ``u_acs.g_second_level[4].u_min3.cost2[11]`` had
       a side-area ratio of 3772 on met3 at ``u_acs.survivor[0][101]$_SDFFCE_PP0P_/SCD``, against the technology LEF's limit of 3130
       for the diffusion that joins it there. The flow's antenna rounds and ``signoff``'s antenna check passed it, because the kit's
       abstract gives the diode's pin a gate area equal to its diffusion (0.4347 um²), and check_antennas adds that pin to the gates
       of its net. It read 998.55 there, with one diode beside the flop's 0.159 um².
     - serious
     - The flow reads the cells through a run-time copy of the kit's abstract in which the diode's pin has no gate area, and which
       gives 0.06 um² to any input pin without one (commit 1d13c61). The databases carry that abstract, so the flow's repairs and
       ``signoff``'s antenna check count real gates only. The upper clock nets leave their double spacing off for the incremental
       repair passes, after the global router stopped twice with GRT-0183 among the added diodes (commit e095a1a).
     - ``signoff`` antenna on the database of 589c6ab read through the new abstract (trial R1): 3 nets fail, this one at 3728.55
       against 3130.28. Through the kit's abstract it passes.
     - Holds on P32: ``signoff``'s antenna check passes with the run-time abstract in the database, and this net reads 996.35 on met3
       against 5034.32, with 14 diodes. No check here measured the GDS itself.
