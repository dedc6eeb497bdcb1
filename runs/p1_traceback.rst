P1: traceback label path
========================

The first placement of the full design missed the core clock by 13.8 ns. The worst path started at the FIFO's read-pointer
synchronizer and ran through the Gray-to-binary level, the FIFO room decision, the choice between the start register and the SRAM
data, the chosen-cost mux, the masked minimum tree and the confidence clamp into ``u_traceback.label_data``, all in one cycle::

   Startpoint: u_label_fifo.u_read_sync.second_stage[3]$_DFF_PN0_
   Endpoint: u_traceback.label_data[18]$_SDFFCE_PP0P_
       5.087 ^ _48957_/X (sky130_fd_sc_hd__o2111a_2)      room decided
      26.214 v u_traceback.label_data[18]$_SDFFCE_PP0P_/D
     -13.759   slack (VIOLATED)

The fix was in the RTL. The room decision now uses the FIFO level registered one cycle earlier plus that cycle's write, which is never
below the true level. The nine costs are ranked by one level of 36 comparators in a stage of their own, and the confidence follows from
the ranking. Column 239 stores the ranking of D_239 when its start register loads, so its label still leaves at edge 10. The bench
passed unchanged, and a module estimate put the worst traceback stage at 8.2 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - after the fix (module estimate)
   * - ``label_data`` arrival
     - 26.2 ns placed
     - 6.9 ns
   * - traceback cells
     - 2,018
     - 3,082
