P11: 32 taps and one line inverter, from a clean checkout
=========================================================

P11 is the fourth clock-tree structure tried for the core clock's insertion delay. It keeps the netlist of b16c6f8, the floorplan and
the placement of P9, and changes two numbers of the tree stage (``flow/cts.tcl``): five tree levels instead of four, so 32 taps, and
one line inverter instead of two (commit a57af3b). It was started as ``make signoff`` from a clean clone with an empty build folder,
and stopped in detailed routing after global routing had read it slower than P9's tree. Commit 435c70b takes the change back.

Why
---

On P9 every register lies nine cells behind the ``clk`` pin, and the latest path at the tree stage ran through the port buffer (0.35
ns), the two line inverters (0.29 and 0.55 ns), three tree nodes (0.34, 0.46 and 0.39 ns), a tap with 27 gate copies on 800 um
(0.59 ns), a gate copy (0.71 ns) and its leaf (0.32 ns), at ss with the 5% late derate. Two stages stand out: the tap, whose long net
gives the copies behind it a slow edge, and the copy, whose delay at ss grows with that edge (the kit's sdlclkp_4 takes 0.42 ns
into 24 fF with a 0.22 ns input edge and 0.57 ns with a 0.63 ns edge). A clkinv_16 has little delay of its own (0.03 to 0.12 ns into
2 to 11 fF at ss), so a stage costs mostly the edge that its load gives, and a further inverter on the line costs more than the load
that it takes off the one before it.

Trials at the tree stage
------------------------

Each trial ran the tree stage of the flow with one change on P9's placement (``build/occ/4_5_place.odb`` of P9) and stopped after the
skew padding. The figure is the latest core-clock sink at ss on estimated wires with the late derate, as the stage prints it. The trial
copy of the stage took its settings from the environment and was not committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps
     - Line
     - Latest sink (ns)
     - Gate copies
   * - P9 as built
     - 16
     - two inverters, evenly spaced
     - 4.006
     - 239
   * - fewer line stages
     - 16
     - none: the port buffer drives the line
     - 3.964
     - 239
   * - **P11**
     - **32**
     - **one inverter at the port**
     - **3.703**
     - **218**
   * - one inverter, midway
     - 32
     - one inverter halfway to the hub
     - 3.752
     - 218
   * - one inverter at the hub
     - 32
     - one inverter at the hub
     - 4.001
     - 218
   * - three inverters
     - 32
     - three, evenly spaced
     - 3.964
     - 218
   * - no port buffer
     - 32
     - one inverter at the pin, the port buffer removed
     - 3.735
     - 218
   * - 8 taps
     - 8
     - one inverter at the port
     - 3.893
     - 234
   * - 64 taps
     - 64
     - none: the port buffer drives the line
     - 4.020
     - 211

Without the port buffer the board's ``buf_2`` drives the inverter's 38 fF input, which costs more than the buffer. Two further trials on
the 32-tap tree let a gate copy drive its registers without a leaf where the group was small (at most 12 or 16 registers within 60 to
150 um): the latest sink stayed at 3.703 ns, because the latest groups, the read capture registers of ``u_dc0``, lie in a row along the
SRAM's pins that is too long for a copy to drive within the clock-slew limit at tt (an sdlclkp_4 reaches 150 ps at about 48 fF).

On the 32-tap tree the latest path runs through the port buffer (0.28 ns after the pin's 0.07 ns), the line inverter (0.44 ns into
0.53 pF), five tree nodes (0.57, 0.38, 0.31, 0.37 and 0.32 ns, the last being the tap with four copies), a gate copy (0.49 ns) and its
leaf (0.30 ns). The worst clock-pin slew at tt was 96 ps at the tree stage.

After placement, tree and global routing
----------------------------------------

Placement came out the same as P9's, and the tree stage of the run gave what the trial gave: sinks at 3.263 to 3.703 ns after
padding, setup +0.458 ns at ss and hold +0.045 ns at ff after the stage's repair (P9: +0.571 and +0.023 ns).

Global routing read the tree 0.7 ns slower: the stage's report gave the core clock's latency at ss as 3.030 to 4.378 ns (P9 at the same
stage, in the clean run of its scripts: 3.145 to 3.880 ns), and hold at ff -0.474 ns before the ECO. On the latest path the first tree
node's stage, which includes the wire from the line inverter, took 1.45 ns instead of 0.57 ns. The global router had laid the upper
tree on met1 and met2: the line's net had 1,889 um of met1 and 944 um of met2 guides. The tree stage estimates clock wires as met3
(0.17 ohm/um in ``flow/setup.tcl``, against 0.99 on met1 and met2), so a single line net of 2.8 mm, which P9 splits between two
inverters, lost the most. P9's routed database has its upper tree there too: 1,005 um of met1 and 393 um of met2 on the first line
net.

Two more global routes of the tree stage's databases, with the clock nets that drive no register held to met3 and met4
(``set_routing_layers -clock met3-met4``, a range that the router applies to such nets only), without the stage's repair. The guides of
the line and node nets then lay on met3 and met4:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock layers
     - Latency of clk at ss at global route (ns)
   * - P9 (16 taps, two line inverters)
     - met1 to met4 (the flow)
     - 3.145 to 3.880
   * - P9
     - met3 and met4
     - 3.131 to 3.867
   * - P11 (32 taps, one line inverter)
     - met1 to met4 (the flow)
     - 3.030 to 4.378
   * - P11
     - met3 and met4
     - 2.991 to 3.925

On met3 and met4 the line inverter of the 32-tap tree drives 0.62 pF, not the 0.53 pF of the tree stage's estimate, and the first
node's stage takes 0.76 ns with a 0.66 ns edge at its input. The 32-tap tree therefore gains nothing over P9's once routed, and the
layer setting moves P9's tree by 13 ps, so neither went further. The run was stopped in detailed routing, and the flow keeps P9's
tree and layer settings. The insertion delay stays in ``signoff/pending`` after four structures.
