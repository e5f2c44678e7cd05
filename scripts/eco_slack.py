#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^((max|min)_delay/(setup|hold) group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$")


# REPORTS
def endpoint_slacks(path):
    """Worst slack of each endpoint in an end-format timing report; any other line stops the script."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = ROW.match(line.strip())
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
        elif not SKIPPED.match(line.strip()):
            sys.exit(f"eco-slack: {path}:{number}: unread line: {line.strip()[:80]}")
    if not slacks:
        sys.exit(f"eco-slack: {path}: no endpoint")
    return slacks


def table(path, width):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != width:
            sys.exit(f"eco-slack: {path}: unread line: {line[:80]}")
        rows[fields[0]] = fields[1:]
    return rows


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="changed registers, one compare point a line")
    parser.add_argument("--move", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    # TOUCHED ENDPOINTS
    before = table(args.before, 3)
    after = table(args.after, 3)
    if set(before) != set(after):
        sys.exit("eco-slack: the touched endpoints differ between the two layouts")
    lines = ["endpoint setup_before setup_after hold_before hold_after"]
    for name in sorted(before):
        lines.append(f"{name} {before[name][0]} {after[name][0]} {before[name][1]} {after[name][1]}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco-slack: {len(before)} touched endpoints, worst setup after "
          f"{min(float(row[0]) for row in after.values()):.1f} ps, worst hold after "
          f"{min(float(row[1]) for row in after.values()):.1f} ps")

    # EVERY ENDPOINT
    changed = {line.rpartition(":")[0] + "/D" for line in Path(args.changed).read_text().split()}
    moved = ["endpoint check before after change"]
    for check in ("setup", "hold"):
        old = endpoint_slacks(f"{args.before}.{check}")
        new = endpoint_slacks(f"{args.after}.{check}")
        if set(old) != set(new):
            sys.exit(f"eco-slack: {check} endpoints differ: {len(set(old) ^ set(new))} in one layout only")
        for name in sorted(old, key=lambda n: new[n] - old[n]):
            change = new[name] - old[name]
            if name not in changed and abs(change) > args.move:
                moved.append(f"{name} {check} {old[name]:.1f} {new[name]:.1f} {change:+.1f}")
        print(f"eco-slack: {check}: {len(old)} endpoints, worst {min(old.values()):.1f} ps before and "
              f"{min(new.values()):.1f} ps after")
    Path(args.moved).write_text("\n".join(moved) + "\n")
    print(f"eco-slack: {len(moved) - 1} endpoint checks outside the changed registers moved by more than "
          f"{args.move:g} ps")

    # OLD NETS THAT GAIN A LOAD
    old_nets = table(f"{args.before}.nets", 3)
    new_nets = table(f"{args.after}.nets", 3)
    lines = ["net setup_before setup_after hold_before hold_after"]
    for name in sorted(old_nets):
        if name not in new_nets or (old_nets[name][0] == "none") != (new_nets[name][0] == "none"):
            sys.exit(f"eco-slack: net {name} reaches other endpoints in one layout only")
        lines.append(f"{name} {old_nets[name][0]} {new_nets[name][0]} {old_nets[name][1]} {new_nets[name][1]}")
    Path(args.nets).write_text("\n".join(lines) + "\n")
    print(f"eco-slack: {len(old_nets)} old nets gain a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
