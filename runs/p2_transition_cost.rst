P2: transition-cost stage
=========================

With the traceback pipelined, the worst path moved to the transition-cost unit. One stage held the multiplier's final carry chain,
which ABC had mapped as a ripple of ``maj3`` cells, and the 9-bit class-penalty add::

   Startpoint: u_trans_cost.row_w_smooth[5]$_DFFE_PP_
   Endpoint: u_trans_cost.t_cost[269]$_DFF_P_
      14.614   data arrival time
      -2.167   slack (VIOLATED)

Two fixes followed. In synthesis, the Kogge-Stone adder map had been passed to the wrong ``synth`` call and so never applied; with it
in place, and one ABC pass with the project's delay script, the adders are log-depth. In the RTL, the transition-cost unit now
registers only the nine weighted distances, and the ACS X stage adds D, the product and the penalty with one carry-save step. That
removed 657 flops and the 81 penalty adders.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - ``t_cost`` / ``t_product`` slack at placement
     - -2.167 ns
     - met (not the worst path)
   * - ``occ_trans_cost`` flops
     - 941
     - 212
