#!/usr/bin/env python3

import argparse
import re
import sys

CORNERS = ("SS", "FF")
MODES = ("views", "flat")
PATHS = (("into", "setup"), ("into", "hold"), ("out", "setup"), ("out", "hold"))
PREPOSITIONS = {"into": "into", "out": "out of"}


class Findings:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)


def read_lines(path, findings):
    try:
        with open(path) as text:
            lines = [line.split() for line in text if line.strip()]
    except OSError as error:
        findings.fail(f"missing report {path} ({error.strerror})")
        return None
    if not lines or lines[-1] != ["complete"]:
        findings.fail(f"report {path} is cut short")
        return None
    return lines[:-1]


def read_checks(path, findings):
    checks = {"macros": {}, "unconnected": [], "grid": {}, "supply": []}
    lines = read_lines(path, findings)
    if lines is None:
        return checks
    for words in lines:
        if words[0] == "macro":
            name, cell, orient, pins = words[1:5]
            checks["macros"][name] = (cell, orient, int(pins))
        elif words[0] == "macros":
            findings.fail("the top holds no macro")
        elif words[0] == "unconnected":
            checks["unconnected"].append(f"{words[1]}/{words[2]}")
        elif words[0] == "grid":
            checks["grid"][words[1]] = words[2]
        elif words[0] == "supply":
            checks["supply"].append((words[1], words[2], int(words[3]), int(words[4])))
    for pin in checks["unconnected"]:
        findings.fail(f"macro pin {pin} is unconnected")
    for supply in ("VDD", "VSS"):
        state = checks["grid"].get(supply)
        if state != "pass":
            findings.fail(f"power grid check of {supply}: {state or 'not run'}")
    joined = {(name, supply) for name, supply, pins, vias in checks["supply"] if pins and vias}
    for name in checks["macros"]:
        for supply in ("VDD", "VSS"):
            if (name, supply) not in joined:
                findings.fail(f"no via of the top's grid lands on the {supply} pins of {name}")
    return checks


def slack(words):
    return None if words[0] == "none" else float(words[0])


def read_timing(path, macros, findings, test_pins=False):
    timing = {"paths": {}, "test": {}, "inside": {}, "clock": {}, "untimed": {}, "worst": {}}
    lines = read_lines(path, findings)
    if lines is None:
        return None
    seen = set()
    for words in lines:
        kind = words[0]
        if kind == "mode":
            timing["mode"], timing["corner"] = words[1], words[2]
        elif kind in ("into", "out"):
            timing["paths"][(words[1], kind, words[2])] = (slack(words[3:]), words[4])
            seen.add(words[1])
        elif kind == "test":
            timing["test"][(words[1], words[2], words[3])] = (slack(words[4:]), words[5])
        elif kind == "inside":
            timing["inside"][words[1]] = (slack(words[3:]), words[4])
        elif kind == "clock":
            timing["clock"][" ".join(words[1:-1])] = float(words[-1])
        elif kind == "untimed":
            timing["untimed"][words[1]] = (int(words[2]), words[3:])
        elif kind == "worst":
            timing["worst"][words[1]] = (slack(words[2:]), words[3])
    where = f"{timing.get('mode', '?')} {timing.get('corner', '?')}"
    if seen != set(macros):
        findings.fail(f"{where}: timed the macros {sorted(seen)}, the layout holds {sorted(macros)}")
    for (name, direction, check), (value, end) in timing["paths"].items():
        if value is None:
            findings.fail(f"{where}: no {check} path {direction} {name}")
        elif value < 0:
            findings.fail(f"{where}: {check} slack {value:.1f} ps {direction} {name} at {end}")
    for name in macros if test_pins else []:
        for direction, check in PATHS:
            value, end = timing["test"].get((name, direction, check), (None, "-"))
            pins = f"{PREPOSITIONS[direction]} the test pins of {name}"
            if value is None:
                findings.fail(f"{where}: no {check} path {pins}")
            elif value < 0:
                findings.fail(f"{where}: {check} slack {value:.1f} ps {pins} at {end}")
    for name, (value, end) in timing["inside"].items():
        if value is None or value < 0:
            findings.fail(f"{where}: hold inside {name} is {value} ps at {end}")
    for name, (count, pins) in timing["untimed"].items():
        if count:
            findings.fail(f"{where}: {name} has {count} pin{'s' if count > 1 else ''} without timing: {' '.join(pins[:3])}")
    for check in ("setup", "hold"):
        value, end = timing["worst"].get(check, (None, "-"))
        if value is None:
            findings.fail(f"{where}: no worst {check} slack")
        elif value < 0:
            findings.fail(f"{where}: worst {check} slack {value:.1f} ps at {end}")
    return timing


def read_overflow(path, findings):
    try:
        with open(path) as text:
            log = text.read()
    except OSError as error:
        findings.fail(f"missing report {path} ({error.strerror})")
        return None
    table = log.rfind("Final congestion report")
    total = re.search(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log[table:], re.M)
    if table < 0 or not total:
        findings.fail(f"no final congestion table in {path}")
        return None
    overflow = int(total.group(6))
    if overflow:
        findings.fail(f"global route leaves an overflow of {overflow}")
    return overflow, float(total.group(3))


