#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py  instance counts by kind at both levels
# ----------------------------------------------------------------------------

import argparse
import collections
import datetime
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from netlist import NetlistError, read  # noqa: E402

KINDS = ("logic", "flops", "clock gates", "clock tree", "port buffers", "hold buffers", "repair buffers")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
MACRO = re.compile(r"^fake(ram|regfile)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Clock pins of the sinks that end a clock tree
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# Output pins of the kit's cells and macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L", "rd_out", "rdata_out"}

# Hold buffer ends, in the order in which a buffer with several is counted
HOLD_ENDS = ("scan input", "SRAM pin", "flop data", "partition pin", "output port", "logic")

# Instance names that the placement, repair and scan steps give their buffers
PORT_NAMES = re.compile(r"^(input|output|scan_in_buffer|scan_out_buffer)\d*_?\d*$")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|gate_clone)\d+$")

# Spare gates, flops and their tie cells, which the spare stage names
SPARE_NAMES = re.compile(r"^spare_")
TIE = re.compile(r"^TIE")


def describe(path):
    data = path.read_bytes()
    written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return f"{path} (written {written:%Y-%m-%d %H:%M} UTC, sha256 {hashlib.sha256(data).hexdigest()[:12]})"


def net_bits(expression):
    return [(part[1], part[2]) for part in expression or [] if part[0] == "net"]


def unseen(pending):
    """Bits taken from a work list that grows as they are taken, each once."""
    seen = set()
    while pending:
        bit = pending.pop()
        if bit not in seen:
            seen.add(bit)
            yield bit


def group_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


class Connections:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, blocks):
        self.module = module
        self.instances = {name: (cell, pins) for cell, name, pins in module.instances}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, name, pins in module.instances:
            outputs = blocks[cell].direction if cell in blocks else {}
            for pin, expression in pins.items():
                is_output = outputs.get(pin) == "output" if cell in blocks else pin in OUTPUT_PINS
                for bit in net_bits(expression):
                    if is_output:
                        self.driver[bit] = name
                    else:
                        self.loads[bit].append((name, cell, pin))

    def output_bits(self, name):
        return net_bits(self.instances[name][1].get("Y"))

    def input_bits(self, name):
        return net_bits(self.instances[name][1].get("A"))


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def clock_tree(module):
    """Buffers and inverters that lie between a clock port and the clock pins."""
    drivers = {}
    for cell, name, pins in module.instances:
        if BUFFER.match(cell) and "Y" in pins:
            for bit in net_bits(pins["Y"]):
                drivers[bit] = (name, pins.get("A"))

    pending = []
    for cell, name, pins in module.instances:
        if PHYSICAL.match(cell):
            continue
        for pin, expression in pins.items():
            if pin in CLOCK_PINS:
                pending.extend(net_bits(expression))

    found = set()
    for bit in unseen(pending):
        if bit in drivers:
            name, feed = drivers[bit]
            found.add(name)
            pending.extend(net_bits(feed))
    return found


# ----------------------------------------------------------------------------
# Census of one level
# ----------------------------------------------------------------------------

def census(path, top, blocks):
    modules = read([str(path)])
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    module = modules[top]
    tree = clock_tree(module)
    kinds = collections.Counter()
    spares = collections.Counter()
    macros = collections.Counter()
    added = {"hold buffers": [], "repair buffers": []}
    for cell, name, _ in module.instances:
        if SPARE_NAMES.match(name) and CELL.search(cell):
            if FLOP.match(cell):
                kinds["flops"] += 1
                spares["flops"] += 1
            else:
                kinds["logic"] += 1
                spares["tie cells" if TIE.match(cell) else "gates"] += 1
        elif PHYSICAL.match(cell):
            kinds["fill, tap, decap"] += 1
        elif not CELL.search(cell):
            macros[cell] += 1
        elif FLOP.match(cell):
            kinds["flops"] += 1
        elif GATE.match(cell):
            kinds["clock gates"] += 1
        elif name in tree:
            kinds["clock tree"] += 1
        elif PORT_NAMES.match(name):
            kinds["port buffers"] += 1
        elif HOLD_NAMES.match(name):
            kinds["hold buffers"] += 1
            added["hold buffers"].append(name)
        elif REPAIR_NAMES.match(name):
            kinds["repair buffers"] += 1
            added["repair buffers"].append(name)
        else:
            kinds["logic"] += 1
    detail = {}
    if added["hold buffers"] or added["repair buffers"]:
        connections = Connections(module, blocks)
        added_names = set(added["hold buffers"]) | set(added["repair buffers"])
        detail["hold buffers"] = hold_ends(connections, added["hold buffers"], added_names)
        detail["repair buffers"] = repair_roots(connections, added["repair buffers"])
    return kinds, macros, module, detail, spares


# ----------------------------------------------------------------------------
# Where the added buffers sit
# ----------------------------------------------------------------------------

