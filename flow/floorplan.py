#!/usr/bin/env python3

import argparse
import glob
import json
import math
import os
import re
import sys

ASPECT = 1.6
SRAM_MASTER = "fakeram_256x128"

# Outlines, by name. Both keep the core width fixed and only check or report the utilization.
# release  the outline of the RTL freeze (core 109.026 um wide), kept by releases 1.0 to 1.4 so that each
#          drops into the place of the one before; 54% at the start of placement, channels of a fixed width
#          against their pin count and a row-return corridor east of the SRAM row
# compact  the largest outline on the site and row grid inside the SoC's slot of 98.10 x 156.96 um (core
#          1,775 sites wide); the channels are as narrow as the distinct nets that leave them need, and the
#          corridor takes the rest of the width
OUTLINES = {
    "release": {"core_sites": 2019, "target_utilization": 0.54, "utilization_tolerance": 0.01,
                "channel": "pins"},
    "compact": {"core_sites": 1775, "target_utilization": None, "utilization_tolerance": 0.01,
                "channel": "nets", "slot": (98.10, 156.96), "max_die_area": 15400.0},
}

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08

# macro y on a common multiple of the row height and the M4 pitch, so that
# the SRAM pins at 0.288 um land on M4 tracks
MACRO_Y_GRID = 2.16
HALO_X = 1.08
HALO_Y = 2.16

# pin channel between facing SRAMs, held against its pin count at run time
VERTICAL_LAYERS = ("M3", "M5", "M7")
ROUTER_ADJUSTMENT = 0.25
CHANNEL_WIDTH = 11.34
# A channel of the compact outline is cut to this grid, so that both halos and the soft blockage between
# them stay on the site grid.
CHANNEL_GRID = 0.108

# SRAM rows, by master: the orientation of each place from west to east, what follows each place (a pin
# channel or a halo), and the place of each bank.
# fakeram_256x128   The predictor takes its first word from bank 0 or 2 and its second from bank 1 or 3, by
#                   the parity of the block column, so each of those pairs faces one channel.
# fakeram7_256x256  The two banks face one channel, which carries the shared write data and address once.
SRAM_ROWS = {
    "fakeram_256x128": {"orients": ("MY", "R0", "MY", "R0"),
                        "after": ("channel", "gap", "channel", "halo"),
                        "place_of_bank": (0, 2, 1, 3)},
    "fakeram7_256x256": {"orients": ("MY", "R0"),
                         "after": ("channel", "halo"),
                         "place_of_bank": (0, 1)},
}

# row-return corridor east of the SRAM row
MIN_CORRIDOR = 5.4

# taps as the platform's tap cell step places them
TAP_DISTANCE = 25.0
TAP_MASTER = "TAPCELL_ASAP7_75t_L"

FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
OTHER_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_lef(paths):
    masters = {}
    tracks = {}
    name = None
    layer = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": "",
                                     "pins": {}}
                    layer = None
                elif key == "LAYER" and name is None and len(words) == 2:
                    layer = words[1]
                elif key == "PITCH" and name is None and layer:
                    tracks.setdefault(layer, float(words[1]))
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif name is None:
                    continue
                elif key == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif key == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif key == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif key == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif key == "RECT" and pin:
                    masters[name]["pins"][pin]["rects"].append(
                        [float(value) for value in words[1:5]])
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, tracks


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
        instances = []
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?"
                             r"(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
        modules[match.group(1)] = instances
    if not modules:
        sys.exit(f"floorplan: no module in {path}")
    if top is None:
        used = {cell for instances in modules.values() for cell, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"floorplan: cannot tell the top module among {tops}, give --top")
        top = tops[0]

    flat = []

    def expand(module, prefix):
        for cell, name in modules[module]:
            if cell in modules:
                expand(cell, f"{prefix}{name}/")
            else:
                flat.append((cell, prefix + name))

    expand(top, "")
    return top, flat


def sram_pins(master, name):
    signal = [pin for pin in master["pins"].values()
              if pin["use"] == "SIGNAL" and pin["rects"]]
    lows = sorted(min(rect[1] for rect in pin["rects"]) for pin in signal)
    pitch = min(b - a for a, b in zip(lows, lows[1:]) if b - a > 1e-6)
    on_west = all(min(rect[0] for rect in pin["rects"]) < 1e-6 for pin in signal)
    if not on_west:
        sys.exit(f"floorplan: {name} signal pins are not all on its west edge")
    return len(signal), pitch


