Port record
===========

The sky130hd block is a second source of the IHP SG13G2 part. Function, clocks and interfaces are unchanged, and both kits are
synthesized from the same RTL. Only the wrappers (``rtl/sky130/`` and ``rtl/ihp/``), the kit constraint file and the flow differ.
The tables list each remapped macro, cell and constraint with its old and new form and the reason.

Macros and cells
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Item
     - IHP SG13G2
     - sky130hd
     - Reason
   * - row memory, 7 instances
     - RM_IHPSG13_2P_512x32_c2_bm_bist, port A writes, port B reads, BIST inputs tied off, A_DLY and B_DLY high
     - sky130_sram_2kbyte_1rw1r_32x512_8, port 0 (1RW) writes only, port 1 (R) reads
     - The kit has no two-port 512x32 macro. Port 0 is held in write mode. The sky130 macro delivers read data after the falling
       edge, so a capture register at its pins keeps one cycle of read latency on both kits.
   * - clock gate, 25 instances
     - sg13g2_slgcp_1
     - sky130_fd_sc_hd__sdlclkp_4
     - Each kit's latch-based gate with a scan test enable, driven by ``scan_en``.
   * - constant drivers
     - sg13g2_tiehi, sg13g2_tielo
     - sky130_fd_sc_hd__conb_1
     - Each kit's tie cell.
   * - flip-flops
     - plain flip-flops (reference netlist, no scan)
     - every flop replaced by its scan flip-flop after the floorplan
     - Scan is inserted in the sky130 layout only. The reference stays a synthesized netlist.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Item
     - IHP SG13G2
     - sky130hd
     - Reason
   * - setup corner
     - slow_1p08V_125C
     - ss_100C_1v60
     - The specification's slow corner for each kit.
   * - port driver
     - sg13g2_buf_2
     - sky130_fd_sc_hd__buf_2
     - Each kit's limits name its own buffer.
   * - SRAM derate
     - 5%, as every cell
     - 10% on the macro's cell delays
     - The sky130 macro has typical Liberty only, so its figures are estimates with twice the margin.
   * - SRAM input slew
     - from the macro's Liberty
     - 0.75 ns from the SDC, with the macro's 40 ps pin limit removed in a run-time copy of its view
     - No sky130hd cell meets 40 ps at the slow corner. The pins are listed under ``[[timing.macro_pin]]`` with this reason.
   * - scan ports in the functional mode
     - no chains (``occ_scan_chains 0``)
     - budgets on the eight chain inputs and outputs
     - Only the sky130 layout has chains.

Instance counts
---------------

From ``flow/synth.tcl`` and ``flow/ihp_synth.tcl`` on the same RTL (commit a61a8e2), W = 14.

.. list-table::
   :header-rows: 1

   * - Instances
     - IHP SG13G2
     - sky130hd
   * - standard cells
     - 33,318
     - 34,799
   * - SRAM macros
     - 7
     - 7
   * - clock gates
     - 25
     - 25
   * - tie cells
     - 24
     - 16
