#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# targets.py  netlist, budget and floorplan targets of both levels
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from netlist import NetlistError, read  # noqa: E402

SLVT_LIMIT = 0.28
PARTITION_MACROS = 16
TOP_MACROS = 2
PARTITIONS = 4
ALL_MACROS = 66
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Items of the floorplan check that stand for targets of the specification
FLOORPLAN_ITEMS = {
    "start_utilization": "utilization",
    "macro_gaps": "channels",
    "signal_layers": "signal_layers",
    "clock_layers": "clock_layers",
    "pin_layers": "pin_layers",
    "grid_layers": "supply_layers",
}


def verdict(ok, level, item, text):
    print(f"check_targets: {'PASS' if ok else 'FAIL'} {level:<13} {item:<20} {text}")
    return ok


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def load(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load(name).items():
            if isinstance(value, list) and isinstance(data.get(key), list):
                data[key] = data[key] + value
            elif isinstance(value, dict) and isinstance(data.get(key), dict):
                merged = dict(value)
                merged.update(data[key])
                data[key] = merged
            else:
                data.setdefault(key, value)
    return data


def budget(options):
    partition = load(options.partition_config)
    top = load(options.top_config)
    entries = [entry for entry in partition.get("timing", {}).get("port", [])
               if options.mode in entry.get("modes", []) and entry.get("name") == ["*"]]
    clocks = [entry for entry in top.get("timing", {}).get("clock", [])
              if options.mode in entry.get("modes", []) and set(entry.get("name", [])) & {"clk", "*"}]
    if len(entries) != 1 or "input_ns" not in entries[0] or "output_ns" not in entries[0]:
        sys.exit(f"targets: no single port budget for mode {options.mode} in {options.partition_config}")
    if not clocks or "uncertainty_ns" not in clocks[0]:
        sys.exit(f"targets: no clock uncertainty for mode {options.mode} in {options.top_config}")
    print(f"CHECK_BUDGET_IN={entries[0]['input_ns'][1]} CHECK_BUDGET_OUT={entries[0]['output_ns'][1]} "
          f"CHECK_UNCERTAINTY={clocks[0]['uncertainty_ns'][1]}")
    return 0


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def census(path, top):
    modules = read([path])
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    cells = collections.Counter()
    blocks = collections.Counter()
    for cell, _, _ in modules[top].instances:
        match = CELL.search(cell)
        if match:
            if not PHYSICAL_ONLY.match(cell):
                cells[match.group(1)] += 1
        else:
            blocks[cell] += 1
    return cells, blocks


def netlists(options):
    passed = True
    macros = {}
    for level, stage, path in (("mfc_partition", "synthesized", options.partition_synth),
                               ("mfc_partition", "placed", options.partition_placed),
                               ("mfc_top", "synthesized", options.top_synth),
                               ("mfc_top", "placed", options.top_placed)):
        try:
            if not pathlib.Path(path).is_file():
                raise NetlistError(f"no netlist {path}")
            cells, blocks = census(path, level)
        except NetlistError as error:
            passed &= verdict(False, level, f"netlist_{stage}", str(error))
            continue
        total = sum(cells.values())
        share = cells["SL"] / total if total else 1.0
        passed &= verdict(total > 0 and share <= SLVT_LIMIT, level, f"slvt_{stage}",
                          f"{cells['SL']} of {total} cells SLVT, {100 * share:.1f}%, limit {100 * SLVT_LIMIT:.0f}%")
        if stage == "placed":
            macros[level] = blocks

    if len(macros) == 2:
        partition = sum(count for name, count in macros["mfc_partition"].items() if name.startswith("fakeram"))
        top = sum(count for name, count in macros["mfc_top"].items() if name.startswith("fake"))
        copies = macros["mfc_top"].get("mfc_partition", 0)
        total = copies * partition + top
        passed &= verdict(partition == PARTITION_MACROS, "mfc_partition", "macro_count",
                          f"{partition} macros, {PARTITION_MACROS} expected")
        passed &= verdict(top == TOP_MACROS and copies == PARTITIONS, "mfc_top", "macro_count",
                          f"{top} macros and {copies} partitions, {TOP_MACROS} and {PARTITIONS} expected")
        passed &= verdict(total == ALL_MACROS, "all", "macro_count", f"{total} macros in all, {ALL_MACROS} expected")
    else:
        passed &= verdict(False, "all", "macro_count", "not counted, a placed netlist is missing")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Floorplan check of the partition
# ----------------------------------------------------------------------------

def floorplan(options):
    path = pathlib.Path(options.log)
    lines = path.read_text().splitlines() if path.is_file() else []
    found = {}
    for line in lines:
        match = re.match(r"check_floorplan: (PASS|FAIL) (\S+)\s+(.*)$", line)
        if match and match.group(2) in FLOORPLAN_ITEMS:
            found[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    passed = True
    for item, name in FLOORPLAN_ITEMS.items():
        if item in found:
            passed &= verdict(found[item][0], "mfc_partition", name, found[item][1])
        else:
            passed &= verdict(False, "mfc_partition", name, f"no {item} line in {path}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("budget")
    command.add_argument("--mode", required=True)
    command.add_argument("--partition-config", required=True)
    command.add_argument("--top-config", required=True)

    command = commands.add_parser("netlists")
    for name in ("partition-synth", "partition-placed", "top-synth", "top-placed"):
        command.add_argument(f"--{name}", required=True)

    command = commands.add_parser("floorplan")
    command.add_argument("--log", required=True)

    options = parser.parse_args()
    return {"budget": budget, "netlists": netlists, "floorplan": floorplan}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
