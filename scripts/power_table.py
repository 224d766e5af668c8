#!/usr/bin/env python3
"""Power of a sign-off run by cell group, and the clock-gate duty of the registers.

Reads the sign-off's power folder (instances.tsv), its activity annotation and the final netlist that it
timed, and prints reStructuredText tables. The SRAM masters and the power that the limits state for each
come from the level's sign-off configuration. Any file missing, any line not understood, a cell that is
neither a standard cell nor a macro of the configuration, or instance power that does not add up to the
sign-off's own total is an error.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

FLOP_PREFIXES = ("SDF", "DFF")
BUFFER_PREFIXES = ("BUF", "INV", "HB", "CKINV")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_cap", "max_length", "place")
PHYSICAL_PREFIXES = ("TAP", "FILL", "DECAP")
SPARE_PREFIX = "spare_"
SPARE_GROUP = "spare cells"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"power_table: {message}")


def read_level(path):
    macros = []
    stated = {}
    pending = [path]
    while pending:
        name = pending.pop(0)
        try:
            with open(name, "rb") as text:
                config = tomllib.load(text)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"{name}: {error}")
        macros += [entry["name"] for entry in config.get("macro", [])]
        stated.update(config.get("power", {}).get("macro_mw", {}))
        included = config.get("include", [])
        pending += [included] if isinstance(included, str) else included
    if not macros:
        fail(f"{path} names no macro")
    return set(macros), stated


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set \"::so::activity"):
                fail(f"{path}: line not understood: {line}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    cells = {}
    pins = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in ("Y", "GCLK", "Q", "QN", "rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path}: no instances")
    return cells, pins, drivers, loads


def clock_source(net, cells, pins, drivers):
    for _ in range(64):
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        if cells[name].startswith("ICG"):
            return name
        if not cells[name].startswith(BUFFER_PREFIXES):
            fail(f"clock net {net} is driven by {name} ({cells[name]})")
        net = pins[name]["A"]
    fail(f"clock net {net} has no source within 64 buffers")


def hold_loads(net, cells, pins, loads, depth=0):
    found = []
    for name, pin in loads[net]:
        if name.startswith("hold") and depth < 64:
            found += hold_loads(pins[name]["Y"], cells, pins, loads, depth + 1)
        else:
            found.append((name, pin))
    return found


def group_of(name, cell, cells, pins, loads, macros):
    if name.startswith(SPARE_PREFIX):
        return SPARE_GROUP
    if cell in macros:
        return "SRAM macros"
    if not STANDARD_CELL.search(cell):
        fail(f"instance {name} is a {cell}, which is neither a standard cell nor a macro of the configuration")
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(FLOP_PREFIXES):
        return "registers"
    if name.startswith(("clkbuf", "clkload")):
        return "clock buffers"
    if name.startswith("hold"):
        targets = hold_loads(pins[name]["Y"], cells, pins, loads)
        if targets and all(pin == "SI" for _name, pin in targets):
            return "hold buffers, scan hops"
        return "hold buffers, functional"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="the sign-off output folder")
    parser.add_argument("--run", required=True, help="run label for the table caption")
    parser.add_argument("--config", help="the level's sign-off configuration (default signoff/NAME.toml, NAME "
                        "from the sign-off's report)")
    arguments = parser.parse_args()
    folder = arguments.signoff

    try:
        report = json.load(open(f"{folder}/report.json"))
        config = arguments.config or os.path.join("signoff", f"{report['name']}.toml")
        figures = report["checks"]["power"]["figures"]
        total_mw = figures["power_mw"]["value"]
        macro_mw = figures["macro_power_mw"]["value"]
        activity = read_activity(f"{folder}/activity/activity.tcl")
        cells, pins, drivers, loads = read_netlist(f"{folder}/layout/final.v")
        rows = list(csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, json.JSONDecodeError) as error:
        fail(str(error))
    if not rows:
        fail("instances.tsv holds no instance")
    macros, stated_each = read_level(config)

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    groups[SPARE_GROUP] = [0, 0.0, 0.0]
    instance_mw = 0.0
    sram_mw = 0.0
    macro_count = collections.Counter()
    for row in rows:
        name = row["instance"]
        if row["cell"].startswith(PHYSICAL_PREFIXES):
            if float(row["total_w"]) != 0.0:
                fail(f"physical cell {name} draws {row['total_w']} W")
            continue
        if name not in cells:
            fail(f"instance {name} of instances.tsv is not in the netlist")
        try:
            total = float(row["total_w"]) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
        except (KeyError, ValueError):
            fail(f"instances.tsv: line not understood: {row}")
        group = group_of(name, row["cell"], cells, pins, loads, macros)
        instance_mw += total
        if group == "SRAM macros":
            sram_mw += total
            macro_count[row["cell"]] += 1
        entry = groups[group]
        entry[0] += 1
        entry[1] += total
        entry[2] += leakage

    # the sign-off adds each macro's stated power on top of its Liberty
    stated_mw = total_mw - instance_mw
    if stated_mw < -1e-6 or abs(sram_mw + stated_mw - macro_mw) > 1e-3:
        fail(f"instances add up to {instance_mw:.3f} mW, which the total {total_mw:.3f} and the macro "
             f"figure {macro_mw:.3f} do not explain")
    if not macro_count:
        fail(f"instances.tsv holds none of the configuration's macros {sorted(macros)}")
    expected_mw = sum(count * stated_each.get(cell, 0.0) for cell, count in macro_count.items())
    if abs(stated_mw - expected_mw) > 1e-3:
        fail(f"the sign-off adds {stated_mw:.3f} mW for the macros, and {config} states {expected_mw:.3f} mW for "
             + ", ".join(f"{count} {cell}" for cell, count in sorted(macro_count.items())))

    print(f"Power by group, sign-off power check of {arguments.run}, in mW")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - group\n     - cells\n     - total\n     - leakage")
    order = sorted(groups.items(), key=lambda item: -item[1][1])
    for group, (count, total, leakage) in order:
        print(f"   * - {group}\n     - {count:,}\n     - {total:.2f}\n     - {leakage:.3f}")
    print(f"   * - SRAM power stated for the IR analysis\n     - \n     - {stated_mw:.2f}\n     - ")
    print(f"   * - total\n     - \n     - {total_mw:.2f}\n     - {figures['leakage_power_mw']['value']:.3f}")
    print()

    # registers by the duty of their clock
    duty_counts = collections.Counter()
    gated = 0
    free = 0
    weighted = 0.0
    gate_loads = collections.Counter()
    clock_rate = activity.get("clk")
    if not clock_rate:
        fail("the activity has no rate for clk")
    # spare flops have their clock tied low and are left out
    for name, cell in cells.items():
        if not (cell.startswith(FLOP_PREFIXES) or cell in macros) or name.startswith(SPARE_PREFIX):
            continue
        clock_pin = "clk" if cell in macros else "CLK"
        source = clock_source(pins[name][clock_pin], cells, pins, drivers)
        if cell in macros:
            continue
        if source is None:
            free += 1
            continue
        gated += 1
        gate_loads[source] += 1
        duty = activity.get(f"{source}.GCLK")
        if duty is None:
            fail(f"the activity has no rate for {source}.GCLK")
        duty /= clock_rate
        weighted += duty
        duty_counts[min(9, int(duty * 10))] += 1

    print(f"Registers by clock, {arguments.run}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - clock\n     - registers")
    print(f"   * - free clock\n     - {free:,}")
    for bucket in sorted(duty_counts):
        print(f"   * - gated, duty {bucket * 10} to {bucket * 10 + 10}%\n     - {duty_counts[bucket]:,}")
    print()
    print(f"{len(gate_loads)} clock gates drive registers; the registers behind them see "
          f"{100.0 * weighted / max(1, gated):.1f}% of the clock edges on average.")


if __name__ == "__main__":
    main()
