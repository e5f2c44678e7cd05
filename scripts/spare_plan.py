#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# SET CONTENTS
# Roles in the order that their cells are placed, widest first, with the tie that holds their inputs.
# The drive of the x2 gates carries a run of about 20 um.
GENERAL_SET = [
    ("xor2", "XOR2x2", "low"),
    ("nand2", "NAND2x2", "high"),
    ("nor2", "NOR2x2", "low"),
    ("ao22", "AO22x2", "high"),
    ("and4", "AND4x2", "low"),
    ("or4", "OR4x2", "high"),
    ("ao21", "AO21x2", "low"),
    ("oa21", "OA21x2", "high"),
    ("and2", "AND2x2", "low"),
    ("or2", "OR2x2", "high"),
    ("buf", "BUFx2", "low"),
    ("inv", "INVx2", "high"),
    ("tie_low", "TIELOx1", None),
    ("tie_high", "TIEHIx1", None),
]
WIDE_SET = ([(f"and2_{bit}", "AND2x2", "low") for bit in range(8)]
            + [(f"or2_{bit}", "OR2x2", "high") for bit in range(8)]
            + [("buf", "BUFx2", "low"), ("inv", "INVx2", "high"), ("tie_low", "TIELOx1", None),
               ("tie_high", "TIEHIx1", None)])

# REGISTER BANKS
# A register-width set sits at the median of each bank that software sees or that holds control state,
# taken over the bank's registers outside the macro channels.
BANKS = [
    ("request", r"^u_regs\.request_"),
    ("response", r"^u_regs\.ack_"),
    ("count", r"^u_regs\.timeouts"),
    ("poly", r"^u_poly\.poly\\?\["),
    ("decode", r"^u_dispatch\.opcode_p1"),
]

# Units whose registers get the denser grid.
CONTROL_UNITS = r"^(u_regs|u_axi|u_dispatch|u_stream|u_result)\."

REGISTER_MASTERS = r"^(DFF|SDF|ASYNC_DFF)"


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            pins_x = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2)):
                    pins_x.append((float(rect.group(1)) + float(rect.group(3))) / 2)
            if size:
                masters[match.group(1)] = {
                    "width": float(size.group(1)), "height": float(size.group(2)),
                    "kind": kind.group(1) if kind else "CORE", "pins_x": pins_x,
                }
    return masters


# DEF
def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        raise ValueError(f"no {name} section")
    return text[start.end():text.index(f"END {name}", start.end())]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), orient, int(count), int(step)))
    if not rows:
        raise ValueError("no rows")
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        if not statement.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if not match:
            raise ValueError(f"unplaced component: {statement.strip()[:80]}")
        name, master, _, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    blockages = []
    for match in re.finditer(r"PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES"), re.S):
        blockages.append(tuple(int(value) for value in match.groups()[1:]))
    return units, rows, components, blockages


# MACROS AND CHANNELS
def macro_boxes(components, masters, units):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        info = masters.get(master)
        if info and info["kind"] == "BLOCK":
            width, height = info["width"], info["height"]
            # Pins on the east edge after the placed orientation, as the mean pin sits past the middle.
            pins = info["pins_x"]
            east = sum(pins) / len(pins) > width / 2 if pins else None
            if orient in ("FN", "MY", "S") and east is not None:
                east = not east
            boxes[name] = (x / units, y / units, x / units + width, y / units + height, east)
    return boxes


