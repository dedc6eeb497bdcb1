#!/usr/bin/env python3
"""Kit views for the flow, sky130"""
# Writes run-time copies of the kit's cell abstract and of the SRAM's abstract
# and Liberty into the build folder.

import os
import re
import sys

NAME = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
CELLS = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")

# Gate area for an input pin that the kit's abstract gives none, in um2
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"

# Openings in the met4 walls, in the macro's own frame (x1, y1, x2, y2)
# Each one lets a met4 stub from the block reach a ring stripe through the
# bottom edge, with 1.2 um to spare beside the stub. The walls hold no metal
# in the GDS there, and the openings keep clear of the met4 straps that the
# kit's layout drops onto the vccd1 stripe from 6.12 um up.
OPENINGS = [
    (13.2, 0.0, 17.2, 7.5),       # onto the vccd1 met3 stripe
    (650.76, 0.0, 654.76, 7.5),   # onto the vccd1 met3 stripe
    (35.97, 0.0, 39.97, 4.1),     # onto the vssd1 met3 stripe
    (627.99, 0.0, 631.99, 4.1),   # onto the vssd1 met3 stripe
]


def cut(rect, hole):
    """Return the parts of rect outside hole."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if y1 < hy1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    middle_y1, middle_y2 = max(y1, hy1), min(y2, hy2)
    if x1 < hx1:
        parts.append((x1, middle_y1, hx1, middle_y2))
    if hx2 < x2:
        parts.append((hx2, middle_y1, x2, middle_y2))
    return parts


def gate_areas(lines):
    """Return the abstract with a gate area on every input pin, diodes aside.

    An input pin without ANTENNAGATEAREA gets GATE_AREA after its DIRECTION
    line, so that check_antennas and repair_antennas judge the nets into it.
    A diode's pin loses its gate area and keeps its diffusion area: a diode
    has no gate, and check_antennas adds a pin's gate area to the gates that
    the pin's net must protect, so that each diode would lower the ratio that
    it is meant to meet.
    """
    result = []
    macro = None
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = {"lines": [], "input": False, "gate": False}
        if pin is None:
            result.append(line)
            continue
        pin["lines"].append(line)
        if words[:2] == ["DIRECTION", "INPUT"]:
            pin["input"] = True
        if words[:1] == ["ANTENNAGATEAREA"]:
            pin["gate"] = True
        if words[:1] == ["END"] and len(words) == 2 and pin["lines"][0].split()[1:2] == words[1:2]:
            is_diode = "__diode_" in macro
            for pin_line in pin["lines"]:
                pin_words = pin_line.split()
                if is_diode and pin_words[:1] == ["ANTENNAGATEAREA"]:
                    continue
                result.append(pin_line)
                if pin["input"] and not pin["gate"] and not is_diode and pin_words[:1] == ["DIRECTION"]:
                    result.append(pin_line[:len(pin_line) - len(pin_line.lstrip())] + GATE_AREA)
            pin = None
    if pin is not None:
        raise SystemExit("kit_views: a PIN block has no END")
    return result


def write_lef(out_dir):
    lines = open(os.path.join(KIT, "lef", NAME + ".lef")).read().splitlines()
    result = []
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs and len(words) == 1:
            in_obs = False
        if words[:1] == ["LAYER"]:
            layer = words[1]
        # Open the walls
        if in_obs and layer == "met4" and words[:1] == ["RECT"]:
            rects = [tuple(float(value) for value in words[1:5])]
            for hole in OPENINGS:
                rects = [part for rect in rects for part in cut(rect, hole)]
            for rect in rects:
                result.append("      RECT  %.3f %.3f %.3f %.3f ;" % rect)
            continue
        result.append(line)
    path = os.path.join(out_dir, "sram", NAME + ".lef")
    with open(path, "w") as handle:
        handle.write("\n".join(gate_areas(result)) + "\n")
    print("kit_views: wrote", path)


def write_cell_lef(out_dir):
    lines = open(CELLS).read().splitlines()
    path = os.path.join(out_dir, "cells", os.path.basename(CELLS))
    with open(path, "w") as handle:
        handle.write("\n".join(gate_areas(lines)) + "\n")
    print("kit_views: wrote", path)


def write_lib(out_dir):
    text = open(os.path.join(KIT, "lib", NAME + "_TT_1p8V_25C.lib")).read()
    # Drop the 40 ps input slew limit, which stops repair at the slow corner
    text = re.sub(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    text = re.sub(r"default_max_transition\s*:\s*[0-9.]+\s*;", "default_max_transition : 0.75 ;", text)
    path = os.path.join(out_dir, "sram", NAME + "_TT_1p8V_25C.lib")
    with open(path, "w") as handle:
        handle.write(text)
    print("kit_views: wrote", path)


if __name__ == "__main__":
    out_dir = sys.argv[1]
    for folder in ("sram", "cells"):
        os.makedirs(os.path.join(out_dir, folder), exist_ok=True)
    write_lef(out_dir)
    write_lib(out_dir)
    write_cell_lef(out_dir)
