Port record
===========

The sky130hd block is a second source of the IHP SG13G2 part. Function, clocks and interfaces are unchanged, and both kits are
synthesized from the same RTL. Only the wrappers (``rtl/ihp/`` and ``rtl/sky130/``), the kit constraint file, the synthesis settings and
the layout flow differ. The IHP netlist is never laid out. It is synthesized and then repaired for hold, and the repaired netlist is
the reference. This record lists every macro pin, cell and constraint that the port changed, with the IHP form, the sky130hd form
and the reason.

SRAM macro
----------

Each of the seven row memories (``u_dc0`` to ``u_dc2``, ``u_bp0``, ``u_bp1``, ``u_vec0``, ``u_vec1``) sits behind
``occ_sram_512x32``, whose ports are the same on both kits: ``clk``, ``scan_en``, ``wr_en``, ``wr_addr``, ``wr_data``, ``rd_en``,
``rd_addr`` and ``rd_data``. The IHP macro is RM_IHPSG13_2P_512x32_c2_bm_bist, a two-port memory whose ports can each read and write.
The kit has no two-port 512x32 macro for sky130, so the wrapper uses sky130_sram_2kbyte_1rw1r_32x512_8, which has one read-write port
(port 0) and one read port (port 1). Port A and port 0 write, port B and port 1 read.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Function
     - IHP pins
     - sky130 pins
     - Reason
   * - write clock
     - ``A_CLK`` from the write gate
     - ``clk0`` from the write gate
     - Each port clock has its own gate, enabled by ``wr_en`` or ``rd_en``, so a port is clocked only in a cycle that uses it.
   * - write enables
     - ``A_MEN`` and ``A_WEN`` driven by ``wr_en``, ``A_REN`` tied low
     - ``csb0`` driven by ``~wr_en``, ``web0`` tied low
     - The sky130 selects are active low. Port 0 is held in write mode, because the design never reads through it.
   * - write address
     - ``A_ADDR[8:0]``
     - ``addr0[8:0]``
     - Same width and meaning.
   * - write data
     - ``A_DIN[31:0]``
     - ``din0[31:0]``
     - Same width and meaning.
   * - write mask
     - ``A_BM[31:0]`` tied high (one bit each)
     - ``wmask0[3:0]`` tied high (one byte each)
     - Every write is a whole word, so the masks are held open. The sky130 macro masks bytes, the IHP macro bits.
   * - write-port read data
     - ``A_DOUT[31:0]`` open
     - ``dout0[31:0]`` open
     - The write port never reads.
   * - read clock
     - ``B_CLK`` from the read gate
     - ``clk1`` from the read gate
     - As for the write clock.
   * - read enables
     - ``B_MEN`` and ``B_REN`` driven by ``rd_en``, ``B_WEN`` tied low
     - ``csb1`` driven by ``~rd_en``
     - Port 1 can only read, and its select is active low.
   * - read address
     - ``B_ADDR[8:0]``
     - ``addr1[8:0]``
     - Same width and meaning.
   * - read data
     - ``B_DOUT[31:0]`` into the capture register
     - ``dout1[31:0]`` into the capture register
     - The sky130 macro drives ``dout1`` after the falling edge and makes it unknown after the next read edge. A capture register at
       the pins, with no logic in front of it and clocked only in the cycle after a read, gives one cycle of read latency on both kits.
   * - read-port write side
     - ``B_DIN[31:0]`` tied low, ``B_BM[31:0]`` tied high
     - none
     - Port 1 of the sky130 macro has no write side.
   * - BIST inputs
     - ``A_BIST_EN``, ``B_BIST_EN`` and every other ``A_BIST_*`` and ``B_BIST_*`` pin (clock, enables, address, data, mask) tied low
     - none
     - With ``*_BIST_EN`` low the macro takes its functional pins. The sky130 macro has no BIST multiplexer.
   * - delay setting
     - ``A_DLY`` and ``B_DLY`` tied high
     - none
     - The IHP datasheet requires both pins tied to 1.
   * - supplies
     - ``VDD``, ``VDDARRAY``, ``VSS``
     - ``vccd1``, ``vssd1``
     - The sky130 macro has one supply for the array and the periphery.
   * - size
     - 685.49 by 219.77 um
     - 683.1 by 416.54 um
     - The sky130 floorplan and outline are derived from the sky130 size.
   * - timing views
     - slow, typical and fast Liberty
     - typical Liberty (TT 1.8 V 25 C) only
     - Every sky130 figure that depends on the macro is an estimate.

