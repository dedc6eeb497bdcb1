# Millerite-OCC: occlusion classifier, sky130hd

`occ` is the occlusion classifier of a 1080p frame-rate converter. It takes the motion estimator's stream of 8x8 blocks, three
candidate vectors each, runs a Viterbi trellis over the nine states (normal, covered or uncovered for each candidate) along every
block row, and sends one label per block to the interpolator: fetch mode, vector, confidence and column, in reverse column order. This
repository is the sky130hd implementation at 75 MHz, a second source of the IHP SG13G2 part, with about 35,000 standard cells and seven
512x32 SRAMs. The IHP netlist is synthesized from the same RTL as the reference.

![Globally routed layout, run P4](runs/occ_layout.png)

The design is **not signed off**. The flow reaches detailed routing, but the first routed database misses the clock-tree targets and
has router violations, and no full `signoff` run has been made on it yet. The known misses are listed in `signoff/pending` with their
figures.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock at ss 1.60 V 100 C | 13.333 ns | +0.919 ns setup slack, placed, ideal clocks | P3, a61a8e2 |
| Vector clock | 14.993 ns | +3.710 ns setup slack, placed | P3, a61a8e2 |
| Throughput, `cycles_per_100_blocks` | at most 200 | 200 | bench `test=workload`, 8384146 |
| First label into the FIFO after a row's last block | at most 11 cycles | 10 cycles (RTL assertion in every run) | bench, 8384146 |
| Survivor costs into the next block's update | within 2 cycles | 2 cycles (RTL assertion) | bench, 8384146 |
| Standard cells | about 35,000 | 34,799 at W = 14 | synthesis, a61a8e2 |
| Utilization, aspect ratio | 46%, 1.6:1 | 45.8% placed, 1.601:1 | P3, a61a8e2 |
| IHP reference at slow 1.08 V 125 C | 13.333 ns | +4.575 ns, pre-layout | IHP synthesis, a61a8e2 |
| Clock skew, insertion delay of clk at ss | 0.6 ns, 3.5 ns | 2.756 ns, 4.972 to 7.728 ns: missed | P4, a61a8e2 |
| Setup and hold after global route, ss | 0 ns | setup -1.890 ns, hold -0.608 ns: missed | P4, a61a8e2 |
| Detailed routing | no violation | about 470 router violations on met4 | P4, a61a8e2 |
| Idle power against full load | at most 15% | not yet measured | |
| Static IR drop per rail | 3% | not yet measured | |

## Tools

The checks use the installed `signoff` command (1.6), which this project needs and does not contain: it is the project's sign-off.
The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and the sky130A and ihp-sg13g2
PDKs under `$PDK_ROOT`.

## Use

`make ci` runs what every landing runs and is the test command: the model's self-test and case check, signoff's lock, design, bench
and mutant checks on the RTL with both kits' wrappers, the flow through placement, the floorplan and scan check, signoff's early
checks on the placed database and on the IHP netlist, and the IHP reference synthesis with its timing. It takes about 40 minutes.

| Command | What it does |
|---|---|
| `make bench` | signoff lock, design, bench and mutants on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/occ/` |
| `make ihp-synth` | the IHP reference netlist and its pre-layout timing |
| `make early` | signoff's constraint and tap checks on the placed database |

Each flow stage reads the previous stage's database and writes its own, and reruns only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, memories, clocks, floorplan
- `doc/interface.rst`: ports, formats, registers, ordering and resets
- `doc/integration.rst`: what the top level provides and receives
- `doc/verification.rst`: model, cases, bench runs, mutants and coverage
- `doc/design_review.rst`: the review cases and what covers them
- `runs/runs.rst`: every flow run that decided something
