#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crosstalk.py  coupling, glitch and crosstalk timing screen
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import heapq
import json
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

CORNER_VOLTS = {"SS": 0.63, "FF": 0.77}
CHECKS = {"setup": "max", "hold": "min"}
STATES = ["plain", "off", "on", "wires"]
BUFFER = re.compile(r"^(BUF|HB|INV)")
GATE = re.compile(r"^ICG")
SHARE_BINS = [0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 1.01]
CLASSES = ["key broadcast", "answer return", "install", "configuration", "clock", "reset", "scan enable", "other"]
NET_COLUMNS = ["net", "type", "rule", "length_um", "pin_ff", "wire_ff", "driver", "master", "drive_kohm",
               "slew_fast_ps", "slew_slow_ps"]
ENDPOINT_COLUMNS = ["check", "endpoint", "startpoint", "slack_on_ps", "slack_off_ps"]
WIRE_COLUMNS = ["net", "layer", "length_um"]
FAILING_COLUMNS = ["check", "endpoint", "startpoint", "slack_on_ps", "slack_off_ps", "launch_on_ps", "launch_off_ps",
                   "arrival_on_ps", "arrival_off_ps", "capture_on_ps", "capture_off_ps", "check_on_ps", "check_off_ps",
                   "crpr_on_ps", "crpr_off_ps"]
STAGE_COLUMNS = ["check", "endpoint", "net", "driver", "load", "stage_on_ps", "stage_off_ps"]
CAUSE_COLUMNS = ["item", "corner", "mode", "check", "name", "class", "primary", "causes", "driver", "tau_ps",
                 "restored", "aggressor", "aggressor_share", "aggressor_class", "same_bus", "layer", "layer_share",
                 "length_um", "start", "end", "slack_on_ps", "slack_off_ps", "stage_net", "stage_on_ps", "stage_off_ps"]


class ScreenError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

class Spef:
    """Nets of one SPEF file: total capacitance, pins, couplings by pair, and
    the RC network of each net by node."""

    UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    OHMS = {"OHM": 1.0, "KOHM": 1e3}

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file() or self.path.stat().st_size == 0:
            raise ScreenError(f"no file {self.path}")
        self.names = {}
        self.scale = None
        self.total = {}
        self.pins = defaultdict(list)
        self.pin_net = {}
        self.ohms = None
        self.raw = []
        self.ground = defaultdict(list)
        self.resistors = defaultdict(list)
        self.links = defaultdict(list)
        self.read()
        self.resolve()

    def name(self, token):
        if token.startswith("*") and token in self.names:
            return self.names[token]
        return unescape(token)

    def node(self, token):
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            return self.name(head), tail
        return self.name(token), None

    def read(self):
        section = None
        net = None
        with self.path.open() as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                where = f"{self.path}:{number}"
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]
                if key.startswith("*") and not key[1:2].isdigit():
                    section = key
                    if key == "*C_UNIT":
                        if len(fields) != 3 or fields[2] not in self.UNITS:
                            raise ScreenError(f"{where}: capacitance unit not understood")
                        self.scale = float(fields[1]) * self.UNITS[fields[2]]
                    elif key == "*R_UNIT":
                        if len(fields) != 3 or fields[2] not in self.OHMS:
                            raise ScreenError(f"{where}: resistance unit not understood")
                        self.ohms = float(fields[1]) * self.OHMS[fields[2]]
                    elif key == "*D_NET":
                        if len(fields) != 3:
                            raise ScreenError(f"{where}: net header not understood")
                        net = self.name(fields[1])
                        self.total[net] = self.capacitance(fields[2], where)
                    elif key == "*END":
                        net = None
                    elif key in ("*P", "*I"):
                        self.connection(net, fields, where)
                        section = "*CONN"
                    continue
                if section == "*NAME_MAP":
                    if len(fields) != 2:
                        raise ScreenError(f"{where}: name map line not understood")
                    self.names[key] = unescape(fields[1])
                elif section == "*PORTS":
                    if len(fields) < 2:
                        raise ScreenError(f"{where}: port line not understood")
                elif section == "*CAP":
                    if net is None:
                        raise ScreenError(f"{where}: capacitance outside a net")
                    if len(fields) == 4:
                        self.raw.append((net, fields[1], fields[2], self.capacitance(fields[3], where)))
                    elif len(fields) == 3:
                        self.ground[net].append((self.node_key(fields[1]), self.capacitance(fields[2], where)))
                    else:
                        raise ScreenError(f"{where}: capacitance line not understood")
                elif section == "*RES":
                    if len(fields) != 4 or net is None:
                        raise ScreenError(f"{where}: resistance line not understood")
                    try:
                        ohms = float(fields[3])
                    except ValueError:
                        raise ScreenError(f"{where}: '{fields[3]}' is not a resistance") from None
                    self.resistors[net].append((self.node_key(fields[1]), self.node_key(fields[2]), ohms))
                elif section in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                                 "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT",
                                 "*R_UNIT", "*L_UNIT"):
                    continue
                else:
                    raise ScreenError(f"{where}: line not understood in section {section}")
        if self.scale is None:
            raise ScreenError(f"{self.path}: no capacitance unit")
        if self.ohms is None:
            raise ScreenError(f"{self.path}: no resistance unit")
        if self.ohms != 1.0:
            for net, resistors in self.resistors.items():
                self.resistors[net] = [(one, other, value * self.ohms) for one, other, value in resistors]
        if not self.total:
            raise ScreenError(f"{self.path}: no nets")

    def node_key(self, token):
        head, tail = self.node(token)
        return head if tail is None else f"{head}:{tail}"

    def capacitance(self, text, where):
        try:
            return float(text) * (self.scale if self.scale else 1.0)
        except ValueError:
            raise ScreenError(f"{where}: '{text}' is not a capacitance") from None

    def connection(self, net, fields, where):
        if net is None:
            raise ScreenError(f"{where}: connection outside a net")
        if fields[0] == "*P":
            if len(fields) < 3:
                raise ScreenError(f"{where}: port connection not understood")
            port = self.name(fields[1])
            self.pins[net].append(("port", port, None, fields[2], None))
            self.pin_net[(port, None)] = net
            return
        if len(fields) < 5 or fields[3] != "*D":
            raise ScreenError(f"{where}: instance connection not understood")
        inst, pin = self.node(fields[1])
        self.pins[net].append(("inst", inst, pin, fields[2], fields[4]))
        self.pin_net[(inst, pin)] = net

    def resolve(self):
        """Sums each net's coupling to each other net."""
        self.coupling = defaultdict(Counter)
        for net, first, second, value in self.raw:
            one = self.owner(first)
            other = self.owner(second)
            if one is None or other is None:
                raise ScreenError(f"{self.path}: coupling node of net {net} not found ({first} {second})")
            if one != net:
                one, other = other, one
                first, second = second, first
            if one != net:
                raise ScreenError(f"{self.path}: coupling {first} {second} listed under {net}, which has neither")
            self.coupling[net][other] += value
            self.links[net].append((self.node_key(first), other, self.node_key(second), value))
        self.raw = None

    def owner(self, token):
        head, tail = self.node(token)
        if tail is None:
            return head if head in self.total else self.pin_net.get((head, None))
        if tail.isdigit() and head in self.total:
            return head
        return self.pin_net.get((head, tail))


    def driver_node(self, net):
        """Node of the net's driving pin, or None."""
        for kind, name, pin, direction, _ in self.pins.get(net, []):
            if kind == "inst" and direction == "O":
                return f"{name}:{pin}"
            if kind == "port" and direction == "I":
                return name
        return None

    def path_resistance(self, net):
        """Least resistance (ohm) from the driving pin to every node of the
        net. Nodes that no resistor joins to the driver take the largest."""
        start = self.driver_node(net)
        graph = defaultdict(list)
        for one, other, value in self.resistors.get(net, []):
            graph[one].append((other, value))
            graph[other].append((one, value))
        reach = {}
        if start is not None:
            queue = [(0.0, start)]
            while queue:
                value, node = heapq.heappop(queue)
                if node in reach:
                    continue
                reach[node] = value
                for following, step in graph[node]:
                    if following not in reach:
                        heapq.heappush(queue, (value + step, following))
        farthest = max(reach.values(), default=0.0)
        nodes = {node for node, _ in self.ground.get(net, [])} | {node for node, _, _, _ in self.links.get(net, [])}
        nodes |= set(graph)
        return {node: reach.get(node, farthest) for node in nodes}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# Tables written by the layout session
