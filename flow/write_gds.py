# Layout stream, sky130hd

import os
import pya

out_dir = os.environ.get("OUT_DIR", "build/occ")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A")
cell_dir = os.path.join(kit, "libs.ref/sky130_fd_sc_hd")
sram_name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Read the routed design
# LEF paths are absolute, because the reader takes relative ones from the DEF's folder.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sky130A.map")
config.lef_files = [
    os.path.abspath(os.path.join(cell_dir, "techlef/sky130_fd_sc_hd__nom.tlef")),
    os.path.abspath(os.path.join(cell_dir, "lef/sky130_fd_sc_hd.lef")),
    os.path.abspath(os.path.join(cell_dir, "lef/sky130_ef_sc_hd.lef")),
    os.path.abspath(os.path.join(out_dir, "sram", sram_name + ".lef")),
]
config.read_lef_with_def = False
config.dbu = 0.001
layout = pya.Layout()
layout.read(os.path.join(out_dir, "6_final.def"), options)
top = layout.top_cell()
print("write_gds: read %s with %d cells" % (top.name, layout.cells()))

# Empty the abstracts, then fill them from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and "_DEF_FILL" not in cell.name:
        cell.clear()
for gds in [os.path.join(cell_dir, "gds/sky130_fd_sc_hd.gds"),
            os.path.join(kit, "libs.ref/sky130_sram_macros/gds", sram_name + ".gds")]:
    layout.read(gds)
    print("write_gds: merged", os.path.basename(gds))

# Stop on any cell that has no layout
missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if missing:
    raise RuntimeError("write_gds: no layout for " + ", ".join(sorted(missing)))

# Write the top cell and what it holds
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.add_cell(top.cell_index())
path = os.path.join(out_dir, "6_final.gds")
layout.write(path, save)
print("write_gds: wrote", path)
