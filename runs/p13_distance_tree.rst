P13: clock tree built on distance
=================================

The balanced tree of release 1.0 (runs P9 and P12) puts nine cells on every path, and its latest sink arrives at 3.839 ns at ss
against a limit of 3.5 ns. The specification's latency bound shows where that time goes: 0.80 ns in the tree's shape and 1.00 ns in
its stages, most of it in trunk nets that the router laid on met1 and met2. P13 replaces only the clock-tree stage and the clock
nets' layers in routing. Every stage up to placement is unchanged, and the placed database of P13 has the same MD5 sum as P12's.

Structure
---------

Two spines of clkinv_16 run from the port buffer along the band, at a quarter and three quarters of its height, with inverters at
most 1,000 um apart. Rib drivers stand on the spines and drive taps, the taps drive the gate copies, and the copies drive leaf
buffers. Heads on the spines carry the clock through the SRAM channels to strip drivers along the capture strips. In P13:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Drives
   * - spines
     - clkinv_16
     - 3 and 3, at y 705 and 1,145 um
     - at most 1,000 um of spine, and the ribs and heads on it
   * - ribs
     - clkbuf_16
     - 19
     - at most 8 taps within 600 um, from the spine at the taps' mean x
   * - heads
     - clkinv_16 or clkbuf_16, as parity needs
     - 7 and 2
     - the wire through one SRAM channel to a strip driver on either side
   * - strip drivers
     - clkinv_16
     - 13
     - the taps of one side of a channel
   * - taps
     - clkinv_8 or clkbuf_16, as parity needs
     - 74 and 33
     - at most 8 loads within 300 um
   * - gate copies
     - sdlclkp_4
     - 389, the 25 gates among them
     - leaves for 24 registers within 150 um, or at most 8 registers within 100 um directly in the strips and beyond 1,800 um
   * - leaves
     - clkbuf_16
     - 367 gated, 50 free-running
     - at most 16 registers within 120 um
   * - delay cells
     - clkdlybuf4s and clkbuf_2
     - 465
     - in front of early leaves

Each item that the structure was weighed on, and what became of it:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Item
     - Outcome
     - Reason
   * - Spine along the band, repeaters at the bound's spacing, double width and spacing, held to met3 and met4
     - taken
     - Two spines rather than one, because one spine carried 33 ribs and its inverters drove 14 to 17 loads (trial A).
   * - Branches through the SRAM channels, a short line along each strip
     - taken
     - A head per channel and a strip driver per side. Channels stand about 730 um apart, so a side spans at most about 370 um and one
       driver serves it.
   * - Taps with a few copies within about 200 um
     - taken, at 8 loads within 300 um
     - Taps of 5 within 200 um made a third more taps and heavier ribs for no gain (trial v5 3.531 ns, v6 3.495 ns).
   * - Copies that drive their registers directly in the latest groups
     - taken in the strips and beyond 2,200 um
     - Copies of 24 registers and direct copies from 1,800 um (trial v22, run P13) cost 0.8 points of idle power at the tree stage
       against trial v14.
   * - Near sinks brought to the skew goal by delay cells
     - taken
     - Below the copies, and once per tap where nothing below the tap is gated (commit 4af6117).
   * - The same inversion parity on every path
     - taken
     - The tap and head cells are inverters or buffers as the inversions above them require.
   * - Gates above the leaves elsewhere, idle power measured
     - taken
     - ``make idle-power`` at the tree stage on nine candidates, and on P13's final layout.
   * - Ribs moved to a spine inverter for parity
     - left
     - A moved rib carried up to 650 um of wire back to its taps (trials C and v3).
   * - Port buffer driving a middle spine itself
     - left
     - The port buffer then drove 1,143 um and took 0.73 ns (trials x1 to x3).
   * - Ribs driving the copies with no taps
     - left
     - 44 to 72 ribs loaded the spines, 3.58 to 4.36 ns (trials n1 to n4).

Trials at the tree stage
------------------------

Each trial ran the clock-tree stage on run P9's placed database, the same file as P12's, in its own build folder on three threads. The figures are the core
clock's sinks at ss on estimated wires, before and after the padding rounds. The design was reviewed before the first routing run,
and the review's findings are rows 34 to 40 of the design review.

