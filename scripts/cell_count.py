#!/usr/bin/env python3
# Cell count after synthesis

import argparse
import json
import re
import sys
from pathlib import Path

TARGET_CELLS = 35000
TOLERANCE = 0.05


def fail(message):
    print(f"cell_count: FAIL, {message}")
    sys.exit(1)


def top_section(path, top):
    """Lines of the report's first section for the top module."""
    if not path.is_file():
        fail(f"no report at {path}")
    lines = path.read_text().splitlines()
    heading = f"=== {top} ==="
    if heading not in [line.strip() for line in lines]:
        fail(f"{path} has no section for {top}")
    start = [line.strip() for line in lines].index(heading) + 1
    section = []
    for line in lines[start:]:
        if line.strip().startswith("==="):
            break
        section.append(line)
    return section


def count_cells(path, top, macros):
    """Total cells and macro instances of the flat top module."""
    total = None
    macro_count = 0
    for line in top_section(path, top):
        match = re.match(r"^\s*(\d+)\s+(?:\S+\s+)?cells$", line) or re.match(r"^\s*Number of cells:\s+(\d+)", line)
        if match and total is None:
            total = int(match.group(1))
            continue
        match = re.match(r"^\s*(\d+)\s+(?:\S+\s+)?(\S+)$", line)
        if match and match.group(2) in macros:
            macro_count += int(match.group(1))
    if total is None:
        fail(f"{path} gives no cell count")
    return total, macro_count


def unit_table(path):
    """Rows of unit, module, cells and area from the design hierarchy section."""
    if not path.is_file():
        fail(f"no report at {path}")
    lines = path.read_text().splitlines()
    rows = []
    in_hierarchy = False
    for line in lines:
        if line.strip() == "=== design hierarchy ===":
            in_hierarchy = True
            continue
        if not in_hierarchy:
            continue
        match = re.match(r"^\s*(\d+)\s+(\S+)\s+(\S+)$", line)
        if match:
            count, area, name = match.groups()
            module, _, instance = name.partition("$")
            rows.append((instance.split(".")[-1] if instance else name, module, int(count), float(area)))
        elif rows and not line.strip():
            break
    if not rows:
        fail(f"{path} has no design hierarchy")
    return rows


parser = argparse.ArgumentParser(description="Cell counts of both kits against the specification's size")
parser.add_argument("--sky130", default="build/occ", help="sky130 synthesis folder")
parser.add_argument("--ihp", default="build/occ_ihp", help="IHP synthesis folder")
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "designs/occ.json").read_text())
ihp_design = json.loads((root / "designs/occ_ihp.json").read_text())
sky130_dir = root / arguments.sky130
ihp_dir = root / arguments.ihp

# Survivor width that sets the size
package = (root / "rtl/occ_pkg.sv").read_text()
width = re.search(r"SURVIVOR_WIDTH\s*=\s*(\d+)", package)
print(f"cell_count: SURVIVOR_WIDTH = {width.group(1) if width else 'not found'}")

# Per-unit table, sky130
rows = unit_table(sky130_dir / "1_synth_modules.rpt")
top_row = rows[0]
print(f"cell_count: sky130 units from {arguments.sky130}/1_synth_modules.rpt, before flattening")
print(f"  {'unit':<14} {'module':<16} {'cells':>7} {'area um2':>10} {'share':>6}")
for unit, module, cells, area in rows:
    print(f"  {unit:<14} {module:<16} {cells:>7} {area:>10.0f} {100.0 * cells / top_row[2]:>5.1f}%")

# Flat counts of both kits
sky130_total, sky130_macros = count_cells(sky130_dir / "1_synth_stat.rpt", design["top"], set(design["macros"]))
ihp_total, ihp_macros = count_cells(ihp_dir / "1_synth_stat.rpt", ihp_design["top"], set(ihp_design["macros"]))
sky130_cells = sky130_total - sky130_macros
ihp_cells = ihp_total - ihp_macros
print(f"cell_count: sky130hd, {sky130_cells} standard cells and {sky130_macros} SRAMs after flattening")
print(f"cell_count: ihp-sg13g2, {ihp_cells} standard cells and {ihp_macros} SRAMs after flattening")
print(f"cell_count: IHP over sky130, {ihp_cells / sky130_cells:.3f}")

# Judge the sky130 count
low = round(TARGET_CELLS * (1 - TOLERANCE))
high = round(TARGET_CELLS * (1 + TOLERANCE))
deviation = 100.0 * (sky130_cells - TARGET_CELLS) / TARGET_CELLS
if sky130_macros != 7 or ihp_macros != 7:
    fail(f"expected 7 SRAMs in each kit, found {sky130_macros} (sky130) and {ihp_macros} (IHP)")
if not low <= sky130_cells <= high:
    fail(f"{sky130_cells} sky130 cells, {deviation:+.1f}% from {TARGET_CELLS}, outside {low} to {high}")
print(f"cell_count: PASS, {sky130_cells} sky130 cells, {deviation:+.1f}% from {TARGET_CELLS} (window {low} to {high})")
