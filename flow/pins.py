#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

from floorplan import read_ports

# Track grids (offset, pitch) from the platform's track definitions. Pins on vertical layers line up
# with x tracks, pins on horizontal layers with y tracks.
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
NORTH_SOUTH_LAYERS = ("M5", "M7")
EAST_WEST_LAYERS = ("M4", "M6")

LANES = 16
LANE_BITS = 16
WEST_PITCH = 0.5
EAST_MARGIN = 4.0
SOUTH_PITCH = 0.336
CLOCK_LAYER = "M6"


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def bits(ports, pattern):
    chosen = [name for name, _ in ports if re.fullmatch(pattern, name)]
    return sorted(chosen, key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else -1)


def spread(names, start, end, layers):
    """Evenly spaced slots from start to end, layers taken in turn."""
    pitch = (end - start) / len(names)
    placed = []
    for slot, name in enumerate(names):
        layer = layers[slot % len(layers)]
        placed.append((name, layer, start + (slot + 0.5) * pitch))
    return placed, pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="arras_gfu")
    parser.add_argument("--out", required=True)
    parser.add_argument("--order")
    args = parser.parse_args()

    figures = json.loads(Path(args.outline).read_text())
    ports = read_ports(args.netlist, args.top)
    names = {name for name, _ in ports}
    _, _, die_x1, die_y1 = figures["die"]
    span_x0, span_x1 = figures["north_south_span"]
    placed = {}

    def assign(edge, entries):
        for name, layer, position in entries:
            if name not in names:
                sys.exit(f"pins: {name} is not a port of {args.top}")
            if name in placed:
                sys.exit(f"pins: {name} placed twice")
            placed[name] = (edge, layer, on_track(position, layer))

    # NORTH
    # Lane i takes rf_src_a, rf_src_b and rf_result bit by bit in its own column, and the columns
    # fill the B0 span in both outlines. The result valid sits between lanes 7 and 8.
    a = bits(ports, r"rf_src_a\[\d+\]")
    b = bits(ports, r"rf_src_b\[\d+\]")
    result = bits(ports, r"rf_result\[\d+\]")
    if not (len(a) == len(b) == len(result) == LANES * LANE_BITS):
        sys.exit("pins: the register-file ports are not 256 bits each")
    north = []
    for lane in range(LANES):
        if lane == LANES // 2:
            north.append("rf_result_valid")
        for bit in range(lane * LANE_BITS, (lane + 1) * LANE_BITS):
            north.extend((a[bit], b[bit], result[bit]))
    entries, north_pitch = spread(north, span_x0, span_x1, NORTH_SOUTH_LAYERS)
    assign("north", entries)

    # SOUTH
    # The south edge is a row of slots. Each scan chain's input and output stand together in one of the
    # south band's openings, two chains to an opening from the west, so that a chain can start and end at
    # a flop beside its pins. scan_en sits in tower A's channel. The AXI pins take the free slots at the
    # east end of the span, beside the AXI block east of tower B.
    openings = json.loads(Path(args.macros).read_text())["south_openings"]
    slots = [span_x0 + (i + 0.5) * SOUTH_PITCH for i in range(int((span_x1 - span_x0) / SOUTH_PITCH))]
    taken = set()

    def take(name, x):
        free = [i for i in range(len(slots)) if i not in taken]
        slot = min(free, key=lambda i: abs(slots[i] - x))
        taken.add(slot)
        return (name, NORTH_SOUTH_LAYERS[slot % 2], slots[slot])

    scan_in = bits(ports, r"scan_in\[\d+\]")
    scan_out = bits(ports, r"scan_out\[\d+\]")
    chains = len(scan_in)
    if chains == 0 or len(scan_out) != chains:
        sys.exit("pins: scan_in and scan_out differ in width")
    per_opening = -(-chains // len(openings))
    for chain in range(chains):
        x0, x1 = openings[chain // per_opening]
        centre = x0 + (chain % per_opening + 0.5) * (x1 - x0) / per_opening
        assign("south", [take(scan_in[chain], centre - SOUTH_PITCH / 2), take(scan_out[chain], centre + SOUTH_PITCH / 2)])
    assign("south", [take("scan_en", sum(openings[1]) / 2)])
    axi = [name for name, _ in ports if name.startswith("s_axi_")]
    east_free = sorted(i for i in range(len(slots)) if i not in taken)[-len(axi):]
    for name, slot in zip(axi, east_free):
        taken.add(slot)
        assign("south", [(name, NORTH_SOUTH_LAYERS[slot % 2], slots[slot])])

    # WEST
    # Both clocks enter at mid-height. The resets sit just below them and dispatch just above, toward
    # the table row that the decoded indices address.
    middle = die_y1 / 2
    assign("west", [("clk", CLOCK_LAYER, middle + 1.0), ("axi_clk", CLOCK_LAYER, middle - 1.0)])
    assign("west", [("rst_n", "M4", middle - 3.0), ("axi_rst_n", "M4", middle - 4.0)])
    dispatch = [name for name, _ in ports if name.startswith("disp_")]
    dispatch_y0 = middle + 3.0
    entries, _ = spread(dispatch, dispatch_y0, dispatch_y0 + len(dispatch) * WEST_PITCH, EAST_WEST_LAYERS)
    assign("west", entries)

    # EAST
    # The bypass keeps bit order from the south end, and its positions count from the east edge,
    # which moves between the outlines.
    bypass = bits(ports, r"ls_byp_data\[\d+\]") + ["ls_byp_valid"]
    entries, east_pitch = spread(bypass, EAST_MARGIN, die_y1 - EAST_MARGIN, EAST_WEST_LAYERS)
    assign("east", entries)

    missing = sorted(names - set(placed))
    if missing:
        sys.exit(f"pins: no side for {', '.join(missing[:10])}")

    lines = []
    for edge in ("north", "west", "east", "south"):
        lines.append(f"# {edge.upper()}")
        for name, (side, layer, position) in placed.items():
            if side != edge:
                continue
            if edge in ("north", "south"):
                location = (position, die_y1 if edge == "north" else 0.0)
            else:
                location = (die_x1 if edge == "east" else 0.0, position)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))

    # PIN ORDER
    # North and south run from west to east, west and east from south to north. A position is the pin's
    # centre along its edge, in um from the die's lower left corner.
    if args.order:
        rows = [f"# {args.top} {figures['variant'].upper()} pin order, from flow/pins.py for make handoff",
                f"# {'edge':<6} {'index':>5}  {'pin':<20} {'layer':<5} {'x_um':>9} {'y_um':>9}"]
        for edge in ("north", "west", "east", "south"):
            edge_pins = sorted((position, name, layer) for name, (side, layer, position) in placed.items() if side == edge)
            for index, (position, name, layer) in enumerate(edge_pins):
                if edge in ("north", "south"):
                    x, y = position, die_y1 if edge == "north" else 0.0
                else:
                    x, y = die_x1 if edge == "east" else 0.0, position
                rows.append(f"{edge:<8} {index:>5}  {name:<20} {layer:<5} {x:>9.3f} {y:>9.3f}")
        Path(args.order).write_text("\n".join(rows) + "\n")

    counts = {edge: sum(1 for side, _, _ in placed.values() if side == edge) for edge in ("north", "west", "east", "south")}
    print("pins " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    north_x = [position for side, _, position in placed.values() if side == "north"]
    print(f"north pins from x {min(north_x):.3f} to {max(north_x):.3f} um, {north_pitch:.3f} um apart; "
          f"east pins {east_pitch:.3f} um apart")


if __name__ == "__main__":
    main()
