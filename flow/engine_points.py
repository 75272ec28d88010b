#!/usr/bin/env python3
"""Turns the marked gates that lie inside an engine into the engine's own coordinates."""
import re
import sys

gates_file, def_file, engine_lef, output = sys.argv[1:5]
size = re.search(r"MACRO yvec_engine.*?SIZE ([\d.]+) BY ([\d.]+) ;", open(engine_lef).read(), re.S)
if not size:
    sys.exit(f"engine points: FAIL (no SIZE of yvec_engine in {engine_lef})")
width, height = float(size.group(1)), float(size.group(2))
units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", open(def_file).read(2000))
if not units:
    sys.exit(f"engine points: FAIL (no UNITS line in {def_file})")
scale = float(units.group(1))
engines = []
for match in re.finditer(r"- (\S+) yvec_engine \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+) ;", open(def_file).read()):
    name, x, y, orient = match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)
    if orient not in ("N", "FN"):
        sys.exit(f"engine points: FAIL ({name} is placed {orient}, only N and FN are handled)")
    engines.append((name, x, y, orient))
if not engines:
    sys.exit(f"engine points: FAIL (no engine in {def_file})")
count = 0
with open(output, "w") as handle:
    for line in open(gates_file):
        x, y, step = line.split()
        x, y = float(x), float(y)
        for name, origin_x, origin_y, orient in engines:
            if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
                local_x = x - origin_x if orient == "N" else origin_x + width - x
                handle.write(f"{name} {local_x:.3f} {y - origin_y:.3f} {step}\n")
                count += 1
print(f"engine points: {count} marked gates inside the engines")
