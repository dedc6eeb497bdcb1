Verification
============

The design is checked against the bit-exact reference model (``model/occ_model.py``), which was written from the specification before
the RTL. The model writes the stimulus and the expected labels of each case into ``tests/cases/`` with ``model/gen_cases.py``, and the
self-checking testbench (``tb/occ_tb.sv``) plays them through the RTL and compares every label in order. The testbench was written from
the interface document and the specification, apart from the RTL.

Model
-----

``python3 model/occ_model.py --self-test`` checks the model against a second computation of its own: the multiplier bit by bit over all
65,536 operand pairs (error -1.73 to +1.41, mean -0.02), the trellis against every path of 576 short rows, the beat and packet formats,
and every case at survivor widths 12, 14 and 16, which must give identical labels (W = 10 changes the ``extreme`` labels, which shows
that the modulo compare acts). ``python3 model/gen_cases.py --check`` regenerates the cases in a temporary folder and fails if the
committed files differ.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Rows
     - Content
   * - ``workload``
     - 8
     - a moving scene at reset values with covered and uncovered bands, no configuration beats
   * - ``config``
     - 9
     - configuration beats between blocks, between a block's two beats and on both sides of each row's first data beat, unknown
       addresses and repeated writes; the last three rows start straight after the previous row's last beat, after late writes
   * - ``extreme``
     - 5
     - saturated costs, zero weights and CLAMP 0, identical candidates (ties), the widest survivor spread, extreme vectors
   * - ``random``
     - 12
     - uniformly random vectors, errors, hits and register settings; forces each carry of every ACS comparator both ways in the model
   * - ``carries``
     - 14
     - survivor compares whose operands are equal or one apart, at every carry chain length, each on the traced path
   * - ``rows3``, ``rows12``
     - 3, 12
     - plain streams for the reset and latency runs
   * - ``booth``
     - 
     - all 65,536 products of the multiplier

The ``carries`` case is aimed at the carry trees of the survivor compares (``occ_min3``), which react to operand pairs that random
data seldom meets. Its rows set W_SMOOTH and every penalty to 0, so that every state sees the same sums and each block's data costs
alone decide the state of the block before it. Each block then puts one relation on one compare of the state that the path takes
next: the operands differ by +1, with each carry chain length from 0 to 13, or by -1 in the same way, or are equal. The generator
checks that all 3,132 of these (9 states, 4 three-way minima, 3 pairs and 29 relations) lie on the traced path and change the
predecessor when the compare is inverted. Held at 0 or at 1, 167 of the 426 gate inputs of one compare's carry tree invert at least
one of them. The other 259 cannot change the sign. The tree also forms the carries and group propagates of every lower bit, which
nothing reads, and 258 of the gate inputs feed only that logic. The generate of bit 0 held at 0 is masked by the propagate of bit 0.
The generator also checks in the model that losing the span-1 generate of bit 1 in the first compare of group 2 of state 0 (a mutant
that the earlier cases missed) changes a label.

Testbench runs
--------------

Every run checks each label against the case, that ``in_ready`` and ``lbl_valid`` stay low in reset, that an offered label never
changes before it is taken, and that ``lbl_data`` reads zero after a vector reset until the first label. A watchdog fails a run that
makes no progress for 60 us.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - 8 rows at full rate; prints ``cycles_per_100_blocks`` and the busy and idle windows for power; first-label latency of every row
   * - ``test=stalls +seed=1``, ``+seed=2``
     - workload then config with random ``in_valid`` gaps and random ``lbl_ready``
   * - ``test=config``
     - the configuration cut-off at full rate
   * - ``test=backpressure``
     - output stalls of 13 us that begin with 16, 17 and 18 labels of a row left, with ``in_valid`` held high; the input must stop
       exactly at the bank rule
   * - ``test=extreme``
     - the extreme, random and carries cases in one stream
   * - ``test=core_reset``, ``+seed=3``
     - 60 ns core resets in mid-row, with a label held (it stays, unchanged, and is delivered once), during a first label's crossing
       and between a block's two beats, each followed by a beat in the first cycle of ``in_ready``; labels of the interrupted stream
       are accepted when loaded at the first three ``vclk`` edges after the fall, each the next one owed. At seed 3 the held label
       is taken while the read side is flushed
   * - ``test=vector_reset``
     - vector resets ending 0 to 12 cycles after a row's last beat, and during delivery; afterwards only whole rows, in order
   * - ``test=resets``
     - resets from a random start state, each alone and both together, swept 16 times over a label's crossing
   * - ``test=latency``
     - first-label latency on the rows after an idle gap that followed a full FIFO
   * - ``test=scan_mode``
     - reset bypass in test mode (``in_ready`` rises at the first edge after ``rst_n``), then rows with resets, labels checked
   * - ``occ_booth_tb``
     - the multiplier against all 65,536 products

