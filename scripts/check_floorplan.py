#!/usr/bin/env python3

import argparse
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path

# TARGETS
# The specification's figures, and the floorplan's own keep-out around every macro.
UTILIZATION = {"a0": 42.0, "b0": 48.0}
UTILIZATION_TOLERANCE = 0.5
WIDTH_TO_HEIGHT = 1.6
B0_CORNER_CLEARANCE = 5.0
SIGNAL_LAYERS = ("M2", "M7")
POWER_LAYERS = ("M8", "M9")
POWER_TRACK_SHARE = 5.0
USABLE_GAP = 1.0  # um of free track between supply shapes that a signal can still use
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
MACRO_KEEP_OUT = 2.0
CHAINS = 8
CHAIN_SPREAD = 0.10
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
SIDES = (
    ("north", r"rf_src_[ab]\[\d+\]|rf_result(\[\d+\])?|rf_result_valid"),
    ("west", r"clk|axi_clk|rst_n|axi_rst_n|disp_\w+(\[\d+\])?"),
    ("east", r"ls_byp_data\[\d+\]|ls_byp_valid"),
    ("south", r"s_axi_\w+(\[\d+\])?|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
)


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


# LEF
def read_lef(paths):
    layers = {}
    masters = {}
    for path in paths:
        layer = None
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and master is None and len(words) == 2:
                layer = layers.setdefault(words[1], {})
            elif key == "END" and layer is not None and master is None and len(words) == 2 and words[1] in layers:
                layer = None
            elif layer is not None and key in ("DIRECTION", "TYPE") and len(words) > 1:
                layer.setdefault(key.lower(), words[1])
            elif layer is not None and key in ("WIDTH", "SPACING") and len(words) == 2:
                layer.setdefault(key.lower(), float(words[1]))
            elif key == "MACRO":
                master = masters.setdefault(words[1], {"pins": {}, "class": "", "size": (0.0, 0.0)})
            elif master is not None and key == "CLASS" and not master["class"]:
                master["class"] = " ".join(words[1:])
            elif master is not None and key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and key == "PIN":
                pin = words[1]
            elif master is not None and pin and key == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and key == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif master is masters.get(words[1]):
                    master = None
    return layers, masters


# NETLIST
def netlist_areas(netlist, top, masters):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"module {top} not in {netlist}")
    body = text[start.start():text.find("endmodule", start.start())]
    cells = 0.0
    macros = 0.0
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in masters:
            width, height = masters[master]["size"]
            if masters[master]["class"].startswith("BLOCK"):
                macros += width * height
            else:
                cells += width * height
    return cells, macros


# DEF
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + int(count_x) * int(step_x) / units, y + int(count_y) * max(int(step_y), 0) / units))
    design["rows"] = boxes

    design["tracks"] = defaultdict(dict)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][layer][axis] = (int(start) / units, int(count), int(step) / units)

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        entry = {"master": words[2], "status": "UNPLACED", "location": None, "orientation": None}
        if place:
            entry["status"] = place.group(1)
            entry["location"] = (int(place.group(2)) / units, int(place.group(3)) / units)
            entry["orientation"] = place.group(4)
        design["components"][words[1]] = entry

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        entry = {"net": words[4] if len(words) > 4 else None, "layer": None, "location": None,
                 "use": use.group(1) if use else "SIGNAL"}
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            entry["layer"] = layer.group(1)
            entry["location"] = ((int(place.group(2)) + (x0 + x1) / 2) / units,
                                 (int(place.group(3)) + (y0 + y1) / 2) / units)
        design["pins"][words[1]] = entry

    design["nets"] = {}
    design["net_layers"] = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", statement.split(" + ")[0])
        design["nets"][name] = [(instance, pin) for instance, pin in connections]
        # A path of one point only lands a via on its layer, as routed nets do on M1 at the pins.
        for path in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            layer = path.split()[0]
            if len(re.findall(r"\(", path.split("VIA")[0])) >= 2 or "RECT" in path:
                design["net_layers"].add(layer)

    design["vias"] = read_vias(statements(text, "VIAS"), units)
    design["special"] = statements(text, "SPECIALNETS")
    return design


