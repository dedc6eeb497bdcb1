Runs P24 to P27: repairs on the last global route and an incremental ECO
=========================================================================

Release 1.1 (run P23) closed its slew late. Its ECO routed every signal net globally again, repaired slew on that new global route
with 1,465 resized cells and 645 buffers, and took 57 minutes. Setup at ss fell from +0.372 ns (release 1.0) to +0.201 ns, and the
routed cell area grew to 449,310 um². This record finds where that work came from, on P23's own databases, and takes the fixes through
candidates P24 to P27. P27 is the flow of the next release.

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

Over all 12,840 nets of 20 um or more, the routed wire is 0.82 of the global route's length, the extracted capacitance 0.87 of
the estimate and the extracted resistance 1.12 of it. The per-um resistance includes the vias and pin access. The estimate is high on
capacitance on met1 to met3 and right on met4, and extraction's resistance is 31% and 23% above it on met1 and met2. For the 1,000 nets longer than 500 um the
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

Trials on P23's routed database with the ECO's repairs (about 100 resized cells and 25 buffers) show it:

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
with and without them). The overflowing gcell carries 4 met4, 32 met2 and 45 met1 signal wire segments and no clock wire, and P21's trials with
release 1.0's layer settings ended the same way, so neither the held layers nor the double spacing trips it.

Run P24
-------

P24 took the first form of the fix: the full route moved up behind the hold repair, and the antenna repair and the last slew
repair after it, on the final guides. After the hold repair the upper clock nets read 87.0% on met3 and met4, so the fall to 73.2%
in release 1.1 happens in its antenna and last repair passes. The stage then stopped at its last repair::

   grt_routed: 33 upper clock nets, 87.8% on met3 and met4, 16 under 90%
   [ERROR EST-0104] inconsistent parasitics state

``repair_design`` refuses the global-route parasitics when ``repair_antennas`` has run after a full route. A trial on P23's
global-route database stopped the same way, while the same repair after the full route and without the antenna repair in between
passed (below). P24 ended there, after 18 minutes of global routing.

Run P25
-------

P25 kept the antenna repair before the full route, as in 1.1, and added the last slew, capacitance and setup repair after it. The
global-route stage ended with setup at +0.010 ns on its own estimates (P23: -0.133 ns) and no overflow, but one upper clock net had
left met3 and met4 in the last pass::

   grt_routed: 33 upper clock nets, 85.6% on met3 and met4, 17 under 90%
   grt: 33 upper clock nets, 84.1% on met3 and met4, 17 under 90%: ... clk_node_3_9_net 50% ...

Against P23's global-route database, which P25 matches up to its full route, the only cell on ``clk_node_3_9_net`` that had moved
is its antenna diode ``ANTENNA_1926``, one row down (y from 775.20 to 772.48 um) in the pass's legalization. The clock cells were
locked, the diode was not, and the moved diode put the net into the incremental route. P25 was stopped in detailed routing, and the
diodes on clock nets are now held with the clock cells.

Run P26
-------

P26 held the diodes as well. Its last pass still took three tap nets off met3 and met4, and this time no cell on them had moved::

   grt_routed: 33 upper clock nets, 85.6% on met3 and met4, 17 under 90%
   grt: 33 upper clock nets, 80.0% on met3 and met4, 17 under 90%: ... clk_node_3_12_net 19% ... clk_node_3_9_net 47% ... clk_node_3_1_net 47% ...

No cell on them changed, so the incremental router itself took them up, around the congestion that the pass's 81 new buffers
bring, and laid them partly on met1 and met2. Why it does not keep them on their layers inside the router was not examined. These
are the same tap nets that release 1.1's ECO moved in its last pass. A trial on P23's global-route database
saved every clock net's guides before the pass and put back those of the 67 clock nets whose cells had not moved. That returned the
upper nets to the full route's 85.6%, with no pin over the slew limit on the guides and setup at +0.010 ns. P26 was stopped in
detailed routing.

Changes
-------

- Global route: after the full route that restores the upper clock nets, slew, capacitance and setup are repaired once more on the
  final guides, in an incremental pass with the clock cells and the diodes on clock nets locked. Clock nets whose cells did not move
  then get back the guides of the full route. On P23's global-route database that pass left no pin over the slew
  limit on the guides, read setup at +0.010 ns there, and moved the upper clock nets from 85.6% to 85.0% on met3 and met4. The antenna
  repair stays before the full route, at half the limit.
- Detailed route: after routing, antennas are checked on the routed wires and repaired in at most four rounds, so the database that
  the ECO reads is clean.
- ECO: it extracts with the wires copied around extraction, repairs slew, capacitance, setup (to a 0.40 ns margin) and hold (to 0.05 ns) on the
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

Candidate P27
-------------

