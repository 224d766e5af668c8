#!/usr/bin/env python3
"""Table of the worst setup paths of the final timing report, with the clock arrival at each end."""

import argparse
import re
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
CORNER = re.compile(r"^Corner: (\S+)")
CLOCK_EDGE = re.compile(r"^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)")
NETWORK = re.compile(r"^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock network delay \((propagated|ideal)\)")
SLACK = re.compile(r"^\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)")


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
            elif match := SLACK.match(line):
                current["slack"] = float(match.group(1))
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
        launch, capture = path["arrivals"]
        print(f"   * - {path['slack']:.1f}\n     - {launch:.1f}\n     - {capture:.1f}\n"
              f"     - ``{path['start']}``\n     - ``{path['end']}``")
    corners = sorted({path.get("corner", "unnamed") for path in paths})
    print()
    print(f"Corner {', '.join(corners)}. Each clock arrival is the clock network delay at the register's clock pin.")


if __name__ == "__main__":
    main()
