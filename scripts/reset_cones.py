#!/usr/bin/env python3
# Reset cones of the flattened netlist

import argparse
import json
import re
import sys
from collections import defaultdict

TAG = "reset_cones"

# Own reset of each clock
CLOCK_RESETS = {"clk": "rst_n", "vclk": "vrst_n"}

# Clocks whose flops without reset are checked, against the reset named
# Flops without reset on clk are left out. There are thousands, and the reset
# registers of clk qualify the data that they hold.
UNRESET_CHECKS = {"vclk": "rst_n"}

# Pin order of the gate-level flops, by name and code length
FLOP_LAYOUTS = {
    ("DFF", 1): "C",
    ("DFF", 3): "CRV",
    ("DFFE", 2): "CE",
    ("DFFE", 4): "CRVE",
    ("ALDFF", 2): "CL",
    ("ALDFFE", 3): "CLE",
    ("DFFSR", 3): "CSR",
    ("DFFSRE", 4): "CSRE",
}
ASYNC_PINS = ("R", "S", "L", "AD")

CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
CLOCK_GATE_ENABLES = ("GATE", "SCE")
MACRO = re.compile(r"^sky130_sram_")

CONSTANTS = {"0": 0, "1": 1, "x": None, "z": None}


def note(text):
    print(f"{TAG}: {text}", flush=True)


def stop(text):
    note(f"FAIL, {text}")
    sys.exit(1)


# Three-valued logic, None for unknown
def v_not(a):
    return None if a is None else 1 - a


