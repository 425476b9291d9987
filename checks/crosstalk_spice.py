#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crosstalk_spice.py  circuit simulation of crosstalk glitch and delay cases
# ----------------------------------------------------------------------------

import argparse
import csv
import gzip
import hashlib
import itertools
import json
import math
import os
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crosstalk  # noqa: E402
from crosstalk import ScreenError  # noqa: E402

CORNERS = {"SS": {"volts": 0.63, "temp": 100}, "FF": {"volts": 0.77, "temp": 0}}
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
VT_LIBERTY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MASTER_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLEW_SPAN = 0.8

# Time line of every deck (ps). Flops and clock gates are set by a clock
# pulse first, so that no latch starts from an operating point of its own
# choosing, and the aggressors cross mid-supply at ALIGN.
INIT_RISE = 20.0
INIT_FALL = 120.0
INIT_EDGE = 20.0
DATA_CHANGE = 160.0
WINDOW = 330.0
ALIGN = 550.0
STOP = 950.0

# Real cells per deck. The largest couplings get the aggressor's own cell,
# the rest an ideal ramp at the driver pin with the timer's fastest edge.
AGGRESSOR_CELLS = 6
RECEIVER_CELLS = 6
PASSES = 2
ALIGN_TOLERANCE = 10.0

# A glitch deck's aggressors may need a third run to cross within the
# tolerance (the partition's _16677_ at SS missed it by 0.02 ps after two).
GLITCH_PASSES = 3


def fail(text):
    raise ScreenError(text)


def spice_time(value):
    return f"{value:.3f}p"


