#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys

from check_floorplan import SRAM_MASTER, read_lef

FILL = re.compile(r"^(FILLER|DECAP)")


def read_cells(path):
    design = {"masters": []}
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS "):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA "):
                design["die"] = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)[:4]]
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                return design
            elif section:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    design["masters"].append(found.group(1))
    sys.exit(f"check_outline: {path} has no complete COMPONENTS section")


def utilization(design, masters, core_area):
    area = 0.0
    cells = 0
    fill = 0
    unknown = set()
    for name in design["masters"]:
        master = masters.get(name)
        if master is None:
            unknown.add(name)
            continue
        if FILL.match(name):
            fill += 1
            continue
        area += master["width"] * master["height"]
        if not master["class"].startswith("BLOCK"):
            cells += 1
    if unknown:
        sys.exit(f"check_outline: no LEF for {sorted(unknown)[:5]}")
    return area / core_area, area, cells, fill


def main():
    parser = argparse.ArgumentParser(description="hold a layout's die to the planned aspect and report utilization at the start and at the end")
    parser.add_argument("--def", dest="final", required=True, help="final layout as DEF")
    parser.add_argument("--start-def", required=True, help="layout at the start of placement as DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed aspect error in percent (default 1)")
    parser.add_argument("--platform", help="ASAP7 platform folder (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    platform = args.platform or os.environ.get("PLATFORM_DIR") or \
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    with open(args.floorplan) as text:
        plan = json.load(text)
    master = plan.get("sram_master") or SRAM_MASTER
    sram_lef = os.path.join(platform, "lef", f"{master}.lef")
    if not re.fullmatch(r"\w+", master) or not os.path.exists(sram_lef):
        sys.exit(f"check_outline: no LEF for the floorplan's SRAM master {master!r} at {sram_lef}")
    masters = read_lef(lefs + [sram_lef])
    final = read_cells(args.final)
    start = read_cells(args.start_def)

    units = final["units"]
    die = [value / units for value in final["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    error = 100 * abs(aspect / plan["aspect"] - 1)
    outline_ok = error <= args.tolerance
    print(f"{'PASS' if outline_ok else 'FAIL'} outline: die {width:.3f} x {height:.3f} um, west and east edges "
          f"{aspect:.4f} times the north and south edges, {error:.2f}% off {plan['aspect']} "
          f"(limit {args.tolerance:g}%)")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows = [("start", start), ("end", final)]
    print(f"{'layout':8} {'cells':>7} {'fill':>7} {'area um2':>10} {'core um2':>10} {'utilization':>12}")
    shares = []
    for label, design in rows:
        share, area, cells, fill = utilization(design, masters, core_area)
        shares.append(share)
        print(f"{label:8} {cells:7d} {fill:7d} {area:10.1f} {core_area:10.1f} {100 * share:11.2f}%")
    print(f"utilization: standard cells with taps and end cells, and the SRAMs, over the core; fill and "
          f"decaps left out; {100 * shares[0]:.2f}% at the start, {100 * shares[1]:.2f}% at the end "
          f"({100 * (shares[1] - shares[0]):+.2f} points), "
          + (f"target at the start {100 * plan['target_utilization']:.0f}%" if plan["target_utilization"] is not None
             else f"the {plan.get('outline', '')} outline is of fixed size, estimated at "
                  f"{100 * plan['utilization']:.2f}% at the start by the floorplan generator"))
    sys.exit(0 if outline_ok else 1)


if __name__ == "__main__":
    main()