def channel_requirement(pin_count, tracks):
    per_micron = sum(1.0 / tracks[layer] for layer in VERTICAL_LAYERS)
    usable = per_micron * (1.0 - ROUTER_ADJUSTMENT)
    return 2 * pin_count / usable, per_micron, usable


TIE_CELL = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_\w+$")
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")


def channel_nets(path, sram_names, pairs):
    """Distinct nets that must leave each channel: the nets on the signal pins of its two SRAMs, less those
    that reach nothing else (unread outputs) and constants, which a tie cell at the pin serves."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    uses = {}
    ties = set()
    ports = set()
    pins_of = {}
    for statement in text.split(";"):
        found = re.match(r"\s*(input|output|inout)\b(.*)", statement, re.S)
        if found:
            for token in re.findall(r"[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", " ", found.group(2))):
                ports.add(token)
            continue
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in KEYWORDS:
            continue
        cell, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        connections = {pin: [token.replace(" ", "") for token in NET_TOKEN.findall(value)]
                       for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body)}
        for nets in connections.values():
            for net in nets:
                uses[net] = uses.get(net, 0) + 1
        if TIE_CELL.match(cell):
            ties.update(net for nets in connections.values() for net in nets)
        if name in sram_names:
            pins_of[name] = connections
    missing = sorted(set(sram_names) - set(pins_of))
    if missing:
        sys.exit(f"floorplan: no connections found for {missing} in {path}")
    counts = []
    for pair in pairs:
        on_pins = {}
        for name in pair:
            for pin, nets in pins_of[name].items():
                for net in nets:
                    on_pins[net] = on_pins.get(net, 0) + 1
        leaving = set()
        for net, count in on_pins.items():
            constant = "'" in net or net in ties
            alone = uses.get(net, 0) <= count and net.split("[")[0] not in ports
            if not constant and not alone:
                leaving.add(net)
        counts.append(len(leaving))
    return counts


def tap_estimate(segments, tap_width):
    count = 0
    for length, rows in segments:
        if length < 2 * tap_width:
            continue
        count += rows * (2 + int(length // (2 * TAP_DISTANCE)))
    return count


def layout(core_width, core_height, sram, row, channel):
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    core_top = y0 + core_height
    sram_y = snap_down(core_top - sram["height"], MACRO_Y_GRID)

    gaps = {"channel": channel, "gap": 2 * HALO_X, "halo": HALO_X}
    banks = []
    x = x0
    for orient, after in zip(row["orients"], row["after"]):
        banks.append({"x": round(x, 3), "y": round(sram_y, 3), "orient": orient})
        x = snap_up(x + sram["width"] + gaps[after], SITE_WIDTH)
    keepout = [x0, sram_y - HALO_Y, x, core_top]
    corridor = x0 + core_width - x
    return banks, keepout, corridor


def row_band(outline, sram_height):
    """Core and the bottom of the SRAM row's keepout of an outline, which the pin list generator reads too."""
    core_width = OUTLINES[outline]["core_sites"] * SITE_WIDTH
    core_height = core_height_of(core_width)
    core_top = CORE_MARGIN + core_height
    keepout_bottom = snap_down(core_top - sram_height, MACRO_Y_GRID) - HALO_Y
    die = [0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN]
    core = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, core_top]
    return die, core, keepout_bottom


