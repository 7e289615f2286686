#!/usr/bin/env python3
# ==========================================================================
# pin_map.py -- A0 pin map of mbx_top and the B0 outline check
# ==========================================================================
"""Write the A0 pin map from a placed DEF and hold north and south ports inside B0.

B0 gives up a full-height strip of 5% of the die width at the east edge, and
north, south and west ports keep their A0 coordinates. Every north and south
port must therefore lie inside the B0 outline, at least 5 um from its east corner.
Given the slice LEF, each such port must also lie midway between its slice pin's
A0 and B0 positions (slice column k moves 6k um west in B0), with a jog of at
most 9 um in either revision.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

# DEF orientation of a pin shape, as a map of its local corner (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_def(path):
    """Return (units per um, die box, [(name, layer, box)]) of a DEF's signal pins."""
    text = Path(path).read_text()

    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+" + POINT + r"\s*" + POINT, text).groups()]

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")

    pins = []
    for statement in re.findall(r"^\s*-\s+(.*?);\s*$", section.group(1), re.S | re.M):
        name = statement.split()[0]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+" + POINT + r"\s*" + POINT, statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+" + POINT + r"\s+(\w+)", statement)
        if not layer or not place:
            pins.append((name, None, None))
            continue
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [ORIENTATIONS[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [px + c[0] for c in corners]
        ys = [py + c[1] for c in corners]
        pins.append((name, layer.group(1), (min(xs), min(ys), max(xs), max(ys))))
    return units, die, pins


def read_slice_pins(def_text, lef_path):
    """Return {port: (instance, A0 pin x in DEF units)} for ports wired straight to a slice pin."""
    lef = Path(lef_path).read_text()
    macro = re.search(r"MACRO\s+mbx_slice\b(.*?)END\s+mbx_slice", lef, re.S).group(1)
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", macro).group(1))
    offsets = {}
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", macro, re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", body)
        if rect:
            offsets[name] = (float(rect.group(1)) + float(rect.group(2))) / 2

    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
    slices = {}
    for name, x, orient in re.findall(r"^\s*-\s+(\S+)\s+mbx_slice\s.*?\(\s*(-?\d+)\s+-?\d+\s*\)\s+(\w+)",
                                      def_text, re.M):
        slices[name] = (int(x), orient)

    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", def_text, re.S | re.M)
    wired = {}
    for port, instance, pin in re.findall(r"\(\s*PIN\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                         nets.group(1) if nets else ""):
        if instance in slices and pin in offsets:
            x, orient = slices[instance]
            offset = offsets[pin] if orient in ("N", "FS") else width - offsets[pin]
            wired[port] = (instance, x + offset * units)
    return wired


def edge_of(box, die):
    xmin, ymin, xmax, ymax = box
    if ymax >= die[3]:
        return "north"
    if ymin <= die[1]:
        return "south"
    if xmin <= die[0]:
        return "west"
    if xmax >= die[2]:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed DEF of mbx_top")
    parser.add_argument("--out", default="build/mbx_top/pin_map.csv", help="pin map to write")
    parser.add_argument("--strip", type=float, default=0.05, help="B0 east strip, fraction of the A0 width")
    parser.add_argument("--clearance", type=float, default=5.0, help="least distance to the B0 east corner (um)")
    parser.add_argument("--lef", help="slice LEF, for the midway rule of north and south ports")
    parser.add_argument("--shift", type=float, default=6.0, help="B0 westward move of each slice column (um)")
    parser.add_argument("--jog", type=float, default=9.0, help="largest jog from a port to its slice pin (um)")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="allowed distance from the midpoint and beyond the jog, for ports on the M5 grid (um)")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    wired = read_slice_pins(Path(args.def_file).read_text(), args.lef) if args.lef else {}
    die_width = (die[2] - die[0]) / units
    b0_east = die[0] / units + die_width * (1.0 - args.strip)
    limit = b0_east - args.clearance

    # Pin map
    rows = []
    faults = []
    largest_jog = 0.0
    for name, layer, box in pins:
        if box is None:
            faults.append(f"{name}: not placed")
            continue
        edge = edge_of(box, die)
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        rows.append((name, edge, x, y, layer))
        if edge == "inside":
            faults.append(f"{name}: not on the die edge")
        if edge in ("north", "south") and (box[2] / units > limit or box[0] < die[0]):
            faults.append(f"{name}: {edge} port at x = {x:.3f} um, east end {box[2] / units:.3f} um, "
                          f"beyond {limit:.3f} um ({args.clearance} um inside the B0 east corner at {b0_east:.3f} um)")

        # Midway between the slice pin's A0 and B0 positions
        if args.lef and edge in ("north", "south") and re.match(r"core\d_", name):
            if name not in wired:
                faults.append(f"{name}: {edge} port reaches no slice pin")
                continue
            instance, a0 = wired[name]
            column = int(re.search(r"(\d+)$", instance).group(1)) % 4
            a0 /= units
            b0 = a0 - args.shift * column
            jog = max(abs(x - a0), abs(x - b0))
            largest_jog = max(largest_jog, jog)
            if abs(x - (a0 + b0) / 2) > args.tolerance or jog > args.jog + args.tolerance:
                faults.append(f"{name}: port at x = {x:.3f} um, slice pin {instance} at {a0:.3f} um in A0 and "
                              f"{b0:.3f} um in B0, jog {jog:.3f} um")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "edge", "x_um", "y_um", "layer"])
        for name, edge, x, y, layer in sorted(rows, key=lambda r: (r[1], r[2], r[3], r[0])):
            writer.writerow([name, edge, f"{x:.3f}", f"{y:.3f}", layer])

    # Summary
    counts = {}
    for _, edge, _, _, _ in rows:
        counts[edge] = counts.get(edge, 0) + 1
    print(f"pin map: {len(rows)} ports in {out} ({', '.join(f'{e} {n}' for e, n in sorted(counts.items()))})")
    kept = [r for r in rows if r[1] in ("north", "south")]
    if kept:
        easternmost = max(kept, key=lambda r: r[2])
        print(f"A0 die width {die_width:.3f} um, B0 east edge {b0_east:.3f} um; easternmost north or south port "
              f"{easternmost[0]} at x = {easternmost[2]:.3f} um, {b0_east - easternmost[2]:.3f} um from the B0 corner")

    if args.lef:
        print(f"largest jog from a north or south port to its slice pin in A0 or B0: {largest_jog:.3f} um")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"PIN MAP FAIL: {len(faults)} faults")
        return 1
    print("PIN MAP PASS: every north and south port lies inside the B0 outline"
          + (", midway between its slice pin's A0 and B0 positions" if args.lef else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