def read_vias(entries, units):
    vias = {}
    for statement in entries:
        name = statement.split()[1]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement, re.S)
        if rule:
            cut_w, cut_h = int(rule.group(1)) / units, int(rule.group(2)) / units
            bottom, top = rule.group(3), rule.group(5)
            space_x, space_y = int(rule.group(6)) / units, int(rule.group(7)) / units
            enclosure = [int(rule.group(i)) / units for i in range(8, 12)]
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
                shapes.append((layer, ox + dx - half_w - ex, oy + dy - half_h - ey,
                               ox + dx + half_w + ex, oy + dy + half_h + ey))
        vias[name] = shapes
    return vias


def special_shapes(design, lef_vias):
    """Rectangles of the supply nets by layer, from their wires and vias."""
    units = design["units"]
    shapes = defaultdict(list)
    for statement in design["special"]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        i = 0
        layer = None
        width = 0.0
        last = None
        path = []

        def flush():
            for (xa, ya), (xb, yb) in zip(path, path[1:]):
                half = width / 2
                if xa == xb:
                    shapes[layer].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
                else:
                    shapes[layer].append((min(xa, xb), ya - half, max(xa, xb), ya + half))

        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 2 < len(tokens):
                if path:
                    flush()
                layer = tokens[i + 1]
                width = int(tokens[i + 2]) / units if tokens[i + 2].lstrip("-").isdigit() else 0.0
                path = []
                last = None
                i += 3
                continue
            if token == "RECT" and i + 1 < len(tokens) and tokens[i + 1] != "(":
                values = [tokens[j] for j in range(i + 2, i + 12) if tokens[j] not in ("(", ")")][:4]
                x0, y0, x1, y1 = (int(value) / units for value in values)
                shapes[tokens[i + 1]].append((x0, y0, x1, y1))
                i += 12
                continue
            if token == "(" and layer is None:
                i = tokens.index(")", i) + 1
                continue
            if token == "(":
                x_text, y_text = tokens[i + 1], tokens[i + 2]
                x = last[0] if x_text == "*" else int(x_text) / units
                y = last[1] if y_text == "*" else int(y_text) / units
                last = (x, y)
                path.append(last)
                close = tokens.index(")", i)
                i = close + 1
                if i < len(tokens) and tokens[i] not in ("(", "NEW", "+", ")") and not tokens[i].isdigit():
                    via = tokens[i]
                    for via_layer, x0, y0, x1, y1 in design["vias"].get(via) or lef_vias.get(via, []):
                        shapes[via_layer].append((x + x0, y + y0, x + x1, y + y1))
                    path = []
                    i += 1
                continue
            i += 1
        if path:
            flush()
    return shapes


def read_lef_vias(path):
    vias = {}
    current = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            current = vias.setdefault(words[1], [])
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
        elif current is not None and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            current.append((layer, x0, y0, x1, y1))
        elif current is not None and words[0] == "END":
            current = None
    return vias


