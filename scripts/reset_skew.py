#!/usr/bin/env python3
"""Give every asynchronous reset pin of a flattened netlist its own delay.

Reads a netlist that Yosys wrote after splitting every register into single
bits, so that each flop is one always block of the form

    always @(posedge CLK, negedge RST)
      if (!RST) Q <= V;
      else ...

and writes a copy in which RST in each such block is a net of its own, driven
from RST through a delay. The delay of each flop comes from a seeded hash of
its block's position, in steps of --step-ps up to --max-ps, so that a reset
reaches the flops of one register at different times. Fails if it finds no
such block or a block it can't read.
"""

import argparse
import hashlib
import re
import sys

HEAD = re.compile(r"^(\s*always @\(posedge .+, )(negedge|posedge) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\)\s*$")


def delay_ps(seed, index, step_ps, max_ps):
    digest = hashlib.sha256(f"{seed}:{index}".encode()).digest()
    steps = max_ps // step_ps + 1
    return int.from_bytes(digest[:4], "big") % steps * step_ps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--step-ps", type=int, default=100)
    parser.add_argument("--max-ps", type=int, default=400)
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    out = []
    decls = []
    first_always = None
    index = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        match = HEAD.match(line)
        if not match:
            if first_always is None and line.lstrip().startswith("always"):
                first_always = len(out)
            out.append(line)
            i += 1
            continue
        if first_always is None:
            first_always = len(out)
        reset = match.group(3)
        test = lines[i + 1] if i + 1 < len(lines) else ""
        active = "!" if match.group(2) == "negedge" else ""
        if f"if ({active}{reset})" not in test:
            sys.exit(f"reset_skew: line {i + 2} does not test {reset.strip()} as the block at line {i + 1} expects")
        name = f"reset_skew_{index}"
        delay = delay_ps(args.seed, index, args.step_ps, args.max_ps)
        decls.append(f"  wire {name};")
        decls.append(f"  assign #({delay / 1000.0:.3f}) {name} = {reset};")
        out.append(f"{match.group(1)}{match.group(2)} {name})")
        out.append(test.replace(f"if ({active}{reset})", f"if ({active}{name})", 1))
        index += 1
        i += 2

    if index == 0 or first_always is None:
        sys.exit("reset_skew: no flop with an asynchronous reset found")
    out[first_always:first_always] = decls
    open(args.output, "w").write("\n".join(out))
    print(f"reset_skew: seed {args.seed}, {index} flops with reset delays of 0 to {args.max_ps} ps in steps of "
          f"{args.step_ps} ps")


if __name__ == "__main__":
    main()
