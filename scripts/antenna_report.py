"""Violations in a report database of the kit's antenna deck."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# cumulative ratio that each metal or via rule compares with its limit
RATIO_NAMES = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

# layers of the rules that name none
RULE_LAYERS = {"Ant.a": "GatPoly", "Ant.c": "Cont", "Ant.g": "diode", "Ant.h": "diode", "Ant.i": "diode"}

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, required=True,
                    help="the rule limit that the allowance applies to")
parser.add_argument("--allowed", type=float, required=True,
                    help="highest ratio that may stand against that limit")
args = parser.parse_args()


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {args.report} can't be read: {error}")

if root.tag != "report-database":
    fail(f"{args.report} is no report database")
top = root.findtext("top-cell")
if top != args.top:
    fail(f"report top cell is {top!r}, expected {args.top!r}")

# rules and their limits, from the category descriptions
limits = {}
categories = root.find("categories")
for category in categories.iter("category") if categories is not None else []:
    name = category.findtext("name")
    description = category.findtext("description") or ""
    numbers = re.findall(r"[-+]?\d+(?:\.\d+)?", description.split(":", 1)[-1])
    limits[name] = float(numbers[-1]) if numbers else None
if not limits:
    fail(f"{args.report} lists no rules")
print(f"antenna: {len(limits)} rules in {args.report}")

items = root.find("items")
if items is None:
    fail(f"{args.report} has no item list")

violations = []
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in limits:
        fail(f"item of unknown rule {rule!r}")
    layer = rule.split("_", 1)[1] if "_" in rule else RULE_LAYERS.get(rule, "-")
    shape = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif shape is None and re.match(r"(polygon|box|edge|edge-pair|path|text): ", text):
            shape = text
    if shape is None:
        fail(f"{rule} item without a shape")
    coordinates = [float(number) for number in re.findall(r"[-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?", shape.split(":", 1)[1])]
    if len(coordinates) < 2:
        fail(f"{rule} item with an unreadable shape {shape!r}")
    xs = coordinates[0::2]
    ys = coordinates[1::2]
    location = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    ratio_name = RATIO_NAMES.get(layer)
    ratio = values.get(ratio_name) if ratio_name else None
    violations.append((rule, layer, location, ratio, limits[rule]))

failed = 0
accepted = 0
for rule, layer, location, ratio, limit in violations:
    ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio in the report"
    where = f"at ({location[0]:.3f}, {location[1]:.3f}) um"
    if ratio is not None and limit == args.limit and ratio <= args.allowed:
        accepted += 1
        print(f"ACCEPTED {rule} {layer} {where}, {ratio_text} against {limit:g}: "
              f"within the allowance of {args.allowed:g} for this limit")
    else:
        failed += 1
        print(f"FAIL {rule} {layer} {where}, {ratio_text} against {limit:g}")

gates = len({location for _, _, location, _, _ in violations})
print(f"antenna: {len(violations)} violations at {gates} gates, {accepted} accepted, {failed} failing")
if failed:
    sys.exit(1)
print("PASS antenna")