def master_vt(master):
    match = MASTER_VT.search(master)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<open>[\w.]+)\s*\((?P<name>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r'|(?P<key>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))'
    r"|(?P<complex>[\w.]+)\s*\((?P<items>[^()]*)\)\s*;?)", re.S)


class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.groups = []


def parse_group(text, position, group, where):
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                fail(f"{where}: Liberty text not understood near '{text[position:position + 40].strip()}'")
            return position
        position = match.end()
        if match.group("open"):
            child = Group(match.group("open"), match.group("name"))
            group.groups.append(child)
            position = parse_group(text, position, child, where)
        elif match.group("close"):
            return position
        elif match.group("key"):
            group.attributes[match.group("key")] = match.group("value").strip().strip('"')
        else:
            group.attributes[match.group("complex")] = match.group("items")


def table_values(text):
    return [float(item) for item in re.findall(r"[-+0-9.eE]+", text.replace("\\", " "))]


class Table:
    def __init__(self, group, time_scale, load_scale):
        self.slews = [value * time_scale for value in table_values(group.attributes.get("index_1", ""))]
        self.loads = [value * load_scale for value in table_values(group.attributes.get("index_2", ""))]
        values = [value * time_scale for value in table_values(group.attributes.get("values", ""))]
        if not self.slews or not self.loads or len(values) != len(self.slews) * len(self.loads):
            fail(f"delay table {group.name} is not a two-index table")
        self.values = [values[row * len(self.loads):(row + 1) * len(self.loads)] for row in range(len(self.slews))]

    def lookup(self, slew, load):
        def bracket(axis, value):
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            low, high = axis[index], axis[index + 1]
            return index, (value - low) / (high - low)

        row, x = bracket(self.slews, slew)
        column, y = bracket(self.loads, load)
        corner = self.values
        return ((1 - x) * (1 - y) * corner[row][column] + x * (1 - y) * corner[row + 1][column]
                + (1 - x) * y * corner[row][column + 1] + x * y * corner[row + 1][column + 1])


class Cell:
    def __init__(self, group, time_scale, load_scale):
        self.name = group.name
        self.pins = {}
        self.sequential = any(child.kind in ("ff", "latch", "statetable") for child in group.groups)
        for child in group.groups:
            if child.kind == "pin":
                self.add_pin(child, {}, time_scale, load_scale)
            elif child.kind == "bus":
                inherited = {key: child.attributes[key] for key in ("direction", "capacitance")
                             if key in child.attributes}
                self.add_pin(child, {}, time_scale, load_scale)
                for pin in child.groups:
                    if pin.kind == "pin":
                        self.add_pin(pin, inherited, time_scale, load_scale)

    def add_pin(self, group, inherited, time_scale, load_scale):
        attributes = dict(inherited)
        attributes.update(group.attributes)
        capacitances = [float(attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                        if key in attributes]
        arcs = []
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            tables = {child.kind: Table(child, time_scale, load_scale) for child in timing.groups
                      if child.kind in ("cell_rise", "cell_fall") and "index_2" in child.attributes}
            arcs.append({"related": timing.attributes.get("related_pin", "").strip('"'),
                         "type": timing.attributes.get("timing_type", "combinational"), "tables": tables})
        self.pins[group.name] = {
            "direction": attributes.get("direction", ""),
            "capacitance": max(capacitances, default=0.0) * load_scale,
            "function": attributes.get("function"),
            "arcs": arcs,
        }

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        bus = re.sub(r"\[\d+\]$", "", name)
        if bus in self.pins:
            return self.pins[bus]
        fail(f"cell {self.name} has no pin {name} in its Liberty")

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def delay(self, related, output, rising, slew, load):
        for arc in self.pin(output)["arcs"]:
            if arc["related"] == related:
                table = arc["tables"].get("cell_rise" if rising else "cell_fall")
                if table is not None:
                    return table.lookup(slew, load)
        fail(f"cell {self.name} has no delay from {related} to {output}")


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    fail("Liberty group without its closing brace")


class Liberty:
    """Cells of several Liberty files, read only where they are wanted."""

    def __init__(self):
        self.cells = {}

    def read(self, path, wanted):
        path = Path(path)
        if not path.is_file():
            fail(f"no file {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source:
            text = source.read()
        header = text[:20000]
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", header)
        clock = re.search(r'time_unit\s*:\s*"?([0-9.]+)(\w+)"?', header)
        if not unit or not clock:
            fail(f"{path}: no capacitance or time unit")
        load_scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1e3}[unit.group(2).lower()]
        time_scale = float(clock.group(1)) * {"ps": 1.0, "ns": 1e3}[clock.group(2).lower()]
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
            if match.group(1) not in wanted or match.group(1) in self.cells:
                continue
            block = re.sub(r"/\*.*?\*/", "", text[match.end():block_end(text, match.end())], flags=re.S)
            block = re.sub(r"\\[ \t]*\n", " ", block)
            group = Group("cell", match.group(1))
            parse_group(block, 0, group, f"{path} cell {match.group(1)}")
            self.cells[group.name] = Cell(group, time_scale, load_scale)

    def cell(self, name):
        if name not in self.cells:
            fail(f"no Liberty view of cell {name}")
        return self.cells[name]


def kit_liberty(kit, corner, masters, extra=()):
    liberty = Liberty()
    wanted = set(masters)
    vts = {master_vt(master) for master in masters} - {None}
    for vt in sorted(vts):
        for group, stamp in LIBERTY_GROUPS.items():
            found = sorted(Path(kit, "lib", "NLDM").glob(f"asap7sc7p5t_{group}_{VT_LIBERTY[vt]}_{corner}_nldm_{stamp}.lib*"))
            if len(found) != 1:
                fail(f"no single {group} {VT_LIBERTY[vt]} {corner} Liberty in {kit}")
            liberty.read(found[0], wanted)
    for path in extra:
        liberty.read(path, wanted)
    missing = sorted(wanted - set(liberty.cells))
    if missing:
        fail(f"no Liberty view of {', '.join(missing[:5])}")
    return liberty


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def boolean(text):
    """Liberty function as a Python function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&+|^()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values, inner=inner: not inner(values)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"function '{text}' not understood")
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            other = primary()
            node = lambda values, one=node, two=other: one(values) != two(values)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            other = exclusive()
            node = lambda values, one=node, two=other: one(values) and two(values)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            other = conjunction()
            node = lambda values, one=node, two=other: one(values) or two(values)
        return node

    result = disjunction()
    if position != len(tokens):
        fail(f"function '{text}' not understood")
    return result


def sensitizing(function, inputs, pin):
    """Values of the other inputs under which the pin alone sets the output,
    and whether the output follows the pin (positive) or not."""
    others = [name for name in inputs if name != pin]
    for values in itertools.product([False, True], repeat=len(others)):
        assignment = dict(zip(others, values))
        low = function({**assignment, pin: False})
        high = function({**assignment, pin: True})
        if low != high:
            return assignment, high
    return None, None


def holding(function, inputs, level):
    """Input values that hold the output at the level with the fewest
    conducting paths, which is the one under which most inputs could flip it."""
    best = None
    for values in itertools.product([False, True], repeat=len(inputs)):
        assignment = dict(zip(inputs, values))
        if function(assignment) != level:
            continue
        sensitive = sum(function({**assignment, name: not assignment[name]}) != level for name in inputs)
        if best is None or sensitive > best[0]:
            best = (sensitive, assignment)
    return None if best is None else best[1]


# ----------------------------------------------------------------------------
# Kit cell netlists
# ----------------------------------------------------------------------------

class CellNetlists:
    """Transistor netlists of the kit's cells with their extracted wiring.
    Devices are renamed to start with N, which the compact model needs, and
    the drawn width is dropped, as the model takes the fin count."""

    def __init__(self, directory):
        self.directory = Path(directory)
        self.subckts = {}
        self.loaded = set()

    def load(self, vt):
        if vt in self.loaded:
            return
        path = self.directory / f"asap7sc7p5t_28_{vt}.sp"
        if not path.is_file():
            fail(f"no file {path}")
        lines = []
        with path.open() as source:
            for line in source:
                line = line.rstrip("\n")
                if line.startswith("+") and lines:
                    lines[-1] += " " + line[1:]
                else:
                    lines.append(line)
        current = None
        for line in lines:
            lowered = line.lower()
            if lowered.startswith(".subckt"):
                current = line.split()[1]
                self.subckts[current] = [line]
            elif current is not None:
                self.subckts[current].append(line)
                if lowered.startswith(".ends"):
                    current = None
        self.loaded.add(vt)

    def has(self, master):
        vt = master_vt(master)
        if vt is None:
            return False
        self.load(vt)
        return master in self.subckts

    def ports(self, master):
        if not self.has(master):
            fail(f"no netlist of cell {master}")
        return self.subckts[master][0].split()[2:]

    @staticmethod
    def clean(line):
        line = re.sub(r"\s\$.*", "", line)
        if re.match(r"^M\w*\s", line):
            fields = ["N" + line.split()[0]] + [field for field in line.split()[1:] if not field.upper().startswith("W=")]
            line = " ".join(fields)
        return line

    def text(self, masters):
        out = []
        for master in sorted(masters):
            if not self.has(master):
                fail(f"no netlist of cell {master}")
            prefix = f"PM_{master}%"
            for name in sorted(name for name in self.subckts if name.startswith(prefix)):
                out += [self.clean(line) for line in self.subckts[name]]
            out += [self.clean(line) for line in self.subckts[master]]
        return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Level context
# ----------------------------------------------------------------------------

class Level:
    """One level at one corner: its extraction, the screen's net table and
    estimate, the Liberty of every cell that a deck may hold and the kit's
    cell netlists."""

    def __init__(self, arguments, corner, spef, netlist, classes):
        self.name = arguments.level
        self.corner = corner
        self.volts = CORNERS[corner]["volts"]
        self.temp = CORNERS[corner]["temp"]
        self.spef = spef
        self.netlist = netlist
        self.classes = classes
        self.nets = crosstalk.load_nets(Path(arguments.screen_dir) / f"nets.{corner}.tsv")
        self.models = Path(arguments.models)
        self.cells = CellNetlists(arguments.cell_netlists)
        if not Path(arguments.sdc).is_file():
            fail(f"no file {arguments.sdc}")
        sdc = Path(arguments.sdc).read_text()
        driving = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", sdc)
        load = re.search(r"set_load\s+([0-9.]+)\s+\[all_outputs\]", sdc)
        if not driving or not load:
            fail(f"{arguments.sdc} names no driving cell of the inputs or no output load")
        self.port_cell = driving.group(1)
        self.port_load = float(load.group(1))
        self.partition_nets = {}
        if arguments.partition_nets:
            self.partition_nets = crosstalk.load_nets(str(arguments.partition_nets).replace("@CORNER@", corner))
        masters = {master for master in netlist.master.values()} | {self.port_cell}
        masters |= {row["master"] for row in self.partition_nets.values() if master_vt(row["master"])}
        extra = [str(path).replace("@CORNER@", corner) for path in arguments.liberty]
        self.liberty = kit_liberty(arguments.kit, corner, masters, extra)
        self.figures = crosstalk.net_figures(spef, self.nets, corner)

    def edge(self, net):
        row = self.nets.get(net)
        return row["slew_fast_ps"] if row else 0.0

    def load_cap(self, net):
        row = self.nets[net]
        return row["pin_ff"] + row["wire_ff"]

    def pin_cap(self, kind, name, pin, master):
        if kind == "port":
            return self.port_load
        return self.liberty.cell(master).pin(pin)["capacitance"]

    def driver(self, net):
        """(kind, instance, pin, master) of the net's driver, with a port
        standing for the cell that the constraints drive it with, and a
        partition pin for the partition's own port cell."""
        if net not in self.netlist.driver:
            return None
        kind, name, pin, master = self.netlist.driver[net]
        if kind == "port":
            return ("port", name, "Y", self.port_cell)
        if master == "mfc_partition" and pin in self.partition_nets:
            row = self.partition_nets[pin]
            return ("partition", name, pin, row["master"])
        return (kind, name, pin, master)


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

class Deck:
    def __init__(self, level, title):
        self.level = level
        self.title = title
        self.lines = []
        self.node_names = {}
        self.count = defaultdict(int)
        self.cells = set()
        self.measures = []
        self.attach = {}
        self.pending = []
        self.capacitance = defaultdict(float)
        self.info = {}
        self.stop = STOP

    def element(self, prefix):
        self.count[prefix] += 1
        return f"{prefix}{self.count[prefix]}"

    def node(self, key):
        if key not in self.node_names:
            self.node_names[key] = f"n{len(self.node_names) + 1}"
        return self.node_names[key]

    def add(self, line):
        self.lines.append(line)

    def capacitor(self, one, two, femto):
        if femto > 0 and one != two:
            key = (one, two) if two == "0" or one < two else (two, one)
            self.capacitance[key] += femto

    def ramp(self, node, points):
        # Corners sit on a 0.5 ps grid, because corners of many sources a few
        # fs apart made the simulator's step collapse.
        placed = []
        for time, volts in points:
            time = round(time * 2) / 2
            if placed and time <= placed[-1][0]:
                time = placed[-1][0] + 0.5
            placed.append((time, volts))
        text = " ".join(f"{spice_time(time)} {volts:.4g}" for time, volts in placed)
        self.add(f"{self.element('v')} {node} 0 pwl({text})")

    def instance(self, master, connections):
        ports = self.level.cells.ports(master)
        nodes = []
        for port in ports:
            if port.upper() == "VSS":
                nodes.append("0")
            elif port.upper() == "VDD":
                nodes.append("vdd")
            elif port in connections:
                nodes.append(connections[port])
            else:
                nodes.append(self.node(("open", self.element("o"))))
        self.cells.add(master)
        name = self.element("x")
        self.add(f"{name} {' '.join(nodes)} {master}")
        return name

    def text(self, cells_files):
        # The current tolerance is raised to 0.1 nA, under which the step
        # collapsed on the model's leakage, and gear steps and a start from
        # zero (uic) replaced operating points and trapezoidal steps that
        # failed on some decks at FF. The clock pulse sets every latch long
        # before the measured window.
        level = self.level
        head = [f"* {self.title}",
                f".include {level.models / 'ngspice' / f'7nm_{level.corner}.pm'}",
                *[f".include {name}" for name in ([cells_files] if isinstance(cells_files, str) else cells_files)],
                f".temp {level.temp}",
                ".option abstol=1e-10 vntol=1e-5 klu method=gear",
                f"vdd vdd 0 {level.volts}",
                f"vhi hi 0 {level.volts}",
                "vlo lo 0 0"]
        capacitors = [f"c{index} {one} {two} {femto:.6g}f"
                      for index, ((one, two), femto) in enumerate(sorted(self.capacitance.items()), 1)]
        tail = [f".tran 1p {spice_time(self.stop)} uic", ".control", "run"] + self.measures + ["quit", ".endc", ".end"]
        return "\n".join(head + self.lines + ["* capacitors"] + capacitors + tail) + "\n"


def level_value(level, high):
    return level.volts if high else 0.0


def flop_clock(deck, launch, ramp, level):
    """Clock of a flop or clock gate: the set pulse, then a rising edge at
    launch if one is given."""
    volts = level.volts
    points = [(0, 0), (INIT_RISE, 0), (INIT_RISE + INIT_EDGE, volts), (INIT_FALL, volts), (INIT_FALL + INIT_EDGE, 0)]
    if launch is not None:
        points += [(launch - ramp / 2, 0), (launch + ramp / 2, volts)]
    node = deck.node(("clock", deck.element("k")))
    deck.ramp(node, points)
    return node


def tie(high):
    return "hi" if high else "lo"


def drive_cell(deck, net, driver, output_node, rising, align, quiet_level=None):
    """Instantiates a net's driver cell. With quiet_level the cell holds its
    output at that level, otherwise its output switches in the direction
    given, crossing mid-supply about the time align. Returns the input node
    and the time of its mid-supply crossing, or None for a quiet cell."""
    level = deck.level
    kind, instance, pin, master = driver
    cell = level.liberty.cell(master)
    inputs = cell.inputs()
    output = pin
    if kind != "inst":
        outputs = [name for name, item in cell.pins.items() if item["direction"] == "output"]
        if len(outputs) != 1:
            fail(f"cell {master} has no single output to stand for {instance}")
        output = outputs[0]
    connections = {output: output_node}
    volts = level.volts
    load = level.load_cap(net)

    # The input edge is the fastest of the net on that input, and a port's
    # driving cell gets a step.
    def input_edge(name):
        if kind != "inst":
            return 1.0
        return max(level.edge(level.netlist.input_net(instance, name)), 1.0)

    if master.startswith(("SDFH", "DFFH")):
        # The flop is set to the opposite of its final output by the first
        # clock pulse and launched by the second.
        final = quiet_level if quiet_level is not None else rising
        start = final if quiet_level is not None else not rising
        data = deck.node(("data", deck.element("d")))
        deck.ramp(data, [(0, level_value(level, not start)), (DATA_CHANGE, level_value(level, not start)),
                         (DATA_CHANGE + INIT_EDGE, level_value(level, not final))])
        connections.update({"D": data, "SE": "lo", "SI": "lo"})
        ramp = input_edge("CLK") / SLEW_SPAN
        if quiet_level is not None:
            connections["CLK"] = flop_clock(deck, None, ramp, level)
            deck.instance(master, connections)
            return None
        delay = cell.delay("CLK", output, rising, input_edge("CLK"), load)
        launch = align - delay
        connections["CLK"] = flop_clock(deck, launch, ramp, level)
        deck.instance(master, connections)
        return connections["CLK"], launch
    if master.startswith("ICG"):
        connections.update({"ENA": "hi", "SE": "lo"})
        clock = deck.node(("clock", deck.element("k")))
        connections["CLK"] = clock
        if quiet_level is not None:
            points = [(0, 0), (INIT_RISE, 0), (INIT_RISE + INIT_EDGE, volts)] if quiet_level else [(0, 0)]
            deck.ramp(clock, points)
            deck.instance(master, connections)
            return None
        ramp = input_edge("CLK") / SLEW_SPAN
        delay = cell.delay("CLK", output, rising, input_edge("CLK"), load)
        launch = align - delay
        if rising:
            points = [(0, 0), (launch - ramp / 2, 0), (launch + ramp / 2, volts)]
        else:
            points = [(0, 0), (INIT_RISE, 0), (INIT_RISE + INIT_EDGE, volts), (launch - ramp / 2, volts),
                      (launch + ramp / 2, 0)]
        deck.ramp(clock, points)
        deck.instance(master, connections)
        return clock, launch
    if cell.sequential:
        fail(f"cell {master} is sequential and has no set-up in the decks")
    function = cell.pin(output)["function"]
    if not function:
        fail(f"cell {master} output {output} has no function")
    logic = boolean(function)
    if quiet_level is not None:
        values = holding(logic, inputs, quiet_level)
        if values is None:
            fail(f"cell {master} cannot hold {output} at {int(quiet_level)}")
        connections.update({name: tie(value) for name, value in values.items()})
        deck.instance(master, connections)
        return None
    for switching in inputs:
        others, positive = sensitizing(logic, inputs, switching)
        if others is not None:
            break
    else:
        fail(f"cell {master} has no input that switches {output}")
    connections.update({name: tie(value) for name, value in others.items()})
    source = deck.node(("input", deck.element("a")))
    connections[switching] = source
    input_rises = rising if positive else not rising
    ramp = input_edge(switching) / SLEW_SPAN
    delay = cell.delay(switching, output, rising, input_edge(switching), load)
    start = align - delay - ramp / 2
    deck.ramp(source, [(0, level_value(level, not input_rises)), (start, level_value(level, not input_rises)),
                       (start + ramp, level_value(level, input_rises))])
    deck.instance(master, connections)
    return source, align - delay


def receiver_values(cell, master, pin):
    """Values of a load cell's other inputs, under which the input on the
    victim sets the output. Flops and clock gates keep their clock low."""
    inputs = cell.inputs()
    if master.startswith(("SDFH", "DFFH")):
        values = {name: False for name in inputs if name != pin}
        if pin == "SI":
            values["SE"] = True
        return values
    if master.startswith("ICG"):
        return {name: False for name in inputs if name != pin}
    if cell.sequential:
        fail(f"cell {master} is sequential and has no set-up in the decks")
    outputs = [name for name, item in cell.pins.items() if item["direction"] == "output" and item["function"]]
    others = None
    for output in outputs:
        others, _ = sensitizing(boolean(cell.pin(output)["function"]), inputs, pin)
        if others is not None:
            break
    return {name: others[name] if others else False for name in inputs if name != pin}


def receiver_cell(deck, master, pin, node):
    """A load cell with its input on the victim and its other inputs at
    values under which that input sets the output."""
    values = receiver_values(deck.level.liberty.cell(master), master, pin)
    connections = {pin: node}
    connections.update({name: tie(value) for name, value in values.items()})
    deck.instance(master, connections)


def kept_tree(spef, net, targets):
    """Nodes of a net on its wires from the driver to the target nodes, and
    for every other node the kept node where its branch leaves them."""
    start = spef.driver_node(net)
    graph = defaultdict(list)
    for one, other, ohms in spef.resistors.get(net, []):
        graph[one].append(other)
        graph[other].append(one)
    parent = {start: None}
    order = [start]
    for node in order:
        for following in graph[node]:
            if following not in parent:
                parent[following] = node
                order.append(following)
    kept = {start}
    for target in targets:
        node = target
        while node is not None and node not in kept:
            kept.add(node)
            node = parent.get(node)
    attach = {}
    for node in order:
        attach[node] = node if node in kept else attach[parent[node]]
    return kept, attach


def net_rc(deck, net, modeled, done_pairs, victim=None):
    """Resistors and ground capacitors of a net, and its couplings: to a
    modeled net as a capacitor between the two, to any other to ground. An
    aggressor keeps only its wires from the driver to the nodes that couple
    to the victim, with the capacitance of every other branch where that
    branch leaves them."""
    spef = deck.level.spef
    if victim is None or net == victim:
        place = lambda node: node
        kept = None
    else:
        targets = {node for node, other, _, _ in spef.links.get(net, []) if other == victim}
        kept, attach = kept_tree(spef, net, targets)
        place = lambda node: attach.get(node, spef.driver_node(net))
    deck.attach[net] = place
    for one, other, ohms in spef.resistors.get(net, []):
        if kept is None or (one in kept and other in kept):
            deck.add(f"{deck.element('r')} {deck.node((net, one))} {deck.node((net, other))} {max(ohms, 1e-3):.6g}")
    for node, femto in spef.ground.get(net, []):
        deck.capacitor(deck.node((net, place(node))), "0", femto)
    for node, other, other_node, femto in spef.links.get(net, []):
        if other in modeled:
            pair = tuple(sorted([(net, node), (other, other_node)])) + (femto,)
            if pair in done_pairs:
                done_pairs.discard(pair)
                continue
            done_pairs.add(pair)
            deck.pending.append((net, node, other, other_node, femto))
        else:
            deck.capacitor(deck.node((net, place(node))), "0", femto)


def couple(deck):
    """Capacitors between modeled nets, placed once every net is reduced."""
    for net, node, other, other_node, femto in deck.pending:
        deck.capacitor(deck.node((net, deck.attach[net](node))), deck.node((other, deck.attach[other](other_node))), femto)
    deck.pending = []


def pin_node(kind, name, pin):
    return name if kind == "port" else f"{name}:{pin}"


def net_loads(deck, net):
    """Every load pin of a net as its Liberty capacitance."""
    level = deck.level
    place = deck.attach.get(net, lambda node: node)
    for kind, name, pin, direction, master in level.spef.pins.get(net, []):
        if (kind == "inst" and direction != "O") or (kind == "port" and direction != "I"):
            deck.capacitor(deck.node((net, place(pin_node(kind, name, pin)))), "0", level.pin_cap(kind, name, pin, master))


def coupled_aggressors(level, victim):
    return sorted((other for other in level.spef.coupling[victim] if level.edge(other) > 0),
                  key=lambda other: (-level.spef.coupling[victim][other], other))


def driver_node(deck, net, driver):
    kind = "port" if driver[0] == "port" else "inst"
    return deck.node((net, pin_node(kind, driver[1], driver[2])))


def wiring(deck, victim, aggressors):
    modeled = set(aggressors) | {victim}
    done = set()
    deck.add("* wiring")
    net_rc(deck, victim, modeled, done)
    for other in aggressors:
        net_rc(deck, other, modeled, done, victim)
    couple(deck)


def receivers(deck, victim):
    """The victim's loads, the first ones as cells and the rest as their pin
    capacitance. Returns the observed nodes by pin."""
    level = deck.level
    deck.add("* receivers")
    observed = []
    cells = 0
    for kind, name, pin, direction, master in level.spef.pins.get(victim, []):
        if (kind == "inst" and direction == "O") or (kind == "port" and direction == "I"):
            continue
        node = deck.node((victim, pin_node(kind, name, pin)))
        observed.append((pin_node(kind, name, pin), node))
        if kind == "inst" and cells < RECEIVER_CELLS and level.cells.has(master):
            receiver_cell(deck, master, pin, node)
            cells += 1
        else:
            deck.capacitor(node, "0", level.pin_cap(kind, name, pin, master))
    deck.info["receiver_cells"] = cells
    return observed


def aggressor_drivers(deck, aggressors, rising, align, shifts, quiet_level=None):
    """Drivers of the aggressors, switching in the direction given and
    crossing mid-supply at align, or held at quiet_level where one is given."""
    level = deck.level
    quiet = quiet_level is not None
    deck.add("* aggressors")
    crossings = []
    ramps = 0
    for index, other in enumerate(aggressors):
        net_loads(deck, other)
        driver = level.driver(other)
        if driver is None:
            fail(f"aggressor {other} has no driver")
        node = driver_node(deck, other, driver)
        if index < AGGRESSOR_CELLS and level.cells.has(driver[3]):
            if quiet:
                drive_cell(deck, other, driver, node, None, None, quiet_level=quiet_level)
            else:
                drive_cell(deck, other, driver, node, rising, align + shifts.get(other, 0.0))
                crossings.append((other, node))
        else:
            if quiet:
                deck.ramp(node, [(0, level_value(level, quiet_level))])
            else:
                full = level.edge(other) / SLEW_SPAN
                deck.ramp(node, [(0, level_value(level, not rising)), (align - full / 2, level_value(level, not rising)),
                                 (align + full / 2, level_value(level, rising))])
            ramps += 1
    deck.info.update({"aggressors": len(aggressors), "cells": index + 1 - ramps if aggressors else 0,
                      "ramps": ramps, "crossings": crossings})
    return crossings


def glitch_deck(level, victim, high, shifts):
    """Deck of a quiet victim held at one level with every timed neighbour
    switching towards the other, all crossing mid-supply together."""
    state = "high" if high else "low"
    deck = Deck(level, f"glitch {level.name} {level.corner} {victim} held {state}")
    aggressors = coupled_aggressors(level, victim)
    wiring(deck, victim, aggressors)

    # Victim driver, held
    deck.add("* victim driver")
    driver = level.driver(victim)
    if driver is None:
        fail(f"{victim} has no driver")
    node = driver_node(deck, victim, driver)
    if level.cells.has(driver[3]):
        drive_cell(deck, victim, driver, node, None, None, quiet_level=high)
        held = driver[3]
    else:
        resistance = level.nets[victim]["drive_kohm"] * 1e3
        if resistance <= 0:
            fail(f"{victim} has neither a cell netlist nor a drive resistance for its driver {driver[3]}")
        deck.add(f"{deck.element('r')} {node} {tie(high)} {resistance:.6g}")
        held = f"{driver[3]} as {resistance / 1e3:.3f} kohm"
    observed = [("driver", node)] + receivers(deck, victim)
    crossings = aggressor_drivers(deck, aggressors, not high, ALIGN, shifts)

    # Measures
    extreme = "min" if high else "max"
    for index, (_, point) in enumerate(observed):
        deck.measures.append(f"meas tran base{index} find v({point}) at={spice_time(WINDOW)}")
        deck.measures.append(f"meas tran peak{index} {extreme} v({point}) from={spice_time(WINDOW)} to={spice_time(STOP)}")
    for index, (_, point) in enumerate(crossings):
        deck.measures.append(f"meas tran cross{index} when v({point})={level.volts / 2:.4g} cross=1 "
                             f"from={spice_time(WINDOW)}")
    deck.info.update({"observed": observed, "held": held})
    return deck


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

MEASURE = re.compile(r"^(\w+)\s*=\s*([-+0-9.eE]+)", re.M)


def deck_values(output, returncode, name):
    values = {key.lower(): float(value) for key, value in MEASURE.findall(output)}
    failed = re.findall(r"^.*(?:failed!|[Ee]rror|[Tt]imestep too small|aborted).*$", output, re.M)
    if returncode != 0 or failed:
        return values, f"{name} failed ({returncode}): {failed[0] if failed else 'no message'}"
    return values, None


def run_deck(deck, path, timeout, store=None):
    """Runs one deck. With a store the deck includes only the cells it holds,
    and a deck whose text and inputs match those of a finished run is not
    run again."""
    includes = store.includes(deck) if store else "cells.sp"
    text = deck.text(includes)
    values, error = run_text(text, path, timeout, store, includes)

    # A few decks stop with a time step too small. Such a deck runs again with
    # the step held to 0.5 ps, whose peaks on the top's _02728_ at FF came
    # within 0.1 mV of a run at 0.2 ps steps, and then to 0.1 ps, which the
    # partition's _15094_ at FF needed.
    for sample, step, suffix in (("1p", "0.5p", "fine"), ("0.1p", "0.1p", "finer")):
        fine = re.sub(r"^\.tran 1p (\S+) uic$", rf".tran {sample} \1 0 {step} uic", text, flags=re.M)
        if not error or "ran past" in error or fine == text:
            break
        values, retry = run_text(fine, path.with_name(f"{path.stem}.{suffix}.sp"), timeout, store, includes)
        error = retry and f"{error}; with {step[:-1]} ps steps: {retry}"
    return values, error


def run_text(text, path, timeout, store, includes):
    log = path.with_suffix(".log")
    if store:
        done = path.with_suffix(".done")
        key = store.key(includes)
        if done.is_file() and log.is_file() and path.is_file() and done.read_text() == key \
                and path.read_text() == text:
            values, error = deck_values(log.read_text(), 0, path.name)
            if error is None:
                store.count("reused")
                return values, None
        if done.exists():
            done.unlink()
    path.write_text(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    started = time.monotonic()
    try:
        result = subprocess.run(["ngspice", "-b", path.name], cwd=path.parent, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return None, f"{path.name} ran past {timeout} s"
    log.write_text(result.stdout)
    values, error = deck_values(result.stdout, result.returncode, path.name)
    if store:
        store.count("run", time.monotonic() - started)
        if error is None:
            done.write_text(key)
    return values, error


def prepare(directory, level, masters):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / ".spiceinit").write_text(f"set num_threads=1\nosdi {level.models / 'osdi' / 'bsimcmg.osdi'}\n")
    (directory / "cells.sp").write_text(f"* kit cell netlists for {level.name} {level.corner}\n"
                                        + level.cells.text(masters))


def glitch_case(level, victim, high, directory, timeout, name=None, store=None, passes=GLITCH_PASSES):
    """Runs one victim in one state, with further passes where the
    aggressors missed the common crossing by more than the tolerance."""
    shifts = {}
    name = name or re.sub(r"[^\w]+", "_", victim).strip("_")
    state = "high" if high else "low"
    for attempt in range(1, passes + 1):
        deck = glitch_deck(level, victim, high, shifts)
        values, error = run_deck(deck, directory / f"{name}.{state}.{attempt}.sp", timeout, store)
        if error:
            return {"error": error}
        missing = [key for key in [f"peak{index}" for index in range(len(deck.info["observed"]))]
                   + [f"base{index}" for index in range(len(deck.info["observed"]))]
                   + [f"cross{index}" for index in range(len(deck.info["crossings"]))] if key not in values]
        if missing:
            return {"error": f"{name}.{state}.{attempt}: no measure {', '.join(missing[:4])}"}
        times = [values[f"cross{index}"] * 1e12 for index in range(len(deck.info["crossings"]))]
        spread = max((abs(time - ALIGN) for time in times), default=0.0)
        if spread <= ALIGN_TOLERANCE or attempt == passes:
            break
        for (other, _), time in zip(deck.info["crossings"], times):
            shifts[other] = shifts.get(other, 0.0) + ALIGN - time
    peaks = []
    for index, (label, _) in enumerate(deck.info["observed"]):
        peaks.append((label, abs(values[f"peak{index}"] - values[f"base{index}"]) * 1e3))
    return {"peaks": peaks, "spread": spread, "passes": attempt, **deck.info}


def deck_masters(level, victims):
    """Every cell that the decks of these victims can hold."""
    masters = set()
    for victim in victims:
        for net in [victim] + list(level.spef.coupling[victim]):
            driver = level.driver(net)
            if driver is not None and level.cells.has(driver[3]):
                masters.add(driver[3])
        for kind, name, pin, direction, master in level.spef.pins.get(victim, []):
            if kind == "inst" and direction != "O" and level.cells.has(master):
                masters.add(master)
    return masters


# ----------------------------------------------------------------------------
# Glitch cases
# ----------------------------------------------------------------------------

def pick_cases(level, count):
    """The worst nets of each class by the screen's estimate and by the
    driver-only estimate that it replaced, and of the whole level by the rise
    that the wire's resistance gives the estimate."""
    chosen = {}
    figures = level.figures
    for key in ("glitch", "plain"):
        for label in crosstalk.CLASSES:
            members = sorted((net for net in figures if level.classes[net] == label),
                             key=lambda net: (-figures[net][key], net))
            for net in members[:count]:
                chosen.setdefault(net, set()).add(key)
    rises = sorted(figures, key=lambda net: (figures[net]["plain"] - figures[net]["glitch"], net))
    for net in rises[:count]:
        chosen.setdefault(net, set()).add("wire")
    return chosen


def wanted_corners(arguments, spefs):
    """The corners asked for, both by default, each with its extraction."""
    wanted = arguments.corner or sorted(CORNERS)
    for corner in wanted:
        if corner not in CORNERS:
            fail(f"corner {corner} is not one of {' '.join(sorted(CORNERS))}")
        if corner not in spefs:
            fail(f"no extraction of {arguments.level} at {corner} among {' '.join(sorted(spefs)) or 'none'}")
    return wanted


def glitch_command(arguments):
    spefs = crosstalk.parse_spefs(arguments.spef)
    first = next(iter(spefs.values()))
    netlist = crosstalk.Netlist(first)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    failures = []
    wanted = wanted_corners(arguments, spefs)
    for corner, spef in spefs.items():
        if corner not in wanted:
            continue
        level = Level(arguments, corner, spef, netlist, None)
        level.classes = crosstalk.classify(arguments.level, netlist, level.nets)
        chosen = {net: {"listed"} for net in arguments.net} if arguments.net else pick_cases(level, arguments.count)
        directory = out / corner
        prepare(directory, level, deck_masters(level, chosen))
        jobs = []
        for net in sorted(chosen):
            driver = level.driver(net)
            states = [True, False]
            if driver is not None and driver[3].startswith("TIEHI"):
                states = [True]
            elif driver is not None and driver[3].startswith("TIELO"):
                states = [False]
            for high in states:
                jobs.append((net, high))
        print(f"crosstalk_spice: NOTE {arguments.level} {corner} {len(chosen)} nets, {len(jobs)} decks in {directory}",
              flush=True)
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda job: glitch_case(level, job[0], job[1], directory, arguments.timeout), jobs))
        by_net = defaultdict(list)
        for (net, high), result in zip(jobs, results):
            by_net[net].append((high, result))
        for net in sorted(chosen):
            row = glitch_row(level, net, chosen[net], by_net[net], arguments.bound, arguments.estimate)
            rows.append(row)
            if row["error"]:
                failures.append(f"{arguments.level} {corner} {net}: {row['error']}")
    write_glitch_table(out, arguments, rows)
    bounded = [row for row in rows if not row["error"] and row["peak_mv"] > row["estimate_mv"] + 0.05]
    for row in rows:
        if row["error"]:
            continue
        verdict = "FAIL" if row in bounded else "PASS"
        print(f"crosstalk_spice: {verdict} {arguments.level} {row['corner']} {row['class']} {row['net']}: "
              f"simulated {row['peak_mv']:.0f} mV at {row['where']}, estimate {row['estimate_mv']:.0f} mV "
              f"(screen {row['screen_mv']:.0f} mV, driver only {row['plain_mv']:.0f} mV)")
    for failure in failures:
        print(f"crosstalk_spice: FAIL {failure}")
    if bounded or failures:
        print(f"crosstalk_spice: FAIL {arguments.level}, {len(bounded)} simulated peaks over the estimate, "
              f"{len(failures)} cases not simulated, table in {out / 'glitch.tsv'}")
        return 1
    print(f"crosstalk_spice: PASS {arguments.level}, {len(rows)} cases under the estimate, table in {out / 'glitch.tsv'}")
    return 0


PICKED = {"glitch": "screen", "plain": "driver", "wire": "wire"}


def glitch_row(level, net, reasons, results, bound, estimate):
    figure = level.figures[net]
    row = {"level": level.name, "corner": level.corner, "class": level.classes[net], "net": net,
           "driver": level.nets[net]["master"], "length_um": level.nets[net]["length_um"],
           "wire_kohm": figure["wire_kohm"], "drive_kohm": level.nets[net]["drive_kohm"],
           "total_ff": figure["capacitance"], "picked": "+".join(sorted(PICKED.get(reason, reason) for reason in reasons)),
           "estimate_mv": figure[estimate] * level.volts * 1e3,
           "screen_mv": figure["glitch"] * level.volts * 1e3,
           "plain_mv": figure["plain"] * level.volts * 1e3,
           "bound_mv": bound * level.volts * 1e3, "error": None}
    worst = None
    receiver = 0.0
    for high, result in results:
        if "error" in result:
            row["error"] = result["error"]
            return row
        for label, peak in result["peaks"]:
            if worst is None or peak > worst[0]:
                worst = (peak, label, "high" if high else "low")
            if label != "driver":
                receiver = max(receiver, peak)
        row.setdefault("spread_ps", 0.0)
        row["spread_ps"] = max(row["spread_ps"], result["spread"])
        if result["spread"] > ALIGN_TOLERANCE:
            row["error"] = spread_error("high" if high else "low", result)
        row[f"peak_{'high' if high else 'low'}_mv"] = max(peak for _, peak in result["peaks"])
        row["aggressors"] = f"{result['cells']} cells, {result['ramps']} ramps"
        row["held"] = result["held"]
    row["peak_mv"], row["where"], row["state"] = worst
    row["receiver_mv"] = receiver
    row["margin_mv"] = row["bound_mv"] - receiver
    return row


GLITCH_COLUMNS = ["level", "corner", "class", "net", "driver", "drive_kohm", "length_um", "wire_kohm", "total_ff",
                  "picked", "aggressors", "plain_mv", "screen_mv", "estimate_mv", "peak_low_mv", "peak_high_mv",
                  "peak_mv", "where", "receiver_mv", "margin_mv", "spread_ps", "error"]


def write_glitch_table(out, arguments, rows):
    with (out / "glitch.tsv").open("w") as sink:
        writer = csv.writer(sink, delimiter="\t", lineterminator="\n")
        writer.writerow(GLITCH_COLUMNS)
        for row in rows:
            writer.writerow([f"{row[key]:.1f}" if isinstance(row.get(key), float) else row.get(key, "")
                             for key in GLITCH_COLUMNS])


# ----------------------------------------------------------------------------
# Delay stages
# ----------------------------------------------------------------------------

# The stage's input crosses mid-supply at LAUNCH, late enough that a flop
# aggressor aligned 80 ps before the stage's output still launches after
# its set pulse. The aggressors are swept over OFFSETS from the quiet
# output's crossing. While the last step is the worst, the sweep goes on
# in steps of EXTEND, four at a time, up to SWEEP_END, which leaves 250 ps
# after the stage input's crossing before STAGE_STOP. A worst step at an
# end of that grid, by more than FLAT over the step beside it, is
# undecided and fails the stage, since a slow victim's far end can still
# be moving when the sweep stops. The worst is then tried REFINE either
# side, within the grid's span.
LAUNCH = 650.0
STAGE_STOP = 1200.0
OFFSETS = [-80.0, -60.0, -40.0, -20.0, 0.0, 20.0, 40.0, 60.0, 80.0, 100.0]
EXTEND = 20.0
SWEEP_END = 300.0
FLAT = 0.5
# A receiver pin that crosses mid-supply again more than RECROSS ps after
# its first crossing was pulled back across by the aggressors. The delay
# counts to the last crossing, and such steps are marked and noted.
RECROSS = 1.0
REFINE = 10.0
POINT = re.compile(r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>-?[0-9.]+)\s+)?(?P<slew>-?[0-9.]+)\s+(?P<delay>-?[0-9.]+)\s+"
                   r"(?P<time>-?[0-9.]+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
