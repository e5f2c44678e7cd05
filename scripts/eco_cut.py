#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

from def_wiring import ROUTING, Refused, Technology, def_units, def_vias, net_statements, overlaps, piece_boxes, pieces, \
    piece_text, via_layers


# PINS
def read_pins(path):
    """Shapes of the lost and the kept pins of each net to cut, as {net: {kind: [(label, layer, box)]}}."""
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 8 or words[0] not in ("lost", "kept"):
            raise Refused(f"{path}:{number} can't be read")
        kind, net, label, layer = words[:4]
        box = tuple(int(value) for value in words[4:])
        pins.setdefault(net, {"lost": [], "kept": []})[kind].append((label, layer, box))
    return pins


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_segment(point, piece):
    """A point on a wire's centre line, ends included."""
    _, _, first, second, _ = piece
    return first[0] <= point[0] <= second[0] and first[1] <= point[1] <= second[1]


class Wiring:
    """A net's pieces with the points where each one meets the others."""

    def __init__(self, found, vias, technology):
        self.pieces = found
        self.technology = technology
        self.nodes = []
        self.boxes = [piece_boxes(piece, vias, technology) for piece in found]
        for piece in found:
            if piece[0] == "wire":
                self.nodes.append([(piece[1], piece[2]), (piece[1], piece[3])])
            elif piece[0] == "via":
                self.nodes.append([(layer, piece[2]) for layer in technology.metals(via_layers(piece[1], vias, technology))])
            else:
                self.nodes.append([(piece[1], piece[2])])

    def touches(self, index, layer, box):
        """Whether a piece's shapes on a layer overlap or abut a pin's shape, which joins them."""
        shapes = self.boxes[index].get(layer)
        if shapes is None:
            return any(node_layer == layer and inside(point, box) for node_layer, point in self.nodes[index])
        return any(overlaps(shape, box) for shape in shapes)

    def meets(self, index, node):
        """Whether a conducting piece meets a node: at one of its own nodes or, for a wire, along it."""
        piece = self.pieces[index]
        if piece[0] == "rect":
            return False
        if node in self.nodes[index]:
            return True
        return piece[0] == "wire" and piece[1] == node[0] and on_segment(node[1], piece)

    def connections(self, index, alive):
        """How many of a piece's nodes meet another live piece, and how many live pieces meet it along a wire."""
        count = 0
        for node in self.nodes[index]:
            if any(other != index and other in alive and self.meets(other, node) for other in alive):
                count += 1
        piece = self.pieces[index]
        if piece[0] == "wire":
            for other in alive:
                if other == index or self.pieces[other][0] == "rect":
                    continue
                for node in self.nodes[other]:
                    if node[0] == piece[1] and on_segment(node[1], piece) and node[1] not in (piece[2], piece[3]):
                        count += 1
        return count