def read_block(path, findings):
    block = {}
    try:
        with open(path) as text:
            for line in text:
                found = re.match(r"(slow|fast)\s+setup WNS\s+(-?[\d.]+) ps.*hold WNS\s+(-?[\d.]+) ps", line)
                if found:
                    block["SS" if found.group(1) == "slow" else "FF"] = (float(found.group(2)), float(found.group(3)))
    except OSError as error:
        findings.fail(f"missing report {path} ({error.strerror})")
        return block
    if not block:
        findings.fail(f"no corner figures in {path}")
    return block


def number(value):
    return "-" if value is None else f"{value:.1f}"


def path_table(macros, runs, table):
    lines = ["macro      path  check  corner   views    flat  flat - views"]
    for name in macros:
        for direction, check in PATHS:
            for corner in CORNERS:
                values = []
                for mode in MODES:
                    run = runs.get(f"{mode}_{corner}")
                    values.append(run[table].get((name, direction, check), (None, ""))[0] if run else None)
                views, flat = values
                difference = None if views is None or flat is None else flat - views
                lines.append(f"{name:<10} {direction:<5} {check:<6} {corner:<6} {number(views):>7} {number(flat):>7}"
                             f"  {number(difference):>12}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="MODE_CORNER=FILE")
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--block-timing", required=True, help="the final timing report of the block alone")
    parser.add_argument("--test-pins", action="store_true", help="the macros have the memory test's pins")
    arguments = parser.parse_args()

    findings = Findings()
    checks = read_checks(arguments.checks, findings)
    macros = sorted(checks["macros"])
    overflow = read_overflow(arguments.route_log, findings)
    block = read_block(arguments.block_timing, findings)
    runs = {}
    for item in arguments.timing:
        key, _, path = item.partition("=")
        runs[key] = read_timing(path, macros, findings, arguments.test_pins)
    for mode in MODES:
        for corner in CORNERS:
            if f"{mode}_{corner}" not in runs:
                findings.fail(f"no {mode} timing at {corner} was given")

    out = []
    out.append("trial top dunoon_mpp_pair, routed, with extracted parasitics")
    out.append("")
    out.append("macro      cell        orient  signal pins  unconnected")
    for name in macros:
        cell, orient, pins = checks["macros"][name]
        lost = sum(1 for pin in checks["unconnected"] if pin.startswith(name + "/"))
        out.append(f"{name:<10} {cell:<11} {orient:<7} {pins:>11}  {lost:>11}")
    out.append("")
    out.append("supply  grid check  vias onto the macros' M9 supply pins")
    for supply in ("VDD", "VSS"):
        vias = ", ".join(f"{name} {count} on {pins} pins"
                         for name, net, pins, count in checks["supply"] if net == supply)
        out.append(f"{supply:<7} {checks['grid'].get(supply, 'not run'):<11} {vias}")
    out.append("")
    if overflow:
        out.append(f"global route: overflow {overflow[0]}, {overflow[1]:.2f}% of the tracks used")
    out.append("")

    out.append("slack of the paths into and out of the macros, ps")
    out += path_table(macros, runs, "paths")
    out.append("")
    if arguments.test_pins:
        out.append("slack of the paths into and out of the macros' test pins, ps")
        out += path_table(macros, runs, "test")
        out.append("")

    out.append("worst slack of the whole top, ps")
    out.append("mode   corner   setup    hold  hold inside the macros")
    for mode in MODES:
        for corner in CORNERS:
            run = runs.get(f"{mode}_{corner}")
            if not run:
                continue
            inside = ", ".join(f"{name} {number(value)}" for name, (value, _) in sorted(run["inside"].items()))
            out.append(f"{mode:<6} {corner:<6} {number(run['worst'].get('setup', (None,))[0]):>7}"
                       f" {number(run['worst'].get('hold', (None,))[0]):>7}  {inside or '-'}")
    for corner in CORNERS:
        if corner in block:
            out.append(f"block  {corner:<6} {block[corner][0]:>7.1f} {block[corner][1]:>7.1f}  the macro alone, its final report")
    out.append("")

    out.append("mean clock arrival, ps")
    for mode in MODES:
        for corner in CORNERS:
            run = runs.get(f"{mode}_{corner}")
            if run:
                arrivals = ", ".join(f"{name} {value:.1f}" for name, value in run["clock"].items())
                out.append(f"{mode:<6} {corner:<6} {arrivals}")
    out.append("")

    for fault in findings.faults:
        out.append(f"trial: FAIL {fault}")
    count = len(findings.faults)
    out.append(f"trial: fail, {count} fault{'s' if count > 1 else ''}" if count else "trial: pass")
    print("\n".join(out))
    return 1 if findings.faults else 0


if __name__ == "__main__":
    sys.exit(main())
