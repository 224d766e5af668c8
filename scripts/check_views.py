#!/usr/bin/env python3

import argparse
import re
import sys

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


def read_die(path):
    units = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if units is None or len(corners) != 4:
                    break
                return (corners[2] - corners[0]) / units, (corners[3] - corners[1]) / units
    sys.exit(f"check_views: no rectangular DIEAREA with units in {path}")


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
                pins[pin] = {"direction": None, "use": "SIGNAL"}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif section == "pin" and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif section == "pin" and words[0] == "USE":
                pins[pin]["use"] = words[1]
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
    cells = [group for library in root["groups"] if library["type"] == "library"
             for group in library["groups"] if group["type"] == "cell" and group["name"] == cell_name]
    if len(cells) != 1:
        sys.exit(f"check_views: {path} has {len(cells)} cells named {cell_name}")
    pins = {}

    def collect(group, inherited):
        for child in group["groups"]:
            if child["type"] == "bus":
                collect(child, child["attributes"].get("direction", inherited))
            elif child["type"] == "pin":
                pins[child["name"]] = {"direction": child["attributes"].get("direction", inherited),
                                       "timing": [timing for timing in child["groups"] if timing["type"] == "timing"]}

    collect(cells[0], None)
    return pins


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
    parser = argparse.ArgumentParser(description="hold the hand-off LEF and Liberty views to the final netlist and DEF")
    parser.add_argument("--top", required=True, help="top module and macro name")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--ss", required=True, help="Liberty of the slow corner")
    parser.add_argument("--tt", required=True, help="Liberty of the typical corner")
    parser.add_argument("--ff", required=True, help="Liberty of the fast corner")
    parser.add_argument("--blocked", nargs="*", default=[], help="layers that the LEF must block over the whole die")
    parser.add_argument("--open", nargs="*", default=[], help="layers that the LEF must leave open outside the macro's shapes")
    args = parser.parse_args()

    failures = []
    ports = read_ports(args.netlist, args.top)
    die = read_die(args.layout)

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
    print(f"LEF: {size[0]:.3f} x {size[1]:.3f} um, {len(signal_pins)} signal pins, supplies {', '.join(supplies)}")

    corners = {}
    periods = {}
    for corner, path in (("SS", args.ss), ("TT", args.tt), ("FF", args.ff)):
        pins = read_liberty(path, args.top)
        compare_ports(f"Liberty {corner}", ports, {name: pin["direction"] for name, pin in pins.items()}, failures)
        corners[corner] = {name: timing_tables(pin, ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"))
                           for name, pin in pins.items() if pin["direction"] == "output"}
        periods[corner] = {name: timing_tables(pin, ("minimum_period",), ("rise_constraint", "fall_constraint"))
                           for name, pin in pins.items() if pin["direction"] == "input"}

    # clock to output at the smallest slew and load of each table
    print(f"{'corner':6} {'outputs':>8} {'clock to output, ps':>20} {'minimum period, ps':>19}")
    for corner, outputs in corners.items():
        delays = [values[0] for tables in outputs.values() for values in tables.values() if values]
        span = f"{min(delays):.1f} to {max(delays):.1f}" if delays else "none"
        limits = [max(values) for tables in periods[corner].values() for values in tables.values() if values]
        period = f"{max(limits):.1f}" if limits else "none"
        print(f"{corner:6} {len(outputs):8d} {span:>20} {period:>19}")

    for name in sorted(corners["SS"]):
        slow = corners["SS"][name]
        fast = corners["FF"].get(name, {})
        if not slow or not fast:
            failures.append(f"Liberty: output {name} has no clock-to-output arc at SS or FF")
        elif slow == fast:
            failures.append(f"Liberty: output {name} has equal clock-to-output arcs at SS and FF")
        elif max(max(values) for values in fast.values()) >= max(max(values) for values in slow.values()):
            failures.append(f"Liberty: output {name} is not faster at FF than at SS")

    # A fast model written with the slow corner loaded as well kept the slow minimum period.
    for name, slow in sorted(periods["SS"].items()):
        if slow and slow == periods["FF"].get(name):
            failures.append(f"Liberty: clock {name} has an equal minimum period at SS and FF")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    if failures:
        print(f"check_views: FAIL, {len(failures)} findings")
        sys.exit(1)
    print(f"check_views: pass, {len(ports)} ports in the LEF and at SS, TT and FF")


if __name__ == "__main__":
    main()
