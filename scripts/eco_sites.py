#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                           kind.group(1) if kind else "CORE")
    return masters


# DEF
def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return ""
    return text[start.end():text.index(f"END {name}", start.end())]


def read_def(path, changed):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), orient, int(count), int(step)))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    blockages = []
    for match in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(text, "BLOCKAGES")):
        blockages.append(tuple(int(value) for value in match.groups()))
    segments = []
    for statement in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or name.group(1) in changed:
            continue
        for path in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            layer = path.split()[0]
            if layer != "M2":
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and last[1] == y and last[0] != x:
                    segments.append((min(last[0], x), max(last[0], x), y))
                last = (x, y)
    return units, rows, components, blockages, segments


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="names of the new cells start with it")
    parser.add_argument("--nets", required=True, help="nets that are routed again, one a line")
    parser.add_argument("--padding", type=int, default=2, help="free sites on either side")
    parser.add_argument("--radius", type=float, default=8.0, help="search distance in um")
    parser.add_argument("--track-cost", type=float, default=2.0, help="um of distance that one taken track is worth")
    parser.add_argument("--keep-out", type=float, default=2.0, help="um kept free around macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = set(Path(args.nets).read_text().split())
    masters = read_lef(args.lef)
    units, rows, components, blockages, segments = read_def(args.def_file, changed)
    # In the DEF's order, which is the order in which the patch adds them.
    new_cells = [name for name in components if name.startswith(args.prefix + "_cell_")]
    if not new_cells:
        sys.exit("eco sites: no new cell in the DEF")

    # ROWS, TAKEN SITES AND M2 TRACKS
    row_ys = sorted({row[1] for row in rows})
    height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    step = rows[0][4]
    by_y = defaultdict(list)
    for x, y, orient, count, _ in rows:
        by_y[y].append((x, x + count * step, orient))
    keep_out = int(args.keep_out * units)
    hard = list(blockages)
    for name, (master, x, y, orient) in components.items():
        width, tall, kind = masters.get(master, (0, 0, "CORE"))
        if kind == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            hard.append((x - keep_out, y - keep_out, x + int(width * units) + keep_out, y + int(tall * units) + keep_out))
    taken = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        width, tall, kind = masters.get(master, (0, 0, "CORE"))
        if kind == "BLOCK" or name in new_cells:
            continue
        taken[y].append((x, x + int(width * units)))
    tracks = defaultdict(list)
    for x1, x2, y in segments:
        row_y = y - (y - row_ys[0]) % height
        if row_y < y < row_y + height:
            tracks[row_y].append((x1, x2, y))

    def free(row_y, x1, x2):
        if not any(start <= x1 and x2 <= end for start, end, _ in by_y[row_y]):
            return False
        if any(a < x2 and x1 < b for a, b in taken[row_y]):
            return False
        return not any(bx1 < x2 and x1 < bx2 and by1 < row_y + height and row_y < by2 for bx1, by1, bx2, by2 in hard)

    def crowding(row_y, x1, x2):
        return len({y for a, b, y in tracks[row_y] if a < x2 and x1 < b})

    # SITES
    # A new cell's pins are reached on M2 in its own row, under wires that the routed layout keeps, so
    # each one takes the free sites near its target where the fewest M2 tracks over it are taken.
    lines = []
    radius = int(args.radius * units)
    pad = args.padding * step
    total_tracks = 0
    for name in new_cells:
        master, target_x, target_y, _ = components[name]
        width = int(round(masters[master][0] * units))
        best = None
        for row_y in by_y:
            if abs(row_y - target_y) > radius:
                continue
            for start, end, orient in by_y[row_y]:
                low = max(start, target_x - radius)
                low = start + -(-(low - start) // step) * step
                for x in range(low, min(end, target_x + radius) - width + 1, step):
                    distance = abs(x - target_x) + abs(row_y - target_y)
                    if best and distance / units > best[0]:
                        continue
                    if not free(row_y, x - pad, x + width + pad):
                        continue
                    count = crowding(row_y, x, x + width)
                    cost = count * args.track_cost + distance / units
                    if best is None or cost < best[0]:
                        best = (cost, x, row_y, orient, count)
        if best is None:
            sys.exit(f"eco sites: no free site within {args.radius} um of {name}'s target")
        _, x, row_y, orient, count = best
        taken[row_y].append((x - pad, x + width + pad))
        total_tracks += count
        lines.append(f"eco_site {name} {x} {row_y} {orient}")
        print(f"eco sites: {name} {master} at {x / units:.3f} {row_y / units:.3f} um, "
              f"{abs(x - target_x) / units + abs(row_y - target_y) / units:.2f} um from its target, "
              f"{count} M2 tracks over it taken")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco sites: {len(new_cells)} cells, {total_tracks} taken M2 tracks over them in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
