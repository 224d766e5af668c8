#!/usr/bin/env python3
"""Write or check the level's bench, the locked bench with added lines only.

Each block of added lines opens with '@after LINE' or '@before LINE' and closes with '@end'. LINE is a whole
line that the locked bench holds once. The check removes every block beside its anchor and compares the rest
with the locked bench byte for byte."""

import argparse
import json
import re
import sys

FAULT_KINDS = ("stuck0", "stuck1", "norise", "couple", "alias", "upper", "unused")
MBIST_MODES = ("full", "abort", "reset")


class Refused(Exception):
    pass


def read_lines(path):
    try:
        with open(path, "rb") as source:
            data = source.read()
    except OSError as error:
        raise Refused("cannot read %s: %s" % (path, error.strerror))
    if data and not data.endswith(b"\n"):
        raise Refused("%s does not end with a newline" % path)
    # split at newlines alone, so that joining the lines gives the file's bytes back
    return [line + "\n" for line in data.decode("utf-8", "surrogateescape").split("\n")[:-1]]


def read_blocks(path):
    blocks = []
    block = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.rstrip("\n")
        if block is None:
            match = re.match(r"@(after|before) (.+)$", text)
            if match:
                block = {"where": match[1], "anchor": match[2], "lines": [], "at": number}
            elif text.strip():
                raise Refused("%s:%d: a line outside any block" % (path, number))
        elif text == "@end":
            if not block["lines"]:
                raise Refused("%s:%d: an empty block" % (path, block["at"]))
            blocks.append(block)
            block = None
        elif text.startswith("@"):
            raise Refused("%s:%d: '%s' inside the block opened at line %d" % (path, number, text, block["at"]))
        else:
            block["lines"].append(line)
    if block is not None:
        raise Refused("%s:%d: the block has no @end" % (path, block["at"]))
    if not blocks:
        raise Refused("%s holds no block" % path)
    return blocks


def find_anchor(lines, anchor, name):
    places = [index for index, line in enumerate(lines) if line.rstrip("\n") == anchor]
    if len(places) != 1:
        raise Refused("anchor '%s' found %d times in %s, not once" % (anchor.strip(), len(places), name))
    return places[0]


def generate(locked, blocks, locked_name):
    # insertion points in the locked bench; blocks at one point keep their order in the file
    inserts = {}
    for block in blocks:
        index = find_anchor(locked, block["anchor"], locked_name)
        point = index + 1 if block["where"] == "after" else index
        inserts.setdefault(point, []).append(block)
        for line in block["lines"]:
            if any(line.rstrip("\n") == other["anchor"] for other in blocks):
                raise Refused("an added line repeats the anchor '%s'" % line.strip())

    bench = []
    for point in range(len(locked) + 1):
        for block in inserts.get(point, []):
            bench.extend(block["lines"])
        if point < len(locked):
            bench.append(locked[point])
    return bench


def strip_added(bench, blocks, bench_name):
    added = set()
    for block in blocks:
        index = find_anchor(bench, block["anchor"], bench_name)
        size = len(block["lines"])
        first = index + 1 if block["where"] == "after" else index - size
        if first < 0 or bench[first:first + size] != block["lines"]:
            raise Refused("%s: the lines %s anchor '%s' are not the added block"
                          % (bench_name, block["where"], block["anchor"].strip()))
        span = set(range(first, first + size))
        if span & added:
            raise Refused("%s: the blocks at '%s' overlap" % (bench_name, block["anchor"].strip()))
        added |= span
    return [line for index, line in enumerate(bench) if index not in added]


def compare(rest, locked, bench_name, locked_name):
    for number, (ours, theirs) in enumerate(zip(rest, locked), 1):
        if ours != theirs:
            raise Refused("%s less its added lines differs from the locked bench %s at line %d: %r against %r"
                          % (bench_name, locked_name, number, ours.rstrip("\n"), theirs.rstrip("\n")))
    if len(rest) != len(locked):
        raise Refused("%s less its added lines differs from the locked bench %s: %d lines against %d"
                      % (bench_name, locked_name, len(rest), len(locked)))


