#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

RC_TOLERANCE = 0.05
SLACK_TOLERANCE_NS = 0.225
ENDPOINTS = 200
SHOWN_ENDPOINTS = 5
LEAST_SHARE = 0.005

level = sys.argv[1] if len(sys.argv) > 1 else ""
started = time.time()
failures = 0


def finish(detail):
    print(f"correlation {level}: {'PASS' if failures == 0 else 'FAIL'} ({detail}, {time.time() - started:.0f} s)")
    sys.exit(0 if failures == 0 else 1)


def stop(reason):
    global failures
    failures += 1
    finish(f"cannot be judged: {reason}")


def item(name, passed, detail):
    global failures
    failures += not passed
    print(f"{name:16s} {'pass' if passed else 'FAIL'}  {detail}")


def need(path):
    if not Path(path).is_file():
        stop(f"{path} is missing")
    return str(path)


# A line that cannot be read stops the script with a traceback, and the check fails.
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    stop(f"{kind.__name__}: {value}")


sys.excepthook = crashed


# INPUTS
build = os.environ.get("BUILD", "build")
if level not in ("yvec_engine", "yvec_top"):
    stop("LEVEL must be yvec_engine or yvec_top")
level_dir = f"{build}/{level}"
tech_dir = os.environ.get("TECH_DIR", f"{build}/tech")
final_odb = need(os.environ.get("FINAL_ODB", f"{level_dir}/final.odb"))
global_odb = need(os.environ.get("GLOBAL_ODB", f"{level_dir}/07_grt.odb"))
nominal_spef = need(os.environ.get("NOMINAL_SPEF", f"{level_dir}/final_typ.spef"))
slow_spef = need(os.environ.get("SLOW_SPEF", f"{level_dir}/final_slow.spef"))
sdc = need(os.environ.get("SDC", f"constraints/{level}_func.sdc"))
macro_libs = [need(f"{build}/yvec_engine/yvec_engine_slow.lib")] if level == "yvec_top" else []
work = Path(os.environ.get("WORK", f"{build}/checks/correlation-{level}"))
work.mkdir(parents=True, exist_ok=True)

# TIMING SESSIONS
# The final database gives the wires and the extracted slack, and then the global-route
# checkpoint is timed at the same endpoints.
for task, odb in (("final", final_odb), ("global", global_odb)):
    environment = dict(os.environ, LEVEL=level, TASK=task, WORK=str(work), ODB=odb, SPEF=slow_spef, SDC=sdc, TECH_DIR=tech_dir,
                       MACRO_LIBS=" ".join(macro_libs), ENDPOINTS=str(ENDPOINTS), CLOCK="clk_core")
    log = work / f"{task}.log"
    with open(log, "w") as output:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/correlation.tcl"],
                       env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    if f"{task} done" not in log.read_text().splitlines():
        stop(f"the {task} session stopped early, see {log}")

# ASSUMED RC
# set_layer_rc takes the Liberty's units per micron.
views = open(need(f"{tech_dir}/views.tcl")).read()
liberty = open(need(re.search(r"set cell_lib\(typ\) (\S+)", views).group(1))).read(20000)
to_kohm = {"1kohm": 1.0, "1ohm": 1e-3}[re.search(r'pulling_resistance_unit\s*:\s*"(\w+)"', liberty).group(1)]
to_pf = {"pf": 1.0, "ff": 1e-3}[re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", liberty).group(1).lower()]
assumed = {}
for line in open(need(f"{tech_dir}/rc_{level}.tcl")):
    match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
    if match:
        assumed[match.group(1)] = (float(match.group(2)) * to_kohm * 1e3, float(match.group(3)) * to_pf * 1e3)

# EXTRACTED RC
# Every net's resistors are summed, and its capacitance is the total on its *D_NET line.
units = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0}
names = {}
extracted = {}
r_unit = c_unit = None
with open(nominal_spef) as spef:
    section = ""
    for line in spef:
        if line.startswith("*R_UNIT") or line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * units[unit.upper()]
            r_unit, c_unit = (scale, c_unit) if line.startswith("*R_UNIT") else (r_unit, scale)
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            extracted[net] = [0.0, float(fields[2]) * c_unit]
            section = ""
        elif section == "*NAME_MAP" and re.match(r"\*\d+\s", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            extracted[net][0] += float(line.split()[3]) * r_unit
if not extracted or r_unit is None or c_unit is None:
    stop(f"{nominal_spef} holds no units or no nets")
extracted = {re.sub(r"\\(.)", r"\1", name): value for name, value in extracted.items()}

# ROUTED LENGTHS
layers = []
for line in open(need(work / "layers.txt")):
    name, kind, inside = line.split()
    layers.append((name, kind, inside == "1"))
metals = [name for name, kind, inside in layers if kind == "ROUTING"]
cuts = [name for name, kind, inside in layers if kind == "CUT"]
signal_layers = [name for name, kind, inside in layers if kind == "ROUTING" and inside]
rows = []
missing = 0
for line in open(need(work / "wires.tsv")):
    fields = line.rstrip("\n").split("\t")
    amounts = dict(zip(fields[1::2], map(float, fields[2::2])))
    name = re.sub(r"\\(.)", r"\1", fields[0])
    if name not in extracted:
        missing += 1
        continue
    rows.append((amounts, extracted[name]))
if missing:
    stop(f"{missing} routed nets have no parasitics in {nominal_spef}")


# Least squares without a constant term, as the estimator has none: each net's extracted R is
# the sum over layers of its length times that layer's resistance plus its vias, and its C the
# sum of its lengths times each layer's capacitance.
def fit(columns, target):
    used = [column for column in columns if sum(amounts.get(column, 0.0) for amounts, _ in rows) > 0]
    size = len(used)
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for amounts, values in rows:
        vector = [amounts.get(column, 0.0) for column in used]
        for i in range(size):
            if vector[i]:
                for j in range(size):
                    matrix[i][j] += vector[i] * vector[j]
                matrix[i][size] += vector[i] * values[target]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        if matrix[pivot][pivot] == 0:
            stop(f"the fit has no unique solution at {used[pivot]}")
        for row in range(size):
            if row != pivot and matrix[row][pivot]:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[pivot])]
    return {column: matrix[i][size] / matrix[i][i] for i, column in enumerate(used)}


