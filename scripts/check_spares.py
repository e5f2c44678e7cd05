#!/usr/bin/env python3

import argparse
import bisect
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

# SPARE SETS
# Each role of a set and its master. The spare stage names every cell spare_<kind><N>_<role>, and the
# two tie nets of a set spare_<kind><N>_low and spare_<kind><N>_high.
CELL_SUFFIX = "_ASAP7_75t_L"
TIE_ROLES = {"tie_low": "TIELOx1", "tie_high": "TIEHIx1"}
GENERAL_ROLES = {"inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x2", "nor2": "NOR2x2", "and2": "AND2x2",
                 "or2": "OR2x2", "xor2": "XOR2x2", "and4": "AND4x2", "or4": "OR4x2", "ao21": "AO21x2",
                 "oa21": "OA21x2", "ao22": "AO22x2", **TIE_ROLES}
WIDE_BITS = 8
WIDE_ROLES = {**{f"and2_{bit}": "AND2x2" for bit in range(WIDE_BITS)},
              **{f"or2_{bit}": "OR2x2" for bit in range(WIDE_BITS)},
              "inv": "INVx2", "buf": "BUFx2", **TIE_ROLES}
KINDS = {"general": GENERAL_ROLES, "wide": WIDE_ROLES}
KIND_NAMES = {"general": "general", "wide": "register-width"}
SPARE_CELL = re.compile(r"spare_(general|wide)(\d+)_(\w+)")
TIE_NET = re.compile(r"spare_(general|wide)(\d+)_(low|high)")

REGISTER = re.compile(r"DFF|SDF|ASYNC_DFF")
CHANNEL_WIDTH = 30.0
EDGE_TOLERANCE = 0.001
EPSILON = 1e-6  # um, below the DEF grid, so that shapes exactly at spacing do not block
TRACK_LAYER = "M2"
PIN_LAYER = "M1"

DEF_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS")


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"spare-check: {'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"spare-check:       {name}: {detail}")