The RTL carries assertions for the first-label latency (FIFO write at most 11 edges after the row's last beat whenever the previous row
has left the traceback and the FIFO has room), the two-cycle survivor loop, block spacing, the forward clock gate, and same-word access
on every SRAM port pair. The forward gate must be shut from the tenth edge after the last data beat that was taken. A row's last
block holds it open longest, through its row-end decision, up to the ninth edge. With a bound of 8 edges the check fails in every run,
so the bound of 9 is tight. The check catches a busy flag stuck at 1, which changes power but no port.

The survivor-loop, block-spacing and forward-gate assertions wait for the first core reset, because a random power-up state can hold
any tag or busy flag. A latch that follows the reset level arms them, so a reset that is low from time zero also counts. Synthesis
reads the loop and spacing assertions in their frozen form and leaves the gate check out (``ifdef SYNTHESIS``), because any added
logic, even logic that synthesis later removes, reorders the mapper's input and changes the netlist. The netlist that
``flow/synth.tcl`` writes from this RTL is identical to the one from the RTL before the change. Forty runs of ``test=resets`` from a
random power-up state (Verilator ``+verilator+rand+reset+2``, seeds 1 to 40, failures not stopping the run) show the effect. Before
the change the survivor-loop assertion fired before the first reset with 9 seeds and its two neighbours with 3 and 4. After it none
of the three fires. The first-label assertion in ``occ`` (4 seeds) and the last-block assertion in ``occ_traceback`` (3 seeds) still
fire before the first reset, because a reset does not arm them yet.

Core reset against the label output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-skew`` (``scripts/reset_skew.sh``, in ``make ci`` and ``make signoff``) checks a core reset alone where the clears of the
registers reach them at different times. The bench's zero-delay runs can't show this. Yosys flattens the block's RTL and splits every
register into single flops. ``scripts/reset_skew.py`` then gives each flop's asynchronous reset pin a delay of its own, from 0 to 400 ps
in steps of 100 ps, chosen by a seeded hash. Three seeds run side by side in Icarus with the kit's cell and SRAM models.
``tb/occ_reset_skew_tb.sv`` puts a label source in place of the traceback's label register, which the core reset clears after
200 ps, and labels each word ``{~n, n}`` by its write count. It drops ``rst_n`` alone for 60 ns at 150 offsets, 0.1 ns apart, after a
``vclk`` edge, in each of three states: the FIFO empty with both pointers at a nonzero count, labels flowing with ``lbl_ready`` high,
and a label held with ``lbl_ready`` low until 100 ns after the reset. A taken word fails the run if its halves disagree (a word that
mixes labels), if it is not the next label owed, or if it was written before the reset and loaded later than the third ``vclk`` edge
after the fall. An offered label that changes or goes before it is taken fails it too.