.. list-table::
   :header-rows: 1
   :widths: 10 50 13 13 14

   * - Trial
     - Structure
     - Latest before padding
     - After padding
     - Idle power
   * - P9
     - balanced tree (release 1.0)
     -
     - 3.569 to 4.006 ns
     - 12.51%
   * - A
     - one spine at the middle of the band, 33 ribs of clkinv_16, pads in front of ribs and taps too
     - 4.361 ns
     - 5.560 to 6.000 ns
     -
   * - B
     - two spines at a quarter and three quarters of the band
     - 3.680 ns
     - 3.310 to 3.750 ns
     -
   * - C
     - B at 700 um, ribs moved to a spine inverter for parity
     - 3.772 ns
     - 3.445 to 3.885 ns
     -
   * - v6
     - B with ribs of 12 taps within 900 um, taps of 8 within 300 um
     - 3.495 ns
     - 3.090 to 3.526 ns
     -
   * - x1 to x3
     - the port buffer drives a middle spine, local lines in the west
     - 3.695 to 3.871 ns
     - 3.330 to 3.917 ns
     -
   * - v11
     - v6 with rib drivers chosen by parity, inverter or buffer
     - 3.358 ns
     - 2.974 to 3.412 ns
     -
   * - v14
     - v6 with every rib driver a clkbuf_16, ribs of 8 taps within 600 um
     - 3.268 ns
     - 2.834 to 3.273 ns
     - 16.99%
   * - n1 to n4
     - ribs drive the copies directly, no taps
     - 3.577 to 4.355 ns
     - 3.389 to 4.692 ns
     -
   * - v22 (P13)
     - v14 with copies of 24 registers within 150 um, direct copies beyond 1,800 um, heads by parity
     - 3.206 ns
     - 2.848 to 3.287 ns
     - 17.82%
   * - w1
     - v14 with taps of 12 within 400 um
     - 3.384 ns
     - 3.053 to 3.493 ns
     - 16.21%
   * - z1 (P14)
     - v14 with pads once per tap where nothing below is gated, heads by parity beyond the first spine inverter
     - 3.268 ns
     - 2.829 to 3.268 ns
     - 16.49%

Trial A's padding overshot. A delay cell in front of a clkinv_16 input ran 20 to 50% slower than its nominal figure, and the ribs'
pads moved the latest sink from 4.361 to 5.564 ns. From B on, the pads go in front of the leaves only, where the estimates held.
Trial C was also routed globally with the clock layers held, and read 3.924 ns against 3.885 ns at the tree stage.

The idle power of v14 at the tree stage, split by the cells that drive the toggling nets, shows where the distance tree costs:

.. list-table:: Idle power at the tree stage (mW, tt)
   :header-rows: 1

   * - Part
     - P9
     - v14
   * - spines or line and nodes, ribs, taps, strip drivers
     - 2.73
     - 4.52
   * - gate copies
     - 0.55
     - 0.65
   * - leaves
     - 0.67
     - 0.78
   * - delay cells
     - 0.40
     - 0.75
   * - registers and logic
     - 1.00
     - 1.02

The ribs and taps add about 1.8 mW of always-running clock wire over the balanced tree's 16 taps.

Run P13
-------

P13 is ``make signoff`` from a fresh clone of commit 551a379 (trial v22), beside the locked limits, with an empty build folder and
home folder, on 8 threads, in 80 minutes. It ran straight through. Its figures after global routing, with the clock nets on met3 and
met4, were read while detailed routing ran, and met the gate that was set for routing: the latest sink at 3.269 ns and skew 0.456 ns in the functional mode, 3.269 and 0.459 ns in shift mode,
setup +0.008 ns at ss and hold +0.015 ns at ff after the stage's repair (P12's stage: +0.002 and -0.003 ns).

.. list-table:: Stage times (s)
   :header-rows: 1

   * - Synthesis to placement
     - Clock tree
     - Global routing
     - Detailed routing
     - ECO
     - GDS, views
   * - 672
     - 60
     - 234
     - 835
     - 1,244
     - 131

Detailed routing ended with 0 violations, and the ECO with 0 violations and no antenna net after three rounds. The ECO ended at +0.277
ns setup at ss and +0.028 ns hold at ff on ``clk``.

.. image:: p13_layout.png
   :alt: Routed layout of run P13

The picture is P13's routed layout, drawn from its GDS by ``make layout-image`` (``flow/layout_image.py``). The two spines show as the
long horizontal lines across the east half of the band, at a quarter and three quarters of its height.

``make clock-tree`` passed: 2.464 to 2.955 ns at ss in both modes (skew 0.491 ns) and 0.955 to 1.125 ns at ff. The routed tree is 0.31 ns
faster than global routing estimated, while the balanced tree's was 0.04 ns faster. Of the 48 nets of the spines, ribs, heads and
strip drivers (25,435 um in all), 93% of the wire lies on met3 and met4 in the final DEF, and 44 nets keep at least 90% there. Two
long nets do not: ``clk_spine_south_1_net`` has 626 of 903 um on met1 and met2, and ``clk_rib_0_net`` 662 of 859 um. Why the router
put them there was not examined.

