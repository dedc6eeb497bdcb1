#!/usr/bin/env python3
"""Clock-tree arcs of the timing views against report_clock_latency"""

import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "vclk")
BOUNDS = {"min": "earliest", "max": "latest"}
TIME_UNITS = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
# Allow one unit in the last decimal of the arcs, which write_timing_model rounds to 1e-5 ns (0.01 ps).
TOLERANCE = 1e-5

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+) |
    (?P<newline>\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<continuation>\\\r?\n) |
    (?P<string>"(?:[^"\\\n]|\\.)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[A-Za-z0-9_.+\-!\[\]]+)
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value in self.simple if key == name]
        if len(values) > 1:
            raise ParseError(f"{self.kind} on line {self.line} sets {name} {len(values)} times")
        return values[0] if values else None

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args == [name])]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("string", value[1:-1], line))
        elif kind in ("punct", "word"):
            tokens.append((kind if kind == "word" else value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class LibertyParser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = tokenize(handle.read(), path)
        self.index = 0

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, *kinds):
        token = self.peek()
        if token[0] not in kinds:
            self.error(f"expected {' or '.join(kinds)}, found {token[0]} {token[1]!r}")
        self.index += 1
        return token

    def parse(self):
        top = self.statement()
        if not isinstance(top, Group) or top.kind != "library":
            self.error("the file does not hold one library group")
        if self.peek()[0] != "end":
            self.error(f"text after the library group: {self.peek()[1]!r}")
        return top

    def statement(self):
        _, name, line = self.take("word")
        if self.peek()[0] == ":":
            self.take(":")
            value = self.take("word", "string")
            # A simple attribute ends at its semicolon or, as OpenSTA writes
            # area, at the end of the line.
            if self.peek()[0] == ";":
                self.take(";")
            elif self.peek()[2] == value[2]:
                self.error(f"attribute {name} does not end after its value")
            return ("simple", name, value[1])
        self.take("(")
        args = []
        if self.peek()[0] != ")":
            args.append(self.take("word", "string")[1])
            while self.peek()[0] == ",":
                self.take(",")
                args.append(self.take("word", "string")[1])
        closing = self.take(")")[2]
        if self.peek()[0] == "{":
            self.take("{")
            group = Group(name, args, line)
            while self.peek()[0] != "}":
                if self.peek()[0] == "end":
                    self.error(f"group {name} from line {line} is not closed")
                child = self.statement()
                if isinstance(child, Group):
                    group.groups.append(child)
                elif child[0] == "simple":
                    group.simple.append(child[1:])
                else:
                    group.complex.append(child[1:])
            self.take("}")
            return group
        if self.peek()[0] == ";":
            self.take(";")
        elif self.peek()[2] == closing:
            self.error(f"attribute {name} does not end after its arguments")
        return ("complex", name, args)


def scalar_value(group, path):
    where = f"{path}: {group.kind} on line {group.line}"
    if group.args != ["scalar"] or group.groups or group.simple:
        raise ParseError(f"{where} is not a scalar table")
    if [name for name, _ in group.complex] != ["values"]:
        raise ParseError(f"{where} holds {[name for name, _ in group.complex]}, not one values")
    arguments = group.complex[0][1]
    if len(arguments) != 1 or "," in arguments[0]:
        raise ParseError(f"{where} holds more than one value")
    if not re.fullmatch(r"\s*-?\d+(\.\d+)?([eE][-+]?\d+)?\s*", arguments[0]):
        raise ParseError(f"{where} holds {arguments[0]!r}, not a number")
    return float(arguments[0])


def read_view(path, corner):
    """Return {(clock, source edge, sink edge, min or max): ns} from one view."""
    library = LibertyParser(path).parse()
    if library.args != [f"occ_{corner}"]:
        raise ParseError(f"{path}: library {library.args}, expected occ_{corner}")
    unit = library.attribute("time_unit")
    if unit not in TIME_UNITS:
        raise ParseError(f"{path}: time_unit {unit!r} is not one of {sorted(TIME_UNITS)}")
    scale = TIME_UNITS[unit]
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].args != ["occ"]:
        raise ParseError(f"{path}: expected one cell occ, found {[cell.args for cell in cells]}")
    arcs = {}
    for clock in CLOCKS:
        pins = cells[0].children("pin", clock)
        if len(pins) != 1:
            raise ParseError(f"{path}: {len(pins)} pin groups named {clock}")
        for timing in pins[0].children("timing"):
            timing_type = timing.attribute("timing_type")
            if timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            bound = timing_type[:3]
            sense = timing.attribute("timing_sense")
            if sense not in ("positive_unate", "negative_unate"):
                raise ParseError(f"{path}:{timing.line}: {clock} {timing_type} has timing_sense {sense!r}")
            if timing.attribute("related_pin") is not None:
                raise ParseError(f"{path}:{timing.line}: {clock} {timing_type} names a related pin")
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall"):
                    raise ParseError(f"{path}:{table.line}: {table.kind} in a clock-tree path arc")
                sink_edge = table.kind[5:]
                opposite = {"rise": "fall", "fall": "rise"}[sink_edge]
                source_edge = sink_edge if sense == "positive_unate" else opposite
                key = (clock, source_edge, sink_edge, bound)
                if key in arcs:
                    raise ParseError(f"{path}:{table.line}: second {clock} {timing_type} {table.kind}")
                arcs[key] = scalar_value(table, path) * scale
    return arcs


