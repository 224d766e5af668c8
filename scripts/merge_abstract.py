#!/usr/bin/env python3

import argparse
import sys


def split_obstructions(path):
    with open(path) as text:
        lines = text.readlines()
    starts = [index for index, line in enumerate(lines) if line.split()[:1] == ["OBS"]]
    if len(starts) != 1:
        sys.exit(f"merge_abstract: {path} has {len(starts)} OBS sections")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].split() == ["END"]), None)
    if end is None:
        sys.exit(f"merge_abstract: the OBS section of {path} has no END")
    layers = {}
    layer = None
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers[layer] = [line]
        elif layer is not None:
            layers[layer].append(line)
    return lines[:start + 1], layers, lines[end:]


def main():
    parser = argparse.ArgumentParser(description="join two LEF abstracts of one macro by layer")
    parser.add_argument("--blocked", required=True, help="abstract with every occupied layer blocked over the die")
    parser.add_argument("--shapes", required=True, help="abstract with the macro's own shapes as obstructions")
    parser.add_argument("--open-layers", nargs="+", required=True, help="layers taken from the shapes abstract")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    head, blocked, tail = split_obstructions(args.blocked)
    _, shapes, _ = split_obstructions(args.shapes)
    missing = [layer for layer in args.open_layers if layer not in shapes]
    if missing:
        sys.exit(f"merge_abstract: {args.shapes} has no obstructions on {', '.join(missing)}")

    body = []
    for layer, lines in blocked.items():
        if layer not in args.open_layers:
            body.extend(lines)
    for layer in args.open_layers:
        body.extend(shapes[layer])

    with open(args.output, "w") as text:
        text.writelines(head + body + tail)
    print(f"merge_abstract: {', '.join(layer for layer in blocked if layer not in args.open_layers)} blocked, "
          f"{', '.join(f'{layer} ({len(shapes[layer]) - 1} shapes)' for layer in args.open_layers)} as drawn")


if __name__ == "__main__":
    main()
