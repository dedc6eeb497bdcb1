Integration notes
=================

The block ``occ`` is one flat hardened level of 2,943.54 by 1,849.60 um with seven SRAM macros inside. It routes on met1 to met4 and
leaves met5 to you. You place it as a hard macro, connect its signal pins, drive its two clocks and two resets, and join its met4
supply straps with met5 straps of your own. This document gives what you must provide and what you receive. Every figure names the run
that measured it. The views below come from release 1.4's release run P32 (commit e095a1a), ``make signoff`` in a clone of that
commit.
Figures that name run P9 were measured on release 1.0's layout, which P12 rebuilt byte for byte, and were not measured again.

The full ``signoff`` run on the database and layout of the release run gave SIGNOFF PASS. It covers routing, DRC, LVS, antennas,
timing in both modes at every corner, slew, power, the power grid and static IR drop. Every one of the project's own checks passes,
``make clock-tree`` included: the core clock's insertion delay is 2.901 to 3.343 ns at ss against 3.5 ns, with 0.442 ns of skew
against 0.6 ns. Two of the flow's own targets stay open in ``signoff/pending`` (the held clock wire and the ECO's rerouted nets), so
release 1.4 is not signed off as a release, and release 1.1 (run P23, commit 3574e2e) stays the last one that is. The clock figures
below are the ones that the views carry.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/occ/views/``, from the final database ``6_final.odb`` and the layout
``6_final.gds``. The folder is replaced only after every view has been written and read back, so a failed run leaves the previous
views in place.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Content
     - Built by
   * - ``occ.gds``
     - layout, with the kit's cell and SRAM layouts merged in
     - run P32, commit e095a1a
   * - ``occ.lef``
     - abstract: signal pins on met2 and met3, supply pins ``VPWR`` and ``VGND`` on the met4 straps, obstructions on the wells and on
       li1 to met4
     - run P32, commit e095a1a
   * - ``occ.v``, ``occ_pg.v``
     - netlist without and with supply connections, with the scan chains stitched
     - run P32, commit e095a1a
   * - ``occ_ss.spef``, ``occ_ff.spef``, ``occ_tt.spef``
     - parasitics extracted by OpenRCX with the kit's maximum, minimum and nominal rules
     - run P32, commit e095a1a
   * - ``occ_ss.lib``, ``occ_ff.lib``, ``occ_tt.lib``
     - timing views of the functional mode at ss 1.60 V 100 C, ff 1.95 V -40 C and tt 1.80 V 25 C
     - run P32, commit e095a1a
   * - ``occ_func.sdc``, ``occ_shift.sdc``
     - constraints of the functional and the scan shift mode, as the block is timed
     - run P32, commit e095a1a

Each timing view comes from an OpenROAD session that loads only its own corner, so that the fast view carries fast clock-to-output
delays. The views are written without the board's driving cell, so every arc starts at the block's pin and you time your own driver in
front of it. The clock pins carry the insertion delay of the tree as clock-tree path arcs, which give the earliest and the latest
arrival at the block's clock sinks with a sharp edge at the pin. The views carry no on-chip-variation derate, because OpenSTA leaves
derates out when it writes a timing model, so derate the block's arcs at the top level as you derate any cell. All three views use the
SRAM's typical Liberty, the only one that the kit provides, so every figure that depends on the macros is an estimate. ``VPWR`` and
``VGND`` appear in the timing views as pins without arcs. The reset pins carry setup arcs to both clocks, which stand for their
release into the reset synchronizers. ``scan_en`` and ``scan_mode`` carry no arcs, because both modes hold them constant.

The SDC files hold the mode's constraints as the block's own timing reads them, with propagated clocks, the board's ``buf_2`` drive, a
20 fF load and the derates. The port delays count from the clock pin of one register near the mean clock arrival at ss and ff
(``-reference_pin``), so they apply to this netlist only. In run P32 these registers are ``u_acs.branch_cost[8][12]$_DFF_P_`` on
``clk`` and ``u_label_fifo.read_gray[4]$_DFFE_PN0P_`` on ``vclk`` (run P9: ``u_config.rs_bias[12]$_DFFE_PP_`` and
``u_label_out.lbl_data[27]$_DFFE_PN0P_``).

