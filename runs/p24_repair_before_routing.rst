Run P24: repairs on the last global route and an incremental ECO
================================================================

Release 1.1 (run P23) closed its slew late. Its ECO routed every signal net globally again, repaired slew on that new global route
with 1,465 resized cells and 645 buffers, and took 57 minutes. Setup at ss fell from +0.372 ns (release 1.0) to +0.201 ns, and the
routed cell area grew to 449,310 um². This record finds where that work came from, on P23's own databases, and takes the fixes through
candidate P24.

P23's placement, clock tree and global route were rebuilt from a clean clone of c02fd83 for the comparison (``5_1_cts.odb`` and
``5_2_grt.odb``). Its routed database is P21's ``6_2_fill.odb``, which P23 rebuilt byte for byte, and P21's ECO is P23's but for the
sizing step's one inverter.

Global-route estimates against extraction
-----------------------------------------

The global-route stage times and repairs on ``estimate_parasitics -global_routing`` with the layer figures of ``set_estimate_rc``. For
every signal net the estimate (written as SPEF) was set beside the max-rules extraction of the routed database, with the wire per layer
from ``report_wire_length``. Nets of 20 um or more that lie 90% or more on one layer give these figures:

.. list-table:: Signal nets mostly on one layer, P23's final global route against its routed database
   :header-rows: 1

   * - Layer
     - Nets
     - Routed / global length
     - Extracted / estimated C
     - Extracted / estimated R
     - Extracted C, R per routed um
   * - met1
     - 1,114
     - 0.89
     - 0.82
     - 1.31
     - 0.166 fF, 2.00 ohm
   * - met2
     - 406
     - 0.88
     - 0.91
     - 1.23
     - 0.154 fF, 2.06 ohm
   * - met3
     - 459
     - 0.93
     - 0.85
     - 0.90
     - 0.208 fF, 0.62 ohm
   * - met4
     - 71
     - 0.93
     - 0.99
     - 0.92
     - 0.176 fF, 0.60 ohm

Over all 12,840 signal nets of 20 um or more, the routed wire is 0.82 of the global route's length, the extracted capacitance 0.87 of
the estimate and the extracted resistance 1.12 of it. The per-um resistance includes the vias and pin access. The estimate is high on
capacitance on every layer and low on resistance on met1 and met2, by 31% and 23%. For the 1,000 nets longer than 500 um the
extracted resistance is 1.33 times the estimate at the median and 1.58 at the 90th percentile. The whole block carries 3.38 m of
global route and 2.64 m of routed wire.

Slew misses after routing
-------------------------

Extraction of P23's routed database puts 51 pins on 14 nets over the 0.75 ns slew limit at ss. Every one of them was over the limit's
15% margin (0.638 ns) on the global-route stage's own last estimate, and 65 pins were over the limit there, as the stage's report
shows::

   _55373_/C1                              0.75    1.54   -0.79 (VIOLATED)
   _55372_/Y                               0.75    1.54   -0.79 (VIOLATED)
   place15556/A                            0.75    0.99   -0.24 (VIOLATED)

No net met the limit at global route and missed it after routing. The misses come from the stage's order. Its last step routes every
net again, which it does because the repairs' incremental passes had taken the upper clock nets' guides from 85.6% to 73.2% on met3
and met4. That route comes after the last slew repair, so the repair was judged on guides that no longer exist. The diodes went in
before it as well, and the routed database holds 239 nets over an antenna limit. The low resistance of met1 and met2 did not cause a
miss here, but it makes long nets on those layers read faster than they route.

Of the 2,137 nets whose driver the 1.1 ECO resized or which it split with a buffer, 14 were over the slew limit on extraction before
the ECO and 105 over the 15% margin. Its repair on the new global route, at a 25% margin (0.563 ns), counted 1,331 of them over.

GRT-0232 in the ECO
-------------------

``global_route -end_incremental`` stops with ``[ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.``
when the nets it reroutes leave any overflow and ``-allow_congestion`` is not set. On a routed database the installed OpenROAD builds
the incremental router's capacity from the grid less every wire in the database, and frees a net's tracks only when it reroutes that
net and takes up its wire itself. Release 1.0's ECO took up every signal wire in the script before ``-end_incremental``, so no track
was freed.

Trials on P23's routed database with the ECO's repairs (100 resized cells and 25 buffers) show it:

.. list-table::
   :header-rows: 1

   * - Before ``-end_incremental``
     - met1 capacity in the router
     - Result
   * - every signal wire taken up by the script
     - 428,369
     - GRT-0232, 159 nets rerouted. With ``-allow_congestion``, one gcell over (1,117.8 to 1,124.7 um by 1,166.1 to 1,173.0 um,
       vertical, capacity 1, usage 2)
   * - every wire kept, the cells that the repairs left alone locked
     - 439,543
     - no overflow, 120 nets rerouted, upper clock nets 96.0% on met3 and met4 as after detailed routing

In the incremental router the database's wires take 62% of met1's tracks, more than the half that the full route sets aside with its
adjustment, so a reroute whose old usage stays counted finds little room. The layer adjustments make no difference there (428,369
with and without them). The overflowing gcell carries four met4 and 34 met2 signal wires and no clock wire, and P21's trials with
release 1.0's layer settings ended the same way, so neither the held layers nor the double spacing trips it.

Changes
-------

- Global route: the full route that restores the upper clock nets now comes after the setup and hold repairs and before the antenna
  repair and the last slew, capacitance and setup repair, which then run on the final guides. The antenna margin returns to 30%, since
  no later step routes every net again.
- Detailed route: after routing, antennas are checked on the routed wires and repaired in at most four rounds, so the database that
  the ECO reads is clean.
- ECO: it extracts with the wires copied around extraction, repairs slew, capacitance, setup (to a 0.40 ns margin) and hold on the
  extracted wires, legalizes only the new and resized cells, and lets the incremental global route take up and reroute the nets that
  the repairs changed. Every other wire stays. It prints its counts.

Trial E6: the new ECO on P23's routed database
----------------------------------------------

The new ECO ran on P23's routed database on four threads, before the other changes::

   eco: 25 buffers added, 100 cells resized, 0 moved, 0 removed
   eco: 381 nets to route again, every other net keeps its wires
   eco: 0 violations after detailed routing, 0 nets without wires
   eco: round 1, 239 nets break an antenna rule
   eco: round 4, 0 nets break an antenna rule
   eco: 33 upper clock nets, 95.4% on met3 and met4, 4 under 90%: clk_root 85%, clk_node_3_12_net 84%, clk_node_3_4_net 86%, clk_node_3_3_net 90%
   eco: setup slack ss clk 0.396 ns
   eco: hold slack ff vclk 0.038 ns

It took 34 minutes, most of it in the antenna rounds for the 239 nets that P23's routed database already held. 3,180 of 42,095 nets
came out with other wires than before, against every net in the 1.1 ECO. The routed cell area is 429,365 um² and no pin is over the
slew limit.
