Release notes
=============

Release 1.4 (not signed off as a release)
-----------------------------------------

Release 1.4 is the RTL of 89f4b9e through the flow and scripts of e095a1a. Its release run, P32, was ``make signoff`` in a clone of
e095a1a with an empty home folder. Its build folder held synthesis to placement from a clean run of 1d13c61,
whose inputs e095a1a does not change, and a clean clone of e095a1a rebuilt those databases byte for byte
(``runs/p32_release.rst``).

**Release 1.4 meets every target of the specification on its release run.** ``signoff`` gives SIGNOFF PASS, and every project
script passes, ``make clock-tree`` included. The two rows of the flow's own targets stay open in ``signoff/pending``
(``occ_held_clock_wire`` and ``occ_eco_rerouted_nets``), so ``signoff run --release`` can't pass, it was not run, and 1.4 is not
signed off as a release. Release 1.1 stays the last release signed off. Its flow also counted each diode as a gate, and its layout
was not checked again for that.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- Flow (1d13c61), after a report of an antenna fault in the layout of 589c6ab (design review, row 67): the flow reads the cells
  through a run-time copy of the kit's abstract in which the diode's pin has no gate area, and which gives 0.06 um² to any input pin
  without one. The databases carry that abstract, so the flow's antenna repairs and ``signoff``'s antenna check count real gates
  only. In 1.3 each diode counted as a gate of 0.4347 um², and a report measured one net of the layout at 3772 against a limit of
  3130 on met3 in the GDS while both passed it.
- Flow (e095a1a): the upper clock nets leave their double spacing off for the antenna repairs and the incremental repair passes, and
  take it back before each full global route, each detailed route and each report of the held wire. With the diodes' gate area gone,
  the global router had stopped with GRT-0183 on an upper clock net among the added diodes.
- The layout holds 5,485 diodes, against 4,222 in 1.3's layout as R1 rebuilt it, and setup at ss is +0.307 ns, against +0.492 ns.
- No RTL, constraint or testbench changed.

What was checked
~~~~~~~~~~~~~~~~

On the release run P32:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/occ.toml``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, rebuilt, levels, faults, record. This is the second run on the same
       files, with the locked limits at hand; the run inside ``make signoff`` had none to compare and passed the other 28
   * - antennas
     - ``signoff``'s antenna check passes, 0 nets, with the run-time abstract in the database. The reported net reads 996.35 on met3
       against 5034.32, with 14 diodes. On 1.3's layout (R1) the same check fails on three nets, the reported one at 3728.55 against
       3130.28, and passes with the kit's abstract.
   * - setup and hold, both modes, ss, tt and ff
     - setup +0.307 ns at ss, hold +0.061 ns at ff, +0.154 ns at tt, +0.378 ns at ss
   * - project scripts
     - all eighteen pass: ``make xcheck``, ``make reset-skew``, ``make reset-take``, ``make reset-cones``, ``make latency``,
       ``make scan-shift``, ``make cell-count``, ``make check-floorplan``, ``make clock-tree``, ``make idle-power``,
       ``make views-link``, ``make views-arcs``, ``make pg-netlist``, ``make abstract-route``, ``make bench-ihp``,
       ``make early-ihp``, ``make ihp-timing`` and ``make ihp-netlist-bench``
   * - clock tree (``make clock-tree``)
     - pass, insertion delay 2.901 to 3.343 ns at ss with 0.442 ns of skew, and 1.110 to 1.273 ns at ff (skew 0.163 ns), in both
       modes
   * - idle power
     - pass, 10.05% of full load
   * - ``make ci``
     - passed in a clean clone of e095a1a in 16 min 6 s, on 7 cores beside P32

Known limits
~~~~~~~~~~~~

- The hand-off abstract ``occ.lef`` carries no antenna figures on its pins, so a top level's check_antennas sees no gate behind the
  block's inputs (integration notes, Left to the top level).
- The antenna figures of the SRAM pins rest on the assumed 0.06 um² of gate and leave out the metal inside the SRAM. No check here
  measured the GDS itself.
- Six of the 33 upper clock nets lie under 90% on met3 and met4 after the ECO, 94.5% of their wire (``occ_held_clock_wire``). The ECO
  routed 136 nets again, and 461 nets came out with other wires (``occ_eco_rerouted_nets``).
- ``make reset-skew`` has no metastability and delays reset pins only. ``make reset-cones`` counts a register that a reset clears at
  the clock from an asynchronous source (``store_count``) as clean, although it can settle late at that one edge, and it does not
  check the 3,580 flops of ``clk`` without a reset.
