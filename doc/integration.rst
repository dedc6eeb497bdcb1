Integration notes
=================

The block ``occ`` is one flat hardened level with seven SRAM macros inside. You place it as a hard macro and connect its ports, its
clocks and its met4 supply straps. This document lists what the top level must provide and what it receives.

Views
-----

The hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode) come from the routed database.
The flow reaches detailed routing (``make route``) and streams the GDS (``make gds``), but the first routed database still has router
violations and missed clock targets, and the target that writes the remaining views is not built yet. Until then the block is not
ready for integration, and no view in this repository is signed off.

When the views are written, each Liberty view comes from a session of its own with only that corner loaded, so that the fast view
carries fast clock-to-output delays. The SRAM timing inside the views comes from the macro's typical Liberty with a 10% derate, so
every figure that depends on it is an estimate.

Pins and clocks
---------------

The input stream, ``clk`` and ``rst_n`` are on the west edge, the label stream, ``vclk`` and ``vrst_n`` on the east edge, and the
test pins on the south edge. Every pin is on met2 or met3. The port timing budgets are those of the specification's limits: the input
stream has 6.8 ns of input delay and ``in_ready`` 6.0 ns of output delay on ``clk``; ``lbl_ready`` has 6.0 ns of input delay and the
label outputs 5.3 ns of output delay on ``vclk``. Budgets count from the mean clock arrival at the block's registers.

``clk`` and ``vclk`` are asynchronous. Do not time them together: the block bounds its own crossing with maximum-delay constraints.
Drive ``scan_en`` and ``scan_mode`` low in functional operation. In shift mode both clocks run at 20 MHz.

Resets
------

``rst_n`` and ``vrst_n`` may be asserted at any time and must be held low for at least 60 ns. Each is released inside the block by a
two-stage synchronizer, so you need not release them on a clock edge. The interface document describes what each reset does alone.

Power
-----

The supply pins are the met4 straps of nets ``VPWR`` and ``VGND``, at the pitch that the power-grid stage prints. Join them with met5
straps of the top level that cross every block strap. The block's static IR-drop limit of 3% per rail is its own share, measured from
its met4 pins, with 8 mW assumed for each SRAM. The drop of the top's met5 grid and bumps adds to it, so budget the top's grid for the
rest of the chip's allowance.

Routing inside the block uses met1 to met4, so met5 above the block is free for the top's grid and routing.
