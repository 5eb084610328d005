#!/usr/bin/env python3
"""Liberty views of arran_ttr against the block's flat port timing.

Usage: compare_liberty.py FOLDER [VIEW ...], with VIEW as func_slow; all six views by default.
"""

import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRITER = ROOT / "scripts" / "write_liberty.tcl"
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
# A figure fails beyond 1% or 5 ps of the flat one, whichever is larger
RELATIVE_LIMIT = 0.01
ABSOLUTE_LIMIT_NS = 0.005
SESSIONS = 2
SESSION_TIMEOUT_S = 3600

NUMBER = r"-?\d+\.\d+"


class Unreadable(Exception):
    pass


# Liberty

def liberty_tokens(text):
    """Tokens of a Liberty file: words, strings and punctuation, with comments dropped.
    A simple attribute may end at a line break, since the timer leaves out some semicolons."""
    pattern = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!$]+)|(\\\n)|([(){}:;,])|(\n))', re.S)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise Unreadable(f"line {line}: unreadable text {text[position:position + 30]!r}")
        comment, string, word, _, punctuation, newline = match.groups()
        if string is not None:
            tokens.append(("string", string[1:-1], line))
        elif word is not None:
            tokens.append(("word", word, line))
        elif punctuation is not None:
            tokens.append((punctuation, punctuation, line))
        elif newline is not None:
            tokens.append(("newline", "\n", line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = [token for token in liberty_tokens(text)]
    index = 0

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "newline":
            index += 1

    def expect(kind):
        nonlocal index
        skip_newlines()
        if index >= len(tokens) or tokens[index][0] != kind:
            found = tokens[index] if index < len(tokens) else ("end of file", "", "?")
            raise Unreadable(f"line {found[2]}: expected {kind!r}, found {found[1]!r}")
        index += 1
        return tokens[index - 1]

    def arguments():
        nonlocal index
        values = []
        expect("(")
        while True:
            skip_newlines()
            kind, value, line = tokens[index]
            index += 1
            if kind == ")":
                return values
            if kind in ("word", "string"):
                values.append(value)
            elif kind != ",":
                raise Unreadable(f"line {line}: unexpected {value!r} in an argument list")

    def body(group):
        nonlocal index
        while True:
            skip_newlines()
            if index >= len(tokens):
                raise Unreadable(f"group {group.kind} is not closed")
            kind, name, line = tokens[index]
            if kind == "}":
                index += 1
                return
            if kind != "word":
                raise Unreadable(f"line {line}: unexpected {name!r}")
            index += 1
            next_kind = tokens[index][0]
            if next_kind == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] in ("word", "string"):
                    value.append(tokens[index][1])
                    index += 1
                if len(value) != 1:
                    raise Unreadable(f"line {line}: attribute {name} has {len(value)} values")
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                elif index < len(tokens) and tokens[index][0] not in ("newline", "}"):
                    raise Unreadable(f"line {line}: attribute {name} is not ended")
                group.attributes[name] = value[0]
            elif next_kind == "(":
                args = arguments()
                skip_newlines()
                if tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif tokens[index][0] == ";":
                    index += 1
                    group.complex.setdefault(name, []).append(args)
                else:
                    raise Unreadable(f"line {tokens[index][2]}: unexpected {tokens[index][1]!r} after {name}(...)")
            else:
                raise Unreadable(f"line {line}: {name} is neither an attribute nor a group")

    skip_newlines()
    kind, name, line = expect("word")
    if name != "library":
        raise Unreadable(f"line {line}: the file does not start with a library group")
    library = Group("library", arguments())
    expect("{")
    body(library)
    skip_newlines()
    if index != len(tokens):
        raise Unreadable(f"line {tokens[index][2]}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group):
    """A scalar, or the list of (load, value) points of a table over output capacitance."""
    values = group.complex.get("values")
    if not values or len(values) != 1 or len(values[0]) != 1:
        raise Unreadable(f"{group.kind} has no single row of values")
    row = numbers(values[0][0])
    if group.args == ["scalar"]:
        if len(row) != 1:
            raise Unreadable(f"scalar {group.kind} has {len(row)} values")
        return row[0]
    index = group.complex.get("index_1")
    if not index or len(index) != 1:
        raise Unreadable(f"{group.kind} ({group.args}) has no index_1")
    loads = numbers(index[0][0])
    if len(loads) != len(row) or len(row) < 2:
        raise Unreadable(f"{group.kind} has {len(loads)} loads and {len(row)} values")
    return list(zip(loads, row))


def at_load(points, load):
    """Value of a table at a load, linear between points and beyond the ends, as the timer reads it."""
    if isinstance(points, float):
        return points
    for (load1, value1), (load2, value2) in zip(points, points[1:]):
        if load <= load2 or (load2, value2) == points[-1]:
            return value1 + (value2 - value1) * (load - load1) / (load2 - load1)
    raise Unreadable("empty table")


TIMING_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall"),
    "min_clock_tree_path": ("latency_min", None), "max_clock_tree_path": ("latency_max", None),
    "combinational": ("through", None),
}
TABLE_KINDS = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def read_view(path):
    """Arcs of the view: {(kind, port, related pin, clock edge, transition): value or table}."""
    library = parse_liberty(path.read_text())
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    for name, template in templates.items():
        if template.attributes.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template.attributes:
            raise Unreadable(f"{path.name}: template {name} is not a table over output capacitance")
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].args != ["arran_ttr"]:
        raise Unreadable(f"{path.name}: expected exactly one cell arran_ttr")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pg_pin":
            if group.attributes.get("pg_type") not in ("primary_power", "primary_ground"):
                raise Unreadable(f"{path.name}: supply pin {group.args[0]} has no primary pg_type")
        elif group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
            if group.children("timing"):
                raise Unreadable(f"{path.name}: bus {group.args[0]} has arcs of its own")
        else:
            raise Unreadable(f"{path.name}: unexpected group {group.kind} in the cell")
    arcs = {}
    directions = {}
    for pin in pins:
        port = pin.args[0]
        directions[port] = pin.attributes.get("direction")
        for other in pin.groups:
            if other.kind != "timing":
                raise Unreadable(f"{path.name}: unexpected group {other.kind} in pin {port}")
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type")
            if timing_type not in TIMING_TYPES:
                raise Unreadable(f"{path.name}: pin {port} has an arc of type {timing_type}, which is not compared")
            kind, clock_edge = TIMING_TYPES[timing_type]
            related = timing.attributes.get("related_pin", port if kind.startswith("latency") else None)
            if related is None:
                raise Unreadable(f"{path.name}: pin {port} has a {timing_type} arc without related_pin")
            for entry in timing.groups:
                if entry.kind in ("rise_transition", "fall_transition"):
                    continue
                if entry.kind not in TABLE_KINDS:
                    raise Unreadable(f"{path.name}: pin {port} has an unexpected table {entry.kind}")
                key = (kind, port, related, clock_edge, TABLE_KINDS[entry.kind])
                if key in arcs:
                    raise Unreadable(f"{path.name}: two arcs for {key}")
                arcs[key] = table(entry)
    return arcs, directions


