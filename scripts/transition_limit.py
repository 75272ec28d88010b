#!/usr/bin/env python3
"""Prints the figures behind the transition limit and the maximum wire length."""
import glob
import os
import re
import sys

LIMIT_NS = 0.75
PERIOD_NS = 7.5
PIN_LOAD_PF = 0.004
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def cell_block(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        sys.exit(f"transition-limit: FAIL ({name} is not in the Liberty file)")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def table(block, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      block, re.S)
    if not match:
        sys.exit(f"transition-limit: FAIL (no {kind} table)")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def load_at_limit(slews, loads, rows, input_slew, limit=LIMIT_NS):
    # Row interpolation at the input slew, then the load at which the output reaches the limit.
    upper = next(index for index, slew in enumerate(slews) if slew >= input_slew)
    lower = upper - 1
    share = (input_slew - slews[lower]) / (slews[upper] - slews[lower])
    row = [low + share * (high - low) for low, high in zip(rows[lower], rows[upper])]
    for index in range(1, len(loads)):
        if row[index] >= limit:
            part = (limit - row[index - 1]) / (row[index] - row[index - 1])
            return loads[index - 1] + part * (loads[index] - loads[index - 1])
    sys.exit("transition-limit: FAIL (the table never reaches the limit)")


def slow_capacitance(rc_file):
    figures = {}
    with open(rc_file) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -corner slow -layer (\w+) -resistance (\S+) -capacitance (\S+)", line)
            if match and match.group(1) in LAYERS:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(figures) != set(LAYERS):
        sys.exit(f"transition-limit: FAIL ({rc_file} lacks slow figures for {sorted(set(LAYERS) - set(figures))})")
    return figures


library_path, tech_dir = sys.argv[1], sys.argv[2]
with open(library_path) as handle:
    library = handle.read()

# CHARACTERIZED RANGE
slews, _, _ = table(cell_block(library, "sg13g2_buf_1"), "rise_transition")
print(f"delay tables: input transition {slews[0]} to {slews[-1]} ns, last two points {slews[-2]} and {slews[-1]} ns")
constraint = re.search(r"setup_rising;\s*rise_constraint \(\w+\) \{\s*index_1 \(\"([^\"]+)\"", cell_block(library, "sg13g2_sdfrbpq_1"))
if not constraint:
    sys.exit("transition-limit: FAIL (no setup table for sg13g2_sdfrbpq_1)")
print(f"flip-flop setup tables: data transition {constraint.group(1)} ns")
print(f"limit {LIMIT_NS} ns = {100 * LIMIT_NS / PERIOD_NS:.0f}% of the {PERIOD_NS} ns period")

# MINIMUM-SIZE DRIVER
load_limit = min(load_at_limit(*table(cell_block(library, "sg13g2_buf_1"), kind), 0.3294)
                 for kind in ("rise_transition", "fall_transition"))
print(f"sg13g2_buf_1 at 0.33 ns input transition reaches {LIMIT_NS} ns at {1000 * load_limit:.1f} fF")

# MAXIMUM WIRE LENGTH
worst = None
for rc_file in sorted(glob.glob(os.path.join(tech_dir, "rc_yvec_*.tcl"))):
    for layer, (resistance, capacitance) in slow_capacitance(rc_file).items():
        if worst is None or capacitance > worst[2]:
            worst = (os.path.basename(rc_file), layer, capacitance, resistance)
if worst is None:
    sys.exit(f"transition-limit: FAIL (no rc_yvec_*.tcl in {tech_dir})")
name, layer, capacitance, resistance = worst
length = (load_limit - PIN_LOAD_PF) / capacitance
wire_slew = 2.2 * 0.5 * resistance * 1e3 * capacitance * 1e-12 * length ** 2 * 1e9
print(f"largest slow-corner wire capacitance: {layer} in {name}, {1000 * capacitance:.3f} fF/um")
print(f"wire that sg13g2_buf_1 drives to the limit with one {1000 * PIN_LOAD_PF:.0f} fF load: {length:.0f} um"
      f" (the wire's own RC adds {1000 * wire_slew:.0f} ps)")

# SPARE REACH
# A metal-only ECO cannot repair, so the weakest spare gate is held to the limit less the 20%
# repair margin. The wire it then drives on a level's densest layer fixes that level's reach.
SPARE_GATES = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1")
margin_limit = 0.8 * LIMIT_NS
weakest = None
for gate in SPARE_GATES:
    block = cell_block(library, gate)
    gate_load = min(load_at_limit(*table(block, kind), 0.3294, margin_limit)
                    for kind in ("rise_transition", "fall_transition"))
    if weakest is None or gate_load < weakest[1]:
        weakest = (gate, gate_load)
gate, gate_load = weakest
print(f"weakest spare gate: {gate}, {margin_limit:.2f} ns at {1000 * gate_load:.1f} fF")
for rc_file in sorted(glob.glob(os.path.join(tech_dir, "rc_yvec_*.tcl"))):
    figures = slow_capacitance(rc_file)
    layer, (_, capacitance) = max(figures.items(), key=lambda item: item[1][1])
    reach = (gate_load - PIN_LOAD_PF) / capacitance
    print(f"{os.path.basename(rc_file)}: {gate} drives {reach:.0f} um of {layer}"
          f" ({1000 * capacitance:.3f} fF/um) to {margin_limit:.2f} ns with one {1000 * PIN_LOAD_PF:.0f} fF load")
