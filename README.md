# Millerite-OCC: occlusion classifier, sky130hd

`occ` is the occlusion classifier of a 1080p frame-rate converter. It takes the motion estimator's stream of 8x8 blocks, three
candidate vectors each, runs a Viterbi trellis over the nine states (normal, covered or uncovered for each candidate) along every
block row, and sends one label per block to the interpolator: fetch mode, vector, confidence and column, in reverse column order. This
repository is the sky130hd implementation at 75 MHz, a second source of the IHP SG13G2 part, with about 35,000 standard cells and seven
512x32 SRAMs. The IHP netlist is synthesized from the same RTL as the reference.

![Routed layout of the release run P23 (metal layers)](runs/occ_layout.png)

**Release 1.1 is commit 3574e2e, and the block is signed off.** Its release run, P23, is `make signoff` from a clean clone of that
commit with an empty build folder (`runs/p23_release.rst`), and every figure below comes from it. The full `signoff` run gives SIGNOFF
PASS (29 checks: lock, routing, DRC, LVS, antennas, timing in both modes at every corner, slew, clocks, power, the power grid and IR
drop, equivalence, crossings, the bench on RTL and netlist, coverage and mutants), and every project script of that commit passes. `signoff run
--release` on the same database, with nothing open at that commit, also gives SIGNOFF PASS. The flow, scripts, constraints and RTL of 3574e2e are
those of dbf510b. The commits between them change only documents and run records. `doc/release_notes.rst` says what 1.1 contains, what
changed from 1.0, what was checked and its known limits.

The flow on main is the candidate for release 1.2 and has no release run yet. It repairs slew, capacitance and setup on the last
global route, repairs antennas on the routed wires in the detailed-route stage, and runs an ECO that keeps every wire it does not
change (`runs/p24_repair_before_routing.rst`). Its candidate run P27 gave setup +0.442 ns, hold +0.079 ns, an ECO of 33 resized cells
and 14 buffers in 19 minutes, and a routed cell area of 431,428 um², and `make clock-tree`, `make idle-power` and `signoff`'s
antenna, electrical, slack and clocks checks passed on it. Two of its targets are missed and stand in `signoff/pending`: nine of the
33 upper clock nets lie under 90% on met3 and met4, and the ECO's detailed router re-lays 259 nets that the ECO did not change. The
release run of this flow is `make signoff` from a clean clone. Until it passes, release 1.1 is what is signed off, and you build it
from its commit: check out 3574e2e in a clean clone and run `make signoff`.

Release 1.0 (commit 3c0aa99, release run P12) missed one target, the core clock's insertion delay (3.839 ns at the slow corner against
3.5 ns), because the router laid most of the clock tree's upper nets on met1 and met2. Release 1.1 keeps that tree and holds every
clock net above the leaves to met3 and met4, which brings the latest sink to 3.387 ns. Five other tree structures had been tried
for it (runs P7, P8, P11, P13 and P15 to P20). `runs/` records the runs.

You still build release 1.0 from its commit: check out 3c0aa99 in a clean clone and run `make signoff`. That run rebuilt P9's layout
byte for byte as P12 (`runs/p12_release.rst`).

The RTL is frozen at commit b16c6f8 (W = 14). A later change to `rtl/` needs a reason from a report, a review or a failing test, named
in its commit message. The changes since then are assertions only, and both kits' synthesized netlists are unchanged by them.

## Targets and results

