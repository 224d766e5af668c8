#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

CLASSES = ("detected", "shift", "sram_only", "redundant", "pattern_found", "not_classified")
HOLES = ("sram_only", "redundant", "pattern_found", "not_classified")
SHIFT_REASONS = {
    "scan input": "scan inputs (SI) of the chain flops",
    "scan output (QN)": "QN of the chain flops, which drive the next SI or scan_out",
    "scan path buffer": "buffers between scan_in, the flops and scan_out",
    "scan enable": "SE stuck at 0 on a flop or a clock gate",
    "scan-enable tree": "scan_en tree faults that hold an SE pin at 0",
    "clock pin": "CLK of the flops, CLK and GCLK of the clock gates",
    "clock tree": "clock tree buffers",
}


def fail(message):
    print(f"fault_grade: {message}", file=sys.stderr)
    sys.exit(1)


def read_faults(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["cell", "instance", "pin", "stuck", "class"]:
            fail(f"{path} is not a fault list of the simulator")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


# cost_unit.code[3]$_DFF_P_ is in group cost_unit.code, md_rgb_cost[4] in md_rgb_cost
def register_group(point):
    group = re.sub(r"\$_[A-Z0-9_]*_$", "", point)
    return re.sub(r"\[\d+\]$", "", group)


def module_of(group, outputs):
    if group in outputs:
        return "(output ports)"
    return group.rsplit(".", 1)[0] if "." in group else group


# cells of the DEF that the Verilog netlist does not hold, by master
def count_def_cells(path, netlist_cells):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found and found.group(1).replace("\\", "") not in netlist_cells:
                    counts[found.group(2)] += 1
    return counts


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z_][\w]*\s+\\?(\S+)\s*\(", re.M)
    with open(path) as handle:
        for found in pattern.finditer(handle.read()):
            names.add(found.group(1))
    return names


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def grade(args):
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    paths = {name: os.path.join(args.out, name) for name in
             ("faults.tsv", "result.json", "found_patterns.json", "useful_patterns.json", "fault_sim.log",
              "fault_grade.rpt", "fault_grade.json")}
    for path in paths.values():
        if os.path.exists(path):
            os.remove(path)

    command = [args.simulator, "--netlist", args.netlist, "--liberty", args.liberty, "--patterns", args.patterns,
               "--check-expected", "--random", str(args.random), "--seed", str(args.seed),
               "--threads", str(args.threads), "--work", work, "--level", args.level, "--verify", str(args.verify),
               "--solver", f"{args.solver} -T:{args.solver_timeout}", "--sat-budget", str(args.solver_budget),
               "--faults", paths["faults.tsv"], "--result", paths["result.json"],
               "--found", paths["found_patterns.json"], "--useful", paths["useful_patterns.json"]]
    for name in args.rare_low:
        command += ["--rare-low", name]
    for constant in args.constant:
        command += ["--constant", constant]
    start = time.time()
    with open(paths["fault_sim.log"], "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.call(command, stderr=log, stdout=log)
    seconds = time.time() - start
    with open(paths["fault_sim.log"]) as log:
        lines = log.read().splitlines()
    if status not in (0, 3) or not os.path.exists(paths["result.json"]):
        print("\n".join(lines[-10:]))
        fail(f"the simulator failed (exit {status}), see {paths['fault_sim.log']}")

    with open(paths["result.json"]) as handle:
        result = json.load(handle)
    faults = read_faults(paths["faults.tsv"])
    with open(args.patterns) as handle:
        patterns = json.load(handle)
    outputs = set(re.sub(r"\[\d+\]$", "", name) for name in patterns["outputs"])

    classes = collections.Counter(fault["class"] for fault in faults)
    unknown = set(classes) - set(CLASSES)
    if unknown:
        fail(f"unknown fault classes {sorted(unknown)}")
    total = len(faults)
    if total != result["faults"]:
        fail(f"{total} faults listed, the result counts {result['faults']}")
    shift_reasons = collections.Counter(fault["reason"] for fault in faults if fault["class"] == "shift")
    redundant_reasons = collections.Counter(fault["reason"] for fault in faults if fault["class"] == "redundant")
    open_reasons = collections.Counter(fault["reason"] for fault in faults if fault["class"] == "not_classified")
    shared_pins = shared_input_pins(args.netlist)
    shared = sum(1 for fault in faults
                 if fault["class"] == "redundant" and (fault["instance"], fault["pin"]) in shared_pins)

    given = result["scan_test_patterns"]
    detected_given = result["detected_after_scan_test"]
    detected = classes["detected"]
    shift = classes["shift"]
    coverage_given = (detected_given + shift) / total
    coverage_all = (detected + shift) / total
    testable = total - classes["redundant"]
    agreement = result["agreement"] or {}
    agree = (agreement.get("mismatches", 1) == 0 and agreement.get("flops observed differently", 1) == 0
             and agreement.get("outputs observed differently", 1) == 0 and agreement.get("bits compared", 0) > 0)
    consistent = result["solver"]["inconsistent"] == 0
    verify = result["verify"]
    whole = verify["differ"] == 0 and verify["faults"] > 0

    # test holes: every fault these patterns leave undetected, by the register group nearest to it
    groups = collections.defaultdict(collections.Counter)
    modules = collections.defaultdict(collections.Counter)
    for fault in faults:
        if fault["class"] not in HOLES:
            continue
        group = register_group(fault["point"]) if fault["point"] != "-" else "(no observation point)"
        groups[group][fault["class"]] += 1
        modules[module_of(group, outputs)][fault["class"]] += 1

    physical = collections.Counter()
    if args.def_file:
        physical = count_def_cells(args.def_file, netlist_instances(args.netlist))

    report = []
    add = report.append
    add(f"fault grading of {patterns.get('design', '?')}, level {args.level}")
    add(f"netlist: {args.netlist}")
    add(f"patterns: {args.patterns} ({given} of the scan test, seed {patterns.get('seed', '?')}), then "
        f"{result['random_patterns']} random (seed {result['seed']}"
        + (f", {', '.join(args.rare_low)} at 0 in one pattern of eight" if args.rare_low else "") + ")")
    add(f"random patterns that detect a fault first: {result['useful_patterns']}, in useful_patterns.json for the "
        "scan test")
    add("capture model: scan_en 0, scan_in at 0, inputs from the pattern, one clock edge; each chain flop takes D "
        "(SI where SE is 1) when the latched ENA | SE of every clock gate on its clock path is 1, else holds")
    if args.constant:
        add(f"held inputs: {' '.join(args.constant)} in every pattern and in the solver's queries; the cones are "
            "traced with them, so a path ends at a gate input that cannot change the gate's output while they hold; "
            "a fault that overrides a held value is not seen at the points that SRAM read data then reaches")
    add(f"fault model: stuck-at 0 and 1 on every pin of every logic cell, functions from the Liberty files, "
        f"uncollapsed; {result['collapsed']['classes']} classes of equivalent faults")
    add("observation: a captured flop or an output whose cone (D, SI, SE and the clock gates' enables, within the "
        "cycle) holds an SRAM read data pin is left out, as in the scan test; a fault that reaches only left-out "
        "points or SRAM pins is SRAM-only")
    add("shift credit, from the netlist: each chain is traced from every SI back through buffers and inverters to "
        "the previous flop's QN or to scan_in, and from scan_out back to the last flop; the scan-enable tree is "
        "every buffer and inverter reached from scan_en through buffers and inverters, and a fault in it is credited "
        "where it holds an SE pin at 0; the clock network runs from clk through buffers, inverters and clock gates")
    add("")
    add("cells")
    for role, count in sorted(result["cells"].items()):
        add(f"  {role:<40} {count:>8}")
    add("left out of the fault list")
    for kind, count in sorted(result["left_out"].items()):
        add(f"  {kind:<60} {count:>6}")
    if args.def_file:
        add(f"  {'cells of the DEF without logic (fill, tap, decap)':<60} {sum(physical.values()):>6}")
        for master, count in sorted(physical.items()):
            add(f"    {master:<58} {count:>6}")
    else:
        add("  cells without logic (fill, tap, decap): not in the Verilog netlist, the DEF was not read")
    add(f"  {'open pins of logic cells':<60} {result['structure']['open pins of logic cells']:>6}")
    add("structure")
    for key in ("flops observed", "flops left out (SRAM read data in their cone)", "outputs observed",
                "outputs left out (SRAM read data in their cone)", "clock gates", "clock gates in series, most",
                "scan path buffers between flops", "scan port buffers", "scan-enable tree buffers and inverters",
                "scan-enable pins", "model gates", "model levels"):
        add(f"  {key:<60} {result['structure'][key]:>6}")
    if args.constant:
        for key in ("flops left out with no constant held", "outputs left out with no constant held",
                    "nets held by the constants", "faults that override a held value",
                    "of them opening a kept point to SRAM read data"):
            add(f"  {key:<60} {result['structure'][key]:>6}")
    add("")
    add("agreement with the scan test's expected values (good machine, every pattern): "
        f"{agreement.get('bits compared', 0)} bits, {agreement.get('mismatches', '?')} mismatches, "
        f"{agreement.get('flops observed differently', '?')} flops and "
        f"{agreement.get('outputs observed differently', '?')} outputs observed differently")
    for line in agreement.get("first", []):
        add(f"  {line}")
    add(f"event-driven fault simulation against a whole faulty machine, first 64 patterns: {verify['faults']} "
        f"sampled faults, {verify['differ']} differ")
    add("")
    rows = [
        ("faults", total, ""),
        ("detected by capture", detected, f"{detected_given} by the scan test's {given} patterns"),
        ("credited to the shift", shift, ""),
    ]
    rows += [(f"  {SHIFT_REASONS.get(reason, reason)}", count, "") for reason, count in sorted(shift_reasons.items())]
    rows += [
        ("SRAM-only", classes["sram_only"], "reach only left-out points or SRAM pins"),
        ("redundant (proved)", classes["redundant"], ""),
    ]
    rows += [(f"  {reason}", count, "") for reason, count in sorted(redundant_reasons.items())]
    if shared:
        rows.append(("  of them on an input that shares its net with another input of the cell", shared, ""))
    rows += [
        ("detectable, pattern found", classes["pattern_found"],
         f"{result['found_patterns']} patterns in found_patterns.json"),
        ("undetected, not classified", classes["not_classified"], ""),
    ]
    rows += [(f"  {reason}", count, "") for reason, count in sorted(open_reasons.items())]
    for name, count, note in rows:
        add(f"{name:<72} {count:>8}  {percent(count, total) if not name.startswith('  ') and name != 'faults' else '':>7}"
            + (f"  {note}" if note else ""))
    add("")
    add(f"coverage estimate after the scan test's {given} patterns: {100 * coverage_given:.2f}%")
    add(f"coverage estimate after all {given + result['random_patterns']} patterns: {100 * coverage_all:.2f}% "
        f"({percent(detected + shift, testable)} of the faults not proved redundant)")
    add(f"coverage estimate with the found patterns added: {percent(detected + shift + classes['pattern_found'], total)}")
    add(f"collapsed: {result['collapsed']['covered']} of {result['collapsed']['classes']} classes covered "
        f"({percent(result['collapsed']['covered'], result['collapsed']['classes'])})")
    solver = result["solver"]
    add(f"solver: {solver['command']}, {solver['queries']} queries ({solver['unsatisfiable']} unsatisfiable, "
        f"{solver['satisfiable']} satisfiable, {solver['unknown']} without an answer), {solver['not_tried']} faults "
        f"not tried, largest query {solver['largest_clauses']} clauses, budget {solver['budget_s']} s, "
        f"{solver['inconsistent']} answers against the simulation")
    times = result["seconds"]
    add(f"run time: {seconds:.0f} s with {result['threads']} threads (reading {times['read']} s, scan test's "
        f"patterns {times['scan_test']} s, random patterns {times['random']} s, solver {times['solver']} s)")
    add("")
    add("largest groups of undetected faults by module (SRAM-only, redundant, pattern found, not classified)")
    for name, counts in sorted(modules.items(), key=lambda item: (-sum(item[1].values()), item[0]))[:args.groups]:
        add(f"  {name:<56} {sum(counts.values()):>6}  " + " ".join(f"{key} {counts[key]}" for key in HOLES if counts[key]))
    add("largest groups of undetected faults by register group (nearest observation point)")
    for name, counts in sorted(groups.items(), key=lambda item: (-sum(item[1].values()), item[0]))[:args.groups]:
        add(f"  {name:<56} {sum(counts.values()):>6}  " + " ".join(f"{key} {counts[key]}" for key in HOLES if counts[key]))
    add("")
    verdict = agree and consistent and whole and status == 0
    if not whole:
        add("the event-driven fault simulation disagrees with the whole faulty machine")
    if not agree:
        add("the simulator's good machine disagrees with the scan test's expected values")
    if not consistent:
        add("solver answers disagree with the simulation")
    add("FAULT GRADE DONE" if verdict else "FAULT GRADE FAIL")

    with open(paths["fault_grade.rpt"], "w") as handle:
        handle.write("\n".join(report) + "\n")
    summary = {
        "design": patterns.get("design"), "level": args.level, "netlist": args.netlist, "patterns": args.patterns,
        "scan_test_patterns": given, "random_patterns": result["random_patterns"],
        "useful_patterns": result["useful_patterns"], "seed": result["seed"],
        "faults": total, "left_out": result["left_out"],
        "physical_cells": sum(physical.values()) if args.def_file else None,
        "detected": detected, "detected_by_scan_test": detected_given, "shift": shift,
        "sram_only": classes["sram_only"], "redundant": classes["redundant"],
        "pattern_found": classes["pattern_found"], "found_patterns": result["found_patterns"],
        "not_classified": classes["not_classified"],
        "coverage_after_scan_test": round(coverage_given, 5), "coverage_after_all": round(coverage_all, 5),
        "collapsed_classes": result["collapsed"]["classes"], "collapsed_covered": result["collapsed"]["covered"],
        "agreement": agreement, "whole_machine_check": verify, "seconds": round(seconds, 1),
        "threads": result["threads"],
        "verdict": "done" if verdict else "fail",
    }
    if args.constant:
        summary["constants"] = args.constant
        summary["structure"] = result["structure"]
    with open(paths["fault_grade.json"], "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print("\n".join(report))
    return 0 if verdict else 1


# pins that share their net with another pin of the same cell
def shared_input_pins(path):
    text = open(path).read()
    shared = set()
    for found in re.finditer(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = re.findall(r"\.(\w+)\(\s*([^(){},\s]+)\s*\)", found.group(2))
        nets = collections.Counter(net for _pin, net in pins)
        for pin, net in pins:
            if nets[net] > 1:
                shared.add((found.group(1), pin))
    return shared


# the simulator's classes against the hand count, fault by fault
def compare(args):
    expected = {}
    with open(args.expected) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{args.expected}:{number}: expected instance, pin, stuck and class")
            key = tuple(fields[:3])
            if key in expected:
                fail(f"{args.expected}:{number}: {' '.join(key)} listed twice")
            expected[key] = fields[3]
    seen = {(fault["instance"], fault["pin"], fault["stuck"]): fault["class"] for fault in read_faults(args.faults)}
    problems = []
    for key in sorted(set(expected) | set(seen)):
        if key not in seen:
            problems.append(f"{' '.join(key)}: in the hand count, not in the simulator's list")
        elif key not in expected:
            problems.append(f"{' '.join(key)}: in the simulator's list, not in the hand count")
        elif expected[key] != seen[key]:
            problems.append(f"{' '.join(key)}: hand count {expected[key]}, simulator {seen[key]}")
    counts = collections.Counter(seen.values())
    print(f"compare: {len(seen)} faults, " + ", ".join(f"{key} {counts[key]}" for key in CLASSES if counts[key]))
    for problem in problems[:20]:
        print(f"compare: {problem}")
    if problems:
        print(f"compare: FAIL, {len(problems)} faults differ from {args.expected}")
        return 1
    print(f"compare: pass, every fault as in {args.expected}")
    return 0


# a netlist copy with one stuck pin: an input tied to a constant, or an output opened and its net driven
def inject(args):
    print(f"inject: {write_faulty(args.netlist, *args.fault, args.output, args.o)}")
    return 0


def write_faulty(netlist, instance, pin, value, output, path):
    text = open(netlist).read()
    constant = f"1'b{int(value)}"
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    start = re.compile(r"^\s*[A-Za-z_]\w*\s+" + re.escape(escaped) + r"\s*\(", re.M)
    found = list(start.finditer(text))
    if len(found) != 1:
        fail(f"{instance} appears {len(found)} times in {netlist}")
    end = text.index(");", found[0].end())
    body = text[found[0].end():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\(\s*([^(){}]*?)\s*\)")
    hits = list(connection.finditer(body))
    if len(hits) != 1 or not hits[0].group(1):
        fail(f"pin {pin} of {instance} is not connected once")
    net = hits[0].group(1)
    if output:
        body = body[:hits[0].start()] + f".{pin}()" + body[hits[0].end():]
        text = text[:found[0].end()] + body + text[end:]
        close = text.rindex("endmodule")
        text = text[:close] + f" assign {net} = {constant};\n" + text[close:]
        edit = f"{instance}/{pin} opened, {net} driven by {constant}"
    else:
        body = body[:hits[0].start()] + f".{pin}({constant})" + body[hits[0].end():]
        text = text[:found[0].end()] + body + text[end:]
        edit = f"{instance}/{pin} tied to {constant} (was {net})"
    with open(path, "w") as handle:
        handle.write(text)
    return edit


# faults for the agreement with the scan test, the first of each kind in list order so that the choice repeats
def select(args):
    faults = read_faults(args.faults)
    with open(args.patterns) as handle:
        patterns = json.load(handle)
    given = len(patterns["patterns"])
    held = bool(patterns.get("constants"))
    chosen = []

    # A level whose held inputs observe every SRAM pin may have no SRAM-only fault, and only such a level has
    # faults cut off by a held input.
    def take(label, expect, test, optional=False):
        used = set(item[2]["instance"] for item in chosen)
        for fault in faults:
            if test(fault) and fault["instance"] not in used:
                chosen.append((label, expect, fault))
                return
        if not optional:
            fail(f"no fault for {label}")
        print(f"select: no fault for {label}, none taken")

    def by_scan_test(fault):
        return fault["class"] == "detected" and 0 <= int(fault["pattern"]) < given

    def logic(fault):
        return not fault["cell"].startswith(("SDFH", "ICG"))

    take("detected, input pin", "fail", lambda f: by_scan_test(f) and logic(f) and f["pin"] not in ("Y", "CON", "SN"))
    take("detected, output pin", "fail", lambda f: by_scan_test(f) and logic(f) and f["pin"] in ("Y", "CON", "SN"))
    take("detected, clock gate enable", "fail", lambda f: by_scan_test(f) and f["cell"].startswith("ICG"))
    take("undetected, redundant", "pass", lambda f: f["class"] == "redundant" and f["reason"] == "proved" and logic(f))
    take("undetected, SRAM-only", "pass", lambda f: f["class"] == "sram_only" and logic(f), optional=held)
    if held:
        take("undetected, redundant, cut off by a held input", "pass",
             lambda f: f["class"] == "redundant" and f["reason"] == "cut off by a held input" and logic(f),
             optional=True)
    take("undetected by the scan test's patterns, pattern found", "pass",
         lambda f: f["class"] == "pattern_found" and logic(f))
    take("shift, SE stuck at 0 on a flop", "fail",
         lambda f: f["class"] == "shift" and f["cell"].startswith("SDFH") and f["pin"] == "SE")
    take("shift, SE stuck at 0 on a clock gate", "fail",
         lambda f: f["class"] == "shift" and f["cell"].startswith("ICG") and f["pin"] == "SE")
    take("shift, scan path buffer output", "fail",
         lambda f: f["class"] == "shift" and f["reason"] == "scan path buffer" and f["pin"] == "Y")
    found = next(item[2] for item in chosen if item[2]["class"] == "pattern_found")
    chosen.append(("the same fault under the found patterns", "fail", found))
    with open(args.o, "w") as handle:
        for number, (label, expect, fault) in enumerate(chosen, 1):
            output = fault["pin"] in ("Y", "CON", "SN", "QN", "GCLK")
            patterns = "found" if label.startswith("the same fault") else "scan"
            handle.write("\t".join([str(number), fault["instance"], fault["pin"], fault["stuck"],
                                    "output" if output else "input", expect, patterns, label]) + "\n")
    print(open(args.o).read(), end="")
    return 0


# each fault in a copy of the netlist through the scan test, whose verdict must match the grading
def agree(args):
    lines = [line.rstrip("\n").split("\t") for line in open(args.list) if line.strip()]
    problems = 0
    report = [f"agreement of the fault grading with the scan test on {args.netlist}",
              f"scan test: make {args.target} {' '.join(args.set)}"]
    for number, instance, pin, stuck, kind, expect, which, label in lines:
        folder = os.path.join(args.runs, number)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "netlist.v")
        edit = write_faulty(args.netlist, instance, pin, stuck, kind == "output", copy)
        print(f"agree: {number} {label}: {edit}", flush=True)
        # The run reads a copy of the patterns: the file itself may be a target of the level's make file (the
        # views' patterns of a grade are), which the run would then try to make again.
        patterns = os.path.join(folder, "given_patterns.json")
        shutil.copyfile(args.patterns if which == "scan" else args.found_patterns, patterns)
        command = ["make", "--no-print-directory", args.target, f"CHECKS_DIR={folder}", f"CHECKED_NETLIST={copy}",
                   f"SCAN_TEST_GIVEN={patterns}"] + args.set
        start = time.time()
        # a run that hangs is stopped with its own process group and counts as no verdict
        with open(os.path.join(folder, "run.log"), "w") as log:
            run = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = run.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(run.pid, signal.SIGTERM)
                run.wait()
                status = None

        # the simulator's own good machine on the faulty copy predicts the mismatches of a capture fault
        predicted = "-"
        if args.simulator and which == "scan" and not label.startswith("shift"):
            held = [word for constant in args.constant for word in ("--constant", constant)]
            run = subprocess.run([args.simulator, "--netlist", copy, "--liberty", args.liberty, "--patterns",
                                  args.patterns, "--check-expected", "--threads", "1"] + held,
                                 stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
            found = re.search(r"expected values \d+ bits, (\d+) mismatches", run.stderr)
            predicted = found.group(1) if found else "?"
        os.remove(copy)
        scan_report = os.path.join(folder, "scan-test", "scan_test.rpt")
        text = open(scan_report).read() if os.path.exists(scan_report) else ""
        last = text.strip().splitlines()[-1] if text.strip() else "(no report)"
        mismatches = re.search(r"^mismatches: (\d+)", text, re.M)
        mismatches = mismatches.group(1) if mismatches else "?"
        links = re.search(r"^scan DEF links not in the netlist: (\d+)", text, re.M)
        links = links.group(1) if links else "?"
        seen = "timeout" if status is None else "fail" if status != 0 else "pass"
        if predicted not in ("-", mismatches if expect == "fail" else "0"):
            ok = False
        elif expect == "pass":
            ok = seen == "pass" and last == "SCAN TEST PASS"
        elif label.startswith("shift"):
            ok = seen == "fail" and last == "SCAN TEST FAIL" and (mismatches not in ("?", "0") or links not in ("?", "0"))
        else:
            ok = seen == "fail" and last == "SCAN TEST FAIL" and mismatches not in ("?", "0")
        problems += not ok
        report.append(f"{number} {label}: {edit}; {which} patterns; expected {expect}, scan test {seen} in "
                      f"{time.time() - start:.0f} s "
                      f"({last}, mismatches {mismatches}, predicted {predicted}, scan DEF links not in the "
                      f"netlist {links})"
                      + ("" if ok else "  <-- differs"))
        print(f"agree: {report[-1]}", flush=True)
    report.append(f"AGREEMENT {'PASS' if not problems else 'FAIL'}: {len(lines) - problems} of {len(lines)} "
                  f"faults as graded")
    with open(args.o, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(report[-1])
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="stuck-at fault grading with the fault simulator of scripts/fault_sim")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("grade", help="grade a netlist and write the report and summary")
    step.add_argument("--simulator", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    step.add_argument("--patterns", required=True, help="the scan test's patterns.json")
    step.add_argument("--def", dest="def_file", help="final DEF, for the cells that hold no logic")
    step.add_argument("--level", required=True)
    step.add_argument("--random", type=int, default=65536)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--rare-low", action="append", default=[], help="input held at 0 in one pattern of eight")
    step.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                      help="input held at the value in every pattern")
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--solver", default="z3 -dimacs")
    step.add_argument("--solver-timeout", type=int, default=10)
    step.add_argument("--solver-budget", type=int, default=1800)
    step.add_argument("--groups", type=int, default=15)
    step.add_argument("--verify", type=int, default=2000, help="faults sampled for the whole faulty machine")
    step.add_argument("--out", required=True)
    step.set_defaults(run=grade)

    step = commands.add_parser("compare", help="the simulator's fault list against a hand count")
    step.add_argument("--faults", required=True)
    step.add_argument("--expected", required=True)
    step.set_defaults(run=compare)

    step = commands.add_parser("inject", help="a netlist copy with one stuck pin")
    step.add_argument("--netlist", required=True)
    step.add_argument("--fault", nargs=3, required=True, metavar=("INSTANCE", "PIN", "VALUE"))
    step.add_argument("--output", action="store_true", help="the pin is an output: open it, drive its net")
    step.add_argument("-o", required=True)
    step.set_defaults(run=inject)

    step = commands.add_parser("select", help="faults for the agreement with the scan test")
    step.add_argument("--faults", required=True)
    step.add_argument("--patterns", required=True, help="the scan test's patterns.json that was graded")
    step.add_argument("-o", required=True)
    step.set_defaults(run=select)

    step = commands.add_parser("agree", help="each selected fault in a netlist copy through the scan test")
    step.add_argument("--list", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--runs", required=True)
    step.add_argument("--target", default="check-scan-test")
    step.add_argument("--timeout", type=int, default=1800, help="seconds for each scan test run")
    step.add_argument("--simulator", help="fault simulator, to predict the mismatches of each capture fault")
    step.add_argument("--liberty", default="", help="Liberty files for the simulator, separated by spaces")
    step.add_argument("--patterns", required=True, help="the graded patterns.json")
    step.add_argument("--found-patterns", required=True, help="the patterns the solver found")
    step.add_argument("--set", action="append", default=[], metavar="VARIABLE=VALUE",
                      help="make variable for the scan test's run")
    step.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                      help="input held at the value in every pattern, for the simulator")
    step.add_argument("-o", required=True)
    step.set_defaults(run=agree)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