# Flat report

CHECK_LINES = {
    "library setup time": "setup", "library recovery time": "setup", "clock gating setup time": "setup",
    "library hold time": "hold", "library removal time": "hold", "clock gating hold time": "hold",
}
IGNORED_LINES = {"clock uncertainty", "clock reconvergence pessimism", "data required time"}


class FlatReport:
    def __init__(self):
        self.title = ""
        self.inputs = []
        self.clocks = {}
        self.loads = {}
        self.slews = {}
        self.passes = {}


class TimedPath:
    """The parts of one path from report_path_ends that the figures need."""

    def __init__(self):
        self.endpoint = ""
        self.side = ""
        self.launch = None
        self.launch_edge = None
        self.launch_time = None
        self.start_time = None
        self.pin_time = None
        self.arrival = None
        self.end_pin = None
        self.end_edge = None
        self.capture = None
        self.capture_edge = None
        self.latency = None
        self.check = None
        self.path_delay = False
        self.output_end = False


def parse_path(lines):
    path = TimedPath()
    fields = {}
    position = 0
    for key in ("Startpoint:", "Endpoint:", "Path Group:", "Path Type:"):
        line = lines[position] if position < len(lines) else ""
        if not line.startswith(key):
            raise Unreadable(f"expected {key}, found {line!r}")
        fields[key] = line[len(key):].strip()
        position += 1
        if key in ("Startpoint:", "Endpoint:") and position < len(lines) and re.fullmatch(r"\s+\(.*\)", lines[position]):
            fields[key] += " " + lines[position].strip()
            position += 1
    path.endpoint = fields["Endpoint:"]
    path.side = fields["Path Type:"]
    if path.side not in ("min", "max"):
        raise Unreadable(f"path type {path.side}")
    section = "data"
    for line in lines[position:]:
        stripped = line.strip()
        if stripped == "" or re.fullmatch(r"-+", stripped) or re.fullmatch(r"Delay\s+Time\s+Description", stripped):
            continue
        both = re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+(?:([\^v]) )?(.+)", stripped)
        single = re.fullmatch(rf"({NUMBER})\s+(?:([\^v]) )?(.+)", stripped)
        if both:
            delay, at, marker, description = float(both.group(1)), float(both.group(2)), both.group(3), both.group(4)
        elif single:
            delay, at, marker, description = None, float(single.group(1)), single.group(2), single.group(3)
        else:
            raise Unreadable(f"unparsed line {line!r}")
        clock = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", description)
        pin = re.fullmatch(r"(\S+) \((\S+)\)", description)
        if section == "data":
            if description == "data arrival time" and delay is None:
                path.arrival = at
                section = "required"
            elif clock and delay is not None and path.launch is None and path.start_time is None:
                path.launch, path.launch_edge, path.launch_time = clock.group(1), clock.group(2), at
            elif description in ("clock network delay (propagated)", "clock source latency") and delay is not None:
                pass
            elif description == "input external delay" and delay is not None and path.start_time is None:
                path.start_time = at
            elif pin and delay is not None and marker:
                if pin.group(2) == "in":
                    if path.start_time is None or path.pin_time is not None:
                        raise Unreadable(f"input pin line {line!r} out of place")
                    path.pin_time = at
                path.end_pin, path.end_edge = pin.group(1), "rise" if marker == "^" else "fall"
            else:
                raise Unreadable(f"unparsed line {line!r}")
        elif section == "required":
            if clock and delay is not None and path.capture is None:
                path.capture, path.capture_edge = clock.group(1), clock.group(2)
            elif description == "clock network delay (propagated)" and delay is not None:
                path.latency = delay
            elif description == "clock network delay (ideal)":
                raise Unreadable("an ideal capture clock in a propagated-clock report")
            elif description in CHECK_LINES and delay is not None:
                if CHECK_LINES[description] != ("setup" if path.side == "max" else "hold"):
                    raise Unreadable(f"{description} in a {path.side} path")
                path.check = delay
            elif description in ("max_delay", "min_delay") and delay is not None:
                path.path_delay = True
            elif description == "output external delay" and delay is not None:
                path.output_end = True
            elif description == "data required time" and delay is None:
                section = "summary"
            elif description in IGNORED_LINES or description == "clock source latency":
                pass
            elif pin and delay is None:
                pass
            else:
                raise Unreadable(f"unparsed line {line!r}")
        elif section == "summary":
            if description in ("data required time", "data arrival time") and delay is None:
                continue
            if re.fullmatch(r"slack \((MET|VIOLATED)\)", description) and delay is None:
                section = "done"
                continue
            raise Unreadable(f"unparsed line {line!r}")
        else:
            raise Unreadable(f"text after the slack: {line!r}")
    if section != "done" or path.arrival is None or path.end_pin is None:
        raise Unreadable(f"incomplete path to {path.endpoint}")
    return path