- ``signoff``'s mutant check on P32 caught 30 of 30 and 19 of 20 mutants. The survivor, ``u_traceback.label_valid`` without its
  asynchronous reset, is equivalent at the ports by a reading of the RTL that the check's prover did not confirm (verification,
  Mutants and coverage).
- The kit gives the SRAM a typical Liberty view only. Every timing and power figure that depends on an SRAM, at every corner, is an
  estimate, with a 10% derate on the macro's delays.
- LVS treats the SRAMs as black boxes, and signoff's DRC did not check metal density: fill is left to the top level.
- The IHP reference's hold miss at the fast corner (0.027 ns at ``B_ADDR[1]`` of ``u_bp0`` and ``u_bp1``, timed by hand on release
  1.0's netlist) was not timed again on 1.4's netlist.

Release 1.3 (not signed off as a release)
-----------------------------------------

Release 1.3 is the RTL of 89f4b9e through the flow and scripts of 248beb9. Its release run, P31, was ``make signoff`` from a clean clone
of 248beb9 with an empty build folder and an empty home folder, beside the locked limits: the flow from the RTL to the GDS, the
hand-off views, the full ``signoff`` run and every project script, in 201 minutes on 8 threads (``runs/p31_release.rst``).

**Release 1.3 meets every target of the specification on its release run.** ``signoff`` gives SIGNOFF PASS, and every project
script passes, ``make clock-tree`` included. Two of the flow's own targets stay open in ``signoff/pending`` (``occ_held_clock_wire``
and ``occ_eco_rerouted_nets``), each missed by three attempts. ``signoff run --release`` allows no open row, so it can't pass and was
not run, and 1.3 is not signed off as a release. Release 1.1 stays the last release signed off.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- RTL (89f4b9e), after a second report on a core reset alone (design review, rows 61, 62 and 64):

  - A label that is taken leaves at its edge, during the read side's flush as well. In 1.2 a label taken during the flush was offered
    again until the flush ended.
  - The output register offers and loads only while ``read_flush`` is low, so it loads only from ``vclk`` flops, ``lbl_ready`` and the
    FIFO word. Labels of the interrupted row can be loaded at the first two ``vclk`` edges after ``rst_n`` falls, or the first three
    when the flush request's first synchronizer stage settles late (interface, Resets).
  - The traceback and the FIFO's write side take the vector reset as a clear at ``clk`` edges through ``u_drop_sync``. The write side
    is emptied from the third ``clk`` edge after ``vrst_n`` falls, and rows are dropped up to the fourth ``clk`` edge after it rises,
    against the second in 1.2.

- Tree stage (248beb9): the taps pair level by level by the least sum of squared distances.
- ECO (00a74af): delay cells in front of the leaves that the routed tree clocks early, timed on the ECO's own extraction.
- New checks ``make reset-take`` and ``make reset-cones`` in ``make ci`` and ``make signoff``. The bench runs ``test=core_reset`` at
  seed 3 as well, in both kits' configurations, and the testbench is the locked one that accepts the interrupted stream's labels.

What was checked
~~~~~~~~~~~~~~~~

On the release run P31:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/occ.toml``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, rebuilt, levels, faults, record. This is the second run on the same
       files, with the locked limits at hand; the run inside ``make signoff`` had none to compare and passed the other 28
   * - setup and hold, both modes, ss, tt and ff
     - setup +0.492 ns at ss, hold +0.058 ns at ff, +0.161 ns at tt, +0.393 ns at ss
   * - project scripts
     - all eighteen pass: ``make xcheck``, ``make reset-skew``, ``make reset-take``, ``make reset-cones``, ``make latency``,
       ``make scan-shift``, ``make cell-count``, ``make check-floorplan``, ``make clock-tree``, ``make idle-power``,
       ``make views-link``, ``make views-arcs``, ``make pg-netlist``, ``make abstract-route``, ``make bench-ihp``,
       ``make early-ihp``, ``make ihp-timing`` and ``make ihp-netlist-bench``
   * - clock tree (``make clock-tree``)
     - pass, insertion delay 2.972 to 3.458 ns at ss with 0.487 ns of skew, and 1.142 to 1.324 ns at ff (skew 0.182 ns), in both
       modes
   * - idle power
     - pass, 10.07% of full load
   * - core reset alone
     - pass: 450 resets on each of three seeds with the reset pins delayed apart, 20 cases of a held label taken around the reset,
       and no reset crossing on the flattened RTL