Seen to fail on a bad input: on the RTL of 0ce8bb3, before the read side's change, all three seeds fail by offering labels again: seed 1
six times (twice in the empty state, four times while flowing), seed 2 four times and seed 3 three times, each with the fall 14.2 to
14.9 ns after a ``vclk`` edge. A label of the interrupted stream may be loaded at the first three ``vclk`` edges after the fall, as the
interface allows. With a bound of one edge, the new output register (before the vector reset's clear moved to ``clk`` edges) failed 151
of seed 1's 450 resets, with labels loaded at the second edge, so the bound is checked.

What it does not cover: the simulation has no metastability, and it delays reset pins only. It never takes a held label during the
flush, since ``lbl_ready`` stays low until 100 ns after the reset.

Held label taken around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-take`` (``scripts/reset_take.sh`` and ``tb/occ_reset_take_tb.sv``, in ``make ci`` and ``make signoff``) runs the RTL in Icarus
with the kit's cell and SRAM models. Labels flow from random beats, each with its own vectors, until ``lbl_ready`` has been low for eight
``vclk`` edges, so that a label is on offer and the FIFO is full. ``rst_n`` then falls alone for 60 ns, and ``lbl_ready`` rises before one
chosen ``vclk`` edge and stays high. The chosen edge runs from the first edge after the fall to the sixth after ``rst_n`` rises, ten
edges, each at two of three fall phases (1.0, 7.5 and 14.0 ns after a ``vclk`` edge), 20 cases in all. A case fails on a label taken
twice, on a change of the held label before it is taken, on a label of the interrupted row loaded after the third edge or out of order,
and on a first label after the reset other than column 239 of the new row 0 followed by the labels written after it.

Seen to fail on a bad input: on the RTL of a953acf, 12 of the 20 cases fail, each taking the held label a second time ("label 3ae80583
(column 235) taken twice in a row, at e4" for a take at the third edge). The current RTL passes all 20. Two mutants of the RTL made for
the trial failed it too: a flush that does not clear the read pointer, and an output register that the core reset clears.

Reset cones
~~~~~~~~~~~

``make reset-cones`` (``scripts/reset_cones.sh`` and ``scripts/reset_cones.py``, in ``make ci`` and ``make signoff``) checks on the RTL that
no register that runs on through one reset samples logic that the other reset changes between clock edges, except through a
synchronizer of its own clock. Yosys flattens the RTL to single-bit gates and flops, with ``scan_mode`` and ``scan_en`` low as in the
functional constraints. For each reset pin the script marks every signal that the pin changes without a clock edge: the pin, the flops
that it clears asynchronously and the logic behind them. A flop is held by a reset when that reset, asserted, makes its next state
constant, asynchronously or at the clock. Every flop held by one reset alone, every flop of ``vclk`` without a reset, and every clock gate
that clocks such flops, is then checked against the other reset. It fails if the cone into any of its pins other than the clock and its
own reset holds a marked signal, unless the flop is the first stage of an ``occ_sync`` that feeds only its next stage.

On the current RTL it checks 64 flops held by ``vrst_n`` alone against ``rst_n`` and 262 flops held by ``rst_n`` alone against ``vrst_n``,
and passes. The 6 synchronizer first stages that each reset reaches are ``u_flush_sync`` and ``u_write_sync`` for ``rst_n``, and
``u_drop_sync`` and ``u_read_sync`` for ``vrst_n``. It does not check the 3,580 flops of ``clk`` without a reset, the SRAMs or the clock gates
of such flops, because reset registers of ``clk`` qualify their data. It reports how many of them sample marked logic, which is none.
A flop that a reset clears at the clock from an asynchronous source, such as ``store_count``, counts as clean, although it can settle late
at that one edge.

Seen to fail on a bad input: on the RTL of a953acf it fails with 9 crossings. ``lbl_valid`` and ``lbl_data`` sample ``flush_rst_n``, and
``in_ready`` samples the traceback's bank hold through seven flops that ``vrst_n`` cleared asynchronously (``capture_valid``,
``label_valid``, ``pending``, ``rank_valid``, ``read_issued``, ``run``, ``run_bank``).

Latency targets
~~~~~~~~~~~~~~~

``scripts/latency.sh`` measures the two latency targets that sign-off does not. It builds the testbench with Verilator, with the RTL
assertions on and with ``tb/occ_latency_monitor.sv`` as a second top-level module, and runs ``test=workload``, ``test=latency``,
``test=config`` and ``test=extreme``. The monitor reads the ports and the ACS and FIFO registers by hierarchical reference and counts
edges of the free-running core clock. The script prints each run's figures and ends with ``latency: PASS`` or ``latency: FAIL``. It
fails when a figure is over its limit, when a run fails or an assertion fires, and when a run measures nothing. Icarus is not used,
because Icarus 13 takes the first item of a ``case`` on a string, so every run would be the workload. The figures below come from
``make latency`` on commit 8958596.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 8 12

   * - Figure
     - Counted from
     - Counted to
     - Limit
     - Measured
   * - Survivor costs
     - the edge that registers block j's survivors (end of cycle B)
     - the edge that registers block j+1's first-level minima, whose sums read them (end of cycle A)
     - 2
     - 1, over 13,003 blocks
   * - First label
     - the edge that takes the row's last beat
     - the edge that registers the FIFO write pointer covering column 239
     - 11
     - 10, over 56 rows

At full rate the survivors of block j are added in the cycle right after they are written, so the survivor figure is 1, and the loop
from one survivor write to the next takes the two cycles of the pipeline table in the specification. A use counts only if the row's
previous block made the last write and every one of the 81 sums equals the survivor register plus its branch cost. Any other use is
reported as stale and fails the script, so a survivor register that the adders no longer read cannot pass with a short figure. Blocks
that arrive more than two cycles after the previous one (``test=config`` has 381) are counted apart, because the input sets their wait.

A row's first label is measured when, at the edge that takes its last beat, every label of the previous row is in the FIFO and the
FIFO has room. This is the condition of the bound in the interface document (Flow control and ordering). Labels are matched to rows
in order, and a label out of order fails the script. After a vector reset the monitor stops matching, because rows may have been
dropped. The testbench's own figure ``first_label_latency_ns`` is taken where the label is offered at the output, after the crossing,
so it is not this target.

To check that the script can fail, lower a limit (``--survivor-limit N``, ``--label-limit N``) or point it at a modified copy of the
RTL with ``--source DIR``, which must have the checkout's layout. With the FIFO write delayed by one cycle the first label reads 11
and passes, and with two cycles it reads 12 and fails, as does the RTL assertion.

Idle power
~~~~~~~~~~

``scripts/idle_power.sh`` measures idle standard-cell power against full load, the target of the specification (Clock gating and
power) that sign-off does not measure. You give it a placed or routed database with its clock tree (``build/occ/6_final.odb`` by
default) and, as a second argument, a SPEF extracted at the typical corner. Without a SPEF, parasitics are estimated from placement.
The script runs these steps:

1. It writes the netlist from the database and builds it with Icarus on the kit's functional cell models (``UNIT_DELAY`` of 1 ns
   on every flop and latch), the SRAM model and the testbench. A module in the same build checks that the model of
   sky130_fd_sc_hd__sdlclkp acts as a latch, so that an enable which changes while the clock is high waits for the next rising edge.
   Verilator 5.046 stopped with an internal error or crashed on every netlist with copies of the clock gates. Icarus 13 takes the
   first item of the bench's ``case`` on the test name, which is the workload, so the script checks that each run played the
   workload, and it accepts the two lines that Icarus prints for that ``case`` and no other error.
