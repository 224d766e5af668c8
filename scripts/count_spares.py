#!/usr/bin/env python3
"""Count the spare cells by kind in several DEFs of one layout (placement, clock tree, final), which must agree.

With --base the DEFs are those of a metal-only change on that base. Each must then hold the base's spares less the
spare flops that the patch's new lines rename, because a move only exchanges two names."""

import argparse
import collections
import re
import sys

from check_spares import read_patch

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)(?:_\d+)?$")


def count(path, names=None):
    kinds = collections.Counter()
    groups = set()
    inside = False
    seen_components = False
    try:
        lines = open(path)
    except OSError as error:
        sys.exit(f"count_spares: {error}")
    with lines:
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
                if names is not None:
                    names.add(name)
    if not seen_components:
        sys.exit(f"count_spares: {path} has no COMPONENTS section")
    return kinds, groups


def row(stage, counts, groups, kinds):
    return (stage.ljust(10) + str(len(groups)).rjust(8) + "".join(str(counts[kind]).rjust(7) for kind in kinds)
            + str(sum(counts.values())).rjust(8))


def compare_with_base(args, table, names):
    base_names = set()
    base = count(args.base, base_names)
    if not base[0]:
        sys.exit(f"count_spares: FAIL no spare cell in the base {args.base}")
    renamed = []
    if args.patch:
        patch = read_patch(args.patch)
        for register, (line, spare) in patch["new"].items():
            if spare not in base_names:
                sys.exit(f"count_spares: FAIL {args.patch}:{line} renames {spare}, which {args.base} does not hold")
            renamed.append(spare)
    expected_names = base_names - set(renamed)
    expected = (collections.Counter(SPARE.match(name).group(2) for name in expected_names),
                {int(SPARE.match(name).group(1)) for name in expected_names})
    kinds = sorted(set(base[0]).union(*(counts for counts, _ in table.values())))
    print("stage".ljust(10) + "groups".rjust(8) + "".join(kind.rjust(7) for kind in kinds) + "total".rjust(8))
    print(row("base", *base, kinds))
    print(row("expected", *expected, kinds))
    for stage, (counts, groups) in table.items():
        print(row(stage, counts, groups, kinds))
    print(f"the base's {sum(base[0].values())} spares less {len(renamed)} renamed by new lines"
          + (f" ({', '.join(sorted(renamed))})" if renamed else ""))
    changed = []
    for stage, entry in table.items():
        missing = sorted(expected_names - names[stage])
        extra = sorted(names[stage] - expected_names)
        if entry != expected or missing or extra:
            changed.append(stage)
            if missing:
                print(f"{stage}: {len(missing)} of the expected spares missing, such as {' '.join(missing[:8])}")
            if extra:
                print(f"{stage}: {len(extra)} spares beyond those expected, such as {' '.join(extra[:8])}")
    if changed:
        sys.exit(f"count_spares: FAIL the spares differ from the base's less the renamed in {', '.join(changed)}")
    print(f"count_spares: pass, {sum(expected[0].values())} spares in {len(expected[1])} groups in "
          f"{', '.join(table)}, as expected from the base")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="STAGE=DEF, in flow order")
    parser.add_argument("--base", help="final DEF of the base layout, when the DEFs are those of a metal-only change")
    parser.add_argument("--patch", help="the change's patch (eco/NAME.patch), read with --base")
    args = parser.parse_args()
    if args.patch and not args.base:
        sys.exit("count_spares: --patch needs --base")
    table = {}
    names = {}
    for item in args.defs:
        stage, _, path = item.partition("=")
        if not path:
            sys.exit(f"count_spares: give STAGE=DEF, not {item}")
        names[stage] = set()
        table[stage] = count(path, names[stage])
    if args.base:
        compare_with_base(args, table, names)
        return
    kinds = sorted(set().union(*(counts for counts, _ in table.values())))
    print("stage".ljust(10) + "groups".rjust(8) + "".join(kind.rjust(7) for kind in kinds) + "total".rjust(8))
    for stage, (counts, groups) in table.items():
        print(row(stage, counts, groups, kinds))
    first = next(iter(table.values()))
    if not first[0]:
        sys.exit("count_spares: FAIL no spare cell in the first DEF")
    changed = [stage for stage, entry in table.items() if entry != first]
    if changed:
        sys.exit(f"count_spares: FAIL the spares differ from the first stage in {', '.join(changed)}")
    print(f"count_spares: pass, {sum(first[0].values())} spares in {len(first[1])} groups at every stage")


if __name__ == "__main__":
    main()