P27 runs the flow of commit 87bb292, with ``make views`` from release 1.1's placement on 8 threads,
and judged outside ``make signoff`` with the same scripts. Its clock-tree stage runs release 1.1's script and printed the same
figures. Stage times: global routing 1,685 s, detailed routing with its antenna rounds 1,882 s, the ECO 1,133 s, GDS and views 141 s.

The global-route stage ended with no overflow and setup at +0.008 ns on its own estimates, which read the latest sink 0.51 ns later
than extraction does. Detailed routing left 248 nets over an antenna limit, and its rounds took that to one::

   clock guides: 6 nets put back to their guides before the pass
   grt: 33 upper clock nets, 85.6% on met3 and met4, 17 under 90%
   drt: round 1, 248 nets break an antenna rule
   drt: 1 nets break an antenna rule after the last round
   drt: 33 upper clock nets, 96.2% on met3 and met4, 3 under 90%: clk_root 85%, clk_node_3_12_net 89%, clk_node_3_5_net 87%

On the extracted routed database the ECO started at +0.341 ns of setup and +0.036 ns of hold on ``vclk`` at ff, and found 39 pins
over its slew margin::

   eco: 14 buffers added, 33 cells resized, 0 moved, 0 removed
   eco: 139 nets to route again, every other net keeps its wires
   eco: 1 gates sized up on nets that still break an antenna rule
   eco: 33 upper clock nets, 93.9% on met3 and met4, 8 under 90%
   eco: setup slack ss clk 0.442 ns

.. list-table:: Targets of the next release on candidate P27
   :header-rows: 1

   * - Figure
     - Target
     - P27
     - P23 (release 1.1)
   * - Setup at ss (``signoff`` slack)
     - at least +0.372 ns
     - +0.442 ns
     - +0.201 ns
   * - Hold (``signoff`` slack)
     - at least +0.044 ns
     - +0.079 ns
     - +0.054 ns
   * - ``signoff`` antenna, electrical, clocks
     - pass
     - pass
     - pass
   * - ``make clock-tree``, clk at ss, both modes
     - at most 3.5 ns, skew 0.6 ns
     - 2.890 to 3.362 ns, skew 0.471 ns
     - 2.913 to 3.387 ns, skew 0.474 ns
   * - ``make idle-power``
     - at most 15%
     - 10.31%
     - 10.09%
   * - ECO resized cells, added buffers
     - at most 146 and 64
     - 33 and 14
     - 1,465 and 645 in its last repair
   * - ECO nets routed again
     - only the changed nets
     - 139 changed nets, 398 nets with other wires
     - every signal net
   * - ECO time
     - about 25 minutes or less
     - 18.9 minutes (4 antenna rounds on one net)
     - 57 minutes
   * - Upper clock nets at 90% or more on met3 and met4
     - all 33
     - 24 (93.9% of their wire)
     - 29 (89.2%)
   * - Routed cell area without taps and fill
     - within 1% of 428,396 um²
     - 431,428 um² (+0.71%)
     - 449,310 um²
   * - ``make views-arcs``, ``make pg-netlist``, ``make abstract-route``
     - pass
     - pass
     - not run

Two targets are missed. Nine upper clock nets are under 90%: the worst, ``clk_node_3_5_net``, holds 82.7%, and ``clk_root`` 84.9%
of its 15.7 um. After detailed routing only three were under, and the ECO's detailed routing re-laid parts of held nets across the
block, not only beside its changes. 259 nets that the ECO did not change came out with other wires, because the detailed router
rips up every net in a region where the new nets leave violations. A trial that marked the clock nets do-not-touch for the ECO's
detailed routing, on P25's routed database, changed nothing (93.4% before and after the marking). Both stand in ``signoff/pending``
with their attempts.

``p27_layout.png`` is P27's final GDS drawn by ``flow/layout_image.py``.

Not done
--------

- P27 is a candidate, not a release run. Only ``signoff``'s antenna, electrical, slack and clocks checks were run on it, beside the
  project's clock-tree, idle-power, views-arcs, pg-netlist and abstract-route scripts. The release run of this flow is ``make signoff``
  from a clean clone, at the start of a session.
- Trials E6, the held-share trial after the full route, and the do-not-touch trial ran on four threads. Their figures do not repeat on
  eight.
- The global-route estimates' resistance on met1 and met2 was not fitted to extraction. Section one found no slew miss caused by it,
  and the ECO repairs the 39 pins that the routed wire leaves over the margin.
- The clock wire of the global-route estimates still uses the layer figures, so that stage's own timing reads the tree 0.5 ns late.
- The one antenna net that the detailed-route stage's four rounds leave goes through four more rounds in the ECO before its sizing
  step mends it. Running the sizing step in the detailed-route stage was not tried.