2. It runs ``test=workload`` on the netlist, which must pass and print its busy window (first to last row taken) and its idle window
   (2.5 us with both clocks running and nothing in flight).
3. It runs the same course twice more, and each run dumps one window of the design into its own VCD. Every line that such a run
   prints must match the first run.
4. OpenSTA reads each VCD at sky130_fd_sc_hd__tt_025C_1v80 and sums the internal, switching and leakage power of the standard cells,
   without the seven SRAMs.

The script ends with ``idle_power: PASS`` or ``idle_power: FAIL``. It fails when an input is missing, a window is empty, the workload
fails on the netlist, a tool stops with an error, or fewer than 90% of the signal pins take their activity from the VCD. A run takes
about six minutes, most of it in the three simulations. The simulation has no gate delays, so glitches are not counted.

.. list-table:: Final layout of run P9 (commit 8958596), parasitics from the typical SPEF of the hand-off views
   :header-rows: 1

   * - Window
     - Time (ns)
     - Standard cells (mW)
     - SRAMs (mW)
     - Pins from the VCD
   * - Busy
     - 6,539.8 to 51,338.7
     - 44.914
     - 14.593
     - 148,156 of 148,158
   * - Idle
     - 55,351.7 to 57,851.7
     - 4.539
     - 0.124
     - 148,156 of 148,158

