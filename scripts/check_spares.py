#!/usr/bin/env python3

import argparse
import collections
import json
import math
import re
import sys

from check_floorplan import read_lef

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
SHOWN = 8
# spare cells as a share of the placed cells, in percent (the specification's section "Spare cells")
SHARE_PERCENT = (1.0, 2.0)


def fail(message):
    sys.exit(f"check_spares: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_plan(path):
    plan = {"kinds": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] in ("pitch_um", "bound_um") and len(words) == 2:
                plan[words[0]] = float(words[1])
            elif words[0] == "prefix" and len(words) == 2:
                plan["prefix"] = words[1]
            elif words[0] == "tie" and len(words) == 3:
                plan["tie"] = (words[1], int(words[2]))
            elif words[0] == "kind" and len(words) == 5:
                plan["kinds"].append((words[1], words[2], int(words[3]), int(words[4])))
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line}")
    for key in ("pitch_um", "bound_um", "prefix", "tie"):
        if key not in plan:
            fail(f"{path} gives no {key}")
    if not plan["kinds"]:
        fail(f"{path} gives no kind")
    names = [kind[0] for kind in plan["kinds"]]
    if len(set(names)) != len(names) or "tie" in names:
        fail(f"{path}: kind names must differ from each other and from tie")
    return plan