Every figure is from the release run P23 (commit 3574e2e).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C, setup | 13.333 ns | +0.201 ns | `signoff` slack |
| Hold, every mode and corner | 0 ns | +0.054 ns at ff, +0.159 ns at tt, +0.402 ns at ss | `signoff` slack |
| Vector clock at ss | 14.993 ns | +3.312 ns | the flow's extracted timing after the ECO |
| Clock insertion delay, clk at ss | at most 3.5 ns | 2.913 to 3.387 ns | `make clock-tree`, both modes |
| Clock skew, clk at ss | at most 0.6 ns | 0.474 ns | `make clock-tree`, both modes |
| Register clock-pin slew at tt | at most 150 ps | 90 ps | `signoff` clocks |
| Throughput, `cycles_per_100_blocks` | at most 200 | 200 | `signoff` bench |
| First label into the FIFO after a row's last block | at most 11 cycles | 10 cycles | `make latency` |
| Survivor costs into the next block's update | within 2 cycles | 1 cycle from write to use | `make latency` |
| Standard cells | about 35,000 | 34,727 at W = 14 | `make cell-count` |
| Utilization, aspect ratio | 46%, 1.6:1 | 45.2% at placement, 1.599:1, routed cell area 449,310 um² without taps and fill | `make check-floorplan`, `signoff` figures |
| Idle power against full load | at most 15% | 10.09% (4.584 of 45.453 mW, tt) | `make idle-power` |
| Static IR drop per rail | 3% | 1.80% VPWR, 1.70% VGND | `signoff` ir |
| Detailed routing, DRC, LVS, antennas, slew | clean | clean | `signoff` |
| Hand-off views read as a top level would | every pin agrees and is timed | 131 signal pins agree in the abstract, timing views and netlist, and the 127 besides the clocks and test controls carry a path at ss, ff and tt | `make views-link` |
| IHP reference at slow 1.08 V 125 C | 13.333 ns, hold 0 ns | setup +4.575 ns, hold +0.052 ns in both modes before layout, and every bench run passes on its netlist | `make ihp-timing`, `make ihp-netlist-bench` |

Run P23 is the RTL of b16c6f8 through the scripts of dbf510b. Its placement is byte for byte release 1.0's, its global-route and routed
databases before the ECO are byte for byte those of the candidate P21, and its final DEF, as `signoff` exports it, is byte for byte
that of P22, the release run of dbf510b that ended with its session before its verdict. The `signoff` figures are recorded in
`runs/signoff.csv`. The SRAM timing and power are estimates, because the kit gives the SRAM a typical Liberty view only.

## Tools

The checks use the installed `signoff` command (1.6), which this project needs and does not contain: it is the project's sign-off.
The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and the sky130A and ihp-sg13g2
PDKs under `$PDK_ROOT`.

## Use

`make ci` runs what every landing runs and is the test command: the model's self-test and case check, the four-state check, the
latency script, signoff's lock, design, bench, mutant and coverage checks on the RTL with both kits' wrappers, the flow through
placement, the floorplan and scan check, the scan-shift simulation, signoff's early checks on the placed database and on the IHP
netlist, the IHP reference synthesis with its hold repair and timing in both modes, the cell count and the bench on the IHP netlist.
It runs the flow beside the other checks, on at most 14 threads. It took 13.5 minutes in a clean clone of dbf510b beside the release
run P22, 16 minutes in a clean clone of 1f9a37c and 12.5 minutes in a clean clone of d9e2765, each on an otherwise idle machine.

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
| `make views-arcs` | the clock-tree arcs of the timing views against `report_clock_latency` on the final database, one corner a session |
| `make pg-netlist` | `occ_pg.v` linked with its supply pins and compared with `occ.v` and the final database |
| `make abstract-route` | a trial top level routed to the abstract, with met5 straps onto the block's supply pins |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist with its hold repair, and its pre-layout timing in both modes |
| `make port-counts` | both kits' instance counts into the port record |
| `make w-smooth-proof` | the proof that the W_SMOOTH reload mutant is equivalent (about 21 minutes) |

Each flow stage reads the previous stage's database and writes its own, and reruns only when the content of its inputs changes. `make
signoff` from a clean checkout took 155 minutes on 8 threads for the release run P23: synthesis 1 minute, placement 13, the clock tree
1, global routing 29, detailed routing 18, the ECO 57, the GDS and views 3, and the `signoff` run with the project scripts 32.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, memories, clocks, floorplan and its derivation, RTL freeze
- `doc/interface.rst`: ports, formats, registers, ordering and resets
- `doc/integration.rst`: what the top level provides and receives, and the hand-off views
- `doc/verification.rst`: model, cases, bench runs, project scripts, mutants and coverage
- `doc/design_review.rst`: the review cases and what covers them
- `doc/port_record.rst`: what changed from IHP SG13G2 to sky130hd, with both kits' counts
- `doc/release_notes.rst`: releases 1.1 and 1.0, what each contains, what was checked and their known limits
- `runs/runs.rst`: every flow run that decided something
