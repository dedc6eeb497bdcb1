# Millerite-OCC: occlusion classifier, sky130hd

`occ` is the occlusion classifier of a 1080p frame-rate converter. It takes the motion estimator's stream of 8x8 blocks, three
candidate vectors each, runs a Viterbi trellis over the nine states (normal, covered or uncovered for each candidate) along every
block row, and sends one label per block to the interpolator: fetch mode, vector, confidence and column, in reverse column order. This
repository is the sky130hd implementation at 75 MHz, a second source of the IHP SG13G2 part, with about 35,000 standard cells and seven
512x32 SRAMs. The IHP netlist is synthesized from the same RTL as the reference.

![Routed layout of the release run P32 (metal layers)](runs/occ_layout.png)

**Release 1.4 on main meets every target of the specification on its release run, and is not signed off as a release: two of the
flow's own targets stay open.** The release run P32 is `make signoff` in a clone of e095a1a (`runs/p32_release.rst`), and every
figure below comes from it. Its build folder held synthesis to placement from a clean run of 1d13c61, whose inputs e095a1a does not
change, and a clean clone of e095a1a rebuilt those databases byte for byte. The full `signoff` run, run a second time on the same
files with the locked limits at hand, gives SIGNOFF PASS (29 checks: lock,
routing, DRC, LVS, antennas, timing in both modes at every corner, slew, clocks, power, the power grid and IR drop, equivalence,
crossings, the bench on RTL and netlist, coverage and mutants), and every project script passes, `make clock-tree` included (2.901 to
3.343 ns at ss, skew 0.442 ns). `signoff/pending` still holds two rows of the flow's own, each missed by three attempts: six of the
33 upper clock nets lie under 90% on met3 and met4 after the ECO, and the ECO's detailed router re-lays nets that the ECO did not
change. `signoff run --release` allows no open row, so it can't pass, and it was not run. Release 1.1 (commit 3574e2e) stays the
last release signed off, and it has the defect of design review row 59. Its flow also counted each diode as a gate (row 67), and
its layout was not checked again for that. `doc/release_notes.rst` says what 1.4 contains, what
changed from 1.3, what was checked and its known limits.

Main reads the kit's cells through a run-time copy of their abstract in which the diode's pin has no gate area (1d13c61, design
review row 67). The kit gives that pin a gate area equal to its diffusion, and check_antennas adds it to the gates of its net, so in
1.3 each diode lowered the ratio that it was meant to meet: a report measured a net of 1.3's layout at 3772 against a limit of 3130
on met3 in the GDS, while the flow and `signoff` passed it. The databases now carry the copy, so the flow's antenna repairs and `signoff`'s antenna
check count real gates only, and the layout holds 5,485 diodes. With the added diodes the global router stopped on an upper clock net
at double spacing, so those nets leave their rule off for the incremental repair passes (e095a1a).

Main changes the RTL after two reports on a core reset alone (design review, rows 59 to 64). A core reset clears the FIFO's read side
only at `vclk` edges after the output register has stopped loading, and the output register loads only from `vclk` flops, so labels
of the interrupted row can follow at the first two or three `vclk` edges after the fall. A label taken during that flush leaves at its
edge. The traceback and the FIFO's write side take the vector reset as a clear at `clk` edges, so `in_ready` never samples state that
the vector reset changes between edges. `make reset-skew`, `make reset-take` and `make reset-cones` check these rules, and each fails
on the RTL before the change.

Main also runs the flow of 87bb292 (repairs on the last global route, antenna rounds on the routed wires, an ECO that keeps every wire
it does not change, `runs/p24_repair_before_routing.rst`), with four later changes: the tree stage pairs its taps level by level by
the least sum of squared distances (248beb9), the ECO puts delay cells in front of leaves that the routed tree clocks early (00a74af),
and the two above. The ECO padded no leaf on P31 or P32. No ECO script or patch of an earlier release is left outside the flow.