The ``signoff`` run's verdict::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  crossings    7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  bench        15 of 15 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 146 s
   FAIL  electrical   17 of 19 items passed, 149 s
   PASS  slack        45 of 45 items passed, 149 s
   PASS  corners      12 of 12 items passed, 150 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  placement    4 of 4 items passed, 153 s
   PASS  constrained  19 of 19 items passed, 194 s
   PASS  sdc          21 of 21 items passed, 194 s
   PASS  clocks       10 of 10 items passed, 194 s
   PASS  macros       7 of 7 items passed, 195 s
   PASS  exceptions   3 of 3 items passed, 195 s
   PASS  power        4 of 4 items passed, 215 s
   PASS  gatesim      22 of 22 items passed, 222 s
   PASS  routing      6 of 6 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 240 s
   PASS  mutants      2 of 2 items passed, 287 s
   PASS  ir           2 of 2 items passed, 317 s
   PASS  lvs          10 of 10 items passed, 507 s
   PASS  drc          3 of 3 items passed, 918 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL occ (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Two checks failed:

- ``signoff``'s electrical check found three pins over the 0.75 ns slew limit at ss, on one net (``wire18311/X``, a clkbuf_1 that
  repair placed, driving 190 um to ``_53596_/S1`` and ``place13990/A``, 0.756 ns). The ECO had repaired slew with a 15% margin before
  routing every signal net again, and the net came out 19% slower. SIGNOFF FAIL, 28 passed, failed: electrical.
- ``make idle-power`` read 15.21% (7.247 of 47.638 mW at tt) against 15%.

Every other project script passed: ``make xcheck``, ``make latency`` (1 of 2 and 10 of 11 cycles), ``make scan-shift`` on the final
netlist, ``make cell-count``, ``make check-floorplan``, ``make clock-tree``, ``make views-link``, ``make bench-ihp``, ``make
early-ihp``, ``make ihp-timing`` and ``make ihp-netlist-bench``. Register clock pins reached at most 110.5 ps at tt, and the port skew on
``clk`` was 0.135 ns at ss.

Run P14
-------

