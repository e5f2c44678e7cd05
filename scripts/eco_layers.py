#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from def_wiring import Refused, Technology, covered, def_units, def_vias, net_statements, piece_boxes, pieces


# CELL PINS
def read_cell_pins(paths, units):
    """Each cell's size and pin rectangles by layer, in DEF units."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        pins.setdefault(pin.group(1), []).append(
                            (layer, tuple(round(float(value) * units) for value in words[1:5])))
            cells[match.group(1)] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units), pins)
    return cells


def read_components(text, path):
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    if not start:
        raise Refused(f"{path} has no COMPONENTS section")
    placed = {}
    for statement in text[start.end():text.index("END COMPONENTS", start.end())].split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if found:
            placed[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
    return placed


def place(box, x, y, width, height, orient):
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    raise Refused(f"orientation {orient} is not handled")


def connections(statement):
    head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE)\b", statement)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def pin_boxes(pairs, placed, cells):
    """Rectangles by layer of the cell pins that a net's connections name."""
    boxes = {}
    for instance, pin in pairs:
        if instance == "PIN" or instance not in placed:
            continue
        master, x, y, orient = placed[instance]
        if master not in cells:
            continue
        width, height, pins = cells[master]
        for layer, box in pins.get(pin, []):
            boxes.setdefault(layer, []).append(place(box, x, y, width, height, orient))
    return boxes


# A via is the same piece whichever path layer the DEF writes it from.
def key(piece):
    return piece[:3] if piece[0] == "via" else piece


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pins that vias land on")
    parser.add_argument("--before", required=True, help="DEF of the base layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="the pieces added and removed, with their layers")
    args = parser.parse_args()

    texts = {}
    for label, path in (("before", args.before), ("after", args.after)):
        with open(path, encoding="latin-1") as stream:
            texts[label] = stream.read()
    units = def_units(texts["before"], args.before)
    if def_units(texts["after"], args.after) != units:
        sys.exit("eco layers: the two DEFs have other units")
    technology = Technology(args.tech, units)
    cells = read_cell_pins(args.lef, units)
    vias = {label: def_vias(text, path) for (label, text), path in zip(texts.items(), (args.before, args.after))}
    nets = {label: net_statements(text, path) for (label, text), path in zip(texts.items(), (args.before, args.after))}
    placed = {label: read_components(text, path) for (label, text), path in zip(texts.items(), (args.before, args.after))}

    # PIECES ADDED AND REMOVED
    # Every net's wiring is compared piece by piece. A wire, patch or via that is added or removed changes
    # its layer, a via its cut layer and both metal layers of its enclosures, as sign-off's frozen check
    # counts it, even where the net's unchanged pieces or the pin that it lands on cover an enclosure.
    # Those covered enclosures are listed apart in the report.
    touched = Counter()
    covered_only = Counter()
    lines = []
    changed_nets = 0
    for name in sorted(set(nets["before"]) | set(nets["after"])):
        statements = {label: nets[label].get(name, "") for label in nets}
        if statements["before"] == statements["after"]:
            continue
        found = {label: pieces(statements[label], vias[label], technology) for label in nets}
        keys = {label: Counter(key(piece) for piece in found[label]) for label in nets}
        if keys["before"] == keys["after"]:
            continue
        changed_nets += 1
        kept = keys["before"] & keys["after"]
        covers = {}
        for piece in found["after"]:
            if key(piece) in kept:
                for layer, boxes in piece_boxes(piece, vias["after"], technology).items():
                    covers.setdefault(layer, []).extend(boxes or [])
        pairs = connections(statements["before"]) | connections(statements["after"])
        for label in ("before", "after"):
            for layer, boxes in pin_boxes(pairs, placed[label], cells).items():
                covers.setdefault(layer, []).extend(boxes)
        for label, sign in (("before", "removed"), ("after", "added")):
            other = "after" if label == "before" else "before"
            for piece in found[label]:
                if key(piece) in keys[other]:
                    continue
                layers = []
                hidden = []
                if piece[0] == "via":
                    shapes = piece_boxes(piece, vias[label], technology)
                    for layer, boxes in shapes.items():
                        layers.append(layer)
                        if layer in technology.routing and boxes is not None \
                                and all(covered(box, covers.get(layer, [])) for box in boxes):
                            hidden.append(layer)
                else:
                    layers.append(piece[1])
                for layer in layers:
                    touched[layer] += 1
                for layer in hidden:
                    covered_only[layer] += 1
                point = piece[2]
                lines.append(f"{sign} {name} {piece[0]} {piece[1]} at {point[0] / units:.3f} {point[1] / units:.3f} "
                             f"changes {' '.join(layers)}"
                             + (f", its enclosure covered on {' '.join(hidden)}" if hidden else ""))

    unknown = set(touched) - set(technology.order)
    if unknown:
        sys.exit(f"eco layers: layers {sorted(unknown)} are not in {args.tech}")
    kept_layers = [layer for layer in technology.order if layer not in touched]
    summary = [f"eco layers: {changed_nets} nets change their wiring, {len(lines)} pieces added or removed",
               "eco layers: changed " + " ".join(f"{layer} ({touched[layer]} pieces)" for layer in technology.order
                                                 if layer in touched),
               f"eco layers: unchanged {' '.join(kept_layers)}",
               "eco layers: via enclosures covered by unchanged pieces or pins "
               + (" ".join(f"{layer} ({covered_only[layer]})" for layer in technology.order if layer in covered_only)
                  or "none")]
    Path(args.report).write_text("\n".join(summary + lines) + "\n")
    Path(args.out).write_text("".join(layer + "\n" for layer in kept_layers))
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Refused as refusal:
        print(f"eco layers: refused: {refusal}")
        sys.exit(1)
