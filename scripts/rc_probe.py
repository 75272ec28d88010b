#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

LARGEST_MOVE = 1e-4

level = sys.argv[1] if len(sys.argv) > 1 else ""
layer = os.environ.get("LAYER", "TopMetal1")
factor = float(os.environ.get("FACTOR", "1.10"))
work = Path(os.environ.get("WORK", f"{os.environ.get('BUILD', 'build')}/checks/rc-probe-{level}"))
started = time.time()
failures = []


def finish():
    for failure in failures:
        print(f"  {failure}")
    print(f"rc probe {level}: {'PASS' if not failures else 'FAIL'} ({layer} R x{factor}, {time.time() - started:.0f} s)")
    sys.exit(0 if not failures else 1)


# A line that cannot be read stops the probe with a traceback, and the probe fails.
def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    failures.append(f"{kind.__name__}: {value}")
    finish()


sys.excepthook = crashed


def run_check(name, spef, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "wire_rc.tsv").unlink(missing_ok=True)
    environment = dict(os.environ, NOMINAL_SPEF=str(spef), WORK=str(folder))
    run = subprocess.run(["python3", "scripts/correlation.py", level], env=environment, capture_output=True, text=True)
    (folder / "check.out").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(f"{layer} R ") or line.startswith(f"correlation {level}:")]
    print(f"{name}: exit {run.returncode}")
    for line in lines:
        print(f"  {line}")
    table = folder / "wire_rc.tsv"
    if not table.is_file():
        failures.append(f"the check wrote no {table}, see {folder / 'check.out'}")
        finish()
    readings = {}
    for line in table.read_text().splitlines()[1:]:
        fields = line.split()
        readings[(fields[0], fields[1])] = (float(fields[4]), float(fields[5]))
    return run, readings


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# REAL SPEF
if level not in ("yvec_engine", "yvec_top"):
    failures.append("LEVEL must be yvec_engine or yvec_top")
    finish()
nominal_spef = Path(os.environ.get("NOMINAL_SPEF", f"{os.environ.get('BUILD', 'build')}/{level}/final_typ.spef"))
real, before = run_check("real SPEF", nominal_spef, work / "real")
if (layer, "R") not in before:
    failures.append(f"the check did not measure {layer} R on the real SPEF")
    finish()
per_micron = before[(layer, "R")][0]

# SCALED SPEF
# Each resistor gains the given share of its own wire on the layer, at the resistance per micron
# measured on the real SPEF. Nothing else in the file changes.
lengths = {}
for line in open(work / "real" / "segments.tsv"):
    fields = line.rstrip("\n").split("\t")
    amounts = dict(zip(fields[3::2], map(float, fields[4::2])))
    if amounts.get(layer, 0.0) > 0:
        lengths[tuple(map(unescape, fields[:3]))] = amounts[layer]
scaled_spef = work / "scaled" / nominal_spef.name
scaled_spef.parent.mkdir(parents=True, exist_ok=True)
names = {}
section = ""
net = ""
r_unit = None
changed = 0
with open(nominal_spef) as source, open(scaled_spef, "w") as target:
    for line in source:
        if line.startswith("*R_UNIT"):
            r_unit = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1e3}[line.split()[2].upper()]
        elif line.startswith("*D_NET"):
            net = unescape(names.get(line.split()[1], line.split()[1]))
        elif section == "*NAME_MAP" and re.match(r"\*\d+\s", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            index, first, second, value = line.split()
            nodes = [unescape(names.get(token.partition(":")[0], token.partition(":")[0])) + "".join(token.partition(":")[1:])
                     for token in (first, second)]
            length = lengths.get((net, *nodes))
            if length:
                value = f"{float(value) + (factor - 1) * per_micron * length / r_unit:.6g}"
                line = f"{index} {first} {second} {value} \n"
                changed += 1
        target.write(line)
print(f"scaled SPEF: {changed} resistors with {layer} wire raised by {100 * (factor - 1):.1f}% of "
      f"{per_micron:.6g} ohm/um times their {layer} length, written to {scaled_spef}")
if changed != len(lengths) or not changed:
    failures.append(f"{changed} resistors changed, {len(lengths)} hold {layer} wire")

# VERDICT
scaled, after = run_check("scaled SPEF", scaled_spef, work / "scaled")
value, uncertainty = after.get((layer, "R"), (0.0, 1.0))
ratio = value / per_micron
allowed = (uncertainty ** 2 + before[(layer, "R")][1] ** 2) ** 0.5
print(f"{layer} R: {per_micron:.6g} ohm/um on the real SPEF, {value:.6g} on the scaled one, ratio {ratio:.4f} "
      f"against {factor:.4f}, uncertainty ±{100 * uncertainty:.2g}%")
if abs(ratio - factor) > allowed * factor:
    failures.append(f"{layer} R moved by x{ratio:.4f}, not x{factor} within ±{100 * allowed:.2f}%")
if uncertainty >= 0.05:
    failures.append(f"the uncertainty of {layer} R is {100 * uncertainty:.1f}%, not below 5%")
moved = [f"{name} {quantity} {before[(name, quantity)][0]:.6g} to {after.get((name, quantity), (0.0,))[0]:.6g}"
         for name, quantity in before if (name, quantity) != (layer, "R")
         and abs(after.get((name, quantity), (0.0,))[0] / before[(name, quantity)][0] - 1) > LARGEST_MOVE]
print(f"other readings that moved by more than {100 * LARGEST_MOVE:.2f}%: {len(moved)} of {len(before) - 1}")
failures.extend(f"moved: {text}" for text in moved)
if scaled.returncode == 0:
    failures.append("the check passed on the scaled SPEF")
if not any(line.startswith(f"{layer} R ") and " FAIL " in line for line in scaled.stdout.splitlines()):
    failures.append(f"the check did not fail {layer} R on the scaled SPEF")
finish()
