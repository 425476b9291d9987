#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  kit cell models for every threshold voltage
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

SUFFIXES = ("L", "SL")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT")
    source = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not (source / "empty.v").is_file():
        sys.exit(f"cell_models: no models of the physical-only cells in {source}")
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", path.name).group(1) for path in files}
    missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} - groups
    if missing:
        sys.exit(f"cell_models: no RVT model of {' '.join(sorted(missing))} in {source}")

    # Physical-only cells (taps, fillers, decaps) have empty modules.
    files.append(source / "empty.v")
    text = "".join(path.read_text() for path in files)
    modules = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, re.S | re.M)
    if not modules:
        sys.exit(f"cell_models: no cell module found in {source}")

    copies = []
    for suffix in SUFFIXES:
        for module in modules:
            copies.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", module, count=1, flags=re.M))

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text + "\n" + "\n\n".join(copies) + "\n")
    print(f"cell_models: {len(modules)} cells in {1 + len(SUFFIXES)} threshold voltages, {output}")


if __name__ == "__main__":
    main()