def track_share(shapes, design, layers, layer):
    """Share of a layer's track length inside the core that supply shapes block, short gaps counted in."""
    info = layers[layer]
    vertical = info.get("direction") == "VERTICAL"
    axis = "X" if vertical else "Y"
    if axis not in design["tracks"].get(layer, {}):
        raise ValueError(f"no {axis} tracks on {layer}")
    start, count, step = design["tracks"][layer][axis]
    core = design["core"]
    low, high = (core[0], core[2]) if vertical else (core[1], core[3])
    along_low, along_high = (core[1], core[3]) if vertical else (core[0], core[2])
    reach = info.get("spacing", 0.0) + info.get("width", 0.0) / 2
    blocked = defaultdict(list)
    for x0, y0, x1, y1 in shapes.get(layer, []):
        across = (x0, x1) if vertical else (y0, y1)
        along = (max(y0, along_low), min(y1, along_high)) if vertical else (max(x0, along_low), min(x1, along_high))
        if along[1] <= along[0]:
            continue
        first = max(0, int((across[0] - reach - start) // step))
        for index in range(first, count):
            position = start + index * step
            if position >= across[1] + reach:
                break
            if position > across[0] - reach:
                blocked[index].append(along)
    total = 0.0
    for intervals in blocked.values():
        intervals.sort()
        begin, end = intervals[0]
        for a, b in intervals[1:]:
            if a - end < USABLE_GAP:
                end = max(end, b)
            else:
                total += end - begin
                begin, end = a, b
        total += end - begin
    inside = sum(1 for index in range(count) if low <= start + index * step <= high)
    return 100.0 * total / (inside * (along_high - along_low))


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# SCAN TRACING
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.nets = design["nets"]
        self.net_of = {}
        self.driver = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if design["port_directions"].get(pin) == "INPUT":
                        self.driver[net] = (instance, pin)
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def cell(self, instance):
        return self.components[instance]["master"] if instance in self.components else ""

    def direction(self, instance, pin):
        return self.masters.get(self.cell(instance), {}).get("pins", {}).get(pin)

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance == "PIN" or self.direction(instance, pin) == "INPUT"]

    def next_element(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                cell = self.cell(instance)
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((instance, pin))
                elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                    queue.append(self.net_of.get((instance, "Y")))
                elif (cell.startswith("SDF") and pin == "SI") or (cell.startswith("DLL") and pin == "D"):
                    found.append((instance, pin))
        return found

    def source(self, net, through_gates=False):
        """The port behind a net, through buffers, pairs of inverters and, if asked, clock gates."""
        seen = set()
        inverted = False
        while net and net not in seen:
            seen.add(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return None
            if instance == "PIN":
                return None if inverted else pin
            cell = self.cell(instance)
            if re.match(r"(BUF|HB|INV)", cell):
                inverted ^= cell.startswith("INV")
                net = self.net_of.get((instance, "A"))
            elif through_gates and cell.startswith("ICG"):
                net = self.net_of.get((instance, "CLK"))
            else:
                return f"{instance}/{pin}"
        return None


def check_scan(check, design, masters):
    netlist = Netlist(design, masters)
    components = design["components"]
    flops = {name for name, entry in components.items() if entry["master"].startswith("SDF")}
    plain = sorted(name for name, entry in components.items() if entry["master"].startswith("DFF"))
    check.result("scan flops", bool(flops) and not plain,
                 f"{len(flops)} scan flops, {len(plain)} other flops" + (f" such as {plain[0]}" if plain else ""))

    clocks = {}
    for name, entry in components.items():
        if re.match(r"SDF|DLL", entry["master"]):
            clocks[name] = netlist.source(netlist.net_of.get((name, "CLK")), through_gates=True)

    inputs = sorted((pin for pin in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin)), key=lambda pin: int(pin[8:-1]))
    lengths = []
    on_chain = set()
    problems = []
    lockups = 0
    for port in inputs:
        chain = port[8:-1]
        net = netlist.net_of.get(("PIN", port))
        count = 0
        flop = None
        lockup = None
        end = None
        while net:
            found = netlist.next_element(net)
            if len(found) != 1:
                problems.append(f"chain {chain} forks or stops after {count} flops ({len(found)} ways on)")
                break
            instance, pin = found[0]
            if instance == "PIN":
                end = pin
                break
            if instance in on_chain:
                problems.append(f"chain {chain} loops at {instance}")
                break
            on_chain.add(instance)
            if pin == "D":
                lockups += 1
                if flop is None or lockup or clocks.get(instance) != clocks.get(flop):
                    problems.append(f"lockup {instance} of chain {chain} is not on its launching flop's clock")
                lockup = instance
                net = netlist.net_of.get((instance, "Q"))
                continue
            if flop is not None and clocks.get(flop) != clocks.get(instance) and not lockup:
                problems.append(f"chain {chain} passes from {clocks.get(flop)} to {clocks.get(instance)} "
                                f"without a lockup at {instance}")
            count += 1
            flop = instance
            lockup = None
            net = netlist.net_of.get((instance, "QN"))
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end or 'nothing'}")
        lengths.append(count)
    check.result("scan chains", len(inputs) == CHAINS and not problems,
                 f"{len(inputs)} chains from scan_in to scan_out, {lockups} lockup latches"
                 + ("; " + "; ".join(problems[:4]) if problems else ""))
    stray = flops - on_chain
    check.result("scan coverage", bool(flops) and not stray,
                 f"{len(flops) - len(stray)} of {len(flops)} scan flops on a chain"
                 + (f", {sorted(stray)[0]} is not" if stray else ""))
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        check.result("scan chain balance", spread <= CHAIN_SPREAD,
                     f"{min(lengths)} to {max(lengths)} flops a chain, {100 * spread:.1f}% apart")
    else:
        check.result("scan chain balance", False, f"chain lengths {lengths}")

    enables = [name for name, entry in components.items() if re.match(r"SDF|ICG", entry["master"])]
    wrong = [name for name in enables if netlist.source(netlist.net_of.get((name, "SE"))) != "scan_en"]
    check.result("scan enable", bool(enables) and not wrong,
                 f"{len(enables) - len(wrong)} of {len(enables)} SE pins of flops and clock gates on scan_en"
                 + (f", {wrong[0]} is not" if wrong else ""))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="arras_gfu")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--variant", choices=["a0", "b0", "b0_fast"], required=True)
    args = parser.parse_args()

    check = Check()
    try:
        layers, masters = read_lef(args.lef)
        lef_vias = read_lef_vias(args.lef[0])
        design = read_def(args.def_file)
        design["port_directions"] = {}
        for statement in statements(Path(args.def_file).read_text(), "PINS"):
            match = re.search(r"^- (\S+) .*\+ DIRECTION (\S+)", statement)
            if match:
                design["port_directions"][match.group(1)] = match.group(2)
        settings = read_config(args.config)
        cell_area, macro_area = netlist_areas(args.netlist, args.top, masters)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    die = design["die"]
    if not design["rows"]:
        print("FAIL  inputs: the DEF has no rows")
        return 1
    core = (min(b[0] for b in design["rows"]), min(b[1] for b in design["rows"]),
            max(b[2] for b in design["rows"]), max(b[3] for b in design["rows"]))
    design["core"] = core
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    components = design["components"]

    # SETTINGS
    # The fast grade keeps B0's die, which B0's netlist sized.
    outline = "a0" if args.variant == "a0" else "b0"
    target = UTILIZATION[outline]
    setting = settings.get(f"utilization_{outline}")
    check.result("utilization setting", setting is not None and float(setting) == target,
                 f"flow sets {setting}%, target {target}%")
    ratio = settings.get("OUTLINE_WIDTH_TO_HEIGHT")
    check.result("aspect setting", ratio is not None and float(ratio) == WIDTH_TO_HEIGHT,
                 f"flow sets width {ratio} times the height, target {WIDTH_TO_HEIGHT}")
    layer_range = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    power = tuple((settings.get("POWER_LAYERS") or "").split())
    check.result("routing layer settings", layer_range == SIGNAL_LAYERS and power == POWER_LAYERS,
                 f"signals {layer_range[0]} to {layer_range[1]}, power on {' '.join(power) or 'nothing'}")

    # UTILIZATION AND OUTLINE
    start = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    start_text = (f"{start:.2f}% of a {core_width:.2f} x {core_height:.2f} um core "
                  f"({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros in the netlist)")
    if args.variant == "b0_fast":
        print(f"      starting utilization {start_text}, not judged: the die is B0's")
    else:
        check.result("starting utilization", abs(start - target) <= UTILIZATION_TOLERANCE, start_text)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    fixed = [float(value) for value in (settings.get(f"die_{outline}") or "").split()]
    check.result("fixed die", len(fixed) == 2 and abs(die_width - fixed[0]) < 1e-3 and abs(die_height - fixed[1]) < 1e-3,
                 f"die {die_width:.3f} x {die_height:.3f} um, flow sets {' x '.join(f'{v:.3f}' for v in fixed) or 'nothing'}")
    if args.variant == "a0":
        check.result("outline", abs(die_width / die_height - WIDTH_TO_HEIGHT) <= 0.01,
                     f"die {die_width:.3f} x {die_height:.3f} um, width {die_width / die_height:.3f} times the height")
    placed_area = 0.0
    for name, entry in components.items():
        master = masters.get(entry["master"])
        if master and not master["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")):
            placed_area += master["size"][0] * master["size"][1]
    print(f"      placed utilization {100.0 * placed_area / (core_width * core_height):.2f}% "
          f"(cells, taps and macros over the core)")

    unplaced = [name for name, entry in components.items() if entry["status"] == "UNPLACED"]
    check.result("placement", not unplaced, f"{len(components) - len(unplaced)} of {len(components)} instances placed")

    # MACROS
    macros = {name: entry for name, entry in components.items()
              if masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    wrong = []
    outside = []
    for name, entry in macros.items():
        width, height = masters[entry["master"]]["size"]
        if entry["orientation"] not in MACRO_ORIENTATIONS:
            wrong.append(f"{name} {entry['orientation']}")
            width, height = height, width
        x, y = entry["location"] or (0.0, 0.0)
        boxes[name] = (x, y, x + width, y + height)
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside.append(name)
    check.result("macro orientation", len(macros) == 18 and not wrong,
                 f"{len(macros)} macros, all R0, MY, MX or R180" if not wrong else f"turned: {', '.join(wrong[:3])}")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check.result("macro legality", not outside and not overlaps,
                 f"{len(outside)} outside the core, {len(overlaps)} overlapping pairs")
    intruders = []
    for name, entry in components.items():
        if name in macros or not entry["location"]:
            continue
        master = masters.get(entry["master"])
        if not master:
            continue
        x, y = entry["location"]
        width, height = master["size"]
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            reach = MACRO_KEEP_OUT - 1e-3
            if x < mx1 + reach and x + width > mx0 - reach and y < my1 + reach and y + height > my0 - reach:
                intruders.append(f"{name} by {macro}")
                break
    check.result("macro keep-out", not intruders,
                 f"no cell within {MACRO_KEEP_OUT} um of a macro" if not intruders
                 else f"{len(intruders)} cells inside, such as {intruders[0]}")

    # PINS
    pins = design["pins"]
    misplaced = []
    sides = {}
    for name, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        side = next((edge for edge, pattern in SIDES if re.fullmatch(pattern, name)), None)
        if side is None or entry["location"] is None:
            misplaced.append(f"{name} has no side")
            continue
        x, y = entry["location"]
        distance = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}
        if distance[side] > 0.5 or entry["layer"] not in EDGE_LAYERS[side]:
            misplaced.append(f"{name} at ({x:.2f}, {y:.2f}) on {entry['layer']}")
        sides[name] = side
    signal_pins = sum(1 for entry in pins.values() if entry["use"] not in ("POWER", "GROUND"))
    check.result("pin sides and layers", signal_pins == 1206 and not misplaced,
                 f"{signal_pins} signal pins" + (f", {len(misplaced)} off their edge or layer, such as {misplaced[0]}" if misplaced else
                                        ", each on its edge: north M5/M7, south M5/M7, east and west M4/M6"))

    b0_die = [float(value) for value in (settings.get("die_b0") or "0 0").split()]
    bound = b0_die[0] - B0_CORNER_CLEARANCE
    beyond = [name for name, side in sides.items() if side in ("north", "south") and pins[name]["location"][0] > bound]
    widest = max(pins[name]["location"][0] for name, side in sides.items() if side in ("north", "south"))
    check.result("B0 span", not beyond, f"north and south pins end at x {widest:.2f} um, bound {bound:.2f} um"
                 + (f"; {len(beyond)} beyond, such as {beyond[0]}" if beyond else ""))

    north = sorted((pins[name]["location"][0], name) for name, side in sides.items() if side == "north")
    lanes = [int(re.search(r"\[(\d+)\]", name).group(1)) for _, name in north if "[" in name]
    east = sorted((pins[name]["location"][1], name) for name, side in sides.items() if name.startswith("ls_byp_data"))
    east_bits = [int(re.search(r"\[(\d+)\]", name).group(1)) for _, name in east]
    check.result("pin order", lanes == sorted(lanes) and east_bits == sorted(east_bits),
                 "north bits by lane from the west, east bits in order from the south")

    # ROUTING LAYERS AND POWER
    order = [name for name, info in layers.items() if info.get("type") == "ROUTING"]
    allowed = order[order.index(SIGNAL_LAYERS[0]):order.index(SIGNAL_LAYERS[1]) + 1]
    stray_layers = sorted({entry["layer"] for entry in pins.values()
                           if entry["use"] not in ("POWER", "GROUND") and entry["layer"] not in allowed}
                          | (design["net_layers"] - set(allowed)))
    check.result("signal layers", not stray_layers,
                 f"signal pins and wires on {allowed[0]} to {allowed[-1]}" if not stray_layers
                 else f"signals on {', '.join(stray_layers)}")
    shapes = special_shapes(design, lef_vias)
    check.result("power mesh", all(shapes.get(layer) for layer in POWER_LAYERS + ("M1", "M2")),
                 ", ".join(f"{layer} {len(shapes.get(layer, []))}" for layer in ("M1", "M2") + POWER_LAYERS) + " supply shapes")
    for layer in allowed[1:]:
        try:
            share = track_share(shapes, design, layers, layer)
        except ValueError as error:
            check.result(f"power on {layer}", False, str(error))
            continue
        check.result(f"power on {layer}", share <= POWER_TRACK_SHARE, f"{share:.2f}% of the track length inside the core")

    # SCAN
    check_scan(check, design, masters)

    print(f"{'FLOORPLAN CHECK PASS' if check.failures == 0 else f'FLOORPLAN CHECK FAIL ({check.failures})'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL  the check stopped before its end")
        print("FLOORPLAN CHECK FAIL")
        sys.exit(1)