def input_figure(path, targets):
    """(kind, first, second, value) of a path from an input, timed from the pin as the view's arcs are."""
    if path.pin_time is None:
        raise Unreadable(f"path to {path.endpoint} does not start at an input pin")
    data = path.arrival - path.pin_time
    # A bound with no capture clock ends where case analysis stops the path, and has no arc
    if path.output_end and path.path_delay and path.endpoint.endswith("(internal path endpoint)"):
        return ("bound", None, None, data)
    if path.output_end:
        if path.side != "max":
            raise Unreadable(f"an earliest path to output {path.end_pin}, where only the latest is reported")
        return ("through", path.end_pin, path.end_edge, data)
    if path.path_delay:
        if (path.end_pin, path.side) not in targets:
            raise Unreadable(f"bound to {path.end_pin} without the capture clock's latency")
        path.capture, path.capture_edge, path.latency = targets[(path.end_pin, path.side)]
    if path.capture is None or path.latency is None or path.check is None:
        raise Unreadable(f"path to {path.endpoint} lacks its capture clock, latency or check")
    if path.side == "max":
        return ("setup", path.capture, path.capture_edge, data - path.latency - path.check)
    return ("hold", path.capture, path.capture_edge, path.latency - data + path.check)


def parse_latency(lines):
    """report_clock_latency: {(clock, edge): (min, max)} for rise -> rise and fall -> fall."""
    latencies = {}
    clock = edge = None
    for line in lines:
        stripped = line.strip()
        if stripped == "" or re.fullmatch(r"-+", stripped) or re.fullmatch(r"min\s+max", stripped):
            continue
        match = re.fullmatch(r"Clock (\S+)", stripped)
        if match:
            clock = match.group(1)
            continue
        match = re.fullmatch(r"(rise|fall) -> (rise|fall)", stripped)
        if match:
            if match.group(1) != match.group(2):
                raise Unreadable(f"inverting clock path {stripped!r}, which the views do not model")
            edge = match.group(1)
            continue
        match = re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+latency", stripped)
        if match and clock and edge:
            latencies[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
            continue
        if re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+source latency", stripped) \
                or re.fullmatch(rf"({NUMBER})\s+network latency \S+", stripped) \
                or re.fullmatch(rf"({NUMBER})\s+skew", stripped) \
                or re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+internal clock latency", stripped):
            continue
        raise Unreadable(f"unparsed latency line {line!r}")
    return latencies


