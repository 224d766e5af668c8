#!/usr/bin/env python3
"""Count the spare cells by kind in several DEFs of one layout (placement, clock tree, final), which must agree."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)(?:_\d+)?$")


def count(path):
    kinds = collections.Counter()
    groups = set()
    inside = False
    seen_components = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                seen_components = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"count_spares: {path}: component line not understood: {line.strip()}")
            name = match.group(1).replace("\\", "")
            spare = SPARE.match(name)
            if spare:
                kinds[spare.group(2)] += 1
                groups.add(int(spare.group(1)))
    if not seen_components:
        sys.exit(f"count_spares: {path} has no COMPONENTS section")
    return kinds, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="STAGE=DEF, in flow order")
    args = parser.parse_args()
    table = {}
    for item in args.defs:
        stage, _, path = item.partition("=")
        if not path:
            sys.exit(f"count_spares: give STAGE=DEF, not {item}")
        table[stage] = count(path)
    kinds = sorted(set().union(*(counts for counts, _ in table.values())))
    print("stage".ljust(10) + "groups".rjust(8) + "".join(kind.rjust(7) for kind in kinds) + "total".rjust(8))
    for stage, (counts, groups) in table.items():
        print(stage.ljust(10) + str(len(groups)).rjust(8) + "".join(str(counts[kind]).rjust(7) for kind in kinds)
              + str(sum(counts.values())).rjust(8))
    first = next(iter(table.values()))
    if not first[0]:
        sys.exit("count_spares: FAIL no spare cell in the first DEF")
    changed = [stage for stage, entry in table.items() if entry != first]
    if changed:
        sys.exit(f"count_spares: FAIL the spares differ from the first stage in {', '.join(changed)}")
    print(f"count_spares: pass, {sum(first[0].values())} spares in {len(first[1])} groups at every stage")


if __name__ == "__main__":
    main()
