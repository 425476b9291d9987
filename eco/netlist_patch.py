#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_patch.py  functional patch of a routed netlist
# ----------------------------------------------------------------------------

"""Writes the edits that turn the routed netlist into the new synthesized one.

Both netlists are simulated on the same random values at every register
output, macro output and input port. A register, macro or output port whose
input differs is an end of the patch. The logic that drives it in the new
netlist is copied into the routed one, gate by gate, down to the first net
whose values some routed net already carries, which is then used as it is.
New registers are copied too. Routed cells that drive nothing afterwards
are removed.
"""

import argparse
import collections
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import netlist  # noqa: E402

WIDTH = 32768
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.buses = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        # Bus types give the bits of each bus, most significant first.
        ranges = {}
        for type_match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = self.group(text, type_match.end() - 1)
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            last = re.search(r"bit_to\s*:\s*(\d+)", body)
            if first and last:
                ranges[type_match.group(1)] = (int(first.group(1)), int(last.group(1)))
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            body = self.group(text, cell_match.end() - 1)
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body):
                self.sequential.add(name)
            outputs, inputs = {}, []
            for pin_match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = self.group(body, pin_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                names = [pin_match.group(2)]
                if pin_match.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body)
                    if not bus_type or bus_type.group(1) not in ranges:
                        raise ValueError(f"bus {pin_match.group(2)} of {name} has no known bus type")
                    first, last = ranges[bus_type.group(1)]
                    step = -1 if first >= last else 1
                    names = [f"{pin_match.group(2)}[{index}]" for index in range(first, last + step, step)]
                    self.buses.setdefault(name, {})[pin_match.group(2)] = names
                for pin in names:
                    if direction and direction.group(1) == "output":
                        outputs.setdefault(pin, function.group(1) if function else None)
                    elif direction and direction.group(1) == "input":
                        inputs.append(pin)
            self.outputs[name] = outputs
            self.inputs[name] = inputs

    @staticmethod
    def group(text, start):
        depth = 0
        for position in range(start, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:position + 1]
        raise ValueError("unbalanced Liberty group")

    def combinational(self, cell):
        outputs = self.outputs.get(cell)
        return bool(outputs) and cell not in self.sequential and all(outputs.values())


