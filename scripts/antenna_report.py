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

# MARKERS
# Each marker is a gate. Its worst cumulative ratio is the largest sum_m1_* value it carries.
markers = defaultdict(list)
for item in root.find("items") if root.find("items") is not None else []:
    rule = item.findtext("category").strip("'")
    ratios = [float(value) for value in re.findall(r"\[#sum_m1_\w+\] float: ([-+0-9.eE]+)", tree.tostring(item, encoding="unicode"))]
    where = re.search(r"polygon: \(([\d.]+),([\d.]+)", tree.tostring(item, encoding="unicode"))
    markers[rule].append((max(ratios) if ratios else float("nan"), where.groups() if where else ("?", "?")))
for rule in rules:
    found = markers.get(rule, [])
    worst = max(found, default=None)
    detail = f", worst ratio {worst[0]:.1f} at ({worst[1][0]}, {worst[1][1]}) um" if worst else ""
    print(f"{rule:14s} {len(found)} markers{detail}")
unknown = set(markers) - set(rules)
if unknown:
    print(f"antenna {level}: FAIL (markers under rules the report does not list: {', '.join(sorted(unknown))})")
    sys.exit(1)
total = sum(len(found) for found in markers.values())
print(f"antenna {level}: {'PASS' if total == 0 else 'FAIL'} ({total} markers over {len(rules)} rules)")
sys.exit(0 if total == 0 else 1)