When ``flow/views.sh`` built the views of runs P9, P12, P23, P29, P31 and P32, it read the abstract back in OpenROAD (2,943.54 by 1,849.6 um, 133
pins, two of them supplies), read each Liberty view back in OpenSTA (137 pins and 216 arc sets each) and read each SPEF back onto the
final database right after writing it. ``make views-arcs`` compares the clock-tree path arcs of the three Liberty views with
``report_clock_latency`` on the final database and each view's SPEF, one corner a session, without derates and without a driving
cell. On run P32's views all 24 arcs agree within 0.01 ps. Neither ``occ.gds`` nor the kit's SRAM layout holds a met5
or via4 shape. ``occ.gds`` is the same file on which the full ``signoff`` run of the release run checked DRC and LVS.

``make views-link`` (``scripts/views_link.sh``, part of ``make signoff``) then reads the views as a top level would, each in a fresh
session: the netlist ``occ.v`` linked against the kit's cells and the SRAM's view (412,262 instances on P32), and for each corner a
top with one instance of ``occ`` linked to the abstract and that corner's Liberty view and timed with both clocks at its ports. On the
release run the abstract, each timing view and the netlist name the same 131 signal pins with the same directions, and each of the 127
signal pins other than the clocks and the two test controls carries a timing path through the view at ss, ff and tt.

``make pg-netlist`` reads ``occ_pg.v`` back against the kit's LEF and the SRAM's LEF, checks that every cell's and macro's supply pins
sit on ``VPWR`` and ``VGND`` as the cell expects, and compares every instance and connection with ``occ.v`` and the final database. On
run P32's views it found every supply pin on its own rail and no difference in 412,262 instances. ``make abstract-route``
places the abstract in a larger trial die, routes 35 of its signal pins (both clocks among them) to the die's own pins, drops vias
from met5 straps onto its supply pins at the IR-drop check's feed points, and reports the detailed router's violations. On runs P21, P29, P31 and P32
it routed without a violation and fed every feed point, once the feed points had left out the short stripe pieces at the SRAM
rings that the abstract writes as obstructions. Route to the supply pins on the long met4 stripes, not onto those pieces.

To try the stage on another database, run ``flow/views.sh`` with ``VIEWS_DB``, ``VIEWS_GDS`` and ``VIEWS_DIR`` set. With
``VIEWS_PARASITICS=estimate`` the parasitics come from the global routing instead of extraction, which lets you run it before detailed
routing but gives no view to hand off.

Pins
----

The input stream, ``clk`` and ``rst_n`` are on the west edge, the label stream, ``vclk`` and ``vrst_n`` on the east edge, and the test
pins on the south edge. Positions are pin centres counted from the block's lower-left corner, which is the abstract's origin, and were
read from the floorplan of run P9.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``clk``, ``in_ready``, ``in_cfg``, ``in_valid``, ``rst_n``
     - west
     - met3
     - y = 768.74, 805.46, 846.26, 903.38, 984.98
   * - ``in_data[71:0]``
     - west
     - met3
     - y = 772.82 to 1,078.82
   * - ``vclk``, ``lbl_ready``, ``lbl_valid``, ``vrst_n``
     - east
     - met3
     - y = 854.42, 915.62, 936.02, 960.50
   * - ``lbl_data[31:0]``
     - east
     - met3
     - y = 858.50 to 997.22
   * - ``scan_mode``, ``scan_en``
     - south
     - met2
     - x = 2,237.21, 2,241.35
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - met2
     - x = 2,245.49 to 2,274.47 and 2,278.61 to 2,307.59, bit 0 first, 4.14 um apart

Every port was timed with a ``sky130_fd_sc_hd__buf_2`` driving it and 20 fF on each output. A weaker driver or a larger load takes
from the port budgets below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 44

   * - Clock
     - Functional mode
     - Shift mode
     - Tree
   * - ``clk``
     - 13.333 ns (75 MHz)
     - 50 ns (20 MHz)
     - a line from the west pin, a balanced tree to 16 taps, clock-gate copies and leaf buffers
   * - ``vclk``
     - 14.993 ns (66.7 MHz), asynchronous to ``clk``
     - 50 ns (20 MHz)
     - the tree builder's, with its root buffer beside the east pin