The wrappers are otherwise identical: the same three clock gates (write, read and capture) and the same same-word assertion.

Standard cells
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Cell
     - IHP SG13G2
     - sky130hd
     - Reason
   * - clock gate, 25 instances
     - sg13g2_slgcp_1 (``CLK``, ``GATE``, ``SCE``, ``GCLK``)
     - sky130_fd_sc_hd__sdlclkp_4, same pin names
     - Both are latch-based gates with a test enable, which the wrapper ties to ``scan_en``. IHP has one drive strength only. On
       sky130 the strongest gate, drive 4, sits at the root of each branch.
   * - flip-flops
     - sg13g2_dfrbpq_1 for every flop, with ``RESET_B`` tied high where the RTL has no reset and inverted data and output where it
       has a set
     - sky130_fd_sc_hd__dfxtp_1 (no reset), dfrtp_1 (reset) and dfstp_1 (set), swapped after the floorplan for sdfxtp, sdfrtp and
       sdfstp, whose drive the repair steps may raise
     - The IHP library has no flop without a reset. Scan is inserted only in the sky130 layout.
   * - synchronizers and reset synchronizers, 28 flops
     - sg13g2_dfrbpq_1
     - sky130_fd_sc_hd__dfrtp_1, sdfrtp_1 after the swap
     - ``occ_sync`` and ``occ_reset_sync`` are plain RTL with an asynchronous clear, so each kit maps them to its resettable flop.
       Neither kit has a dedicated synchronizer cell. The reset bypass in scan mode is a mux2_1 on both kits.
   * - tie cells
     - sg13g2_tiehi (``L_HI``) and sg13g2_tielo (``L_LO``)
     - sky130_fd_sc_hd__conb_1 (``HI`` and ``LO`` on one cell)
     - Each synthesis script maps constants with its kit's cells. On sky130 the resize stage spreads them with
       ``repair_tie_fanout``, which is why the final netlist holds more.
   * - delay cells
     - 364 sg13g2_dlygate4sd3_1 in the reference netlist, one or two in series in front of 263 SRAM inputs (``A_DIN``,
       ``A_ADDR``, ``B_ADDR``, ``A_MEN``, ``A_WEN``). Synthesis maps none, and the hold repair chooses this cell itself.
     - Synthesis may map a buffer to dlygate4sd1_1 or dlygate4sd3_1. The layout stages hold back every dlygate and clkdlybuf cell
       from repair, and the clock stage places clkdlybuf4s15_2, clkdlybuf4s25_2 and clkdlybuf4s50_2 by name to delay early leaves.
     - On IHP one dlygate4sd3_1 adds about 0.58 ns at the slow corner, so one or two cover the SRAM's hold time. On sky130
       delay cells are kept for the leaf padding of the clock tree, where their delay is wanted. The final netlist of run P7 also
       holds two dlymetal6s2s_1 from the repair steps, which this list does not hold back.
   * - held back in synthesis
     - ``*sdf*`` (scan flops), ``*lgcp*`` and ``*slgcp*`` (clock gates), ``*sighold*`` (bus keeper), ``*antenna*``
     - ``*sdf*`` and ``*sedf*`` (scan flops), ``*edf*`` (enable flops), ``*dlclkp*`` and ``*sdlclkp*`` (clock gates), ``*probe*``,
       ``*lpflow*`` (power-gating and isolation cells), ``*_0`` (the weakest drive)
     - Clock gates come only from the wrappers, and scan flops only from the sky130 scan swap, which maps each ``df`` flop to its
       ``sdf`` twin, so enable flops are left out. The IHP Liberty marks its clock gates, scan flop sdfbbp_1, fill, decap,
       antenna and bus keeper cells ``dont_use`` as well.
   * - held back in layout
     - not laid out. The hold repair holds back the cells that synthesis holds back.
     - ``*probe*``, ``*lpflow*``, ``*_0``, ``*dlygate*``, ``*clkdlybuf*`` in every repair step
     - The repair steps size and buffer with ordinary cells. The clock-tree builder uses clkbuf_16 only.