NUMBER = r"(-?\d+\.\d+)"
REPORT_LINES = [
    ("clock", re.compile(r"^Clock (\S+)$")),
    ("edges", re.compile(r"^(rise|fall) -> (rise|fall)$")),
    ("header", re.compile(r"^\s*min\s+max$")),
    ("source", re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+source latency$")),
    ("network", re.compile(rf"^\s*{NUMBER}\s+network latency (\S+)$")),
    ("internal", re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+internal clock latency$")),
    ("rule", re.compile(r"^-+$")),
    ("latency", re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+latency$")),
    ("skew", re.compile(rf"^\s*{NUMBER}\s+skew$")),
]


def read_report(path):
    """Return {(clock, source edge, sink edge, min or max): (ns, sink pin)} from one session log."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not any(re.match(r"^\s*time 1ns$", line) for line in lines):
        raise ParseError(f"{path}: the session does not report its time unit as 1ns")
    try:
        first = lines.index("views_arcs: report begins") + 1
        last = lines.index("views_arcs: report ends")
    except ValueError:
        raise ParseError(f"{path}: no complete report_clock_latency output") from None
    latencies = {}
    clock = edges = None
    sinks = []
    for number, line in enumerate(lines[first:last], first + 1):
        if not line.strip():
            continue
        for kind, pattern in REPORT_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ParseError(f"{path}:{number}: unreadable line {line!r}")
        if kind == "clock":
            clock, edges = match.group(1), None
        elif kind == "edges":
            if clock is None:
                raise ParseError(f"{path}:{number}: edges before a clock")
            edges, sinks = match.groups(), []
        elif edges is None:
            raise ParseError(f"{path}:{number}: {kind} line outside an edge block")
        elif kind == "network":
            sinks.append(match.group(2))
        elif kind == "latency":
            if len(sinks) != 2:
                raise ParseError(f"{path}:{number}: {len(sinks)} network latency lines, expected 2")
            for bound, value, sink in zip(("min", "max"), match.groups(), sinks):
                key = (clock, *edges, bound)
                if key in latencies:
                    raise ParseError(f"{path}:{number}: second latency for {' '.join(key)}")
                latencies[key] = (float(value), sink)
    missing = [clock for clock in CLOCKS if not any(key[0] == clock for key in latencies)]
    if missing:
        raise ParseError(f"{path}: no latency reported for {', '.join(missing)}")
    return latencies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with occ_ss.lib, occ_tt.lib, occ_ff.lib")
    parser.add_argument("--reports", required=True, help="folder with the session logs ss.log, tt.log, ff.log")
    options = parser.parse_args()

    rows = []
    problems = []
    failed = set()
    pairs = 0
    for corner in CORNERS:
        view = os.path.join(options.views, f"occ_{corner}.lib")
        report = os.path.join(options.reports, f"{corner}.log")
        try:
            arcs = read_view(view, corner)
            latencies = read_report(report)
        except (OSError, ParseError) as error:
            print(f"views_arcs: FAIL, {error}")
            return 1
        print(f"views_arcs: {corner}, {len(arcs)} clock-tree arcs in {view}, {len(latencies)} latencies in {report}")

        # Pair the arcs with the report
        # Every clock needs its four upright arcs, and any arc through an
        # inverted tree must appear on both sides as well.
        required = {(clock, edge, edge, bound) for clock in CLOCKS for edge in ("rise", "fall") for bound in BOUNDS}
        order = {"rise": 0, "fall": 1, "min": 0, "max": 1, "clk": 0, "vclk": 1}
        for key in sorted(required | set(arcs) | set(latencies), key=lambda key: [order.get(part, 2) for part in key]):
            clock, source_edge, sink_edge, bound = key
            edge = source_edge if source_edge == sink_edge else f"{source_edge} to {sink_edge}"
            name = f"{corner} {clock} {edge} {BOUNDS[bound]}"
            pairs += 1
            if key not in arcs:
                problems.append(f"{name} has no arc in the view")
                failed.add(name)
            if key not in latencies:
                problems.append(f"{name} is not in report_clock_latency")
                failed.add(name)
            if key in arcs and key in latencies:
                latency, sink = latencies[key]
                rows.append((corner, clock, edge, BOUNDS[bound], arcs[key], latency, arcs[key] - latency, sink))

    # Print the table
    header = ("corner", "clock", "edge", "bound", "view (ns)", "latency (ns)", "diff (ps)", "sink")
    table = [header] + [(corner, clock, edge, bound, f"{arc:.5f}", f"{latency:.6f}", f"{1000 * diff:+.4f}", sink)
                        for corner, clock, edge, bound, arc, latency, diff, sink in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    for row in table:
        cells = [text.ljust(width) for text, width in zip(row, widths)]
        print("views_arcs: " + "  ".join(cells + [row[-1]]))

    # Judge against the tolerance
    if not rows:
        print("views_arcs: FAIL, no arc was compared")
        return 1
    worst = max(rows, key=lambda row: abs(row[6]))
    print(f"views_arcs: largest difference {1000 * abs(worst[6]):.4f} ps ({' '.join(worst[:4])}),"
          f" tolerance {1000 * TOLERANCE:.2f} ps")
    over = [row for row in rows if abs(row[6]) > TOLERANCE]
    for corner, clock, edge, bound, arc, latency, diff, _ in over:
        problems.append(f"{corner} {clock} {edge} {bound}: view {arc:.5f} ns, report_clock_latency {latency:.6f} ns")
        failed.add(f"{corner} {clock} {edge} {bound}")
    for problem in problems:
        print(f"views_arcs: {problem}")
    if problems:
        print(f"views_arcs: FAIL, {len(failed)} of {pairs} arcs missing or beyond {1000 * TOLERANCE:.2f} ps of"
              " report_clock_latency")
        return 1
    print(f"views_arcs: PASS, {len(rows)} clock-tree arcs at {', '.join(CORNERS)} agree with report_clock_latency"
          f" within {1000 * TOLERANCE:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
