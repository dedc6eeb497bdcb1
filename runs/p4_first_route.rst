P4: first clock tree and routing
================================

The placed database of P3 went through the clock tree, global routing and detailed routing with the scripts ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/detail_route.tcl``. The netlist is the synthesis of a61a8e2; the later RTL change of b16c6f8
(element-wise array copies for Icarus) has the same function but was not yet laid out. The run stopped short of the GDS and of a full
sign-off run, so no check of ``signoff`` has judged this layout.

Clock tree
----------

The tree misses both core-clock targets by a wide margin::

   cts: clk at ss, insertion delay 4.972 to 7.728 ns, skew 2.756 ns
   cts: vclk at ss, insertion delay 1.096 to 1.230 ns, skew 0.134 ns
   cts: clk at ff, insertion delay 1.980 to 3.051 ns, skew 1.070 ns

The tree builder treats the clock pins of the 25 root clock gates as macro sinks. It spends 2 to 3 ns in five H-tree levels before the
gates, the forward branch then adds its gate and five or six more levels, and balancing added 85 delay buffers, up to 17 in a row, on
the free-running registers, overshooting the SRAM read clocks. Four variants of the tree settings came no nearer than 5.0 to 7.1 ns with
2.1 ns of skew. The cause is structural: the gates must sit at the root of an own trunk, with one tree per branch, as the
specification plans, rather than leaving the stock builder to balance gated and free branches.

The stage also mended three faults of the earlier stages: ``scan_en`` drove 3,917 scan flops with no buffer (165 ns slew), one tie cell
drove 59 SRAM write-data pins across the core (4 ns slew), and the clock ports had only the board's buf_2 at the trunk. These fixes
belong in synthesis and the resize stage, where they will move.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Figure (ns, clk / vclk)
     - after the tree
     - after global route
   * - setup, ss
     - +0.033 / +3.747
     - -1.890 / +2.750
   * - hold, ss
     - +0.159 / +0.349
     - -0.608 / +0.434
   * - setup, ff
     - +4.531 / +5.094
     - +3.618 / +4.698
   * - hold, ff
     - +0.017 / +0.131
     - -0.384 / +0.167

Global routing ended with no overflow after more than 20 extra iterations and placed 1,529 antenna diodes. Setup had been repaired to
-0.006 ns, then fell back to -1.890 ns after the antenna repair, where a buf_4 was left driving 0.52 pF. Hold repair on routed wire
estimates had not finished after 7 minutes. Detailed routing was started although timing was not nearly met, to see the router's
faults. It fell from 23,175 violations to about 470 by its 60th iteration and stayed there, all on met4 (247 spacing, 209 minimum
area or notch, 15 shorts). That points at access to the SRAMs' met4 pins or the supply stubs beside them.

The picture ``occ_layout.png`` shows this globally routed database: the seven turned macros, the middle band with the logic, and the
met4 straps.

Next
----

- An own clock trunk with the root gates at the trunk's end and a tree for each branch, judged at the tree stage against 3.5 ns
  and 0.6 ns.
- The port buffers, the ``scan_en`` tree and tie fan-out in the resize stage.
- The met4 violations located from the router's report and cleared at the floorplan and power-grid stages before the next detailed
  route.