Constraints
-----------

Both kits read the same mode files, ``constraints/occ_func.sdc`` and ``constraints/occ_shift.sdc``. For IHP,
``occ_ihp_func.sdc`` and ``occ_ihp_shift.sdc`` select ``occ_ihp.sdc`` as the kit file in place of ``occ_sky130.sdc`` and set
``occ_scan_chains`` to 0. Clock
periods, clock uncertainty (setup 0.4 ns, hold 50 ps), input and output delays, the output load of 20 fF, the 5% derate on cells and
nets, the reset and crossing bounds and the case analysis of each mode are therefore the same on both kits. You can confirm this by
writing the constraints of both kits with ``write_sdc`` in OpenSTA and comparing them: only the rows below differ.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Constraint
     - IHP SG13G2
     - sky130hd
     - Reason
   * - timing corner
     - slow 1.08 V 125 C, cells and SRAM
     - ss 1.60 V 100 C for setup and hold, ff 1.95 V -40 C for hold, with the SRAM's typical view at both
     - Each kit's slow corner from the specification. The sky130 SRAM has no slow or fast view.
   * - port driver
     - ``set_driving_cell sg13g2_buf_2``
     - ``set_driving_cell sky130_fd_sc_hd__buf_2``
     - Each kit's own buf_2, as the limits files name it. Synthesis maps against the same driver.
   * - SRAM derate
     - 5%, as every cell
     - 10% early and late on the SRAM's own delays
     - The sky130 macro has typical Liberty only, so its delays get twice the margin.
   * - slew limit
     - none in the SDC, the Liberty limits apply
     - ``set_max_transition 0.75`` on the design, and the macro's 40 ps input limit removed in a run-time copy of its Liberty
     - No sky130hd cell meets 40 ps at the slow corner. The reference netlist gets no slew repair, so its slew is reported and
       not judged.
   * - scan port budgets
     - none, the scan ports are unconnected
     - ``scan_in*`` and ``scan_out*`` bounded to one period (13.333 ns, or 50 ns in shift), with a minimum delay of 0
     - Only the sky130 layout has scan chains.
   * - clocks
     - ideal, port delays from the clock edge
     - propagated after the clock tree, port delays from the register nearest the mean clock arrival
     - The reference is not laid out, so its clocks stay ideal. ``at_mean_arrival`` returns the plain clock for an ideal clock.
   * - hold repair
     - ``repair_timing -hold`` with a 50 ps margin on the synthesized netlist, at the slow corner with ideal clocks, with both
       modes loaded
     - ``repair_timing -hold`` at ss and ff in the functional mode with propagated clocks, after the clock tree and after global
       routing (50 ps margin) and in the timing ECO (30 ps)
     - The IHP SRAM needs 0.963 ns of hold at ``A_DIN`` at the slow corner and a flop output reaches it after 0.247 ns, so
       the synthesized netlist misses hold at the SRAM inputs. Synthesis does not time hold. See `Reference netlist`_.
   * - logic mapping
     - ``synth`` with its own ABC pass, then ABC's default delay script at 13,333 ps
     - ``synth -noabc``, then ``flow/abc_delay.script`` at 13,333 ps
     - On sky130 the stock area pass inside ``synth`` left ripple-carry chains in the multipliers. The IHP reference meets its
       period with the stock passes.

Reference netlist
-----------------

