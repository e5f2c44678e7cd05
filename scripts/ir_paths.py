#!/usr/bin/env python3
"""Splits the static drop at the worst supply pins into the parts of the grid that it crosses."""

import argparse
import csv
import heapq
import re
import sys
from collections import defaultdict

NODE = re.compile(r"^(ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def node_key(layer, x, y):
    return (layer, round(float(x), 3), round(float(y), 3))


def read_spice(path):
    """Conductance of each pair of grid nodes, parallel resistors summed, and the grid nodes that each
    instance pin joins, and the grid nodes at the feed points. The solver ties an instance's pin node and
    each feed point to their grid nodes with low-value links."""
    conductance = defaultdict(float)
    pin_nodes = defaultdict(set)
    feeds = set()
    with open(path) as stream:
        for line in stream:
            if not line.startswith("R"):
                continue
            name, first, second, value = line.split()
            ends = []
            pin = None
            feed = False
            for node in (first, second):
                match = NODE.match(node)
                if not match:
                    sys.exit(f"ir_paths: unparsed node {node}")
                is_pin, layer, x, y = match.groups()
                key = node_key(layer, int(x) / 1000.0, int(y) / 1000.0)
                if is_pin == "ITerm":
                    pin = key
                elif is_pin == "BPin":
                    feed = True
                else:
                    ends.append(key)
            if pin is not None:
                pin_nodes[pin].update(ends)
                continue
            if feed:
                feeds.update(ends)
                continue
            if ends[0] == ends[1]:
                continue
            resistance = float(value.split("=")[1])
            conductance[tuple(sorted(ends))] += 1.0 / resistance
    return conductance, pin_nodes, feeds


def read_currents(path):
    currents = defaultdict(float)
    with open(path) as stream:
        rows = csv.reader(stream)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            pair = tuple(sorted((node_key(layer0, x0, y0), node_key(layer1, x1, y1))))
            currents[pair] += float(current)
    return currents


def part_of(first, second):
    """Names a resistor by its layer, or by the two layers that its cuts join."""
    low, high = sorted((first[0], second[0]), key=LAYERS.index)
    return low if low == high else f"{low}-{high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", required=True, help="the grid's resistors, written by write_pg_spice")
    parser.add_argument("--current", required=True, help="sign-off's ir/NET.current.csv")
    parser.add_argument("--voltage", required=True, help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="the rail's voltage at the feed points")
    parser.add_argument("--regions", nargs="*", default=[],
                        help="NAME=x0,y0,x1,y1 in um for the cells in a box, or NAME=~PATTERN for instances by name")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

    conductance, pin_nodes, feeds = read_spice(args.spice)
    currents = read_currents(args.current)
    neighbours = defaultdict(list)
    unmatched = 0
    for pair, current in currents.items():
        if pair not in conductance:
            unmatched += 1
            continue
        step = current / conductance[pair]
        neighbours[pair[0]].append((pair[1], step))
        neighbours[pair[1]].append((pair[0], step))
    if unmatched:
        sys.exit(f"ir_paths: {unmatched} of {len(currents)} resistors of the current file are not in the grid")

    macro_nodes = {node for node in neighbours if node[0] == "M4"}
    drop = {node: 0.0 for node in feeds if node in neighbours}
    before = {}
    queue = [(0.0, node) for node in drop]
    if not queue:
        sys.exit("ir_paths: no grid node at a feed point")

    # The least sum of |I R| from a feed point is the drop itself: current always reaches a node along a
    # path on which the voltage falls at every step, and no other path sums to less.
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, step in neighbours[node]:
            if value + step < drop.get(other, float("inf")):
                drop[other] = value + step
                before[other] = node
                heapq.heappush(queue, (value + step, other))

    # Worst supply pins by region, from sign-off's voltage file.
    regions = {}
    for entry in args.regions:
        name, value = entry.split("=", 1)
        regions[name] = re.compile(value[1:]) if value.startswith("~") else tuple(map(float, value.split(",")))
    regions.setdefault("die", re.compile("."))
    pins = []
    with open(args.voltage) as stream:
        rows = csv.reader(stream)
        next(rows)
        for instance, terminal, layer, x, y, voltage in rows:
            pins.append((abs(args.supply - float(voltage)), instance, node_key(layer, x, y)))
    pins.sort(reverse=True)

    print(f"{'region':12} {'pin':52} {'file mV':>8} {'path mV':>8}  parts in mV")
    for name, region in regions.items():
        shown = 0
        for file_drop, instance, node in pins:
            if isinstance(region, tuple):
                x0, y0, x1, y1 = region
                if pin_nodes.get(node, set()) & macro_nodes or not (x0 <= node[1] <= x1 and y0 <= node[2] <= y1):
                    continue
            elif not region.search(instance):
                continue
            joined = [grid for grid in pin_nodes.get(node, ()) if grid in drop]
            if not joined:
                sys.exit(f"ir_paths: pin node {node} of {instance} joins no grid node")
            node = min(joined, key=lambda grid: drop[grid])
            parts = defaultdict(float)
            step_node = node
            while step_node in before:
                previous = before[step_node]
                pair = tuple(sorted((previous, step_node)))
                parts[part_of(previous, step_node)] += currents[pair] / conductance[pair]
                step_node = previous
            detail = ", ".join(f"{part} {1000 * value:.1f}" for part, value in
                               sorted(parts.items(), key=lambda item: -item[1]) if value >= 5e-5)
            print(f"{name:12} {instance[:52]:52} {1000 * file_drop:8.1f} {1000 * drop[node]:8.1f}  {detail}")
            shown += 1
            if shown == args.worst:
                break


if __name__ == "__main__":
    main()
