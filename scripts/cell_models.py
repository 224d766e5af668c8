#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

KIT_FLAVOUR = "R"
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
TIMING = re.compile(r"^\s*// Timing\b.*?^\s*endspecify\s*$|^\s*specify\b.*?^\s*endspecify\s*$", re.S | re.M)
DELAYED_WIRES = re.compile(r"^\s*wire\s+delayed_[^;]*;\s*$\n?", re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\(", re.M)


def blocks(paths):
    for path in paths:
        with open(path) as text:
            for found in BLOCK.finditer(text.read()):
                yield found.group(1), found.group(2), found.group(0)


def main():
    parser = argparse.ArgumentParser(description="write ASAP7 cell models for gate-level simulation in every threshold flavour")
    parser.add_argument("--kit", help="folder of the kit's RVT models (default $FLOW_HOME/platforms/asap7/verilog/stdcell)")
    parser.add_argument("--flavours", default="L SL R", help="cell name suffixes to write (default: L SL R)")
    parser.add_argument("--clock-to-q", default="0.02", help="flop output delay in ns (default 0.02)")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    kit = args.kit or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    # dff.v repeats the SEQ flops without tables, so it stays out
    paths = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or len(paths) < 6:
        sys.exit(f"cell_models: kit models not found in {kit}")

    primitives = {}
    cells = {}
    for kind, name, text in blocks(paths):
        if kind == "primitive":
            primitives.setdefault(name, text)
        elif name.endswith("_" + KIT_FLAVOUR):
            cells.setdefault(name[:-len(KIT_FLAVOUR)], text)

    # The timing checks and their delayed copies of the inputs are dropped, so
    # the models need no specify support. Flops get a small clock-to-output
    # delay, because the clock tree has none here and a flop behind a deeper
    # branch must never take its neighbour's new value in the same step.
    lines = ["`timescale 1ns/10ps", ""]
    lines += [text + "\n" for text in primitives.values()]
    for flavour in args.flavours.split():
        for stem, text in cells.items():
            body = TIMING.sub("", text)
            body = DELAYED_WIRES.sub("", body)
            body = DELAYED.sub(r"\1", body)
            body = body.replace(stem + KIT_FLAVOUR, stem + flavour, 1)
            if re.search(r"\baltos_dff", body):
                body = OUTPUT_BUFFER.sub(rf"\1buf #({args.clock_to_q}) (", body)
            lines.append(body + "\n")

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"cell_models: {len(cells)} cells in {len(args.flavours.split())} flavours, "
          f"{len(primitives)} primitives, written to {args.out}")


if __name__ == "__main__":
    main()
