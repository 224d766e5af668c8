#!/usr/bin/env python3

import argparse
import json
import os
import sys


def fail(message):
    sys.exit("mode_header_design: " + message)


def describe(base, source, cases, data):
    design = json.load(open(base))
    for key in ("files", "spec", "model", "bench"):
        if not design.get(key):
            fail("%s has no %s" % (base, key))

    # sources from the patched copy, in the order of the base
    design["files"] = [os.path.join(source, name) for name in design["files"]]
    design["spec"] = os.path.join(source, design["spec"])
    design["model"] = os.path.join(source, design["model"])
    for name in design["files"] + [design["spec"], design["model"]]:
        if not os.path.isfile(name):
            fail("the patched copy has no %s" % name)

    # the locked bench on its own data, with the cases of the mode header in
    # place of the ones whose expected output they change
    runs = design["bench"]["plusargs"]
    for case in cases:
        base_case = case[len("header_"):]
        if not case.startswith("header_") or "+test=" + base_case not in runs:
            fail("%s replaces no run of %s" % (case, base))
        for suffix in (".stim", ".exp"):
            if not os.path.isfile(os.path.join(data, case + suffix)):
                fail("%s has no %s%s" % (data, case, suffix))
        runs[runs.index("+test=" + base_case)] = "+test=" + case
    if design["bench"]["data"] != [data]:
        fail("%s reads its cases from %s, not %s"
             % (base, design["bench"]["data"], data))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--data", default="tests/cases")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--designs", nargs="+", required=True)
    options = parser.parse_args()

    if os.path.isabs(options.source):
        fail("give --source relative to the project's root")
    listed = None
    for base in options.designs:
        design = describe(base, options.source, options.cases, options.data)
        with open(os.path.join(options.source, os.path.basename(base)), "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")
        if listed is None:
            listed = design["files"]
        elif design["files"] != listed:
            fail("%s lists other RTL files than %s" % (base, options.designs[0]))

    with open(os.path.join(options.source, "rtl_files.txt"), "w") as out:
        out.write("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