def parse_flat(path):
    report = FlatReport()
    lines = path.read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or not re.fullmatch(r"flat arran_ttr (\w+) (\w+)", lines[0]):
        raise Unreadable(f"{path.name}: no title line")
    report.title = lines[0]
    position = 1
    input_lines = []
    while position < len(lines) and not lines[position].startswith("pass "):
        words = lines[position].split()
        if words and words[0] == "input":
            input_lines.append(lines[position])
        elif words and words[0] == "clock" and len(words) >= 9 and words[2] == "period" and words[4] == "waveform" \
                and words[7] == "sources":
            report.clocks[words[1]] = {"period": float(words[3]), "rise": float(words[5]),
                                       "fall": float(words[6]), "sources": words[8:]}
        elif words and words[0] == "load" and len(words) == 3:
            report.loads[words[1]] = float(words[2])
        elif words and words[0] == "slew" and len(words) == 6:
            report.slews[words[1]] = [float(word) for word in words[2:]]
        else:
            raise Unreadable(f"{path.name}: unparsed header line {lines[position]!r}")
        position += 1
    report.inputs = read_inputs(input_lines, path.name)
    if lines[-1] != "end":
        raise Unreadable(f"{path.name}: the report does not end with 'end'; the session stopped early")
    lines.pop()

    # Blocks, each from its marker line to the next
    blocks = []
    for number in range(position, len(lines)):
        line = lines[number]
        if re.fullmatch(r"pass (sdc|none)", line) or re.fullmatch(r"input \S+ (rise|fall)", line) \
                or re.fullmatch(r"output \S+ (rise|fall)", line) or line == "latency":
            blocks.append([line, []])
        elif not blocks:
            raise Unreadable(f"{path.name}: unparsed line {line!r}")
        else:
            blocks[-1][1].append(line)
    current = None
    for marker, body in blocks:
        words = marker.split()
        try:
            if words[0] == "pass":
                if body:
                    raise Unreadable(f"text after {marker!r}")
                current = report.passes.setdefault(words[1], {"inputs": {}, "outputs": {}, "latency": None})
            elif current is None:
                raise Unreadable(f"{marker!r} ahead of any pass")
            elif words[0] == "input":
                port, edge = words[1], words[2]
                current["inputs"][(port, edge)] = parse_input_block(body)
            elif words[0] == "output":
                current["outputs"][(words[1], words[2])] = parse_output_block(words[1], words[2], body)
            else:
                current["latency"] = parse_latency(body)
        except Unreadable as error:
            raise Unreadable(f"{path.name}, block {marker!r}: {error}")
    for name in ("sdc", "none"):
        if name not in report.passes or report.passes[name]["latency"] is None:
            raise Unreadable(f"{path.name}: pass {name} is missing or incomplete")
    derated, underated = report.passes["sdc"], report.passes["none"]
    if set(derated["inputs"]) != set(underated["inputs"]) or set(derated["outputs"]) != set(underated["outputs"]):
        raise Unreadable(f"{path.name}: the two passes cover different ports")
    for port, edge in underated["inputs"]:
        if (port, "rise" if edge == "fall" else "fall") not in underated["inputs"]:
            raise Unreadable(f"{path.name}: input {port} has one start transition only")
    clock_ports = {source for clock in report.clocks.values() for source in clock["sources"]}
    if set(report.slews) != {port for port, _ in underated["inputs"]} - clock_ports:
        raise Unreadable(f"{path.name}: the slews do not cover exactly the data inputs")
    return report


