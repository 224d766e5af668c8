#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PIN_LAYERS = {"M4", "M6"}
SIGNAL_TOP_LAYER = "M7"
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SRAM_MASTER = "fakeram_256x128"


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [],
              "wire_layers": {}}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            head = line.split()
            if not head:
                continue
            if section is None:
                if head[0] == "UNITS":
                    design["units"] = float(head[3])
                elif head[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif head[0] == "ROW":
                    design["rows"].append(head)
                elif head[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = head[0]
                    body = []
                continue
            if head[0] == "END" and len(head) > 1 and head[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            entry = {"master": master, "status": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    entry.update(status=status, x=float(words[at + 2]), y=float(words[at + 3]),
                                 orient=words[at + 5])
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                     "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                     "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
                     "layers": [], "placed": False}
            for at, word in enumerate(words):
                if word == "LAYER":
                    entry["layers"].append((words[at + 1], [float(words[at + k]) for k in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED", "FIRM"):
                    entry.update(placed=True, x=float(words[at + 2]), y=float(words[at + 3]))
            design["pins"][words[1]] = entry
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT" and "RECT" in words:
                at = words.index("RECT")
                rect = [float(words[at + k]) for k in (2, 3, 6, 7)]
                design["blockages"].append((rect, "SOFT" in words))
        elif section == "NETS":
            name = unescape(words[1])
            members = []
            at = 2
            while at + 3 < len(words) and words[at] == "(":
                members.append((unescape(words[at + 1]), words[at + 2]))
                at += 4
            design["nets"][name] = members
            layers = set(re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", statement))
            if layers:
                design["wire_layers"][name] = layers


def read_settings(paths, overrides):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                found = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*([:?]?)=\s*(.*?)\s*$", line)
                if found and not (found.group(2) == "?" and found.group(1) in settings):
                    settings[found.group(1)] = found.group(3)
    for item in overrides:
        key, _, value = item.partition("=")
        settings[key] = value
    return settings


# the level's SRAM master, which the floorplan and the configuration must name alike where both name it
def sram_master(plan, settings):
    named = {}
    if plan.get("sram_master") is not None:
        named["floorplan"] = plan["sram_master"]
    if settings.get("SRAM_MASTER") is not None:
        named["configuration"] = settings["SRAM_MASTER"]
    for source, name in named.items():
        if not re.fullmatch(r"\w+", name):
            sys.exit(f"check_floorplan: the {source} names the SRAM master {name!r}, which is no plain cell name")
    if len(set(named.values())) > 1:
        sys.exit(f"check_floorplan: the floorplan plans {named['floorplan']}, the configuration names "
                 f"{named['configuration']}")
    return next(iter(named.values()), SRAM_MASTER)


def footprint(entry, master, units):
    width, height = master["width"] * units, master["height"] * units
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 0 and min(a[3], b[3]) - max(a[1], b[1]) > 0


def same_rect(a, b, tolerance):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


def check_outline(checks, design, plan):
    units = design["units"]
    die = [value / units for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    error = abs(aspect / plan["aspect"] - 1)
    checks.report("outline", error <= 0.01 and same_rect(die, plan["die"], 0.001),
                  f"die {width:.3f} x {height:.3f} um, west and east edges {aspect:.4f} times "
                  f"the north and south edges ({100 * error:.2f}% off {plan['aspect']}), "
                  f"generator's die {plan['die'][2]:.3f} x {plan['die'][3]:.3f}")


def check_utilization(checks, start, masters, plan):
    if start is None:
        checks.report("utilization", False, "no DEF from the start of placement was given (--start-def)")
        return
    units = start["units"]
    area = 0.0
    cells = 0
    for entry in start["components"].values():
        master = masters[entry["master"]]
        area += master["width"] * master["height"]
        if not master["class"].startswith("BLOCK"):
            cells += 1
    rows = start["rows"]
    left = min(float(row[3]) for row in rows) / units
    bottom = min(float(row[4]) for row in rows) / units
    right = max(float(row[3]) + int(row[7]) * float(row[11]) for row in rows) / units
    top = max(float(row[4]) for row in rows) / units + 0.27
    core = plan["core"]
    free = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / free
    # An outline sized by its utilization is held to its target; a fixed outline, such as the compact one, to
    # the generator's own estimate, so that the figure it reports is the one placement starts from.
    target = plan["target_utilization"]
    held = target if target is not None else plan["utilization"]
    ok = abs(utilization - held) <= plan["utilization_tolerance"]
    checks.report("utilization", ok,
                  f"{cells} standard cells and the SRAMs, {area:.1f} um2 over {free:.1f} um2 of core "
                  f"= {100 * utilization:.2f}% ("
                  + (f"target {100 * target:.0f}" if target is not None else
                     f"{plan.get('outline', '')} outline of fixed size, held to the generator's estimate "
                     f"{100 * held:.2f}") +
                  f" +/- {100 * plan['utilization_tolerance']:.0f}), generator estimated "
                  f"{100 * plan['utilization']:.2f}%")
    inside = left >= core[0] - 1e-3 and bottom >= core[1] - 1e-3 and right <= core[2] + 1e-3 and top <= core[3] + 1e-3
    checks.report("core", inside, f"rows span {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}, "
                  f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")


def check_keepouts(checks, design, masters, plan):
    units = design["units"]
    hard = [rect for rect, soft in design["blockages"] if not soft]
    soft = [rect for rect, soft_flag in design["blockages"] if soft_flag]
    missing = []
    for wanted, found in ((plan["halos"], hard), (plan["channels"], soft)):
        for rect in wanted:
            scaled = [value * units for value in rect]
            if not any(same_rect(scaled, other, 1.0) for other in found):
                missing.append(rect)
    checks.report("keep-out regions", not missing,
                  f"{len(hard)} hard and {len(soft)} soft placement blockages"
                  + (f", missing {missing}" if missing else ", as the generator wrote them"))

    macros = []
    for name, entry in design["components"].items():
        if masters[entry["master"]]["class"].startswith("BLOCK") and entry["status"]:
            macros.append(footprint(entry, masters[entry["master"]], units))
    intruders = []
    in_channels = 0
    for name, entry in design["components"].items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") or not entry["status"]:
            continue
        box = footprint(entry, master, units)
        if any(overlap(box, rect) for rect in hard + macros):
            intruders.append(name)
        elif master["class"] not in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") and \
                any(overlap(box, rect) for rect in soft):
            in_channels += 1
    checks.report("keep-outs respected", not intruders,
                  f"{len(intruders)} standard cells inside an SRAM or its halo"
                  + (f", such as {intruders[:5]}" if intruders else "")
                  + f"; {in_channels} cells other than taps in the pin channels")


def check_macros(checks, design, plan, master):
    units = design["units"]
    found = sorted((name, entry) for name, entry in design["components"].items()
                   if entry["master"] == master)
    problems = []
    if len(found) != len(plan["srams"]):
        problems.append(f"{len(found)} {master} in the layout, {len(plan['srams'])} planned")
    for index, ((name, entry), wanted) in enumerate(zip(found, plan["srams"])):
        orient = ORIENTATIONS.get(entry.get("orient"), entry.get("orient"))
        if name != wanted["instance"]:
            problems.append(f"bank {wanted.get('bank', index)} is {name}, planned {wanted['instance']}")
        if entry["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {entry['status']}, not fixed")
            continue
        if orient != wanted["orient"]:
            problems.append(f"{name} is {orient}, planned {wanted['orient']}")
        if abs(entry["x"] / units - wanted["x"]) > 1e-3 or abs(entry["y"] / units - wanted["y"]) > 1e-3:
            problems.append(f"{name} at {entry['x'] / units:.3f} {entry['y'] / units:.3f}, "
                            f"planned {wanted['x']:.3f} {wanted['y']:.3f}")
    summary = f"{len(found)} {master}, " + ", ".join(f"bank {index} {ORIENTATIONS.get(entry.get('orient'))}"
                                                     for index, (name, entry) in enumerate(found))
    checks.report("macro placement", not problems, "; ".join(problems) if problems else summary)


def check_pins(checks, design):
    units = design["units"]
    die = design["die"]
    wrong = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if not pin["placed"]:
            wrong.append(f"{name} unplaced")
            continue
        layers = {layer for layer, _ in pin["layers"]}
        if not layers or not layers <= PIN_LAYERS:
            wrong.append(f"{name} on {'/'.join(sorted(layers))}")
        left = min(pin["x"] + rect[0] for _, rect in pin["layers"])
        right = max(pin["x"] + rect[2] for _, rect in pin["layers"])
        side = "west" if abs(left - die[0]) < 1 else "east" if abs(right - die[2]) < 1 else "inside or north/south"
        wanted = "west" if name.startswith("src_") else "east"
        if side != wanted:
            wrong.append(f"{name} on the {side} edge at {pin['x'] / units:.3f} {pin['y'] / units:.3f}")
    checks.report("pins", not wrong and count > 0,
                  f"{count} signal pins, src_ on the west edge and the rest on the east, on M4 and M6"
                  if not wrong else f"{len(wrong)} misplaced: {wrong[:8]}")


def check_layers(checks, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        checks.report("routing layers", False, "MAX_ROUTING_LAYER is not set in the flow settings")
        return
    high = sorted(name for name, layers in design["wire_layers"].items()
                  if any(int(layer[1:]) > int(SIGNAL_TOP_LAYER[1:]) for layer in layers))
    checks.report("routing layers", top == SIGNAL_TOP_LAYER and not high,
                  f"MAX_ROUTING_LAYER = {top}, {len(design['wire_layers'])} routed signal nets, "
                  f"{len(high)} above {SIGNAL_TOP_LAYER}" + (f" such as {high[:5]}" if high else ""))


def read_chains(path):
    chains = {}
    inversions = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) == 4 and words[1].isdigit():
                    inversions[int(words[1])] = int(words[3])
                continue
            if words[0] == "chain":
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), unescape(words[2])))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}, inversions


def check_chains(checks, design, masters, path, count):
    if path is None or not os.path.exists(path):
        checks.report("scan chains", False, f"no chain file at {path}")
        return
    chains, recorded = read_chains(path)
    # Spare flops (flow/spares.tcl) stay out of the chains with their inputs tied, so they are left out by name.
    scan_flops = {name for name, entry in design["components"].items()
                  if entry["master"].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = sum(1 for name, entry in design["components"].items()
                      if entry["master"].startswith("SDFH") and name.startswith("spare_"))
    plain_flops = sorted(name for name, entry in design["components"].items()
                         if re.match(r"^DFF", entry["master"]))

    problems = []
    if sorted(chains) != list(range(count)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {count - 1}")
    listed = [name for members in chains.values() for name in members]
    twice = len(listed) - len(set(listed))
    unknown = set(listed) - scan_flops
    left_out = scan_flops - set(listed)
    if twice:
        problems.append(f"{twice} flops listed twice")
    if unknown:
        problems.append(f"{len(unknown)} listed flops are no scan flops of the layout, such as {sorted(unknown)[:3]}")
    if left_out:
        problems.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[:3]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")
    lengths = [len(chains.get(chain, [])) for chain in range(count)]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {lengths} differ by more than one")

    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net

    def reach(net):
        found = {}
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"].get(current, []):
                found.setdefault((component, pin), inverted)
                entry = design["components"].get(component)
                if entry is None or not PASS_THROUGH.match(entry["master"]):
                    continue
                if masters[entry["master"]]["pins"].get(pin) != "INPUT":
                    continue
                for other, direction in masters[entry["master"]]["pins"].items():
                    if direction == "OUTPUT" and (component, other) in pin_net:
                        stack.append((pin_net[(component, other)],
                                      inverted + (1 if INVERTING.match(entry["master"]) else 0)))
        return found

    broken = []
    added = []
    for chain in range(count):
        members = chains.get(chain, [])
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        inversions = len(members)
        for index, name in enumerate(members):
            found = reach(net) if net else {}
            if (name, "SI") not in found:
                broken.append(f"chain {chain} at {index} ({name})")
                break
            inversions += found[(name, "SI")]
            net = pin_net.get((name, "QN"))
        else:
            found = reach(net) if net else {}
            if ("PIN", f"scan_out[{chain}]") not in found:
                broken.append(f"chain {chain} does not reach scan_out[{chain}]")
            else:
                inversions += found[("PIN", f"scan_out[{chain}]")]
                added.append(inversions - len(members))
                if recorded.get(chain) is None or (recorded[chain] - inversions) % 2:
                    broken.append(f"chain {chain} inverts {inversions} times, "
                                  f"the file says {recorded.get(chain)}, of other parity")
    if broken:
        problems.append("stitching: " + "; ".join(broken[:4]))
    checks.report("scan chains", not problems,
                  "; ".join(problems) if problems else
                  f"{len(listed)} scan flops in {count} chains of {min(lengths)} to {max(lengths)}, "
                  f"each stitched from scan_in to scan_out as the chain file lists, with "
                  f"{sum(added)} inverters added on the way by repair, in pairs; {spare_flops} spare flops "
                  f"left out")


def main():
    parser = argparse.ArgumentParser(description="hold the placed dunoon_mpp to its floorplan, pin, scan and layer targets")
    parser.add_argument("--def", dest="placed", required=True, help="placed design as DEF")
    parser.add_argument("--start-def", help="the design at the start of placement as DEF, for utilization")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--chains", help="scan_chains.txt of the scan stitch")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--config", action="append", default=[], help="make files with the flow settings")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE", help="a flow setting")
    parser.add_argument("--platform", help="ASAP7 platform folder (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    args = parser.parse_args()

    platform = args.platform or os.environ.get("PLATFORM_DIR") or \
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    with open(args.floorplan) as text:
        plan = json.load(text)
    settings = read_settings(args.config, args.set)
    master = sram_master(plan, settings)
    sram_lef = os.path.join(platform, "lef", f"{master}.lef")
    if not os.path.exists(sram_lef):
        sys.exit(f"check_floorplan: no LEF for the SRAM master {master} at {sram_lef}")
    masters = read_lef(lefs + [sram_lef] + args.lef)
    design = read_def(args.placed)
    start = read_def(args.start_def) if args.start_def else None

    unknown = sorted({entry["master"] for entry in design["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {unknown[:5]}")

    checks = Checks()
    check_outline(checks, design, plan)
    check_utilization(checks, start, masters, plan)
    check_keepouts(checks, design, masters, plan)
    check_macros(checks, design, plan, master)
    check_pins(checks, design)
    check_chains(checks, design, masters, args.chains, args.chain_count)
    check_layers(checks, design, settings)
    print(f"floorplan check: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
