#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from check_spares import read_patch, read_plan

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!$\']+|[(){};,:]')


def read_ports(path, top):
    with open(path) as text:
        source = text.read()
    found = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", source, re.S | re.M)
    if not found:
        sys.exit(f"check_views: no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", found.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit(f"check_views: module {top} in {path} has no ports")
    return ports


ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
PIN_LAYER = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                       r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def plain(name):
    return name.replace("\\", "")


def def_pin(path, text, units):
    words = text.split()
    name = plain(words[1])
    if "+ POLYGON" in text or "+ VIA" in text:
        sys.exit(f"check_views: pin {name} in {path} has polygon or via shapes, which are not read")
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    pin = {"direction": direction.group(1).lower() if direction else None,
           "use": use.group(1) if use else "SIGNAL", "shapes": []}
    for port in text.split("+ PORT"):
        layers = PIN_LAYER.findall(port)
        if not layers:
            continue
        placement = PIN_PLACEMENT.search(port)
        if not placement:
            sys.exit(f"check_views: pin {name} in {path} has shapes without a placement")
        x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        if orientation != "N":
            sys.exit(f"check_views: pin {name} in {path} is placed {orientation}, and only N is read")
        for layer, left, bottom, right, top in layers:
            pin["shapes"].append((layer, round((x + int(left)) / units, 3), round((y + int(bottom)) / units, 3),
                                  round((x + int(right)) / units, 3), round((y + int(top)) / units, 3)))
    return name, pin


def read_def(path):
    units = None
    die = None
    counts = {}
    pins = {}
    nets = {}
    section = None
    statement = []
    net = None
    wired = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if units is None or len(corners) != 4:
                        sys.exit(f"check_views: no rectangular DIEAREA with units in {path}")
                    die = ((corners[2] - corners[0]) / units, (corners[3] - corners[1]) / units)
                elif words[0] in ("PINS", "NETS"):
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "PINS":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    name, pin = def_pin(path, " ".join(statement), units)
                    pins[name] = pin
                    statement = []
            else:
                if net is None:
                    net, wired = plain(words[1]), False
                wired = wired or bool(ROUTING.search(line))
                if line.rstrip().endswith(";"):
                    nets[net] = wired
                    net = None
    if die is None:
        sys.exit(f"check_views: no rectangular DIEAREA with units in {path}")
    if len(pins) != counts.get("PINS") or len(nets) != counts.get("NETS"):
        sys.exit(f"check_views: {path} holds {len(pins)} of {counts.get('PINS')} pins and "
                 f"{len(nets)} of {counts.get('NETS')} nets")
    return die, pins, nets


def read_spef(path):
    design = None
    names = {}
    ports = {}
    nets = []
    ends = 0
    last = None
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            last = words[0]
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                nets.append(words[1])
                section = "*D_NET"
            elif words[0] == "*END":
                ends += 1
            elif section == "*NAME_MAP" and re.match(r"\*\d+$", words[0]):
                names[words[0]] = plain(words[1])
            elif section == "*PORTS" and len(words) > 1:
                ports[words[0]] = words[1]
    ports = {names.get(name, plain(name)): direction for name, direction in ports.items()}
    nets = [names.get(name, plain(name)) for name in nets]
    return {"design": design, "ports": ports, "nets": nets, "ends": ends, "last": last}


def read_gds(path):
    try:
        import klayout.db
    except ImportError:
        sys.exit("check_views: the GDS cannot be read without the klayout module")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, str(error).splitlines()[0]
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{len(tops)} top cells ({', '.join(cell.name for cell in tops)})"
    box = tops[0].dbbox()
    return (tops[0].name, (box.left, box.bottom, box.right, box.top)), None


def read_sdc(path):
    design = None
    clocks = {}
    delays = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "current_design":
                design = words[1]
            elif words[0] == "create_clock":
                period = re.search(r"-period\s+(\S+)", line)
                for group in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
                    for port in group.split():
                        clocks[port] = float(period.group(1)) if period else None
            elif words[0] in ("set_input_delay", "set_output_delay"):
                target = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
                if not target:
                    continue
                kind = "input" if words[0] == "set_input_delay" else "output"
                limits = [limit for limit in ("min", "max") if f"-{limit}" in words] or ["min", "max"]
                for port in target.group(1).split():
                    delays.setdefault(port, set()).update((kind, limit) for limit in limits)
    return design, clocks, delays


def labelled(values, option):
    files = {}
    for value in values:
        label, _, path = value.partition("=")
        if not label or not path:
            sys.exit(f"check_views: {option} takes LABEL=FILE, not {value}")
        files[label] = path
    return files


def read_lef(path, macro):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    section = None
    layer = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif section == "pin" and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif section == "pin" and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif section == "pin" and words[0] == "LAYER":
                layer = words[1]
            elif section == "pin" and words[0] == "RECT":
                pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
            elif section == "pin" and words[:2] == ["END", pin]:
                section = None
            elif section == "obs" and words[0] == "LAYER":
                layer = words[1]
            elif section == "obs" and words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif section == "obs" and words[0] == "END":
                section = None
    if not inside or size is None:
        sys.exit(f"check_views: no MACRO {macro} with a SIZE in {path}")
    return size, pins, obstructions


def parse_groups(path):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(source)
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                sys.exit(f"check_views: unbalanced braces in {path}")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = {"type": token, "name": arguments[0] if arguments else "", "arguments": arguments,
                         "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attributes"].setdefault(token, arguments)
                position = close + 1
        else:
            position += 1
    if len(stack) != 1:
        sys.exit(f"check_views: unbalanced braces in {path}")
    return root


def read_liberty(path, cell_name):
    root = parse_groups(path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        sys.exit(f"check_views: {path} has {len(libraries)} libraries")
    cells = [group for group in libraries[0]["groups"] if group["type"] == "cell" and group["name"] == cell_name]
    if len(cells) != 1:
        sys.exit(f"check_views: {path} has {len(cells)} cells named {cell_name}")
    pins = {}

    def collect(group, inherited):
        for child in group["groups"]:
            if child["type"] == "bus":
                collect(child, child["attributes"].get("direction", inherited))
            elif child["type"] == "pin":
                pins[child["name"]] = {"direction": child["attributes"].get("direction", inherited),
                                       "clock": child["attributes"].get("clock") == "true",
                                       "timing": [timing for timing in child["groups"] if timing["type"] == "timing"]}

    collect(cells[0], None)
    return libraries[0], pins


def timing_tables(pin, kinds, table_types):
    tables = {}
    for timing in pin["timing"]:
        kind = timing["attributes"].get("timing_type", "combinational")
        if kind not in kinds:
            continue
        key = (timing["attributes"].get("related_pin"), kind, timing["attributes"].get("sdf_cond", ""))
        for table in timing["groups"]:
            if table["type"] in table_types:
                values = [float(value) for row in table["attributes"].get("values", []) for value in row.split(",")]
                tables[key + (table["type"],)] = values
    return tables


SPARE_COLUMNS = ["group", "kind", "instance", "cell", "x_um", "y_um", "tie_net", "group_x_um", "group_y_um"]
PATCH_COLUMNS = SPARE_COLUMNS + ["state", "patch_line", "spare"]
FREED_COLUMNS = ["instance", "cell", "x_um", "y_um", "tie_net", "patch_line", "patch_name"]


def read_spare_list(path, patched=False):
    rows = []
    freed = []
    header = None
    table = rows
    columns = PATCH_COLUMNS if patched else SPARE_COLUMNS
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if header is None:
                header = words
                if header != columns:
                    sys.exit(f"check_views: {path}:{number}: columns are not {' '.join(columns)}")
            elif patched and table is rows and words == FREED_COLUMNS:
                header, table = words, freed
            elif len(words) == len(header):
                table.append(dict(zip(header, words)))
            else:
                sys.exit(f"check_views: {path}:{number}: line not understood: {line.strip()}")
    if not rows:
        sys.exit(f"check_views: {path} lists no spare cell")
    if patched and table is not freed:
        sys.exit(f"check_views: {path} has no table of freed cells, with columns {' '.join(FREED_COLUMNS)}")
    return rows, freed


def def_instances(path, prefix):
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS ")
            elif line.startswith("END COMPONENTS"):
                return names
            else:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found and plain(found.group(1)).startswith(prefix):
                    names.add(plain(found.group(1)))
    sys.exit(f"check_views: no complete COMPONENTS section in {path}")


def def_connections(path, prefix, wanted):
    """Cells of the DEF with the prefix or among the wanted names, the nets on the wanted cells' pins, and the
    number of pins on every net."""
    names = set()
    pins = collections.defaultdict(dict)
    sizes = {}
    complete = set()
    section = None
    net = None
    connecting = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                complete.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) > 1:
                    name = plain(words[1])
                    if name.startswith(prefix) or name in wanted:
                        names.add(name)
                continue

            # connections stand before the first option of a net
            if net is None:
                if words[0] != "-" or len(words) < 2:
                    sys.exit(f"check_views: net not understood in {path}: {line.strip()[:120]}")
                net, connecting = plain(words[1]), True
                sizes[net] = 0
            if connecting:
                text = re.sub(r"\+\s*SYNTHESIZED", "", line)
                head, separator, _rest = (re.split(r"([+;])", text, maxsplit=1) + ["", ""])[:3]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    sizes[net] += 1
                    if plain(inst) in wanted:
                        pins[plain(inst)][pin] = net
                connecting = not separator
            if line.rstrip().endswith(";"):
                net = None
    if complete != {"COMPONENTS", "NETS"}:
        sys.exit(f"check_views: no complete COMPONENTS and NETS sections in {path}")
    return names, pins, sizes


def listed_state(row):
    text = row["state"] if row["patch_line"] == "-" else f"{row['state']} on line {row['patch_line']}"
    return text if row["spare"] == "-" else f"{text} as spare {row['spare']}"


def spare_states(rows, freed, patch, plan, names, pins, sizes):
    """Findings on the state of every listed spare and freed cell, against the patch and the DEF's nets."""
    findings = []

    def tied(name, tie_net, state):
        if name not in names:
            return
        if not any(net == tie_net for net in pins[name].values()):
            findings.append(f"spares: {name} is listed {state} and has no pin on {tie_net}")
        for pin, net in sorted(pins[name].items()):
            if net != tie_net and sizes[net] > 1:
                findings.append(f"spares: {name} is listed {state} and its {pin} is on {net} with "
                                f"{sizes[net] - 1} other pin{'s' if sizes[net] > 2 else ''}")

    uses = {spare: (line, spare) for spare, (line, _pins) in patch["spare"].items()}
    for keyword in ("move", "new"):
        for register, (line, spare) in patch[keyword].items():
            uses[spare] = (line, register)
    seen = set()
    for row in rows:
        name = row["instance"]
        state = (row["state"], row["patch_line"], row["spare"])
        if row["kind"] == "tie":
            if state != ("-", "-", "-"):
                findings.append(f"spares: tie cell {name} is listed {' '.join(state)}, not - - -")
            if name in names and row["tie_net"] not in pins[name].values():
                findings.append(f"spares: tie cell {name} does not drive {row['tie_net']}")
            continue
        spare = name if row["spare"] == "-" else row["spare"]
        seen.add(spare)
        if not re.fullmatch(rf"{re.escape(plan['prefix'])}{row['group']}_{row['kind']}_\d+", spare):
            findings.append(f"spares: {spare} is not a {row['kind']} spare of group {row['group']}")
        if spare in uses:
            line, now = uses[spare]
            if state[:2] != ("used", str(line)):
                findings.append(f"spares: {spare} is listed {listed_state(row)}, and line {line} of the patch uses it")
            if name != now:
                findings.append(f"spares: {spare} is listed as {name}, and line {line} of the patch names it {now}")
            elif name in names and not any(net != row["tie_net"] and sizes[net] > 1 for net in pins[name].values()):
                findings.append(f"spares: {name} is listed used and no pin of it leaves {row['tie_net']}")
        elif state != ("free", "-", "-"):
            findings.append(f"spares: {name} is listed {listed_state(row)}, and no line of the patch uses it")
        else:
            tied(name, row["tie_net"], "free")
    for spare in sorted(set(uses) - seen):
        findings.append(f"spares: {spare}, used on line {uses[spare][0]} of the patch, is not listed")

    # after a move the freed register stands under the spare flop's name
    moved = {register: spare for register, (_line, spare) in patch["move"].items()}
    expected = {moved.get(cell, cell): (cell, line, tie) for cell, (line, tie) in patch["free"].items()}
    for row in freed:
        name = row["instance"]
        if name not in expected:
            findings.append(f"spares: freed cell {name} is listed, and no free line of the patch frees it")
            continue
        cell, line, tie = expected.pop(name)
        given = (row["tie_net"], row["patch_line"], row["patch_name"])
        if given != (tie, str(line), cell if cell != name else "-"):
            findings.append(f"spares: freed cell {name} is listed as {' '.join(given)}, and line {line} of the "
                            f"patch frees {cell} to {tie}")
        tied(name, tie, "freed")
    for name, (cell, line, _tie) in sorted(expected.items()):
        findings.append(f"spares: {cell}, freed on line {line} of the patch, is not listed"
                        f"{f' under {name}' if name != cell else ''}")
    return findings


def check_spares(list_path, plan_path, layout, failures, patch_path=None):
    plan = read_plan(plan_path)
    patch = read_patch(patch_path) if patch_path else None
    rows, freed = read_spare_list(list_path, patched=bool(patch))
    wanted = {name: (cell, count) for name, cell, count, _row in plan["kinds"]}
    wanted["tie"] = (plan["tie"][0], 1)
    per_group = sum(count for _cell, count in wanted.values())
    groups = collections.defaultdict(collections.Counter)
    for row in rows:
        groups[row["group"]][row["kind"]] += 1
        if row["kind"] in wanted and row["cell"] != wanted[row["kind"]][0]:
            failures.append(f"spares: {row['instance']} is {row['cell']}, the plan has {wanted[row['kind']][0]}")
    for group, counts in sorted(groups.items()):
        if counts != collections.Counter({name: count for name, (_cell, count) in wanted.items()}):
            failures.append(f"spares: group {group} lists {dict(counts)}, not the plan's kinds and counts")
    numbers = [f"g{number:02d}" for number in range(len(groups))]
    if sorted(groups) != numbers:
        failures.append(f"spares: groups are not numbered g00 to {numbers[-1]}")

    # after a patch the list holds registers at spare places and freed cells under their own names
    listed = {row["instance"] for row in rows + freed}
    if patch:
        names, pins, sizes = def_connections(layout, plan["prefix"], listed)
        placed = {name for name in names if name.startswith(plan["prefix"])}
    else:
        names = placed = def_instances(layout, plan["prefix"])
    for name in sorted(placed - listed)[:5]:
        failures.append(f"spares: {name} of the DEF is not listed")
    for name in sorted(listed - names)[:5]:
        failures.append(f"spares: {name} is listed but not in the DEF")
    if len(rows) + len(freed) != len(listed):
        failures.append(f"spares: {len(rows) + len(freed) - len(listed)} instances are listed twice")
    print(f"spares: {len(rows)} cells in {len(groups)} groups of {per_group}, "
          f"{len(placed)} cells with the prefix {plan['prefix']} in the DEF")
    if patch:
        failures += spare_states(rows, freed, patch, plan, names, pins, sizes)
        states = collections.Counter(row["state"] for row in rows if row["kind"] != "tie")
        print(f"spares after {patch_path}: {states['free']} free, {states['used']} used by "
              f"{sum(len(patch[keyword]) for keyword in ('spare', 'move', 'new'))} lines, "
              f"{len(freed)} freed cells of {len(patch['free'])} free lines")


def compare_ports(label, ports, view, failures):
    for name, direction in ports.items():
        if name not in view:
            failures.append(f"{label}: port {name} missing")
        elif view[name] != direction:
            failures.append(f"{label}: port {name} is {view[name]}, the netlist has {direction}")
    for name in view:
        if name not in ports:
            failures.append(f"{label}: pin {name} is not a port of the netlist")


def main():
    parser = argparse.ArgumentParser(description="hold the hand-off views to the final netlist and DEF")
    parser.add_argument("--top", required=True, help="top module and macro name")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="GDS of the macro")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--ss", required=True, help="Liberty of the slow corner")
    parser.add_argument("--tt", required=True, help="Liberty of the typical corner")
    parser.add_argument("--ff", required=True, help="Liberty of the fast corner")
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE", help="parasitics by corner")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE", help="constraints by mode")
    parser.add_argument("--blocked", nargs="*", default=[], help="layers that the LEF must block over the whole die")
    parser.add_argument("--open", nargs="*", default=[], help="layers that the LEF must leave open outside the macro's shapes")
    parser.add_argument("--spares", help="spare list, held to the spare plan and the DEF")
    parser.add_argument("--spare-plan", help="spare plan (flow/spare_plan.txt)")
    parser.add_argument("--spare-patch", help="metal-only patch of the layout, whose spares the list gives as used")
    args = parser.parse_args()
    if bool(args.spares) != bool(args.spare_plan):
        parser.error("--spares and --spare-plan go together")
    if args.spare_patch and not args.spares:
        parser.error("--spare-patch needs --spares")

    failures = []
    ports = read_ports(args.netlist, args.top)
    die, def_pins, def_nets = read_def(args.layout)

    # LEF against the netlist and the DEF
    size, lef_pins, obstructions = read_lef(args.lef, args.top)
    signal_pins = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    compare_ports("LEF", ports, signal_pins, failures)
    if any(abs(have - want) > 0.0005 for have, want in zip(size, die)):
        failures.append(f"LEF: size {size[0]:.3f} x {size[1]:.3f} um, the DEF's die is {die[0]:.3f} x {die[1]:.3f} um")
    whole = (0.0, 0.0) + die
    for layer in args.blocked:
        if not any(all(abs(a - b) < 0.0005 for a, b in zip(rect, whole)) for rect in obstructions.get(layer, [])):
            failures.append(f"LEF: {layer} is not blocked over the whole die")
    for layer in args.open:
        if any(all(abs(a - b) < 0.0005 for a, b in zip(rect, whole)) for rect in obstructions.get(layer, [])):
            failures.append(f"LEF: {layer} is blocked over the whole die")
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in def_pins:
            failures.append(f"LEF: pin {name} is not a pin of the DEF")
        elif name not in lef_pins:
            failures.append(f"LEF: DEF pin {name} missing")
        elif sorted(lef_pins[name]["shapes"]) != sorted(def_pins[name]["shapes"]):
            failures.append(f"LEF: shapes of pin {name} differ from the DEF's")
    print(f"LEF: {size[0]:.3f} x {size[1]:.3f} um, {len(signal_pins)} signal pins, supplies {', '.join(supplies)}")

    # GDS
    gds, error = read_gds(args.gds)
    if error:
        failures.append(f"GDS: {error}")
    else:
        name, box = gds
        if name != args.top:
            failures.append(f"GDS: top cell is {name}, not {args.top}")
        if any(abs(a - b) > 0.0005 for a, b in zip(box, whole)):
            failures.append(f"GDS: extent ({', '.join(f'{value:.3f}' for value in box)}) is not the DEF's die")
        print(f"GDS: top cell {name}, {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")

    # Liberty at each corner
    corners = {}
    periods = {}
    voltages = {}
    for corner, path in (("SS", args.ss), ("TT", args.tt), ("FF", args.ff)):
        library, pins = read_liberty(path, args.top)
        if library["name"] != f"{args.top}_{corner}":
            failures.append(f"Liberty {corner}: library is {library['name']}, not {args.top}_{corner}")
        try:
            voltages[corner] = float(library["attributes"]["nom_voltage"])
        except (KeyError, ValueError):
            voltages[corner] = None
            failures.append(f"Liberty {corner}: no nominal voltage")
        compare_ports(f"Liberty {corner}", ports, {name: pin["direction"] for name, pin in pins.items()}, failures)
        corners[corner] = {name: timing_tables(pin, ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"))
                           for name, pin in pins.items() if pin["direction"] == "output"}
        periods[corner] = {name: timing_tables(pin, ("minimum_period",), ("rise_constraint", "fall_constraint"))
                           for name, pin in pins.items() if pin["direction"] == "input"}
        for name, pin in sorted(pins.items()):
            kinds = {timing["attributes"].get("timing_type") for timing in pin["timing"]}
            if pin["direction"] == "input" and not pin["clock"] and not {"setup_rising", "hold_rising"} <= kinds:
                failures.append(f"Liberty {corner}: input {name} has no setup or no hold arc")

    # A fast model written with the slow libraries read first keeps their nominal conditions and the fast timing.
    if all(voltages.values()) and not voltages["SS"] < voltages["TT"] < voltages["FF"]:
        listed = ", ".join(f"{corner} {value:g} V" for corner, value in voltages.items())
        failures.append(f"Liberty: nominal voltages {listed} do not rise from SS to TT to FF")

    # clock to output at the smallest slew and load of each table
    print(f"{'corner':6} {'outputs':>8} {'clock to output, ps':>20} {'minimum period, ps':>19}")
    for corner, outputs in corners.items():
        delays = [values[0] for tables in outputs.values() for values in tables.values() if values]
        span = f"{min(delays):.1f} to {max(delays):.1f}" if delays else "none"
        limits = [max(values) for tables in periods[corner].values() for values in tables.values() if values]
        period = f"{max(limits):.1f}" if limits else "none"
        print(f"{corner:6} {len(outputs):8d} {span:>20} {period:>19}")

    for slower, faster in (("SS", "TT"), ("TT", "FF")):
        for name in sorted(corners[slower]):
            slow = corners[slower][name]
            fast = corners[faster].get(name, {})
            if not slow or not fast:
                failures.append(f"Liberty: output {name} has no clock-to-output arc at {slower} or {faster}")
            elif slow == fast:
                failures.append(f"Liberty: output {name} has equal clock-to-output arcs at {slower} and {faster}")
            elif max(max(values) for values in fast.values()) >= max(max(values) for values in slow.values()):
                failures.append(f"Liberty: output {name} is not faster at {faster} than at {slower}")

    # A fast model written with the slow corner loaded as well kept the slow minimum period.
    for slower, faster in (("SS", "TT"), ("TT", "FF"), ("SS", "FF")):
        for name, slow in sorted(periods[slower].items()):
            if slow and slow == periods[faster].get(name):
                failures.append(f"Liberty: clock {name} has an equal minimum period at {slower} and {faster}")

    # parasitics, one file for each corner
    routed = {name for name, wired in def_nets.items() if wired}
    spef_directions = {"input": "I", "output": "O", "inout": "B"}
    for corner, path in labelled(args.spef, "--spef").items():
        spef = read_spef(path)
        if spef["design"] != args.top:
            failures.append(f"SPEF {corner}: design is {spef['design']}, not {args.top}")
        compare_ports(f"SPEF {corner}", {name: spef_directions[direction] for name, direction in ports.items()},
                      spef["ports"], failures)
        if spef["ends"] != len(spef["nets"]) or spef["last"] != "*END":
            failures.append(f"SPEF {corner}: {len(spef['nets'])} nets and {spef['ends']} ends, "
                            f"the last keyword is {spef['last']}, so the file is cut short")
        extracted = set(spef["nets"])
        foreign = sorted(extracted - set(def_nets))
        if foreign:
            failures.append(f"SPEF {corner}: {len(foreign)} nets are not nets of the DEF, such as {foreign[0]}")
        bare = sorted(routed - extracted)
        if bare:
            failures.append(f"SPEF {corner}: {len(bare)} routed nets of the DEF have no parasitics, such as {bare[0]}")
        print(f"SPEF {corner}: {len(extracted)} nets, {len(routed)} routed in the DEF, "
              f"{len(def_nets) - len(routed)} nets without wires")

    # mode constraints
    for mode, path in labelled(args.sdc, "--sdc").items():
        design, clocks, delays = read_sdc(path)
        if design != args.top:
            failures.append(f"SDC {mode}: current design is {design}, not {args.top}")
        if not clocks or any(port not in ports for port in clocks):
            failures.append(f"SDC {mode}: no clock on a port of the netlist")
        for name, direction in sorted(ports.items()):
            if name in clocks or direction == "inout":
                continue
            missing = {(direction, "min"), (direction, "max")} - delays.get(name, set())
            if missing:
                failures.append(f"SDC {mode}: port {name} has no {' or '.join(sorted(limit for _, limit in missing))} "
                                f"{direction} delay")
        periods = ", ".join(f"{port} {period:g} ps" if period else port for port, period in sorted(clocks.items()))
        print(f"SDC {mode}: clocks {periods or 'none'}, "
              f"{sum(1 for name in ports if name in delays)} ports with delays")

    # spare list
    if args.spares:
        check_spares(args.spares, args.spare_plan, args.layout, failures, args.spare_patch)

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    if failures:
        print(f"check_views: FAIL, {len(failures)} findings")
        sys.exit(1)
    print(f"check_views: pass, {len(ports)} ports in the LEF, the Liberty at SS, TT and FF, "
          f"the SPEF and the SDC of every mode{', and the spare list' if args.spares else ''}"
          f"{' after the patch' if args.spare_patch else ''}")


if __name__ == "__main__":
    main()