def split_paths(body):
    """Path texts of a block, with the latency lines of bounds, or none after 'No paths found.'"""
    targets = {}
    paths = []
    current = None
    no_paths = False
    for line in body:
        match = re.fullmatch(rf"target (\S+) (min|max) (\S+) ([\^v]) ({NUMBER})", line)
        if match:
            targets[(match.group(1), match.group(2))] = (match.group(3), "rise" if match.group(4) == "^" else "fall",
                                                         float(match.group(5)))
            current = None
        elif line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif line == "No paths found.":
            no_paths = True
        elif current is not None:
            current.append(line)
        elif line.strip() != "":
            raise Unreadable(f"unparsed line {line!r}")
    if no_paths and paths:
        raise Unreadable("both paths and 'No paths found.'")
    if not no_paths and not paths:
        raise Unreadable("neither paths nor 'No paths found.'")
    return [parse_path(lines) for lines in paths], targets


def parse_input_block(body):
    paths, targets = split_paths(body)
    return [input_figure(path, targets) for path in paths]


def parse_output_block(port, edge, body):
    """Clock to output of the latest and earliest path from the registers: {(clock, edge, transition, side): value}."""
    paths, targets = split_paths(body)
    if targets:
        raise Unreadable("latency lines in an output's block")
    figures = {}
    for path in paths:
        if path.end_pin != port or path.end_edge != edge or not path.output_end or path.launch is None \
                or path.pin_time is not None:
            raise Unreadable(f"path to {path.endpoint} is not from a register to {port} {edge}")
        key = (path.launch, path.launch_edge, path.end_edge, path.side)
        if key in figures:
            raise Unreadable(f"two paths for {key}")
        figures[key] = path.arrival - path.launch_time
    return figures


# Figures

def flat_figures(report, derate):
    """Flat figures keyed as the view's arcs, with notes on what the views leave out."""
    figures = {}
    earliest = {}
    bounds = 0
    section = report.passes[derate]
    clocks = report.clocks
    for (port, transition), paths in section["inputs"].items():
        for kind, first, second, value in paths:
            if kind == "bound":
                bounds += 1
                continue
            if kind == "through":
                key = ("through", first, port, None, second)
                figures[key] = max(figures.get(key, value), value)
                continue
            if first not in clocks:
                raise Unreadable(f"{port} is captured by {first}, which the report's clocks do not list")
            for source in clocks[first]["sources"]:
                key = (kind, port, source, second, transition)
                figures[key] = max(figures.get(key, value), value)
    for (port, _), paths in section["outputs"].items():
        for (clock, edge, transition, side), value in paths.items():
            if clock not in clocks:
                raise Unreadable(f"{port} is launched by {clock}, which the report's clocks do not list")
            for source in clocks[clock]["sources"]:
                key = ("output", port, source, edge, transition)
                (figures if side == "max" else earliest)[key] = value
    for (clock, edge), (low, high) in section["latency"].items():
        for source in clocks[clock]["sources"]:
            figures[("latency_min", source, source, None, edge)] = low
            figures[("latency_max", source, source, None, edge)] = high
    return figures, earliest, bounds


def describe(key):
    kind, port, related, edge, transition = key
    if kind.startswith("latency"):
        return f"{kind.replace('_', ' ')} {port} {transition}"
    if kind == "through":
        return f"{related} through to {port} {transition}"
    return f"{kind} {port} {transition} against {related} {edge}"