resistance = fit(metals + cuts, 0)
capacitance = fit(metals, 1)
total_length = sum(amounts.get(name, 0.0) for amounts, _ in rows for name in metals)

# WIRE RC PER LAYER
print(f"wire RC per layer: {len(rows)} nets of {nominal_spef}, assumed from {tech_dir}/rc_{level}.tcl")
for name in signal_layers:
    length = sum(amounts.get(name, 0.0) for amounts, _ in rows)
    if name not in assumed:
        item(name, False, f"the flow sets no set_layer_rc for it ({length:.0f} um routed)")
        continue
    if length < LEAST_SHARE * total_length:
        item(name, False, f"only {length:.0f} um routed ({100 * length / total_length:.2f}% of the wire), too little to fit")
        continue
    assumed_r, assumed_c = assumed[name]
    r_error = assumed_r / resistance[name] - 1
    c_error = assumed_c / capacitance[name] - 1
    item(name, abs(r_error) <= RC_TOLERANCE and abs(c_error) <= RC_TOLERANCE,
         f"R {assumed_r:.3f} ohm/um assumed, {resistance[name]:.3f} extracted ({100 * r_error:+.1f}%); "
         f"C {assumed_c:.4f} fF/um assumed, {capacitance[name]:.4f} extracted ({100 * c_error:+.1f}%); "
         f"{length:.0f} um routed")

assumed_vias = dict(re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", open(f"{tech_dir}/rc_{level}.tcl").read()))
print("vias, not judged: " + ", ".join(
    f"{name} {resistance[name]:.1f} ohm extracted, {float(assumed_vias[name]) * to_kohm * 1e3:.1f} assumed"
    for name in cuts if name in resistance and name in assumed_vias))

# SLACK AT THE WORST ENDPOINTS
extracted_slack = dict(line.split() for line in open(need(work / "slack_extracted.txt")))
global_slack = dict(line.split() for line in open(need(work / "slack_global.txt")))
if len(extracted_slack) < ENDPOINTS:
    item("endpoints", False, f"only {len(extracted_slack)} clk_core endpoints found, {ENDPOINTS} wanted")
absent = [pin for pin, slack in global_slack.items() if slack == "missing"]
if absent:
    item("endpoints", False, f"{len(absent)} endpoints are missing from {global_odb}: {' '.join(absent[:3])}")
differences = sorted(((float(global_slack[pin]) - float(slack), pin, float(slack)) for pin, slack in extracted_slack.items()
                      if global_slack.get(pin, "missing") != "missing"), key=lambda entry: -abs(entry[0]))
over = [entry for entry in differences if abs(entry[0]) > SLACK_TOLERANCE_NS]
mean = sum(entry[0] for entry in differences) / max(len(differences), 1)
print(f"setup slack at the slow corner, global route against extraction, at the {len(differences)} worst clk_core endpoints")
item("slack", not over and differences,
     f"{len(over)} endpoints differ by more than {1000 * SLACK_TOLERANCE_NS:.0f} ps, largest {1000 * abs(differences[0][0]):.0f} ps, "
     f"mean {1000 * mean:+.0f} ps (global route minus extraction)" if differences else "no endpoint to compare")
with open(work / "slack.txt", "w") as table:
    table.write("endpoint extracted_ns global_route_ns difference_ps\n")
    for difference, pin, slack in differences:
        table.write(f"{pin} {slack:.3f} {slack + difference:.3f} {1000 * difference:+.0f}\n")

# MARGIN AT GLOBAL ROUTE
# An endpoint that fails after extraction is among the worst endpoints compared here, so none of
# them may have met the global-route stage's setup margin.
stage_script = open(need(f"flow/{level.split('_')[1]}_grt.tcl")).read()
margin = re.search(r"^set setup_margin ([\d.]+)$|^repair_timing -setup -setup_margin ([\d.]+)", stage_script, re.M)
if not margin:
    stop(f"no setup margin found in flow/{level.split('_')[1]}_grt.tcl")
margin = float(margin.group(1) or margin.group(2))
escaped = [(pin, slack, slack + difference) for difference, pin, slack in differences if slack < 0 and slack + difference >= margin]
optimism = max((difference for difference, _, _ in differences), default=0.0)
item("margin", not escaped,
     f"{len(escaped)} endpoints met the {margin:.2f} ns global-route margin and fail after extraction; "
     f"largest optimism {1000 * optimism:.0f} ps, {len([entry for entry in differences if entry[2] < 0])} endpoints fail after extraction")
for pin, slack, global_route in escaped[:SHOWN_ENDPOINTS]:
    print(f"  {pin}: {global_route:.3f} ns at global route, {slack:.3f} extracted")
for difference, pin, slack in differences[:SHOWN_ENDPOINTS]:
    item("  endpoint", abs(difference) <= SLACK_TOLERANCE_NS,
         f"{pin}: {slack:.3f} ns extracted, {slack + difference:.3f} at global route ({1000 * difference:+.0f} ps)")

finish(f"{len(signal_layers)} layers and {len(differences)} endpoints, figures in {work}")
