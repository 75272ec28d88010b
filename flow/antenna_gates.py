#!/usr/bin/env python3
"""Lists each gate that the strict antenna deck marks, with the lowest layer it fails at."""
import re
import sys
import xml.etree.ElementTree as tree

STEPS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
         "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

report, output = sys.argv[1], sys.argv[2]
root = tree.parse(report).getroot()
items = root.find("items")
gates = {}
for item in items if items is not None else []:
    rule = item.findtext("category").strip("'")
    text = tree.tostring(item, encoding="unicode")
    match = re.search(r"polygon: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)", text)
    step = rule.split("_", 1)[1] if "_" in rule else None
    if not match or step not in STEPS:
        sys.exit(f"antenna gates: FAIL (marker of {rule} without a gate polygon or a layer)")
    xs = [float(value) for value in match.groups()[0::2]]
    ys = [float(value) for value in match.groups()[1::2]]
    centre = (round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
    if centre not in gates or STEPS.index(step) < STEPS.index(gates[centre]):
        gates[centre] = step
with open(output, "w") as handle:
    for (x, y), step in sorted(gates.items()):
        handle.write(f"{x} {y} {step}\n")
print(f"antenna gates: {len(gates)} gates marked")