def compare_view(folder, name, reports):
    """Failures and notes for one view."""
    view_path = folder / f"arran_ttr_{name}.lib"
    arcs, directions = read_view(view_path)
    report = reports[name]
    loads = report.loads
    figures, earliest, bounds = flat_figures(report, "none")
    derated, _, _ = flat_figures(report, "sdc")
    failures = []
    notes = []
    compared = 0
    largest = (0.0, None)

    # Every port of the view is in the report, and each flat figure has its arc
    reported = {port for port, _ in report.passes["none"]["inputs"]} | {port for port, _ in report.passes["none"]["outputs"]}
    reported |= {source for clock in report.clocks.values() for source in clock["sources"]}
    for port in sorted(set(directions) - reported):
        failures.append(f"port {port} is in the view but not in the flat report")
    for port in sorted(reported - set(directions)):
        failures.append(f"port {port} is in the flat report but not in the view")
    for key in sorted(set(figures) - set(arcs), key=str):
        failures.append(f"{describe(key)}: flat {figures[key]:.5f} ns, no arc in the view")
    for key in sorted(set(arcs) - set(figures), key=str):
        failures.append(f"{describe(key)}: arc in the view, no such path in the flat report")

    for key in sorted(set(arcs) & set(figures), key=str):
        kind, port = key[0], key[1]
        if kind in ("output", "through"):
            if port not in loads:
                failures.append(f"{describe(key)}: the SDC sets no load on {port}")
                continue
            value = at_load(arcs[key], loads[port])
        else:
            if not isinstance(arcs[key], float):
                failures.append(f"{describe(key)}: a table where a single value was expected")
                continue
            value = arcs[key]
        flat = figures[key]
        limit = max(RELATIVE_LIMIT * abs(flat), ABSOLUTE_LIMIT_NS)
        difference = value - flat
        compared += 1
        if abs(difference) > abs(largest[0]):
            largest = (difference, key)
        if abs(difference) > limit:
            failures.append(f"{describe(key)}: view {value:.5f} ns, flat {flat:.5f} ns, off by {difference:+.5f} (limit {limit:.5f})")

    # What the views leave out, for the notes
    ocv = {}
    for key, flat in figures.items():
        if key in derated:
            kind = key[0]
            change = derated[key] - flat
            if abs(change) > abs(ocv.get(kind, (0.0, None))[0]):
                ocv[kind] = (change, key)
    for kind in sorted(ocv):
        change, key = ocv[kind]
        notes.append(f"the SDC's derates move {describe(key)} by {change:+.5f} ns, the most for {kind}; the view leaves them out")
    spread = max(((figures[key] - low, key) for key, low in earliest.items()), default=(0.0, None), key=lambda item: item[0])
    if spread[1]:
        notes.append(f"clock to output is the latest path; the earliest is {spread[0]:.5f} ns shorter at {describe(spread[1])}")
    if bounds:
        notes.append(f"{bounds} bounded paths end where case analysis stops them, with no capture clock and no arc")
    if largest[1]:
        notes.append(f"largest difference {largest[0]:+.5f} ns at {describe(largest[1])}")
    return compared, failures, notes


# Flat reports, made or reused

def digest(path, cache={}):
    if path not in cache:
        hasher = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        cache[path] = hasher.hexdigest()
    return cache[path]


def read_inputs(lines, name):
    """The 'input KIND PATH SHA256' lines of a view's source record or a flat report."""
    inputs = []
    for line in lines:
        words = line.split()
        if len(words) != 4 or words[0] != "input" or words[1] not in ("database", "sdc", "spef", "script", "liberty"):
            raise Unreadable(f"{name}: unparsed line {line!r}")
        inputs.append(tuple(words[1:]))
    kinds = [kind for kind, _, _ in inputs]
    for kind in ("database", "sdc", "spef", "script", "liberty"):
        if kind not in kinds:
            raise Unreadable(f"{name}: no {kind} input")
    return inputs


def changed_inputs(inputs):
    return [path for _, path, sha in inputs if not os.path.exists(path) or digest(path) != sha]