def v_and(*values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def v_or(*values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else None


def v_xor(a, b):
    return None if a is None or b is None else a ^ b


def v_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else None


GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: v_not(p["A"]),
    "$_AND_": lambda p: v_and(p["A"], p["B"]),
    "$_NAND_": lambda p: v_not(v_and(p["A"], p["B"])),
    "$_OR_": lambda p: v_or(p["A"], p["B"]),
    "$_NOR_": lambda p: v_not(v_or(p["A"], p["B"])),
    "$_XOR_": lambda p: v_xor(p["A"], p["B"]),
    "$_XNOR_": lambda p: v_not(v_xor(p["A"], p["B"])),
    "$_ANDNOT_": lambda p: v_and(p["A"], v_not(p["B"])),
    "$_ORNOT_": lambda p: v_or(p["A"], v_not(p["B"])),
    "$_MUX_": lambda p: v_mux(p["A"], p["B"], p["S"]),
    "$_NMUX_": lambda p: v_not(v_mux(p["A"], p["B"], p["S"])),
    "$_AOI3_": lambda p: v_not(v_or(v_and(p["A"], p["B"]), p["C"])),
    "$_OAI3_": lambda p: v_not(v_and(v_or(p["A"], p["B"]), p["C"])),
    "$_AOI4_": lambda p: v_not(v_or(v_and(p["A"], p["B"]), v_and(p["C"], p["D"]))),
    "$_OAI4_": lambda p: v_not(v_and(v_or(p["A"], p["B"]), v_or(p["C"], p["D"]))),
}


class Flop:
    def __init__(self, name, cell, polarity, value):
        self.name = name
        self.pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
        self.polarity = polarity
        self.value = value
        self.q = self.pins["Q"]
        self.source_file = cell["attributes"].get("src", "").split("|")[0].split(":")[0]
        self.async_pins = [pin for pin in ASYNC_PINS if pin in self.pins]
        self.data_pins = [pin for pin in self.pins if pin not in ("C", "Q") + ASYNC_PINS]

    def active(self, pin, value):
        return value is not None and value == self.polarity[pin]


def parse_flop(name, cell):
    match = re.match(r"^\$_([A-Z]+)_([NP01]+)_$", cell["type"])
    if not match:
        return None
    layout = FLOP_LAYOUTS.get((match.group(1), len(match.group(2))))
    if layout is None:
        return None
    polarity = {}
    value = None
    for letter, code in zip(layout, match.group(2)):
        if letter == "V":
            value = int(code)
        else:
            polarity[letter] = 1 if code == "P" else 0
    return Flop(name, cell, polarity, value)


class Netlist:
    def __init__(self, module, top, ports_file):
        self.ports = module["ports"]
        self.gates = []
        self.flops = []
        self.clock_gates = {}
        self.macros = {}
        self.unknown = defaultdict(int)
        self.driver = {}
        self.readers = defaultdict(list)
        self.names = defaultdict(list)
        self.sync_instances = set()
        self.scope_file = {"": module["attributes"].get("src", "").split(":")[0]}
        self.scope_module = {"": top}
        self.ports_of = defaultdict(set)
        for line in open(ports_file):
            owner, _, port = line.strip().partition("/")
            self.ports_of[owner].add(port.lstrip("\\"))

        # Sort the cells
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if len(bits) == 1}
            if kind == "$scopeinfo":
                scope = cell["attributes"]["hdlname"].replace(" ", ".")
                self.scope_file[scope] = cell["attributes"].get("module_src", "").split(":")[0]
                self.scope_module[scope] = cell["attributes"].get("module", "")
                if self.scope_module[scope].split("$")[0] == "occ_sync":
                    self.sync_instances.add(scope)
            elif kind in GATES:
                inputs = {pin: net for pin, net in pins.items() if pin != "Y"}
                gate = (name, kind, inputs, pins["Y"])
                self.gates.append(gate)
                self.driver[pins["Y"]] = ("gate", gate)
                for net in inputs.values():
                    self.readers[net].append(("gate", gate))
            elif flop := parse_flop(name, cell):
                self.flops.append(flop)
                self.driver[flop.q] = ("flop", flop)
                for pin, net in flop.pins.items():
                    if pin != "Q":
                        self.readers[net].append(("flop", flop, pin))
            elif CLOCK_GATE.match(kind):
                self.clock_gates[name] = pins
                self.driver[pins["GCLK"]] = ("clock_gate", name)
            elif MACRO.match(kind):
                inputs = []
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for net in bits:
                            self.driver[net] = ("macro", name)
                    elif not pin.startswith("clk"):
                        inputs += bits
                self.macros[name] = inputs
            else:
                self.unknown[kind] += 1
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for net in info["bits"]:
                    self.driver[net] = ("port", port)

        # Name every bit
        for name, info in module["netnames"].items():
            if info["hide_name"]:
                continue
            offset = info.get("offset", 0)
            for index, net in enumerate(info["bits"]):
                if isinstance(net, int):
                    self.names[net].append((name, offset + index if len(info["bits"]) > 1 else None))

        # Order the gates from their inputs
        waiting = {}
        ready = []
        for gate in self.gates:
            waiting[gate[0]] = sum(1 for net in gate[2].values() if self.driver.get(net, ("",))[0] == "gate")
            if waiting[gate[0]] == 0:
                ready.append(gate)
        self.order = []
        while ready:
            gate = ready.pop()
            self.order.append(gate)
            for reader in self.readers[gate[3]]:
                if reader[0] == "gate":
                    waiting[reader[1][0]] -= 1
                    if waiting[reader[1][0]] == 0:
                        ready.append(reader[1])
        if len(self.order) != len(self.gates):
            looped = [gate[0] for gate in self.gates if waiting[gate[0]] > 0]
            stop(f"{len(looped)} gates sit in combinational loops, such as {', '.join(looped[:5])}")

    def port_bit(self, port):
        return self.ports[port]["bits"][0]

    # Evaluate every net from the known leaves
    def evaluate(self, known):
        values = dict(known)

        def value(net):
            return CONSTANTS[net] if isinstance(net, str) else values.get(net)

        for name, kind, inputs, output in self.order:
            values[output] = GATES[kind]({pin: value(net) for pin, net in inputs.items()})
        return value

    # Inputs that matter once the constants are known
    def live_inputs(self, gate, constant):
        name, kind, inputs, output = gate
        if kind in ("$_MUX_", "$_NMUX_") and constant(inputs["S"]) is not None:
            return [inputs["B" if constant(inputs["S"]) else "A"]]
        return list(inputs.values())

    # Mask of the possible sources behind every net
    def source_masks(self, constant, leaves):
        masks = dict(leaves)
        for gate in self.order:
            mask = 0
            if constant(gate[3]) is None:
                for net in self.live_inputs(gate, constant):
                    if isinstance(net, int):
                        mask |= masks.get(net, 0)
            masks[gate[3]] = mask
        return masks

    def scope_of(self, name):
        scope = name.rpartition(".")[0]
        while scope not in self.scope_file:
            scope = scope.rpartition(".")[0]
        return scope

    # Name a net by its shortest alias
    def label(self, net):
        names = self.names.get(net)
        if not names:
            return None
        return min(names, key=lambda n: (n[0].count("."), len(n[0])))

    # Name a flop by its alias inside its own module, other than a port
    def register_label(self, net):
        kind, item = self.driver.get(net, (None, None))
        if kind == "port":
            return (item, None)
        names = self.names.get(net, [])
        if kind == "flop":
            home = [n for n in names if self.scope_file[self.scope_of(n[0])] == item.source_file]
            inner = [n for n in home
                     if n[0][len(self.scope_of(n[0])):].lstrip(".") not in self.ports_of[self.scope_module[self.scope_of(n[0])]]]
            names = inner or home or names
        if not names:
            return (item.name if kind == "flop" else str(net), None)
        return min(names, key=lambda n: (-n[0].count("."), len(n[0])))

    # Follow a clock back through buffers and clock gates to its port
    def clock_root(self, net, gates):
        while True:
            kind, item = self.driver.get(net, (None, None))
            if kind == "port":
                return item
            if kind == "clock_gate":
                gates.append(item)
                net = self.clock_gates[item]["CLK"]
            elif kind == "gate" and item[1] in ("$_BUF_", "$_NOT_"):
                net = item[2]["A"]
            else:
                return None


