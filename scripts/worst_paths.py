#!/usr/bin/env python3
"""Table of the worst setup paths of a timing report, with the clock arrival at each end.

The flow's final report gives each clock's network delay on one line. Sign-off's reports expand the clock
paths instead, and there the arrival is the time at the register's clock pin, or, for a port, at the
reference pin ahead of the external delay.
"""

import argparse
import re
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
CORNER = re.compile(r"^Corner: (\S+)")
CLOCK_EDGE = re.compile(r"^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)")
NETWORK = re.compile(r"^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock network delay \((propagated|ideal)\)")
SLACK = re.compile(r"^\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)")
PIN = re.compile(r"^\s+(?:[-0-9.]+\s+){2,4}([-0-9.]+) [\^v] (\S+)/(\S+) \(")
EXTERNAL = re.compile(r"^\s+[-0-9.]+\s+[-0-9.]+\s+(?:[\^v] )?input external delay")
CAPTURE_END = re.compile(r"^\s+[-0-9.]+\s+[-0-9.]+\s+(clock uncertainty|library setup time|clock reconvergence)")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def read_paths(path):
    paths = []
    current = None
    with open(path) as lines:
        for line in lines:
            if match := START.match(line):
                current = {"start": match.group(1), "arrivals": []}
            elif current is None:
                continue
            elif match := END.match(line):
                current["end"] = match.group(1)
            elif match := CORNER.match(line):
                current["corner"] = match.group(1)
            elif match := NETWORK.match(line):
                if match.group(3) != "propagated":
                    fail(f"{path}: a path of {current['start']} has an ideal clock")
                current["arrivals"].append(float(match.group(1)))
            elif match := CLOCK_EDGE.match(line):
                current.setdefault("edges", []).append(float(match.group(2)))
                current["pin"] = None
            elif EXTERNAL.match(line) or CAPTURE_END.match(line):
                if current.get("pin") is not None and len(current.get("expanded", [])) < len(current.get("edges", [])):
                    current.setdefault("expanded", []).append(current["pin"] - current["edges"][-1])
                current["pin"] = None
            elif match := PIN.match(line):
                if "pin" in current and len(current.get("expanded", [])) < len(current.get("edges", [])):
                    if len(current["edges"]) == 1 and match.group(2) == current["start"]:
                        current["expanded"] = [float(match.group(1)) - current["edges"][0]]
                    else:
                        current["pin"] = float(match.group(1))
            elif match := SLACK.match(line):
                current["slack"] = float(match.group(1))
                if not current["arrivals"] and len(current.get("expanded", [])) == 2:
                    current["arrivals"] = current["expanded"]
                if len(current["arrivals"]) != 2 or "end" not in current:
                    fail(f"{path}: the path from {current['start']} lacks an endpoint or a clock arrival")
                paths.append(current)
                current = None
    if current is not None:
        fail(f"{path}: the last path from {current['start']} has no slack")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output with the clock network delay lines")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--scale", type=float, default=1.0, help="factor to ps (1000 for a report in ns)")
    arguments = parser.parse_args()

    try:
        paths = read_paths(arguments.report)
    except OSError as error:
        fail(str(error))
    if len(paths) < arguments.count:
        fail(f"{arguments.report} holds {len(paths)} paths, not {arguments.count}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - slack (ps)\n     - launch clock (ps)\n     - capture clock (ps)\n     - startpoint\n     - endpoint")
    for path in sorted(paths, key=lambda path: path["slack"])[:arguments.count]:
        launch, capture = (arrival * arguments.scale for arrival in path["arrivals"])
        slack = path["slack"] * arguments.scale
        print(f"   * - {slack:.1f}\n     - {launch:.1f}\n     - {capture:.1f}\n"
              f"     - ``{path['start']}``\n     - ``{path['end']}``")
    corners = sorted({path["corner"] for path in paths if "corner" in path})
    print()
    if corners:
        print(f"Corner {', '.join(corners)}.", end=" ")
    print("Each clock arrival is the clock network delay at the register's clock pin.")


if __name__ == "__main__":
    main()
