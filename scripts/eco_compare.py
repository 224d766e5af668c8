#!/usr/bin/env python3
"""Compare the final DEF of a metal-only ECO with that of its base.

Prints the cells added, removed, resized and moved (all must be none), the names exchanged between
cells, the nets whose pins or wires changed, and the layers of the rewired nets. Exits 1 when a cell or a supply net changed, or when a
changed net is routed above the top routing layer.
"""
import argparse
import re
import sys
from collections import Counter


def sections(path):
    """Components, nets and the text of the special nets of a DEF."""
    components = {}
    nets = {}
    special = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if head == "END" and section and stripped.split()[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                placement = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)\s*(\( [-0-9]+ [-0-9]+ \) \S+)?",
                                      stripped)
                components[words[1]] = (words[2], placement.group(0) if placement else "")
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = [stripped]
                    nets[stripped.split()[1]] = current
                elif current is not None:
                    current.append(stripped)
            elif section == "SPECIALNETS":
                special.append(stripped)
    split = {}
    for name, lines in nets.items():
        text = " ".join(lines)
        pins, _, wiring = text.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", pins.split("+ USE")[0]))
        split[name] = (pins, wiring)
    return components, split, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--top-layer", default="M7", help="highest routing layer of signal nets")
    args = parser.parse_args()

    base_cells, base_nets, base_special = sections(args.base)
    eco_cells, eco_nets, eco_special = sections(args.eco)
    if not base_cells or not eco_cells:
        sys.exit("eco_compare: no components read")

    # A moved register and its spare flop exchange names, so cells are compared by cell and place, and by
    # name only where those differ.
    same_cells = Counter(base_cells.values()) == Counter(eco_cells.values())
    common = set(base_cells) & set(eco_cells)
    exchanged = sorted(name for name in common if base_cells[name] != eco_cells[name]) if same_cells else []
    if same_cells:
        added = removed = resized = moved = []
    else:
        added = sorted(set(eco_cells) - set(base_cells))
        removed = sorted(set(base_cells) - set(eco_cells))
        resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
        moved = sorted(name for name in common if base_cells[name][1] != eco_cells[name][1])

    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    shared = set(base_nets) & set(eco_nets)
    rewired = sorted(name for name in shared if base_nets[name][0] != eco_nets[name][0])
    rerouted = sorted(name for name in shared if base_nets[name][1] != eco_nets[name][1])
    others = [name for name in rerouted if name not in rewired]

    top = int(args.top_layer.lstrip("M"))
    high = sorted(name for name in set(new_nets) | set(rerouted)
                  if any(int(layer) > top for layer in re.findall(r"\bM(\d+)\b", eco_nets[name][1])))

    def names(items):
        return ", ".join(item.replace("\\", "") for item in items) or "none"

    print(f"cells: {len(base_cells)} in the base, {len(eco_cells)} after the ECO")
    print(f"cells added: {len(added)}, removed: {len(removed)}, resized: {len(resized)}, moved: {len(moved)}")
    for label, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if items:
            print(f"  {label}: {names(items[:20])}")
    print(f"names exchanged between cells: {len(exchanged)} ({names(exchanged)})")
    print(f"nets new: {len(new_nets)} ({names(new_nets)})")
    print(f"nets removed: {len(gone_nets)} ({names(gone_nets)})")
    print(f"nets with changed pins: {len(rewired)} ({names(rewired)})")
    print(f"nets with changed wires: {len(rerouted)}, of them {len(others)} with the same pins ({names(others)})")
    print(f"new or rerouted nets above {args.top_layer}: {len(high)}")
    supply = "unchanged" if base_special == eco_special else "CHANGED"
    print(f"supply nets: {supply}")

    faults = []
    if not same_cells:
        faults.append("cells changed")
    if base_special != eco_special:
        faults.append("supply nets changed")
    if high:
        faults.append(f"nets above {args.top_layer}: {names(high)}")
    if faults:
        print("eco_compare: FAIL, " + "; ".join(faults))
        sys.exit(1)
    print("eco_compare: connections and signal wires alone changed")


if __name__ == "__main__":
    main()