# ----------------------------------------------------------------------------

def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise ScreenError(f"no file {path}")
    with path.open() as source:
        rows = list(csv.reader(source, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise ScreenError(f"{path}: header is not {' '.join(columns)}")
    table = []
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != len(columns):
            raise ScreenError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        table.append(dict(zip(columns, fields)))
    return table


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ScreenError(f"{where}: '{text}' is not a number") from None


def read_summary(path):
    rows = read_table(path, ["item", "value"])
    return {row["item"]: number(row["value"], f"{path} {row['item']}") for row in rows}


# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

class Netlist:
    """Drivers, loads and buffer chains from the SPEF connections."""

    def __init__(self, spef):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inst_pins = defaultdict(dict)
        self.master = {}
        for net, pins in spef.pins.items():
            for kind, name, pin, direction, master in pins:
                if kind == "port":
                    if direction == "I":
                        self.driver[net] = ("port", name, None, "port")
                    else:
                        self.loads[net].append(("port", name, None, "port"))
                    continue
                self.inst_pins[name][pin] = net
                self.master[name] = master
                if direction == "O":
                    self.driver[net] = ("inst", name, pin, master)
                else:
                    self.loads[net].append(("inst", name, pin, master))

    def input_net(self, inst, pin):
        return self.inst_pins[inst].get(pin)

    def root(self, net):
        """First driver behind buffers and inverters, as (name, pin, master)."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in self.driver:
                return ("-", None, "-")
            kind, name, pin, master = self.driver[net]
            if kind == "port" or not BUFFER.match(master):
                return (name, pin, master)
            upstream = self.input_net(name, "A")
            if upstream is None:
                return (name, pin, master)
            net = upstream
        return ("-", None, "-")

    def final_loads(self, net):
        """Loads beyond buffers and inverters."""
        found = []
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            for kind, name, pin, master in self.loads.get(current, []):
                if kind == "inst" and BUFFER.match(master) and pin == "A":
                    following = self.inst_pins[name].get("Y")
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                    continue
                found.append((name, pin, master))
        return found

    def clock_nets(self, ports):
        """Nets from the clock ports through buffers, inverters and clock gates."""
        found = set()
        queue = deque(net for net, (kind, name, _, _) in self.driver.items() if kind == "port" and name in ports)
        found.update(queue)
        while queue:
            current = queue.popleft()
            for kind, name, pin, master in self.loads.get(current, []):
                if kind != "inst":
                    continue
                following = None
                if BUFFER.match(master) and pin == "A":
                    following = self.inst_pins[name].get("Y")
                elif GATE.match(master) and pin == "CLK":
                    following = self.inst_pins[name].get("GCLK")
                if following and following not in found:
                    found.add(following)
                    queue.append(following)
        return found


def pin_text(name, pin):
    return name if pin is None else f"{name}/{pin}"


def strip_indices(text):
    return re.sub(r"\[\d+\]", "", text)


# Class rules by level, tried in order on the root driver and on the final
# loads, both without bit indices. The first rule that matches gives the
# class.
RULES = {
    "mfc_partition": [
        ("scan enable",   "root", r"^scan_en$"),
        ("reset",         "root", r"^rst_n$"),
        ("key broadcast", "root", r"^(cmd_key|g_key\.key_word.*)$"),
        ("answer return", "load", r"^rsp_\w+$"),
        ("answer return", "root", r"^(u_merge\..*|g_subtable\.u_subtable\.answer_.*)/"),
        ("configuration", "root", r"^(cfg_\w+|u_cfg\..*/.*)$"),
        ("configuration", "load", r"^cfg_rdata$"),
        ("install",       "root", r"^(cmd_(op|index|subtable)|slot_(index|op)\S*/.*"
                                  r"|g_subtable\.u_subtable\.(buffer|insert|remove)_.*)$"),
    ],
    "mfc_top": [
        ("scan enable",   "root", r"^scan_en$"),
        ("reset",         "root", r"^(rst_n|apb_rst_n|\w*reset\w*\..*|core_reset_n\S*)$"),
        ("reset",         "load", r"^u_partition\d/rst_n$"),
        ("answer return", "root", r"^u_partition\d/rsp_\w+$"),
        ("key broadcast", "root", r"^u_broadcast\..*$"),
        ("key broadcast", "load", r"^u_partition\d/cmd_\w+$"),
        ("configuration", "root", r"^(apb_\w+|u_apb_slave\..*|u_regs\..*|u_partition\d/cfg_rdata)$"),
        ("configuration", "load", r"^(apb_\w+|u_partition\d/cfg_\w+)$"),
        ("install",       "root", r"^(ins_\w+|u_install_seq\..*)$"),
        ("install",       "load", r"^ins_\w+$"),
    ],
}
CLOCK_PORTS = {"mfc_partition": {"clk"}, "mfc_top": {"clk", "apb_clk"}}
SIGNAL_LAYERS = {"mfc_partition": ["M2", "M3", "M4", "M5", "M6"], "mfc_top": ["M2", "M3", "M4", "M5", "M6", "M7"]}
SINK_PINS = re.compile(r"^(CLK|clk|rclk|wclk)$")


def trunk_nets(netlist, classes):
    """Clock nets that reach no register, SRAM or register file clock pin."""
    trunk = set()
    for net, label in classes.items():
        if label != "clock":
            continue
        sinks = [load for load in netlist.loads.get(net, [])
                 if load[0] == "inst" and SINK_PINS.match(load[2] or "") and not GATE.match(load[3])
                 and load[3] != "mfc_partition"]
        if not sinks:
            trunk.add(net)
    return trunk


def classify(level, netlist, nets):
    clocks = netlist.clock_nets(CLOCK_PORTS[level])
    rules = [(name, side, re.compile(pattern)) for name, side, pattern in RULES[level]]
    classes = {}
    for net in nets:
        if net in clocks or nets[net]["type"] == "CLOCK":
            classes[net] = "clock"
            continue
        name, pin, _ = netlist.root(net)
        root = strip_indices(pin_text(name, pin))
        loads = None
        chosen = "other"
        for label, side, pattern in rules:
            if side == "root":
                if pattern.match(root):
                    chosen = label
                    break
            else:
                if loads is None:
                    loads = {strip_indices(pin_text(load, load_pin)) for load, load_pin, _ in netlist.final_loads(net)}
                if any(pattern.match(load) for load in loads):
                    chosen = label
                    break
        classes[net] = chosen
    return classes


# ----------------------------------------------------------------------------
# Glitch estimate
# ----------------------------------------------------------------------------

def restore_factor(tau, edge):
    """Share of the charge-sharing peak left when the driver pulls back
    during an aggressor edge of the given time (ramp into an RC of tau).
    A driver of unknown resistance restores nothing."""
    if tau <= 0:
        return 1.0
    ratio = edge / tau
    return (1.0 - math.exp(-ratio)) / ratio


def net_figures(spef, nets, corner, wire=True):
    """Share of coupling and glitch estimate of every net of the SPEF. Each
    coupling is held through the driver's resistance and the wire's from
    the driver to the coupled node. Without wire the driver's alone holds
    it, as the estimate stood before it was calibrated."""
    figures = {}
    unheld = 0
    quiet = set()
    for net, total in spef.total.items():
        if net not in nets:
            raise ScreenError(f"net {net} of {spef.path} is not in the net table of {corner}")
        row = nets[net]
        pin = row["pin_ff"]
        capacitance = total + pin
        coupled = sum(spef.coupling[net].values())
        share = coupled / capacitance if capacitance > 0 else 0.0
        drive = row["drive_kohm"]
        unheld += drive <= 0
        resistance = spef.path_resistance(net) if wire and drive > 0 else {}
        glitch = 0.0
        plain = 0.0
        for node, other, _, value in spef.links[net]:
            edge = nets[other]["slew_fast_ps"] if other in nets else 0.0
            if edge <= 0:
                quiet.add(other)
                continue
            plain += value / capacitance * restore_factor(drive * capacitance, edge)
            held = drive + resistance.get(node, 0.0) / 1e3 if drive > 0 else 0.0
            glitch += value / capacitance * restore_factor(held * capacitance, edge)
        figures[net] = {
            "capacitance": capacitance,
            "coupled": coupled,
            "share": share,
            "glitch": glitch,
            "plain": plain,
            "wire_kohm": max(resistance.values(), default=0.0) / 1e3,
        }
    print(f"crosstalk: NOTE {corner} {unheld} nets have no driver resistance and are taken as not restored")
    # Constant nets (ties, and scan enable in the functional mode) and nets
    # that the timer gives no edge never switch, so they couple as ground.
    print(f"crosstalk: NOTE {corner} {len(quiet)} nets with no timed edge are taken as quiet aggressors"
          + (f" ({', '.join(sorted(quiet)[:5])}{' and more' if len(quiet) > 5 else ''})" if quiet else ""))
    return figures


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

# A net or end takes the first of its causes in this order as its primary
# cause, from the fix that touches the fewest cells to the most general.
CAUSES = ["hold padding", "port wire", "one neighbour", "driver strength", "layer"]
NO_CAUSE = "none"
WEAK_CELL = re.compile(r"x(1|2|p33|p5|p67)_")
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB")
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
PARTITION_MASTER = "mfc_partition"

# Driver time constants (ps), about twice the median fastest edge of the
# partition's nets at each corner
DRIVE_TAU_PS = {"SS": 50.0, "FF": 25.0}

# Shares of a net's coupling to one neighbour, and of its routed length on
# its main layer
NEIGHBOUR_SHARE = 0.5
LAYER_SHARE = 0.5


def read_wires(path, nets):
    """Routed length of each net by layer, held to the net table's length."""
    wires = defaultdict(dict)
    for row in read_table(path, WIRE_COLUMNS):
        net = unescape(row["net"])
        if net not in nets:
            raise ScreenError(f"{path}: net {net} is not in the net table")
        wires[net][row["layer"]] = number(row["length_um"], f"{path} {net}")
    for net, row in nets.items():
        routed = sum(wires.get(net, {}).values())
        if abs(routed - row["length_um"]) > 0.01 + 0.001 * len(wires.get(net, {})):
            raise ScreenError(f"{path}: net {net} has {routed:.3f} um by layer against {row['length_um']:.2f} um")
    return wires


class Causes:
    """Cause rules of one level, applied to a net at one corner."""

    def __init__(self, netlist, classes, wires):
        self.netlist = netlist
        self.classes = classes
        self.wires = wires
        # A port's cells are the buffers, inverters and delay cells on its own
        # net and those chained to them one load at a time, such as the
        # repeater of each north input of the top.
        self.input_cells = set()
        self.output_cells = set()
        for net, (kind, _, _, _) in netlist.driver.items():
            if kind != "port":
                continue
            chain = [name for load_kind, name, _, master in netlist.loads.get(net, [])
                     if load_kind == "inst" and BUFFER.match(master)]
            while chain:
                name = chain.pop()
                self.input_cells.add(name)
                loads = netlist.loads.get(netlist.inst_pins[name].get("Y"), [])
                if len(loads) == 1 and loads[0][0] == "inst" and BUFFER.match(loads[0][3]) \
                        and loads[0][1] not in self.input_cells:
                    chain.append(loads[0][1])
        for net, loads in netlist.loads.items():
            if not any(load[0] == "port" for load in loads):
                continue
            kind, name, _, master = netlist.driver.get(net, ("-", None, None, "-"))
            while kind == "inst" and BUFFER.match(master) and name not in self.output_cells:
                self.output_cells.add(name)
                upstream = netlist.inst_pins[name].get("A")
                if upstream is None or len(netlist.loads.get(upstream, [])) != 1:
                    break
                kind, name, _, master = netlist.driver.get(upstream, ("-", None, None, "-"))
        self.partitions = {name for name, master in netlist.master.items() if master == PARTITION_MASTER}

    def bus(self, net):
        name, pin, _ = self.netlist.root(net)
        text = pin_text(name, pin)
        return text, strip_indices(text)

    def same_bus(self, net, other):
        text, stem = self.bus(net)
        other_text, other_stem = self.bus(other)
        return text != other_text and stem == other_stem and text != "-"

    def record(self, net, corner, nets, spef, figures):
        if net not in nets or net not in figures:
            raise ScreenError(f"net {net} has no figures at {corner}")
        row = nets[net]
        figure = figures[net]
        driver = self.netlist.driver.get(net, ("-", "-", None, "-"))
        loads = self.netlist.loads.get(net, [])
        cells = ([driver] if driver[0] == "inst" else []) + [load for load in loads if load[0] == "inst"]
        found = set()

        if any(HOLD_NAME.match(name) or HOLD_MASTER.match(master) for _, name, _, master in cells):
            found.add("hold padding")

        if driver[0] == "port" or driver[1] in self.input_cells or driver[1] in self.partitions \
                or any(load[0] == "port" or load[1] in self.output_cells or load[1] in self.partitions
                       for load in loads):
            found.add("port wire")

        couplings = spef.coupling.get(net, {})
        coupled = sum(couplings.values())
        aggressor, aggressor_share = "-", 0.0
        if coupled > 0:
            aggressor = max(couplings, key=couplings.get)
            aggressor_share = couplings[aggressor] / coupled
            if aggressor_share > NEIGHBOUR_SHARE:
                found.add("one neighbour")

        tau = row["drive_kohm"] * figure["capacitance"]
        if WEAK_CELL.search(row["master"]) or tau > DRIVE_TAU_PS[corner]:
            found.add("driver strength")

        lengths = self.wires.get(net, {})
        routed = sum(lengths.values())
        layer, layer_share = "-", 0.0
        if routed > 0:
            layer = max(lengths, key=lengths.get)
            layer_share = lengths[layer] / routed
            if layer_share > LAYER_SHARE:
                found.add("layer")

        causes = [cause for cause in CAUSES if cause in found]
        return {
            "net": net,
            "class": self.classes[net],
            "causes": causes,
            "primary": causes[0] if causes else NO_CAUSE,
            "driver": row["master"],
            "weak_cell": bool(WEAK_CELL.search(row["master"])),
            "tau": tau,
            "restored": figure["glitch"],
            "aggressor": aggressor,
            "aggressor_share": aggressor_share,
            "aggressor_class": self.classes.get(aggressor, "-"),
            "same_bus": aggressor != "-" and self.same_bus(net, aggressor),
            "layer": layer,
            "layer_share": layer_share,
            "length": routed,
        }

    def start_kind(self, start):
        if "/" not in start:
            return "scan input" if start.startswith("scan_in") else "input port"
        inst, _ = start.rsplit("/", 1)
        master = self.netlist.master.get(inst)
        if master is None:
            raise ScreenError(f"startpoint {start} is not in the netlist")
        if FLOP_MASTER.match(master):
            return "register"
        if MACRO_MASTER.match(master):
            return "SRAM or register file"
        if master == PARTITION_MASTER:
            return "partition pin"
        raise ScreenError(f"startpoint {start} ({master}) is of no known kind")

    def end_kind(self, end):
        if "/" not in end:
            return "output port"
        inst, pin = end.rsplit("/", 1)
        master = self.netlist.master.get(inst)
        if master is None:
            raise ScreenError(f"endpoint {end} is not in the netlist")
        if FLOP_MASTER.match(master) and pin in ("D", "SI", "SE"):
            return f"register {pin}"
        if MACRO_MASTER.match(master):
            return "SRAM or register file"
        if master == PARTITION_MASTER:
            return "partition pin"
        if GATE.match(master):
            return "clock gate"
        raise ScreenError(f"endpoint {end} ({master}) is of no known kind")


def failing_ends(directory, corner, mode, summary, causes, nets, spef, figures):
    """Ends that miss with the terms on, each with the net whose stage delay
    the terms harm most."""
    path = directory / f"failing.{corner}.{mode}.tsv"
    ends = {}
    for row in read_table(path, FAILING_COLUMNS):
        where = f"{path} {row['check']} {row['endpoint']}"
        if row["check"] not in CHECKS:
            raise ScreenError(f"{where}: unknown check")
        key = (row["check"], unescape(row["endpoint"]))
        if key in ends:
            raise ScreenError(f"{where}: listed twice")
        values = {column: number(row[column], where) for column in FAILING_COLUMNS[3:]}
        if values["slack_on_ps"] >= 0:
            raise ScreenError(f"{where}: slack {row['slack_on_ps']} ps does not miss")
        ends[key] = dict(values, start=unescape(row["startpoint"]), stages=[])

    listed = {}
    for row in read_table(directory / f"endpoints.{corner}.{mode}.tsv", ENDPOINT_COLUMNS):
        listed[(row["check"], unescape(row["endpoint"]))] = row
    for check in CHECKS:
        count = sum(1 for item, _ in ends if item == check)
        expected = int(summary[f"{check}_on_failing"])
        if count != expected:
            raise ScreenError(f"{path}: {count} {check} ends, the timing summary gives {expected}")
    for (check, endpoint), end in ends.items():
        row = listed.get((check, endpoint))
        if row is None or unescape(row["startpoint"]) != end["start"] \
                or abs(number(row["slack_on_ps"], endpoint) - end["slack_on_ps"]) > 0.002:
            raise ScreenError(f"{path}: {check} end {endpoint} differs from endpoints.{corner}.{mode}.tsv")

    path = directory / f"stages.{corner}.{mode}.tsv"
    for row in read_table(path, STAGE_COLUMNS):
        where = f"{path} {row['check']} {row['endpoint']} {row['net']}"
        key = (row["check"], unescape(row["endpoint"]))
        if key not in ends:
            raise ScreenError(f"{where}: end not in failing.{corner}.{mode}.tsv")
        ends[key]["stages"].append((unescape(row["net"]), number(row["stage_on_ps"], where),
                                    number(row["stage_off_ps"], where)))

    records = []
    for (check, endpoint), end in ends.items():
        stages = end["stages"]
        if not stages:
            raise ScreenError(f"{path}: no stages of {check} end {endpoint}")
        for state in ("on", "off"):
            total = end[f"launch_{state}_ps"] + sum(stage[1 if state == "on" else 2] for stage in stages)
            if abs(total - end[f"arrival_{state}_ps"]) > 0.01 + 0.001 * len(stages):
                raise ScreenError(f"{path}: stages of {check} end {endpoint} add up to {total:.3f} ps with the terms "
                                  f"{state}, against an arrival of {end[f'arrival_{state}_ps']:.3f} ps")

        # A late stage hurts setup and an early one hurts hold, and the
        # parts of the slack's change add up to the whole.
        sign = 1.0 if check == "setup" else -1.0
        parts = {
            "stages": sign * sum(stage[1] - stage[2] for stage in stages),
            "launch": sign * (end["launch_on_ps"] - end["launch_off_ps"]),
            "capture": -sign * (end["capture_on_ps"] - end["capture_off_ps"]),
            "check": end["check_on_ps"] - end["check_off_ps"],
            "crpr": end["crpr_off_ps"] - end["crpr_on_ps"],
        }
        change = end["slack_off_ps"] - end["slack_on_ps"]
        if abs(sum(parts.values()) - change) > 0.02 + 0.001 * len(stages):
            raise ScreenError(f"{path}: the parts of the change of {check} end {endpoint} add up to "
                              f"{sum(parts.values()):.3f} ps against {change:.3f} ps")
        net, stage_on, stage_off = max(stages, key=lambda stage: sign * (stage[1] - stage[2]))
        record = causes.record(net, corner, nets, spef, figures)
        records.append(dict(record, corner=corner, mode=mode, check=check, endpoint=endpoint,
                            start=causes.start_kind(end["start"]), end=causes.end_kind(endpoint),
                            slack_on=end["slack_on_ps"], slack_off=end["slack_off_ps"],
                            stage_on=stage_on, stage_off=stage_off,
                            parts=parts, change=change))
    return records


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def percentile(values, share):
    if not values:
        return 0.0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def spaced_rules(path, layers):
    """Rules that at least double the spacing on every signal layer."""
    spacing = defaultdict(dict)
    for row in read_table(path, ["rule", "layer", "spacing_um", "default_um"]):
        where = f"{path} {row['rule']} {row['layer']}"
        spacing[row["rule"]][row["layer"]] = (number(row["spacing_um"], where), number(row["default_um"], where))
    found = set()
    for rule, values in spacing.items():
        missing = [layer for layer in layers if layer not in values]
        if missing:
            raise ScreenError(f"{path}: rule {rule} has no spacing on {' '.join(missing)}")
        if all(values[layer][0] >= 2 * values[layer][1] - 1e-6 for layer in layers):
            found.add(rule)
    return found


def load_nets(path):
    nets = {}
    for row in read_table(path, NET_COLUMNS):
        where = f"{path} {row['net']}"
        row = dict(row)
        for key in ("length_um", "pin_ff", "wire_ff", "drive_kohm", "slew_fast_ps", "slew_slow_ps"):
            row[key] = number(row[key], where)
        nets[unescape(row["net"])] = row
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    screen = commands.add_parser("screen")
    screen.add_argument("--level", required=True, choices=sorted(RULES))
    screen.add_argument("--dir", required=True, type=Path)
    screen.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    screen.add_argument("--modes", default="func shift")
    screen.add_argument("--signoff", type=Path)
    screen.add_argument("--bound", type=float, required=True)
    screen.add_argument("--listed", type=int, default=10)

    scale = commands.add_parser("scale")
    scale.add_argument("--spef", required=True, type=Path)
    scale.add_argument("--net", required=True)
    scale.add_argument("--factor", required=True, type=float)
    scale.add_argument("--out", required=True, type=Path)

    arguments = parser.parse_args()
    try:
        if arguments.command == "scale":
            return scale_spef(arguments)
        return run_screen(arguments)
    except ScreenError as error:
        print(f"crosstalk: FAIL {error}")
        return 1


def scale_spef(arguments):
    """Copy of a SPEF in which one net's couplings are scaled, with its total
    capacitance grown to match, for the bad case."""
    if not arguments.spef.is_file():
        raise ScreenError(f"no file {arguments.spef}")
    names = {}
    held = None
    added = 0.0
    scaled = 0
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.spef.open() as source, arguments.out.open("w") as sink:
        section = None
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:2].isdigit():
                section = fields[0]
                if section == "*D_NET" and names.get(fields[1], unescape(fields[1])) == arguments.net:
                    held = [line]
                    continue
                if section == "*END" and held is not None:
                    head = held[0].split()
                    held[0] = f"{head[0]} {head[1]} {float(head[2]) + added:.6g}\n"
                    sink.writelines(held)
                    held = None
            elif section == "*NAME_MAP" and len(fields) == 2:
                names[fields[0]] = unescape(fields[1])
            elif section == "*CAP" and held is not None and len(fields) == 4:
                value = float(fields[3])
                added += value * (arguments.factor - 1)
                line = f"{fields[0]} {fields[1]} {fields[2]} {value * arguments.factor:.6g}\n"
                scaled += 1
            if held is not None:
                held.append(line)
            else:
                sink.write(line)
    if scaled == 0:
        raise ScreenError(f"net {arguments.net} has no couplings in {arguments.spef}")
    print(f"crosstalk: {arguments.net} has {scaled} couplings scaled by {arguments.factor:g} in {arguments.out}")
    return 0


def parse_spefs(items):
    """Each corner's SPEF, read once for every set of identical files."""
    spefs = {}
    by_digest = {}
    for item in items:
        if "=" not in item:
            raise ScreenError(f"--spef {item} is not CORNER=FILE")
        corner, path = item.split("=", 1)
        if corner not in CORNER_VOLTS:
            raise ScreenError(f"unknown corner {corner}")
        if not Path(path).is_file():
            raise ScreenError(f"no file {path}")
        key = digest(path)
        if key not in by_digest:
            by_digest[key] = Spef(path)
        spefs[corner] = by_digest[key]
        print(f"crosstalk: NOTE {corner} parasitics {path} (sha256 {key[:12]})")
    return spefs


def coupling_report(level, corner, figures, classes, bound, summary):
    lines = []
    verdicts = []

    # The router's sum over the same file must match the one read here.
    coupled = sum(figure["coupled"] for figure in figures.values())
    router = summary["coupled_ff"]
    agree = abs(coupled - router) <= max(0.5, 1e-4 * router)
    verdicts.append((agree, f"coupling_sum {corner}",
                     f"{coupled:.1f} fF read here, {router:.1f} fF by the router over {int(summary['coupled_nets'])} nets"))
    unannotated = int(summary["unannotated"] + summary["partial"])
    verdicts.append((unannotated == 0, f"annotation {corner}",
                     f"{int(summary['unannotated'])} loaded nets without and {int(summary['partial'])} partly without parasitics"))

    volts = CORNER_VOLTS[corner]
    rows = []
    for label in CLASSES:
        members = [net for net in figures if classes[net] == label]
        shares = [figures[net]["share"] for net in members]
        glitches = [figures[net]["glitch"] for net in members]
        over = [net for net in members if figures[net]["glitch"] > bound]
        rows.append([label, len(members),
                     f"{percentile(shares, 0.5):.2f}", f"{percentile(shares, 0.9):.2f}", f"{percentile(shares, 0.99):.2f}",
                     f"{max(shares, default=0):.2f}",
                     f"{percentile(glitches, 0.5):.2f}", f"{percentile(glitches, 0.99):.2f}",
                     f"{max(glitches, default=0):.2f}", len(over)])
    lines.append(table(
        f"Coupling of {level} at {corner} ({volts} V), shares of each net's total capacitance, "
        f"bound {bound:.2f} ({bound * volts * 1e3:.0f} mV)",
        ["class", "nets", "share p50", "p90", "p99", "max", "restored p50", "p99", "max", "over bound"], rows))

    histogram = Counter()
    for figure in figures.values():
        for low, high in zip(SHARE_BINS, SHARE_BINS[1:]):
            if low <= figure["share"] < high:
                histogram[("share", low)] += 1
            if low <= figure["glitch"] < high:
                histogram[("restored", low)] += 1
    bins = [[f"{low:.1f} to {min(high, 1.0):.1f}", histogram[("share", low)], histogram[("restored", low)]]
            for low, high in zip(SHARE_BINS, SHARE_BINS[1:])]
    lines.append(table(f"Distribution of {level} at {corner}", ["share", "nets by coupling", "nets by restored coupling"], bins))

    over = sorted((net for net in figures if figures[net]["glitch"] > bound), key=lambda net: -figures[net]["glitch"])
    return lines, verdicts, over


def listing(level, corner, over, figures, classes, nets, count, directory):
    """The worst nets over the bound of each class, and all of them in a table file."""
    volts = CORNER_VOLTS[corner]
    columns = ["net", "class", "driver", "length um", "wire kohm", "total fF", "share", "driver only", "restored",
               "peak mV", "rule"]
    rows = []
    for net in over:
        row = nets[net]
        figure = figures[net]
        rows.append([net, classes[net], row["master"], f"{row['length_um']:.0f}", f"{figure['wire_kohm']:.2f}",
                     f"{figure['capacitance']:.1f}", f"{figure['share']:.2f}", f"{figure['plain']:.2f}",
                     f"{figure['glitch']:.2f}", f"{figure['glitch'] * volts * 1e3:.0f}", row["rule"]])
    with (directory / f"over.{corner}.tsv").open("w") as sink:
        sink.write("\t".join(columns) + "\n")
        for row in rows:
            sink.write("\t".join(row) + "\n")
    shown = []
    for label in CLASSES:
        shown += [row for row in rows if row[1] == label][:count]
    return table(f"Nets of {level} over the bound at {corner}, the worst {count} of each class "
                 f"({len(rows)} in all, in over.{corner}.tsv)", columns, shown)


def timing_report(level, directory, corners, modes, signoff, count):
    lines = []
    verdicts = []
    rows = []
    changes = []
    for corner in corners:
        for mode in modes:
            path = directory / f"summary.{corner}.{mode}.tsv"
            summary = read_summary(path)
            for item in CHECKS:
                keys = [f"{item}_{state}_{kind}" for state in STATES for kind in ("wns_ps", "tns_ps", "failing")]
                missing = [key for key in keys if key not in summary]
                if missing:
                    raise ScreenError(f"{path}: no {' '.join(missing)}")
                plain = summary[f"{item}_plain_wns_ps"]
                off = summary[f"{item}_off_wns_ps"]
                on = summary[f"{item}_on_wns_ps"]
                wires = summary[f"{item}_wires_wns_ps"]
                reference = "n/a"
                if signoff is not None:
                    key = f"{item}_slack_{mode}_{corner}_ns"
                    if key not in signoff:
                        raise ScreenError(f"sign-off report has no figure {key}")
                    reference = f"{signoff[key] * 1e3:.1f}"
                rows.append([corner, mode, item, reference, f"{off:.1f}", f"{on:.1f}", f"{on - off:.1f}",
                             f"{wires:.1f}", int(summary[f"{item}_on_failing"]), f"{summary[f'{item}_on_tns_ps']:.0f}"])
                isolated = abs(off - plain) <= 0.01 and abs(summary[f"{item}_off_tns_ps"] - summary[f"{item}_plain_tns_ps"]) <= 0.01
                verdicts.append((isolated, f"isolation {corner} {mode} {item}",
                                 f"terms off {off:.2f} ps against {plain:.2f} ps without the aim"))
                verdicts.append((on >= 0, f"{item} {corner} {mode}",
                                 f"WNS {on:.1f} ps with the crosstalk terms ({off:.1f} ps without), "
                                 f"{int(summary[f'{item}_on_failing'])} endpoints missing"))
            for row in read_table(directory / f"endpoints.{corner}.{mode}.tsv", ENDPOINT_COLUMNS):
                where = f"{directory} {row['endpoint']}"
                on = number(row["slack_on_ps"], where)
                off = number(row["slack_off_ps"], where)
                changes.append((corner, mode, row["check"], row["endpoint"], row["startpoint"], on, off))
    lines.append(table(f"Worst slack of {level} in ps, sign-off against the router with its crosstalk terms off and on",
                       ["corner", "mode", "check", "sign-off", "off", "on", "change", "wires only", "missing", "TNS on"], rows))

    missing = [change for change in changes if change[5] < 0]
    chosen = sorted(missing or changes, key=lambda change: change[5] - change[6])[:count]
    lines.append(table(f"Endpoints of {level} that change most" + (" among those that miss" if missing else ""),
                       ["corner", "mode", "check", "endpoint", "startpoint", "on", "off", "change"],
                       [[corner, mode, item, end, start, f"{on:.1f}", f"{off:.1f}", f"{on - off:.1f}"]
                        for corner, mode, item, end, start, on, off in chosen]))
    return lines, verdicts


def cause_report(level, directory, net_records, end_records, level_records, bound):
    """Tables of the causes of the nets over the bound and of the ends that
    miss, and every record in causes.tsv."""
    lines = []
    notes = []
    corners = list(net_records)
    labels = CAUSES + [NO_CAUSE]

    def counts(records):
        found = Counter()
        primary = Counter()
        for record in records:
            found.update(record["causes"] or [NO_CAUSE])
            primary[record["primary"]] += 1
        if sum(primary.values()) != len(records):
            raise ScreenError(f"{level}: primary causes add up to {sum(primary.values())} of {len(records)}")
        return found, primary

    rows = {label: [label] for label in labels + ["all"]}
    header = ["cause"]
    for corner in corners:
        found, primary = counts(net_records[corner])
        level_found, _ = counts(level_records[corner])
        header += [f"{corner} any", "primary", f"all nets {corner}"]
        for label in labels:
            rows[label] += [found[label], primary[label], level_found[label]]
        rows["all"] += [len(net_records[corner]), len(net_records[corner]), len(level_records[corner])]
        notes.append(f"{level} causes {corner}, {len(net_records[corner])} nets over the bound, primary: "
                     + ", ".join(f"{label} {primary[label]}" for label in labels))
    lines.append(table(f"Causes of the nets of {level} over the bound, any and primary (causes.tsv), "
                       f"beside the same causes among all nets of the level", header, list(rows.values())))

    weak = []
    for corner in corners:
        drivers = [record for record in net_records[corner] if "driver strength" in record["causes"]]
        cells = sum(1 for record in drivers if record["weak_cell"])
        weak.append(f"{cells} of {len(drivers)} at {corner} have an x1, x2 or smaller cell, the others a time "
                    f"constant over {DRIVE_TAU_PS[corner]:.0f} ps alone")
    lines.append("Of the nets over the bound with the driver cause, " + ", and ".join(weak) + ".\n")

    all_nets = level_records[corners[0]]
    layers = sorted({record["layer"] for record in all_nets})
    rows = []
    for layer in layers:
        row = [layer]
        for corner in corners:
            members = [record for record in net_records[corner] if record["layer"] == layer]
            row += [len(members), f"{percentile([record['layer_share'] for record in members], 0.5):.2f}",
                    f"{percentile([record['length'] for record in members], 0.5):.0f}"]
        members = [record for record in all_nets if record["layer"] == layer]
        row += [len(members), f"{percentile([record['length'] for record in members], 0.5):.0f}"]
        rows.append(row)
    header = ["main layer"]
    for corner in corners:
        header += [f"{corner} nets", "share p50", "length p50 um"]
    header += ["all nets", "length p50 um"]
    lines.append(table(f"Main layer of the nets of {level} over the bound, with its share of their routed length, "
                       f"beside all nets of the level", header, rows))

    rows = []
    for label in CLASSES + ["-"]:
        row = [label]
        for corner in corners:
            members = [record for record in net_records[corner]
                       if "one neighbour" in record["causes"] and record["aggressor_class"] == label]
            row += [len(members), sum(1 for record in members if record["same_bus"])]
        if any(row[1:]):
            rows.append(row)
    header = ["aggressor class"]
    for corner in corners:
        header += [f"{corner} nets", "same bus"]
    lines.append(table(f"Nets of {level} over the bound with more than {NEIGHBOUR_SHARE:.0%} of their coupling "
                       f"to one neighbour, by the neighbour's class", header, rows))

    sets = sorted({(record["corner"], record["mode"], record["check"]) for record in end_records},
                  key=lambda item: (item[1] != "func", item[1], item[2] != "setup", item[0] != "SS"))
    if sets:
        header = ["cause of the stage"]
        rows = {label: [label] for label in labels + ["all"]}
        kinds = defaultdict(Counter)
        shares = []
        for corner, mode, check in sets:
            members = [record for record in end_records
                       if (record["corner"], record["mode"], record["check"]) == (corner, mode, check)]
            found, primary = counts(members)
            header += [f"{corner} {mode} {check}", "primary"]
            for label in labels:
                rows[label] += [found[label], primary[label]]
            rows["all"] += [len(members), len(members)]
            for record in members:
                kinds[f"start: {record['start']}"][(corner, mode, check)] += 1
                kinds[f"end: {record['end']}"][(corner, mode, check)] += 1
            worst = max(members, key=lambda record: record["stage_on"] - record["stage_off"]
                        if check == "setup" else record["stage_off"] - record["stage_on"])
            notes.append(f"{level} causes {corner} {mode} {check}, {len(members)} ends, primary: "
                         + ", ".join(f"{label} {primary[label]}" for label in labels))
            total = sum(record["change"] for record in members)
            over = sum(1 for record in members if record["restored"] > bound)
            parts = {part: sum(record["parts"][part] for record in members) for part in members[0]["parts"]}
            shares.append(f"{corner} {mode} {check}: of the {total:.0f} ps that the terms take from the "
                          f"{len(members)} ends, the stages of the data paths carry {parts['stages']:.0f} ps, the "
                          f"launch clock {parts['launch']:.0f} ps, the capture clock {parts['capture']:.0f} ps, the "
                          f"setup or hold times of the ends {parts['check']:.0f} ps and pessimism removal "
                          f"{parts['crpr']:.0f} ps. The net whose stage changes most is over the bound on "
                          f"{over} of the ends. The largest stage change is "
                          f"{abs(worst['stage_on'] - worst['stage_off']):.1f} ps on {worst['net']} "
                          f"({worst['driver']}, {worst['primary']}) to {worst['endpoint']}.\n")
        lines.append(table(f"Causes of the ends of {level} that miss with the crosstalk terms, by the net whose stage "
                           f"delay the terms change most on the path", header, list(rows.values())))
        lines += shares
        header = ["kind"] + [f"{corner} {mode} {check}" for corner, mode, check in sets]
        lines.append(table(f"Start and end of the ends of {level} that miss with the crosstalk terms", header,
                           [[kind] + [kinds[kind][item] for item in sets] for kind in sorted(kinds)]))

    with (directory / "causes.tsv").open("w") as sink:
        sink.write("\t".join(CAUSE_COLUMNS) + "\n")
        rows = [("net", corner, "-", "-", record["net"], record, None) for corner in corners
                for record in net_records[corner]]
        rows += [("end", record["corner"], record["mode"], record["check"], record["endpoint"], record, record)
                 for record in end_records]
        for item, corner, mode, check, name, record, end in rows:
            fields = [item, corner, mode, check, name, record["class"], record["primary"],
                      ", ".join(record["causes"]) or NO_CAUSE, record["driver"], f"{record['tau']:.1f}",
                      f"{record['restored']:.3f}", record["aggressor"], f"{record['aggressor_share']:.3f}",
                      record["aggressor_class"], "yes" if record["same_bus"] else "no", record["layer"],
                      f"{record['layer_share']:.3f}", f"{record['length']:.2f}"]
            if end is None:
                fields += ["-"] * 7
            else:
                fields += [end["start"], end["end"], f"{end['slack_on']:.3f}", f"{end['slack_off']:.3f}",
                           end["net"], f"{end['stage_on']:.3f}", f"{end['stage_off']:.3f}"]
            sink.write("\t".join(fields) + "\n")
    return lines, notes


def run_screen(arguments):
    directory = arguments.dir
    modes = arguments.modes.split()
    spefs = parse_spefs(arguments.spef)
    corners = list(spefs)
    signoff = None
    if arguments.signoff is not None:
        if not arguments.signoff.is_file():
            raise ScreenError(f"no file {arguments.signoff}")
        signoff = json.loads(arguments.signoff.read_text()).get("figures")
        if not signoff:
            raise ScreenError(f"{arguments.signoff} has no figures")

    report = []
    verdicts = []
    flagged = set()
    classes = None
    causes = None
    net_records = {}
    level_records = {}
    end_records = []
    for corner in corners:
        nets = load_nets(directory / f"nets.{corner}.tsv")
        spef = spefs[corner]
        if classes is None:
            netlist = Netlist(spef)
            classes = classify(arguments.level, netlist, nets)
            causes = Causes(netlist, classes, read_wires(directory / "wires.tsv", nets))

            # Every clock net above the registers is routed at double spacing.
            rules = spaced_rules(directory / "rules.tsv", SIGNAL_LAYERS[arguments.level])
            trunk = trunk_nets(netlist, classes)
            bare = sorted(net for net in trunk if nets[net]["rule"] not in rules)
            leaves = sum(1 for net, label in classes.items() if label == "clock") - len(trunk)
            verdicts.append((not bare, "clock rule",
                             f"{len(bare)} of {len(trunk)} clock nets above the registers without double spacing"
                             + (f" ({', '.join(bare[:5])}{' and more' if len(bare) > 5 else ''})" if bare else "")
                             + f", {leaves} leaf nets"))
        summaries = [directory / f"summary.{corner}.{mode}.tsv" for mode in (modes or ["func"])]
        summary = read_summary(summaries[0])
        figures = net_figures(spef, nets, corner)
        lines, found, over = coupling_report(arguments.level, corner, figures, classes, arguments.bound, summary)
        report += lines
        verdicts += found
        report.append(listing(arguments.level, corner, over, figures, classes, nets, arguments.listed, directory))
        counts = Counter(classes[net] for net in over)
        for label in CLASSES:
            verdicts.append((counts[label] == 0, f"bound {corner} {label}",
                             f"{counts[label]} nets over {arguments.bound:.2f} of their capacitance"))
        for net in over:
            flagged.add(net)
        rules = Counter(nets[net]["rule"] for net in over if nets[net]["rule"] != "-")
        if rules:
            report.append("Nets over the bound that carry a non-default rule: " +
                          ", ".join(f"{count} with {rule}" for rule, count in sorted(rules.items())) + "\n")

        # Causes of the nets over the bound, and of the ends that miss
        level_records[corner] = [causes.record(net, corner, nets, spef, figures) for net in figures]
        by_net = {record["net"]: record for record in level_records[corner]}
        net_records[corner] = [by_net[net] for net in over]
        for mode in modes:
            end_records += failing_ends(directory, corner, mode, read_summary(directory / f"summary.{corner}.{mode}.tsv"),
                                        causes, nets, spef, figures)

    if modes:
        lines, found = timing_report(arguments.level, directory, corners, modes, signoff, arguments.listed)
        report += lines
        verdicts += found
    else:
        print(f"crosstalk: NOTE {arguments.level} timing not screened in this run")

    lines, notes = cause_report(arguments.level, directory, net_records, end_records, level_records, arguments.bound)
    report += lines
    for note in notes:
        print(f"crosstalk: NOTE {note}")

    (directory / "flagged.txt").write_text("".join(f"{net}\n" for net in sorted(flagged)))
    (directory / "report.txt").write_text("\n".join(report))
    print("\n".join(report))
    failed = 0
    for ok, item, text in verdicts:
        print(f"crosstalk: {'PASS' if ok else 'FAIL'} {arguments.level} {item}: {text}")
        failed += not ok
    if failed:
        print(f"crosstalk: FAIL {arguments.level}, {failed} items")
        return 1
    print(f"crosstalk: PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
