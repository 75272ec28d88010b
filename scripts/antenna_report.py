#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as tree
from collections import defaultdict

report, level = sys.argv[1], sys.argv[2]
root = tree.parse(report).getroot()
rules = [category.findtext("name") for category in root.find("categories").findall("category")]
if not rules:
    print(f"antenna {level}: FAIL (the report lists no rule)")
    sys.exit(1)

# CUMULATIVE RATIO OF EACH RULE
# Ant.b and Ant.d read the u_ sums, which leave out every layer from the one where a diode joined.
STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def ratio_name(rule):
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", rule)
    if not match or match.group(2) not in STEPS:
        return None
    return ("u_" if match.group(1) in "bd" else "") + STEPS[match.group(2)]


# MARKERS
# Each marker is a gate at one step, so a gate over the ratio carries a marker at every later step.
markers = defaultdict(list)
gates = {}
unread = []
for item in root.find("items") if root.find("items") is not None else []:
    rule = item.findtext("category").strip("'")
    text = tree.tostring(item, encoding="unicode")
    values = dict(re.findall(r"\[#(\w+)\] float: ([-+0-9.eE]+)", text))
    where = re.search(r"polygon: \(([\d.]+),([\d.]+)", text)
    name = ratio_name(rule)
    if name is not None and name not in values:
        unread.append(rule)
        continue
    ratio = float(values[name]) if name else float("nan")
    place = where.groups() if where else ("?", "?")
    markers[rule].append((ratio, place))
    if name and not rule.startswith(("Ant.d", "Ant.f")):
        gates[place] = max(gates.get(place, 0.0), ratio)
for rule in rules:
    found = markers.get(rule, [])
    worst = max(found, default=None)
    detail = f", worst ratio {worst[0]:.1f} at ({worst[1][0]}, {worst[1][1]}) um" if worst else ""
    print(f"{rule:14s} {len(found)} markers{detail}")
if gates:
    place, ratio = max(gates.items(), key=lambda entry: entry[1])
    print(f"gate polygons over a metal ratio: {len(gates)}, worst {ratio:.1f} at ({place[0]}, {place[1]}) um")
if unread:
    print(f"antenna {level}: FAIL (markers without their ratio: {', '.join(sorted(set(unread)))})")
    sys.exit(1)
unknown = set(markers) - set(rules)
if unknown:
    print(f"antenna {level}: FAIL (markers under rules the report does not list: {', '.join(sorted(unknown))})")
    sys.exit(1)
total = sum(len(found) for found in markers.values())
print(f"antenna {level}: {'PASS' if total == 0 else 'FAIL'} ({total} markers over {len(rules)} rules)")
sys.exit(0 if total == 0 else 1)
