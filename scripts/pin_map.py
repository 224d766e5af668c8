#!/usr/bin/env python3
"""Signal pins of another outline, derived from release 1.0's pins by the rule of the specification's
section "Compact derivative":

- Each pin keeps its edge, its layer and its shape, and moves onto the new die edge.
- A pin that release 1.0 put beside the logic region (its centre below the bottom of the SRAM row's
  keepout) stays beside the logic region, and one beside the SRAM row stays beside the SRAM row. Within
  its band each pin keeps its place in proportion: its centre is scaled linearly from the band of the
  release outline to the band of the new one.
- Each centre is then put on the nearest track of its layer, and pins of one layer and edge keep release
  1.0's order and at least two tracks between centres, as release 1.0 has. A pin that would come closer to
  the one below it moves up by tracks, and a run that would leave its band moves down from the band's top.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

UNITS = 1000
MIN_TRACKS = 2


def fail(message):
    sys.exit(f"pin_map: {message}")


def read_tracks(path):
    """Horizontal tracks (y offset and pitch, in database units) of each layer, from the platform's script."""
    tracks = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) < 2 or words[0] != "make_tracks":
                continue
            options = dict(zip(words[2::2], words[3::2]))
            if "-y_offset" in options and "-y_pitch" in options:
                tracks.setdefault(words[1], (round(float(options["-y_offset"]) * UNITS),
                                             round(float(options["-y_pitch"]) * UNITS)))
    return tracks


def read_pins(path):
    pins = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            try:
                rect = [int(value) for value in words[2:]]
            except ValueError:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            pins.append({"name": words[0], "layer": words[1], "rect": rect})
    if not pins:
        fail(f"{path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description="derive an outline's pin list from release 1.0's")
    parser.add_argument("--release", required=True, help="release 1.0's pins (flow/pins_release.txt)")
    parser.add_argument("--outline", required=True, choices=sorted(floorplan.OUTLINES))
    parser.add_argument("--platform", help="ASAP7 platform folder (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    platform = args.platform or os.environ.get("PLATFORM_DIR") or \
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    masters, _ = floorplan.read_lef([os.path.join(platform, "lef", f"{floorplan.SRAM_MASTER}.lef")])
    sram_height = masters[floorplan.SRAM_MASTER]["height"]
    tracks = read_tracks(os.path.join(platform, "openRoad", "make_tracks.tcl"))

    old_die, old_core, old_split = [[round(v * UNITS) for v in value] if isinstance(value, list)
                                    else round(value * UNITS)
                                    for value in floorplan.row_band("release", sram_height)]
    new_die, new_core, new_split = [[round(v * UNITS) for v in value] if isinstance(value, list)
                                    else round(value * UNITS)
                                    for value in floorplan.row_band(args.outline, sram_height)]
    bands = {
        "logic": ((old_core[1], old_split), (new_core[1], new_split)),
        "sram": ((old_split, old_core[3]), (new_split, new_core[3])),
    }

    pins = read_pins(args.release)
    groups = {}
    for pin in pins:
        x1, y1, x2, y2 = pin["rect"]
        if x1 == old_die[0]:
            pin["edge"] = "west"
        elif x2 == old_die[2]:
            pin["edge"] = "east"
        else:
            fail(f"{pin['name']} is on neither the west nor the east edge of release 1.0's die")
        if pin["layer"] not in tracks:
            fail(f"no horizontal tracks of {pin['layer']} for {pin['name']}")
        centre = (y1 + y2) / 2
        pin["band"] = "logic" if centre < old_split else "sram"
        (old_low, old_high), (new_low, new_high) = bands[pin["band"]]
        if not old_low <= centre <= old_high:
            fail(f"{pin['name']} at {centre / UNITS:.3f} um lies outside release 1.0's core")
        pin["scaled"] = new_low + (centre - old_low) * (new_high - new_low) / (old_high - old_low)
        pin["old_centre"] = centre
        groups.setdefault((pin["edge"], pin["layer"], pin["band"]), []).append(pin)

    # tracks of each layer, then order and spacing within each edge, layer and band
    for (edge, layer, band), members in sorted(groups.items()):
        offset, pitch = tracks[layer]
        low, high = bands[band][1]
        half = max((pin["rect"][3] - pin["rect"][1]) / 2 for pin in members)
        first = int(-(-(low + half - offset) // pitch))
        last = int((high - half - offset) // pitch)
        members.sort(key=lambda pin: (pin["old_centre"], pin["name"]))
        slots = [round((pin["scaled"] - offset) / pitch) for pin in members]
        for index in range(len(slots)):
            slots[index] = max(slots[index], first if index == 0 else slots[index - 1] + MIN_TRACKS)
        if slots and slots[-1] > last:
            slots[-1] = last
            for index in range(len(slots) - 2, -1, -1):
                slots[index] = min(slots[index], slots[index + 1] - MIN_TRACKS)
        if slots and slots[0] < first:
            fail(f"{len(members)} pins on {layer} beside the {band} band of the {edge} edge do not fit "
                 f"{MIN_TRACKS} tracks apart")
        for pin, slot in zip(members, slots):
            pin["centre"] = int(offset + slot * pitch)

    lines = [f"# generated by scripts/pin_map.py from {os.path.relpath(args.release)} for the {args.outline} "
             f"outline; do not edit",
             "# pin, layer and shape in database units of 1000 a micron"]
    for pin in pins:
        x1, y1, x2, y2 = pin["rect"]
        length = x2 - x1
        if pin["edge"] == "west":
            x1, x2 = new_die[0], new_die[0] + length
        else:
            x1, x2 = new_die[2] - length, new_die[2]
        low = pin["centre"] - (y2 - y1) // 2
        lines.append(f"{pin['name']} {pin['layer']} {x1} {low} {x2} {low + (y2 - y1)}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")

    counts = {}
    for pin in pins:
        key = (pin["edge"], pin["band"])
        counts[key] = counts.get(key, 0) + 1
    moved = max(abs(pin["centre"] - pin["scaled"]) for pin in pins) / UNITS
    print(f"pin_map: {len(pins)} pins for the {args.outline} outline, die {new_die[2] / UNITS:.3f} x "
          f"{new_die[3] / UNITS:.3f} um, SRAM row keepout from {new_split / UNITS:.3f} um")
    for (edge, band), count in sorted(counts.items()):
        print(f"pin_map: {count} on the {edge} edge beside the {'logic region' if band == 'logic' else 'SRAM row'}")
    print(f"pin_map: every centre on a track of its layer, at most {moved:.3f} um from its scaled place")


if __name__ == "__main__":
    main()
