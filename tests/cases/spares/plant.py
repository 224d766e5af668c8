#!/usr/bin/env python3

import argparse
import os
import re
import sys

# each damaged copy must fail the spare check with these names in its report
DRIVEN = ("spare_g12_nand2_1", "Y")
MISSING_GROUP = "spare_g17_"
UNTIED = ("spare_g05_xor2_1", "B")
GARBLED = "spare_g00_tie"


def fail(message):
    sys.exit(f"plant: {message}")


def section(lines, name):
    starts = [index for index, line in enumerate(lines) if line.startswith(f"{name} ")]
    ends = [index for index, line in enumerate(lines) if line.startswith(f"END {name}")]
    if len(starts) != 1 or len(ends) != 1:
        fail(f"no single {name} section")
    return starts[0], ends[0]


def statement_at(lines, start):
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    return end


def recount(lines, name, change):
    start, _end = section(lines, name)
    words = lines[start].split()
    lines[start] = f"{name} {int(words[1]) + change} ;\n"


def driven_output(lines):
    """A spare output joined to the first logic net of two or more cell pins."""
    start, end = section(lines, "NETS")
    for index in range(start + 1, end):
        found = re.match(r"(\s*-\s+(\S+))((?:\s*\(\s*\S+\s+\S+\s*\))+)", lines[index])
        if not found or found.group(2).startswith("spare_") or "( PIN " in found.group(3):
            continue
        if len(re.findall(r"\(", found.group(3))) < 2:
            continue
        inst, pin = DRIVEN
        lines[index] = f"{found.group(1)} ( {inst} {pin} ){lines[index][len(found.group(1)):]}"
        return f"{inst} {pin} joined to net {found.group(2)}"
    fail("no logic net found")


def missing_group(lines):
    """Every cell of one group and its tie net taken out."""
    start, end = section(lines, "COMPONENTS")
    group = [line for line in lines[start + 1:end] if line.lstrip().startswith(f"- {MISSING_GROUP}")]
    if not group or not all(line.rstrip().endswith(";") for line in group):
        fail(f"the components {MISSING_GROUP}* are missing or span several lines")
    kept = [line for line in lines[start + 1:end] if not line.lstrip().startswith(f"- {MISSING_GROUP}")]
    removed = len(group)
    lines[start + 1:end] = kept
    recount(lines, "COMPONENTS", -removed)
    start, end = section(lines, "NETS")
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith(f"- {MISSING_GROUP}tie_net "):
            del lines[index:statement_at(lines, index) + 1]
            recount(lines, "NETS", -1)
            return f"the {removed} cells of group {MISSING_GROUP.rstrip('_')} and its tie net taken out"
    fail(f"no net {MISSING_GROUP}tie_net")


def untied_input(lines):
    """One spare input taken off its tie net and left on none."""
    inst, pin = UNTIED
    tie_net = re.sub(r"_[a-z0-9]+_\d+$", "_tie_net", inst)
    start, end = section(lines, "NETS")
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith(f"- {tie_net} "):
            last = statement_at(lines, index)
            text = "".join(lines[index:last + 1])
            edited, count = re.subn(rf"\(\s*{inst}\s+{pin}\s*\)[ \t]*", "", text)
            if count != 1:
                fail(f"{inst} {pin} is on {tie_net} {count} times, expected once")
            lines[index:last + 1] = [edited]
            return f"{inst} {pin} taken off {tie_net}"
    fail(f"no net {tie_net}")


def garbled_component(lines):
    """One spare's placement without its orientation, which the check must refuse to read."""
    start, end = section(lines, "COMPONENTS")
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith(f"- {GARBLED} "):
            edited, count = re.subn(r"(\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)) \w+ ;", r"\1 ;", lines[index])
            if count != 1:
                fail(f"placement of {GARBLED} not found")
            lines[index] = edited
            return f"orientation of {GARBLED} taken out"
    fail(f"no component {GARBLED}")


def garbled_plan(path, out):
    """A plan whose NAND2 count is a word."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    edited, count = re.subn(r"^(kind nand2 \S+) \d+ ", r"\1 two ", text, flags=re.M)
    if count != 1:
        fail(f"no single nand2 kind in {path}")
    with open(out, "w") as copy:
        copy.write(edited)
    return "the nand2 count written as a word"


def sparse_plan(path, out):
    """A plan whose grid pitch is half as long again, so that it places too few cells: below 1% in both
    outlines."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    found = re.search(r"^pitch_um (\S+)$", text, flags=re.M)
    if not found:
        fail(f"no pitch_um in {path}")
    pitch = float(found.group(1))
    with open(out, "w") as copy:
        copy.write(text[:found.start()] + f"pitch_um {1.5 * pitch:g}" + text[found.end():])
    return f"the grid pitch {pitch:g} um raised to {1.5 * pitch:g} um"


def main():
    parser = argparse.ArgumentParser(description="write damaged copies of a final DEF for the spare check")
    parser.add_argument("layout", help="final DEF with spare groups")
    parser.add_argument("--plan", required=True, help="spare plan, of which a damaged copy is written too")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    try:
        original = open(args.layout).readlines()
    except OSError as error:
        fail(str(error))
    os.makedirs(args.out, exist_ok=True)
    for plant in (driven_output, missing_group, untied_input, garbled_component):
        lines = list(original)
        what = plant(lines)
        path = os.path.join(args.out, f"{plant.__name__}.def")
        with open(path, "w") as copy:
            copy.writelines(lines)
        print(f"plant: {path}: {what}")
    path = os.path.join(args.out, "garbled_plan.txt")
    print(f"plant: {path}: {garbled_plan(args.plan, path)}")
    path = os.path.join(args.out, "sparse_plan.txt")
    print(f"plant: {path}: {sparse_plan(args.plan, path)}")


if __name__ == "__main__":
    main()