STAGE_MARK = re.compile(r"^crosstalk: stage path (\S+) (\S+) (\S+) (setup|hold) to (\S+), terms (on|off)$")


def read_paths(logs):
    """Data path points of each listed endpoint with the terms on and off."""
    paths = {}
    for log in logs:
        current = None
        text = Path(log).read_text() if Path(log).is_file() else fail(f"no file {log}")
        for line in text.splitlines():
            mark = STAGE_MARK.match(line)
            if mark:
                level, corner, mode, item, end, state = mark.groups()
                current = paths.setdefault((level, corner, mode, item, end), {}).setdefault(state, [])
                current_key = f"{item} to {end}, terms {state}"
                continue
            if current is None:
                continue
            if "data arrival time" in line:
                current = None
                continue
            match = POINT.match(line)
            if match:
                current.append({key: match.group(key) for key in ("fanout", "cap", "slew", "delay", "time", "edge",
                                                                   "pin", "cell")})
            elif "No paths found" in line:
                fail(f"{log}: the router found no path for {current_key}")
    for key, states in paths.items():
        if set(states) != {"on", "off"} or not states["on"] or len(states["on"]) != len(states["off"]):
            fail(f"path to {key[4]} ({key[1]} {key[2]} {key[3]}) is not reported alike with the terms on and off")
        for one, two in zip(states["on"], states["off"]):
            if one["pin"] != two["pin"] or one["edge"] != two["edge"]:
                fail(f"path to {key[4]} runs through {one['pin']} with the terms on and {two['pin']} off")
    if not paths:
        fail("no stage paths in " + " ".join(str(log) for log in logs))
    return paths