You build a release from its commit: check out e095a1a (release 1.4, run P32), 248beb9 (release 1.3, run P31), 3574e2e (release 1.1,
run P23) or 3c0aa99 (release 1.0, run P12) in a clean clone and run `make signoff`. The commits after e095a1a change only documents
and run records. Release 1.0 missed one target, the core clock's insertion delay (3.839 ns at the slow corner against 3.5 ns),
because the router laid most of the clock tree's upper nets on met1 and met2. Release 1.1 kept that tree and held every clock net
above the leaves to met3 and met4, which brought the latest sink to 3.387 ns. Five other tree structures had been tried for it (runs
P7, P8, P11, P13 and P15 to P20). `runs/` records the runs.

The RTL was frozen at commit b16c6f8 (W = 14). A later change to `rtl/` needs a reason from a report, a review or a failing test, named
in its commit message. Since then, 3b53d93 and 89f4b9e changed the FIFO, the output register and the reset paths after the two reports
above. The other changes are assertions only, which leave both kits' synthesized netlists unchanged.

## Targets and results

Every figure is from the release run P32 (commit e095a1a).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C, setup | 13.333 ns | +0.307 ns | `signoff` slack |
| Hold, every mode and corner | 0 ns | +0.061 ns at ff, +0.154 ns at tt, +0.378 ns at ss | `signoff` slack |
| Vector clock at ss | 14.993 ns | +3.863 ns | the flow's extracted timing after the ECO |
| Clock insertion delay, clk at ss | at most 3.5 ns | 2.901 to 3.343 ns | `make clock-tree`, both modes |
| Clock skew, clk at ss | at most 0.6 ns | 0.442 ns | `make clock-tree`, both modes |
| Register clock-pin slew at tt | at most 150 ps | 91 ps | `signoff` clocks |
| Throughput, `cycles_per_100_blocks` | at most 200 | 200 | `signoff` bench |
| First label into the FIFO after a row's last block | at most 11 cycles | 10 cycles | `make latency` |
| Survivor costs into the next block's update | within 2 cycles | 1 cycle from write to use | `make latency` |
| Standard cells | about 35,000 | 34871 at W = 14 | `make cell-count` |
| Utilization, aspect ratio | 46%, 1.6:1 | 45.2% at placement, 1.599:1, routed cell area 435,737 um² without taps and fill | `make check-floorplan`, `signoff` figures |
| Idle power against full load | at most 15% | 10.05% (4.443 of 44.190 mW, tt) | `make idle-power` |
| Static IR drop per rail | 3% | 1.80% VPWR, 1.75% VGND | `signoff` ir |
| Detailed routing, DRC, LVS, antennas, slew | clean | clean | `signoff` |
| Core reset alone with the reset pins delayed apart | no label offered again, none mixed, interrupted labels only in the first three `vclk` edges | 1,350 resets over three seeds pass | `make reset-skew` |
| A held label taken at each `vclk` edge around a core reset | no label taken twice | 20 of 20 cases pass | `make reset-take` |
| Registers that run on through one reset | sample nothing that the other reset changes between edges, except through a synchronizer | 0 crossings in both directions | `make reset-cones` |
| Hand-off views read as a top level would | every pin agrees and is timed | 131 signal pins agree in the abstract, timing views and netlist, and the 127 besides the clocks and test controls carry a path at ss, ff and tt | `make views-link` |
| IHP reference at slow 1.08 V 125 C | 13.333 ns, hold 0 ns | setup +4.575 ns, hold +0.052 ns in both modes before layout, and every bench run passes on its netlist | `make ihp-timing`, `make ihp-netlist-bench` |

Run P32 is the RTL of 89f4b9e through the scripts of e095a1a. The `signoff` figures are recorded in `runs/signoff.csv`. The SRAM
timing and power are estimates, because the kit gives the SRAM a typical Liberty view only.

## Tools