``clk`` and ``vclk`` are asynchronous, so declare them so at the top level. The block bounds its own crossing with maximum-delay
constraints, and the timing views hold no arc between the two clocks.

The insertion delays below are the clock-tree path arcs of the run P32 views, for the rising edge. They include every register and SRAM
clock pin and assume a sharp edge at the block's pin, without derate.

.. list-table:: Insertion delay in the timing views, run P32 (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``vclk`` earliest
     - ``vclk`` latest
   * - ss 1.60 V 100 C
     - 2.662
     - 3.082
     - 1.008
     - 1.047
   * - tt 1.80 V 25 C
     - 1.503
     - 1.741
     - 0.581
     - 0.604
   * - ff 1.95 V -40 C
     - 1.020
     - 1.175
     - 0.395
     - 0.412

The arcs are scalar, so a slow edge from your driver does not appear in them. With a ``buf_2`` at the pin, as the block's constraints
assume, the mean arrival rises by 0.10 ns on ``clk`` and 0.11 ns on ``vclk`` at ss (run P9).

The port budgets count from the mean clock arrival at the block's registers, and the port registers (97 on ``clk``, 42 on ``vclk``)
lie within the port skew below of that mean. Both come from the clocks check of run P32's full ``signoff`` run, which measures them
with the ``buf_2`` drive and the derates, against its bar of 0.5 ns for the port skew.

.. list-table:: Mean clock arrival and port skew, run P32 (ns)
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``clk`` port skew
     - ``vclk`` mean arrival
     - ``vclk`` port skew
   * - ss
     - 2.935
     - 0.102
     - 1.146
     - 0.010
   * - tt
     - 1.660
     - 0.054
     - 0.658
     - 0.006
   * - ff
     - 1.123
     - 0.036
     - 0.447
     - 0.005

The port budgets are the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 14 14

   * - Ports
     - Clock
     - Constraint
     - Maximum (ns)
     - Minimum (ns)
   * - ``in_valid``, ``in_cfg``, ``in_data``
     - ``clk``
     - input delay
     - 6.8
     - 0.0
   * - ``in_ready``
     - ``clk``
     - output delay
     - 6.0
     - 0.0
   * - ``lbl_ready``
     - ``vclk``
     - input delay
     - 6.0
     - 0.0
   * - ``lbl_valid``, ``lbl_data``
     - ``vclk``
     - output delay
     - 5.3
     - 0.0

An input budget is the time that your path may take from the clock edge to the block's pin, counted as if your launching register saw
the clock at the block's mean arrival. Its minimum of 0 ns means that the pin may change no earlier than that mean arrival. An output
budget is the time that your path from the pin to your capturing register may take, with its setup time, counted the same way. Its
minimum of 0 ns means that your register's hold requirement must end by the mean arrival. Where your registers see the clock later or
earlier than the block's mean, the difference comes out of the budget or adds to it. When you time the block with its timing views,
the tree inside is already counted and you need not apply these budgets by hand.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block by two-stage synchronizers, so you may drive them from
an asynchronous source and need not release them on a clock edge. Hold each low for at least 60 ns. The interface document's section
Resets gives what each reset does, alone and together, and is the one place for those rules. Four of them concern your side of the
block most:

- Keep ``vclk`` running at its rated period while ``rst_n`` is low alone, since the FIFO's read side is then cleared at ``vclk`` edges.
- Keep ``clk`` running at its rated period while ``vrst_n`` is low alone, since the traceback and the FIFO's write side are then cleared
  at ``clk`` edges.
- After ``rst_n`` falls alone, the label already offered stays until you take it, and labels of the interrupted row can still follow
  at the first ``vclk`` edges, as the interface document's section Resets states.
- Labels carry no row number, so to restart the label stream at a known row, assert both resets.

The block's constraints bound each reset pin to the reset synchronizers within 6.0 ns in the functional mode and to every flip-flop within
20 ns in the shift mode, and check no hold on them.

You may release ``rst_n`` and ``vrst_n`` in either order. When ``rst_n`` rises first, the core domain takes beats while the vector domain
is still in reset, and rows are dropped by the vector reset's rule in the interface document. The first traceback starts only after the
first row's 480 beats, so to lose no row, release ``vrst_n`` no later than ``rst_n`` or within that time. When ``vrst_n`` rises first,
``lbl_valid`` stays low until the first label arrives. The testbench asserts and releases the two pins together or one alone. A staggered
release of overlapping resets was not simulated.

Supply
------

The supply pins are the block's met4 straps of ``VPWR`` and ``VGND``. They are vertical, 1.6 um wide and 45.54 um apart within each
net, with each ``VGND`` strap 22.77 um east of a ``VPWR`` strap. Sixteen strap pairs fit each SRAM column of 728.64 um, so every macro
meets the straps at the same offsets. The power-grid stage of run P9 prints ``pdn: strap pitch 45.540 um, offset 42.340 um``, and the
straps below were read from its database. Positions are strap centres from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - First strap, x (um)
     - Pitch (um)
     - Last strap, x (um)
   * - ``VPWR``
     - 64
     - 52.46
     - 45.54
     - 2,921.48
   * - ``VGND``
     - 63
     - 75.23
     - 45.54
     - 2,898.71

No strap crosses an SRAM. Each strap stops 25 um short of a macro, and the SRAMs are supplied through 28 met4 stubs from the straps
into their rings.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Straps
     - Extent, y (um)
   * - over the macro columns, in the middle band between the macro rows
     - 510.67 to 1,338.93
   * - in the channels between macro columns: ``VPWR`` at x = 735.56, 1,464.20, 2,192.84 and 2,921.48, ``VGND`` at x = 758.33,
       1,486.97 and 2,215.61
     - 10.64 to 1,838.96
   * - east of the south macro row, from x = 2,238.38 (``VPWR``) and 2,261.15 (``VGND``)
     - 10.64 to 1,338.93
   * - short pieces between a macro row and the core edge
     - 10.64 to about 43.6 (south), about 1,806 to 1,838.96 (north)

Run horizontal met5 straps of both nets across the block at the positions in the next table, and put a via stack down to met4 at every
crossing with a block strap of the same net. These crossings are the feed points that the block's IR-drop check assumes. They stand in
``signoff/occ_supply.toml``, which ``scripts/supply_sources.tcl`` writes from the power-grid database (``make supply-sources``). The
check treats each crossing as an ideal source, so the resistance of your straps and vias is part of your drop. Over the SRAMs and
their margins your straps cross no block strap. The feed points regenerated from run P9's grid are identical to those of run P7.

.. list-table::
   :header-rows: 1

   * - Net
     - met5 strap centres, y (um)
     - Crossings fed
   * - ``VPWR``
     - 55.88, then every 180 um to 1,675.88 (10 straps)
     - 385
   * - ``VGND``
     - 145.88, then every 180 um to 1,765.88 (10 straps)
     - 315

The ``VGND`` strap at y = 505.88 um also crosses six short pieces that join the core stripes to the south macro row's rings. The
abstract writes those pieces as obstructions, so put no via on them. The feed points leave them out, and the IR-drop figures below
were taken with these 385 and 315 feed points.

With a coarser met5 grid or other positions, parts of the block lie farther from a feed point, its drop rises above the figures below
and they no longer hold. The block's IR drop must then be run again with your crossings.

The block's share of the static IR drop is 3% of 1.80 V (54 mV) per rail, measured from the feed points, with 8 mW assumed for each
SRAM. The drops of the levels add, so your met5 grid, bumps and package may take the chip's allowance less the block's drop in the
next table.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left of the 3% share
     - Run
   * - ``VPWR``
     - 1.80% (32.3 mV)
     - SRAM ``u_dc2``
     - 1.20% (21.7 mV)
     - P32, full ``signoff``
   * - ``VGND``
     - 1.75% (31.6 mV)
     - SRAM ``u_dc2``
     - 1.25% (22.4 mV)
     - P32, full ``signoff``

These figures come from a static analysis at tt with the activity of the testbench's sustained workload (118.5 mW in all on run
P32). Release 1.3's run P31 read 1.79% and 1.75%, and release 1.1's run P23 read 1.80% and 1.70%, with 321 ``VGND`` feed points. Because the SRAM power is assumed, all these figures are estimates.