def check_runs(runs_path, base_path):
    try:
        runs = json.load(open(runs_path))
        base = json.load(open(base_path))["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Refused("cannot read the runs of %s and %s: %s" % (runs_path, base_path, error))
    if not isinstance(runs, list) or not all(isinstance(run, str) for run in runs):
        raise Refused("%s is not a list of plusargs strings" % runs_path)
    if len(runs) != len(base):
        raise Refused("%s has %d runs, %s has %d" % (runs_path, len(runs), base_path, len(base)))

    kinds = set()
    banks = set()
    good = 0
    for run, base_run in zip(runs, base):
        words = run.split()
        if words[:len(base_run.split())] != base_run.split():
            raise Refused("run '%s' does not begin with its case '%s'" % (run, base_run))
        added = words[len(base_run.split()):]
        extra = dict(word[1:].partition("=")[::2] for word in added if word.startswith("+"))
        if set(extra) - {"mbist", "sram_fault"} or len(extra) != len(added):
            raise Refused("run '%s' adds more than +mbist=MODE and +sram_fault=KIND,N" % run)
        if "+test=workload" in base_run.split() and extra:
            raise Refused("the workload run '%s' runs the memory test" % run)
        if not extra:
            continue
        if extra.get("mbist") not in MBIST_MODES:
            raise Refused("run '%s' gives no +mbist= of %s" % (run, ", ".join(MBIST_MODES)))
        if "sram_fault" not in extra:
            good += 1
            continue
        kind, _, bank = extra["sram_fault"].partition(",")
        if kind not in FAULT_KINDS or bank not in ("0", "1"):
            raise Refused("run '%s' plants no known fault in SRAM 0 or 1" % run)
        kinds.add(kind)
        banks.add(bank)
    if good == 0:
        raise Refused("%s has no memory test on good SRAMs" % runs_path)
    if kinds != set(FAULT_KINDS):
        raise Refused("%s plants no %s fault" % (runs_path, ", ".join(sorted(set(FAULT_KINDS) - kinds))))
    if banks != {"0", "1"}:
        raise Refused("%s plants faults in SRAM %s only" % (runs_path, ", ".join(sorted(banks))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("generate", "check"))
    parser.add_argument("--locked", default="tests/bench/dunoon_mpp_tb.sv")
    parser.add_argument("--added", default="tests/mbist_bench/added_lines.txt")
    parser.add_argument("--bench", required=True, help="generated bench, written or checked")
    parser.add_argument("--runs", help="run list to check against the base's runs")
    parser.add_argument("--base", help="design description whose bench runs the run list extends")
    options = parser.parse_args()

    try:
        locked = read_lines(options.locked)
        blocks = read_blocks(options.added)
        if options.action == "generate":
            with open(options.bench, "w", encoding="utf-8", errors="surrogateescape", newline="") as out:
                out.write("".join(generate(locked, blocks, options.locked)))
            print("wide_mbist_bench: %s written, %d lines added at %d anchors"
                  % (options.bench, sum(len(block["lines"]) for block in blocks), len(blocks)))
            return

        bench = read_lines(options.bench)
        compare(strip_added(bench, blocks, options.bench), locked, options.bench, options.locked)
        if bench != generate(locked, blocks, options.locked):
            raise Refused("%s is not what %s and %s generate" % (options.bench, options.locked, options.added))
        print("wide_mbist_bench: %s is %s with %d added lines at %d anchors"
              % (options.bench, options.locked, sum(len(block["lines"]) for block in blocks), len(blocks)))
        if options.runs or options.base:
            if not (options.runs and options.base):
                raise Refused("give --runs and --base together")
            check_runs(options.runs, options.base)
            print("wide_mbist_bench: %s extends the runs of %s" % (options.runs, options.base))
    except Refused as refusal:
        sys.exit("wide_mbist_bench: %s" % refusal)


if __name__ == "__main__":
    main()