The checks use the installed `signoff` command (1.6d on the release run P32), which this project needs and does not contain: it is the project's sign-off.
The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and the sky130A and ihp-sg13g2
PDKs under `$PDK_ROOT`.

## Use

`make ci` runs what every landing runs and is the test command: the model's self-test and case check, the four-state check, the
core reset swept across the vector clock with every reset pin delayed apart, a held label taken around a core reset, the reset-cone
check, the latency script, signoff's lock, design, bench, mutant and coverage checks on the RTL with both kits' wrappers, the flow through
placement, the floorplan and scan check, the scan-shift simulation, signoff's early checks on the placed database and on the IHP
netlist, the IHP reference synthesis with its hold repair and timing in both modes, the cell count and the bench on the IHP netlist.
It runs the flow beside the other checks, on at most 14 threads. It took 29 min 38 s in a clean clone of 00a74af beside the release
run P30, 16 minutes in a clean clone of 1f9a37c on an otherwise idle machine, and 16 min 6 s in a clean clone of e095a1a held to 7
cores beside the release run P32.

| Command | What it does |
|---|---|
| `make bench` | signoff lock, design, bench, mutants and coverage on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/occ/` |
| `make route` | clock tree, global routing with antenna repair, detailed routing and fill |
| `make gds` | the timing ECO on the routed database, the final database and the GDS |
| `make views` | hand-off views: GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode |
| `make signoff` | everything above from a clean checkout, the full `signoff` run and every project script |
| `make clock-tree`, `make idle-power`, `make latency` | the project's own checks of targets that `signoff` does not measure |
| `make xcheck` | a four-state simulation in Icarus: no output unknown after reset |
| `make reset-skew` | a core reset alone at 150 offsets across the vector clock, on a flattened netlist whose reset pins are delayed 0 to 400 ps apart |
| `make reset-take` | a held label taken at each `vclk` edge from the fall of a core reset to the sixth edge after its release, in Icarus |
| `make reset-cones` | on the flattened RTL, no register that runs on through one reset samples what the other reset changes between edges |
| `make views-link` | the hand-off views linked and timed in fresh sessions, one corner a session |
| `make views-arcs` | the clock-tree arcs of the timing views against `report_clock_latency` on the final database, one corner a session |
| `make pg-netlist` | `occ_pg.v` linked with its supply pins and compared with `occ.v` and the final database |
| `make abstract-route` | a trial top level routed to the abstract, with met5 straps onto the block's supply pins |
| `make ihp-synth`, `make ihp-timing` | the IHP reference netlist with its hold repair, and its pre-layout timing in both modes |
| `make port-counts` | both kits' instance counts into the port record |
| `make w-smooth-proof` | the proof that the W_SMOOTH reload mutant is equivalent (about 21 minutes) |

Each flow stage reads the previous stage's database and writes its own, and reruns only when the content of its inputs changes. `make
signoff` from a clean checkout took 201 minutes on 8 threads for the release run P31: synthesis 2 minutes, placement 24, the clock
tree 2, global routing 13, detailed routing 71, the ECO 21, the GDS and views 4, and the `signoff` run with the project scripts 64.
The release run P32 ran in parts on a less loaded machine (`runs/p32_release.rst`): placement 13 minutes, global routing 6,
detailed routing 24 and the ECO 10.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, memories, clocks, floorplan and its derivation, RTL freeze
- `doc/interface.rst`: ports, formats, registers, ordering and resets
- `doc/integration.rst`: what the top level provides and receives, and the hand-off views
- `doc/verification.rst`: model, cases, bench runs, project scripts, mutants and coverage
- `doc/design_review.rst`: the review cases and what covers them
- `doc/port_record.rst`: what changed from IHP SG13G2 to sky130hd, with both kits' counts
- `doc/release_notes.rst`: releases 1.4, 1.3, 1.2, 1.1 and 1.0, what each contains, what was checked and their known limits
- `runs/runs.rst`: every flow run that decided something
