#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from def_wiring import Refused, Technology, def_units, def_vias, pieces

ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")


# DEF SECTIONS
# Lines are kept with their own line ends, so that untouched text is written back byte for byte.
def read_lines(path):
    with open(path, encoding="latin-1", newline="") as stream:
        return stream.read().splitlines(keepends=True)


def section(lines, name, path):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.rstrip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise Refused(f"{path} has no {name} section")
    return start, end


# Statements of a NETS section by net name, as line ranges.
def net_statements(lines, path):
    start, end = section(lines, "NETS", path)
    statements = {}
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise Refused(f"{path}: the statement at line {first + 1} has no end")
        words = lines[first].split()
        if len(words) < 2 or words[0] != "-":
            raise Refused(f"{path}: line {first + 1} starts no net")
        if words[1] in statements:
            raise Refused(f"{path}: net {words[1]} is written twice")
        statements[words[1]] = (first, index + 1)
        index += 1
    return statements


def text(lines, span):
    return "".join(lines[span[0]:span[1]])


# Connections and attributes ahead of the wiring, without the closing semicolon.
def head(statement):
    found = ROUTING.search(statement)
    return statement[:found.start()] if found else statement.rstrip().removesuffix(";")


# A net's name, attributes and pins, the pins in any order, since a branch moves them and back.
def connections(statement):
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement))
    rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", " ", statement).split()
    return rest, pins


# Via names in a net's wiring: a word after a point, or after a point's mask number.
def vias_used(statement):
    found = ROUTING.search(statement)
    words = re.sub(r"([();])", r" \1 ", statement[found.start():] if found else "").split()
    vias = set()
    for index, word in enumerate(words[1:], 1):
        after_point = words[index - 1] == ")" or (index > 2 and words[index - 2] == "MASK" and words[index - 3] == ")")
        if after_point and not re.fullmatch(r"[-\d]+|[();+]|NEW|RECT|MASK|VIRTUAL", word):
            vias.add(word)
    return vias


