import argparse
import json
import sys

# The points search of the equivalence checker ends with exit 2 and lists, under the reason
# points-left, every compare point that differs. Any undecided point, or a verdict of another kind,
# fails here.
parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"changed points: no readable report: {error}")

reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
if report.get("verdict") == "EQUIVALENT":
    sys.exit("changed points: the two netlists are equivalent, so the patch changes nothing")
if len(reasons) != 1:
    sys.exit(f"changed points: verdict {report.get('verdict')}, {report.get('why') or 'no list of points'}")
detail = reasons[0].get("detail", "")
if "0 are not decided" not in detail:
    sys.exit(f"changed points: {detail}")

points = []
for entry in reasons[0].get("objects", []):
    kind, _, point = entry.partition(" ")
    if kind != "differs" or not point:
        sys.exit(f"changed points: unread entry '{entry}'")
    points.append(point)
if len(points) != reasons[0].get("objects_count"):
    sys.exit(f"changed points: {len(points)} listed of {reasons[0].get('objects_count')}")

with open(args.out, "w") as handle:
    handle.write("".join(point + "\n" for point in points))
print(f"changed points: {len(points)}")
