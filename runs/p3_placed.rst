P3: placement meets the core clock
==================================

The full design at W = 14, with every flop a scan flop, eight stitched chains, the root clock gates, 5% OCV, 10% on the SRAMs and
0.4 ns of uncertainty, placed with positive slack on both clocks. The worst path is now the ACS loop itself, from a survivor through
the add and the first three-way minimum into ``group_cost``::

   Startpoint: u_acs.survivor[0][57]  (ACS loop, cycle A)
   setup clk    0.919
   setup vclk   3.710
   setup max_delay 3.878
   tns max      0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
   * - core
     - 2,900.30 x 1,811.52 um (1.601:1)
   * - utilization, cells and macros over the core
     - 44.7% at the floorplan, 45.8% placed
   * - flops, all scan
     - 3,891 in chains of 547 or 548 (clk) and 56 (vclk)
   * - trial global route, met1 to met4
     - 0 overflow
   * - wall time, synthesis to detailed placement
     - 21 minutes (global placement 17)

Not judged at this stage: hold, clock skew and insertion delay (ideal clocks), and wire parasitics from the kit's extraction rules.
Timing-driven global placement adds about 21% of cell area in its repair and takes 17 minutes, which is most of the CI time.