Known limits
~~~~~~~~~~~~

- The core clock's latest sink at ss is 3.458 ns, 42 ps inside its 3.5 ns limit. The tree stage's estimate was 3.428 ns.
- Nine of the 33 upper clock nets lie under 90% on met3 and met4 after the ECO, 93.7% of their wire (``occ_held_clock_wire``). The ECO
  routed 137 nets again, and 404 nets came out with other wires (``occ_eco_rerouted_nets``).
- ``make reset-skew`` has no metastability and delays reset pins only. ``make reset-cones`` counts a register that a reset clears at
  the clock from an asynchronous source (``store_count``) as clean, although it can settle late at that one edge, and it does not
  check the 3,580 flops of ``clk`` without a reset.
- ``signoff``'s mutant check on P31 caught 30 of 30 and 19 of 20 mutants. The survivor, ``u_traceback.label_valid`` without its
  asynchronous reset, is equivalent at the ports by a reading of the RTL that the check's prover did not confirm (verification,
  Mutants and coverage).
- The kit gives the SRAM a typical Liberty view only. Every timing and power figure that depends on an SRAM, at every corner, is an
  estimate, with a 10% derate on the macro's delays.
- LVS treats the SRAMs as black boxes, and signoff's DRC did not check metal density: fill is left to the top level.
- The IHP reference's hold miss at the fast corner (0.027 ns at ``B_ADDR[1]`` of ``u_bp0`` and ``u_bp1``, timed by hand on release
  1.0's netlist) was not timed again on 1.3's netlist.

Release 1.2 (not signed off)
----------------------------

Release 1.2 is the RTL of 3b53d93 through the flow and scripts of 8d7ff07. Its release run, P29, was ``make signoff`` from a clean clone
of 8d7ff07 with an empty build folder and an empty home folder, beside the locked limits: the flow from the RTL to the GDS, the
hand-off views, the full ``signoff`` run and every project script, in 181 minutes on 8 threads, part of it beside other runs
(``runs/p29_release.rst``).

**The block is not signed off at 1.2.** ``signoff`` gives SIGNOFF PASS on the release run, and every project script passes but ``make
clock-tree``, whose skew at ss is 0.608 ns against 0.6 ns (``signoff/pending``, ``occ_clock_skew``). Release 1.1 stays the signed-off
release.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- RTL (3b53d93), after a report on a core reset alone (design review, rows 59 to 62):

  - The FIFO's read side and the output register take the vector reset alone. A core reset stops new offers at once through
    ``flush_rst_n``, and two ``vclk`` edges later ``read_flush`` stops the loads and clears the read pointer at each edge.
  - The write pointer's synchronizer has three stages, so an empty FIFO offers a new label within five ``vclk`` edges, one more than
    in 1.1.
  - The FIFO writes its slot from ``store_count``, which the write-side reset clears only at clock edges.
  - Keep ``vclk`` running while ``rst_n`` is low alone (interface, Resets).

- Flow (87bb292): repairs of slew, capacitance and setup on the last global route, antenna rounds on the routed wires in the
  detailed-route stage, and an ECO that keeps every wire it does not change (``runs/p24_repair_before_routing.rst``).
- Scan stitching (8d7ff07): no chain ends on a synchronizer stage other than the last (design review, row 63).
- New check ``make reset-skew`` in ``make ci`` and ``make signoff``.
- The interface states when ``in_ready`` rises after a core reset and for row r+2, which rows a vector reset drops, how to restart the
  label stream at a known row, and the idle cycles at a row's start.

What was checked
~~~~~~~~~~~~~~~~

On the release run P29:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/occ.toml``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, rebuilt, levels, faults, record. This is the second run on the same
       files, with the locked limits at hand; the run inside ``make signoff`` had none to compare and passed the other 28
   * - setup and hold, both modes, ss, tt and ff
     - setup +0.480 ns at ss, hold +0.072 ns at ff, +0.185 ns at tt, +0.383 ns at ss
   * - project scripts
     - fifteen of sixteen pass: ``make xcheck``, ``make reset-skew``, ``make latency``, ``make scan-shift``, ``make cell-count``,
       ``make check-floorplan``, ``make idle-power``, ``make views-link``, ``make views-arcs``, ``make pg-netlist``,
       ``make abstract-route``, ``make bench-ihp``, ``make early-ihp``, ``make ihp-timing`` and ``make ihp-netlist-bench``
   * - clock tree (``make clock-tree``)
     - **fail** on the skew at ss, 0.608 ns against 0.6 ns, with the insertion delay 2.663 to 3.271 ns at ss; 1.040 to
       1.248 ns at ff (skew 0.208 ns), in both modes
   * - idle power
     - pass, 10.10% of full load
   * - core reset alone, reset pins delayed apart
     - pass, 450 resets on each of three seeds