Idle power is 10.11% of full load, which passes (11.17% on run P7 and 11.38% on run P6, both simulated with Verilator). With a copy
of the gate at every leaf and the branch level above them running free, run P8 read 19.36% and fails. Most of the idle power is in the free-running part of the clock
network, as the globally routed database of run P4 showed (3.88 of 5.00 mW). The SRAM figures rest on the typical-only SRAM model. To
see the check fail, tie the test enable of every clock gate high in a copy of the database: the workload still passes, and idle power
read 61.02% of full load on run P4's database with the Verilator build, and 56.56% on run P9's final database with the Icarus build,
where the script fails.

Clock tree
~~~~~~~~~~

``scripts/clock_tree_check.sh`` measures the core clock's insertion delay (limit 3.5 ns) and skew (limit 0.6 ns) on the final layout in
both modes, at ss with the maximum-rule SPEF and at ff with the minimum-rule SPEF of the hand-off views, one OpenROAD session for each.
It follows ``clk`` from its port through buffers, inverters and clock gates to every flip-flop and SRAM clock pin (antenna diodes left
out), takes the latest rising arrival at each, and reports the earliest and latest pin. It fails when either figure is over its limit
in any mode or corner, when fewer than 3,000 sinks are found, or when a session ends without a result. It has given both verdicts. On
the final layout of run P9 (release 1.0) it fails at ss with 3.410 to 3.839 ns (skew 0.429 ns) and passes at ff with 1.342 to 1.549 ns
(skew 0.207 ns), in both modes. On the candidate P21, with the upper clock nets held to met3 and met4, it passes in both modes with
2.913 to 3.387 ns at ss (skew 0.474 ns) and 1.128 to 1.293 ns at ff. The release run P23 gives the same figures. On run P7 it read
3.423 to 4.194 ns (skew 0.771 ns) at ss.

Hand-off views
~~~~~~~~~~~~~~

``scripts/views_link.sh`` (``make views-link``) reads the hand-off views as an integrating top level would. One OpenSTA session links
``occ.v`` against the kit's cells and the SRAM's view. Then, one OpenROAD session a corner, a top with one instance of ``occ`` is
linked to the abstract and that corner's Liberty view and timed with both clocks at its ports and zero port delays. It fails when the
link fails, when the abstract, the timing view and the netlist's port list differ in a pin or a direction, when a signal pin other than
the clocks and the two test controls carries no timing path, or when a session ends without its verdict. The worst slacks that it
prints are the view's own arcs against zero port delays, not a budget check. On run P9's views and on those of the release runs P12 and
P23 it passes at ss, ff and tt with 131 signal pins. It failed on a copy of the views whose ss Liberty renamed ``lbl_valid``, and on
one whose ss Liberty lost that pin's arcs.

Clock arcs of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/views_arcs.sh`` (``make views-arcs``) compares the clock-tree path arcs of ``occ_ss.lib``, ``occ_tt.lib`` and ``occ_ff.lib``
with ``report_clock_latency`` on the final database. Each corner runs in an OpenROAD session of its own, set up as ``flow/views.tcl``
sets up the session that wrote that view: the corner's cell Liberty and the SRAM view only, the view's SPEF, the functional mode
without the board's driving cell, and no derate. The Liberty reader fails on any text it can't parse. The script pairs the earliest and
latest arcs of ``clk`` and ``vclk``, rise and fall, with the report (24 pairs) and fails when any pair differs by more than 0.01 ps,
the precision that the views print. On run P21's views the largest difference was 0.005 ps. It failed on a copy of ``occ_tt.lib``
whose ``vclk`` latest rise arc was raised by 0.02 ps, and a session with the derates left in read up to 156 ps apart.

