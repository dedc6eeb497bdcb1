Interface
=========

The occlusion classifier (``occ``) takes the motion estimator's block stream on the core clock and sends one label per 8x8 block to the
interpolator on the vector clock. This document gives what you see at the ports and in the registers, in enough detail to verify the block
from it. The arithmetic behind each label is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - Core reset, active low, asserted asynchronously, released on ``clk``
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - The block takes the beat at this edge; driven straight from a register
   * - ``in_cfg``
     - in
     - 1
     - ``clk``
     - west
     - The beat is a configuration packet
   * - ``in_data``
     - in
     - 72
     - ``clk``
     - west
     - Beat contents
   * - ``vclk``
     - in
     - 1
     -
     - east
     - Vector clock, 66.7 MHz, asynchronous to ``clk``
   * - ``vrst_n``
     - in
     - 1
     -
     - east
     - Vector-domain reset, active low, asserted asynchronously, released on ``vclk``
   * - ``lbl_valid``
     - out
     - 1
     - ``vclk``
     - east
     - A label is offered; driven straight from a register
   * - ``lbl_ready``
     - in
     - 1
     - ``vclk``
     - east
     - The interpolator takes the label at this edge
   * - ``lbl_data``
     - out
     - 32
     - ``vclk``
     - east
     - Label; driven straight from a register
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - Test mode; every asynchronous reset then comes straight from ``rst_n`` or ``vrst_n``
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - Scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``vclk``
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - Scan chain outputs; low until the chains are stitched in layout

Hold ``scan_en`` and ``scan_mode`` low in functional operation. A beat moves on ``in_*`` at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high, and a label moves on ``lbl_*`` at a rising edge of ``vclk`` where ``lbl_valid`` and ``lbl_ready`` are both high.
Once ``lbl_valid`` is high, it stays high and ``lbl_data`` stays unchanged until the label is taken or a vector reset clears the output
register. The input
side places no such rule on the source: ``in_valid`` and ``in_data`` may change while ``in_ready`` is low.

Input stream
------------

The stream carries data beats (``in_cfg`` low) and configuration beats (``in_cfg`` high). Data beats come in pairs, one pair for each 8x8
block, in raster order with 240 blocks to a row. Configuration beats may stand anywhere, between two blocks or between the two beats of one
block, and the data beats pair up regardless. After a core reset the first data beat is beat 0 of column 0 of a new row. The block counts
columns and rows itself, so the stream carries no markers. A 1080p frame is 135 rows, but the block keeps no notion of frames.

A motion vector is 16 bits: the horizontal component in bits 8:0 and the vertical component in bits 15:9, both in two's complement.

.. list-table:: Beat 0 of a block
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - vector of candidate 0
   * - 31:16
     - vector of candidate 1
   * - 47:32
     - vector of candidate 2
   * - 51:48, 55:52
     - candidate 0: forward projection hits ``hf``, backward projection hits ``hb``
   * - 59:56, 63:60
     - candidate 1: ``hf``, ``hb``
   * - 67:64, 71:68
     - candidate 2: ``hf``, ``hb``

.. list-table:: Beat 1 of a block
   :header-rows: 1

   * - Bits
     - Field
   * - 24c+7 : 24c
     - candidate c: bilateral match error ``e_bil``
   * - 24c+15 : 24c+8
     - candidate c: one-sided error toward the previous frame ``e_prev``
   * - 24c+23 : 24c+16
     - candidate c: one-sided error toward the next frame ``e_next``

The hit counts and errors are unsigned. The forward projection maps the previous frame's blocks onto this one and the backward projection
maps the next frame's blocks onto it, so ``hf`` counts blocks of the previous frame that land here and ``hb`` counts those of the next.

.. list-table:: Configuration beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - register address
   * - 39:8
     - write data; each register takes bits 15:8 and ignores the rest
   * - 71:40
     - ignored

Registers
---------

Every register is 8 bits wide, unsigned and write-only. A write to an address that the table does not list is accepted and ignored. Weights
are in units of 1/256, so a weight of 128 halves its operand.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Reset
     - Use
   * - 0x00
     - ``W_BIL``
     - 128
     - weight of the bilateral error, class normal
   * - 0x01
     - ``W_PREV``
     - 128
     - weight of ``e_prev``, class covered
   * - 0x02
     - ``W_NEXT``
     - 128
     - weight of ``e_next``, class uncovered
   * - 0x03
     - ``W_DEF``
     - 64
     - weight of the coverage deficit
   * - 0x04 to 0x06
     - ``BIAS_NORMAL``, ``BIAS_COVERED``, ``BIAS_UNCOVERED``
     - 0, 16, 16
     - cost added to every state of the class
   * - 0x07
     - ``W_SMOOTH``
     - 64
     - weight of the clamped vector distance
   * - 0x08
     - ``CLAMP``
     - 64
     - largest vector distance that counts
   * - 0x10 + 3k' + k
     - ``PEN_k'_k``
     - 0 where k' = k, else 32
     - class penalty from class k' at the previous block to class k at this one (addresses 0x10 to 0x18)

Configuration and rows
~~~~~~~~~~~~~~~~~~~~~~

A write lands in a shadow copy. Each row is computed with the register values as they stand when the row's first data beat (beat 0 of
column 0) is taken: every configuration beat taken before that beat applies to the row, and every configuration beat taken after it applies
from the next row on. This holds for every register, for each column of the row, for the row-end decision and for the row's labels, at any
spacing of the beats. Two writes to one address take effect in the order in which they were taken, and the last one taken before a row's
first data beat wins. After a core reset the registers hold their reset values.

Labels
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - fetch mode: 0 both frames (normal), 1 previous frame (covered), 2 next frame (uncovered); 3 is never sent
   * - 29:22
     - column, 0 to 239
   * - 21:16
     - confidence, 0 to 63
   * - 15:0
     - chosen vector, in the input format

