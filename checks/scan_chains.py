#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  scan chains traced through a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from netlist import Design, NetlistError, read  # noqa: E402

SCAN_FLOP = re.compile(r"SDFH")
# Spare flops have their scan inputs tied low and stay off the chains.
SPARE = re.compile(r"^spare_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def report(ok, item, text):
    print(f"scan_chains: {'PASS' if ok else 'FAIL'} {item:<16} {text}")
    return ok


class Tracer:
    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.scan_flops = []
        self.plain_flops = []
        self.spare_flops = []
        for cell, name, pins in design.cells:
            if SCAN_FLOP.match(cell) and SPARE.match(name.split("/")[-1]):
                self.spare_flops.append(name)
            elif SCAN_FLOP.match(cell):
                self.scan_flops.append(name)
                self.add_load(pins.get("SI"), ("flop", name, pins))
            elif PLAIN_FLOP.match(cell):
                self.plain_flops.append(name)
            elif BUFFER.match(cell) or INVERTER.match(cell):
                self.add_load(pins.get("A"), ("gate", name, pins, bool(INVERTER.match(cell))))
        self.outputs = {}
        for bit in design.port_bits("output", r"scan_out"):
            self.outputs.setdefault(design.find(bit), []).append(bit)

    def add_load(self, net, load):
        if net is not None:
            self.loads.setdefault(self.design.find(net), []).append(load)

    def ends(self, net, inverted, seen):
        """Flops and scan outputs that a net reaches through buffers and inverters."""
        root = self.design.find(net)
        found = [("port", bit, inverted) for bit in self.outputs.get(root, [])]
        for load in self.loads.get(root, []):
            if load[0] == "flop":
                found.append(("flop", load[1], inverted, load[2]))
            elif load[1] not in seen:
                seen.add(load[1])
                output = load[2].get("Y")
                if output is not None:
                    found.extend(self.ends(output, inverted ^ load[3], seen))
        return found

    def chain(self, scan_in, scan_out, on_chain):
        net = scan_in
        length = 0
        inverted = False
        while True:
            if self.design.find(net).startswith("const:"):
                return None, None, f"tied to a constant after {length} flops"
            ends = self.ends(net, inverted, set())
            flops = [end for end in ends if end[0] == "flop"]
            ports = [end for end in ends if end[0] == "port"]
            if len(flops) == 1 and not ports:
                _, name, inverted, pins = flops[0]
                if name in on_chain:
                    return None, None, f"meets {name} twice"
                on_chain.add(name)
                length += 1
                inverted = not inverted
                net = pins.get("QN")
                if net is None:
                    return None, None, f"stops at {name}, which has no QN"
            elif not flops and len(ports) == 1:
                if ports[0][1] != scan_out:
                    return None, None, f"ends on {ports[0][1]} after {length} flops"
                return length, ports[0][2], None
            elif not ends:
                return None, None, f"reaches no flop and no scan output after {length} flops"
            else:
                return None, None, f"forks after {length} flops"


def bench_setup(top, chains, depth, ports):
    """Header of the shift bench: chain figures and the instance of the design."""
    lengths = ", ".join(str(length if length is not None else -1) for length, _ in chains)
    inversions = ", ".join(str(int(bool(inverted))) for _, inverted in chains)
    connections = []
    for name, direction, width in ports:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_en":
            value = "1'b1"
        elif name == "clk" or name.endswith("_clk"):
            value = "clk"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    return (
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int DEPTH = {depth};\n"
        f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit EXPECTED_INVERSION [CHAINS] = '{{{inversions}}};\n\n"
        f"`define SCAN_DESIGN \\\n  {top} dut ( \\\n" + ", \\\n".join(connections) + " \\\n  );\n"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        for path in options.netlists:
            if not pathlib.Path(path).is_file():
                raise NetlistError(f"no netlist {path}")
        design = Design(read(options.netlists), options.top)
    except NetlistError as error:
        report(False, "netlist", str(error))
        return 1

    inputs = design.port_bits("input", r"scan_in")
    outputs = design.port_bits("output", r"scan_out")
    if not inputs or len(inputs) != len(outputs):
        report(False, "scan_ports", f"{len(inputs)} scan inputs and {len(outputs)} scan outputs")
        return 1
    tracer = Tracer(design)
    inputs.reverse()
    outputs.reverse()

    passed = True
    chains = []
    on_chain = set()
    for index, (scan_in, scan_out) in enumerate(zip(inputs, outputs)):
        length, inverted, fault = tracer.chain(scan_in, scan_out, on_chain)
        chains.append((length, inverted))
        if fault:
            passed &= report(False, f"chain {index}", fault)
        else:
            passed &= report(length <= options.limit, f"chain {index}",
                             f"{length} flops, {'inverting' if inverted else 'non-inverting'}, limit {options.limit}")

    loose = len(tracer.scan_flops) - len(on_chain)
    passed &= report(loose == 0, "flops_on_chains", f"{len(on_chain)} of {len(tracer.scan_flops)} scan flops on a chain, "
                     f"{len(tracer.spare_flops)} spare flops off the chains")
    passed &= report(not tracer.plain_flops, "plain_flops", f"{len(tracer.plain_flops)} flops without scan")

    ports = []
    for name in design.top.ports:
        bits = design.top.bits(name)
        ports.append((name, design.top.direction.get(name), len(bits)))
    depth = max([options.limit] + [length for length, _ in chains if length]) + 64
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_setup.svh").write_text(bench_setup(options.top, chains, depth, ports))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