Test
----

Every flip-flop is a scan flip-flop, stitched after placement into eight chains. The chains exist only in the layout netlist
(``occ.v``). In the RTL ``scan_out`` is tied low, so a top-level simulation of the RTL cannot shift.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``, ``vclk``
     - Constraints
   * - functional
     - 0
     - 0
     - 75 MHz, 66.7 MHz
     - ``occ_func.sdc``
   * - scan shift
     - 1
     - 1
     - 20 MHz each
     - ``occ_shift.sdc``
   * - scan capture
     - 1
     - 0
     - as the tester applies them
     - none, not timed

With ``scan_mode`` high, every asynchronous reset comes straight from ``rst_n`` or ``vrst_n``, so hold both high while the chains
shift. With ``scan_en`` high, every clock gate is open and each chain shifts one bit at each rising edge of its clock. The chain
lengths are those of run P9's stitching.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Scan in
     - Scan out
   * - 0
     - ``clk``
     - 547
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``clk``
     - 548
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``clk``
     - 548
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``clk``
     - 548
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``clk``
     - 548
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``clk``
     - 548
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``clk``
     - 548
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``vclk``
     - 56
     - ``scan_in[7]``
     - ``scan_out[7]``

Both clocks shift at 20 MHz. No chain changes clock and there is no lockup latch, so the two shift clocks need no phase relation while
shifting. A full load takes 548 ``clk`` cycles, 27.4 us at 20 MHz.

