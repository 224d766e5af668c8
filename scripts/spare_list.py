#!/usr/bin/env python3

import argparse
import os
import sys

from check_floorplan import read_lef
from check_spares import Patched, find_spares, footprint, group_name, read_def, read_patch, read_plan, spare_geometry


def fail(message):
    sys.exit(f"spare_list: {message}")


def table(header, rows, left):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    return ["  ".join(value.ljust(width) if column in left else value.rjust(width)
                      for column, (value, width) in enumerate(zip(row, widths))).rstrip()
            for row in [header] + rows]


def patch_uses(patch):
    """The spares that a patch uses, as {spare: (line, name in the layout)}."""
    uses = {spare: (line, spare) for spare, (line, _pins) in patch["spare"].items()}
    for keyword in ("move", "new"):
        for register, (line, spare) in patch[keyword].items():
            uses[spare] = (line, register)
    return uses


def state_findings(name, entry, master, tie_net, pin_nets, nets, listed_pins):
    """Pins of a spare that disagree with its state: every input tied and the output open, less the listed pins."""
    findings = []
    for pin, direction in master["pins"].items():
        where = pin_nets.get((name, pin))
        if pin in listed_pins:
            if where is None or where == tie_net:
                findings.append(f"{name} {pin} is on {where or 'no net'}, though the patch connects it")
        elif direction == "INPUT" and where != tie_net:
            findings.append(f"{name} {pin} is on {where or 'no net'}, not {tie_net}")
        elif direction == "OUTPUT" and where is not None and len(nets[where]) > 1:
            findings.append(f"{name} {pin} drives {where} with {len(nets[where]) - 1} other "
                            f"pin{'s' if len(nets[where]) > 2 else ''}")
    return findings


