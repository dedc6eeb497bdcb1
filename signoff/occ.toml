# Occlusion classifier, sky130hd
# The feed points are where the top level's met5 straps are assumed to cross
# the block's met4 straps (make supply-sources writes them).
include = ["signoff/occ.limits.toml", "signoff/occ_supply.toml"]
design = "designs/occ.json"

[files]
synth = "build/occ/1_synth.v"
odb = "build/occ/6_final.odb"
gds = "build/occ/6_final.gds"

# The flow's copy of the kit abstract has openings in the ring walls for the
# supply stubs and antenna gate areas on the inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/occ/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_shift.sdc"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_label_fifo.write_gray"]
stages = 3
reason = "Gray-coded write pointer into a three-stage synchronizer of the vector clock, one stage more than the core reset's flush request takes"

[[crossing]]
scheme = "synchroniser"
from = ["u_label_fifo.read_gray", "u_label_fifo.read_count[4]"]
reason = "Gray-coded read pointer into a two-stage synchronizer of the core clock; synthesis merges the Gray pointer's top bit with the equal top bit of the binary read count, so read_count[4] is the source of that bit"

[[crossing]]
scheme = "qualified"
from = ["u_label_fifo.storage"]
reason = "FIFO words, read on the vector clock only after the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "vrst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "vrst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pins reach the flops directly and are held inactive while the chains shift"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "test controls, held constant in each mode by case analysis"

[[timing.macro_pin]]
name = ["*.u_macro/din0*", "*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/csb0", "*.u_macro/csb1", "*.u_macro/web0", "*.u_macro/wmask0*", "*.u_macro/clk0", "*.u_macro/clk1"]
reason = "the SRAM view limits its input slew to 40 ps, which no sky130hd cell meets at the slow corner; these pins are held to the SDC's 0.75 ns, and the SRAM timing is an estimate from its typical view"

[[extra_bench]]
top = "occ_booth_tb"
files = ["tb/occ_booth_tb.sv"]
plusargs = [""]

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