def read_patch(path):
    """Cells that a metal-only patch uses, renames and frees, by the names that the patch gives."""
    patch = {"spare": {}, "move": {}, "new": {}, "free": {}, "connect": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    used = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        pairs = {}
        for word in words[1:]:
            found = re.fullmatch(r"([A-Za-z0-9_]+)=(\S+)", word)
            if found:
                pairs[found.group(1)] = found.group(2)
        if keyword == "free" and len(words) == 3 and not pairs:
            entry, cell = (number, words[2]), words[1]
        elif keyword in ("spare", "connect") and len(words) >= 3 and len(pairs) == len(words) - 2:
            entry, cell = (number, pairs), words[1]
        elif keyword == "move" and len(words) >= 4 and len(pairs) == len(words) - 3 and "D" in pairs \
                and set(pairs) <= {"D", "CLK"}:
            entry, cell = (number, words[2]), words[1]
        elif keyword == "new" and len(words) == 8 and set(pairs) == {"D", "QN", "CLK", "GATE", "AFTER"}:
            entry, cell = (number, words[2]), words[1]
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
        if cell in patch[keyword]:
            fail(f"{path}:{number}: {cell} is on an earlier {keyword} line")
        patch[keyword][cell] = entry
        spare = {"spare": cell, "move": words[2], "new": words[2]}.get(keyword)
        if spare is not None:
            if spare in used:
                fail(f"{path}:{number}: {spare} is used on line {used[spare]} already")
            used[spare] = number
    return patch


def statements(path, lines, section):
    buffer = []
    for number, line in lines:
        text = line.strip()
        if not buffer and not text.startswith("-"):
            fail(f"{path}:{number}: {section} line not understood: {text}")
        buffer.append(text)
        if text.endswith(";"):
            yield number, " ".join(buffer)
            buffer = []
    if buffer:
        fail(f"{path}: {section} ends inside a statement")


def parse_component(path, number, statement):
    found = re.match(r"-\s+(\S+)\s+(\S+)\s*(\+.*)?;$", statement)
    if not found:
        fail(f"{path}:{number}: component not understood: {statement[:120]}")
    name, master, options = unescape(found.group(1)), found.group(2), found.group(3) or ""
    entry = {"master": master, "status": None}
    placement = PLACEMENT.search(options)
    if placement:
        entry.update(status=placement.group(1), x=int(placement.group(2)), y=int(placement.group(3)),
                     orient=placement.group(4))
    elif re.search(r"\+\s*UNPLACED\b", options):
        entry["status"] = "UNPLACED"
    elif re.search(r"\+\s*(PLACED|FIXED|COVER)\b", options):
        fail(f"{path}:{number}: placement not understood: {statement[:120]}")
    return name, entry


def parse_net(path, number, statement):
    found = re.match(r"-\s+(\S+)", statement)
    if not found:
        fail(f"{path}:{number}: net not understood: {statement[:120]}")
    members = []
    position = found.end()
    while True:
        connection = CONNECTION.match(statement, position)
        if not connection:
            break
        members.append((unescape(connection.group(1)), connection.group(2)))
        position = connection.end()
    rest = statement[position:].lstrip()
    if not rest.startswith(("+", ";")):
        fail(f"{path}:{number}: net not understood: {statement[:120]}")
    return unescape(found.group(1)), members, bool(re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", rest))


def read_def(path):
    design = {"components": {}, "nets": {}, "wired": set(), "counts": {}}
    wanted = ("COMPONENTS", "NETS")
    section = None
    body = []
    try:
        text = open(path)
    except OSError as error:
        fail(str(error))
    with text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if section is None:
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = float(words[3].rstrip(";"))
                elif words and words[0] in wanted and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    design["counts"][section] = int(words[1])
                    body = []
                continue
            if words[:2] == ["END", section]:
                for at, statement in statements(path, body, section):
                    if section == "COMPONENTS":
                        name, entry = parse_component(path, at, statement)
                        design["components"][name] = entry
                    else:
                        name, members, wired = parse_net(path, at, statement)
                        design["nets"][name] = members
                        if wired:
                            design["wired"].add(name)
                section = None
            elif words:
                body.append((number, line))
    if section is not None:
        fail(f"{path}: {section} has no END")
    if "units" not in design:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    for section in wanted:
        if section not in design["counts"]:
            fail(f"{path} has no {section} section")
        found = len(design["components" if section == "COMPONENTS" else "nets"])
        if found != design["counts"][section]:
            fail(f"{path}: {section} declares {design['counts'][section]} and holds {found}")
    return design


def grid_points(pitch, core, keepout):
    """The grid of the spare insertion: the core less the keepout in regions, each cut into equal cells."""
    cx0, cy0, cx1, cy1 = core
    kx0, ky0, kx1, ky1 = keepout
    kx0, ky0, kx1, ky1 = max(kx0, cx0), max(ky0, cy0), min(kx1, cx1), min(ky1, cy1)
    regions = []
    if ky0 > cy0:
        regions.append((cx0, cy0, cx1, ky0))
    if ky1 < cy1:
        regions.append((cx0, ky1, cx1, cy1))
    if kx0 > cx0:
        regions.append((cx0, ky0, kx0, ky1))
    if kx1 < cx1:
        regions.append((kx1, ky0, cx1, ky1))
    points = []
    for x0, y0, x1, y1 in regions:
        columns = max(1, round((x1 - x0) / pitch))
        rows = max(1, round((y1 - y0) / pitch))
        for row in range(rows):
            for column in range(columns):
                points.append((x0 + (x1 - x0) * (column + 0.5) / columns, y0 + (y1 - y0) * (row + 0.5) / rows))
    return sorted(points, key=lambda point: (round(point[1], 3), round(point[0], 3)))


def spare_pattern(plan):
    prefix = re.escape(plan["prefix"])
    return re.compile(rf"^{prefix}g(\d+)_(tie|([a-z0-9]+)_(\d+))$")


def find_spares(design, plan):
    """Spare instances by group, as {group: {suffix: name}}, and the names that fit no pattern."""
    pattern = spare_pattern(plan)
    groups = collections.defaultdict(dict)
    strays = []
    for name in design["components"]:
        if not name.startswith(plan["prefix"]):
            continue
        found = pattern.match(name)
        if found:
            groups[int(found.group(1))][found.group(2)] = name
        else:
            strays.append(name)
    return groups, strays


def group_name(number):
    return f"g{number:02d}"


def listed(items):
    items = list(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


class Checks:
    def __init__(self):
        self.failed = []

    def report(self, name, findings, detail):
        if findings:
            print(f"FAIL {name}: {len(findings)} findings: {listed(findings)}")
            self.failed.append(name)
        else:
            print(f"PASS {name}: {detail}")


def footprint(entry, master, units):
    width, height = master["width"], master["height"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["x"] / units, entry["y"] / units
    return x, y, x + width, y + height


def centre(entry, master, units):
    x0, y0, x1, y1 = footprint(entry, master, units)
    return (x0 + x1) / 2, (y0 + y1) / 2


def spare_geometry(design, masters, groups):
    """Centres of the placed spares by kind, and the centre of each group's bounding box, in um."""
    units = design["units"]
    by_kind = collections.defaultdict(list)
    group_centres = {}
    for number, members in groups.items():
        boxes = []
        for suffix, name in members.items():
            entry = design["components"][name]
            master = masters.get(entry["master"])
            if entry["status"] in (None, "UNPLACED") or master is None:
                continue
            box = footprint(entry, master, units)
            kind = suffix if suffix == "tie" else suffix.rsplit("_", 1)[0]
            by_kind[kind].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name))
            boxes.append(box)
        if boxes:
            group_centres[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                     (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return by_kind, group_centres


class Patched:
    """A patch read against the layout: the cells at the spare places, the spares in use and the freed cells."""

    def __init__(self, patch, plan, design, masters, pin_nets, groups):
        components = design["components"]
        pattern = spare_pattern(plan)
        self.tie_net = re.compile(rf"{re.escape(plan['prefix'])}g\d+_tie_net")
        kinds = {name for name, _cell, _count, _row in plan["kinds"]}
        self.places = {number: dict(members) for number, members in groups.items()}
        self.listed = {}
        self.registers = set()
        self.renamed = set()
        self.rows = []
        self.findings = []

        def locate(spare, line):
            found = pattern.match(spare)
            if not found or found.group(3) not in kinds:
                self.findings.append(f"{spare} of line {line} is not a spare of the plan")
                return None
            return int(found.group(1)), found.group(2), found.group(3)

        for spare, (line, pins) in patch["spare"].items():
            where = locate(spare, line)
            if where is None:
                continue
            self.rows.append((where[0], where[2], spare, "spare", ""))
            if spare not in components:
                self.findings.append(f"{spare} of line {line} missing")
                continue
            master = masters[components[spare]["master"]]
            self.findings += [f"{spare} has no pin {pin} of line {line}" for pin in pins if pin not in master["pins"]]
            self.listed[spare] = set(pins)

        moved = {}
        for use in ("move", "new"):
            for register, (line, spare) in patch[use].items():
                where = locate(spare, line)
                if where is None:
                    continue
                number, suffix, kind = where
                self.rows.append((number, kind, spare, use, register))
                self.renamed.add(spare)
                group = self.places.setdefault(number, {})
                if use == "move":
                    moved[register] = spare
                    if spare not in components:
                        self.findings.append(f"{spare} of line {line} missing, which takes the freed {register}")
                    if register not in patch["free"]:
                        self.findings.append(f"{register} is moved on line {line} and not freed")
                    if group.get(suffix) == spare:
                        del group[suffix]
                elif spare in components:
                    self.findings.append(f"{spare} still in the layout, though line {line} names it {register}")
                if register not in components:
                    self.findings.append(f"{register} missing, which line {line} builds on {spare}")
                    continue
                group[suffix] = register
                self.registers.add(register)
                for pin, direction in masters[components[register]["master"]]["pins"].items():
                    net = pin_nets.get((register, pin))
                    if direction == "INPUT" and net is not None and self.tie_net.fullmatch(net):
                        self.findings.append(f"{register} {pin} is still on {net}")

        for cell, (line, _pins) in patch["connect"].items():
            if cell.startswith(plan["prefix"]):
                self.findings.append(f"{cell} of connect line {line} is a spare, which only a spare line connects")

        # A moved register and its spare flop exchange names, so the freed register stands under the spare's.
        self.freed = {}
        for cell, (line, tie) in patch["free"].items():
            self.freed[moved.get(cell, cell)] = (cell, line, tie)

    def tie_members(self, design, masters):
        """Input pins of the freed cells by the tie net that they are given."""
        members = collections.defaultdict(set)
        for name, (_cell, _line, tie) in self.freed.items():
            entry = design["components"].get(name)
            if entry is None:
                continue
            for pin, direction in masters[entry["master"]]["pins"].items():
                if direction == "INPUT":
                    members[tie].add((name, pin))
        return members

    def freed_findings(self, design, masters, pin_nets, plan):
        components, nets = design["components"], design["nets"]
        findings = []
        for name, (cell, line, tie) in sorted(self.freed.items()):
            label = cell if name == cell else f"{cell} (now {name})"
            if cell.startswith(plan["prefix"]):
                findings.append(f"{cell} of line {line} is a spare, which a patch never frees")
            if not self.tie_net.fullmatch(tie) or tie not in nets:
                findings.append(f"{tie} of line {line} is not the tie net of a spare group")
                continue
            if name not in components:
                findings.append(f"{label} missing")
                continue
            for pin, direction in masters[components[name]["master"]]["pins"].items():
                where = pin_nets.get((name, pin))
                if direction == "INPUT":
                    if where is None:
                        findings.append(f"{label} {pin} is on no net")
                    elif where != tie:
                        findings.append(f"{label} {pin} is on {where}, not {tie}")
                elif direction == "OUTPUT" and where is not None and len(nets[where]) > 1:
                    findings.append(f"{label} {pin} drives {where} with {len(nets[where]) - 1} other pins")
        return findings

    def print_tables(self, design):
        print()
        print(f"{'group':6} {'kind':6} {'spare':22} {'use':6} now named")
        for number, kind, spare, use, register in sorted(self.rows):
            print(f"{group_name(number):6} {kind:6} {spare:22} {use:6} {register}")
        print()
        width = max([len(cell) for cell, _line, _tie in self.freed.values()] + [10])
        print(f"{'freed cell':{width}} {'master':22} {'tie net':18} now named")
        for name, (cell, _line, tie) in sorted(self.freed.items(), key=lambda item: item[1][0]):
            master = design["components"].get(name, {}).get("master", "missing")
            print(f"{cell:{width}} {master:22} {tie:18} {name if name != cell else ''}")


def main():
    parser = argparse.ArgumentParser(description="hold the spare cells of a final DEF to the spare plan")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--plan", required=True, help="spare plan (flow/spare_plan.txt)")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell in the DEF")
    parser.add_argument("--patch", help="metal-only patch applied to the layout (eco/NAME.patch)")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    patch = read_patch(args.patch) if args.patch else None
    try:
        floorplan = json.load(open(args.floorplan))
        core = [float(value) for value in floorplan["core"]]
        keepout = [float(value) for value in floorplan["keepout"]]
        if len(core) != 4 or len(keepout) != 4:
            raise ValueError("core and keepout must be rectangles")
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.floorplan}: {error}")
    try:
        masters = read_lef(args.lef)
    except OSError as error:
        fail(str(error))
    design = read_def(args.layout)
    unknown = sorted({entry["master"] for entry in design["components"].values()} - set(masters))
    if unknown:
        fail(f"no LEF for {listed(unknown)}")
    for cell in [plan["tie"][0]] + [kind[1] for kind in plan["kinds"]]:
        if cell not in masters:
            fail(f"no LEF for the plan's cell {cell}")

    components = design["components"]
    nets = design["nets"]
    pin_nets = {}
    for net, members in nets.items():
        for member in members:
            pin_nets[member] = net
    units = design["units"]
    prefix = plan["prefix"]
    kinds = {name: (cell, count) for name, cell, count, _row in plan["kinds"]}
    groups, strays = find_spares(design, plan)
    points = grid_points(plan["pitch_um"], core, keepout)

    # after a patch the cells at the spare places include the registers that took a spare flop's place
    patched = Patched(patch, plan, design, masters, pin_nets, groups) if patch else None
    places = patched.places if patched else groups
    by_kind, group_centres = spare_geometry(design, masters, places)

    print(f"spare check of {args.layout} against {args.plan}")
    if patched:
        print(f"after {args.patch}: {len(patch['spare'])} spare, {len(patch['move'])} move, {len(patch['new'])} new, "
              f"{len(patch['connect'])} connect and {len(patch['free'])} free lines")
        patched.print_tables(design)
        print()

    # contents of every group
    checks = Checks()
    findings = [f"{name} fits no spare name" for name in sorted(strays)]
    expected = set(range(len(points)))
    findings += [f"group {group_name(number)} missing" for number in sorted(expected - set(places))]
    findings += [f"group {group_name(number)} is beyond the grid of {len(points)}"
                 for number in sorted(set(places) - expected)]
    wanted = {"tie": plan["tie"][0]}
    for name, (cell, count) in kinds.items():
        for index in range(1, count + 1):
            wanted[f"{name}_{index}"] = cell
    for number in sorted(places):
        members = places[number]
        group = group_name(number)
        for suffix, cell in sorted(wanted.items()):
            name = f"{prefix}{group}_{suffix}"
            if suffix not in members:
                if not patched or name not in patched.renamed:
                    findings.append(f"{name} missing")
            elif components[members[suffix]]["master"] != cell:
                findings.append(f"{members[suffix]} is {components[members[suffix]]['master']}, not {cell}")
        for suffix in sorted(set(members) - set(wanted)):
            findings.append(f"{members[suffix]} is not in the plan")

    # each group at its grid point
    offsets = []
    for number, (x, y) in sorted(group_centres.items()):
        if number < len(points):
            offset = math.dist((x, y), points[number])
            offsets.append(offset)
            if offset > plan["pitch_um"] / 2:
                findings.append(f"group {group_name(number)} stands {offset:.2f} um from its grid point")
        if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
            findings.append(f"group {group_name(number)} stands inside the keepout")
    cells_per_group = len(wanted)
    spare_count = sum(len(members) for members in places.values())
    checks.report("groups", findings,
                  f"{len(places)} groups of {cells_per_group} cells on a grid of {len(points)} points, "
                  f"{spare_count} cells, each group within {max(offsets, default=0.0):.2f} um of its grid point")

    # placed and fixed
    findings = []
    for members in places.values():
        for name in members.values():
            status = components[name]["status"]
            if status in (None, "UNPLACED"):
                findings.append(f"{name} is not placed")
            elif status != "FIXED":
                findings.append(f"{name} is {status}, not FIXED")
    checks.report("placed", findings, f"{spare_count} cells placed and fixed")

    # ties and loads, leaving out the pins that the patch connects
    tied = []
    loads = []
    tie_cell = plan["tie"][0]
    tie_outputs = [pin for pin, direction in masters[tie_cell]["pins"].items() if direction == "OUTPUT"]
    freed_ties = patched.tie_members(design, masters) if patched else {}
    for number, members in sorted(places.items()):
        net = f"{prefix}{group_name(number)}_tie_net"
        allowed = set(freed_ties.get(net, ()))
        for suffix, name in members.items():
            if patched and name in patched.registers:
                continue
            master = masters[components[name]["master"]]
            if suffix == "tie":
                for pin in tie_outputs:
                    allowed.add((name, pin))
                    if pin_nets.get((name, pin)) != net:
                        tied.append(f"{name} {pin} does not drive {net}")
                continue
            connected = patched.listed.get(name, set()) if patched else set()
            for pin, direction in master["pins"].items():
                if pin in connected:
                    continue
                where = pin_nets.get((name, pin))
                if direction == "INPUT":
                    allowed.add((name, pin))
                    if where is None:
                        tied.append(f"{name} {pin} is on no net")
                    elif where != net:
                        tied.append(f"{name} {pin} is on {where}, not {net}")
                elif direction == "OUTPUT" and where is not None and len(nets[where]) > 1:
                    loads.append(f"{name} {pin} drives {where} with {len(nets[where]) - 1} other pins")
        if net not in nets:
            tied.append(f"{net} missing")
            continue
        if net not in design["wired"]:
            tied.append(f"{net} has no wires")
        for inst, pin in nets[net]:
            if (inst, pin) not in allowed:
                tied.append(f"{net} carries {'port ' + pin if inst == 'PIN' else inst + ' ' + pin}")
    strays = sorted(net for net in nets if net.startswith(prefix)
                    and not re.fullmatch(rf"{re.escape(prefix)}g(\d+)_tie_net", net))
    tied += [f"net {net} fits no tie net name" for net in strays]
    if patched:
        checks.report("tied", tied, f"every input of a free spare and every spare input that the patch leaves alone "
                      f"on its group's tie net, {len(places)} routed tie nets driven by their {tie_cell} and carrying "
                      f"nothing else but the inputs of freed cells")
        checks.report("unloaded", loads, "every output of a free spare and every spare output that the patch leaves "
                      "alone on no net or alone on its net")
        checks.report("used", patched.findings, f"{len(patched.rows)} spares in use, each in the layout, the moved and "
                      f"new flops under their registers' names")
        checks.report("freed", patched.freed_findings(design, masters, pin_nets, plan),
                      f"{len(patched.freed)} freed cells with every input on their tie net and every output open")
    else:
        checks.report("tied", tied, f"every spare input on its group's tie net, {len(groups)} routed tie nets driven "
                      f"by their {tie_cell} and carrying nothing else")
        checks.report("unloaded", loads, "every spare output on no net or alone on its net")

    # distance from every logic cell to the nearest spare of each kind, after a patch to the nearest free one
    if patched:
        free = {number: {suffix: name for suffix, name in members.items() if name not in patch["spare"]}
                for number, members in groups.items()}
        by_kind, _centres = spare_geometry(design, masters, free)
    logic = []
    channel = []
    unplaced = []
    for name, entry in components.items():
        master = masters[entry["master"]]
        if (not master["class"].startswith("CORE") or master["class"] in PHYSICAL_CLASSES
                or PHYSICAL.match(entry["master"]) or name.startswith(prefix)):
            continue
        if patched and name in patched.freed:
            continue
        if entry["status"] in (None, "UNPLACED"):
            unplaced.append(name)
            continue
        x, y = centre(entry, master, units)
        inside = keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]
        (channel if inside else logic).append((x, y, name))
    bound = plan["bound_um"]
    findings = [f"logic cell {name} is not placed" for name in sorted(unplaced)]
    beyond = []
    worst_overall = 0.0
    channel_worst = 0.0
    print()
    print(f"{'kind':6} {'cell':22} {'per group':>9} {'free' if patched else 'found':>6} {'worst um':>9}"
          f"{'  beyond' if patched else ''}  worst logic cell")
    for name, cell, count, _row in plan["kinds"]:
        spares = [(x, y) for x, y, _name in by_kind.get(name, [])]
        worst = (0.0, None)
        over = 0
        if spares and logic:
            for x, y, cell_name in logic:
                distance = math.sqrt(min((x - sx) ** 2 + (y - sy) ** 2 for sx, sy in spares))
                if distance > worst[0]:
                    worst = (distance, (cell_name, x, y))
                over += distance > bound
            for x, y, _cell_name in channel:
                channel_worst = max(channel_worst, math.sqrt(min((x - sx) ** 2 + (y - sy) ** 2 for sx, sy in spares)))
        elif logic and patched:
            beyond.append(f"{name} none free")
        elif logic:
            findings.append(f"no {name} spare placed")
        if over and patched:
            beyond.append(f"{name} {over}")
        elif over:
            findings.append(f"{over} logic cells farther than {bound:g} um from any {name}, worst {worst[0]:.2f} um")
        worst_overall = max(worst_overall, worst[0])
        where = f"{worst[1][0]} at ({worst[1][1]:.2f} {worst[1][2]:.2f})" if worst[1] else ""
        print(f"{name:6} {cell:22} {count:9d} {len(spares):6d} {worst[0]:9.2f}{f'{over:8d}' if patched else ''}"
              f"  {where}")
    print(f"{'tie':6} {tie_cell:22} {1:9d} {len(by_kind.get('tie', [])):6d}")
    print()
    print(f"{len(groups)} groups, {len(logic):,} logic cells {'measured against' if patched else 'held to'} "
          f"{bound:g} um, {len(channel):,} more in the SRAM pin channels counted apart (the farthest "
          f"{channel_worst:.2f} um from a spare of one kind)")
    print()
    if patched:
        # The bound is the base's plan, and a patch that uses a group's only cell of a kind lengthens the distance.
        print(f"logic cells beyond {bound:g} um of a free spare, reported and not held after a patch: "
              f"{', '.join(beyond) if beyond else 'none'}")
        checks.report("distance", findings, f"every logic cell placed, every one outside the channels within "
                      f"{worst_overall:.2f} um of a free spare of each kind")
    else:
        checks.report("distance", findings, f"every logic cell outside the channels within {worst_overall:.2f} um "
                      f"of a spare of each kind, bound {bound:g} um")

    # share of the plan: the cells that its grid places, over the placed cells that are not spares, taps or
    # fill, held to the specification's 1 to 2%
    planned = len(points) * cells_per_group
    placed = len(logic) + len(channel)
    share = 100.0 * planned / placed if placed else 0.0
    low, high = SHARE_PERCENT
    checks.report("share", [] if placed and low <= share <= high else
                  [f"the plan's {planned} cells are {share:.2f}% of {placed:,} placed cells, outside {low:g} to "
                   f"{high:g}%"],
                  f"the plan's grid of {len(points)} groups places {planned} cells, {share:.2f}% of {placed:,} "
                  f"placed cells, within {low:g} to {high:g}%")

    if checks.failed:
        print(f"check_spares: FAIL ({', '.join(checks.failed)})")
        sys.exit(1)
    print("check_spares: PASS")

if __name__ == "__main__":
    main()