def main():
    parser = argparse.ArgumentParser(description="list the spare cells of a final DEF for metal-only changes")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--plan", required=True, help="spare plan (flow/spare_plan.txt)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the spare cells")
    parser.add_argument("--patch", help="metal-only patch applied to the layout (eco/NAME.patch)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    patch = read_patch(args.patch) if args.patch else None
    try:
        masters = read_lef(args.lef)
    except OSError as error:
        fail(str(error))
    design = read_def(args.layout)
    components = design["components"]
    groups, strays = find_spares(design, plan)
    if strays:
        fail(f"{len(strays)} cells with the spare prefix fit no spare name, such as {strays[0]}")
    if not groups:
        fail(f"{args.layout} holds no spare cells")

    # the tie net of each group is the net that its tie cell drives
    drives = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            drives[(inst, pin)] = net

    # after a patch a register can stand at a spare flop's place, and a freed register under the spare's name
    patched = None
    uses = {}
    if patch:
        unknown = sorted({components[name]["master"] for name in components if name.startswith(plan["prefix"])}
                         - set(masters))
        if unknown:
            fail(f"no LEF for {', '.join(unknown)}")
        patched = Patched(patch, plan, design, masters, drives, groups)
        findings = patched.findings + patched.freed_findings(design, masters, drives, plan)
        if findings:
            fail(f"{args.layout} does not hold {args.patch}: {'; '.join(findings[:5])}"
                 f"{f' and {len(findings) - 5} more' if len(findings) > 5 else ''}")
        groups = patched.places
        uses = patch_uses(patch)
    unknown = sorted({components[name]["master"] for members in groups.values()
                      for name in members.values()} - set(masters))
    if unknown:
        fail(f"no LEF for {', '.join(unknown)}")
    _kinds, centres = spare_geometry(design, masters, groups)

    order = {name: index for index, (name, *_rest) in enumerate(plan["kinds"])}
    order["tie"] = len(order)
    units = design["units"]
    rows = []
    states = []
    findings = []
    for number in sorted(groups):
        members = groups[number]
        group = group_name(number)
        tie = members.get("tie")
        if tie is None or number not in centres:
            fail(f"group {group} has no tie cell or no placed cell")
        outputs = [pin for pin, direction in masters[components[tie]["master"]]["pins"].items()
                   if direction == "OUTPUT"]
        tie_nets = {drives[(tie, pin)] for pin in outputs if (tie, pin) in drives}
        if len(tie_nets) != 1:
            fail(f"{tie} drives {len(tie_nets)} nets, not one")
        tie_net = tie_nets.pop()
        group_x, group_y = centres[number]
        for suffix in sorted(members, key=lambda suffix: (order.get(suffix.rsplit("_", 1)[0], 0), suffix)):
            name = members[suffix]
            entry = components[name]
            if entry["status"] in (None, "UNPLACED"):
                fail(f"{name} is not placed")
            kind = suffix.rsplit("_", 1)[0]
            x0, y0, x1, y1 = footprint(entry, masters[entry["master"]], units)
            rows.append((group, kind, name, entry["master"], f"{(x0 + x1) / 2:.3f}",
                         f"{(y0 + y1) / 2:.3f}", tie_net, f"{group_x:.3f}", f"{group_y:.3f}"))
            if not patch:
                continue

            # a spare that no line uses must still be free in the layout
            spare = f"{plan['prefix']}{group}_{suffix}"
            if kind == "tie":
                states.append(("-", "-", "-"))
            elif spare in uses:
                line, _now = uses[spare]
                states.append(("used", str(line), spare if spare != name else "-"))
            else:
                findings += state_findings(name, entry, masters[entry["master"]], tie_net, drives, design["nets"],
                                           ())
                states.append(("free", "-", "-"))
            if spare in patch["spare"]:
                findings += state_findings(name, entry, masters[entry["master"]], tie_net, drives, design["nets"],
                                           patch["spare"][spare][1])
    if findings:
        fail(f"{args.layout} and {args.patch or 'the plan'} disagree: {'; '.join(findings[:5])}"
             f"{f' and {len(findings) - 5} more' if len(findings) > 5 else ''}")

    header = ("group", "kind", "instance", "cell", "x_um", "y_um", "tie_net", "group_x_um", "group_y_um")
    left = {0, 1, 2, 3, 6}
    spares = sum(1 for row in rows if row[1] != "tie")
    if not patch:
        lines = [
            f"# spare cells of {design.get('name', 'the design')}, written by scripts/spare_list.py from the final DEF",
            f"# {len(groups)} groups, {spares} spare cells and {len(rows) - spares} tie cells",
            "# x and y give the centre of a cell, group x and y the centre of the box around its group, all in um",
            "# the tie net is the net that the group's tie cell drives",
        ]
        lines += table(header, rows, left)
    else:
        free = {name: 0 for name, *_rest in plan["kinds"]}
        for row, (state, _line, _spare) in zip(rows, states):
            if state == "free":
                free[row[1]] += 1
        used = sum(1 for state, _line, _spare in states if state == "used")
        freed = []
        for name, (cell, line, tie) in sorted(patched.freed.items(), key=lambda item: item[1][1]):
            entry = components[name]
            if entry["status"] in (None, "UNPLACED") or entry["master"] not in masters:
                fail(f"freed cell {name} is not placed or has no LEF")
            x0, y0, x1, y1 = footprint(entry, masters[entry["master"]], units)
            freed.append((name, entry["master"], f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}", tie, str(line),
                          cell if cell != name else "-"))
        lines = [
            f"# spare cells of {design.get('name', 'the design')} after {args.patch}, written by "
            f"scripts/spare_list.py from the final DEF",
            f"# {len(groups)} groups, {spares} spare cells and {len(rows) - spares} tie cells",
            f"# free spares by kind: {', '.join(f'{name} {count}' for name, count in free.items())}, "
            f"{sum(free.values())} in all",
            f"# {used} spares used by the patch, {len(freed)} freed cells",
            "# x and y give the centre of a cell, group x and y the centre of the box around its group, all in um",
            "# the tie net is the net that the group's tie cell drives",
            "# a free spare has every input on its group's tie net and its output open",
            "# a used spare is connected by the patch line in patch_line",
            "# where a register has taken a spare flop's name, spare gives the flop's name in the plan",
        ]
        lines += table(header + ("state", "patch_line", "spare"),
                       [row + state for row, state in zip(rows, states)], left | {9, 11})
        lines += [
            "",
            "# freed cells, with every input on the given tie net and every output open",
            "# patch_name gives the name in the patch where a moved register left its name to the spare flop",
        ]
        freed_header = ("instance", "cell", "x_um", "y_um", "tie_net", "patch_line", "patch_name")
        lines += table(freed_header, freed, {0, 1, 4, 6})
    with open(args.output + ".new", "w") as text:
        text.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"spare_list: {len(rows)} cells of {len(groups)} groups in {args.output}"
          f"{f', {used} used and {len(freed)} freed by {args.patch}' if patch else ''}")


if __name__ == "__main__":
    main()
