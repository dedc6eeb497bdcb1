#!/usr/bin/env bash
# Hand-off views linked and timed in fresh sessions

set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/occ}
views_dir=${VIEWS_DIR:-$out_dir/views}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "views_link: FAIL, $1"
  exit 1
}

for view in occ.v occ.lef occ_ss.lib occ_ff.lib occ_tt.lib; do
  [ -s "$views_dir/$view" ] || fail "no $view in $views_dir"
done
sram_lib=$out_dir/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
[ -s "$sram_lib" ] || fail "no SRAM timing view at $sram_lib"

# Write the top and the netlist's port list from the header of occ.v
python3 - "$views_dir/occ.v" "$work/occ_top.v" "$work/ports.txt" <<'EOF' || fail "can't read the port list of occ.v"
import re
import sys

netlist, top, ports = sys.argv[1:]
declarations = []
with open(netlist) as handle:
    for line in handle:
        match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append(match.groups())
        elif declarations and re.match(r"\s*(wire|sky130_|endmodule)", line):
            break
if len(declarations) < 10:
    sys.exit(f"only {len(declarations)} port declarations found")
bits = []
for direction, _, msb, lsb, name in declarations:
    if msb is None:
        bits.append(f"{direction} {name}")
    else:
        step = -1 if int(msb) >= int(lsb) else 1
        bits.extend(f"{direction} {name}[{i}]" for i in range(int(msb), int(lsb) + step, step))
with open(ports, "w") as handle:
    handle.write("\n".join(bits) + "\n")
with open(top, "w") as handle:
    names = [d[4] for d in declarations]
    handle.write(f"// Written by scripts/views_link.sh: one instance of occ\nmodule occ_top ({', '.join(names)});\n")
    for direction, width, _, _, name in declarations:
        handle.write(f"  {direction} {width or ''}{name};\n")
    handle.write("  occ u_occ (" + ", ".join(f".{n}({n})" for n in names) + ");\nendmodule\n")
print(f"views_link: occ.v declares {len(declarations)} ports, {len(bits)} bits")
EOF

# Link the netlist against the kit's cells and the SRAM view
sta -no_init -exit /dev/stdin > "$work/netlist.log" 2>&1 <<EOF
read_liberty \$::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_verilog $views_dir/occ.v
if {[catch {link_design occ} message]} {
  puts "views_link: netlist FAIL, occ.v does not link: \$message"
  exit 1
}
puts "views_link: netlist, occ.v links with [llength [get_cells *]] instances: PASS"
EOF
status=$?
grep -E "views_link:|\[ERROR|\[WARNING ORD|\[WARNING STA-1" "$work/netlist.log"
[ $status -eq 0 ] && grep -q "views_link: netlist, .*PASS" "$work/netlist.log" || fail "the netlist session ended with $status"

# Link and time the top, one corner a session
for corner in ss ff tt; do
  VIEWS_DIR=$views_dir CHECK_CORNER=$corner TOP_NETLIST=$work/occ_top.v NETLIST_PORTS=$work/ports.txt \
    openroad -exit -no_init -threads 1 scripts/views_link.tcl > "$work/$corner.log" 2>&1
  status=$?
  grep -E "views_link:|\[ERROR" "$work/$corner.log"
  [ $status -eq 0 ] && grep -q "views_link: $corner, .*PASS" "$work/$corner.log" || fail "the $corner session ended with $status"
done
echo "views_link: PASS"
