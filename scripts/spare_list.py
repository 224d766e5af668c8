#!/usr/bin/env python3

import argparse
import os
import sys

from check_floorplan import read_lef
from check_spares import find_spares, footprint, group_name, read_def, read_plan, spare_geometry


def fail(message):
    sys.exit(f"spare_list: {message}")


def main():
    parser = argparse.ArgumentParser(description="list the spare cells of a final DEF for metal-only changes")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--plan", required=True, help="spare plan (flow/spare_plan.txt)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the spare cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    try:
        masters = read_lef(args.lef)
    except OSError as error:
        fail(str(error))
    design = read_def(args.layout)
    groups, strays = find_spares(design, plan)
    if strays:
        fail(f"{len(strays)} cells with the spare prefix fit no spare name, such as {strays[0]}")
    if not groups:
        fail(f"{args.layout} holds no spare cells")
    unknown = sorted({design["components"][name]["master"] for members in groups.values()
                      for name in members.values()} - set(masters))
    if unknown:
        fail(f"no LEF for {', '.join(unknown)}")
    _kinds, centres = spare_geometry(design, masters, groups)

    # the tie net of each group is the net that its tie cell drives
    drives = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            drives[(inst, pin)] = net
    order = {name: index for index, (name, *_rest) in enumerate(plan["kinds"])}
    order["tie"] = len(order)
    units = design["units"]
    rows = []
    for number in sorted(groups):
        members = groups[number]
        group = group_name(number)
        tie = members.get("tie")
        if tie is None or number not in centres:
            fail(f"group {group} has no tie cell or no placed cell")
        outputs = [pin for pin, direction in masters[design["components"][tie]["master"]]["pins"].items()
                   if direction == "OUTPUT"]
        tie_nets = {drives[(tie, pin)] for pin in outputs if (tie, pin) in drives}
        if len(tie_nets) != 1:
            fail(f"{tie} drives {len(tie_nets)} nets, not one")
        tie_net = tie_nets.pop()
        group_x, group_y = centres[number]
        for suffix in sorted(members, key=lambda suffix: (order.get(suffix.rsplit("_", 1)[0], 0), suffix)):
            name = members[suffix]
            entry = design["components"][name]
            if entry["status"] in (None, "UNPLACED"):
                fail(f"{name} is not placed")
            x0, y0, x1, y1 = footprint(entry, masters[entry["master"]], units)
            rows.append((group, suffix.rsplit("_", 1)[0], name, entry["master"], f"{(x0 + x1) / 2:.3f}",
                         f"{(y0 + y1) / 2:.3f}", tie_net, f"{group_x:.3f}", f"{group_y:.3f}"))

    header = ("group", "kind", "instance", "cell", "x_um", "y_um", "tie_net", "group_x_um", "group_y_um")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    spares = sum(1 for row in rows if row[1] != "tie")
    lines = [
        f"# spare cells of {design.get('name', 'the design')}, written by scripts/spare_list.py from the final DEF",
        f"# {len(groups)} groups, {spares} spare cells and {len(rows) - spares} tie cells",
        "# x and y give the centre of a cell, group x and y the centre of the box around its group, all in um",
        "# the tie net is the net that the group's tie cell drives",
    ]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) if column < 4 or column == 6 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    with open(args.output + ".new", "w") as text:
        text.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"spare_list: {len(rows)} cells of {len(groups)} groups in {args.output}")


if __name__ == "__main__":
    main()
