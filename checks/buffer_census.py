#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# buffer_census.py  tables of the buffer census of one level
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

BINS = [(-1e9, -40), (-40, -20), (-20, -10), (-10, 0), (0, 10), (10, 1e9)]
BIN_NAMES = ["< -40", "-40 to -20", "-20 to -10", "-10 to 0", "0 to 10", ">= 10"]
REPAIR_PREFIX = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|gain)\d+$")
REPAIR_LINE = re.compile(r"\[(?:INFO|WARNING) RSZ-\d+\] (?:Found|Inserted) (\d+) (.*?)\.?$")


class CensusError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise CensusError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CensusError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CensusError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CensusError(f"{where}: '{text}' is not a number") from None


def bin_of(value):
    for name, (low, high) in zip(BIN_NAMES, BINS):
        if low <= value < high:
            return name
    raise CensusError(f"slack {value} outside every bin")


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Stage of insertion
# ----------------------------------------------------------------------------

def stage_of(directory, stages):
    first_seen = {}
    for stage in stages:
        path = directory / "names" / f"{stage}.tsv"
        if not path.is_file():
            raise CensusError(f"no file {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 2:
                raise CensusError(f"{path}:{number}: not a name and a master")
            first_seen.setdefault(fields[0], stage)
    return first_seen


def final_names(directory, stage):
    path = directory / "names" / f"{stage}.tsv"
    return [line.split("\t")[0] for line in path.read_text().splitlines()]


# ----------------------------------------------------------------------------
# Repair nets of the top
# ----------------------------------------------------------------------------

def net_class(root, loads):
    unit = re.split(r"[./\[]", root)[0]
    pins = loads.split()
    load_units = {re.split(r"[./\[]", load)[0] for load in pins}
    if root in ("scan_en", "rst_n", "apb_rst_n") or "reset" in unit:
        return "reset and scan enable"
    if pins and all(load.endswith("/SE") for load in pins):
        return "reset and scan enable"
    if root.startswith("scan_in") or re.search(r"/scan_out$", root) or any(
            load.endswith("/SI") or load.endswith("/scan_in") or load == "scan_out" for load in pins):
        return "scan chains"
    if any(re.match(r"u_partition\d*/cmd_", load) for load in pins) or unit in ("u_lookup_port", "u_broadcast") \
            or root.startswith("lkp_") or load_units & {"u_broadcast", "u_lookup_port"}:
        return "key and command broadcast"
    if re.match(r"u_partition\d*/rsp_", root) or unit in ("u_merge", "u_result_port", "stage_tag", "stage_valid") \
            or root.startswith("res_") or load_units & {"u_merge", "u_result_port"}:
        return "answer return"
    if root.startswith("ins_") or unit in ("u_install_seq", "u_regs") or re.match(r"u_partition\d*/cfg_", root) \
            or any(re.match(r"u_partition\d*/cfg_", load) for load in pins) or load_units & {"u_install_seq", "u_regs"}:
        return "install and configuration"
    if root.startswith("apb_") or unit == "u_apb_slave" or any(load.startswith("apb_") for load in pins) \
            or "u_apb_slave" in load_units:
        return "APB"
    return "other"


def repair_log_counts(logs):
    counts = {}
    for stage, path in logs:
        if not path.is_file():
            raise CensusError(f"no file {path}")
        found = Counter()
        for line in path.read_text(errors="replace").splitlines():
            match = REPAIR_LINE.search(line)
            if match and "hold" not in match.group(2) and "setup" not in match.group(2):
                found[re.sub(r"\d+", "N", match.group(2))] += int(match.group(1))
        counts[stage] = found
    return counts


# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

def census(directory, level, stages, corners, logs):
    out = []
    first_seen = stage_of(directory, stages)
    names = final_names(directory, stages[-1])
    holds = [name for name in names if re.fullmatch(r"hold\d+", name)]
    repairs = [name for name in names if REPAIR_PREFIX.match(name)]

    hold_rows = {}
    chain_rows = {}
    for corner in corners:
        hold_rows[corner] = {row["buffer"]: row for row in read_table(
            directory / f"hold.{corner}.func.tsv", ["buffer", "master", "chain", "class", "start", "end", "slack"])}
        chain_rows[corner] = {row["chain"]: row for row in read_table(
            directory / f"chains.{corner}.func.tsv",
            ["chain", "buffers", "on_path", "class", "start", "end", "slack", "delay", "without", "slack_clock_underated"])}
        if set(hold_rows[corner]) != set(holds):
            raise CensusError(f"{level} {corner}: hold buffers of the timing session differ from the final database")

        # Buffers and chains that no functional path constrains take the
        # shift mode's path.
        shift_holds = {row["buffer"]: row for row in read_table(
            directory / f"hold.{corner}.shift.tsv", ["buffer", "master", "chain", "class", "start", "end", "slack"])}
        shift_chains = {row["chain"]: row for row in read_table(
            directory / f"chains.{corner}.shift.tsv",
            ["chain", "buffers", "on_path", "class", "start", "end", "slack", "delay", "without", "slack_clock_underated"])}
        for name, row in hold_rows[corner].items():
            if row["class"] == "none" and shift_holds.get(name, {}).get("class", "none") != "none":
                hold_rows[corner][name] = dict(shift_holds[name], **{"class": shift_holds[name]["class"] + " (shift)"})
        for chain, row in chain_rows[corner].items():
            if row["class"] == "none" and shift_chains.get(chain, {}).get("class", "none") != "none":
                chain_rows[corner][chain] = dict(shift_chains[chain], **{"class": shift_chains[chain]["class"] + " (shift)"})

    # Classes, taken at the first corner
    reference = corners[0]
    faults = [name for name, row in hold_rows[reference].items() if row["class"] in ("none", "unclassified")]
    for corner in corners:
        for chain, row in chain_rows[corner].items():
            if row["class"] in ("none", "unclassified", ""):
                faults.append(f"{chain} ({corner})")
    if faults:
        raise CensusError(f"{level}: {len(faults)} hold buffers or chains not classified: {' '.join(faults[:10])}")
    changed = sum(1 for name in holds if hold_rows[reference][name]["class"] != hold_rows[corners[-1]][name]["class"])

    buffers_by_class = Counter(hold_rows[reference][name]["class"] for name in holds)
    chains_by_class = Counter(row["class"] for row in chain_rows[reference].values())
    rows = [[name.replace("register_to_register:", "register to register, "), buffers_by_class[name],
             chains_by_class.get(name, 0)] for name in sorted(buffers_by_class, key=lambda key: -buffers_by_class[key])]
    rows.append(["all", len(holds), len(chain_rows[reference])])
    out.append(table(f"{level}: hold buffers by the path that they pad, at {reference} "
                     f"({changed} of them on a path of another class at {corners[-1]})",
                     ["class", "buffers", "chains"], rows))

    # Stage of insertion
    kinds = ["hold"] + sorted({REPAIR_PREFIX.match(name).group(1) for name in repairs})
    by_stage = defaultdict(Counter)
    for name in holds:
        by_stage[first_seen[name]]["hold"] += 1
    for name in repairs:
        by_stage[first_seen[name]][REPAIR_PREFIX.match(name).group(1)] += 1
    rows = [[stage] + [by_stage[stage][kind] for kind in kinds] for stage in stages]
    rows.append(["all"] + [sum(by_stage[stage][kind] for stage in stages) for kind in kinds])
    out.append(table(f"{level}: buffers by the first stage database that holds them", ["stage"] + kinds, rows))

    # Slack without the chain
    binding = {}
    for chain in chain_rows[reference]:
        values = {}
        for corner in corners:
            row = chain_rows[corner].get(chain)
            if row is None:
                raise CensusError(f"{level}: chain {chain} missing at {corner}")
            values[corner] = number(row["without"], f"{level} {corner} {chain}")
        binding[chain] = min(values, key=values.get)
    size = {chain: int(row["buffers"]) for chain, row in chain_rows[reference].items()}
    histogram = {corner: Counter(bin_of(number(row["without"], chain)) for chain, row in chain_rows[corner].items())
                 for corner in corners}
    bound = Counter(bin_of(number(chain_rows[binding[chain]][chain]["without"], chain)) for chain in binding)
    bound_buffers = Counter()
    for chain in binding:
        bound_buffers[bin_of(number(chain_rows[binding[chain]][chain]["without"], chain))] += size[chain]
    rows = [[name] + [histogram[corner][name] for corner in corners] + [bound[name], bound_buffers[name]]
            for name in BIN_NAMES]
    out.append(table(f"{level}: hold slack without the chain, ps (chains at each corner, and chains and "
                     f"buffers at the binding corner)",
                     ["slack"] + [f"chains {corner}" for corner in corners] + ["chains binding", "buffers binding"],
                     rows))

    rows = []
    for name in sorted(chains_by_class, key=lambda key: -chains_by_class[key]):
        members = [chain for chain, row in chain_rows[reference].items() if row["class"] == name]
        without = [number(chain_rows[binding[chain]][chain]["without"], chain) for chain in members]
        delay = [number(chain_rows[binding[chain]][chain]["delay"], chain) for chain in members]
        with_chain = [number(chain_rows[binding[chain]][chain]["slack"], chain) for chain in members]
        rows.append([name.replace("register_to_register:", "register to register, "), len(members),
                     sum(1 for chain in members if binding[chain] == corners[-1]),
                     f"{statistics.median(without):.1f}", f"{min(without):.1f}", f"{statistics.median(delay):.1f}",
                     f"{statistics.median(with_chain):.1f}"])
    out.append(table(f"{level}: chains by class at the binding corner, ps",
                     ["class", "chains", f"{corners[-1]} binds", "median without", "worst without",
                      "median chain delay", "median with chain"], rows))

    # Clock derates on unshared branches
    rows = []
    for corner in corners:
        gains = []
        cured = 0
        cured_margin = 0
        for chain, row in chain_rows[corner].items():
            if binding[chain] != corner:
                continue
            gain = number(row["slack_clock_underated"], chain) - number(row["slack"], chain)
            without = number(row["without"], chain)
            gains.append(gain)
            if without < 0 <= without + gain:
                cured += 1
            if without < 10 <= without + gain:
                cured_margin += 1
        missing = sum(1 for chain in binding if binding[chain] == corner
                      and number(chain_rows[corner][chain]["without"], chain) < 0)
        if gains:
            rows.append([corner, len(gains), f"{statistics.mean(gains):.1f}", f"{max(gains):.1f}", missing, cured,
                         cured_margin])
    out.append(table(f"{level}: clock derate on unshared branches, on the chains that each corner binds, ps",
                     ["corner", "chains", "mean gain", "largest gain", "miss without chain", "met without derate",
                      "10 ps met without derate"], rows))

    # Clock tree
    for corner in corners:
        clock = read_table(directory / f"clock.{corner}.tsv", ["clock", "pin", "group", "buffers", "gates", "arrival"])
        groups = defaultdict(list)
        for row in clock:
            groups[(row["clock"], row["group"])].append(row)
        rows = []
        for (clock_name, group), members in sorted(groups.items()):
            arrival = [number(row["arrival"], row["pin"]) for row in members]
            depth = Counter(int(row["buffers"]) for row in members)
            gated = sum(1 for row in members if int(row["gates"]) > 0)
            rows.append([clock_name, group, len(members), f"{min(arrival):.1f}", f"{statistics.mean(arrival):.1f}",
                         f"{max(arrival):.1f}", f"{max(arrival) - min(arrival):.1f}",
                         " ".join(f"{key}:{depth[key]}" for key in sorted(depth)), gated])
        out.append(table(f"{level}: clock arrival at {corner}, ps, midway between early and late, and buffers "
                         f"from the clock port (levels:sinks)",
                         ["clock", "sinks", "count", "min", "mean", "max", "spread", "buffer levels", "gated"], rows))

    # Repair buffers
    if repairs:
        repair = read_table(directory / "repair.tsv", ["buffer", "master", "root", "loads", "load_kinds"])
        if {row["buffer"] for row in repair} != set(repairs):
            raise CensusError(f"{level}: repair buffers of the timing session differ from the final database")
        by_class = defaultdict(Counter)
        for row in repair:
            kind = REPAIR_PREFIX.match(row["buffer"]).group(1)
            by_class[net_class(row["root"], row["load_kinds"])][(first_seen[row["buffer"]], kind)] += 1
        columns = sorted({key for counts in by_class.values() for key in counts}, key=lambda key: (stages.index(key[0]), key[1]))
        rows = [[name] + [by_class[name][key] for key in columns] + [sum(by_class[name].values())]
                for name in sorted(by_class, key=lambda key: -sum(by_class[key].values()))]
        rows.append(["all"] + [sum(by_class[name][key] for name in by_class) for key in columns] + [len(repair)])
        out.append(table(f"{level}: repair buffers by net class, stage and name prefix",
                         ["class"] + [f"{stage} {kind}" for stage, kind in columns] + ["all"], rows))

        counts = repair_log_counts(logs)
        phrases = sorted({phrase for found in counts.values() for phrase in found})
        rows = [[phrase] + [counts[stage][phrase] for stage, _ in logs] for phrase in phrases]
        out.append(table(f"{level}: repair counts in the stage logs (summed over repair calls)",
                         ["count of"] + [stage for stage, _ in logs], rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--log", action="append", default=[], help="STAGE=PATH")
    arguments = parser.parse_args()
    logs = []
    for item in arguments.log:
        stage, _, path = item.partition("=")
        logs.append((stage, Path(path)))
    try:
        text = census(arguments.dir, arguments.level, arguments.stages.split(), arguments.corners.split(), logs)
    except CensusError as error:
        print(f"buffer_census: FAIL {arguments.level} {error}")
        return 1
    (arguments.dir / "census.txt").write_text(text)
    print(text)
    print(f"buffer_census: PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
