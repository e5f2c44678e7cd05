#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


# TECHNOLOGY
def read_technology(path):
    """Routing and cut layers in order, and the layers of each technology via."""
    text = Path(path).read_text()
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append(match.group(1))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    if not layers or not vias:
        sys.exit(f"eco layers: no layers or vias in {path}")
    return layers, vias


# DEF
def read_def(path, vias):
    """Each net's statement, and the layers of the DEF's own vias."""
    text = Path(path).read_text()
    own = {}
    start = re.search(r"^VIAS\s+\d+\s*;", text, re.M)
    if start:
        body = text[start.end():text.index("END VIAS", start.end())]
        for statement in body.split(";"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            found = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if layers:
                found |= set(layers.groups())
            if not found:
                sys.exit(f"eco layers: via {name.group(1)} of {path} names no layer")
            own[name.group(1)] = found
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        sys.exit(f"eco layers: {path} has no NETS section")
    nets = {}
    for statement in text[start.end():text.index("END NETS", start.end())].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            nets[name.group(1)] = " ".join(statement.split())
    return nets, own


def wiring_layers(statement, vias, own):
    """Layers of a net's wires and vias."""
    found = ROUTING.search(statement)
    if not found:
        return set()
    words = re.sub(r"([()])", r" \1 ", statement[found.start():]).split()
    layers = set()
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layers.add(words[index + 1])
        elif index and words[index - 1] == ")" and word in vias:
            layers |= vias[word]
        elif index and words[index - 1] == ")" and word in own:
            layers |= own[word]
        elif index and words[index - 1] == ")" and not re.fullmatch(r"[-\d]+|[()+*]|NEW|RECT|MASK|VIRTUAL", word):
            sys.exit(f"eco layers: unknown via {word}")
    return layers


ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--before", required=True, help="DEF of the base layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order, vias = read_technology(args.tech)
    before, before_vias = read_def(args.before, vias)
    after, after_vias = read_def(args.after, vias)

    # Every layer of the old and the new wiring of each net whose statement differs is changed. A via's
    # layers include its metal enclosures, so a pin reached again on M1 changes M1 and the cut above it.
    touched = set()
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in changed:
        touched |= wiring_layers(before.get(name, ""), vias, before_vias)
        touched |= wiring_layers(after.get(name, ""), vias, after_vias)
    unknown = touched - set(order)
    if unknown:
        sys.exit(f"eco layers: layers {sorted(unknown)} are not in {args.tech}")
    kept = [layer for layer in order if layer not in touched]
    Path(args.out).write_text("".join(layer + "\n" for layer in kept))
    print(f"eco layers: {len(changed)} nets differ, changing {' '.join(layer for layer in order if layer in touched)}")
    print(f"eco layers: unchanged {' '.join(kept)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