def split_pin(text):
    if "/" not in text:
        return None, text
    return text.rsplit("/", 1)


def worst_stage(points_on, points_off, item):
    """Output point whose cell delay and the wire delay after it change most
    between the two states, the most added for setup and taken for hold."""
    best = None
    for index, point in enumerate(points_on[:-1]):
        if point["fanout"] is None:
            continue
        change = sum(float(points_on[k]["delay"]) - float(points_off[k]["delay"]) for k in (index, index + 1))
        score = change if item == "setup" else -change
        if best is None or score > best[0]:
            best = (score, index, change)
    if best is None:
        fail("path has no stage")
    return best[1], best[2]


def launch_cell(deck, net, driver, output_node, input_pin, input_rises, output_rises, input_slew):
    """The stage's driver with its path input ramping mid-supply at LAUNCH
    and its other inputs at values that pass that input's edge to the
    output. Returns the input node."""
    level = deck.level
    kind, instance, pin, master = driver
    cell = level.liberty.cell(master)
    inputs = cell.inputs()
    output = pin if kind == "inst" else [name for name, item in cell.pins.items() if item["direction"] == "output"][0]
    connections = {output: output_node}
    ramp = max(input_slew, 1.0) / SLEW_SPAN
    volts = level.volts
    if master.startswith(("SDFH", "DFFH")):
        data = deck.node(("data", deck.element("d")))
        deck.ramp(data, [(0, level_value(level, output_rises)), (DATA_CHANGE, level_value(level, output_rises)),
                         (DATA_CHANGE + INIT_EDGE, level_value(level, not output_rises))])
        connections.update({"D": data, "SE": "lo", "SI": "lo", "CLK": flop_clock(deck, LAUNCH, ramp, level)})
        deck.instance(master, connections)
        return connections["CLK"]
    if cell.sequential:
        fail(f"stage driver {master} is sequential and has no set-up in the decks")
    if kind == "port":
        input_pin = inputs[0]
        input_rises = output_rises
    logic = boolean(cell.pin(output)["function"])
    others = [name for name in inputs if name != input_pin]
    for values in itertools.product([False, True], repeat=len(others)):
        assignment = dict(zip(others, values))
        if logic({**assignment, input_pin: input_rises}) == output_rises and \
                logic({**assignment, input_pin: not input_rises}) != output_rises:
            break
    else:
        fail(f"cell {master} passes no {'rising' if input_rises else 'falling'} edge from {input_pin} to {output}")
    connections.update({name: tie(value) for name, value in assignment.items()})
    source = deck.node(("input", deck.element("a")))
    connections[input_pin] = source
    deck.ramp(source, [(0, level_value(level, not input_rises)), (LAUNCH - ramp / 2, level_value(level, not input_rises)),
                       (LAUNCH + ramp / 2, level_value(level, input_rises))])
    deck.instance(master, connections)
    return source


