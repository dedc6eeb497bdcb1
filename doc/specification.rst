Specification
=============

The occlusion classifier labels every 8x8 block of a 1080p frame with one of nine states: normal, covered or uncovered, for each of the
block's three candidate vectors. It runs a Viterbi trellis along each block row. The forward pass adds, compares and selects survivor costs as
the blocks arrive in raster order, and the traceback then walks the row from its east end and sends one label per block to the interpolator,
in reverse column order. The sky130 block is a second source of an IHP SG13G2 part and keeps its function, clocks and interfaces, so the
same RTL is synthesized for both kits with kit-specific memory and clock-gate wrappers.

The ports, beat formats, registers, ordering rules and resets are in the interface document. This document gives the arithmetic, the
pipeline, the memories, the clocks and the floorplan.

Trellis
-------

State s = 3c + k names candidate c (0 to 2) and class k (0 normal, 1 covered, 2 uncovered). Block j of a row (j = 0 to 239) has vectors
v_j,c, hit counts hf_j,c and hb_j,c and errors e_bil, e_prev and e_next for each candidate. The registers in the formulas are those of the
row's setting (interface document, Configuration and rows).

Multiplier
~~~~~~~~~~

Every weighting uses one product, written a (x) w, of an unsigned 8-bit operand a (an error, a scaled deficit or a clamped distance) and an
unsigned 8-bit weight w in units of 1/256. It is the truncated, error-compensated radix-4 Booth product of *A module generator for
variable-precision multiplier core with error compensation for low-power DSP applications* (section II), with the multiplier recoded from
its zero-extended 9-bit form and the lower τ = 8 product columns left out:

1. Booth digits. With w_-1 = w_8 = w_9 = 0, digit q_k = -2 w_2k+1 + w_2k + w_2k-1 for k = 0 to 4, so w = sum of q_k 4^k, each q_k is one of
   -2, -1, 0, 1, 2, and q_4 = w_7 is never negative. Recoding the 8-bit weight as a signed number would read weights of 128 and above as
   negative.
2. Rows. Row k is r_k = q_k a 4^k where q_k >= 0, and r_k = -(|q_k| a 4^k) - 1 where q_k < 0. That is the one's complement of the magnitude,
   without the +1 that a full multiplier adds at column 2k.
3. Kept part. The sum K = sum over k of floor(r_k / 256), where floor rounds toward minus infinity. In hardware these are bits 8 and up of
   each sign-extended row, so no carry crosses the cut.