Known limits
~~~~~~~~~~~~

- Two cases of the core reset report are open (design review, row 62): when ``rst_n`` falls within the setup and hold window of a
  ``vclk`` edge at which the output register loads, ``lbl_valid`` can settle late in that cycle, and if no label has been offered
  since the last vector reset, that edge's word can be loaded in part. A form with the offer behind ``read_flush`` closes both, and
  the locked testbench fails three of its runs on it.
- ``make reset-skew`` has no metastability and delays reset pins only.
- The core clock's skew at ss is 0.608 ns against 0.6 ns on P29 (0.587 ns on P28, the same RTL through the stitcher before 8d7ff07), with the latest sink ``u_row_ctrl.dc_wr_data[46]`` (``signoff/pending``, ``occ_clock_skew``). Seven of the 33 upper clock nets lie under 90% on met3 and met4 after the ECO, 93.6% of their wire (``occ_held_clock_wire``). The insertion delay and skew are measured with them.
- The ECO's detailed router re-lays nets that the ECO did not change (``signoff/pending``). The number on P29 was not measured.
- The kit gives the SRAM a typical Liberty view only. Every timing and power figure that depends on an SRAM, at every corner, is an
  estimate, with a 10% derate on the macro's delays.
- LVS treats the SRAMs as black boxes, and signoff's DRC did not check metal density: fill is left to the top level.
- The IHP reference's hold miss at the fast corner (0.027 ns at ``B_ADDR[1]`` of ``u_bp0`` and ``u_bp1``, timed by hand on release
  1.0's netlist) was not timed again on 1.2's netlist.
- ``signoff``'s mutant check on P29 caught 30 of 30 and 20 of 20 mutants, with 10 set aside by its own rule (a RAM's idle pins,
  unused reads, order of words or scan mode), 2 proved equivalent and 1 set aside. Its draw differs from release 1.1's, which left the
  transition stage's busy flag stuck at 1 as a survivor.

Release 1.1
-----------

Release 1.1 is commit 3574e2e. Its flow, scripts, constraints and RTL are those of dbf510b, and the commits between them change only
documents and run records. Its release run, P23, was ``make signoff`` from a clean clone of that commit with an empty build folder
and an empty home folder, beside the locked limits: the flow from the RTL to the GDS, the hand-off views, the full ``signoff`` run and
every project script, in 155 minutes on 8 threads (``runs/p23_release.rst``).

**The block is signed off.** ``signoff`` gives SIGNOFF PASS on the release run, and every project script passes. The core clock's
insertion delay, the one target that release 1.0 missed, is 2.913 to 3.387 ns at ss against 3.5 ns, with 0.474 ns of
skew.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- Clock wire figures: the tree stage and the global-route stage's hold repair estimate the clock nets above the leaves at 0.42 ohm
  and 0.165 fF per um, fitted to extraction of the held wire, where release 1.0 took the met2 signal figures. On them the tree stage
  pads 90 leaves, against 334 in release 1.0.
- Held layers: global routing, detailed routing and the ECO's global route hold every clock net without a register clock pin (the
  upper tree, the gate copies' nets and the delay cells' nets, about 375 nets) to met3 and met4. The 33 upper nets keep their
  double-spacing rule. Every routing stage prints the share of the upper nets' wire on met3 and met4, and each net under 90%.
- Locked clock cells: the clock cells that were placed stay locked while the repairs of the global-route stage and the ECO legalize,
  its antenna rounds included.
- The ECO was changed five times on the held layout (E1 to E5 in ``runs/p21_held_tree.rst``, E4 a trial that was not kept), and a
  sizing step followed. It now:

  - routes every net globally again after its repairs on the extracted wires, where release 1.0 routed incrementally and the held
    layout stopped that route with GRT-0232;
  - repairs the nets that those repairs add on placement estimates;
  - repairs slew on the new global route in an incremental pass, with a 600 um wire limit and a 25% slew margin;
  - as its last step, sizes up the gates whose input nets still break an antenna rule after its four antenna rounds, and routes once
    more.