def channels(boxes, widest):
    """Gaps between two macros whose pin edges face each other, with no third macro in them."""
    found = []
    names = sorted(boxes)
    for west in names:
        for east in names:
            wx0, wy0, wx1, wy1, west_pins_east = boxes[west]
            ex0, ey0, ex1, ey1, east_pins_east = boxes[east]
            gap = ex0 - wx1
            low, high = max(wy0, ey0), min(wy1, ey1)
            if not (0 < gap <= widest and high > low):
                continue
            if west_pins_east is not True or east_pins_east is not False:
                continue
            inside = [other for other, (ox0, oy0, ox1, oy1, _) in boxes.items()
                      if other not in (west, east) and ox0 < ex0 and ox1 > wx1 and oy0 < high and oy1 > low]
            if not inside:
                found.append((wx1, low, ex0, high))
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# SITES
class Sites:
    def __init__(self, units, rows, components, masters, blockages, keep_out, channel_boxes):
        self.units = units
        self.step = rows[0][4]
        self.rows = defaultdict(list)
        for x, y, orient, count, _ in rows:
            self.rows[y].append((x, x + count * self.step, orient))
        self.row_ys = sorted(self.rows)
        self.height = min(b - a for a, b in zip(self.row_ys, self.row_ys[1:]))
        self.hard = [tuple(value / units for value in box) for box in blockages]
        for name, (master, x, y, orient) in components.items():
            info = masters.get(master)
            if info and info["kind"] == "BLOCK":
                self.hard.append((x / units - keep_out, y / units - keep_out,
                                  x / units + info["width"] + keep_out, y / units + info["height"] + keep_out))
        self.hard += channel_boxes
        self.taken = defaultdict(list)
        for name, (master, x, y, orient) in components.items():
            info = masters.get(master)
            if info is None:
                raise ValueError(f"no LEF for {master}")
            if info["kind"] != "BLOCK":
                self.taken[y].append((x, x + round(info["width"] * units)))

    def free(self, row_y, x1, x2):
        if not any(start <= x1 and x2 <= end for start, end, _ in self.rows[row_y]):
            return False
        if any(a < x2 and x1 < b for a, b in self.taken[row_y]):
            return False
        low, high = x1 / self.units, x2 / self.units
        bottom, top = row_y / self.units, (row_y + self.height) / self.units
        return not any(bx0 < high and low < bx1 and by0 < top and bottom < by1 for bx0, by0, bx1, by1 in self.hard)

    def place(self, width_um, target, radius_um):
        """The free, legal site nearest the target for a cell centre, taken at once."""
        width = round(width_um * self.units)
        tx, ty = (round(value * self.units) for value in target)
        radius = round(radius_um * self.units)
        best = None
        by_distance = sorted(self.row_ys, key=lambda row_y: abs(row_y + self.height // 2 - ty))
        for row_y in by_distance:
            dy = abs(row_y + self.height // 2 - ty)
            if dy > radius or (best and dy >= best[0]):
                break
            for start, end, orient in self.rows[row_y]:
                nearest = start + round((tx - width // 2 - start) / self.step) * self.step
                for offset in range(0, radius + self.step, self.step):
                    if best and offset + dy >= best[0]:
                        break
                    for x in {nearest - offset, nearest + offset}:
                        if start <= x and x + width <= end and self.free(row_y, x, x + width):
                            distance = abs(x + width // 2 - tx) + dy
                            if best is None or distance < best[0]:
                                best = (distance, x, row_y, orient)
        if best is None:
            return None
        _, x, row_y, orient = best
        self.taken[row_y].append((x, x + width))
        return x, row_y, orient


# PLAN
def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="um from a register to a general set")
    parser.add_argument("--margin", type=float, default=4.0, help="um of the reach kept for later moves")
    parser.add_argument("--control-registers", type=int, default=24,
                        help="control registers that a point of the denser grid must reach")
    parser.add_argument("--widest-channel", type=float, default=30.0)
    parser.add_argument("--keep-out", type=float, default=2.0, help="um kept free around macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    units, rows, components, blockages = read_def(args.def_file)
    for role, master, _ in GENERAL_SET + WIDE_SET:
        if f"{master}_ASAP7_75t_L" not in masters:
            sys.exit(f"spare plan: no LEF for {master}_ASAP7_75t_L")
    if any(name.startswith("spare_") for name in components):
        sys.exit("spare plan: the layout already holds spare cells")

    boxes = macro_boxes(components, masters, units)
    if not boxes:
        sys.exit("spare plan: no macro found")
    channel_boxes = channels(boxes, args.widest_channel)
    if not channel_boxes:
        sys.exit("spare plan: no macro channel found")
    for box in channel_boxes:
        print("spare plan: channel x %.2f to %.2f, y %.2f to %.2f um" % (box[0], box[2], box[1], box[3]))

    registers = {}
    for name, (master, x, y, orient) in components.items():
        if re.match(REGISTER_MASTERS, master):
            info = masters[master]
            registers[name] = (x / units + info["width"] / 2, y / units + info["height"] / 2)
    if not registers:
        sys.exit("spare plan: no register found")
    outside = {name: point for name, point in registers.items()
               if not any(inside(point, box) for box in channel_boxes)}
    control = {name: point for name, point in outside.items() if re.match(CONTROL_UNITS, name)}
    print(f"spare plan: {len(registers)} registers, {len(registers) - len(outside)} in the channels, "
          f"{len(control)} in the control units")

    sites = Sites(units, rows, components, masters, blockages, args.keep_out, channel_boxes)
    x0, y0 = rows[0][0] / units, min(row[1] for row in rows) / units
    x1 = max(row[0] + row[3] * row[4] for row in rows) / units
    y1 = (max(row[1] for row in rows) + sites.height) / units

    plan = []
    centres = []

    def add_set(kind, number, contents, target, reason):
        cells = []
        for role, master, tie in contents:
            master = f"{master}_ASAP7_75t_L"
            spot = sites.place(masters[master]["width"], target, args.reach)
            if spot is None:
                sys.exit(f"spare plan: no free site within {args.reach} um of {target} for {kind} set {number}")
            cells.append((role, master, tie, spot))
        centre = (sum((x + round(masters[m]["width"] * units) / 2) for _, m, _, (x, _, _) in cells) / len(cells) / units,
                  sum(y + sites.height / 2 for _, _, _, (_, y, _) in cells) / len(cells) / units)
        plan.append((kind, number, cells, centre, reason))
        if kind == "general":
            centres.append(centre)
        return centre

    # REGISTER-WIDTH SETS
    for number, (bank, pattern) in enumerate(BANKS):
        members = [point for name, point in outside.items() if re.match(pattern, name)]
        if not members:
            sys.exit(f"spare plan: no register of bank {bank} outside the channels")
        target = (median(x for x, _ in members), median(y for _, y in members))
        add_set("wide", number, WIDE_SET, target, f"bank {bank}, {len(members)} registers")

    # GENERAL GRID
    # A staggered grid of pitch p leaves no point farther than p/2 from a grid point. The reach, less the
    # margin for the set's own spread and later legalization, gives the pitch; control logic gets half
    # of it. A grid point is used only where a register outside the channels lies within its reach, and a
    # point of the denser grid only where it reaches many control registers that no set is near yet.
    plan_reach = args.reach - args.margin
    pitch = 2 * plan_reach
    print(f"spare plan: reach {args.reach} um, planned within {plan_reach} um, grid pitch {pitch} um, "
          f"control grid pitch {pitch / 2} um")
    number = 0
    for grid_pitch, members, label in ((pitch, outside, "grid"), (pitch / 2, control, "control grid")):
        half = grid_pitch / 2
        points = []
        for j in range(int((y1 - y0) / grid_pitch) + 2):
            for i in range(int((x1 - x0) / grid_pitch) + 2):
                points.append((x0 + half / 2 + i * grid_pitch, y0 + half / 2 + j * grid_pitch))
                points.append((x0 + half / 2 + (i + 0.5) * grid_pitch, y0 + half / 2 + (j + 0.5) * grid_pitch))
        for point in points:
            if not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1):
                continue
            near = [register for register in members.values() if manhattan(register, point) <= half]
            if len(near) < (args.control_registers if label == "control grid" else 1):
                continue
            if label == "control grid" and any(manhattan(centre, point) <= half for centre in centres):
                continue
            add_set("general", number, GENERAL_SET, point, f"{label}, {len(near)} registers within {half:.1f} um")
            number += 1

    # COMPLETION
    # Registers that the grid left beyond the planned reach, next to a macro or a channel, get a set of
    # their own, the farthest first.
    while True:
        distances = {name: min(manhattan(point, centre) for centre in centres) for name, point in outside.items()}
        farthest = max(distances, key=distances.get)
        if distances[farthest] <= plan_reach:
            break
        add_set("general", number, GENERAL_SET, outside[farthest],
                f"completion, {farthest} was {distances[farthest]:.1f} um away")
        number += 1

    # REPORT AND PLAN
    lines = []
    spare_area = 0.0
    for kind, number, cells, centre, reason in plan:
        print(f"spare plan: {kind}{number} at {centre[0]:.1f} {centre[1]:.1f} um, {reason}")
        for role, master, tie, (x, y, orient) in cells:
            lines.append(f"spare_cell {kind} {number} {role} {master} {tie or '-'} {x} {y} {orient}")
            spare_area += masters[master]["width"] * masters[master]["height"]
    worst = max(min(manhattan(point, centre) for centre in centres) for point in outside.values())
    in_channels = [point for name, point in registers.items() if name not in outside]
    channel_worst = max(min(manhattan(point, centre) for centre in centres) for point in in_channels) if in_channels else 0
    core_area = (x1 - x0) * (y1 - y0)
    cell_count = sum(len(cells) for _, _, cells, _, _ in plan)
    print(f"spare plan: {sum(1 for entry in plan if entry[0] == 'general')} general and "
          f"{sum(1 for entry in plan if entry[0] == 'wide')} register-width sets, {cell_count} cells, "
          f"{spare_area:.1f} um2 ({100 * spare_area / core_area:.2f}% of the core)")
    print(f"spare plan: farthest register outside the channels {worst:.1f} um from a general set, "
          f"in the channels {channel_worst:.1f} um")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
