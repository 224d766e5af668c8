#!/usr/bin/env python3

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if found:
                masters.append(found.group(1))
    sys.exit(f"check_vt_mix: no COMPONENTS section in {path}")


def masters_from_verilog(path):
    with open(path) as text:
        return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text.read(), re.M)


def main():
    parser = argparse.ArgumentParser(description="count the threshold flavours of the standard cells in a layout or netlist")
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--max-slvt", type=float, default=32.0,
                        help="largest SLVT share of the logic cells, in percent (default 32)")
    args = parser.parse_args()

    masters = masters_from_def(args.design) if args.design.endswith(".def") else masters_from_verilog(args.design)
    logic = collections.Counter()
    physical = collections.Counter()
    other = collections.Counter()
    for master in masters:
        found = CELL.match(master)
        if not found:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical[found.group(1)] += 1
        else:
            logic[found.group(1)] += 1

    total = sum(logic.values())
    if total == 0:
        sys.exit(f"check_vt_mix: no ASAP7 standard cells found in {args.design}")
    everything = total + sum(physical.values())

    print(f"{'flavour':8} {'logic':>8} {'share':>8} {'with taps and fill':>20} {'share':>8}")
    for suffix, name in FLAVOURS:
        count = logic[suffix]
        with_physical = count + physical[suffix]
        print(f"{name:8} {count:8d} {100 * count / total:7.2f}% {with_physical:20d} {100 * with_physical / everything:7.2f}%")
    print(f"{'total':8} {total:8d} {'':8} {everything:20d}")
    if other:
        print("not counted: " + ", ".join(f"{count} {name}" for name, count in sorted(other.items())))

    share = 100 * logic["SL"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"{verdict} vt mix: SLVT is {share:.2f}% of {total} logic cells (taps, fill and decaps left out), "
          f"limit {args.max_slvt:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