def hold_ends(connections, names, added_names):
    """Hold buffers by the kind of pin that their path ends in, and by the
    registers whose data inputs they pad."""
    outputs = {port for port in connections.module.ports if connections.module.direction.get(port) == "output"}
    counts = collections.Counter()
    registers = collections.Counter()
    for name in names:
        ends = set()
        padded = set()
        pending = connections.output_bits(name)
        for bit in unseen(pending):
            if bit[0] in outputs:
                ends.add("output port")
            for load, cell, pin in connections.loads[bit]:
                if load in added_names:
                    pending.extend(connections.output_bits(load))
                elif FLOP.match(cell):
                    ends.add("scan input" if pin == "SI" else "flop data")
                    if pin != "SI":
                        padded.add(group_name(load))
                elif MACRO.match(cell):
                    ends.add("SRAM pin")
                elif not CELL.search(cell):
                    ends.add("partition pin")
                else:
                    ends.add("logic")
        end = next((end for end in HOLD_ENDS if end in ends), "logic")
        counts[end] += 1
        if end == "flop data":
            for register in padded:
                registers[register] += 1
    return counts, registers


def repair_roots(connections, names):
    """Repair buffers by the register or port at the root of their net."""
    counts = collections.Counter()
    for name in names:
        current = name
        root = "logic"
        visited = set()
        while current not in visited:
            visited.add(current)
            feed = connections.input_bits(current)
            if not feed:
                break
            driver = connections.driver.get(feed[0])
            if driver is None:
                root = f"port {feed[0][0]}"
                break
            cell = connections.instances[driver][0]
            if BUFFER.match(cell):
                current = driver
                continue
            root = group_name(driver) if FLOP.match(cell) else "logic"
            break
        counts[root] += 1
    return counts


def report(level, counts):
    print(f"cell_count: {level}")
    print(f"  {'kind':<18} {'synthesis':>10} {'placed':>10} {'added':>10} {'spares':>10}")
    rows = list(KINDS) + ["cells", "fill, tap, decap"]
    spares = counts["placed"][4]
    for row in rows:
        values = []
        for stage in ("synthesis", "placed"):
            kinds = counts[stage][0]
            values.append(sum(kinds[kind] for kind in KINDS) if row == "cells" else kinds[row])
        spare = {"logic": spares["gates"] + spares["tie cells"], "flops": spares["flops"],
                 "cells": sum(spares.values())}.get(row, 0)
        print(f"  {row:<18} {values[0]:>10,} {values[1]:>10,} {values[1] - values[0]:>+10,} {spare:>10,}")
    placed = sum(counts["placed"][0][kind] for kind in KINDS)
    total = sum(spares.values())
    share = 100 * total / placed if placed else 0.0
    print(f"  spares as placed: {spares['gates']:,} gates, {spares['flops']:,} flops, {spares['tie cells']:,} tie cells, "
          f"{share:.2f}% of placed cells")
    for stage in ("synthesis", "placed"):
        macros = counts[stage][1]
        if macros:
            listed = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
            print(f"  macros and blocks at {stage}: {listed}")
    detail = counts["placed"][3]
    if "hold buffers" in detail:
        ends, registers = detail["hold buffers"]
        listed = ", ".join(f"{ends[end]:,} {end}" for end in HOLD_ENDS if ends[end])
        print(f"  hold buffers by path end: {listed}")
        listed = ", ".join(f"{count:,} {register}" for register, count in registers.most_common(4))
        print(f"  hold buffers on flop data, most first: {listed}")
    if "repair buffers" in detail:
        listed = ", ".join(f"{count:,} {root}" for root, count in detail["repair buffers"].most_common(6))
        print(f"  repair buffers by net root, most first: {listed}")


def main():
    parser = argparse.ArgumentParser(description="Counts the instances of both levels by kind.")
    for name in ("partition-synth", "partition-placed", "top-synth", "top-placed"):
        parser.add_argument(f"--{name}", required=True, type=pathlib.Path)
    options = parser.parse_args()

    inputs = {
        ("mfc_partition", "synthesis"): options.partition_synth,
        ("mfc_partition", "placed"):    options.partition_placed,
        ("mfc_top", "synthesis"):       options.top_synth,
        ("mfc_top", "placed"):          options.top_placed,
    }

    # The partition is read before the top, because its ports give the
    # directions of its pins there.
    counts = collections.defaultdict(dict)
    blocks = {}
    for (level, stage), path in inputs.items():
        if not path.is_file():
            print(f"cell_count: FAIL no netlist {path}")
            return 1
        try:
            counts[level][stage] = census(path, level, blocks)
        except NetlistError as error:
            print(f"cell_count: FAIL {error}")
            return 1
        blocks.setdefault(level, counts[level][stage][2])
        print(f"cell_count: {level} {stage} from {describe(path)}")

    for level in ("mfc_partition", "mfc_top"):
        report(level, counts[level])

    # Whole block as placed
    partition = sum(counts["mfc_partition"]["placed"][0][kind] for kind in KINDS)
    own = sum(counts["mfc_top"]["placed"][0][kind] for kind in KINDS)
    copies = counts["mfc_top"]["placed"][1].get("mfc_partition", 0)
    macros = copies * sum(count for name, count in counts["mfc_partition"]["placed"][1].items() if MACRO.match(name))
    macros += sum(count for name, count in counts["mfc_top"]["placed"][1].items() if MACRO.match(name))
    print(f"cell_count: block as placed {copies} x {partition:,} + {own:,} = {copies * partition + own:,} cells, "
          f"{macros} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