def flat_reports(folder, names):
    """Flat report of each view, reused when it comes from the view's inputs, else made afresh."""
    reports = {}
    errors = {}
    pending = []
    sources = {}
    for name in names:
        mode, corner = name.split("_")
        source_path = folder / f"arran_ttr_{name}.source"
        report_path = folder / f"arran_ttr_{name}.flat.rpt"
        try:
            inputs = read_inputs(source_path.read_text().splitlines(), source_path.name)
            changed = changed_inputs(inputs)
            if changed:
                raise Unreadable(f"the view was written from other inputs than the present {', '.join(changed)}")
        except (Unreadable, OSError) as error:
            errors[name] = str(error)
            continue
        sources[name] = inputs
        try:
            with open(report_path) as stream:
                head = [stream.readline().rstrip("\n") for _ in range(len(inputs) + 1)]
            reuse = head[1:] == [f"input {kind} {path} {sha}" for kind, path, sha in inputs]
        except OSError:
            reuse = False
        if reuse:
            print(f"compare_liberty: {name}: {report_path.name} comes from the view's inputs")
        else:
            spef = next(path for kind, path, _ in inputs if kind == "spef")
            database = next(path for kind, path, _ in inputs if kind == "database")
            pending.append((name, mode, corner, database, spef, report_path))

    running = []
    while pending or running:
        while pending and len(running) < SESSIONS:
            name, mode, corner, database, spef, report_path = pending.pop(0)
            environment = dict(os.environ, VIEWS_DB=database, VIEWS_OUT=str(Path(spef).parent),
                               VIEWS_CORNER=corner, VIEWS_MODE=mode, VIEWS_FLAT=str(report_path.resolve()))
            log = open(folder / f"arran_ttr_{name}.flat.log", "w")
            print(f"compare_liberty: {name}: flat report in openroad")
            process = subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "2", str(WRITER)],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
            running.append((name, process, time.time(), log))
        time.sleep(2)
        for entry in list(running):
            name, process, started, log = entry
            if process.poll() is None and time.time() - started < SESSION_TIMEOUT_S:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                errors[name] = f"flat report timed out after {SESSION_TIMEOUT_S} s"
            elif process.returncode != 0:
                errors[name] = f"flat report failed (exit {process.returncode}), see arran_ttr_{name}.flat.log"
            else:
                print(f"compare_liberty: {name}: flat report took {time.time() - started:.0f} s")
            log.close()
            running.remove(entry)

    for name in names:
        if name in errors:
            continue
        try:
            report = parse_flat(folder / f"arran_ttr_{name}.flat.rpt")
            if report.inputs != sources[name]:
                raise Unreadable("the flat report comes from other inputs than the view")
            if report.title != f"flat arran_ttr {name.replace('_', ' ')}":
                raise Unreadable(f"the flat report is titled {report.title!r}")
            reports[name] = report
        except (Unreadable, OSError) as error:
            errors[name] = str(error)
    return reports, errors


def main(arguments):
    if not arguments or arguments[0].startswith("-"):
        print(__doc__.strip())
        return 2
    folder = Path(arguments[0])
    names = arguments[1:] or [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    for name in names:
        if name.count("_") != 1 or name.split("_")[0] not in MODES or name.split("_")[1] not in CORNERS:
            print(f"compare_liberty: unknown view {name}")
            return 2
    failed = 0
    compared_total = 0
    missing = [name for name in names if not (folder / f"arran_ttr_{name}.lib").exists()]
    for name in missing:
        print(f"FAIL {name}: no view arran_ttr_{name}.lib in {folder}")
        failed += 1
    present = [name for name in names if name not in missing]
    reports, errors = flat_reports(folder, present)
    for name in present:
        if name in errors:
            print(f"FAIL {name}: {errors[name]}")
            failed += 1
            continue
        try:
            compared, failures, notes = compare_view(folder, name, reports)
        except (Unreadable, OSError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        compared_total += compared
        for note in notes:
            print(f"note {name}: {note}")
        for failure in failures:
            print(f"FAIL {name}: {failure}")
        failed += len(failures)
        print(f"compare_liberty: {name}: {compared} figures compared, {len(failures)} failed")
    print(f"compare_liberty: {len(names)} views, {compared_total} figures, {failed} failures "
          f"(limit 1% or 5 ps, whichever is larger)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