- The tree's structure, its cells and its gates, the RTL, the constraints, the floorplan and the placement are release 1.0's.
  Placement is byte for byte release 1.0's.

What was checked
~~~~~~~~~~~~~~~~

On the release run P23:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/occ.toml``
     - SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults, record not applicable
   * - setup and hold, both modes, ss, tt and ff
     - setup +0.201 ns at ss, hold +0.054 ns at ff, +0.159 ns at tt, +0.402 ns at ss
   * - project scripts
     - all twelve pass: ``make xcheck``, ``make latency``, ``make scan-shift``, ``make cell-count``, ``make check-floorplan``,
       ``make clock-tree``, ``make idle-power``, ``make views-link``, ``make bench-ihp``, ``make early-ihp``, ``make ihp-timing`` and
       ``make ihp-netlist-bench``
   * - clock tree
     - pass, 2.913 to 3.387 ns at ss (skew 0.474 ns) and 1.128 to 1.293 ns at ff, in both modes
   * - idle power
     - pass, 10.09% of full load

``.ci/run`` (``make ci`` with an empty home folder) passed on a clean checkout of 3574e2e when that commit landed, in 897 s, and in a
clean clone of dbf510b in 13 min 28 s, beside the release run P22. The commits after 3574e2e change only documents and run records, and
``.ci/run`` passed in a clean clone of 1f9a37c in 15 min 57 s on an otherwise idle machine. ``signoff run --release`` on P23's
database, with ``signoff/pending`` empty, gave SIGNOFF PASS (30 checks, its record check included).

Known limits
~~~~~~~~~~~~

- Setup at ss fell from +0.372 ns in 1.0 to +0.201 ns, because the ECO's slew repair on the new global route resized 1,465 cells
  and added 645 buffers after routing. Hold at ff is +0.054 ns.
- The ECO's last incremental repair pass takes three tap nets off met3 and met4: ``clk_node_3_13_net`` at 54%, ``clk_node_3_9_net``
  at 11% and ``clk_node_3_1_net`` at 53% on P23. The insertion delay and skew above are measured with them.
- The ECO takes up and routes every signal net again, about 57 minutes a run, so it cannot serve a metal-only change.
- The ECO's incremental global route stopped with GRT-0232 on the held layout, which is why the ECO routes every net globally again.
  The cause inside the router was not examined.
- The kit gives the SRAM a typical Liberty view only. Every timing and power figure that depends on an SRAM, at every corner, is an
  estimate, with a 10% derate on the macro's delays.