Supply netlist read back
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/pg_netlist.sh`` (``make pg-netlist``) reads ``occ_pg.v`` in OpenROAD against the kit's tech and cell LEF and the SRAM's LEF,
so that the supply pins are real pins. Every power pin (``VPWR``, ``VPB``, the SRAM's ``vccd1``) must sit on the net of port ``VPWR``
and every ground pin (``VGND``, ``VNB``, ``vssd1``) on that of ``VGND``, and no signal pin may sit on either. It then compares every
instance, master and pin connection with ``occ.v`` and with the final database. An instance that only one netlist holds is accepted
only when its cell has no signal pin (fill and taps). Two naming rules of the writer are allowed: an open pin appears as a net of its
own with ``_NC`` in its name, and brackets in a net name that is not a bus bit are escaped. On run P21's views it linked 1,559,692
supply pins, half on each rail, and compared 149,574 signal connections with ``occ.v`` and 1,709,266 pin connections with the
database, with no difference. It failed on a copy of ``occ_pg.v`` with one ``nand2_1`` ground pin tied to ``VPWR``, and on one with
a signal connection moved to another net.

Abstract routing trial
~~~~~~~~~~~~~~~~~~~~~~

``scripts/abstract_route.sh`` (``make abstract-route``) shows that a router can reach the pins and supply straps of the abstract
``occ.lef``. One OpenROAD session on two threads reads the kit's LEF and the abstract, writes a top with one instance of ``occ`` into
``build/abstract_route/``, and places the block as a fixed macro with a margin of twice the least common multiple of the track
pitches, so that its pins stay on the top's tracks. The signal pins are grouped by edge and layer, and from each group every n-th pin
along the edge is taken, with n chosen for about twelve pins a group, together with the group's last pin and both clock pins. Their
top pins go on the north and south die edges only, so that the routes to the side pins turn and change layer in the margin. The top's
met5 straps of both nets run across the block at the positions of the integration notes, with vias onto the block's met4 supply pins.
The top is then routed globally and in detail on met2 to met5.

The script fails when detailed routing ends with a violation, when the router warns about a pin of the block or finds no access point
on one, when a chosen net does not join its top pin to the block's pin in the routed shapes, when a feed point of
``signoff/occ_supply.toml`` has no via onto a block pin of its own net, when OpenROAD finds a supply grid unconnected, or when a chosen
or supply pin of the abstract differs from the same pin in the final database. For each unfed feed point it prints the met4 shape
of the database under it. It checks no layout of the block itself.

Its first run, on run P21's views, routed 35 nets without a violation and fed every ``VPWR`` feed point, but only 315 of 321 on
``VGND``. The six others lay on the 29 um stripe pieces that join the core stripes to the south SRAM rings, which the abstract writes
as obstructions. ``scripts/supply_sources.tcl`` now leaves such pieces out, and the script passes on the same views. It failed on a
copy of ``occ.lef`` whose ``clk`` pin was moved 0.34 um off its met3 track (the router warned ``DRT-0419``, and the pin differed from
the database), on a copy whose ``VGND`` pin lost its shapes above y = 1,000 um, and with the straps moved 10 um south.

Mutants and coverage
--------------------

signoff's mutant check draws 30 mutants over all modules and 20 in control logic, of which the bench runs must catch 26 and 14. The
full ``signoff`` run of the release runs P31 and P32 (RTL of 89f4b9e) catches 30 of 30 (100%, with 3 more proved equivalent and 1 set aside
by rule) and 19 of 20 in control logic (95.0%). Two mutants had survived earlier runs. The tests that now catch them are these:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Effect
     - Caught by
   * - span-1 generate of bit 1 lost in the first compare of group 2 of state 0 (``occ_min3``)
     - a wrong predecessor when two path costs differ by exactly one and the smaller is 1 modulo 4
     - ``test=extreme``, through the ``carries`` case
   * - the transition stage's ``busy`` flag stuck at 1
     - the forward clock gate stays open, which changes power and no port
     - the forward-gate assertion in ``occ``, in every run on the RTL

Each was applied by hand to a copy of the RTL, and ``signoff run signoff/occ.toml --only design,bench`` was run from that copy. With
the carry mutant, ``test=extreme`` fails at row 28, column 37 of its stream (mode 1 where mode 0 is expected, with the same vector)
and the other runs pass. The bench without the ``carries`` case passes every run on that copy. With the busy flag stuck at 1, every
run fails at the forward-gate assertion. The unmodified RTL passes every run.

signoff's own mutant runs simulate the design as Yosys reads it, flattened and without assertions, and the bench must not reach inside
the design. The busy-flag mutant therefore survived that check whenever it was drawn.

The survivor on P31 and P32 is ``u_traceback.label_valid`` without its asynchronous reset (``rtl/occ_traceback.sv``, line 195), drawn since
89f4b9e changed that block. It is equivalent at the ports, by this reading, though signoff's prover, which starts from zeros, did
not show it. Without the reset, ``label_valid`` keeps its value from the fall of the core reset to the next ``clk`` edge, and then
takes ``start || rank_valid``, which the reset holds low. In that interval it reaches the FIFO's write enable, whose pointer the
same reset holds at zero, so the store writes a slot that no read reaches before it is written again. It also reaches the traceback's
busy, level and clock-gate logic, whose registers the same reset holds or carry data that only a later ``label_valid`` passes on, and
``in_ready``, which the core reset holds low. No bench run can therefore catch it, and no test was added for it.

W_SMOOTH reload
~~~~~~~~~~~~~~~

A mutant that reloads the transition stage's W_SMOOTH copy (``row_w_smooth`` in ``occ_trans_cost``) at every block, instead of at
a row's first block, changes no transition cost that the ACS uses. Let E_j be the edge that takes beat 1 of block j of a row. The
decoder holds that beat from E_j, ``blk_valid`` is registered at E_j + 1 and ``s_valid`` at E_j + 2, and the product is registered
at E_j + 3 from the weight that the copy holds between E_j + 2 and E_j + 3. The forward gate is open at all three edges, because
``data_held``, ``blk_valid`` and ``s_valid`` hold it open. The frozen stage loads the copy at E_0 + 3 and keeps it for the row. The
mutant loads it at E_j + 3 for every block, so block j (j >= 1) is weighted with the row set's W_SMOOTH as it stood at E_(j-1) + 3.

The row set changes only at the edge after a row's first data beat is taken, because ``row_start`` is decoded from the held beat.
For row r that beat comes before E_0, so the row's own set is in place before E_0 + 3. The next row's first beat is taken at
E_239 + 1 at the earliest, so its set is loaded at E_239 + 2 or later. Blocks are at least two edges apart, so
E_(j-1) + 3 <= E_238 + 3 <= E_239 + 1 for every j from 1 to 239, and both stages weight every block but the first with the row's
own W_SMOOTH. The first block's product can differ, but the ACS never uses it: the first block's survivors and backpointers are set
to zero, and the row-end decision that takes its slot sets the transition cost of state 0 to zero. Stalls only add edges, which
keeps every inequality, and a core reset clears the valid flags and the column count, so that the next block is again a row's first.

``scripts/w_smooth_proof.sh`` proves the same with SymbiYosys and abc pdr. Its miter (``scripts/w_smooth_miter.sv``) holds the
decoder, the row control, the configuration registers and two transition stages, the frozen one and a copy with the W_SMOOTH load
condition replaced (``s_valid``, or the condition given with ``--reload``), behind the RTL's clock gates with a latch model of the
gate cell. The input stream, the bank releases, the other units' busy flags and the core reset are free after a start in reset. The
multiplier, the same logic in both stages, is replaced by p = a XOR w, so that each product word shows the weight that it was taken
with. The proof asserts that both stages give the same valid and first flags at every step, and the same product word for every
block but a row's first. It passed in 21 minutes (``w_smooth_proof: PASS``). With ``--reload 's_valid & !s_first'``, which skips
the first block's load, it fails in a few seconds. Run it from the checkout with ``make w-smooth-proof``
(``scripts/w_smooth_proof.sh``), which works in ``build/w_smooth_proof`` (``--work DIR`` to change it) and ends with
``w_smooth_proof: PASS`` or ``w_smooth_proof: FAIL``. A proof
that is still undecided after the time limit (``--time-limit``, 3,600 s by default) fails.

Coverage over all runs is 100% of lines (553) and 99.5% of branches (213 of 214). The bench's own runs alone reach 99.1% of the
branches. The branch left is the implicit else of ``if (wr_en)`` in ``occ_label_fifo``. This run did not include gate-level
simulation or any check beyond those named above.