# CUT
# The vias and M1 pieces on a lost pin go, and then every via and patch left with nothing on one side,
# since a via's enclosure alone is below the minimum area. The wire that reached the pin stays, hanging
# from the rest of the net, so a cut changes no layer above the pin's via: taking that wire too left a
# via without its lower wire in one net, and removing that via changed two more layers. A hanging wire is
# a whole routed piece, so it meets the minimum area, and the driver's diffusion protects it for antennas.
def cut(name, found, lost, kept, vias, technology):
    wiring = Wiring(found, vias, technology)
    everything = set(range(len(found)))
    anchored = {index for index in everything
                if any(wiring.touches(index, layer, box) for _, layer, box in kept)}
    removed = {index for index in everything - anchored
               if any(wiring.touches(index, layer, box) for _, layer, box in lost)}
    if not removed:
        raise Refused(f"net {name} has no wiring on its lost pins {sorted({label for label, _, _ in lost})}")

    def near(index):
        return any(wiring.meets(other, node) for other in removed for node in wiring.nodes[index]) \
            or any(wiring.meets(index, node) for other in removed for node in wiring.nodes[other])

    def hanging(index, alive):
        return wiring.connections(index, alive) + (index in anchored) <= 1

    while True:
        alive = everything - removed
        left = set()
        for index in alive:
            kind = wiring.pieces[index][0]
            if kind == "rect":
                if not any(wiring.meets(other, wiring.nodes[index][0]) for other in alive if other != index):
                    left.add(index)
            elif kind == "via" and near(index) and hanging(index, alive):
                left.add(index)
        if not left:
            break
        removed |= left
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the edited DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--pins", required=True, help="lost and kept pin shapes of each net to cut")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--branch", required=True, help="old nets that get a branch, each with its new pins")
    parser.add_argument("--out", required=True, help="the DEF with the nets cut")
    parser.add_argument("--route", required=True, help="the nets left to route, one a line")
    parser.add_argument("--route-branch", required=True, help="the branches left, with their new pins")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.def_file, encoding="latin-1", newline="") as stream:
        text = stream.read()
    units = def_units(text, args.def_file)
    technology = Technology(args.tech, units)
    vias = def_vias(text, args.def_file)
    statements = net_statements(text, args.def_file)
    pins = read_pins(args.pins)
    branch_lines = {line.split()[0]: line for line in Path(args.branch).read_text().splitlines() if line.split()}
    branched = set(branch_lines)
    changed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]

    report = []
    replaced = {}
    unwired = set()
    removed_length = 0
    for name in sorted(pins):
        if name not in statements:
            raise Refused(f"net {name} is not in {args.def_file}")
        statement = statements[name]
        found = pieces(statement, vias, technology)
        if not found:
            raise Refused(f"net {name} has no wiring to cut")
        gone = cut(name, found, pins[name]["lost"], pins[name]["kept"], vias, technology)
        kept_pieces = [piece for index, piece in enumerate(found) if index not in gone]
        head = statement[:ROUTING.search(statement).start()].rstrip(" \r\n")
        line_end = "\r\n" if "\r\n" in statement else "\n"
        if not kept_pieces:
            unwired.add(name)
        if kept_pieces:
            paths = [piece_text(piece) for piece in kept_pieces]
            wiring = f"{line_end}      + ROUTED {paths[0]}" + "".join(f"{line_end}      NEW {path}" for path in paths[1:])
        else:
            wiring = ""
        replaced[name] = head + wiring + " "
        for index in sorted(gone):
            piece = found[index]
            if piece[0] == "wire":
                removed_length += abs(piece[3][0] - piece[2][0]) + abs(piece[3][1] - piece[2][1])
            report.append(f"removed {name} {piece_text(piece)}")
        lost = sorted({label for label, _, _ in pins[name]["lost"]})
        print(f"eco_cut: {name} cut at {' '.join(lost)}: {len(gone)} of {len(found)} pieces removed"
              + ("" if len({label for label, _, _ in pins[name]["kept"]}) > 1 else ", no load left"))

    # The statements are replaced in place; every other line stays as it was.
    start = text.index("\nNETS ") + 1
    end = text.index("END NETS", start)
    body = text[start:end]
    parts = body.split(";")
    for index, part in enumerate(parts):
        words = part.split()
        if len(words) >= 2 and words[0] == "-" and words[1] in replaced:
            leading = part[:len(part) - len(part.lstrip())]
            parts[index] = leading + replaced.pop(words[1]).lstrip()
    if replaced:
        raise Refused(f"{len(replaced)} nets were not found in the NETS section")
    with open(args.out, "w", encoding="latin-1", newline="") as stream:
        stream.write(text[:start] + ";".join(parts) + text[end:])

    # A net with nothing left to route is held as it is. One whose wiring the cut took whole, since it
    # ran from the driver to the lost pin alone, is routed whole instead of getting a branch.
    only_cut = set(pins) - branched
    route = [name for name in changed if name not in only_cut]
    Path(args.route).write_text("".join(name + "\n" for name in route))
    Path(args.route_branch).write_text("".join(branch_lines[name] + "\n" for name in sorted(branched - unwired)))
    summary = (f"eco_cut: {len(pins)} nets cut, {len(report)} pieces and {removed_length / units:.2f} um of wire "
               f"removed, {len(only_cut)} of them with nothing to route, {len(unwired & branched)} with no wiring left "
               f"routed whole, {len(route)} of {len(changed)} changed nets left to route")
    Path(args.report).write_text("\n".join([summary] + report) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Refused as refusal:
        print(f"eco_cut: refused: {refusal}")
        sys.exit(1)