# LEF
def read_lef(paths):
    """Routing layers, fixed vias and every master with its class, size and pin shapes."""
    layers = {}
    vias = {}
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no LEF {path}")
        layer = None
        via = None
        via_layer = None
        master = None
        pin = None
        port_layer = None
        skip = None
        quoted = False
        for line in Path(path).read_text().splitlines():
            # LEF58 properties run over several lines inside quotes and repeat keywords such as SPACING.
            text = line.split("#")[0]
            if quoted or text.count('"') % 2:
                quoted ^= text.count('"') % 2 == 1
                continue
            words = text.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if skip is not None:
                if key == "END" and words[1:] == [skip]:
                    skip = None
                continue
            if master is not None:
                if key == "CLASS" and not master["class"]:
                    master["class"] = " ".join(words[1:])
                elif key == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = master["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL", "shapes": []})
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    port_layer = words[1]
                elif pin is not None and key == "RECT":
                    values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                    pin["shapes"].append((port_layer, min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3])))
                elif pin is not None and key == "POLYGON":
                    values = [float(value) for value in words[1:] if value != "MASK"]
                    xs, ys = values[0::2], values[1::2]
                    pin["shapes"].append((port_layer, min(xs), min(ys), max(xs), max(ys)))
                elif key == "OBS":
                    pin = None
                    port_layer = None
                elif key == "END" and len(words) == 2:
                    if pin is not None and words[1] in master["pins"] and master["pins"][words[1]] is pin:
                        pin = None
                    elif masters.get(words[1]) is master:
                        master = None
                        pin = None
                continue
            if via is not None:
                if key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    via.append((via_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif key == "END":
                    via = None
                continue
            if layer is not None:
                if key == "END" and len(words) == 2 and layers.get(words[1]) is layer:
                    layer = None
                elif key in ("TYPE", "DIRECTION") and len(words) > 1:
                    layer.setdefault(key.lower(), words[1])
                elif key in ("WIDTH", "SPACING") and len(words) == 2:
                    layer.setdefault(key.lower(), float(words[1]))
                continue
            if key == "LAYER" and len(words) == 2:
                layer = layers.setdefault(words[1], {})
            elif key == "VIA" and len(words) >= 2:
                via = vias.setdefault(words[1], [])
            elif key == "MACRO" and len(words) == 2:
                master = masters.setdefault(words[1], {"class": "", "size": None, "pins": {}})
            elif key in ("VIARULE", "NONDEFAULTRULE", "SITE") and len(words) >= 2:
                skip = words[1]
            elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                skip = key
    for name in (PIN_LAYER, TRACK_LAYER):
        if name not in layers or "width" not in layers[name] or "spacing" not in layers[name]:
            raise InputError(f"the LEFs give no width and spacing for {name}")
    if not masters:
        raise InputError("the LEFs hold no masters")
    return layers, vias, masters


def transform(shape, size, location, orientation):
    """A master's rectangle placed at a DEF location and orientation."""
    x0, y0, x1, y1 = shape
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        if orientation == "E":
            corners = [(y, width - x) for x, y in ((x0, y0), (x1, y1))]
        elif orientation == "W":
            corners = [(height - y, x) for x, y in ((x0, y0), (x1, y1))]
        elif orientation == "FW":
            corners = [(y, x) for x, y in ((x0, y0), (x1, y1))]
        else:
            corners = [(height - y, width - x) for x, y in ((x0, y0), (x1, y1))]
    else:
        flip_x = orientation in ("FN", "S")
        flip_y = orientation in ("FS", "S")
        corners = [(width - x if flip_x else x, height - y if flip_y else y) for x, y in ((x0, y0), (x1, y1))]
    (ax, ay), (bx, by) = corners
    return (location[0] + min(ax, bx), location[1] + min(ay, by), location[0] + max(ax, bx), location[1] + max(ay, by))


def placed_size(size, orientation):
    return (size[1], size[0]) if orientation in ("E", "W", "FE", "FW") else size


# DEF
def def_statements(path):
    """Header lines and the statements of the sections that the check reads, each as one string."""
    section = None
    statement = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in DEF_SECTIONS and len(words) == 3:
                    section = words[0]
                    yield "BEGIN", section, number
                elif words[0] in ("UNITS", "DIEAREA", "ROW", "TRACKS"):
                    yield "HEADER", stripped, number
                elif words[0] == "END" and len(words) == 2 and words[1] in DEF_SECTIONS:
                    raise InputError(f"line {number}: END {words[1]} outside its section")
                continue
            if stripped == f"END {section}":
                if statement:
                    raise InputError(f"line {number}: {section} ends inside a statement")
                yield "END", section, number
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(statement), number
                statement = []
    if section is not None:
        raise InputError(f"the DEF ends inside {section}")


COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ .*)? ;$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ")


def parse_point(tokens, i, last, units):
    """A routing point '( x y [extension] )' from token i, with '*' taking the last value."""
    if tokens[i] != "(":
        raise ValueError("point expected")
    close = tokens.index(")", i)
    values = tokens[i + 1:close]
    if len(values) not in (2, 3):
        raise ValueError("bad point")
    x = last[0] if values[0] == "*" else int(values[0]) / units
    y = last[1] if values[1] == "*" else int(values[1]) / units
    return (x, y), close + 1


class Wiring:
    """M2 rectangles of the routed and special wiring that lie near the windows asked about, by net."""

    def __init__(self, windows, layers, vias, units, rules):
        self.layers = layers
        self.vias = vias
        self.units = units
        self.rules = rules
        self.bins = defaultdict(list)
        self.step = 1.0
        for index, (x0, y0, x1, y1) in enumerate(windows):
            for column in range(int(x0 // self.step), int(x1 // self.step) + 1):
                self.bins[column].append((index, x0, y0, x1, y1))
        self.found = defaultdict(list)  # window index -> [(net, rect)]
        self.routing_layers = {name for name, info in layers.items() if info.get("type") == "ROUTING"}

    def add(self, net, layer, rect):
        if layer != TRACK_LAYER or not self.bins:
            return
        x0, y0, x1, y1 = rect
        seen = set()
        for column in range(int(x0 // self.step), int(x1 // self.step) + 1):
            for index, wx0, wy0, wx1, wy1 in self.bins.get(column, ()):
                if index not in seen and x0 < wx1 and x1 > wx0 and y0 < wy1 and y1 > wy0:
                    seen.add(index)
                    self.found[index].append((net, rect))

    def via_shapes(self, name):
        if name not in self.vias:
            raise ValueError(f"unknown via {name}")
        return self.vias[name]

    def read(self, net, text, special):
        """Walks the wiring of one net statement. Raises ValueError on anything it can't follow."""
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        rule = None
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if match:
            rule = self.rules.get(match.group(1))
            if rule is None:
                raise ValueError(f"unknown rule {match.group(1)}")
        i = tokens.index("+") if "+" in tokens else len(tokens)
        while i < len(tokens) and tokens[i] != ";":
            if tokens[i] == "NEW":
                i = self.path(net, tokens, i + 1, special, rule)
            elif tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = self.path(net, tokens, i + 2, special, rule)
            elif tokens[i] == "+" and tokens[i + 1] == "SHIELD":
                i = self.path(net, tokens, i + 3, special, rule)
            elif tokens[i] == "+" and tokens[i + 1] in ("RECT", "POLYGON"):
                layer = tokens[i + 2]
                close = i + 3
                points = []
                while close < len(tokens) and tokens[close] == "(":
                    point, close = parse_point(tokens, close, points[-1] if points else (0.0, 0.0), self.units)
                    points.append(point)
                if len(points) < 2:
                    raise ValueError(f"bad {tokens[i + 1]}")
                xs, ys = [x for x, _ in points], [y for _, y in points]
                self.add(net, layer, (min(xs), min(ys), max(xs), max(ys)))
                i = close
            else:
                i += 1

    def path(self, net, tokens, i, special, rule):
        layer = tokens[i]
        if layer not in self.layers:
            raise ValueError(f"unknown layer {layer}")
        i += 1
        info = self.layers[layer]
        width = info.get("width", 0.0)
        if rule and layer in rule:
            width = rule[layer]
        if special:
            width = int(tokens[i]) / self.units
            i += 1
        extension = 0.0 if special else width / 2
        last = None
        while i < len(tokens) and tokens[i] not in ("NEW", ";"):
            token = tokens[i]
            if token == "+":
                if tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
                    continue
                break
            if token in ("TAPER",):
                i += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif token == "(":
                point, i = parse_point(tokens, i, last or (0.0, 0.0), self.units)
                if last is not None and point != last:
                    (xa, ya), (xb, yb) = last, point
                    half = width / 2
                    if xa == xb:
                        rect = (xa - half, min(ya, yb) - extension, xa + half, max(ya, yb) + extension)
                    elif ya == yb:
                        rect = (min(xa, xb) - extension, ya - half, max(xa, xb) + extension, ya + half)
                    else:
                        raise ValueError("diagonal wire")
                    self.add(net, layer, rect)
                last = point
            elif token == "VIRTUAL":
                last, i = parse_point(tokens, i + 1, last or (0.0, 0.0), self.units)
            elif token == "RECT":
                if last is None:
                    raise ValueError("RECT before a point")
                offsets, i = tokens[i + 1:i + 7], i + 7
                if offsets[0] != "(" or offsets[5] != ")":
                    raise ValueError("bad RECT")
                dx0, dy0, dx1, dy1 = (int(value) / self.units for value in offsets[1:5])
                self.add(net, layer, (last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                      last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)))
            elif token == "DO":
                # A via array: DO columns BY rows STEP x y.
                if last is None or tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                    raise ValueError("bad via array")
                columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                step_x, step_y = int(tokens[i + 5]) / self.units, int(tokens[i + 6]) / self.units
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            for via_layer, x0, y0, x1, y1 in self.via_shapes(self.last_via):
                                ox, oy = last[0] + column * step_x, last[1] + row * step_y
                                self.add(net, via_layer, (ox + x0, oy + y0, ox + x1, oy + y1))
                i += 7
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]$]*", token):
                if last is None:
                    raise ValueError(f"via {token} before a point")
                shapes = self.via_shapes(token)
                for via_layer, x0, y0, x1, y1 in shapes:
                    self.add(net, via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                self.last_via = token
                others = [shape[0] for shape in shapes if shape[0] in self.routing_layers and shape[0] != layer]
                if others:
                    layer = others[0]
                    info = self.layers[layer]
                    if not special:
                        width = rule[layer] if rule and layer in rule else info.get("width", 0.0)
                        extension = width / 2
                i += 1
            else:
                raise ValueError(f"unexpected '{token}'")
        return i


def read_def_vias(statement, units):
    """Shapes of a via of the DEF's VIAS section, by rectangles or by its generate rule."""
    name = statement.split()[1]
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
        shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                     r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
    if rule:
        cut_w, cut_h = int(rule.group(1)) / units, int(rule.group(2)) / units
        bottom, top = rule.group(3), rule.group(5)
        space_x, space_y = int(rule.group(6)) / units, int(rule.group(7)) / units
        enclosure = [int(rule.group(index)) / units for index in range(8, 12)]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
        ox, oy = (int(origin.group(1)) / units, int(origin.group(2)) / units) if origin else (0.0, 0.0)
        offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        offsets = [int(value) / units for value in offset.groups()] if offset else [0.0] * 4
        half_w = (columns * cut_w + (columns - 1) * space_x) / 2
        half_h = (rows * cut_h + (rows - 1) * space_y) / 2
        for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
                                      (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
            shapes.append((layer, ox + dx - half_w - ex, oy + dy - half_h - ey, ox + dx + half_w + ex, oy + dy + half_h + ey))
    elif "+ VIARULE" in statement:
        raise ValueError("generated via without its sizes")
    if not shapes:
        raise ValueError("via without shapes")
    return name, shapes


def read_def(path, masters, drop):
    """Header, components and net connections, with the set named by drop left out."""
    if not Path(path).is_file():
        raise InputError(f"no DEF {path}")
    design = {"units": None, "die": None, "rows": [], "tracks": [], "components": {}, "nets": {},
              "seen": set(), "vias": {}, "rules": {}, "wiring": [], "special": [], "dropped": 0}
    units = None
    for kind, text, number in def_statements(path):
        try:
            if kind == "HEADER":
                words = text.split()
                if words[0] == "UNITS":
                    units = design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = tuple(value / units for value in values[:4])
                elif words[0] == "ROW":
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    design["rows"].append((x, y, int(match.group(3)) * int(match.group(5)) / units,
                                           int(match.group(4)) * max(int(match.group(6)), 0) / units))
                elif words[0] == "TRACKS":
                    match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+) ;$", text)
                    for layer in match.group(5).split():
                        design["tracks"].append((match.group(1), int(match.group(2)) / units, int(match.group(3)),
                                                 int(match.group(4)) / units, layer))
            elif kind == "BEGIN":
                if units is None:
                    raise InputError(f"line {number}: {text} before UNITS")
                design["seen"].add(text)
            elif kind == "NONDEFAULTRULES":
                design["rules"][text.split()[1]] = {layer: int(width) / units for layer, width
                                                    in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
            elif kind == "VIAS":
                name, shapes = read_def_vias(text, units)
                design["vias"][name] = shapes
            elif kind == "COMPONENTS":
                match = COMPONENT.match(text)
                name, master = match.group(1), match.group(2)
                if dropped(name, drop):
                    design["dropped"] += 1
                    continue
                if master not in masters:
                    raise InputError(f"line {number}: master {master} of {name} is in no LEF")
                place = PLACEMENT.search(text + " ")
                if not place and re.search(r"\+ (PLACED|FIXED|COVER)\b", text):
                    raise ValueError("bad placement")
                entry = {"master": master, "location": None, "orientation": None}
                if place:
                    entry["location"] = (int(place.group(2)) / units, int(place.group(3)) / units)
                    entry["orientation"] = place.group(4)
                design["components"][name] = entry
            elif kind in ("NETS", "SPECIALNETS"):
                head = text.split(" + ")[0]
                words = head.split()
                if words[0] != "-" or len(words) < 2:
                    raise ValueError("no net name")
                name = words[1]
                if dropped(name, drop):
                    continue
                connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)
                if len(re.findall(r"\(", head)) != len(connections):
                    raise ValueError("bad connection")
                if kind == "NETS":
                    design["nets"][name] = [(instance, pin) for instance, pin in connections if not dropped(instance, drop)]
                if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD|RECT|POLYGON) ", text):
                    design["special" if kind == "SPECIALNETS" else "wiring"].append((name, text, number))
        except InputError:
            raise
        except (AttributeError, ValueError, IndexError, TypeError) as error:
            raise InputError(f"line {number}: can't read {kind} statement ({error}): {text[:80]}")
    if units is None or design["die"] is None:
        raise InputError("the DEF has no UNITS or DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section not in design["seen"]:
            raise InputError(f"the DEF has no {section} section")
    if not design["rows"]:
        raise InputError("the DEF has no rows")
    return design


def dropped(name, drop):
    return drop is not None and name.startswith(drop + "_")


# SPARE SETS
def find_sets(components, nets):
    sets = defaultdict(dict)
    unknown = []
    for name, entry in components.items():
        match = SPARE_CELL.fullmatch(name)
        if not match:
            continue
        kind, number, role = match.groups()
        if role not in KINDS[kind]:
            unknown.append(name)
            continue
        sets[(kind, int(number))][role] = name
    return sets, unknown


def set_name(key):
    return f"{key[0]}{key[1]}"


def centre(entry, masters):
    width, height = placed_size(masters[entry["master"]]["size"], entry["orientation"])
    return entry["location"][0] + width / 2, entry["location"][1] + height / 2


def plain(name):
    return name.replace("\\", "")


def bank(name):
    """The first two levels of a register's path, without bit indices or the register's suffix."""
    levels = plain(name).split("$")[0].split(".")[:2]
    levels[-1] = re.sub(r"(\[\d+\])+$", "", levels[-1])
    return ".".join(levels)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="um, Manhattan, register to a general set's centre")
    parser.add_argument("--min-free-tracks", type=int, default=1)
    parser.add_argument("--drop-set", help="read the layout without this set, such as general3")
    parser.add_argument("--nearest", type=int, default=WIDE_BITS, help="registers listed for each register-width set")
    args = parser.parse_args()

    report = Report()
    drop = None
    if args.drop_set:
        drop = args.drop_set if args.drop_set.startswith("spare_") else f"spare_{args.drop_set}"
    try:
        layers, lef_vias, masters = read_lef(args.lef)
        design = read_def(args.def_file, masters, drop)
    except (OSError, InputError) as error:
        report.result("inputs", False, str(error))
        return report

    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    print(f"spare-check: {args.def_file}" + (f" without {drop}" if drop else ""))

    # SETS
    sets, unknown = find_sets(components, nets)
    if drop and not design["dropped"]:
        report.result("sets", False, f"no cell of {drop} to drop")
        return report
    if not sets:
        report.result("sets", False, "no spare set in the layout")
        return report
    incomplete = {}
    for key, roles in sorted(sets.items()):
        problems = []
        expected = KINDS[key[0]]
        missing = sorted(set(expected) - set(roles))
        if missing:
            problems.append("no " + ", ".join(missing))
        for role, instance in roles.items():
            entry = components[instance]
            if entry["master"] != expected[role] + CELL_SUFFIX:
                problems.append(f"{role} is {entry['master']}")
            if entry["location"] is None:
                problems.append(f"{role} unplaced")
        for role, level in (("tie_low", "low"), ("tie_high", "high")):
            tie = roles.get(role)
            net = f"spare_{set_name(key)}_{level}"
            outputs = [pin for pin, info in masters[components[tie]["master"]]["pins"].items()
                       if info["direction"] == "OUTPUT"] if tie else []
            if tie and not any(net_of.get((tie, pin)) == net for pin in outputs):
                problems.append(f"{role} does not drive {net}")
        if problems:
            incomplete[key] = problems
    counts = {kind: sum(1 for key in sets if key[0] == kind) for kind in KINDS}
    detail = ", ".join(f"{counts[kind]} {KIND_NAMES[kind]}" for kind in KINDS)
    faults = [f"{set_name(key)}: {'; '.join(problems)}" for key, problems in sorted(incomplete.items())]
    faults += [f"{name} has an unknown role" for name in sorted(unknown)]
    report.result("sets", not faults, f"{detail} sets, " + (f"{len(faults)} faulty, such as {faults[0]}" if faults
                                                            else "each complete with the right masters and tie nets"))

    # AREA
    spare_cells = [instance for roles in sets.values() for instance in roles.values()]
    spare_area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                     for name in spare_cells)
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] + row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, entry in components.items():
        master = masters[entry["master"]]
        if entry["location"] is not None and not master["class"].startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP")):
            cell_area += master["size"][0] * master["size"][1]
    report.note("area", f"{len(spare_cells)} spare cells, {spare_area:.1f} um2, {100 * spare_area / core_area:.3f}% of the "
                        f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core and "
                        f"{100 * spare_area / cell_area:.2f}% of the placed standard cells (filler and taps left out)")

    # TAKEN SPARES
    taken = defaultdict(list)
    for key, roles in sorted(sets.items()):
        ties = {f"spare_{set_name(key)}_low", f"spare_{set_name(key)}_high"}
        for role, instance in sorted(roles.items()):
            pins = masters[components[instance]["master"]]["pins"]
            inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            if any(net_of.get((instance, pin)) not in ties for pin in inputs):
                taken[key].append(role)
    for key, roles in sorted(taken.items()):
        report.note(f"taken in {set_name(key)}", ", ".join(roles))
    if not taken:
        report.note("taken", "none, every spare input is on its set's tie nets")

    # MACROS AND CHANNELS
    macros = {}
    for name, entry in components.items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") and entry["location"] is not None:
            size = master["size"]
            box = transform((0.0, 0.0) + size, size, entry["location"], entry["orientation"])
            pins = [transform(shape[1:], size, entry["location"], entry["orientation"])
                    for info in master["pins"].values() if info["use"] not in ("POWER", "GROUND")
                    for shape in info["shapes"]]
            macros[name] = {"box": box, "pins": pins}
    if not macros:
        report.result("macros", False, "no placed macro (LEF CLASS BLOCK) in the layout")
        return report

    def pins_on(name, side):
        box = macros[name]["box"]
        pins = macros[name]["pins"]
        if side == "east":
            return bool(pins) and all(abs(pin[2] - box[2]) <= EDGE_TOLERANCE for pin in pins)
        return bool(pins) and all(abs(pin[0] - box[0]) <= EDGE_TOLERANCE for pin in pins)

    channels = []
    for west, west_macro in macros.items():
        for east, east_macro in macros.items():
            a, b = west_macro["box"], east_macro["box"]
            gap = b[0] - a[2]
            y0, y1 = max(a[1], b[1]), min(a[3], b[3])
            if west == east or gap <= 0 or gap > CHANNEL_WIDTH or y1 <= y0:
                continue
            rect = (a[2], y0, b[0], y1)
            if any(other not in (west, east) and m["box"][0] < rect[2] and m["box"][2] > rect[0]
                   and m["box"][1] < rect[3] and m["box"][3] > rect[1] for other, m in macros.items()):
                continue
            if pins_on(west, "east") and pins_on(east, "west"):
                channels.append((rect, west, east))
    report.result("macros", True, f"{len(macros)} macros, {len(channels)} channels between facing pin edges")
    for rect, west, east in sorted(channels):
        report.note("channel", f"x {rect[0]:.3f} to {rect[2]:.3f}, y {rect[1]:.3f} to {rect[3]:.3f} um, "
                               f"between {plain(west)} and {plain(east)}")

    # REACH
    registers = {name: centre(entry, masters) for name, entry in components.items()
                 if REGISTER.match(entry["master"]) and entry["location"] is not None}
    if not registers:
        report.result("reach", False, "no placed register (DFF, SDF, ASYNC_DFF) in the layout")
        return report
    centres = {}
    for key, roles in sets.items():
        points = [centre(components[instance], masters) for instance in roles.values() if components[instance]["location"]]
        if points:
            centres[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    usable = [(key, centres[key]) for key in sets
              if key[0] == "general" and key not in incomplete and key not in taken and key in centres]

    def nearest(point):
        best = None
        for key, (cx, cy) in usable:
            distance = abs(point[0] - cx) + abs(point[1] - cy)
            if best is None or distance < best[0]:
                best = (distance, key)
        return best

    def inside(point):
        return any(rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3] for rect, _, _ in channels)

    if not usable:
        report.result("reach", False, f"{len(registers)} registers and no complete general set with nothing taken")
    else:
        outer = []
        inner = []
        for name, point in registers.items():
            distance, key = nearest(point)
            (inner if inside(point) else outer).append((distance, name, key))
        if outer:
            distance, name, key = max(outer)
            beyond = sum(1 for item in outer if item[0] > args.reach)
            report.result("reach", beyond == 0,
                          f"{len(outer)} registers outside the channels, {len(usable)} usable general sets, farthest "
                          f"{plain(name)} at {distance:.1f} um from {set_name(key)}, "
                          f"{beyond} beyond {args.reach:g} um")
        else:
            report.result("reach", False, "no register outside the channels")
        if inner:
            distance, name, key = max(inner)
            report.note("reach in channels", f"{len(inner)} registers, farthest {plain(name)} at "
                                             f"{distance:.1f} um from {set_name(key)}")
        else:
            report.note("reach in channels", "no register inside a channel")

    # REGISTER-WIDTH SETS
    for key in sorted(key for key in sets if key[0] == "wide"):
        if key not in centres:
            continue
        cx, cy = centres[key]
        closest = sorted((abs(x - cx) + abs(y - cy), name) for name, (x, y) in registers.items())[:args.nearest]
        banks = defaultdict(list)
        for distance, name in closest:
            banks[bank(name)].append(distance)
        listed = ", ".join(f"{name} {len(found)} at {min(found):.1f}" + (f" to {max(found):.1f}" if len(found) > 1 else "")
                           + " um" for name, found in sorted(banks.items(), key=lambda item: min(item[1])))
        report.note(f"{set_name(key)} at ({cx:.1f}, {cy:.1f})", f"nearest {len(closest)} registers: {listed}")

    # M2 TRACKS OVER SPARE INPUTS
    tracks = sorted({start + index * step for axis, start, count, step, layer in design["tracks"]
                     if layer == TRACK_LAYER and axis == "Y" for index in range(count)})
    if not tracks:
        report.result("M2 access", False, f"the DEF has no Y tracks on {TRACK_LAYER}")
        return report
    info = layers[TRACK_LAYER]
    reach = info["spacing"] + info["width"] / 2
    inputs = []
    for roles in sets.values():
        for instance in roles.values():
            entry = components[instance]
            master = masters[entry["master"]]
            if entry["location"] is None:
                continue
            for pin, pin_info in sorted(master["pins"].items()):
                if pin_info["direction"] != "INPUT" or pin_info["use"] != "SIGNAL":
                    continue
                shapes = [transform(shape[1:], master["size"], entry["location"], entry["orientation"])
                          for shape in pin_info["shapes"] if shape[0] == PIN_LAYER]
                if not shapes:
                    raise InputError(f"{entry['master']} pin {pin} has no {PIN_LAYER} shape")
                box = (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes), max(s[3] for s in shapes))
                over = tracks[bisect.bisect_left(tracks, box[1] - 1e-9):bisect.bisect_right(tracks, box[3] + 1e-9)]
                inputs.append((instance, pin, box, over))
    windows = [(box[0] - info["spacing"], box[1] - reach, box[2] + info["spacing"], box[3] + reach)
               for _, _, box, _ in inputs]
    wiring = Wiring(windows, layers, {**lef_vias, **design["vias"]}, design["units"], design["rules"])
    for source, special in ((design["wiring"], False), (design["special"], True)):
        for net, text, number in source:
            try:
                wiring.read(net, text, special)
            except (ValueError, IndexError) as error:
                raise InputError(f"line {number}: can't follow the wiring of {net} ({error})")
    free_total = 0
    short = 0
    fewest = None
    for index, (instance, pin, box, over) in enumerate(inputs):
        own = net_of.get((instance, pin))
        others = [rect for net, rect in wiring.found.get(index, ()) if net != own and not TIE_NET.fullmatch(net)]
        free = 0
        for track in over:
            if not any(rect[1] - reach + EPSILON < track < rect[3] + reach - EPSILON
                       and rect[0] - info["spacing"] + EPSILON < box[2] and rect[2] + info["spacing"] - EPSILON > box[0]
                       for rect in others):
                free += 1
        free_total += free
        short += free < args.min_free_tracks
        if fewest is None or free < fewest[0]:
            fewest = (free, instance, pin, len(over))
    wired = f"{len(design['wiring'])} routed nets" if design["wiring"] else "no wiring in the DEF"
    if inputs:
        report.result("M2 access", short == 0,
                      f"{free_total} free M2 tracks over {len(inputs)} spare input pins ({wired}), fewest {fewest[0]} of "
                      f"{fewest[3]} at {fewest[1]}/{fewest[2]}, {short} pins under {args.min_free_tracks}")
    else:
        report.result("M2 access", False, "no spare input pins")
    return report


if __name__ == "__main__":
    try:
        outcome = main()
        failed = outcome.failures > 0
    except InputError as error:
        print(f"spare-check: FAIL  inputs: {error}")
        failed = True
    except Exception:
        traceback.print_exc()
        print("spare-check: FAIL  the check stopped before its end")
        failed = True
    print(f"spare-check: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)
