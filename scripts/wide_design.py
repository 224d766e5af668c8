#!/usr/bin/env python3
"""Design description of the wide-word derivative: the description of release 1.4's patched copy with the wide
row memory in place of the four-bank one and the wide SRAM as its macro. Its bench runs are the copy's."""

import argparse
import json
import os
import sys


def fail(message):
    sys.exit("wide_design: " + message)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="design description of the patched copy")
    parser.add_argument("--replace", required=True, metavar="OLD=NEW", help="RTL file and the file in its place")
    parser.add_argument("--macro", required=True, help="SRAM master in place of the base's")
    parser.add_argument("--config", required=True, help="flow configuration of the derivative")
    parser.add_argument("-o", "--out", required=True, help="design description to write")
    options = parser.parse_args()

    design = json.load(open(options.base))
    old, _, new = options.replace.partition("=")
    if not new or not os.path.isfile(new):
        fail("no file %s to put in place of %s" % (new, old))
    if design["files"].count(old) != 1:
        fail("%s lists %s %d times, not once" % (options.base, old, design["files"].count(old)))
    design["files"][design["files"].index(old)] = new
    if len(design.get("macros") or []) != 1:
        fail("%s names %s as its macros, not one master" % (options.base, design.get("macros")))
    design["macros"] = [options.macro]
    if not os.path.isfile(options.config):
        fail("no flow configuration %s" % options.config)
    design["flow"]["config"] = options.config
    for name in design["files"] + [design["spec"], design["model"]]:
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
