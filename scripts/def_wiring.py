import re
from pathlib import Path

ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
PATH_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


class Refused(Exception):
    pass


# TECHNOLOGY
class Technology:
    """Routing and cut layers in order, routing widths and the shapes of each technology via, in DEF units."""

    def __init__(self, path, units):
        text = Path(path).read_text()
        self.order = []
        self.routing = set()
        self.width = {}
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            self.order.append(match.group(1))
            if kind.group(1) == "ROUTING":
                self.routing.add(match.group(1))
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
                if not width:
                    raise Refused(f"routing layer {match.group(1)} of {path} has no width")
                self.width[match.group(1)] = round(float(width.group(1)) * units)
        self.vias = {}
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            shapes = {}
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                    shapes.setdefault(layer, [])
                elif words[:1] == ["RECT"] and layer:
                    shapes[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
            self.vias[match.group(1)] = shapes
        if not self.order or not self.vias:
            raise Refused(f"no layers or vias in {path}")

    def metals(self, layers):
        """The routing layers of a via, lower first."""
        return sorted((layer for layer in layers if layer in self.routing), key=self.order.index)

    def cut(self, layers):
        found = [layer for layer in layers if layer in self.order and layer not in self.routing]
        if len(found) != 1:
            raise Refused(f"a via with layers {sorted(layers)} has no single cut layer")
        return found[0]


def def_units(text, path):
    found = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not found:
        raise Refused(f"{path} gives no units")
    return int(found.group(1))


def def_vias(text, path):
    """The DEF's own vias: their layers, and their rectangles where the DEF gives them (None for a rule's)."""
    vias = {}
    start = re.search(r"^VIAS\s+\d+\s*;", text, re.M)
    if not start:
        return vias
    body = text[start.end():text.index("END VIAS", start.end())]
    for statement in body.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        shapes = {}
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                              statement):
            shapes.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if rule:
            shapes = {layer: None for layer in rule.groups()}
        if not shapes:
            raise Refused(f"via {name.group(1)} of {path} names no layer")
        vias[name.group(1)] = shapes
    return vias


def net_statements(text, path):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        raise Refused(f"{path} has no NETS section")
    nets = {}
    for statement in text[start.end():text.index("END NETS", start.end())].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            nets[name.group(1)] = statement
    return nets


# WIRING
# A net's wiring as pieces: ("wire", layer, (x, y), (x, y), extensions), ("via", name, (x, y), path layer)
# and ("rect", layer, (x, y), (x1, y1, x2, y2)). A wire's points are in order, lower left first.
def pieces(statement, vias, technology):
    found = ROUTING.search(statement)
    if not found:
        return []
    body = statement[found.start():]
    end = re.search(r"\+\s*(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", body[1:])
    if end:
        body = body[:end.start() + 1]
    tokens = re.sub(r"([()+;])", r" \1 ", body).split()
    result = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            index += 1
        elif token in PATH_START:
            layer = tokens[index + 1]
            last = None
            index += 2
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise Refused(f"a point ( {' '.join(values)} ) can't be read")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else None
            point = (x, y)
            if last is not None:
                ends = sorted([(last, last_extension), (point, extension)])
                result.append(("wire", layer, ends[0][0], ends[1][0], (ends[0][1], ends[1][1])))
            last = point
            last_extension = extension
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            values = tuple(int(value) for value in tokens[index + 2:close])
            if last is None or len(values) != 4:
                raise Refused("a patch can't be read")
            result.append(("rect", layer, last, values))
            index = close + 1
        elif token in ("MASK", "VIRTUAL"):
            raise Refused(f"{token} in wiring is not handled")
        else:
            layers = via_layers(token, vias, technology)
            if last is None:
                raise Refused(f"via {token} has no point")
            result.append(("via", token, last, layer))
            metals = technology.metals(layers)
            if layer not in metals:
                raise Refused(f"via {token} does not reach {layer}")
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
    return result


def via_layers(name, vias, technology):
    if name in vias:
        return set(vias[name])
    if name in technology.vias:
        return set(technology.vias[name])
    raise Refused(f"unknown via {name}")


def via_shapes(name, vias, technology):
    """Rectangles of a via by layer, or None where a rule's via gives none."""
    return vias[name] if name in vias else technology.vias[name]


def piece_layers(piece, vias, technology):
    if piece[0] == "via":
        return set(via_layers(piece[1], vias, technology))
    return {piece[1]}


def piece_text(piece):
    """A piece as a path of its own, for a DEF statement."""
    if piece[0] == "wire":
        _, layer, first, second, extensions = piece
        points = []
        for point, extension in ((first, extensions[0]), (second, extensions[1])):
            points.append(f"( {point[0]} {point[1]}" + (f" {extension}" if extension is not None else "") + " )")
        return f"{layer} {points[0]} {points[1]}"
    if piece[0] == "via":
        _, name, point, layer = piece
        return f"{layer} ( {point[0]} {point[1]} ) {name}"
    _, layer, point, rect = piece
    return f"{layer} ( {point[0]} {point[1]} ) RECT ( {rect[0]} {rect[1]} {rect[2]} {rect[3]} )"


# GEOMETRY
def piece_boxes(piece, vias, technology):
    """Rectangles of a piece by layer, in DEF units; a rule's via gives None for its layers."""
    if piece[0] == "wire":
        _, layer, first, second, extensions = piece
        half = technology.width[layer] // 2
        ends = [half if value is None else int(value) for value in extensions]
        if first[1] == second[1]:
            return {layer: [(first[0] - ends[0], first[1] - half, second[0] + ends[1], second[1] + half)]}
        if first[0] == second[0]:
            return {layer: [(first[0] - half, first[1] - ends[0], second[0] + half, second[1] + ends[1])]}
        raise Refused(f"a wire on {layer} is not straight")
    if piece[0] == "rect":
        _, layer, point, rect = piece
        return {layer: [(point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])]}
    _, name, point, _ = piece
    shapes = via_shapes(name, vias, technology)
    return {layer: None if boxes is None else [(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
                                               for x1, y1, x2, y2 in boxes]
            for layer, boxes in shapes.items()}


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def subtract(box, cover):
    """What is left of a box after a cover is taken out, as boxes."""
    if not (box[0] < cover[2] and cover[0] < box[2] and box[1] < cover[3] and cover[1] < box[3]):
        return [box]
    left = []
    if box[0] < cover[0]:
        left.append((box[0], box[1], cover[0], box[3]))
    if cover[2] < box[2]:
        left.append((cover[2], box[1], box[2], box[3]))
    x1, x2 = max(box[0], cover[0]), min(box[2], cover[2])
    if box[1] < cover[1]:
        left.append((x1, box[1], x2, cover[1]))
    if cover[3] < box[3]:
        left.append((x1, cover[3], x2, box[3]))
    return left


def covered(box, covers):
    remaining = [box]
    for cover in covers:
        remaining = [part for piece in remaining for part in subtract(piece, cover)]
        if not remaining:
            return True
    return False