- LVS treats the SRAMs as black boxes, and signoff's DRC did not check metal density: fill is left to the top level.
- The IHP reference is unchanged from 1.0, and its hold miss at the fast corner (0.027 ns at ``B_ADDR[1]`` of ``u_bp0`` and
  ``u_bp1``, timed by hand on release 1.0's netlist) stands as in 1.0.
- ``signoff``'s own mutant check lists the transition stage's busy flag stuck at 1 as a survivor, because it strips assertions. The
  bench's assertion on the forward gate catches it in every run.
- No router has used the abstract, and the netlist with supply connections was not read back.

Release 1.0
-----------

Release 1.0 is commit 3c0aa99. Its release run, P12, was ``make signoff`` from a clean clone of that commit with an empty build folder:
the flow from the RTL to the GDS, the hand-off views, the full ``signoff`` run and every project script, in 99 minutes on 8 threads
(``runs/p12_release.rst``). The commits after 3c0aa99 change only documents, run records and comments in the views-link scripts.

**The block is not signed off.** ``signoff`` gives SIGNOFF PASS on the release run, and every project script passes but one: the core
clock's insertion delay is 3.839 ns at the slow corner against 3.5 ns. It stands in ``signoff/pending`` after four clock-tree
structures (runs P7, P8, P9 and P11).

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The RTL of the occlusion classifier, frozen at commit b16c6f8 (survivor width W = 14), with the assertions added since, which leave
  both kits' synthesized netlists unchanged.
- The sky130hd hard block ``occ``, 2,943.54 by 1,849.60 um with seven 512x32 SRAMs, built by ``make views`` into
  ``build/occ/views``: GDS, LEF abstract, netlist with and without supply connections, SPEF and Liberty at ss, ff and tt, and the SDC of
  the functional and the scan shift mode. ``doc/integration.rst`` lists them with what was checked on each.
- The IHP SG13G2 reference netlist, built by ``make ihp-synth`` into ``build/occ_ihp/2_hold.v``, and the port record
  (``doc/port_record.rst``) of what changed between the kits.
- The specification, the interface, the integration notes, the verification plan and its results, the design review table and the run
  records.
- The flow (``flow/``), the constraints (``constraints/``), the sign-off configurations (``signoff/``) and the project's own checks
  (``scripts/``), all run by ``make``.

What was checked
~~~~~~~~~~~~~~~~

On the release run P12:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/occ.toml``
     - SIGNOFF PASS, 29 checks passed (lock, design, size, structure, equivalence, crossings, antenna, bench, coverage, placement, grid,
       parasitics, electrical, slack, corners, macros, constrained, clocks, sdc, exceptions, gate-level simulation, power, routing, RTL
       match, mutants, IR drop, LVS, DRC, goals), with frozen, rebuilt, levels, faults and record not applicable
   * - setup and hold, both modes, ss, tt and ff
     - setup +0.372 ns at ss, hold +0.044 ns at ff, +0.128 ns at tt and +0.365 ns at ss
   * - four-state check, latency, scan shift, cell count, floorplan
     - pass (10 of 11 cycles, 1 of 2 cycles, 8 chains, 34,727 cells)
   * - idle power
     - pass, 10.11% of full load
   * - clock tree
     - **fail** on the insertion delay, 3.410 to 3.839 ns at ss against 3.5 ns, with the skew of 0.429 ns passing
   * - hand-off views linked and timed
     - pass at ss, ff and tt
   * - IHP reference: bench, early checks, timing, netlist bench
     - pass, with setup +4.575 ns and hold +0.052 ns at slow 1.08 V 125 C in both modes and 11 of 11 runs on its netlist

``make ci`` (the model's self-test, the four-state check, the latency script, signoff's bench, mutant and coverage checks with both
kits' wrappers, the flow through placement with its floorplan and scan checks, the early checks, the IHP reference and its timing and
bench, and the cell count) passed in a clean clone of 3c0aa99 in 16 minutes, beside the release run, and in a clean clone of d9e2765.

Known limits
~~~~~~~~~~~~

- The core clock's insertion delay at ss is 3.839 ns against 3.5 ns (``make clock-tree``, with the 5% late derate and the
  board's ``buf_2`` at the pin). The timing views, without either, carry up to 3.555 ns. The skew, 0.429 ns, meets its
  0.6 ns limit. Four structures were tried (``runs/p8_gate_copies.rst``, ``runs/p9_balanced_tree.rst``, ``runs/p11_32_taps.rst``).
  After the release, a tree built on distance from the pin met the insertion delay on its routed layouts but missed idle power
  (run P13) or the skew (run P20, 0.676 ns), so that tree made no release (``runs/p13_distance_tree.rst``,
  ``runs/p15_routed_estimate.rst``). Release 1.1 meets the limit with release 1.0's tree held to met3 and met4.
- The kit gives the SRAM a typical Liberty view only. Every timing and power figure that depends on an SRAM, at every corner, is an
  estimate, with a 10% derate on the macro's delays.
- LVS treats the SRAMs as black boxes, and signoff's DRC did not check metal density: fill is left to the top level.
- The IHP reference is a netlist with pre-layout timing at the slow corner. Timed by hand in OpenSTA at the fast corner
  (sg13g2_stdcell_fast_1p32V_m40C and the SRAM's fast_1p32V_m55C view, ideal clocks, no wires), the release run's reference netlist
  misses hold by 0.027 ns at ``B_ADDR[1]`` of ``u_bp0`` and ``u_bp1`` in both modes. No target and no make target covers that corner,
  and it was not repaired.
- Hold at ff is the block's smallest margin: +0.044 ns from ``scan_in[7]`` into a synchronizer's scan input, and +0.046 to +0.056 ns
  from ``in_data`` into the decoder's holding register, each timed with a minimum input delay of 0 ns against about 1.3 ns of clock
  insertion at ff. The integration notes give what the top level must keep.
- ``signoff``'s own mutant check lists the transition stage's busy flag stuck at 1 as a survivor, because it strips assertions. The
  bench's assertion on the forward gate catches it in every run.
- The ECO stage takes up and routes every signal wire again, about 20 minutes a run. An ECO that routes only what it changes was
  written and run after the release (``runs/p15_routed_estimate.rst``), but it went back out of the flow with the distance tree.
- No router has used the abstract, and the netlist with supply connections was not read back.