def stage_deck(level, stage, mode, align, shifts):
    """Deck of one path stage: quiet aggressors, or all switching the same
    way as the victim or the opposite way, crossing mid-supply at align."""
    victim = stage["net"]
    deck = Deck(level, f"stage {level.name} {level.corner} {stage['item']} {stage['output']} aggressors {mode}")
    deck.stop = STAGE_STOP
    aggressors = coupled_aggressors(level, victim)
    wiring(deck, victim, aggressors)
    deck.add("* stage driver")
    node = driver_node(deck, victim, stage["driver"])
    source = launch_cell(deck, victim, stage["driver"], node, stage["input_pin"], stage["input_rises"],
                         stage["output_rises"], stage["input_slew"])
    observed = dict(receivers(deck, victim))
    if stage["receiver"] not in observed:
        fail(f"stage receiver {stage['receiver']} is not a load of {victim}")
    rising = stage["output_rises"] if mode == "same" else not stage["output_rises"]
    if mode == "quiet":
        crossings = aggressor_drivers(deck, aggressors, None, None, shifts, quiet_level=not stage["output_rises"])
    else:
        crossings = aggressor_drivers(deck, aggressors, rising, align, shifts)
    half = f"{level.volts / 2:.4g}"
    start = spice_time(WINDOW)
    # The last crossings count, as an aggressor of the other direction can
    # pull the victim back across mid-supply after its first crossing.
    deck.measures += [f"meas tran tin when v({source})={half} cross=last from={start}",
                      f"meas tran tdrv when v({node})={half} cross=last from={start}",
                      f"meas tran trecv when v({observed[stage['receiver']]})={half} cross=last from={start}",
                      f"meas tran tfirst when v({observed[stage['receiver']]})={half} cross=1 from={start}"]
    for index, (_, point) in enumerate(crossings):
        deck.measures.append(f"meas tran cross{index} when v({point})={half} cross=1 from={start}")
    return deck


def stage_run(level, stage, mode, align, directory, name, timeout):
    shifts = {}
    for attempt in range(1, PASSES + 1):
        deck = stage_deck(level, stage, mode, align, shifts)
        values, error = run_deck(deck, directory / f"{name}.{attempt}.sp", timeout)
        if error:
            return {"error": error}
        needed = ["tin", "tdrv", "trecv", "tfirst"] + [f"cross{index}" for index in range(len(deck.info["crossings"]))]
        missing = [key for key in needed if key not in values]
        if missing:
            return {"error": f"{name}.{attempt}: no measure {', '.join(missing[:4])}"}
        times = [values[f"cross{index}"] * 1e12 for index in range(len(deck.info["crossings"]))]
        spread = max((abs(time - align) for time in times), default=0.0)
        if spread <= ALIGN_TOLERANCE or attempt == PASSES:
            break
        for (other, _), time in zip(deck.info["crossings"], times):
            shifts[other] = shifts.get(other, 0.0) + align - time
    return {"delay": (values["trecv"] - values["tin"]) * 1e12, "driver": (values["tdrv"] - values["tin"]) * 1e12,
            "driver_time": values["tdrv"] * 1e12, "recross": (values["trecv"] - values["tfirst"]) * 1e12 > RECROSS,
            "spread": spread, "cells": deck.info["cells"],
            "ramps": deck.info["ramps"]}


def path_stage(level, key, states):
    """The stage of a reported path whose delay changes most, with what the
    deck needs of it."""
    _, corner, mode, item, end = key
    on, off = states["on"], states["off"]
    index, change = worst_stage(on, off, item)
    output = on[index]
    following = on[index + 1]
    instance, pin = split_pin(output["pin"])
    if output["cell"] == "in":
        net = level.spef.pin_net.get((output["pin"], None))
        driver = ("port", output["pin"], "Y", level.port_cell)
        input_pin, input_rises, input_slew = None, output["edge"] == "^", 1.0
    else:
        net = level.spef.pin_net.get((instance, pin))
        driver = level.driver(net) if net else None
        previous = on[index - 1]
        before, input_pin = split_pin(previous["pin"])
        if before != instance:
            fail(f"stage {output['pin']} of the path to {end} has no input point")
        input_rises, input_slew = previous["edge"] == "^", float(previous["slew"])
    if net is None or driver is None:
        fail(f"stage {output['pin']} of the path to {end} has no net in the extraction")
    receiver_instance, receiver_pin = split_pin(following["pin"])
    receiver = following["pin"] if receiver_instance is None else f"{receiver_instance}:{receiver_pin}"
    router_on = float(on[index]["delay"]) + float(on[index + 1]["delay"])
    router_off = float(off[index]["delay"]) + float(off[index + 1]["delay"])
    return {"item": item, "mode": mode, "end": end, "output": output["pin"], "net": net, "driver": driver,
            "input_pin": input_pin, "input_rises": input_rises, "output_rises": output["edge"] == "^",
            "input_slew": input_slew, "receiver": receiver, "router_on": router_on, "router_off": router_off,
            "router_change": change, "slack_on": None}


def ends_command(arguments):
    """Worst endpoints by slack with the crosstalk terms on: setup at SS and
    hold at FF, over the modes, listed by mode for the path sessions."""
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner, item in (("SS", "setup"), ("FF", "hold")):
        found = []
        for mode in arguments.modes.split():
            for row in crosstalk.read_table(Path(arguments.screen_dir) / f"endpoints.{corner}.{mode}.tsv",
                                            crosstalk.ENDPOINT_COLUMNS):
                if row["check"] == item:
                    found.append((crosstalk.number(row["slack_on_ps"], row["endpoint"]), mode, row["endpoint"]))
        if not found:
            fail(f"no {item} endpoints at {corner} in {arguments.screen_dir}")
        found.sort()
        chosen = []
        for slack, mode, end in found:
            if end not in [listed for _, _, listed in chosen]:
                chosen.append((slack, mode, end))
            if len(chosen) == arguments.count:
                break
        for mode in arguments.modes.split():
            lines = [f"{item} {{{end}}}" for _, listed_mode, end in chosen if listed_mode == mode]
            path = out / f"ends.{corner}.{mode}.txt"
            if lines:
                path.write_text("\n".join(lines) + "\n")
            elif path.exists():
                path.unlink()
        for slack, mode, end in chosen:
            print(f"crosstalk_spice: NOTE {arguments.level} {corner} {mode} {item} {end} {slack:.1f} ps with the terms on")
    return 0


