# Millerite-OCC: occlusion classifier, sky130hd

`occ` is the occlusion classifier of a 1080p frame-rate converter. It takes the motion estimator's stream of 8x8 blocks, three
candidate vectors each, runs a Viterbi trellis over the nine states (normal, covered or uncovered for each candidate) along every
block row, and sends one label per block to the interpolator: fetch mode, vector, confidence and column, in reverse column order. This
repository is the sky130hd implementation at 75 MHz, a second source of the IHP SG13G2 part, with about 35,000 standard cells and seven
512x32 SRAMs. The IHP netlist is synthesized from the same RTL as the reference.

![Routed layout of the release run P12 (metal layers)](runs/occ_layout.png)

**Release 1.0 is commit 3c0aa99.** Its release run, P12, is `make signoff` from a clean clone of that commit with an empty build
folder (`runs/p12_release.rst`), and every figure below comes from it. `doc/release_notes.rst` says what 1.0 contains, what was checked
and its known limits.

**The block is not signed off.** The full `signoff` run on the release run's GDS gives SIGNOFF PASS (29 checks: lock, routing, DRC,
LVS, antennas, timing in both modes at every corner, slew, clocks, power, the power grid and IR drop, equivalence, crossings, the bench
on RTL and netlist, coverage and mutants), and every project script passes but one: the core clock's insertion delay is 3.839 ns at
the slow corner against 3.5 ns. Six clock-tree structures have been tried for it (runs P7, P8, P9, P11, P13 and P15 to P20), and it
stands in `signoff/pending` with its figure. The tree built on distance from the `clk` pin met the insertion delay on its routed
layouts (2.955 ns on P13, 3.177 ns on P20), but P13 took idle power to 15.21% against 15%, and P20, built on clock wire figures fitted
to extraction, with gates moved up to their taps and an ECO that routes only what it changes, met idle power but missed the skew
(0.676 ns against 0.6 ns) (`runs/p13_distance_tree.rst`, `runs/p15_routed_estimate.rst`).

The flow on main (commit dbf510b and later) is a candidate for release 1.1. It keeps release 1.0's tree and holds every clock net
above the leaves to met3 and met4, and its ECO was changed to suit (`runs/p21_held_tree.rst`). Its candidate run P21 met the
insertion delay at 2.913 to 3.387 ns at ss with 0.474 ns of skew, idle power at 10.09%, and signoff's electrical, slack and clock
checks, with setup +0.201 ns and hold +0.054 ns. It left one antenna net, which the ECO's last step now mends. The release run P22,
`make signoff` from a clean clone of dbf510b, had not finished when this was written, so release 1.1 is not made and the table below
stays release 1.0's. `runs/` records the runs.

The RTL is frozen at commit b16c6f8 (W = 14). A later change to `rtl/` needs a reason from a report, a review or a failing test, named
in its commit message. The changes since then are assertions only, and both kits' synthesized netlists are unchanged by them.

## Targets and results

Every figure is from the release run P12 (commit 3c0aa99) unless the row says otherwise.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C, setup | 13.333 ns | +0.372 ns | `signoff` slack |
| Hold, every mode and corner | 0 ns | +0.044 ns at ff, +0.128 ns at tt, +0.365 ns at ss | `signoff` slack |
| Vector clock at ss | 14.993 ns | +3.433 ns | the flow's extracted timing after the ECO |
| Clock insertion delay, clk at ss | at most 3.5 ns | 3.410 to 3.839 ns: missed | `make clock-tree`, both modes |
| Clock skew, clk at ss | at most 0.6 ns | 0.429 ns | `make clock-tree`, both modes |
| Register clock-pin slew at tt | at most 150 ps | 90 ps | `signoff` clocks |
| Throughput, `cycles_per_100_blocks` | at most 200 | 200 | `signoff` bench |
| First label into the FIFO after a row's last block | at most 11 cycles | 10 cycles | `make latency` |
| Survivor costs into the next block's update | within 2 cycles | 1 cycle from write to use | `make latency` |
| Standard cells | about 35,000 | 34,727 at W = 14 | `make cell-count` |
| Utilization, aspect ratio | 46%, 1.6:1 | 45.2% at placement, 1.599:1, routed cell area 428,396 um² without taps and fill | `make check-floorplan`, `signoff` figures |
| Idle power against full load | at most 15% | 10.11% (4.539 of 44.914 mW, tt) | `make idle-power` |
| Static IR drop per rail | 3% | 1.80% VPWR, 1.70% VGND | `signoff` ir |
| Detailed routing, DRC, LVS, antennas, slew | clean | clean | `signoff` |
| Hand-off views read as a top level would | every pin agrees and is timed | 131 signal pins agree in the abstract, timing views and netlist, and the 127 besides the clocks and test controls carry a path at ss, ff and tt | `make views-link` |
| IHP reference at slow 1.08 V 125 C | 13.333 ns, hold 0 ns | setup +4.575 ns, hold +0.052 ns in both modes before layout, and every bench run passes on its netlist | `make ihp-timing`, `make ihp-netlist-bench` |