def core_height_of(core_width):
    die_width = core_width + 2 * CORE_MARGIN
    return round((ASPECT * die_width - 2 * CORE_MARGIN) / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT


def row_segments(core_width, core_height, keepout, row, channel):
    rows_below = int(round((keepout[1] - CORE_MARGIN) / ROW_HEIGHT))
    rows_beside = int(round(core_height / ROW_HEIGHT)) - rows_below
    segments = [(core_width, rows_below)]
    channel_rows = channel - 2 * HALO_X
    for _ in range(row["after"].count("channel")):
        segments.append((channel_rows, rows_beside))
    segments.append((CORE_MARGIN + core_width - keepout[2], rows_beside))
    return segments


def solve(outline, cell_area, sram, row, tap_area, channel):
    settings = OUTLINES[outline]
    sites = settings["core_sites"]
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    core_width = sites * SITE_WIDTH
    core_height = core_height_of(core_width)
    banks, keepout, corridor = layout(core_width, core_height, sram, row, channel)
    if corridor < MIN_CORRIDOR:
        sys.exit(f"floorplan: the {outline} outline of {sites} sites leaves a corridor of {corridor:.3f} um "
                 f"east of the SRAM row, below {MIN_CORRIDOR} um")
    segments = row_segments(core_width, core_height, keepout, row, channel)
    taps = tap_estimate(segments, tap_area / ROW_HEIGHT)
    # utilization counts the cells at the start of placement, scan flops and
    # taps included, and the SRAMs, over the whole core
    free = core_width * core_height
    utilization = (cell_area + taps * tap_area + len(banks) * sram["width"] * sram["height"]) / free
    if target is not None and abs(utilization - target) > tolerance:
        sys.exit(f"floorplan: the {outline} outline of {sites} sites is {100 * utilization:.1f}% full, "
                 f"outside {100 * target:.0f} +/- {100 * tolerance:.0f}%")
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    if "slot" in settings:
        slot_width, slot_height = settings["slot"]
        if die_width > slot_width or die_height > slot_height or die_width * die_height > settings["max_die_area"]:
            sys.exit(f"floorplan: the {outline} die of {die_width:.3f} x {die_height:.3f} um is outside its slot "
                     f"of {slot_width} x {slot_height} um and {settings['max_die_area']:.0f} um2")
        wider = (sites + 1) * SITE_WIDTH
        if wider + 2 * CORE_MARGIN <= slot_width and core_height_of(wider) + 2 * CORE_MARGIN <= slot_height:
            sys.exit(f"floorplan: the {outline} core of {sites} sites is not the largest that fits its slot")
    return {"core_width": core_width, "core_height": core_height, "banks": banks,
            "keepout": keepout, "corridor": corridor, "taps": taps,
            "free": free, "utilization": utilization}


def keepout_regions(banks, keepout, sram, row):
    channels = []
    for place, after in enumerate(row["after"]):
        if after != "channel":
            continue
        west, east = banks[place], banks[place + 1]
        channels.append([west["x"] + sram["width"] + HALO_X, keepout[1],
                         east["x"] - HALO_X, keepout[3]])
    edges = [keepout[0]] + [edge for channel in channels for edge in (channel[0], channel[2])] + [keepout[2]]
    halos = [[x1, keepout[1], x2, keepout[3]] for x1, x2 in zip(edges[0::2], edges[1::2])]
    return halos, channels


def write_macros(path, banks, halos, channels, master):
    count = {2: "two", 4: "four"}.get(len(banks), str(len(banks)))
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("")
    lines.append("set srams {}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append(f"  if {{[[$inst getMaster] getName] eq \"{master}\"}} {{")
    lines.append("    lappend srams [$inst getName]")
    lines.append("  }")
    lines.append("}")
    lines.append("set srams [lsort $srams]")
    lines.append(f"if {{[llength $srams] != {len(banks)}}} {{")
    lines.append(f"  error \"macros: expected {count} {master} instances, found [llength $srams]\"")
    lines.append("}")
    lines.append("")
    if len(channels) == 2:
        lines.append("# banks 0 and 2 face channel A, banks 1 and 3 channel B")
    else:
        lines.append("# both banks face the one channel")
    lines.append("set places {")
    for bank in banks:
        lines.append(f"  {{{bank['x']:.3f} {bank['y']:.3f} {bank['orient']}}}")
    lines.append("}")
    lines.append("foreach name $srams place $places {")
    lines.append("  lassign $place x y orient")
    lines.append("  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact")
    lines.append("  [$block findInst $name] setPlacementStatus FIRM")
    lines.append("  puts \"macros: [string map {\\\\ {}} $name] at $x $y $orient\"")
    lines.append("}")
    lines.append("")
    lines.append("# halos, and the gap between the two pairs" if len(channels) == 2 else "# halos")
    for rect in halos:
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f}" % tuple(rect))
    lines.append("")
    lines.append("# pin channels, kept free of logic but open to repair buffers")
    for rect in channels:
        lines.append("create_blockage -region {%.3f %.3f %.3f %.3f} -soft" % tuple(rect))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_make(path, die, core, keepout, macros_path):
    lines = [
        f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}",
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}",
        f"export MACRO_PLACEMENT_TCL = {macros_path}",
        f"export MACRO_ROWS_HALO_X = {HALO_X}",
        f"export MACRO_ROWS_HALO_Y = {HALO_Y}",
        f"export SRAM_ROW_BOTTOM = {keepout[1]:.3f}",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="size the outline and place the SRAM row")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, macros.tcl and floorplan.json")
    parser.add_argument("--top", help="top module, if the netlist holds several")
    parser.add_argument("--platform", help="ASAP7 platform folder (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="release",
                        help="outline to lay out (default release)")
    parser.add_argument("--sram", choices=sorted(SRAM_ROWS), default=SRAM_MASTER,
                        help=f"SRAM master of the row memory (default {SRAM_MASTER})")
    parser.add_argument("--channel", type=float,
                        help="width of each pin channel in um, held in place of the one that the nets give "
                             "(outlines whose channels follow their nets only)")
    args = parser.parse_args()
    master_name = args.sram
    row = SRAM_ROWS[master_name]

    platform = args.platform or os.environ.get("PLATFORM_DIR") or \
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "lef", f"{master_name}.lef")] + args.lef
    masters, tracks = read_lef(lefs)

    top, instances = read_netlist(args.netlist, args.top)

    # cell areas, flops at their scan twin's size
    unknown = sorted({cell for cell, _ in instances if cell not in masters})
    if unknown:
        sys.exit(f"floorplan: no LEF for {', '.join(unknown[:10])}")
    logic_area = 0.0
    flop_area = 0.0
    scan_area = 0.0
    flops = 0
    orphans = []
    srams = []
    for cell, name in instances:
        master = masters[cell]
        if master["class"].startswith("BLOCK"):
            if cell == master_name:
                srams.append(name)
            continue
        area = master["width"] * master["height"]
        found = FLOP.match(cell)
        if found:
            twin = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
            if twin not in masters:
                orphans.append(name)
                scan_area += area
            else:
                scan_area += masters[twin]["width"] * masters[twin]["height"]
            flop_area += area
            flops += 1
        else:
            if OTHER_FLOP.match(cell) and not cell.startswith("SDF"):
                orphans.append(name)
            logic_area += area
    if len(srams) != len(row["orients"]):
        sys.exit(f"floorplan: expected {len(row['orients'])} {master_name} instances, found {len(srams)}")
    cell_area = logic_area + scan_area

    sram = masters[master_name]
    pin_count, pin_pitch = sram_pins(sram, master_name)
    sram_names = sorted(srams)
    rule = OUTLINES[args.outline]["channel"]
    held = None
    if rule == "pins" and args.channel is not None:
        sys.exit(f"floorplan: the {args.outline} outline sizes its channels by pins, and --channel holds none")
    if rule == "pins":
        # every pin of both SRAMs counted as a net of its own
        routed = 2 * pin_count
        nets = None
        need, per_micron, usable = channel_requirement(pin_count, tracks)
        channel = CHANNEL_WIDTH
        if channel < need:
            sys.exit(f"floorplan: channel of {channel} um is below the {need:.2f} um that {routed} pins need")
    else:
        # Facing SRAMs share their write data and address nets, which cross the channel on M4 from pin to pin,
        # so a channel needs a vertical track only for each distinct net that leaves it.
        channel_places = [place for place, after in enumerate(row["after"]) if after == "channel"]
        pairs = [[sram_names[bank] for bank, place in enumerate(row["place_of_bank"]) if place in (west, west + 1)]
                 for west in channel_places]
        nets = channel_nets(args.netlist, sram_names, pairs)
        routed = max(nets)
        need, per_micron, usable = channel_requirement(routed / 2, tracks)
        channel = snap_up(need, CHANNEL_GRID)
        if args.channel is not None:
            if abs(args.channel / CHANNEL_GRID - round(args.channel / CHANNEL_GRID)) > 1e-6:
                sys.exit(f"floorplan: a channel of {args.channel} um is off the {CHANNEL_GRID} um grid")
            held = {"width_um": args.channel, "rule_um": round(channel, 3),
                    "nets_over_rule": max(0, routed - int(args.channel * usable + 1e-6))}
            channel = args.channel

    tap = masters[TAP_MASTER]
    tap_area = tap["width"] * tap["height"]
    plan = solve(args.outline, cell_area, sram, row, tap_area, channel)

    core_width = plan["core_width"]
    core_height = plan["core_height"]
    die = [0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN]
    core = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height]
    keepout = plan["keepout"]

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    macros_path = os.path.join(out, "macros.tcl")
    halos, channels = keepout_regions(plan["banks"], keepout, sram, row)
    bank_places = [plan["banks"][place] for place in row["place_of_bank"]]
    write_macros(macros_path, bank_places, halos, channels, master_name)
    write_make(os.path.join(out, "floorplan.mk"), die, core, keepout, macros_path)

    record = {
        "design": top,
        "netlist": os.path.abspath(args.netlist),
        "utilization_definition": "standard-cell area at the start of placement (scan flops, taps and "
                                  "end cells included) plus the SRAM area, over the core area",
        "outline": args.outline,
        "sram_master": master_name,
        "target_utilization": OUTLINES[args.outline]["target_utilization"],
        "utilization_tolerance": OUTLINES[args.outline]["utilization_tolerance"],
        "aspect": ASPECT,
        "cells": len(instances) - len(srams),
        "flops": flops,
        "flops_without_scan_twin": len(orphans),
        "logic_area_um2": round(logic_area, 3),
        "flop_area_um2": round(flop_area, 3),
        "scan_flop_area_um2": round(scan_area, 3),
        "scan_growth_um2": round(scan_area - flop_area, 3),
        "tap_cells_estimate": plan["taps"],
        "tap_area_um2": round(plan["taps"] * tap_area, 3),
        "cell_area_um2": round(cell_area + plan["taps"] * tap_area, 3),
        "die": [round(value, 3) for value in die],
        "core": [round(value, 3) for value in core],
        "die_width_um": round(die[2], 3),
        "die_height_um": round(die[3], 3),
        "keepout": [round(value, 3) for value in keepout],
        "core_area_um2": round(plan["free"], 3),
        "utilization": round(plan["utilization"], 5),
        "corridor_width_um": round(plan["corridor"], 3),
        "halo_um": [HALO_X, HALO_Y],
        "halos": [[round(value, 3) for value in rect] for rect in halos],
        "channels": [[round(value, 3) for value in rect] for rect in channels],
        "channel": {
            "width_um": round(channel, 3),
            "rule": rule,
            "pins_per_sram": pin_count,
            "routed_nets": nets if nets is not None else [routed, routed],
            "pin_pitch_um": round(pin_pitch, 3),
            "vertical_layers": list(VERTICAL_LAYERS),
            "tracks_per_um": round(per_micron, 2),
            "usable_tracks_per_um": round(usable, 2),
            "minimum_um": round(need, 2),
            **({"held": held} if held else {}),
        },
        "srams": [
            {"bank": index, "instance": name, "x": bank["x"], "y": bank["y"],
             "orient": bank["orient"], "width": sram["width"], "height": sram["height"]}
            for index, (name, bank) in enumerate(zip(sram_names, bank_places))
        ],
    }
    with open(os.path.join(out, "floorplan.json"), "w") as out_file:
        json.dump(record, out_file, indent=2)
        out_file.write("\n")

    print(f"floorplan: {top}, {record['cells']} cells, {flops} flops "
          f"(+{record['scan_growth_um2']:.0f} um2 as scan flops), {plan['taps']} taps estimated")
    print(f"floorplan: cell and SRAM area over core area "
          f"{plan['free']:.0f} um2 = {100 * plan['utilization']:.2f}%")
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um (aspect {die[3] / die[2]:.4f}), "
          f"core {core_width:.3f} x {core_height:.3f} um")
    print(f"floorplan: SRAM row from y {keepout[1]:.3f}, channels {channel:g} um "
          f"(at least {need:.2f} for {routed} {'nets' if nets is not None else 'pins'}), "
          f"corridor {plan['corridor']:.3f} um")
    if held:
        print(f"floorplan: channel held at {held['width_um']:g} um, where the rule gives {held['rule_um']:g} um; "
              f"{held['nets_over_rule']} nets more than its usable tracks")
    for entry in record["srams"]:
        print(f"floorplan: bank {entry['bank']} {entry['instance']} at "
              f"{entry['x']:.3f} {entry['y']:.3f} {entry['orient']}")
    if orphans:
        print(f"floorplan: {len(orphans)} flops have no scan twin, such as {orphans[0]}; "
              "the scan swap will stop on them", file=sys.stderr)


if __name__ == "__main__":
    main()