def delay_command(arguments):
    if not 0.0 <= arguments.sweep_end <= SWEEP_END:
        fail(f"--sweep-end {arguments.sweep_end:g} lies outside 0 to {SWEEP_END:g} ps")
    spefs = crosstalk.parse_spefs(arguments.spef)
    first = next(iter(spefs.values()))
    netlist = crosstalk.Netlist(first)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    paths = read_paths(arguments.log)
    rows = []
    failures = []
    notes = []
    for corner, spef in spefs.items():
        keys = [key for key in paths if key[1] == corner]
        if not keys:
            continue
        level = Level(arguments, corner, spef, netlist, None)
        stages = [path_stage(level, key, paths[key]) for key in sorted(keys)]
        directory = out / corner
        prepare(directory, level, deck_masters(level, [stage["net"] for stage in stages]))
        for number, stage in enumerate(stages, 1):
            name = f"stage{number}"
            quiet = stage_run(level, stage, "quiet", None, directory, f"{name}.quiet", arguments.timeout)
            if "error" in quiet:
                failures.append(f"{corner} {stage['item']} {stage['end']}: {quiet['error']}")
                continue
            mode = "opposite" if stage["item"] == "setup" else "same"
            sign = 1.0 if stage["item"] == "setup" else -1.0

            def sweep(offsets):
                with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                    runs = list(pool.map(lambda offset: stage_run(
                        level, stage, mode, quiet["driver_time"] + offset, directory,
                        f"{name}.{mode}{offset:+.0f}", arguments.timeout), offsets))
                errors = [run["error"] for run in runs if "error" in run]
                if errors:
                    raise ScreenError(errors[0])
                return [(run["delay"] - quiet["delay"], offset, run) for offset, run in zip(offsets, runs)]

            def edge(changes):
                """The end of the sweep that holds its worst change, if any."""
                changes = sorted(changes, key=lambda item: item[1])
                worst = max(changes, key=lambda item: sign * item[0])
                if worst is changes[-1] and sign * (changes[-1][0] - changes[-2][0]) > FLAT:
                    return "late"
                if worst is changes[0] and sign * (changes[0][0] - changes[1][0]) > FLAT:
                    return "early"
                return None

            def growing(changes):
                """The last step is worse than every step before it."""
                changes = sorted(changes, key=lambda item: item[1])
                return max(changes, key=lambda item: sign * item[0]) is changes[-1]

            key = f"{corner} {stage['item']} {stage['end']}"
            try:
                offsets = [offset for offset in OFFSETS if offset <= arguments.sweep_end]
                grid = sweep(offsets)
                while growing(grid) and offsets[-1] < arguments.sweep_end:
                    more = [offsets[-1] + EXTEND * step for step in range(1, 5)
                            if offsets[-1] + EXTEND * step <= arguments.sweep_end]
                    offsets += more
                    grid += sweep(more)
                side = edge(grid)
                best = max(grid, key=lambda item: sign * item[0])[1]
                refine = [offset for offset in (best - REFINE, best + REFINE)
                          if OFFSETS[0] <= offset <= arguments.sweep_end]
                changes = sorted(grid + sweep(refine), key=lambda item: item[1])
            except ScreenError as error:
                failures.append(f"{key}: {error}")
                continue
            pulled = [offset for _, offset, run in changes if run["recross"]]
            if pulled:
                notes.append(f"{key}: aggressors at {', '.join(f'{offset:+.0f}' for offset in pulled)} ps "
                             f"pull {stage['net']} back across mid-supply at {stage['receiver']} after its first "
                             f"crossing")
            if side:
                failures.append(f"{key}: the worst change lies at the {side} end of the sweep "
                                f"({changes[0][1]:+.0f} to {changes[-1][1]:+.0f} ps), undecided"
                                + (f", {len(pulled)} steps from {min(pulled):+.0f} to {max(pulled):+.0f} ps "
                                   "pulled back across" if pulled else ""))
            chosen = max(changes, key=lambda item: sign * item[0])
            rows.append({"level": level.name, "corner": corner, "mode": stage["mode"], "check": stage["item"],
                         "endpoint": stage["end"], "stage": stage["output"], "net": stage["net"],
                         "driver": stage["driver"][3], "aggressors": f"{chosen[2]['cells']} cells, {chosen[2]['ramps']} ramps",
                         "router_off_ps": stage["router_off"], "router_on_ps": stage["router_on"],
                         "router_change_ps": stage["router_change"], "quiet_ps": quiet["delay"],
                         "switching_ps": chosen[2]["delay"], "simulated_change_ps": chosen[0],
                         "offset_ps": chosen[1], "spread_ps": chosen[2]["spread"],
                         "verdict": "undecided" if side else "decided",
                         "sweep": " ".join(f"{offset:+.0f}:{change:.1f}{'r' if run['recross'] else ''}"
                                           for change, offset, run in changes)})
    columns = ["level", "corner", "mode", "check", "endpoint", "stage", "net", "driver", "aggressors", "router_off_ps",
               "router_on_ps", "router_change_ps", "quiet_ps", "switching_ps", "simulated_change_ps", "offset_ps",
               "spread_ps", "verdict", "sweep"]
    with (out / "delay.tsv").open("w") as sink:
        writer = csv.writer(sink, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([f"{row[key]:.1f}" if isinstance(row[key], float) else row[key] for key in columns])
    for row in rows:
        larger = "router" if abs(row["router_change_ps"]) > abs(row["simulated_change_ps"]) else "simulation"
        print(f"crosstalk_spice: NOTE {row['level']} {row['corner']} {row['check']} {row['endpoint']} stage "
              f"{row['stage']}: router {row['router_change_ps']:+.1f} ps ({row['router_off_ps']:.1f} to "
              f"{row['router_on_ps']:.1f}), simulation {row['simulated_change_ps']:+.1f} ps ({row['quiet_ps']:.1f} to "
              f"{row['switching_ps']:.1f}, aggressors at {row['offset_ps']:+.0f} ps), {larger} larger by "
              f"{abs(abs(row['router_change_ps']) - abs(row['simulated_change_ps'])):.1f} ps")
    for note in notes:
        print(f"crosstalk_spice: NOTE {arguments.level} {note}")
    for failure in failures:
        print(f"crosstalk_spice: FAIL {arguments.level} {failure}")
    if failures:
        failed = len({failure.split(": ", 1)[0] for failure in failures})
        print(f"crosstalk_spice: FAIL {arguments.level}, {failed} stages not simulated or undecided")
        return 1
    print(f"crosstalk_spice: PASS {arguments.level}, {len(rows)} stages simulated, table in {out / 'delay.tsv'}")
    return 0


# ----------------------------------------------------------------------------
# Nets left over the bound
# ----------------------------------------------------------------------------

OVER_COLUMNS = ["net", "class", "driver", "length um", "wire kohm", "total fF", "share", "driver only", "restored",
                "peak mV", "rule"]
STATES = {"low": False, "high": True}

# Receiver margins come from a slow transient sweep (ps), in which the
# input moves about 0.4 mV a sample, because a DC sweep found no first
# point on many flops at FF. It reads up to 1.8 mV above DC where both run.
SWEEP_START = 300.0
SWEEP_RAMP = 20000.0
SWEEP_HOLD = 300.0
SWEEP_SAMPLE = 10.0
PROGRESS_CASES = 50

# Receivers without a cell netlist of the kit take the smallest margin of
# the gates of the noise margin deck at the same corner and held level.
FLOOR_RULES = {"macro": "macro floor", "partition": "partition floor", "port": "port floor"}
NOISE_GATES = ["inv", "nand", "nand3", "nor"]
NOISE_VTS = ["rvt", "lvt", "slvt"]


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def write_if_changed(path, text):
    """Writes through a temporary file, so that two runs sharing a folder
    never read half a file."""
    path = Path(path)
    if path.is_file() and path.read_text() == text:
        return
    temporary = path.with_name(f".{path.name}.{os.getpid()}.{threading.get_ident()}")
    temporary.write_text(text)
    os.replace(temporary, path)


class DeckStore:
    """One include file per cell, the key of every finished deck and the
    count of decks run and reused."""

    def __init__(self, directory, cells_dir, level):
        self.directory = Path(directory)
        self.cells_dir = Path(cells_dir)
        self.cells = level.cells
        self.lock = threading.Lock()
        self.digests = {}
        self.counts = defaultdict(int)
        self.seconds = 0.0
        self.directory.mkdir(parents=True, exist_ok=True)
        self.cells_dir.mkdir(parents=True, exist_ok=True)
        osdi = level.models / "osdi" / "bsimcmg.osdi"
        card = level.models / "ngspice" / f"7nm_{level.corner}.pm"
        for path in (osdi, card):
            if not path.is_file():
                fail(f"no file {path}")
        self.models = file_digest(osdi) + file_digest(card)
        write_if_changed(self.directory / ".spiceinit", f"set num_threads=1\nosdi {osdi}\n")

    def include(self, master):
        with self.lock:
            if master not in self.digests:
                path = self.cells_dir / f"{master}.sp"
                text = f"* kit cell netlist of {master}\n" + self.cells.text([master])
                write_if_changed(path, text)
                self.digests[master] = hashlib.sha256(text.encode()).hexdigest()
        return os.path.relpath(self.cells_dir / f"{master}.sp", self.directory)

    def includes(self, deck):
        return [self.include(master) for master in sorted(deck.cells)]

    def key(self, includes):
        masters = [Path(name).stem for name in includes]
        return hashlib.sha256("".join([self.models] + [self.digests[master] for master in masters]).encode()).hexdigest()

    def count(self, item, seconds=0.0):
        with self.lock:
            self.counts[item] += 1
            self.seconds += seconds


# ----------------------------------------------------------------------------
# Receiver noise margins
# ----------------------------------------------------------------------------

def channel_nets(lines):
    """Devices of a cell netlist and the electrical net of every node. The
    extraction splits each net into the nodes of one parasitic subcircuit,
    which are one node at DC."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    devices = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith("x_PM_"):
            nodes = [field for field in fields[2:-1] if not field.startswith("$")]
            for node in nodes[1:]:
                parent[find(node)] = find(nodes[0])
        elif re.match(r"^M\w*$", fields[0]) and len(fields) > 5:
            drain, gate, source, _, model = fields[1:6]
            kind = "n" if model.lower().startswith("nmos") else "p" if model.lower().startswith("pmos") else None
            if kind is None:
                fail(f"device {fields[0]} has model {model}, neither nmos nor pmos")
            devices.append((kind, find(drain), find(gate), find(source)))
    net = {node: find(node) for node in list(parent)}
    devices = [(kind, find(drain), find(gate), find(source)) for kind, drain, gate, source in devices]
    return devices, net, find


def first_stage(cells, master, pin):
    """Nodes of the first stage that a cell input drives: the nets reached
    from the input's devices through channels, up to the first net that both
    an nmos and a pmos channel reach."""
    cells.ports(master)
    devices, net, find = channel_nets(cells.subckts[master])
    supplies = {find("VDD"), find("VSS")}
    start = find(pin)
    kinds = defaultdict(set)
    for kind, drain, _, source in devices:
        kinds[drain].add(kind)
        kinds[source].add(kind)
    queue = [terminal for _, drain, gate, source in devices if gate == start for terminal in (drain, source)]
    if kinds[start]:
        queue.append(start)
    seen = set(supplies)
    stages = []
    while queue:
        node = queue.pop(0)
        if node in seen:
            continue
        seen.add(node)
        if kinds[node] == {"n", "p"} and node != start:
            stages.append(node)
            continue
        for _, drain, _, source in devices:
            if drain == node:
                queue.append(source)
            elif source == node:
                queue.append(drain)
    if not stages:
        fail(f"cell {master} input {pin} drives no stage in its netlist")
    members = defaultdict(set)
    for node in net:
        members[find(node)].add(node)
    return [sorted(members[stage] | {stage}) for stage in sorted(stages)]


def unity_gain(inputs, outputs):
    """Input level, from the first point of the sweep, at which the transfer
    curve first reaches a gain of one in magnitude, or None."""
    gains = []
    for index in range(1, len(inputs) - 1):
        step = inputs[index + 1] - inputs[index - 1]
        gains.append((inputs[index], abs((outputs[index + 1] - outputs[index - 1]) / step)))
    for (before, gain_before), (after, gain_after) in zip(gains, gains[1:]):
        if gain_after >= 1.0:
            if gain_before >= 1.0:
                return before
            return before + (1.0 - gain_before) / (gain_after - gain_before) * (after - before)
    return None


def read_sweep(path, count):
    if not path.is_file():
        fail(f"no sweep data {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or not re.match(r"^[-+0-9.]", fields[0]):
            continue
        if len(fields) != count + 1:
            fail(f"{path}: {len(fields)} columns, {count + 1} expected")
        rows.append([float(field) for field in fields])
    if len(rows) < 10:
        fail(f"{path}: {len(rows)} points")
    return rows


class Margins:
    """DC noise margins of receiver inputs, each computed once per master,
    pin and corner and kept in a folder that runs of both levels share."""

    def __init__(self, directory, cells, models, noise_deck, timeout):
        self.directory = Path(directory)
        self.cells = cells
        self.models = Path(models)
        self.noise_deck = Path(noise_deck)
        self.timeout = timeout
        self.known = {}
        if not self.noise_deck.is_file():
            fail(f"no file {self.noise_deck}")

    def folder(self, corner):
        folder = self.directory / corner
        (folder / "cells").mkdir(parents=True, exist_ok=True)
        write_if_changed(folder / ".spiceinit", f"set num_threads=1\nosdi {self.models / 'osdi' / 'bsimcmg.osdi'}\n")
        return folder

    def cached(self, corner, name, text, includes, compute):
        """Result of a deck, reused while the deck and what it includes are
        unchanged. A deck whose text holds @METHOD@ runs with gear steps and,
        where those fail, with trapezoidal steps, then with gear steps of at
        most 1 ps (the FF sweep of OR5x1 input B stopped under both)."""
        folder = self.folder(corner)
        key = hashlib.sha256((text + "".join(Path(folder, name).read_text() for name in includes)).encode()).hexdigest()
        record = folder / f"{name}.json"
        if record.is_file():
            kept = json.loads(record.read_text())
            if kept.get("key") == key:
                return kept["result"]
        unique = f"{name}.{os.getpid()}.{threading.get_ident()}"
        deck = folder / f"{unique}.sp"
        methods = ["gear", "trap", "gear fine"] if "@METHOD@" in text else [None]
        for method in methods:
            body = text.replace("@NAME@", unique).replace("@METHOD@", method.split()[0] if method else "")
            if method == "gear fine":
                body = re.sub(r"^(\.tran \S+ \S+) uic$", r"\1 0 1p uic", body, flags=re.M)
            deck.write_text(body)
            try:
                result = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, timeout=self.timeout,
                                        env=dict(os.environ, OMP_NUM_THREADS="1"))
            except subprocess.TimeoutExpired:
                fail(f"{deck} ran past {self.timeout} s")
            (folder / f"{unique}.log").write_text(result.stdout)
            failed = re.findall(r"^.*(?:failed!|[Ee]rror|[Tt]imestep too small|aborted).*$", result.stdout, re.M)
            if result.returncode == 0 and not failed:
                break
        else:
            fail(f"{deck} failed ({result.returncode}): {failed[0] if failed else 'no message'}")
        value = compute(folder, unique, result.stdout)
        if method:
            value["method"] = method
        for suffix in [".sp", ".log"] + [path.name[len(unique):] for path in folder.glob(f"{unique}.*.txt")]:
            os.replace(folder / f"{unique}{suffix}", folder / f"{name}{suffix}")
        write_if_changed(record, json.dumps({"key": key, "result": value}, indent=1) + "\n")
        return value

    def floor(self, corner):
        """Smallest low and high margin of the small gates of the noise margin
        deck, over the three threshold voltages."""
        if ("floor", corner) in self.known:
            return self.known[("floor", corner)]
        volts, temp = CORNERS[corner]["volts"], CORNERS[corner]["temp"]
        template = self.noise_deck.read_text()
        low, high = [], []
        for vt in NOISE_VTS:
            text = (template.replace("@MODELS@", str(self.models / "ngspice" / f"7nm_{corner}.pm"))
                    .replace("@VDD@", f"{volts}").replace("@TEMP@", f"{temp}").replace("@VT@", vt))

            def compute(folder, unique, output):
                found = {}
                for gate in NOISE_GATES:
                    for side in ("vil", "vih"):
                        match = re.search(rf"^{gate}_{side}\s*=\s*(\S+)", output, re.M)
                        if not match:
                            fail(f"no {gate}_{side} in the noise margin deck of {corner} {vt}")
                        found[f"{gate}_{side}"] = float(match.group(1))
                return found

            found = self.cached(corner, f"gates.{vt}", text, [], compute)
            low += [(found[f"{gate}_vil"] * 1e3, f"{vt} {gate}") for gate in NOISE_GATES]
            high += [((volts - found[f"{gate}_vih"]) * 1e3, f"{vt} {gate}") for gate in NOISE_GATES]
        self.known[("floor", corner)] = {"low": min(low), "high": min(high)}
        return self.known[("floor", corner)]

    def cell(self, level, master, pin):
        """Low and high input margins of one receiver pin: a slow sweep of
        the kit's netlist from each held level, with the other inputs as the
        glitch decks hold them, read at the first stage by unity gain."""
        if (level.corner, master, pin) in self.known:
            return self.known[(level.corner, master, pin)]
        corner = level.corner
        volts, temp = level.volts, level.temp
        values = receiver_values(level.liberty.cell(master), master, pin)
        stages = first_stage(self.cells, master, pin)
        folder = self.folder(corner)
        write_if_changed(folder / "cells" / f"{master}.sp", f"* kit cell netlist of {master}\n" + self.cells.text([master]))
        nodes = {}
        for port in self.cells.ports(master):
            if port.upper() == "VSS":
                nodes[port] = "0"
            elif port.upper() == "VDD":
                nodes[port] = "vdd"
            elif port == pin:
                nodes[port] = "in"
            elif port in values:
                nodes[port] = tie(values[port])
            else:
                nodes[port] = f"open_{port.lower()}"

        # A stage that holds an output port is read at the port's node
        probes = []
        for members in stages:
            ports = [node for node in members if node in nodes]
            probes.append(f"v({nodes[ports[0]]})" if ports else f"v(x1.{members[0].lower()})")
        probes = " ".join(probes)
        stages = [members[0] for members in stages]
        held = ", ".join(f"{name}={int(value)}" for name, value in sorted(values.items())) or "no other inputs"

        rise_end = SWEEP_START + SWEEP_RAMP
        fall_start = rise_end + SWEEP_HOLD
        stop = fall_start + SWEEP_RAMP
        text = "\n".join([
            f"* margin {corner} {master} {pin}, {held}",
            f".include {self.models / 'ngspice' / f'7nm_{corner}.pm'}",
            f".include cells/{master}.sp",
            f".temp {temp}",
            ".option abstol=1e-10 vntol=1e-5 klu method=@METHOD@ rshunt=1e12",
            f"vdd vdd 0 {volts}",
            f"vhi hi 0 {volts}",
            "vlo lo 0 0",
            f"vin in 0 pwl(0 0 {spice_time(SWEEP_START)} 0 {spice_time(rise_end)} {volts} "
            f"{spice_time(fall_start)} {volts} {spice_time(stop)} 0)",
            f"x1 {' '.join(nodes.values())} {master}",
            f".tran {spice_time(SWEEP_SAMPLE)} {spice_time(stop)} uic",
            ".control",
            "set wr_singlescale",
            "run",
            f"linearize v(in) {probes}",
            f"wrdata @NAME@.sweep.txt v(in) {probes}",
            "quit",
            ".endc",
            ".end"]) + "\n"

        def compute(folder, unique, output):
            rows = read_sweep(folder / f"{unique}.sweep.txt", len(stages) + 1)
            result = {"stage": " ".join(stages), "held": held}
            for state, begin, end in (("low", SWEEP_START, rise_end), ("high", fall_start, stop)):
                part = [row for row in rows if begin * 1e-12 <= row[0] <= end * 1e-12]
                inputs = [row[1] for row in part]
                points = []
                for column in range(len(stages)):
                    point = unity_gain(inputs, [row[column + 2] for row in part])
                    if point is not None:
                        points.append(point if state == "low" else volts - point)
                if not points:
                    fail(f"cell {master} input {pin} reaches no unity gain from the {state} level at {corner}")
                result[state] = min(points) * 1e3
            return result

        result = self.cached(corner, f"{master}.{pin}", text, [f"cells/{master}.sp"], compute)
        self.known[(corner, master, pin)] = result
        return result


# ----------------------------------------------------------------------------
# Leftover runs
# ----------------------------------------------------------------------------

def spread_error(state, result):
    """A case whose aggressors still cross apart after the last run does
    not stand: a late aggressor lowers the peak."""
    return (f"held {state}, the aggressors cross up to {result['spread']:.1f} ps from the common time "
            f"after {result['passes']} runs, over {ALIGN_TOLERANCE:.0f} ps")


def deck_name(net):
    """File stem of a net's decks, unique where escaped names collide."""
    stem = re.sub(r"[^\w]+", "_", net).strip("_")[:60]
    return f"{stem}.{hashlib.sha1(net.encode()).hexdigest()[:8]}"


def receiver_kind(level, kind, master):
    if kind == "port":
        return "port"
    if master == crosstalk.PARTITION_MASTER:
        return "partition"
    if crosstalk.MACRO_MASTER.match(master or ""):
        return "macro"
    if level.cells.has(master):
        return "cell"
    fail(f"receiver {master} is neither a kit cell with a netlist, a macro nor a partition")


def net_receivers(level, net):
    """Every load pin of a net by its label in the decks."""
    found = {}
    for kind, name, pin, direction, master in level.spef.pins.get(net, []):
        if (kind == "inst" and direction == "O") or (kind == "port" and direction == "I"):
            continue
        found[pin_node(kind, name, pin)] = (receiver_kind(level, kind, master), master or "port", pin)
    return found


def select_nets(over, sample, listed, corner):
    if listed:
        names = {net for net, _ in over}
        unknown = [net for net in listed if net not in names]
        if unknown:
            fail(f"{', '.join(unknown)} neither over the bound nor over a receiver's margin at {corner}")
        return [(net, label) for net, label in over if net in listed]
    if not sample:
        return list(over)
    taken = defaultdict(int)
    chosen = []
    for net, label in over:
        if taken[label] < sample:
            chosen.append((net, label))
            taken[label] += 1
    return chosen


def margin_nets(level, margins, floors, over, listed, jobs):
    """Nets under the glitch bound whose estimate exceeds the least margin
    of one of their receivers, either level held: some inputs of stacked
    SLVT gates have margins under the bound. With nets listed, those alone
    are looked at."""
    taken = {net for net, _ in over}
    names = [net for net in (listed or level.figures) if net not in taken and net in level.figures]
    estimates = {}
    for net in names:
        estimate = level.figures[net]["glitch"] * level.volts * 1e3
        if estimate > 0 and level.classes.get(net) is not None:
            estimates[net] = estimate
    receivers = {net: net_receivers(level, net) for net in estimates}
    pins = sorted({(master, pin) for found in receivers.values() for kind, master, pin in found.values()
                   if kind == "cell"})
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(lambda item: margins.cell(level, *item), pins))
    chosen = []
    for net, estimate in estimates.items():
        least = min((margin_of(margins, floors, level, receiver, state)[0]
                     for receiver in receivers[net].values() for state in STATES), default=math.inf)
        if estimate > least:
            chosen.append((net, level.classes[net]))
    print(f"crosstalk_leftovers: NOTE {level.name} {level.corner} {len(chosen)} of {len(estimates)} nets under the "
          f"bound over a receiver's margin, margins of {len(pins)} receiver pins in "
          f"{time.monotonic() - started:.0f} s", flush=True)
    return chosen