Run P12 is the RTL of b16c6f8 through the scripts of 3c0aa99. Its layout is byte for byte that of runs P9 and P10, which the same
scripts built incrementally and from a clean checkout of 6161a9f. The `signoff` figures are recorded in `runs/signoff.csv`. The SRAM
timing and power are estimates, because the kit gives the SRAM a typical Liberty view only.

## Tools

The checks use the installed `signoff` command (1.6), which this project needs and does not contain: it is the project's sign-off.
The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and the sky130A and ihp-sg13g2
PDKs under `$PDK_ROOT`.

## Use

`make ci` runs what every landing runs and is the test command: the model's self-test and case check, the four-state check, the
latency script, signoff's lock, design, bench, mutant and coverage checks on the RTL with both kits' wrappers, the flow through
placement, the floorplan and scan check, the scan-shift simulation, signoff's early checks on the placed database and on the IHP
netlist, the IHP reference synthesis with its hold repair and timing in both modes, the cell count and the bench on the IHP netlist.
It runs the flow beside the other checks, on at most 14 threads. It took 16 minutes in a clean clone of 3c0aa99 beside the release run,
and 12.5 minutes in a clean clone of d9e2765 on an otherwise idle machine.

| Command | What it does |
|---|---|
| `make bench` | signoff lock, design, bench, mutants and coverage on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/occ/` |
| `make route` | clock tree, global routing with antenna repair, detailed routing and fill |
| `make gds` | the timing ECO on the routed database, the final database and the GDS |
| `make views` | hand-off views: GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode |
| `make signoff` | everything above from a clean checkout, the full `signoff` run and every project script |
| `make clock-tree`, `make idle-power`, `make latency` | the project's own checks of targets that `signoff` does not measure |
| `make views-link` | the hand-off views linked and timed in fresh sessions, one corner a session |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist with its hold repair, and its pre-layout timing in both modes |
| `make port-counts` | both kits' instance counts into the port record |
| `make w-smooth-proof` | the proof that the W_SMOOTH reload mutant is equivalent (about 21 minutes) |

Each flow stage reads the previous stage's database and writes its own, and reruns only when the content of its inputs changes. `make
signoff` from a clean checkout took 99 minutes on 8 threads for the release run P12: synthesis 1 minute, placement 10, the clock tree 1,
global routing 11, detailed routing 20, the ECO 25, the GDS and views 3, and the `signoff` run with the project scripts 29.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, memories, clocks, floorplan and its derivation, RTL freeze
- `doc/interface.rst`: ports, formats, registers, ordering and resets
- `doc/integration.rst`: what the top level provides and receives, and the hand-off views
- `doc/verification.rst`: model, cases, bench runs, project scripts, mutants and coverage
- `doc/design_review.rst`: the review cases and what covers them
- `doc/port_record.rst`: what changed from IHP SG13G2 to sky130hd, with both kits' counts
- `doc/release_notes.rst`: release 1.0, what it contains, what was checked and its known limits
- `runs/runs.rst`: every flow run that decided something
