#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_loads.py  input pin loads of a Liberty view
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--limit", type=float, required=True, help="fF")
options = parser.parse_args()

try:
    text = open(options.liberty).read()
except OSError as error:
    sys.exit(f"pin_loads: FAIL {error}")

# Capacitance unit of the library, in fF
units = {"ff": 1.0, "pf": 1000.0}
unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", text)
if not unit or unit.group(2).lower() not in units:
    sys.exit(f"pin_loads: FAIL {options.liberty} gives no capacitive_load_unit in fF or pF")
scale = float(unit.group(1)) * units[unit.group(2).lower()]

# One library of one cell. The report carries the library's name, which
# gives the level and corner.
libraries = re.findall(r"\blibrary\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
cells = re.findall(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
if len(libraries) != 1 or len(cells) != 1:
    sys.exit(f"pin_loads: FAIL {options.liberty} holds {len(libraries)} libraries and {len(cells)} cells, not one each")
name = libraries[0]

# Pins and buses of the cell, each with its direction and capacitance
pins = []
for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
    depth = 1
    position = match.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    body = text[match.end():position]
    direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
    if not direction:
        sys.exit(f"pin_loads: FAIL pin {match.group(1)} has no direction")
    if direction.group(1) != "input":
        continue
    load = re.search(r"(?<![\w_])capacitance\s*:\s*([-0-9.eE+]+)", body)
    if not load:
        sys.exit(f"pin_loads: FAIL input pin {match.group(1)} has no capacitance")
    pins.append((float(load.group(1)) * scale, match.group(1)))

if not pins:
    sys.exit(f"pin_loads: FAIL no input pin in {options.liberty}")
pins.sort(reverse=True)
over = [pin for pin in pins if pin[0] > options.limit]
median = pins[len(pins) // 2][0]
ninetieth = pins[len(pins) // 10][0]
print(f"pin_loads: {name} {len(pins)} input pins, largest {pins[0][0]:.2f} fF on {pins[0][1]}, "
      f"median {median:.2f} fF, 90% at most {ninetieth:.2f} fF, {len(over)} above {options.limit:g} fF")
for load, pin in over[:20]:
    print(f"pin_loads: FAIL {name} {pin} {load:.2f} fF")
if over:
    sys.exit(1)
print(f"pin_loads: PASS {name}")