``make ihp-synth`` writes the synthesized netlist ``1_synth.v`` and the reference netlist ``2_hold.v`` into ``build/occ_ihp/``,
and times the reference in the functional mode. The hold stage (``flow/ihp_hold.tcl``) loads both modes at slow 1.08 V 125 C
with ideal clocks, inserts delay cells with ``repair_timing -hold``, and writes the netlist only when setup and hold
are met in both modes. It inserts only buffers, so the reference has the logic of the synthesized netlist.

Every hold miss of the synthesized netlist is at an SRAM input, where the macro's hold time (0.963 ns at ``A_DIN``) is longer
than the flop's clock-to-output delay (0.247 ns) with an ideal clock:

.. code-block:: text

   0.247    0.247 ^ u_row_ctrl.bp_wr_data[0]$_DFFE_PP_/Q (sg13g2_dfrbpq_1)
   0.000    0.247 ^ u_bp0.u_macro/A_DIN[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.963    1.013   library hold time
           -0.766   slack (VIOLATED)

``make ihp-timing`` times the reference in both modes with OpenSTA and fails on any negative slack. The worst slack is given in
nanoseconds.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - ``1_synth.v``
     - ``2_hold.v``
   * - functional
     - setup, clk
     - 4.575
     - 4.575
   * - functional
     - hold, clk
     - -0.766 at 250 SRAM inputs
     - 0.052
   * - scan shift
     - setup, clk
     - 13.319
     - 13.319
   * - scan shift
     - hold, clk
     - -0.766 at 250 SRAM inputs
     - 0.052

The vector clock meets hold in both netlists (0.198 ns in the functional mode, 0.227 ns in shift). The reference is timed and
repaired at the slow corner only, as its port result requires. Note that at the fast corner (cells at 1.32 V -40 C, the SRAM at its
nearest view, 1.32 V -55 C) the reference misses hold by 0.027 ns at ``B_ADDR[1]`` of each of the seven SRAMs, which no target
covers.

``make ihp-netlist-bench``, the signoff configuration ``signoff/occ_ihp.toml`` and the instance counts below use the reference
netlist. ``make early-ihp`` and ``make cell-count`` use the synthesized one, because the early run judges constraints, which the
delay cells do not change, and the cell target counts synthesized cells.

Instance counts
---------------

The counts include every instance of each netlist. The IHP column counts the reference netlist, which is the synthesized netlist
(33,412 instances) with the 364 delay cells of the hold repair among its buffers. In the sky130hd final netlist every flop is a
scan flop, and the clock tree, repair buffers, the spread tie cells, taps, fill and antenna diodes are added.

.. begin instance counts

The table below is generated by ``scripts/port_counts.py`` (``make port-counts``) from these netlists:

- IHP SG13G2, synthesized: ``build/occ_ihp/2_hold.v`` (SHA-256 2ce3af552d8d)
- sky130hd, synthesized: ``build/occ/1_synth.v`` (SHA-256 af77367b9b99)
- sky130hd, final: ``build/occ/6_final.v`` (SHA-256 17cb7d5b54a5)

The sky130hd netlists are those of run P12, the release run of commit 3c0aa99.

Each cell is classed by its kit's Liberty view: an ``ff`` group makes a flip-flop, ``clock_gating_integrated_cell`` a
clock gate, a ``memory`` group an SRAM, constant outputs a tie cell, and a single input passed or inverted a buffer or
inverter. A cell without a Liberty view is classed by its LEF class. Rerun the script rather than editing the table.

.. list-table::
   :header-rows: 1

   * - Instances
     - IHP SG13G2, synthesized
     - sky130hd, synthesized
     - sky130hd, final
   * - flip-flops
     - 3,891
     - 3,891
     - 3,891
   * - clock gates
     - 25
     - 25
     - 264
   * - combinational cells
     - 29,829
     - 30,795
     - 37,825
   * - of which buffers and inverters
     - 3,305
     - 3,174
     - 10,204
   * - tie cells
     - 24
     - 16
     - 98
   * - SRAM macros
     - 7
     - 7
     - 7
   * - physical cells (taps, fill, antenna diodes)
     - 0
     - 0
     - 368,751
   * - total
     - 33,776
     - 34,734
     - 410,836

.. end instance counts
