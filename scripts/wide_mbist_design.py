#!/usr/bin/env python3
"""Design description of the wide-word derivative with the memory test: the wide-word derivative's
description with the assembled sources in place of the patched copy's, the memory test's controller added,
the level's own bench (generated from the locked one) and its runs, and the SRAM model with planted faults."""

import argparse
import json
import os
import sys


def fail(message):
    sys.exit("wide_mbist_design: " + message)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="design description of the wide-word derivative")
    parser.add_argument("--source", required=True, help="folder of the assembled sources")
    parser.add_argument("--copy", required=True, help="folder of release 1.4's patched copy")
    parser.add_argument("--add", nargs="+", default=[], help="sources of the test logic, as named in --source")
    parser.add_argument("--bench", required=True, help="the level's generated bench")
    parser.add_argument("--runs", required=True, help="JSON list of the bench's plusargs")
    parser.add_argument("--config", required=True, help="flow configuration of the level")
    parser.add_argument("--sdc", required=True, nargs="+", help="functional constraints of the level")
    parser.add_argument("-o", "--out", required=True, help="design description to write")
    options = parser.parse_args()

    design = json.load(open(options.base))

    # every source from the assembled folder, the wide row memory's place kept
    files = []
    for name in design["files"]:
        if name.startswith(options.copy + "/"):
            relative = name[len(options.copy) + 1:]
        elif name.startswith("rtl_wide/"):
            relative = "rtl/" + name[len("rtl_wide/"):]
        else:
            fail("%s lists %s, from neither the copy nor the wide row memory" % (options.base, name))
        files.append(os.path.join(options.source, relative))
    for name in options.add:
        path = os.path.join(options.source, name)
        if path in files:
            fail("%s is listed twice" % path)
        files.append(path)
    design["files"] = files

    runs = json.load(open(options.runs))
    if not isinstance(runs, list) or not runs or not all(isinstance(run, str) for run in runs):
        fail("%s holds no list of plusargs" % options.runs)
    if len(runs) > 12:
        fail("%s lists %d runs, more than twelve" % (options.runs, len(runs)))
    design["bench"]["files"] = [options.bench]
    design["bench"]["plusargs"] = runs

    if not os.path.isfile(options.config):
        fail("no flow configuration %s" % options.config)
    design["flow"]["config"] = options.config
    design["flow"]["sdc"] = options.sdc
    for name in design["files"] + design["flow"]["sdc"] + [design["spec"], design["model"]]:
        if not os.path.isfile(name):
            fail("no %s" % name)

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    with open(os.path.join(os.path.dirname(options.out) or ".", "rtl_files.txt"), "w") as out:
        out.write("\n".join(design["files"]) + "\n")


if __name__ == "__main__":
    main()
