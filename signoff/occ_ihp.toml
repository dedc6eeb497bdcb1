# Occlusion classifier, IHP SG13G2 reference netlist
include = "signoff/occ_ihp.limits.toml"
design = "designs/occ_ihp.json"

# The reference netlist is the synthesized one after hold repair. The early run
# takes the synthesized netlist from its command line instead.
[files]
synth = "build/occ_ihp/2_hold.v"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/occ_ihp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_ihp_shift.sdc"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the reference netlist is not laid out, so its scan ports stay unconnected as in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_label_fifo.write_gray"]
stages = 3
reason = "Gray-coded write pointer into a three-stage synchronizer of the vector clock, one stage more than the core reset's flush request takes"

[[crossing]]
scheme = "synchroniser"
from = ["u_label_fifo.read_gray"]
reason = "Gray-coded read pointer into a two-stage synchronizer of the core clock"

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