def evaluator(function):
    """A Python expression over pin values for a Liberty function."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: match.group(1) if match.group(1) == "MASK" else f"v['{match.group(1)}']", text)
    return compile(f"({text}) & MASK", function, "eval")


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Flat:
    """Instances, their pin nets, drivers and loads of one flat module."""

    def __init__(self, path, top, library):
        # Physical cells without pins are left out before the netlist is read.
        text = Path(path).read_text()
        text = re.sub(r"\n\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);", "", text)
        module = netlist.Parser(netlist.tokenize(text, path), path).modules()[top]
        self.library = library
        self.inputs = [bit for port in module.ports if module.direction.get(port) == "input" for bit in module.bits(port)]
        self.outputs = [bit for port in module.ports if module.direction.get(port) == "output" for bit in module.bits(port)]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.pins[name] = {}
            outputs = library.outputs.get(cell, {})
            for pin, expression in pins.items():
                bits = [f"const:{part[1]}" if part[0] == "const" else part[1] if part[2] is None else f"{part[1]}[{part[2]}]"
                        for part in expression or []]
                if len(bits) == 1 and pin not in library.buses.get(cell, {}):
                    pairs = [(pin, bits[0])]
                elif len(bits) == len(library.buses.get(cell, {}).get(pin, [])):
                    pairs = list(zip(library.buses[cell][pin], bits))
                else:
                    raise netlist.NetlistError(f"{name}: pin {pin} of {cell} has {len(bits)} bits, which its Liberty does not give")
                for bit_pin, net in pairs:
                    self.pins[name][bit_pin] = net
                    if bit_pin in outputs:
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        for bit in self.outputs:
            self.loads[bit].append(("port", bit))

    def is_source(self, name):
        """Registers, clock gates, macros and cells the Liberty does not describe as logic."""
        return not self.library.combinational(self.cells[name])

    def simulate(self, values):
        """Values of every net, from the given source values."""
        net_value = {}
        order = []
        state = {}

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in net_value:
                    continue
                if done:
                    net_value[current] = self.evaluate(current, net_value, values)
                    continue
                if state.get(current) == "open":
                    raise netlist.NetlistError(f"combinational loop through {current}")
                state[current] = "open"
                stack.append((current, True))
                driver = self.driver.get(current)
                if driver and driver[0] != "port" and not self.is_source(driver[0]):
                    for pin, input_net in self.pins[driver[0]].items():
                        if pin not in self.library.outputs[self.cells[driver[0]]] and input_net not in net_value:
                            stack.append((input_net, False))
            order.append(net)

        for net in list(self.driver) + list(self.loads):
            if net not in net_value:
                visit(net)
        return net_value

    def supports(self, rename=lambda name: name, limit=10):
        """The sources that each net depends on, as a set, or None past the limit."""
        found = {}
        for net in self.driver:
            if net in found:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in found:
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    found[current] = frozenset()
                    continue
                name, pin = driver
                if name == "port":
                    found[current] = frozenset([("port", pin)])
                    continue
                if self.is_source(name):
                    found[current] = frozenset([("source", f"{rename(name)}/{pin}")])
                    continue
                inputs = [input_net for input_pin, input_net in self.pins[name].items()
                          if input_pin not in self.library.outputs[self.cells[name]]]
                if not done:
                    stack.append((current, True))
                    stack.extend((input_net, False) for input_net in inputs if input_net not in found)
                    continue
                union = set()
                for input_net in inputs:
                    part = found.get(input_net)
                    if part is None or union is None:
                        union = None
                        continue
                    union |= part
                found[current] = frozenset(union) if union is not None and len(union) <= limit else None
        return found

    def evaluate(self, net, net_value, values):
        if net.startswith("const:"):
            return MASK if net.endswith("1") else 0
        driver = self.driver.get(net)
        if driver is None:
            return values("undriven", net)
        name, pin = driver
        if name == "port":
            return values("port", pin)
        if self.is_source(name):
            return values("source", f"{name}/{pin}")
        cell = self.cells[name]
        pin_values = {input_pin: net_value[input_net] for input_pin, input_net in self.pins[name].items()
                      if input_pin not in self.library.outputs[cell]}
        return eval(FUNCTIONS[(cell, pin)], {"MASK": MASK, "v": pin_values})


FUNCTIONS = {}


def compile_functions(library, cells):
    for cell in cells:
        for pin, function in library.outputs.get(cell, {}).items():
            if function and (cell, pin) not in FUNCTIONS:
                FUNCTIONS[(cell, pin)] = evaluator(function)


# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

SUFFIX = re.compile(r"\$_\w+_$")
PLACED = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return SUFFIX.sub("", name)


def random_values(seed):
    cache = {}

    def value(kind, name):
        if kind == "undriven":
            return 0
        key = (kind, name)
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{kind}:{name}").getrandbits(WIDTH)
        return cache[key]

    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", default="mfc_top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--keep", default="spare_", help="prefix of cells that are never removed")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held at a value")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="output ports that the layout adds or rewires")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the places of the cells")
    parser.add_argument("--copy", help="file of registers and macro pins whose logic is always copied")
    parser.add_argument("--exact", type=int, default=10, help="most sources of a net that a net of the layout can stand in for")
    parser.add_argument("--radius", type=float, default=40.0, help="um round an end in which nets can mend it")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="eco")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    routed = Flat(arguments.routed, arguments.top, library)
    new = Flat(arguments.new, arguments.top, library)
    for flat in (routed, new):
        unknown = sorted({cell for cell in flat.cells.values() if cell not in library.outputs})
        if unknown:
            raise SystemExit(f"netlist_patch: FAIL cells without Liberty: {' '.join(unknown[:10])}")
        compile_functions(library, set(flat.cells.values()))

    # Registers are matched by name, renamed ones by their name without the
    # kind suffix. Other sources must keep their names.
    routed_by_key = collections.defaultdict(list)
    for name in routed.cells:
        if routed.is_source(name):
            routed_by_key[register_key(name)].append(name)
    match = {}
    for name in new.cells:
        if not new.is_source(name):
            continue
        if name in routed.cells:
            match[name] = name
        elif len(routed_by_key.get(register_key(name), [])) == 1:
            match[name] = routed_by_key[register_key(name)][0]
    renamed = {old: name for name, old in match.items() if old != name}

    held = dict(item.split("=") for item in arguments.hold)
    base = random_values(arguments.seed)

    def new_values(kind, name):
        if kind == "source":
            instance, pin = name.rsplit("/", 1)
            name = f"{match.get(instance, instance)}/{pin}"
        if kind == "port" and name in held:
            return MASK if held[name] == "1" else 0
        return base(kind, name)

    def routed_values(kind, name):
        if kind == "port" and name in held:
            return MASK if held[name] == "1" else 0
        return base(kind, name)

    new_net_value = new.simulate(new_values)
    routed_net_value = routed.simulate(routed_values)

    # A net of the layout stands in for one of the new netlist only where
    # both depend on the same few sources, all of whose values the random
    # ones then cover, so that the match is exact.
    new_support = new.supports(lambda name: match.get(name, name), arguments.exact)
    routed_support = routed.supports(limit=arguments.exact)

    # Routed nets by value. A net that logic drives is preferred to one that
    # a buffer or inverter drives, and then the one with fewer loads.
    def rank(net):
        driver = routed.driver.get(net)
        buffered = 1
        if driver and driver[0] != "port":
            cell = routed.cells[driver[0]]
            buffered = 0 if not re.match(r"(BUF|HB|INV|CKINV)", cell) else 1
        return (buffered, len(routed.loads.get(net, [])), net)

    by_value = collections.defaultdict(list)
    for net, value in routed_net_value.items():
        if net.startswith("const:"):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0].startswith(arguments.keep):
            continue
        # Port nets stay between their port and its cell.
        if any(load[0] == "port" for load in routed.loads.get(net, [])):
            continue
        by_value[value].append(net)
    for value in by_value:
        by_value[value].sort(key=rank)

    # Places of the routed cells, for the nearest of several equal nets
    place = {}
    with open(arguments.def_file) as handle:
        for line in handle:
            found = PLACED.match(line)
            if found and not found.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                place[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))

    def distance(net, near):
        driver = routed.driver.get(net)
        if near is None or not driver or driver[0] not in place:
            return 0
        x, y = place[driver[0]]
        return abs(x - near[0]) + abs(y - near[1])

    # Ends: every input pin of a source and every output port
    ends = []
    for name, cell in new.cells.items():
        if not new.is_source(name):
            continue
        for pin, net in new.pins[name].items():
            if pin in library.outputs.get(cell, {}):
                continue
            ends.append((name, pin, net))
    for bit in new.outputs:
        if not any(fnmatch.fnmatchcase(bit, pattern) for pattern in arguments.inserted):
            ends.append(("port", bit, bit))

    edits = []
    created_cells = []
    created_nets = {}
    copied = {}
    counter = collections.Counter()

    def new_name(kind):
        counter[kind] += 1
        return f"eco_{kind}_{counter[kind]}"

    added_sources = []
    near_of = {}
    created_support = {}

    def routed_net_for(net, near):
        """A routed net that carries the new netlist's net, copying logic where none does."""
        if net in copied:
            return copied[net]
        value = new_net_value[net]
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and new.is_source(driver[0]) and driver[0] not in match:
            # Output of a new register: the register is created with its net.
            name = driver[0]
            net_name = new_name("net")
            copied[net] = net_name
            created_nets[net_name] = value
            added_sources.append(name)
            near_of.setdefault(name, near)
            created_cells.append((name, new.cells[name]))
            edits.append(("make_net", net_name))
            edits.append(("make_inst", name, new.cells[name]))
            edits.append(("connect", name, driver[1], net_name))
            return net_name
        support = new_support.get(net)
        exact = [candidate for candidate in by_value.get(value, [])
                 if support is not None and routed_support.get(candidate) == support]
        if exact:
            # The layout tool takes the first of these nets that it may touch.
            copied[net] = tuple(sorted(exact, key=lambda candidate: distance(candidate, near))[:8])
            return copied[net]
        if driver is None or driver[0] == "port" or new.is_source(driver[0]):
            raise SystemExit(f"netlist_patch: FAIL no routed net carries {net}, driven by {driver}")
        name, pin = driver
        cell = new.cells[name]
        instance = new_name("cell")
        net_name = new_name("net")
        copied[net] = net_name
        created_nets[net_name] = value
        created_support[net_name] = new_support.get(net)
        created_cells.append((instance, cell))
        edits.append(("make_net", net_name))
        edits.append(("make_inst", instance, cell))
        for input_pin, input_net in new.pins[name].items():
            if input_pin in library.outputs[cell]:
                continue
            edits.append(("connect", instance, input_pin, routed_net_for(input_net, near)))
        edits.append(("connect", instance, pin, net_name))
        if len([p for p in new.pins[name] if p in library.outputs[cell]]) > 1:
            raise SystemExit(f"netlist_patch: FAIL cell {name} ({cell}) has several outputs")
        return net_name

    changed_ends = []
    for name, pin, net in ends:
        value = new_net_value[net]
        if name == "port":
            routed_name, routed_pin = "port", pin
            routed_net = pin
            current = routed_net_value.get(routed_net)
        else:
            routed_name = match.get(name)
            if routed_name is None:
                continue
            routed_net = routed.pins[routed_name].get(pin)
            current = routed_net_value.get(routed_net) if routed_net else None
        if current == value:
            continue
        changed_ends.append((name, pin, routed_name, routed_net))

    # New registers' inputs are ends too, found as their outputs are used.
    done_sources = set()
    clock_pins = {}

    def copy_ends(work):
        position = 0
        while True:
            while position < len(work):
                name, pin, routed_name, routed_net = work[position]
                position += 1
                net = new.pins[name][pin] if name != "port" else pin
                if name == "port":
                    # The port keeps its cell: the patch moves that cell's input.
                    driver = routed.driver.get(routed_net)
                    if not driver or driver[0] == "port" or not re.match(r"BUF", routed.cells[driver[0]]):
                        raise SystemExit(f"netlist_patch: FAIL output {pin} has no port buffer")
                    buffer_input = next(input_pin for input_pin in routed.pins[driver[0]]
                                        if input_pin not in library.outputs[routed.cells[driver[0]]])
                    edits.append(("reconnect", driver[0], buffer_input, routed_net_for(net, place.get(driver[0]))))
                    continue
                if routed.cells.get(routed_name) and is_clock_pin(library, routed.cells[routed_name], pin):
                    clock_pins[(routed_name, pin)] = net
                    continue
                near = place.get(routed_name, near_of.get(routed_name))
                edits.append(("reconnect", routed_name, pin, routed_net_for(net, near)))
            pending = [name for name in added_sources if name not in done_sources]
            if not pending:
                return
            for name in pending:
                done_sources.add(name)
                cell = new.cells[name]
                for pin, net in new.pins[name].items():
                    if pin in library.outputs.get(cell, {}):
                        continue
                    if is_clock_pin(library, cell, pin):
                        edits.append(("clock", name, pin, clock_candidates(routed, routed_net_value, new_net_value[net], library)))
                        continue
                    work.append((name, pin, name, None))

    # An end whose new function lies inside its old one, or holds it, is
    # mended by one gate on its old input net, with up to three nets of the
    # layout nearby or of the copied logic (the inverse of one costs an
    # inverter). Other ends get the new netlist's logic first, so that
    # their nets can serve here.
    def kind_of(end):
        name, pin, routed_name, routed_net = end
        if name == "port" or routed_net is None or routed_net not in routed_net_value:
            return None
        old_value = routed_net_value[routed_net]
        new_value = new_net_value[new.pins[name][pin]]
        if new_value & ~old_value & MASK == 0:
            return "and"
        if old_value & ~new_value & MASK == 0:
            return "or"
        return None

    # Ends that the equivalence check found wrongly mended get the new
    # netlist's logic, since a gate chosen on random values alone can miss
    # a rare case.
    copied_ends = set()
    if arguments.copy:
        copied_ends = {line.split()[0] for line in open(arguments.copy) if line.strip() and not line.startswith("#")}

    def forced(end):
        name, pin, routed_name, routed_net = end
        return register_key(routed_name) in copied_ends or f"{routed_name}/{pin}" in copied_ends

    narrow = [end for end in changed_ends if kind_of(end) and arguments.radius > 0 and not forced(end)]
    copy_ends([end for end in changed_ends if end not in narrow])

    representatives = []
    for value, nets in by_value.items():
        for net in nets:
            driver = routed.driver.get(net)
            if net.endswith("_strip") or driver[0] not in place:
                continue
            representatives.append((net, value, place[driver[0]]))
    inverted = {}
    gates = {"and": {1: ("AND2x2_ASAP7_75t_R", ["B"], "A"), 2: ("OA21x2_ASAP7_75t_R", ["A1", "A2"], "B"),
                     3: ("OA31x2_ASAP7_75t_R", ["A1", "A2", "A3"], "B1")},
             "or": {1: ("OR2x2_ASAP7_75t_R", ["B"], "A"), 2: ("AO21x1_ASAP7_75t_R", ["A1", "A2"], "B"),
                    3: ("AO31x2_ASAP7_75t_R", ["A1", "A2", "A3"], "B")}}
    mended = []
    unmended = []
    radius = arguments.radius * 1000
    def fanin(net, depth):
        nets = set()
        front = [net]
        for _ in range(depth):
            following = []
            for current in front:
                driver = routed.driver.get(current)
                if not driver or driver[0] == "port" or routed.is_source(driver[0]):
                    continue
                cell = routed.cells[driver[0]]
                for input_pin, input_net in routed.pins[driver[0]].items():
                    if input_pin not in library.outputs[cell] and input_net not in nets:
                        nets.add(input_net)
                        following.append(input_net)
            front = following
        return nets

    for end in narrow:
        name, pin, routed_name, routed_net = end
        kind = kind_of(end)
        old_value = routed_net_value[routed_net]
        new_value = new_net_value[new.pins[name][pin]]
        x, y = place[routed_name]
        # Cost in um of new wire: none for the nets of the end's own logic,
        # the driver's distance for others, and more for an inverse.
        cone = fanin(routed_net, 6)
        pool = [(net, value, 0 if net in cone else (abs(px - x) + abs(py - y)) / 1000, False)
                for net, value, (px, py) in representatives
                if abs(px - x) + abs(py - y) <= radius and net != routed_net]
        pool += [(net, value, 10, False) for net, value in created_nets.items()]
        pool += [(net, ~value & MASK, cost + (0 if net in inverted else 20), True) for net, value, cost, _ in list(pool)]
        if kind == "and":
            # new = old & (x1 | x2 | x3): each x is low wherever old is high
            # and new is low, and together they cover new.
            bad, need = old_value & ~new_value & MASK, new_value
            usable = [item for item in pool if item[1] & bad == 0 and item[1] & need]
            cover = lambda value: value
        else:
            # new = old | (y1 & y2 & y3): each y is high wherever new is high
            # and old is low, and together their lows cover new's lows.
            bad, need = new_value & ~old_value & MASK, ~new_value & MASK
            usable = [item for item in pool if bad & ~item[1] & MASK == 0 and ~item[1] & need]
            cover = lambda value: ~value & MASK
        chosen = []
        remaining = need
        while remaining and len(chosen) < 3 and usable:
            best = max(usable, key=lambda item: ((cover(item[1]) & remaining).bit_count(), -item[2]))
            gained = cover(best[1]) & remaining
            if not gained:
                break
            chosen.append(best)
            remaining &= ~gained
        # The mend stands only where all its nets depend on few enough
        # sources for the random values to cover every case.
        union = set()
        for part in [routed_support.get(routed_net), new_support.get(new.pins[name][pin])] + \
                [routed_support.get(net) if net in routed_support else created_support.get(net) for net, _, _, _ in chosen]:
            union = None if part is None or union is None else union | part
        if remaining or union is None or len(union) > arguments.exact:
            unmended.append(end)
            continue
        inputs = []
        for net, value, cost, inverse in chosen:
            if inverse:
                if net not in inverted:
                    instance, output = new_name("cell"), new_name("net")
                    created_cells.append((instance, "INVx1_ASAP7_75t_R"))
                    created_nets[output] = ~created_nets.get(net, routed_net_value.get(net, 0)) & MASK
                    edits.extend([("make_net", output), ("make_inst", instance, "INVx1_ASAP7_75t_R"),
                                  ("connect", instance, "A", net), ("connect", instance, "Y", output)])
                    inverted[net] = output
                net = inverted[net]
            inputs.append(net)
        cell, pins, old_pin = gates[kind][len(inputs)]
        instance, output = new_name("cell"), new_name("net")
        created_cells.append((instance, cell))
        created_nets[output] = new_value
        edits.extend([("make_net", output), ("make_inst", instance, cell), ("connect", instance, old_pin, routed_net)])
        edits.extend(("connect", instance, gate_pin, net) for gate_pin, net in zip(pins, inputs))
        edits.append(("connect", instance, "Y", output))
        edits.append(("reconnect", routed_name, pin, output))
        mended.append(end)
    copy_ends(unmended)
    print(f"netlist_patch: {len(mended)} ends mended by one gate, {len(unmended)} of {len(narrow)} copied")

    for (routed_name, pin), net in clock_pins.items():
        raise SystemExit(f"netlist_patch: FAIL clock pin {routed_name}/{pin} changes, which the patch does not handle")

    # Routed cells that drive nothing once the patch is in are removed, and
    # so, in turn, are the cells that fed only them.
    loads = collections.defaultdict(set)
    for net, items in routed.loads.items():
        loads[net] = set(items)
    moved = {}
    def targets(target):
        return target if isinstance(target, tuple) else (target,)

    for edit in edits:
        if edit[0] == "reconnect":
            _, name, pin, target = edit
            old = routed.pins.get(name, {}).get(pin)
            if old is not None:
                loads[old].discard((name, pin))
            moved[(name, pin)] = target
    for edit in edits:
        if edit[0] in ("connect", "reconnect"):
            _, name, pin, target = edit
            for net in targets(target):
                loads[net].add((name, pin))

    removed = []
    gone = set()
    queue = [routed.pins[name].get(pin) for name, pin in moved if name in routed.cells]
    while queue:
        net = queue.pop()
        driver = routed.driver.get(net)
        if not net or not driver or driver[0] == "port" or driver[0] in gone or driver[0].startswith(arguments.keep):
            continue
        name = driver[0]
        cell = routed.cells[name]
        removable = library.combinational(cell) or (name not in match.values() and not cell.startswith(("ICG", "fake", "mfc_")))
        outputs = [routed.pins[name].get(pin) for pin in library.outputs.get(cell, {})]
        if not removable or any(load[1] != "SI" for output in outputs if output for load in loads[output]):
            continue
        gone.add(name)
        removed.append((name, cell))
        for pin, input_net in routed.pins[name].items():
            if pin not in library.outputs[cell]:
                loads[input_net].discard((name, pin))
                queue.append(input_net)

    # Scan chains are bridged round removed registers.
    bridges = []

    def scan_source(name):
        net = routed.pins[name].get("SI")
        while net and routed.driver.get(net, ("port",))[0] in gone:
            net = routed.pins[routed.driver[net][0]].get("SI")
        return net

    for name, cell in removed:
        if routed.is_source(name):
            for net in [routed.pins[name].get(pin) for pin in library.outputs[cell]]:
                for load in sorted(loads.get(net, [])):
                    if load[1] == "SI" and load[0] not in gone:
                        bridges.append((load[0], "SI", scan_source(name)))

    # The layout database keeps the brackets of an instance name escaped, as
    # its Verilog reader stores them, so that every view writes the name alike.
    def cell_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def edit_words(edit):
        kind = edit[0]
        words = list(edit)
        if kind in ("make_inst", "connect", "reconnect", "clock"):
            words[1] = cell_name(words[1])
        return words

    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by eco/netlist_patch.py from the frozen and the new netlist\n")
        handle.write(f"# ends {len(changed_ends)}, cells added {len(created_cells)}, removed {len(removed)}\n")
        handle.write("set eco_renamed {\n")
        for old, name in sorted(renamed.items()):
            handle.write(f"  {{{cell_name(old)}}} {{{cell_name(name)}}}\n")
        handle.write("}\nset eco_edits {\n")
        for edit in edits:
            handle.write("  {" + " ".join("{" + " ".join("{" + item + "}" for item in part) + "}" if isinstance(part, (list, tuple))
                                          else "{" + str(part) + "}" for part in edit_words(edit)) + "}\n")
        for name, pin, net in bridges:
            handle.write(f"  {{reconnect}} {{{cell_name(name)}}} {{{pin}}} {{{net}}}\n")
        handle.write("}\nset eco_removed {\n")
        for name, cell in removed:
            handle.write(f"  {{{cell_name(name)}}}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"netlist_patch: ends {len(changed_ends)}\n")
        for name, pin, routed_name, routed_net in changed_ends:
            handle.write(f"end {routed_name if name != 'port' else 'port'} {pin} {routed_net}\n")
        handle.write(f"netlist_patch: renamed {len(renamed)}\n")
        for old, name in sorted(renamed.items()):
            handle.write(f"renamed {old} {name}\n")
        handle.write(f"netlist_patch: added {len(created_cells)}\n")
        for name, cell in created_cells:
            handle.write(f"added {name} {cell}\n")
        handle.write(f"netlist_patch: removed {len(removed)}\n")
        for name, cell in removed:
            handle.write(f"removed {name} {cell}\n")
        handle.write(f"netlist_patch: scan bridges {len(bridges)}\n")
    print(f"netlist_patch: ends {len(changed_ends)}, renamed {len(renamed)}, added {len(created_cells)}, "
          f"removed {len(removed)}, scan bridges {len(bridges)}")


def is_clock_pin(library, cell, pin):
    return pin in ("CLK", "clk") and not library.combinational(cell)


def clock_candidates(routed, routed_net_value, value, library):
    """Routed clock nets with the new clock pin's values that reach register clock pins."""
    nets = []
    for net, net_value in routed_net_value.items():
        if net_value != value:
            continue
        if any(pin in ("CLK", "clk") and not library.combinational(routed.cells[name])
               for name, pin in routed.loads.get(net, []) if name != "port"):
            nets.append(net)
    if not nets:
        raise SystemExit("netlist_patch: FAIL no routed clock net for a new register")
    return sorted(nets)


if __name__ == "__main__":
    main()