def bits_text(base, indices):
    indices = sorted(i for i in indices if i is not None)
    if not indices:
        return base
    if len(indices) == 1:
        return f"{base}[{indices[0]}]"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"{base}[{indices[-1]}:{indices[0]}]"
    return f"{base} ({len(indices)} bits)"


def read_case_analysis(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if match:
                values[match.group(2)] = int(match.group(1))
    if not values:
        stop(f"no set_case_analysis in {', '.join(paths)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("design")
    parser.add_argument("ports")
    parser.add_argument("--sdc", action="append", default=[])
    args = parser.parse_args()

    # Read the resets, clocks and functional mode
    design = json.load(open(args.design))
    resets = [design["reset"]] + design.get("more_resets", [])
    reset_level = {reset["port"]: 0 if reset["active"] == "low" else 1 for reset in resets}
    clocks = [clock["port"] for clock in design["clocks"]]
    if sorted(reset_level) != sorted(CLOCK_RESETS.values()) or sorted(clocks) != sorted(CLOCK_RESETS):
        stop(f"the design file names the resets {', '.join(reset_level)} and the clocks {', '.join(clocks)}")
    other = {reset: next(name for name in reset_level if name != reset) for reset in reset_level}
    case_values = read_case_analysis(args.sdc)
    note("functional mode: " + ", ".join(f"{port}={value}" for port, value in sorted(case_values.items())))

    # Load the netlist
    netlist = Netlist(json.load(open(args.netlist))["modules"][design["top"]], design["top"], args.ports)
    if netlist.unknown:
        for kind, count in sorted(netlist.unknown.items()):
            note(f"unknown cell type {kind}, {count} instances")
        stop(f"{len(netlist.unknown)} cell types that this check can't classify")
    note(f"{len(netlist.flops)} flops, {len(netlist.clock_gates)} clock gates, {len(netlist.macros)} SRAM macros, "
         f"{len(netlist.gates)} gates, {len(netlist.sync_instances)} occ_sync instances")
    if not netlist.sync_instances:
        stop("no instance of occ_sync")
    for port in list(case_values) + list(reset_level):
        if port not in netlist.ports:
            stop(f"no port {port}")
    case_known = {netlist.port_bit(port): value for port, value in case_values.items()}
    constant = netlist.evaluate(case_known)

    # Trace every flop's clock
    flop_clock = {}
    gates_of = {}
    for flop in netlist.flops:
        gates_of[flop] = []
        flop_clock[flop] = netlist.clock_root(flop.pins["C"], gates_of[flop])
    strays = [flop.name for flop in netlist.flops if flop_clock[flop] not in clocks]
    if strays:
        stop(f"{len(strays)} flops on no clock port, such as {', '.join(strays[:5])}")
    for clock in clocks:
        count = sum(1 for root in flop_clock.values() if root == clock)
        note(f"{clock}: {count} flops")
        if not count:
            stop(f"no flop on {clock}")

    # Index the reset ports and the flops with live asynchronous pins
    live = {flop: [pin for pin in flop.async_pins if pin != "AD" and constant(flop.pins[pin]) is None]
            for flop in netlist.flops}
    sources = [netlist.port_bit(port) for port in reset_level]
    sources += [flop.q for flop in netlist.flops if live[flop]]
    source_bit = {net: 1 << index for index, net in enumerate(sources)}
    masks = netlist.source_masks(constant, source_bit)

    def mask_of(net):
        return 0 if isinstance(net, str) else masks.get(net, 0)

    # Grow what each reset changes asynchronously
    changed = {}
    for reset in reset_level:
        mask = source_bit[netlist.port_bit(reset)]
        growing = True
        while growing:
            growing = False
            for flop in netlist.flops:
                bit = source_bit.get(flop.q, 0)
                if bit and not mask & bit and any(mask_of(flop.pins[pin]) & mask for pin in flop.async_pins):
                    mask |= bit
                    growing = True
        changed[reset] = mask

    # Evaluate what each reset holds
    # Only the reset, the case ports and the flops that the reset clears
    # asynchronously are known. A flop without asynchronous pins is held
    # when its next state is then a constant, which covers sync resets
    # without taking a functional clear for one.
    held = {}
    for reset, level in reset_level.items():
        known = dict(case_known)
        known[netlist.port_bit(reset)] = level
        added = True
        while added:
            value = netlist.evaluate(known)
            added = False
            for flop in netlist.flops:
                if flop.q in known or not live[flop]:
                    continue
                if "R" in live[flop] and flop.active("R", value(flop.pins["R"])):
                    known[flop.q] = flop.value or 0
                elif "S" in live[flop] and flop.active("S", value(flop.pins["S"])):
                    known[flop.q] = 1
                elif "L" in live[flop] and flop.active("L", value(flop.pins["L"])) and value(flop.pins["AD"]) is not None:
                    known[flop.q] = value(flop.pins["AD"])
                else:
                    continue
                added = True
        held[reset] = set()
        for flop in netlist.flops:
            enabled = "E" not in flop.pins or flop.active("E", value(flop.pins["E"]))
            if flop.q in known or (not live[flop] and enabled and value(flop.pins["D"]) is not None):
                held[reset].add(flop)

    # Sort the flops by the resets that hold them
    alone = {reset: [] for reset in reset_level}
    both = []
    unreset = defaultdict(list)
    anomalies = []
    for flop in netlist.flops:
        by = [reset for reset in reset_level if flop in held[reset]]
        if len(by) == 2:
            both.append(flop)
        elif len(by) == 1:
            alone[by[0]].append(flop)
        elif not live[flop]:
            unreset[flop_clock[flop]].append(flop)
        for reset in reset_level:
            if flop not in held[reset] and any(mask_of(flop.pins[pin]) & changed[reset] for pin in flop.async_pins):
                anomalies.append((reset, flop))
        if not by and live[flop] and not any(mask_of(flop.pins[pin]) & (changed["rst_n"] | changed["vrst_n"])
                                             for pin in flop.async_pins):
            anomalies.append((None, flop))
    for reset in reset_level:
        note(f"held by {reset} alone: {len(alone[reset])} flops")
    note(f"held by both resets: {len(both)} flops")
    for clock in clocks:
        note(f"without reset on {clock}: {len(unreset[clock])} flops")
    for reset in reset_level:
        if not alone[reset]:
            stop(f"no flop is held by {reset} alone, so the netlist or the classes are wrong")

    # Mark the synchronizer first stages
    first_stage = {}
    for flop in netlist.flops:
        for name, index in netlist.names.get(flop.q, []):
            instance, _, leaf = name.rpartition(".")
            if leaf == "first_stage" and instance in netlist.sync_instances:
                first_stage[flop] = instance

    # A first stage counts only while it feeds nothing but its own next stage
    def synchronizer(flop):
        if flop not in first_stage:
            return False
        for reader in netlist.readers[flop.q]:
            if reader[0] != "flop" or reader[2] != "D" or flop_clock[reader[1]] != flop_clock[flop]:
                return False
            if not netlist.register_label(reader[1].q)[0].startswith(first_stage[flop] + "."):
                return False
        return True

    # Walk back from a pin to one source, naming the nets on the way
    def path_to(net, bit, source, register):
        steps = [net]
        while netlist.driver.get(net, ("",))[0] == "gate":
            net = next(n for n in netlist.live_inputs(netlist.driver[net][1], constant) if mask_of(n) & bit)
            steps.append(net)
        names = [source]
        for step in reversed(steps[:-1]):
            label = netlist.label(step)
            if label and label[0] not in (names[-1], source, register):
                names.append(label[0])
        names.append(register)
        if len(names) > 6:
            names = names[:3] + ["..."] + names[-2:]
        return " -> ".join(names)

    # Report the flops that a reset changes without holding them
    crossings = 0
    for reset, flop in anomalies:
        register = netlist.register_label(flop.q)[0]
        if reset:
            note(f"FAIL {reset}: {register} is cleared by logic that {reset} changes, but {reset} doesn't hold it")
        else:
            note(f"FAIL: {register} has an asynchronous pin that neither reset drives")
        crossings += 1

    # Check every element that keeps running through each reset
    for reset in reset_level:
        mask = changed[reset]
        flops = list(alone[other[reset]])
        unreset_count = 0
        for clock, checked in UNRESET_CHECKS.items():
            if checked == reset:
                flops += unreset[clock]
                unreset_count += len(unreset[clock])
        gate_names = sorted({gate for flop in flops for gate in gates_of[flop]})
        note(f"{reset}: checking {len(flops) - unreset_count} flops held by {other[reset]} alone, "
             f"{unreset_count} flops without reset on a clock of {other[reset]}, {len(gate_names)} clock gates that clock them")
        elements = [(netlist.register_label(flop.q), flop, [flop.pins[pin] for pin in flop.data_pins]) for flop in flops]
        elements += [((name, None), None, [netlist.clock_gates[name][pin] for pin in CLOCK_GATE_ENABLES
                                           if pin in netlist.clock_gates[name]]) for name in gate_names]

        synchronized = 0
        found = {}
        for register, flop, nets in elements:
            hits = 0
            for net in nets:
                hits |= mask_of(net) & mask
            if not hits:
                continue
            if flop and synchronizer(flop):
                synchronized += 1
                continue
            for index, source in enumerate(sources):
                bit = 1 << index
                if not hits & bit:
                    continue
                origin = netlist.register_label(source)
                if (register[0], origin[0]) not in found:
                    pin_net = next(net for net in nets if mask_of(net) & bit)
                    found[(register[0], origin[0])] = (set(), set(), path_to(pin_net, bit, origin[0], register[0]))
                found[(register[0], origin[0])][0].add(register[1])
                found[(register[0], origin[0])][1].add(origin[1])
        note(f"{reset}: {synchronized} synchronizer first stages sample it")
        for (register, origin), (register_bits, origin_bits, path) in sorted(found.items()):
            note(f"FAIL {reset}: {bits_text(register, register_bits)} samples {bits_text(origin, origin_bits)} "
                 f"(path {path})")
        note(f"{reset}: {len(found)} crossings")
        crossings += len(found)

    # Count what is left out, and what of it sees the other reset
    checked_gates = {gate for reset in reset_level for flop in alone[reset] for gate in gates_of[flop]}
    checked_gates |= {gate for clock in UNRESET_CHECKS for flop in unreset[clock] for gate in gates_of[flop]}
    for clock in clocks:
        if clock in UNRESET_CHECKS or not unreset[clock]:
            continue
        mask = changed[other[CLOCK_RESETS[clock]]]
        flops = sum(1 for flop in unreset[clock] if any(mask_of(flop.pins[pin]) & mask for pin in flop.data_pins))
        macros = sum(1 for inputs in netlist.macros.values() if any(mask_of(net) & mask for net in inputs))
        gates = sum(1 for name, pins in netlist.clock_gates.items() if name not in checked_gates
                    and any(mask_of(pins[pin]) & mask for pin in CLOCK_GATE_ENABLES if pin in pins))
        note(f"not checked: {len(unreset[clock])} flops without reset on {clock}, {len(netlist.macros)} SRAM macros and "
             f"{len(netlist.clock_gates) - len(checked_gates)} clock gates that clock no checked flop, "
             f"because the reset registers of {clock} qualify their data")
        note(f"of these, {flops} flops, {macros} macros and {gates} clock gates sample logic that "
             f"{other[CLOCK_RESETS[clock]]} changes asynchronously")

    if crossings:
        note(f"FAIL, {crossings} crossings")
        sys.exit(1)
    note("PASS")


if __name__ == "__main__":
    main()