A row's labels leave in reverse column order, from column 239 down to column 0, and rows leave in the order in which they came in. The
specification gives the arithmetic of the state, the vector and the confidence.

Flow control and ordering
-------------------------

The output is fast enough for the input. With ``lbl_ready`` high the block takes one beat every core cycle and sends a row's 240 labels
(3.6 us) well within the next row's 480 beats (6.4 us), so ``in_ready`` stays high. The traceback writes column 238 four core cycles after
column 239, so with an empty FIFO, column 238 can follow column 239 after up to three idle vector-clock cycles, or four when a
synchronizer's first stage settles one edge late. From then on one label leaves every vector-clock cycle while ``lbl_ready`` stays high. The
figures that you can measure are these:

- Throughput: with ``in_valid`` and ``lbl_ready`` held high and no configuration beats, one block is taken every two core cycles, without
  end. The figure ``cycles_per_100_blocks`` is 100 times the core cycles from the first to the last block taken, divided by the number of
  blocks less one, counted at each block's beat 0. It is 200.
- Latency: the first label of a row (column 239) is written into the output FIFO, and so leaves the core clock domain, at most 11 core
  cycles after the edge that takes the row's last beat. This holds whenever the previous row's labels have all been written into the FIFO
  and the FIFO has room, which is always the case while ``lbl_ready`` stays high.

Where requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration beat next to a row's first data beat
     - Taken before it: applies to the row. Taken after it: applies from the next row.
   * - A row's memory bank still held by an earlier row
     - Row r and row r+2 share a bank. ``in_ready`` is low from the first beat of row r+2 until every label of row r has been written into
       the FIFO, and rises at the next ``clk`` edge after that write. The beat offered at that moment, data or configuration, waits. At most one row waits for traceback, so a long stall at the
       output stops the input after about two rows.
   * - Output FIFO full
     - The traceback waits, with no label lost or repeated.
   * - Output FIFO empty
     - ``lbl_valid`` stays low; a label written into an empty FIFO is offered within five vector-clock edges: three synchronizer stages,
       the load, and one edge for a first stage that settles late.
   * - ``lbl_ready`` high in the cycle where a label is taken
     - The next label, if the FIFO holds one, is offered at the same edge, so labels can move every cycle.

Resets
------

Both resets are active low and are asserted asynchronously. Hold each low for at least 60 ns (four vector-clock cycles, 4.5 core cycles).
That covers the two-stage reset synchronizers of both domains, which release each domain at its own clock, and the synchronizers of the
output FIFO. The registers need no clock to reset, with two exceptions: after a core reset alone, the FIFO's read side is cleared at
``vclk`` edges, and after a vector reset alone, the traceback and the FIFO's write side are cleared at ``clk`` edges. Keep ``vclk``
running at its rated period while ``rst_n`` is low, and ``clk`` while ``vrst_n`` is low, so that each side of the FIFO is clear before
the other side leaves reset. No port takes a transfer while the logic behind it is in reset: ``in_ready`` is low while the core domain is in reset and
rises at the third ``clk`` edge after ``rst_n`` rises, and ``lbl_valid`` is low while the vector domain is in reset. After a vector reset
``lbl_data`` reads zero until the first label is offered. The SRAM contents are not reset and are never read before they are written.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Clears the packet decoder, the configuration (back to reset values), the trellis, the row and bank state and the traceback, and holds
       ``in_ready`` low. The next data beat taken is beat 0 of column 0 of a new row 0. Rows that were in flight are lost. The FIFO's write
       side is emptied at once. A label that the output register already offers stays valid, unchanged, until it is taken, and leaves
       at the edge where it is taken. The output register can still load labels of the interrupted row at the first two ``vclk`` edges
       after ``rst_n`` falls, or at the first three when the flush request's first synchronizer stage settles late. Each of them is
       whole and is the next label owed, in order. From the next ``vclk`` edge through the fourth or fifth ``vclk`` edge after ``rst_n``
       rises, the output register loads nothing and the FIFO's read side is cleared at each edge. No other label is offered until column
       239 of the new row 0, which is the first label after the reset.
   * - ``vrst_n`` alone
     - Clears the output register (``lbl_valid`` low) and the output FIFO's read side at once. In the core domain the forward pass and the
       configuration go on. The traceback and the FIFO's write side are cleared at each ``clk`` edge from the third after ``vrst_n``
       falls (the fourth when a synchronizer's first stage settles late) through the fourth after ``vrst_n`` rises. The row whose
       traceback is running is abandoned. Every label not yet taken of each row whose last beat is taken nine or more ``clk`` edges
       before the fourth ``clk`` edge after ``vrst_n`` rises is lost, and those rows' banks are freed. Every later row is sent whole, so the first label sent after the release is column 239 of a complete row. Labels carry no
       row number, so to restart the label stream at a known row, assert both resets.
   * - Both
     - As a core reset, and the output register is cleared too.

A beat offered in the first cycle after ``in_ready`` rises is taken as usual, and a label that the block offers in the first cycle after
the vector reset's release is an ordinary label.

Test mode
---------

With ``scan_mode`` high, the reset synchronizers are bypassed and every asynchronous reset comes from ``rst_n`` or ``vrst_n`` directly, so
that a scan pattern is never cleared by a synchronizer. A reset then takes effect and ends with its pin, so ``in_ready`` can rise at the first ``clk`` edge after ``rst_n`` rises. With ``scan_en`` high every clock gate is open and each chain shifts one bit at each
rising edge of its clock. Chains 0 to 6 run on ``clk`` and chain 7 on ``vclk``, with no chain changing clock. The chains are stitched during
layout and are described in the specification.