4. Compensation. With t_k = bit 7 of r_k (its two's complement form) for k = 0 to 3, the carries c_0 = t_0 OR t_1, c_1 = t_2 OR t_3 and
   c_2 = (t_0 AND t_1) OR (t_2 AND t_3) stand for the columns left out, including the +1 terms of step 2.
5. Result. a (x) w = max(0, K + c_0 + c_1 + c_2), which lies in 0 to 254.

Over all 65,536 operand pairs the result differs from a w / 256 by -1.73 to +1.41, with a mean of -0.02 (computed by the reference model).
The clamp at 0 acts only for a = 0 and w = 170 or 171.

Data cost
~~~~~~~~~

.. math::

   D_j(3c+0) = \min(511,\ e_{bil} \otimes W\_BIL + BIAS\_NORMAL)

   D_j(3c+1) = \min(511,\ e_{prev} \otimes W\_PREV + 16\,hb_{j,c} \otimes W\_DEF + BIAS\_COVERED)

   D_j(3c+2) = \min(511,\ e_{next} \otimes W\_NEXT + 16\,hf_{j,c} \otimes W\_DEF + BIAS\_UNCOVERED)

The coverage deficit counts the projection hits that contradict the class: a covered block is seen in the previous frame but not in the next,
so every backward hit counts against it, and an uncovered block the other way round. The deficit is scaled to 8 bits (16 hb is at most
240). A block has 15 products: 9 match-error products and 6 deficit products. D is at most 511 and takes 9 bits.

Transition cost
~~~~~~~~~~~~~~~

For j >= 1, with the vector distance dist(u, v) = |u_x - v_x| + |u_y - v_y| (at most 511 + 127):

.. math::

   T_j(3c'+k', 3c+k) = \min(511,\ \min(dist(v_{j-1,c'}, v_{j,c}),\ CLAMP) \otimes W\_SMOOTH + PEN\_k'\_k)

T is at most 509 (254 + 255), so the saturation never acts, and it takes 9 bits. The nine products of a block are one for each candidate pair (c', c).

Survivor update
~~~~~~~~~~~~~~~

The data cost of a block is added to the transitions that leave it, so that the loop holds one addition:

.. math::

   X_j(s', s) = D_{j-1}(s') + T_j(s', s) \le 1022

   M_0(s) = 0, \qquad M_j(s) = \min_{s'} \big(M_{j-1}(s') + X_j(s', s)\big), \quad BP_j(s) = \arg\min_{s'} (\ldots) \quad (j \ge 1)

At the end of the row the final cost is F(s) = M_239(s) + D_239(s), and the row's last state is s_239 = argmin F. The traceback then follows
s_j-1 = BP_j(s_j) down to s_0. Every minimum breaks ties toward the lower state index.

Survivors are held as W-bit numbers modulo 2^W, W being the package constant ``SURVIVOR_WIDTH`` (12 to 16), and are never normalized. Two
survivor sums a and b compare as a < b when bit W-1 of (a - b) mod 2^W is set. This equals the true comparison when |a - b| < 2^(W-1).
The bound holds: every survivor M_j(s) lies within 1,022 of the smallest M_j, because the smallest plus one X is at least M_j(s), and X is at
most 1,022. The sums that the update compares therefore differ by at most 1,022 + 1,022 = 2,044, and the final costs by at most
1,022 + 511 = 1,533, both below 2^11 = 2,048. Since D and T saturate at 511 whatever W is, W changes the size and never a label.

The nine-way minimum is two levels of three-way minimum: groups {0,1,2}, {3,4,5} and {6,7,8} first, then the three winners. Each level
prefers the lower index on a tie, which gives the lowest index among equal minima.

Label
~~~~~

For column j with state s_j = 3c + k:

- fetch mode k, column j, vector v_j,c;
- confidence min(63, max(0, min over s != s_j of D_j(s) - D_j(s_j))), the margin of the chosen state's data cost below the best other
  state's data cost of the same block.

The hardware computes the same confidence from a ranking of the nine costs. If s_j is not the lowest-cost state (ties to the lower
index), another state costs no more than it and the confidence is 0. Otherwise it is min(63, second-lowest cost - lowest cost). Columns
0 to 238 rank the costs read back from the SRAM, and column 239 ranks D_239 as the start register is loaded. Both rank the exact 9-bit
values, so the two paths agree.

Pipeline
--------

The block takes a beat every core cycle and a block every two. Counted from edge 0, which takes the last beat (beat 1) of block j:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered at this edge
   * - 1
     - input register: beat 1 of block j, with beat 0 held from the edge before
   * - 2, 3
     - data cost D_j (products in the first cycle, sums and saturation in the second); in parallel the clamped distances and their nine
       weighted products min(dist, CLAMP) (x) W_SMOOTH
   * - 4
     - X_j = D_j-1 + weighted product + PEN, with one carry-save step and one adder, so the class penalty joins the transition cost
       here
   * - 5, 6
     - ACS cycle A (81 sums and the first three-way minima) and cycle B (second minima, survivors M_j, backpointers BP_j)
   * - 7
     - at the row's end: final sums F and their first three-way minima
   * - 8
     - second minimum: s_239; the traceback start register of the row's bank is loaded
   * - 9
     - label register of column 239, from the ranking of D_239 and s_239
   * - 10
     - FIFO write of column 239: the write pointer that covers it is registered

The survivors M_j registered at edge 6 enter the update of block j+1 at its cycle A, exactly two cycles later, which matches the input rate.
The loop M -> add -> compare -> select -> M spans cycles A and B and can't be pipelined further, so the ACS is built as one compact group with
log-depth adders and comparators. Backpointers, data costs and vectors of column j are written into the SRAMs of the row's bank as they are
produced. The traceback of a row takes column 239 from the start register and reads columns 238 down to 0 at one column per core cycle while the
FIFO has room. A column read from the SRAM is captured one edge after its read, ranked at the next edge and registered as a label at
the one after, so its FIFO write follows its read by four cycles, while the state steps one column per cycle (s_j-1 = BP_j(s_j) from
the captured word). A read is issued only when the FIFO has room for every label already in flight. The room rule uses the FIFO level
registered one cycle earlier plus that cycle's write, which is never below the true level, so the synchronized read pointer ends in a
register. The ranker is shared between the two paths, so the traceback skips one read in the cycle where a row's last block is loaded
into its start register. An assertion in the RTL checks the 11-cycle latency bound of the interface document, and another checks that the survivor
update of each block uses the survivors registered two cycles before it at full rate.

Configuration follows the rows: when the row's first data beat is taken, the shadow registers are copied into a row set, and a row-start
marker that travels with block 0 loads each stage's fields from the row set as it reaches that stage. A row lasts at least 480 cycles, far
longer than the pipeline, so every stage loads the row set of its own row.

Memories
--------

All seven memories are sky130_sram_2kbyte_1rw1r_32x512_8 behind the wrapper ``occ_sram_512x32``. The 1RW port writes during the forward pass
and the R port reads during the traceback. Each memory holds two row banks of 240 words, addressed {bank, column} with the bank equal to the
row's parity.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Word at {bank, j}
   * - data costs
     - ``u_dc0``, ``u_dc1``, ``u_dc2``
     - candidate c: D_j(3c) in bits 8:0, D_j(3c+1) in 17:9, D_j(3c+2) in 26:18
   * - backpointers
     - ``u_bp0``, ``u_bp1``
     - BP_j(s) in bits 4s+3:4s for s = 0 to 7 in ``u_bp0``, BP_j(8) in bits 3:0 of ``u_bp1``
   * - candidate vectors
     - ``u_vec0``, ``u_vec1``
     - v_j,0 and v_j,1 in ``u_vec0``, v_j,2 in ``u_vec1``

Unused bits are written as zero. The macro registers its inputs at the rising edge and delivers read data after the falling edge. A register
at the macro's pins, with no logic in front of it, captures the data at the next rising edge, so the wrapper gives one cycle of read latency
on both kits. The IHP wrapper uses RM_IHPSG13_2P_512x32_c2_bm_bist with port A writing and port B reading.

A read never addresses the word that is written in the same cycle. Row r+1 writes the other bank, so it never meets row r's traceback. Row r+2 writes row r's bank from column 0 upward while row r's traceback reads it downward, so row r+2's first beat is taken only once
row r's traceback has finished. Within a row, column 239 is written just as the traceback could start, so the traceback never reads column 239
from the SRAM. Its state, backpointers, vectors and data costs come from the traceback start register of the row's bank. There are two start
registers, one for each bank, so a row whose traceback waits behind a long output stall keeps its own start values while the next row ends.
An RTL assertion checks every port pair of every memory for a same-word access.

Each SRAM port's clock is gated, and runs only in a cycle in which that port is accessed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core clock
     - ``clk``
     - 13.333 ns (75 MHz)
     - everything but the label output
   * - vector clock
     - ``vclk``
     - 14.993 ns (66.7 MHz), asynchronous to ``clk``
     - label output and FIFO read side
   * - scan shift
     - ``clk``, ``vclk``
     - 50 ns (20 MHz) in mode ``shift``
     - each chain in its own domain

Mode ``func`` has ``scan_mode`` and ``scan_en`` low, mode ``shift`` has both high. Each mode has its own constraints file.

Labels cross from ``clk`` to ``vclk`` through ``occ_label_fifo``, an asynchronous FIFO of 16 words with Gray-coded 5-bit pointers. The
write pointer reaches the read side through a synchronizer of three stages and the read pointer reaches the write side through one of
two (``occ_sync``). The FIFO words are written on ``clk``, each into the slot that ``store_count`` gives, and read on ``vclk`` only after
the synchronized write pointer shows them. The traceback waits while the FIFO is full. The core-side read-pointer synchronizer and the
full flag run on the free-running clock, so the flag is current when the traceback's clock gate opens.

Each domain has a reset synchronizer (``occ_reset_sync``) of two stages that asserts at once and releases at the domain's clock. The
traceback and the FIFO's write side take the core reset at once. They take the vector reset as a clear at ``clk`` edges, from
``u_vector_reset`` through the two stages of ``u_drop_sync`` (``vector_drop``), because the core domain runs on through a vector reset
and ``in_ready`` samples the traceback's bank hold. The traceback drops rows by this clear, as the interface document describes. The
FIFO's read side and the output register take the vector reset alone, so a core reset leaves a label that is already offered in place.
No register that runs on through one reset samples logic that the other reset changes between clock edges, except through a synchronizer
of its own clock.

A core reset reaches the vector domain through ``u_flush_reset``, whose output ``flush_rst_n`` falls at once with ``rst_n``, and then
through ``u_flush_sync``, two more stages of ``vclk``, as ``read_flush``. ``read_flush`` stops the output register's loads and the FIFO
reads at a ``vclk`` edge, and while it is high the read pointer is cleared at each edge. The output register loads only from ``vclk``
flops, ``lbl_ready`` and the FIFO word that the synchronized write pointer shows, and ``lbl_data`` loads only with an offer. A label that
is taken leaves at its edge, during the flush as well. The write pointer's jump to zero reaches the read side through its three stages,
one edge after ``read_flush`` stops the loads. ``store_count`` is cleared only at ``clk`` edges, so a write-side reset that lands on a write
can't move that write onto a slot that the read side presents. With ``scan_mode`` high, every reset synchronizer's output is replaced by
its reset pin.

Clock gating and power
----------------------

Idle standard-cell power must stay under 15% of full load, so the core clock is gated at the root of each branch with sky130_fd_sc_hd__sdlclkp
behind ``occ_clock_gate``, whose test enable is ``scan_en``:

- the forward datapath (data cost, transition cost, ACS) runs while a block is in it;
- the traceback runs while a traceback runs;
- the configuration registers run only in a cycle that writes them, and the FIFO storage likewise;
- each SRAM port's clock runs only in a cycle that accesses it.

The input handshake, the row control, the FIFO pointers and the reset synchronizers run free. The RTL has one gate at the root of each
branch. The clock-tree stage copies each gate into the regions of its registers, so that the copies stand one level above the leaves, where
they add to the insertion delay, which must stay under 3.5 ns at the slow corner with 0.6 ns of skew. Both figures are taken over the clock
pins of every flip-flop and SRAM port behind ``clk``. The clock gates' own pins belong to the tree and are not counted.

Clock tree
~~~~~~~~~~

The tree is built in the flow's clock-tree stage (``flow/cts.tcl``). Every register lies nine cells behind the ``clk`` pin, and every
SRAM clock pin eight:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Drives
   * - port buffer
     - clkbuf_16
     - 1
     - 20 um of wire to the line
   * - line
     - clkinv_16
     - 2
     - at most 1,100 um each, from the west-edge pin to the hub
   * - tree nodes
     - clkinv_16
     - 2, 4, 8
     - two children each, at the midpoint between them
   * - taps
     - clkinv_16
     - 16
     - the gate copies of one region
   * - gate copies
     - sdlclkp_4
     - 264 (P9: the 25 gates and 239 copies)
     - two or three leaf buffers, or one SRAM clock pin
   * - leaves
     - clkbuf_16
     - 434 gated, 41 free-running
     - at most 16 registers within 120 um

The sinks are cut into 16 regions by four median cuts across the longer side, and ten rounds of k-means then make the regions compact. The
taps stand at the regions' centres, and the same cuts order them, so that neighbouring taps share a node. Each region's share of a gate's
registers is split by median cuts into groups of at most 32 registers within 180 um, each with its own copy of the gate, which shares the
original's GATE and SCE nets. The free-running registers have leaves of their own on the taps, one level shorter than the gated ones, and
the SRAM port gates stand beside their SRAM pins, the write gates 72 to 84 um away in the band because the channels hold no rows. The
vector clock keeps the tree builder's tree, with its root buffer beside the ``vclk`` pin.

The stage count follows from the kit's figures at ss (sky130_fd_sc_hd__ss_100C_1v60). At a 0.2 ns input edge a clkinv_16 takes 0.12
ns plus 0.66 ns/pF and a clkbuf_16 0.28 ns plus 1.03 ns/pF, and an sdlclkp_4 0.40 ns into 20 fF and 0.50 ns into 50 fF. The flow
estimates clock wire at 0.24 fF/um, and its resistance adds about 20 ps per mm, so a stage's delay is set by its capacitance. One
clkinv_16 per 1,100 um of wire with the next input (0.3 pF) takes 0.43 ns at the 0.34 ns slew of its own line (see the latency bound
below), which sets the line's spacing. Each node adds 38 fF to its parent, which
is why the tree has two children per node and no more than 16 taps. The leaves are sized from the clock-slew limit of 150 ps at tt: a
clkbuf_16 with 16 registers within 120 um drives about 60 fF, and an sdlclkp_4 reaches 150 ps at about 48 fF. The nets from the port
buffer to the taps are routed at double spacing, which lowers the coupling that makes up most of their capacitance.

Every clock net above the leaves (the upper tree, the gate copies' nets and the delay cells' nets) is held to met3 and met4 in global
routing, detailed routing and the ECO, whose resistance is a fifth of met1's and met2's. The tree stage estimates those nets at 0.42
ohm and 0.165 fF per um, the figures of this tree routed so and extracted with the max rules (see the latency bound), and pads the
leaves on that estimate. Leaf nets use every routing layer and the signal figures. Without the hold, the router laid most of the upper
tree on met1 and met2, 18% of its wire on met3 and met4 in run P12.

Skew is set by equal depth and then by delay cells in front of each leaf that arrives more than 0.35 ns before the latest sink, as far
as the latest sink behind that leaf allows, in three rounds. The goal sits 0.25 ns inside the limit, because a leaf short by less than the
smallest delay cell (0.19 ns) gets none.

On the final layout of run P9, which release 1.0 (run P12) rebuilt, the sinks arrive between 3.410 and 3.839 ns at ss (skew 0.429 ns)
and between 1.342 and 1.549 ns at ff, so the insertion delay is 0.34 ns over its limit and the skew is met. Those upper nets lay mostly
on met1 and met2. With them held to met3 and met4 (candidate run P21), the sinks arrive between 2.913 and 3.387 ns at ss (skew 0.474
ns) and between 1.128 and 1.293 ns at ff, within both limits. The release run P23 (release 1.1) gives the same figures. A copy of the
gate at every leaf, with one tree level less (run P8), met the insertion delay at 3.432 ns but took idle power to 19.36% and skew to
0.687 ns. A fourth structure, 32 taps with a single line inverter (run P11), read 3.703 ns at the tree stage but 3.925 ns at global
route even with the upper tree held to met3 and met4, and was taken back. The release run P12 rebuilt P9's layout from a clean
checkout, with the same figures.

A fifth structure built the tree on distance rather than on a stage count (run P13): two spines of clkinv_16 along the band, clkbuf_16
ribs off them, taps of at most 8 copies, and heads that carry the clock through the SRAM channels to the strips, with every clock net
above the leaves held to met3 and met4 at double width. Routed, it met the insertion delay at 2.464 to 2.955 ns (skew 0.491 ns) and
brought the farthest sink to 2.475 ns, near the bound below, but its ribs and taps took idle power to 15.21%. Its revisions sat on the
routing gate after global routing and were not routed.

The same tree was then built on clock wire figures fitted to extraction (runs P15 to P20). Clock nets that drive no register, held to
met3 and met4, extract at 0.42 ohm and 0.156 fF per um of routed wire with the max rules, and 0.165 fF per um of estimated wire put the
latest sink of a rerouted release 1.0 tree within 10 ps of its extraction, where the flow's single-width met3 figures (0.239 fF/um)
read it 0.5 ns slow. Moving one copy of a gate up to a tap whose loads share that gate stopped the tap's wire while idle, and the
routed idle power came to 12.49 to 13.39%. But the spine, head and strip nets under the spacing rule routed 15% faster than the fitted
figure and the tap, copy and leaf nets 10% slower, so the skew grew from 0.399 ns at the tree stage to 0.656 ns routed, and the ECO's
router lengthened held nets whose pins did not change. The release attempt P20 read 2.501 to 3.177 ns at ss after its ECO, a skew of
0.676 ns against 0.6 ns, so the balanced tree above stayed in the flow, and its upper nets were held instead (runs P21 and P23). The
runs documents give the alternatives tried and why they were left.

Latency bound
~~~~~~~~~~~~~

The kit's Liberty tables at ss (sky130_fd_sc_hd__ss_100C_1v60) set the least insertion delay that any tree can reach here. The
figures below were read from the tables by interpolation, with the flow's clock wire on met3 (0.174 ohm/um, 0.239 fF/um) and each
stage driven by the slew that the stage before it hands on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Load
     - Delay at ss
   * - clkinv_16 on a line of fanout one
     - 1,000 um and the next inverter
     - 0.39 ns, slew 0.31 ns
   * - clkinv_16 on a line of fanout one
     - 1,300 um and the next inverter
     - 0.50 ns, slew 0.39 ns
   * - clkbuf_16 on a line of fanout one
     - 1,000 um and the next buffer
     - 0.63 ns
   * - port buffer (clkbuf_16)
     - 43 fF, or 1,300 um of line
     - 0.26 ns, or 0.64 ns
   * - gate copy (sdlclkp_4)
     - 20 fF, input edge 0.1 to 0.4 ns
     - 0.36 to 0.47 ns
   * - gate copy (sdlclkp_4)
     - 48 fF, input edge 0.1 to 0.4 ns
     - 0.46 to 0.57 ns
   * - leaf (clkbuf_16)
     - 60 fF, input edge 0.1 to 0.4 ns
     - 0.29 to 0.42 ns

A line of clkinv_16 costs 0.39 ns per mm at a spacing of 1,000 to 1,100 um and no less than 0.38 ns per mm at any spacing. The
linear figure of 0.12 ns plus 0.66 ns/pF fits a rising output at a 0.2 ns input edge only. At the slew of its own line the inverter
is slower, so a line costs 0.39 ns per mm rather than 0.3. An sdlclkp_4 output reaches 150 ps at tt with 47 fF.

The farthest sinks, the capture registers at the east end of the north strip, lie 3.9 mm of Manhattan wire from the ``clk`` pin. A
sink that is reached by the port buffer driving the first segment, a line of clkinv_16, one gate copy and one leaf arrives at 2.44 ns
from 3.9 mm and at 2.07 ns from 2.9 mm. Where the copy drives the registers itself, the figures are 2.27 and 1.90 ns. With the 5% late
derate and the port's driving cell, as sign-off counts them, the four figures are 2.63, 2.24, 2.45 and 2.06 ns. The bound leaves out
the fanout between the line and about 300 gate copies spread over the band, which takes at least two more levels of 0.3 to 0.6 ns
each.

Clock nets held to met3 and met4, as the distance tree routed every clock net above the leaves, are estimated at 0.42 ohm and 0.165
fF per um (see Clock tree). On those figures a line of clkinv_16 costs 0.33 ns per mm at a spacing of 1,000 um, and the bound for 3.9
mm falls to 2.16 ns with a leaf and 1.97 ns where the copy drives its registers, 2.27 and 2.07 ns with the late derate. On candidate
P18 the farthest sink, the read port of ``u_dc1``, arrived at 2.420 ns after the ECO, through three spine inverters, a head, a strip
driver and a tap.

The latest sink of the balanced tree (release 1.0, timed on the layout of run P9, which the release run P12 rebuilt byte for byte) is ``u_bp1.rd_data[0]`` at (1666.6, 40.8) um, 2.38 mm from the pin,
whose bound on the sign-off basis is 2.04 ns. It arrives at 3.839 ns. Its stages, timed on the routed layout and set against the same
kind of stage at the same distance on met3, are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay
     - Bound
     - Excess
   * - port buffer
     - 0.277 ns
     - 0.290 ns
     - -0.013 ns
   * - line inverter 0 (1,486 um routed, 1,009 um on met1)
     - 0.483 ns
     - 0.529 ns
     - -0.046 ns
   * - line inverter 1 (930 um on met1, input slew 0.68 ns)
     - 0.620 ns
     - 0.249 ns
     - 0.371 ns
   * - tree node, level 0
     - 0.350 ns
     - 0.187 ns
     - 0.163 ns
   * - tree node, level 1
     - 0.335 ns
     - 0.255 ns
     - 0.080 ns
   * - tree node, level 2
     - 0.442 ns
     - 0.258 ns
     - 0.184 ns
   * - tap (27 gate copies over 800 um)
     - 0.437 ns
     - 0.228 ns
     - 0.209 ns
   * - gate copy
     - 0.386 ns
     - 0.457 ns
     - -0.071 ns
   * - delay cell (clkbuf_2)
     - 0.211 ns
     - none
     - 0.211 ns
   * - leaf
     - 0.233 ns
     - 0.318 ns
     - -0.085 ns

The stages take 1.00 ns more than the bound's stages, most of it because the router laid the trunk on met1 and met2. Those nets carry
1.1 to 2.4 kOhm, which gives 0.85 ns of wire delay against 0.09 ns on met3, and the slow edges that follow. The tree's shape takes
another 0.80 ns, since the path runs through six inverters over 3.70 mm of wire between stages against 2.38 mm in a straight line.

Held to met3 and met4 (candidate run P21), the same tree's latest sink is a register of ``u_acs`` behind the forward gate at 3.387
ns. From the port buffer's output to the tap's output its line, node and tap inverters take 2.06 ns, against 2.67 ns on P12's latest
path in the table above.

Test
----

Every flip-flop is a scan flip-flop. The flow swaps and stitches them by script after placement into eight chains, balanced and ordered by
location, none ending on a synchronizer's first stage. Chain 7 holds the vector-clock domain, so no chain changes clock and no lockup latch
is needed. A scan-shift simulation flushes a pattern through every chain.

Size
----

The survivor width W sets the size of the ACS, which dominates, and was planned at 14 with 12 to 16 allowed. Throughput does not depend on
W. The first synthesis counts the cells and W is set to come nearest 35,000 cells.

RTL freeze
----------

The RTL is frozen at commit b16c6f8, with W = 14 and the outline above. From then on a change to ``rtl/`` needs a reason from a report,
a review or a failing test, and its commit message names that reason.

Floorplan
---------

The block is one flat level, so there is no timing across a hierarchy to check. Its core is a rectangle of aspect ratio 1.6 to 1, wider
than tall, with 46% utilization counting cells and macros. The SRAMs take 7 x 683.1 x 416.54 um = 1,991,769 um².

The outline is derived from the cell area of the first routed run (P4), taken after global routing with taps, the clock tree, repair
buffers and antenna diodes in: 464,679 um². Cells and macros then take 2,456,448 um², and 46% of that is a core of 5,340,104 um². At 1.6
to 1 this is 2,923.0 by 1,826.9 um. Rounded to whole sites of 0.46 um and rows of 2.72 um, the core is 6,355 sites by 672 rows, 2,923.30
by 1,827.84 um (5,343,325 um², aspect 1.599), which gives 45.97% at that cell area. The die adds 10.12 um at each side and 10.88 um at
top and bottom for the pins, so it is 2,943.54 by 1,849.60 um (5,444,372 um²). The outline is fixed from RTL freeze on.

The macros stand in the kit's own orientation, 683.1 um wide and 416.54 um tall, so that every met4 pin lies on a horizontal edge and
every met3 pin on a vertical edge, each reached in its layer's routing direction. Turned by 90 degrees, as first planned, they left 496
router violations at their pins (run P6). Four stand along the north edge (``u_vec0``, ``u_vec1``, ``u_dc0``, ``u_dc1`` from west to
east) and three along the south edge (``u_dc2``, ``u_bp0``, ``u_bp1``) in the three western columns. The south row is mirrored, so that
in both rows the write port's data edge (``din0``) faces the middle band and the read port's data edge (``dout1``) faces the core edge.
The column pitch is 728.64 um, a whole number of 1.84 um steps, so that every column holds whole sites and sixteen supply strap pitches
and every macro meets the straps at the same offsets. That leaves channels of 45.54 um between neighbours for their side pins, which need
at least 40 um for two macros' met3 pins and a strap pair, and 27.14 um at the row ends. No cell stands within 25 um of a macro edge.
Between each row of macros and the core edge a strip of 12 cell rows, 57.6 um with the margin, holds the read capture registers. The
global-placement stage moves each ``rd_data[i]`` register into the strip's first row at the x of ``dout1[i]``, and the floorplan check
fails when one stands more than 30 um from its pin.

The middle band, 879.5 um tall and at least 340 um, holds the data flow from west to east: the decoder at the input pins, the data-cost and
transition-cost units, the ACS, and the traceback beside the backpointer memories, then the label path, the FIFO and the vector-clock domain
at x 2,110 to 2,400 um beside the output pins. No region bounds these units, so the timing-driven placer sets their extent. The south
row's east end, about 750 um wide, holds few cells. Inputs lie on the west edge and the label pins on the east edge, both beside the middle
band, and the scan pins on the south edge.

The supply pins are met4 straps that the top level joins on met5. Routing uses met1 to met4.