def via_definitions(lines, path):
    try:
        start, end = section(lines, "VIAS", path)
    except Refused:
        return {}
    definitions = {}
    body = "".join(lines[start + 1:end])
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            definitions[words[1]] = " ".join(words)
    return definitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the patched DEF that the routing session read")
    parser.add_argument("--routed", required=True, help="the DEF that the routing session wrote")
    parser.add_argument("--nets", required=True, help="the routed nets, one a line")
    parser.add_argument("--out", required=True, help="the spliced DEF")
    parser.add_argument("--cut", help="held nets that a cut rewrote, each compared piece by piece")
    parser.add_argument("--tech", help="technology LEF, for the pieces of the cut nets")
    args = parser.parse_args()

    names = sorted({line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()})
    patched = read_lines(args.patched)
    scratch = read_lines(args.routed)
    patched_nets = net_statements(patched, args.patched)
    scratch_nets = net_statements(scratch, args.routed)
    print(f"eco_splice: {len(names)} nets to splice, {len(patched_nets)} nets in the patched DEF")

    # ROUTED NETS
    for name in names:
        if name not in patched_nets:
            raise Refused(f"net {name} is not in {args.patched}")
        if name not in scratch_nets:
            raise Refused(f"net {name} is missing from {args.routed}")
        statement = text(scratch, scratch_nets[name])
        # A net left with one pin (a gate whose load the patch took) has nothing to route.
        if not re.search(r"\+ ROUTED\b", statement) and len(connections(head(statement))[1]) > 1:
            raise Refused(f"net {name} has no wiring in {args.routed}")
        if connections(head(statement)) != connections(head(text(patched, patched_nets[name]))):
            raise Refused(f"net {name} has other connections in {args.routed}")

    # Vias of the new wiring must be the technology's or defined alike in both DEFs.
    patched_vias = via_definitions(patched, args.patched)
    scratch_vias = via_definitions(scratch, args.routed)
    for name in names:
        for via in vias_used(text(scratch, scratch_nets[name])):
            if via in scratch_vias and patched_vias.get(via) != scratch_vias[via]:
                raise Refused(f"net {name} uses via {via}, which {args.patched} does not define alike")

    # HELD NETS
    # Every other net's statement, wiring included, and the whole SPECIALNETS section must match
    # character for character, so a held net that the session changed or left special is refused.
    listed = set(names)
    extra = sorted(set(scratch_nets) - set(patched_nets))
    if extra:
        raise Refused(f"{len(extra)} nets of {args.routed} are not in {args.patched}, such as {extra[0]}")
    # A held net that a cut rewrote is written by the session in its own order, so its wiring is compared
    # piece by piece.
    cut = set()
    if args.cut:
        cut = {line.split()[0] for line in Path(args.cut).read_text().splitlines() if line.split()} - listed
    changed = [name for name, span in patched_nets.items() if name not in listed and name not in cut
               and (name not in scratch_nets or text(patched, span) != text(scratch, scratch_nets[name]))]
    if changed:
        raise Refused(f"{len(changed)} held nets differ in {args.routed}, such as {changed[0]}")
    if cut:
        if not args.tech:
            raise Refused("cut nets are named without a technology LEF")
        patched_text = "".join(patched)
        scratch_text = "".join(scratch)
        technology = Technology(args.tech, def_units(patched_text, args.patched))
        patched_vias = def_vias(patched_text, args.patched)
        scratch_vias = def_vias(scratch_text, args.routed)
        for name in sorted(cut):
            if name not in scratch_nets:
                raise Refused(f"cut net {name} is missing from {args.routed}")
            before = text(patched, patched_nets[name])
            after = text(scratch, scratch_nets[name])
            if connections(head(before)) != connections(head(after)):
                raise Refused(f"cut net {name} has other connections in {args.routed}")
            if sorted(piece[:3] if piece[0] == "via" else piece for piece in pieces(before, patched_vias, technology)) \
                    != sorted(piece[:3] if piece[0] == "via" else piece for piece in pieces(after, scratch_vias, technology)):
                raise Refused(f"the wiring of cut net {name} differs in {args.routed}")
        print(f"eco_splice: {len(cut)} cut nets held with the same wiring, piece by piece")
    patched_special = section(patched, "SPECIALNETS", args.patched)
    scratch_special = section(scratch, "SPECIALNETS", args.routed)
    if patched[patched_special[0]:patched_special[1] + 1] != scratch[scratch_special[0]:scratch_special[1] + 1]:
        raise Refused(f"the special nets of {args.routed} differ from {args.patched}")
    print(f"eco_splice: {len(patched_nets) - len(listed)} held nets and the special nets match exactly")

    # SPLICE
    # A routed net keeps its patched connection lines and takes the wiring lines that the session wrote.
    replacements = {}
    for name in names:
        first, last = patched_nets[name]
        line_end = "\r\n" if patched[first].endswith("\r\n") else "\n"
        kept = head(text(patched, (first, last))).rstrip(" \r\n") + line_end
        new_first, new_last = scratch_nets[name]
        wiring_line = next((index for index in range(new_first, new_last) if ROUTING.search(scratch[index])), None)
        if wiring_line is None:
            # A net left with one pin: its connections and nothing else.
            replacements[first] = (last, kept.rstrip(" \r\n") + " ;" + line_end)
            continue
        if wiring_line == new_first:
            raise Refused(f"net {name} starts its wiring on its first line in {args.routed}")
        replacements[first] = (last, kept + "".join(scratch[wiring_line:new_last]))

    lines_out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, statement = replacements[index]
            lines_out.append(statement)
            index = last
            continue
        lines_out.append(patched[index])
        index += 1
    with open(args.out, "w", encoding="latin-1", newline="") as stream:
        stream.write("".join(lines_out))
    print(f"eco_splice: {len(names)} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Refused as refusal:
        print(f"eco_splice: refused: {refusal}")
        sys.exit(1)
