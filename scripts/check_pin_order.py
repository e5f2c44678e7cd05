#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.0005  # um

# Pin shapes turn with the pin's orientation about its placed point.
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def read_order(path):
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"pin-order: FAIL line {number} of {path} is not 'edge index pin layer x y'")
        edge, index, name, layer, x, y = words
        if name in pins:
            sys.exit(f"pin-order: FAIL {name} is listed twice")
        pins[name] = (edge, int(index), layer, float(x), float(y))
    return pins


def read_def_pins(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin-order: FAIL {path} has no PINS section")
    pins = {}
    for statement in (part.strip() for part in section.group(1).split(";")):
        if not statement:
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        name = statement.split()[1]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shape or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        turn = TURNS[place.group(3)]
        corners = [turn(x0, y0), turn(x1, y1)]
        origin = (int(place.group(1)), int(place.group(2)))
        xs = sorted(origin[0] + corner[0] for corner in corners)
        ys = sorted(origin[1] + corner[1] for corner in corners)
        pins[name] = (shape.group(1), xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    order = read_order(args.order)
    die, placed = read_def_pins(args.def_file)
    faults = []

    for name in sorted(set(placed) - set(order)):
        faults.append(f"{name} is in the layout but not in the pin order")
    for name in sorted(set(order) - set(placed)):
        faults.append(f"{name} is in the pin order but not in the layout")

    # EDGE, LAYER AND POSITION
    # A pin touches its edge, and its centre along the edge is the listed position.
    for name in sorted(set(order) & set(placed)):
        edge, _, layer, x, y = order[name]
        if placed[name] is None:
            faults.append(f"{name} has no placed shape")
            continue
        shape_layer, x0, y0, x1, y1 = placed[name]
        touches = {"west": x0 <= die[0] + TOLERANCE, "south": y0 <= die[1] + TOLERANCE,
                   "east": x1 >= die[2] - TOLERANCE, "north": y1 >= die[3] - TOLERANCE}
        along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        listed = x if edge in ("north", "south") else y
        if edge not in touches or not touches[edge]:
            faults.append(f"{name} is listed on the {edge} edge but lies at ({x0:.3f}, {y0:.3f})")
        elif shape_layer != layer:
            faults.append(f"{name} is listed on {layer} but drawn on {shape_layer}")
        elif abs(along - listed) > TOLERANCE:
            faults.append(f"{name} is listed at {listed:.3f} um along the {edge} edge but drawn at {along:.3f}")

    # ORDER
    # Each edge counts from its west or south end.
    for edge in ("north", "west", "east", "south"):
        listed = sorted((index, name) for name, (side, index, _, _, _) in order.items() if side == edge)
        axis = 3 if edge in ("north", "south") else 4
        by_position = sorted(listed, key=lambda entry: order[entry[1]][axis])
        if [name for _, name in listed] != [name for _, name in by_position]:
            faults.append(f"the {edge} edge's indices do not follow the positions")
        if [index for index, _ in listed] != list(range(len(listed))):
            faults.append(f"the {edge} edge's indices do not run from 0 to {len(listed) - 1}")

    for fault in faults[:20]:
        print(f"pin-order: {fault}")
    if faults:
        print(f"pin-order: FAIL {len(faults)} faults in {args.order} against {args.def_file}")
        return 1
    counts = ", ".join(f"{edge} {sum(1 for entry in order.values() if entry[0] == edge)}"
                       for edge in ("north", "west", "east", "south"))
    print(f"pin-order: PASS {len(order)} pins on their listed edge, layer and position ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
