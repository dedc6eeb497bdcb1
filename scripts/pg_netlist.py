#!/usr/bin/env python3
# Netlist connection compare

import argparse
import sys
from collections import Counter

SUPPLY_TYPES = {"POWER", "GROUND"}
SUPPLY_PORTS = {"VPWR", "VGND"}


def fail(message):
    print(f"pg_netlist: compare FAIL, {message}")
    sys.exit(1)


def read_dump(path, label):
    ports = {}
    masters = {}
    insts = {}
    expected = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            elif kind == "master" and len(fields) % 2 == 1:
                masters[fields[1]] = dict(zip(fields[3::2], fields[4::2]))
            elif kind == "inst" and len(fields) % 2 == 1:
                insts[fields[1]] = (fields[2], dict(zip(fields[3::2], fields[4::2])))
            elif kind == "end" and len(fields) == 2:
                expected = int(fields[1])
            else:
                fail(f"{label}: can't parse line {number} of {path}: {line[:80]!r}")
    # Reject a dump cut short by a crashed session
    if expected is None or expected != len(insts):
        fail(f"{label}: dump {path} holds {len(insts)} instances against {expected}")
    return ports, masters, insts


def unescape(name):
    return name.replace("\\", "")


def signal_pins(master_pins):
    return [pin for pin, kind in master_pins.items() if kind not in SUPPLY_TYPES]


def compare(first, second, names, masters, pins_of, explain=None):
    """Compare masters, and nets on the pins that pins_of picks, of the instances held by both."""
    first_insts, second_insts = first[2], second[2]
    common = first_insts.keys() & second_insts.keys()
    wrong_master = []
    wrong_net = []
    explained = Counter()
    compared = 0
    for name in sorted(common):
        master, nets = first_insts[name]
        other_master, other_nets = second_insts[name]
        if master != other_master:
            wrong_master.append(f"{name} is {master} in {names[0]}, {other_master} in {names[1]}")
            continue
        for pin in pins_of(masters[master]):
            compared += 1
            net = nets.get(pin, "absent")
            other_net = other_nets.get(pin, "absent")
            if net == other_net:
                continue
            rule = explain(net, other_net) if explain else None
            if rule:
                explained[rule] += 1
            else:
                wrong_net.append(f"{name}/{pin} on {net} in {names[0]}, {other_net} in {names[1]}")
    return len(common), compared, wrong_master, wrong_net, explained


def show(items, title):
    for item in items[:10]:
        print(f"pg_netlist:   {title} {item}")
    if len(items) > 10:
        print(f"pg_netlist:   ... {len(items) - 10} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pg_dump")
    parser.add_argument("signal_dump")
    parser.add_argument("database_dump")
    args = parser.parse_args()

    power = read_dump(args.pg_dump, "occ_pg.v")
    signal = read_dump(args.signal_dump, "occ.v")
    database = read_dump(args.database_dump, "6_final.odb")
    masters = {**database[1], **signal[1], **power[1]}
    failures = []

    # Compare the port lists
    power_ports, signal_ports, database_ports = power[0], signal[0], database[0]
    extra = sorted(power_ports.keys() - signal_ports.keys())
    print(f"pg_netlist: ports, occ_pg.v {len(power_ports)}, occ.v {len(signal_ports)}, 6_final.odb {len(database_ports)},"
          f" in occ_pg.v only: {', '.join(extra) or 'none'}")
    if set(extra) != SUPPLY_PORTS or any(power_ports[name] != ("INOUT", name) for name in extra):
        failures.append("occ_pg.v adds ports other than inout VPWR and VGND on their own nets")
    if {name: power_ports.get(name) for name in signal_ports} != signal_ports:
        failures.append("occ_pg.v and occ.v differ in a signal port, its direction or its net")
    if {name: (value[0], unescape(value[1])) for name, value in power_ports.items()} != database_ports:
        failures.append("occ_pg.v and 6_final.odb differ in a port, its direction or its net")

    # Count the pins on each net of occ_pg.v
    pins_on_net = Counter(net for _, nets in power[2].values() for net in nets.values())
    pins_on_net.update(net for _, net in power_ports.values())

    # Accept two ways in which the writer renders the database
    # It gives every open pin a net of its own named _NC, and the Verilog reader
    # escapes the brackets in a net name that is not a bus bit.
    def written_form(net, database_net):
        if database_net == "-" and net.startswith("_NC") and pins_on_net[net] == 1:
            return "open pins written as single-pin _NC nets"
        if "\\" in net and unescape(net) == database_net:
            return "net names with escaped brackets"
        return None

    # Compare occ_pg.v with the database on every pin
    # Both come from the same block, so fillers and taps must match as well.
    only = sorted(power[2].keys() ^ database[2].keys())
    common, compared, wrong_master, wrong_net, explained = compare(
        power, database, ("occ_pg.v", "6_final.odb"), masters, list, written_form)
    print(f"pg_netlist: occ_pg.v against 6_final.odb, {common} instances in both, {len(only)} in one only,"
          f" {compared} pin connections compared, {len(wrong_master)} masters and {len(wrong_net)} nets differ")
    for rule, count in sorted(explained.items()):
        print(f"pg_netlist:   accepted: {count} {rule}")
    show(only, "in one only:")
    show(wrong_master, "master:")
    show(wrong_net, "net:")
    if only or wrong_master or wrong_net:
        failures.append("occ_pg.v does not match the final database")

    # Sort out instances that occ_pg.v and occ.v do not share
    # A cell without signal pins (filler, tap) connects nothing in occ.v, so a
    # writer may leave it out there. Any other instance held by one netlist alone fails.
    physical_only = []
    unmatched = []
    for name in sorted(power[2].keys() ^ signal[2].keys()):
        holder = "occ_pg.v" if name in power[2] else "occ.v"
        master = (power[2].get(name) or signal[2][name])[0]
        if signal_pins(masters[master]):
            unmatched.append(f"{name} ({master}) in {holder} only")
        else:
            physical_only.append(f"{name} ({master}) in {holder} only")
    print(f"pg_netlist: occ_pg.v against occ.v, {len(physical_only)} physical-only instances in one netlist only,"
          f" {len(unmatched)} other instances in one netlist only")
    show(physical_only, "physical-only:")
    show(unmatched, "unmatched:")
    if unmatched:
        failures.append(f"{len(unmatched)} instances with signal pins are in one netlist only")

    # Compare masters and signal pins of the shared instances
    common, compared, wrong_master, wrong_net, _ = compare(
        power, signal, ("occ_pg.v", "occ.v"), masters, signal_pins)
    no_signal = sum(1 for name in power[2].keys() & signal[2].keys() if not signal_pins(masters[power[2][name][0]]))
    print(f"pg_netlist: occ_pg.v against occ.v, {common} instances in both ({no_signal} without signal pins),"
          f" {len(wrong_master)} with another master, {compared} signal connections compared, {len(wrong_net)} differ")
    show(wrong_master, "master:")
    show(wrong_net, "net:")
    if wrong_master or wrong_net:
        failures.append(f"{len(wrong_master)} masters and {len(wrong_net)} signal connections differ from occ.v")
    if compared == 0:
        failures.append("no signal connection was compared")

    if failures:
        fail(", and ".join(failures))
    print(f"pg_netlist: compare, {common} instances and {compared} signal connections agree with occ.v")


if __name__ == "__main__":
    main()