Commit 4af6117 answers both misses of P13: copies of 32 registers within 180 um and direct copies beyond 2,200 um (trial z1), pads
once per tap where nothing below is gated, and a 25% slew margin in the ECO. P14 is ``make signoff`` from a fresh clone of that
commit, set up as P13 was. Its tree stage repeated trial z1 (2.829 to 3.268 ns, skew 0.439 ns, setup +0.394 ns at ss and hold +0.015
ns at ff after the stage's repair). After the global-route stage the sinks read 2.776 to 3.300 ns in both modes, a skew of 0.525 ns
against the gate's 0.5 ns, with setup +0.000 ns at ss and hold +0.049 ns at ff. P14 was stopped in detailed routing, since the tree
did not meet the gate.

The global-route stage widened the skew by 0.09 ns. A global route of the same tree without the stage's repair (trial z1) read 2.779
to 3.263 ns, so the routed wires brought the earliest sink 0.05 ns earlier. The stage's antenna repair put two diodes on the first
north spine net, and after the stage the latest sink was 0.037 ns later. How much of that the diodes take and how much the repaired
data cells take was not examined.

Padding after P14
-----------------

P14 showed that the gate after global routing turns on the padding. These trials changed only the pads, on P12's placement, and each
was taken through the flow's clock-tree and global-route stages (``flow/cts.tcl`` and ``flow/global_route.tcl`` with their repair) and
then timed in both modes on a global route with the clock layers held. The gate is a latest sink of at most 3.3 ns, a skew of at most
0.5 ns, setup at least +0.002 ns and hold at least -0.003 ns (P12 at the same stage).

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 18 12

   * - Trial
     - Padding
     - Tree stage
     - After global routing, func
     - Setup, hold
   * - z1 (P14)
     - nominal delays, goal 0.35 ns
     - 2.829 to 3.268 ns
     - 2.776 to 3.300 ns (0.525)
     - +0.000, +0.049 ns
   * - g30
     - nominal delays, goal 0.30 ns
     - 2.911 to 3.301 ns
     - 2.900 to 3.351 ns (0.451)
     - -0.010, +0.045 ns
   * - c30
     - nominal delays, goal 0.30 ns, target held at the unpadded latest sink
     - 2.880 to 3.301 ns
     - 2.845 to 3.336 ns (0.491)
     - +0.005, +0.041 ns
   * - c32
     - as c30, goal 0.32 ns
     - 2.864 to 3.268 ns
     - 2.849 to 3.301 ns (0.451)
     - -0.053, +0.049 ns
   * - e32
     - the cells' own delays, room for the whole delay, target held, goal 0.32 ns
     - 2.819 to 3.268 ns
     - 2.765 to 3.291 ns (0.526)
     - +0.010, +0.019 ns
   * - e27
     - as e32, goal 0.27 ns (commit 0bee87d)
     - 2.868 to 3.268 ns
     - 2.854 to 3.310 ns (0.456)
     - +0.002, +0.044 ns
   * - e25
     - as e32, goal 0.25 ns
     - 2.888 to 3.268 ns
     - 2.846 to 3.291 ns (0.445)
     - -0.045, +0.049 ns

Pads sized from nominal delays overshot: in g30 a padded SRAM write-port gate (``u_dc1.u_macro/clk0``) became the latest sink at 3.351
ns. With the cells' own delays (0.98, 0.58, 0.45 and 0.28 ns at ss into a leaf, from the Liberty) and room for the whole delay, the
tree stage's latest sink stays at the unpadded 3.268 ns. The figures after global routing then move by 10 to 50 ps between trials that
differ only in a few pads, through the stage's repair: the unpadded latest sink (``u_acs.branch_cost[2][86]``, behind a buffer tap on
the north spine's second segment) reads 3.27 to 3.31 ns, and setup -0.053 to +0.010 ns. No trial met all four figures, so none was
routed in detail. Trial e27 missed by 10 ps on the latest sink in the functional mode and 3 ps in shift mode.

Trials w1, y1 and y2 measured idle power at the tree stage for taps of 12 within 400 um (16.21%) and for pads once per tap (16.55% and
16.38%). e32's pads read 16.47%. P13's ratio of routed to tree-stage idle power (15.21 against 17.82%) puts these near 14%, which no
routed run has confirmed.

Where it stands
---------------

The distance tree is the fifth structure for the core clock, after P7, P8, P9 and P11. On P13's routed layout the farthest sink, the
read port of ``u_dc1`` at (2877.5, 1780.2) um, 3,871 um from the pin, arrives at 2.475 ns at ss, on sign-off's basis. The
specification's latency bound for 3.9 mm with a copy that drives its sink is 2.45 ns on that basis:

.. list-table:: Farthest sink on run P13, ss (ns)
   :header-rows: 1

   * - Stage
     - Wire
     - Delay
     - Bound's stage
   * - port buffer
     - 37 um, two spine inputs
     - 0.388
     - 0.290 at one input
   * - north spine inverter 0
     - 1,338 um, the next inverter and 7 ribs and heads
     - 0.332
     - 0.499 at 1,300 um, fanout one
   * - north spine inverter 1
     - 967 um, the next inverter and 5 ribs and heads
     - 0.497
     - 0.394 at 1,000 um
   * - north spine inverter 2
     - 966 um, 4 ribs and heads
     - 0.372
     - 0.394 at 1,000 um
   * - head (clkinv_16) through the east channel
     - 673 um
     - 0.251
     - 0.264 at 600 um
   * - strip driver
     - 344 um
     - 0.174
     - none
   * - tap (clkinv_8)
     - 209 um
     - 0.129
     - none
   * - SRAM read-port gate
     - 28 um
     - 0.331
     - 0.36 to 0.47

The spines and heads reach the far end at the bound's pace, since held to met3 and met4 at double width they carry less resistance than
the bound's met3 estimate. What limits the structure is elsewhere:

- The latest sink on P13 (2.955 ns) is a padded leaf at x 480 um, near the pin. The pads are sized on the tree stage's estimates, and
  the routed far paths came out 0.3 ns faster than estimated, while the near ones did not, so the routed latest sink is set by
  padding rather than by distance.
- The ribs and taps add about 1.8 mW of always-running clock wire at tt over the balanced tree, which put P13 at 15.21% idle power.
- The gate after global routing, at 3.3 and 0.5 ns, lies within the 10 to 50 ps by which the global-route stage's repair moves the
  figures from one trial to the next.

The scripts of P13, P14 and trial e27 are in commits 551a379, 4af6117 and 0bee87d. Commit 747d0a5 returns the flow to release 1.0's
tree, so that the branch builds the release's layout. Not tried: padding calibrated on the routed layout (an ECO on the routed tree,
whose far paths the routed wires had already made early enough), held clock layers and double width under release 1.0's balanced tree
on a full route, and taps that invert on the north spine's second segment without loading the spine.
