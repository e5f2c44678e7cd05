#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
CORE_MARGIN = 1.080

# North and south pins stay inside the B0 span, this far from its corners.
SPAN_WEST = 2.0
SPAN_EAST_CLEARANCE = 6.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                size = (0.0, 0.0)
                kind = None
            elif name and words[0] == "CLASS" and kind is None:
                kind = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                sizes[name] = (*size, kind)
                name = None
    return sizes


def top_module_text(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*[(;#]", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {netlist}")
    end = text.find("endmodule", start.start())
    return text[start.start():end]


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_instances(netlist, top, sizes):
    """Instances of library cells and macros as (name, master) pairs, escape marks removed."""
    found = []
    for master, name in INSTANCE.findall(top_module_text(netlist, top)):
        if master in sizes:
            found.append((name.lstrip("\\"), master))
    return found


PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def read_ports(netlist, top):
    """Port bits as (name, direction), with bus bits named as in DEF, lowest bit first."""
    ports = []
    for direction, msb, lsb, names in PORT.findall(top_module_text(netlist, top)):
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
            else:
                ports.append((name, direction))
    return ports


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap(value, step):
    return round(round(value / step) * step, 6)


def outline(width, height, area):
    """Die and core boxes for a fixed die, and the utilization that the netlist gives it."""
    core_width = width - 2 * CORE_MARGIN
    core_height = height - 2 * CORE_MARGIN
    sites = round(core_width / SITE_WIDTH)
    rows = round(core_height / ROW_HEIGHT)
    if abs(sites * SITE_WIDTH - core_width) > 1e-6 or abs(rows * ROW_HEIGHT - core_height) > 1e-6:
        sys.exit(f"floorplan: a die of {width} x {height} um leaves a core off the site grid")
    die = (0.0, 0.0, width, height)
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 6), round(CORE_MARGIN + core_height, 6))
    return {
        "die": die,
        "core": core,
        "rows": rows,
        "sites": sites,
        "core_area_um2": round(core_width * core_height, 1),
        "utilization_pct": round(100.0 * area / (core_width * core_height), 2),
        "width_to_height": round(width / height, 4),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="arras_gfu")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--variant", choices=["a0", "b0"], required=True)
    parser.add_argument("--die-a0", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--die-b0", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, args.top, sizes)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    for _, master in instances:
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height
            macros += 1
        else:
            cell_area += width * height
            cells += 1
    if not cells or macros != 18:
        sys.exit(f"floorplan: {cells} cells and {macros} macros read from {args.netlist}, expected 18 macros")
    area = cell_area + macro_area

    # OUTLINES
    # Both dies were fixed at RTL freeze, so that a later netlist moves neither the die nor the pins.
    a0 = outline(*args.die_a0, area)
    b0 = outline(*args.die_b0, area)
    chosen = a0 if args.variant == "a0" else b0
    span = (SPAN_WEST, round(b0["die"][2] - SPAN_EAST_CLEARANCE, 3))

    figures = {
        "variant": args.variant,
        "netlist": args.netlist,
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "macros": macros,
        "macro_area_um2": round(macro_area, 1),
        "a0": a0,
        "b0": b0,
        "die": chosen["die"],
        "core": chosen["core"],
        "north_south_span": span,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.json").write_text(json.dumps(figures, indent=2) + "\n")
    with open(out / "outline.tcl", "w") as tcl:
        tcl.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in chosen['die'])}}}\n")
        tcl.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in chosen['core'])}}}\n")

    print(f"cells {cells}, cell area {cell_area:.1f} um2, {macros} macros of {macro_area:.1f} um2")
    for name, box in (("A0", a0), ("B0", b0)):
        die = box["die"]
        print(f"{name} die {die[2]:.3f} x {die[3]:.3f} um (width/height {box['width_to_height']}), "
              f"core {box['core_area_um2']:.1f} um2, utilization {box['utilization_pct']:.2f}%")
    print(f"north and south pins between x {span[0]:.3f} and {span[1]:.3f} um")


if __name__ == "__main__":
    main()