def margin_of(margins, floors, level, receiver, state):
    kind, master, pin = receiver
    if kind == "cell":
        return margins.cell(level, master, pin)[state], "cell"
    value, _ = floors[state]
    return value, FLOOR_RULES[kind]


def leftover_row(level, net, label, picked, results, receivers, margins, floors):
    row = {"level": level.name, "corner": level.corner, "class": label, "net": net,
           "driver": level.nets[net]["master"], "picked": picked,
           "estimate_mv": level.figures[net]["glitch"] * level.volts * 1e3, "error": ""}
    lefts = []
    for high, result in results:
        state = "high" if high else "low"
        if "error" in result:
            row["error"] = result["error"]
            continue
        row[f"{state}_spread_ps"] = result["spread"]
        if result["spread"] > ALIGN_TOLERANCE:
            row["error"] = spread_error(state, result)
            continue
        where, peak = max(result["peaks"], key=lambda item: item[1])
        binding = None
        for pin, received in result["peaks"]:
            if pin == "driver":
                continue
            if pin not in receivers:
                fail(f"{net}: observed pin {pin} is not a load in the extraction")
            margin, rule = margin_of(margins, floors, level, receivers[pin], state)
            if binding is None or margin - received < binding[3]:
                binding = (pin, received, margin, margin - received, rule, receivers[pin][1])
        if binding is None:
            row["error"] = f"no receiver observed with the {state} level held"
            continue
        row.update({f"{state}_peak_mv": peak, f"{state}_where": where, f"{state}_receiver": binding[0],
                    f"{state}_cell": binding[5], f"{state}_receiver_mv": binding[1], f"{state}_margin_mv": binding[2],
                    f"{state}_rule": binding[4], f"{state}_left_mv": binding[3]})
        lefts.append(binding[3])
    if row["error"] or not lefts:
        row["verdict"] = "error"
        row["error"] = row["error"] or "no state simulated"
    else:
        row["left_mv"] = min(lefts)
        row["verdict"] = "under" if row["left_mv"] >= 0 else "over"
    return row


