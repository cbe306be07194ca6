#!/usr/bin/env python3
"""Pin order of a block, from its abstract LEF, as a CSV table.

    handoff_pins.py --lef BLOCK.lef --macro vcor_part --out PINS.csv

One row for each signal pin: its edge, its rank along that edge, name, direction, layer and the centre of its shape
along the edge in um from the block's lower-left corner (x on the south and north edges, y on the west and east
edges). Edges come in the order south, east, north, west, and each edge in rising position. The supply pins are
straps over the block rather than edge pins, so they are left out. Any LEF statement inside a pin that this script
does not know is an error, so is a signal pin away from the outline.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

EDGES = ["south", "east", "north", "west"]
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END", "CLASS"}


class LefError(Exception):
    pass


def read_macro(path, macro):
    """{'size': (w, h), 'pins': {name: {'direction', 'use', 'shapes': [(layer, x0, y0, x1, y1)]}}}"""
    lines = Path(path).read_text().splitlines()
    found = None
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if found is None:
            if words[:2] == ["MACRO", macro]:
                found = {"size": None, "pins": {}}
            continue
        if pin is None:
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise LefError(f"{path}:{number}: cannot read {raw.strip()!r}")
                found["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                found["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
            elif words[:2] == ["END", macro]:
                break
            continue
        entry = found["pins"][pin]
        keyword = words[0]
        if keyword.startswith("ANTENNA"):
            continue
        if keyword not in PIN_STATEMENTS:
            raise LefError(f"{path}:{number}: pin {pin}: cannot read {raw.strip()!r}")
        if keyword == "DIRECTION":
            entry["direction"] = words[1].lower()
        elif keyword == "USE":
            entry["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = [float(word) for word in words[1:5]]
            except ValueError:
                raise LefError(f"{path}:{number}: pin {pin}: cannot read {raw.strip()!r}")
            if layer is None or len(box) != 4:
                raise LefError(f"{path}:{number}: pin {pin}: a shape without a layer")
            entry["shapes"].append((layer, *box))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if found is None:
        raise LefError(f"{path} has no MACRO {macro}")
    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if found["size"] is None:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    return found


def edge_of(shape, size, tolerance=1e-6):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    touches = []
    if abs(y0) < tolerance:
        touches.append(("south", (x0 + x1) / 2))
    if abs(x1 - width) < tolerance:
        touches.append(("east", (y0 + y1) / 2))
    if abs(y1 - height) < tolerance:
        touches.append(("north", (x0 + x1) / 2))
    if abs(x0) < tolerance:
        touches.append(("west", (y0 + y1) / 2))
    return touches


def pin_rows(macro):
    rows = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"] or pin["direction"] is None:
            raise LefError(f"pin {name} has no shape or no direction")
        placed = {(edge, round(position, 4), shape[0]) for shape in pin["shapes"]
                  for edge, position in edge_of(shape, macro["size"])}
        if len(placed) != 1:
            raise LefError(f"pin {name} is not one shape on one edge: {sorted(placed) or 'away from the outline'}")
        edge, position, layer = placed.pop()
        rows.append({"edge": edge, "pin": name, "direction": pin["direction"], "layer": layer,
                     "position_um": f"{position:.3f}"})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), float(row["position_um"]), row["pin"]))
    rank = {}
    for row in rows:
        rank[row["edge"]] = rank.get(row["edge"], 0) + 1
        row["order"] = rank[row["edge"]]
    return rows


FIELDS = ["edge", "order", "pin", "direction", "layer", "position_um"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="vcor_part")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef, args.macro)
        rows = pin_rows(macro)
    except LefError as problem:
        print(f"FAIL hand-off pin order: {problem}")
        return 1
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    print(f"wrote {out}: {len(rows)} signal pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