Note that the transition of ``scan_en`` is timed in neither mode, because both modes hold it constant by case analysis. ``scan_en`` is
also the test enable (SCE) of every clock gate, so a late change at the capture edge leaves some gates open or closed against the
pattern, and at a first shift edge it lets some flip-flops take functional data. In run P9, ``scan_en`` reaches 4,155 pins (3,891
flip-flops and 264 clock gates) through a buffer tree. Timed against a rising edge of ``clk`` at the pins, at ss with the extracted
parasitics and the derates, it must arrive at the ``scan_en`` pin at least 8.45 ns before the edge and no sooner than 2.98 ns after
the previous one. At ff the figures are 3.19 ns and 1.25 ns. Against ``vclk`` at ss it must arrive 7.39 ns before the edge and may
change at the previous edge itself. Change ``scan_en`` at the pin no sooner than 10 ns after one rising edge of either clock and at
least 20 ns before the next. At 20 MHz with a 50% duty cycle, the falling edge of the shift clock lies in that window. The window is
more than twice the measured figures, which leaves room for your own distribution of ``scan_en`` and its skew to the clock pins, and
for a later change to a net that no check covers.

Left to the top level
---------------------

The block leaves these to you:

- met5 over the whole block, for your supply grid and routing. The abstract blocks li1 to met4 over the whole outline, and the layout
  holds no met5.
- Metal density fill. The block has filler cells in its rows but no metal fill, and the DRC of run P32 did not check density. Fill the
  block's area with the rest of the chip and check density there.
- The SRAM figures. The kit gives the SRAM a typical Liberty view only, and every corner of the block uses it. The timing of every path
  into or out of an SRAM, the clock arrival at the SRAM clock pins, the SRAM power and the IR drop therefore rest on the typical view and
  on the 8 mW assumed for each SRAM, and are estimates. The block's constraints derate the SRAM's own delays by 10% instead of 5% to
  allow for this.
- LVS and DRC inside the SRAMs. Run P32's LVS compared 412,262 instances, 42,694 nets and 133 ports with each SRAM as a black box, and
  its DRC did not look inside the SRAMs. The kit's SRAM layout is merged into ``occ.gds`` and is checked only by your own chip-level DRC
  and LVS.
- Antennas at the block's pins. The abstract ``occ.lef`` carries no antenna figures, so check_antennas at your level sees no gate
  behind the block's input pins and no diffusion behind its outputs, and a net of yours that ends on an input pin goes unchecked.
  Give each input pin an ``ANTENNAGATEAREA`` in your copy of the abstract (0.06 um² where you have no better figure), as the flow
  does for the SRAM's pins. Inside the block, ``signoff``'s antenna check passed on run P32, with the diode counted as diffusion
  only.