LEFTOVER_COLUMNS = ["level", "corner", "class", "net", "driver", "picked", "estimate_mv"] + [
    f"{state}_{item}" for state in STATES for item in
    ("peak_mv", "where", "receiver", "cell", "receiver_mv", "margin_mv", "rule", "left_mv", "spread_ps")] + [
    "left_mv", "verdict", "error"]


def write_leftovers(path, rows, unlisted, sample, picked_counts):
    with path.open("w") as sink:
        writer = csv.writer(sink, delimiter="\t", lineterminator="\n")
        writer.writerow(LEFTOVER_COLUMNS)
        for row in rows:
            writer.writerow([f"{row[key]:.1f}" if isinstance(row.get(key), float) else row.get(key, "-")
                             for key in LEFTOVER_COLUMNS])
        for corner in sorted({row["corner"] for row in rows} | set(unlisted)):
            mine = [row for row in rows if row["corner"] == corner]
            over = [row for row in mine if row["verdict"] == "over"]
            failed = [row for row in mine if row["verdict"] == "error"]
            counts = picked_counts.get(corner, {})
            sink.write(f"# {corner} nets picked over the bound\t{counts.get('bound', 0)}\n")
            sink.write(f"# {corner} nets picked under the bound over a receiver's margin\t{counts.get('margin', 0)}\n")
            sink.write(f"# {corner} nets simulated\t{len(mine) - len(failed)}\n")
            sink.write(f"# {corner} nets under every receiver margin\t{len(mine) - len(over) - len(failed)}\n")
            sink.write(f"# {corner} nets over a receiver margin\t{len(over)}\n")
            sink.write(f"# {corner} nets whose decks failed\t{len(failed)}\n")
            sink.write(f"# {corner} nets of the screen not simulated\t{unlisted.get(corner, 0)}"
                       f"{' (sample of ' + str(sample) + ' a class)' if sample else ''}\n")
            sink.write(f"# {corner} over\t{' '.join(row['net'] for row in over) or '-'}\n")


def leftovers_command(arguments):
    spefs = crosstalk.parse_spefs(arguments.spef)
    netlist = crosstalk.Netlist(next(iter(spefs.values())))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = CellNetlists(arguments.cell_netlists)
    margins = Margins(arguments.margins, cells, arguments.models, arguments.noise_deck, arguments.timeout)
    table = out / "leftovers.tsv"
    rows = []
    unlisted = {}
    picked_counts = {}
    missing = []

    wanted = wanted_corners(arguments, spefs)
    for corner, spef in spefs.items():
        if corner not in wanted:
            continue
        over = [(crosstalk.unescape(row["net"]), row["class"])
                for row in crosstalk.read_table(Path(arguments.screen_dir) / f"over.{corner}.tsv", OVER_COLUMNS)]
        level = Level(arguments, corner, spef, netlist, None)
        level.cells = cells
        level.classes = crosstalk.classify(arguments.level, netlist, level.nets)
        floor = margins.floor(corner)
        floors = {state: floor[state] for state in STATES}
        under = margin_nets(level, margins, floors, over, arguments.net, arguments.jobs)
        picked = {net: "bound" for net, _ in over} | {net: "margin" for net, _ in under}
        chosen = select_nets(over + under, arguments.sample, arguments.net, corner)
        unlisted[corner] = len(over) - sum(1 for net, _ in chosen if picked[net] == "bound")
        picked_counts[corner] = {kind: sum(1 for net, _ in chosen if picked[net] == kind) for kind in ("bound", "margin")}
        for net, label in chosen:
            if level.classes.get(net) != label:
                fail(f"{net} is {label} in over.{corner}.tsv and {level.classes.get(net)} here")
        print(f"crosstalk_leftovers: NOTE {arguments.level} {corner} {picked_counts[corner]['bound']} of {len(over)} "
              f"nets over the bound and {picked_counts[corner]['margin']} of {len(under)} under it over a receiver's "
              f"margin, floor for macros and pins {floors['low'][0]:.0f} mV low ({floors['low'][1]}), "
              f"{floors['high'][0]:.0f} mV high ({floors['high'][1]})", flush=True)

        # Receiver margins
        receivers = {net: net_receivers(level, net) for net, _ in chosen}
        pins = sorted({(master, pin) for found in receivers.values() for kind, master, pin in found.values()
                       if kind == "cell"})
        started = time.monotonic()
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(lambda item: margins.cell(level, *item), pins))
        print(f"crosstalk_leftovers: NOTE {arguments.level} {corner} margins of {len(pins)} receiver pins in "
              f"{time.monotonic() - started:.0f} s", flush=True)

        # Glitch decks
        directory = out / corner
        store = DeckStore(directory, out / "cells", level)
        jobs = []
        for net, _ in chosen:
            driver = level.driver(net)
            states = [True, False]
            if driver is not None and driver[3].startswith("TIEHI"):
                states = [True]
            elif driver is not None and driver[3].startswith("TIELO"):
                states = [False]
            jobs += [(net, high) for high in states]
        results = defaultdict(list)
        started = time.monotonic()

        def case(job):
            try:
                return glitch_case(level, job[0], job[1], directory, arguments.timeout, deck_name(job[0]), store,
                                   arguments.passes)
            except ScreenError as error:
                return {"error": str(error)}

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(case, job): job for job in jobs}
            for done, future in enumerate(as_completed(futures), 1):
                net, high = futures[future]
                results[net].append((high, future.result()))
                if done % PROGRESS_CASES == 0 or done == len(jobs):
                    elapsed = time.monotonic() - started
                    ran = store.counts["run"]
                    print(f"crosstalk_leftovers: NOTE {arguments.level} {corner} {done} of {len(jobs)} cases, "
                          f"{ran} decks run and {store.counts['reused']} reused in {elapsed:.0f} s, "
                          f"{store.seconds / ran if ran else 0:.1f} s a deck, "
                          f"{elapsed / done * (len(jobs) - done) / 60:.0f} min to go", flush=True)
        for net, label in chosen:
            if len(results[net]) == 0:
                missing.append(f"{corner} {net}")
                continue
            rows.append(leftover_row(level, net, label, picked[net], sorted(results[net]), receivers[net],
                                     margins, floors))

        # The table is written after each corner, so that a long run shows
        # its first corner while the second runs.
        write_leftovers(table, rows, unlisted, arguments.sample, picked_counts)

    over = [row for row in rows if row["verdict"] == "over"]
    failed = [row for row in rows if row["verdict"] == "error"]
    for row in sorted(over, key=lambda row: row["left_mv"]):
        state = "low" if row.get("low_left_mv", math.inf) <= row.get("high_left_mv", math.inf) else "high"
        print(f"crosstalk_leftovers: FAIL {row['level']} {row['corner']} {row['class']} {row['net']}: "
              f"{row[state + '_receiver_mv']:.0f} mV at {row[state + '_receiver']} ({row[state + '_cell']}) held {state}, "
              f"margin {row[state + '_margin_mv']:.0f} mV ({row[state + '_rule']}), "
              f"{row['left_mv']:.0f} mV left, estimate {row['estimate_mv']:.0f} mV")
    for row in failed:
        print(f"crosstalk_leftovers: FAIL {row['level']} {row['corner']} {row['net']}: {row['error']}")
    for item in missing:
        print(f"crosstalk_leftovers: FAIL {arguments.level} {item}: no line in the table")
    skipped = sum(unlisted.values())
    if skipped:
        print(f"crosstalk_leftovers: FAIL {arguments.level} {skipped} nets over the bound not simulated "
              f"({'sample of ' + str(arguments.sample) + ' a class' if arguments.sample else 'nets listed'})")
    summary = (f"{len(rows) - len(failed)} nets simulated, {len(rows) - len(over) - len(failed)} under every "
               f"receiver margin, {len(over)} over, {len(failed)} failed, table in {table}")
    if over or failed or missing or skipped:
        print(f"crosstalk_leftovers: FAIL {arguments.level}, {summary}")
        return 1
    print(f"crosstalk_leftovers: PASS {arguments.level}, {summary}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def level_arguments(parser):
    parser.add_argument("--level", required=True, choices=sorted(crosstalk.RULES))
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--screen-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--cell-netlists", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="extra Liberty, @CORNER@ for the corner")
    parser.add_argument("--partition-nets", help="the partition's net table, @CORNER@ for the corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    glitch = commands.add_parser("glitch")
    level_arguments(glitch)
    glitch.add_argument("--count", type=int, default=3)
    glitch.add_argument("--bound", type=float, required=True)
    glitch.add_argument("--net", action="append", default=[])
    glitch.add_argument("--estimate", choices=["glitch", "plain"], default="glitch",
                        help="the screen's estimate, or the driver-only one for the bad case")
    glitch.add_argument("--corner", action="append", default=[], help="corners to simulate, all by default")

    ends = commands.add_parser("ends")
    ends.add_argument("--level", required=True)
    ends.add_argument("--screen-dir", required=True)
    ends.add_argument("--modes", default="func shift")
    ends.add_argument("--count", type=int, default=2)
    ends.add_argument("--out", required=True)

    delay = commands.add_parser("delay")
    level_arguments(delay)
    delay.add_argument("--log", action="append", required=True)
    delay.add_argument("--sweep-end", type=float, default=SWEEP_END,
                       help="latest aggressor offset in ps, at most the default")

    leftovers = commands.add_parser("leftovers")
    level_arguments(leftovers)
    leftovers.add_argument("--margins", required=True, help="folder of the receiver margins, shared by both levels")
    leftovers.add_argument("--noise-deck", required=True, help="the noise margin deck of the small gates")
    leftovers.add_argument("--sample", type=int, default=0, help="the first nets of each class, all by default")
    leftovers.add_argument("--net", action="append", default=[])
    leftovers.add_argument("--corner", action="append", default=[], help="corners to simulate, all by default")
    leftovers.add_argument("--passes", type=int, default=GLITCH_PASSES, choices=range(1, GLITCH_PASSES + 1),
                           help="runs of a deck to align its aggressors, fewer only for the bad case")

    arguments = parser.parse_args()
    try:
        if arguments.command == "leftovers":
            return leftovers_command(arguments)
        if arguments.command == "ends":
            return ends_command(arguments)
        if arguments.command == "delay":
            return delay_command(arguments)
        return glitch_command(arguments)
    except ScreenError as error:
        print(f"crosstalk_spice: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
