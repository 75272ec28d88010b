#!/usr/bin/env python3
import math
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
LEAST_NETS = 20
CONFIDENCE = 1.96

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
global_slack_file = need(os.environ.get("GLOBAL_SLACK", f"{os.path.dirname(final_odb)}/reports/grt_slack.txt"))
nominal_spef = need(os.environ.get("NOMINAL_SPEF", f"{level_dir}/final_typ.spef"))
slow_spef = need(os.environ.get("SLOW_SPEF", f"{level_dir}/final_slow.spef"))
sdc = need(os.environ.get("SDC", f"constraints/{level}_func.sdc"))
macro_libs = [need(f"{build}/yvec_engine/yvec_engine_slow.lib")] if level == "yvec_top" else []
work = Path(os.environ.get("WORK", f"{build}/checks/correlation-{level}"))
work.mkdir(parents=True, exist_ok=True)

# TIMING SESSION
# The final database gives the wires and the extracted slack. The global-route slack is the one
# that the global-route stage wrote from its last estimate, in its own scenes and constraints.
for task, odb in (("final", final_odb),):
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
# Each net's resistors and node capacitances, with the nodes named as in the design, because the
# SPEF's index numbers need not be those of the database (the top's is rebuilt from its DEF).
units = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Parasitics:
    def __init__(self, index, total):
        self.index = index
        self.total = total
        self.pins = set()
        self.ground = {}
        self.coupling = {}
        self.resistors = {}

    def capacitance(self):
        nodes = dict(self.ground)
        for node, value in self.coupling.items():
            nodes[node] = nodes.get(node, 0.0) + value
        return nodes


def read_spef(path):
    names = {}
    nets = {}
    r_unit = c_unit = None
    section = ""
    net = None

    def node(token):
        head, colon, pin = token.partition(":")
        return unescape(names.get(head, head)) + colon + pin

    def own(token):
        return token.partition(":")[0] == net.index or node(token) in net.pins

    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT") or line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * units[unit.upper()]
                r_unit, c_unit = (scale, c_unit) if line.startswith("*R_UNIT") else (r_unit, scale)
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = Parasitics(fields[1], float(fields[2]) * c_unit)
                nets[unescape(names.get(fields[1], fields[1]))] = net
                section = ""
            elif section == "*NAME_MAP" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "*CONN" and line.startswith(("*P ", "*I ")):
                net.pins.add(node(line.split()[1]))
            elif line.startswith("*"):
                section = line.split()[0]
            elif not line.strip():
                continue
            elif section == "*CAP" and len(line.split()) == 3:
                fields = line.split()
                net.ground[node(fields[1])] = float(fields[2]) * c_unit
            elif section == "*CAP":
                _, first, second, value = line.split()
                if not own(first) and not own(second):
                    raise ValueError(f"coupling capacitor outside its net in {path}: {line.strip()}")
                mine = node(first if own(first) else second)
                net.coupling[mine] = net.coupling.get(mine, 0.0) + float(value) * c_unit
            elif section == "*RES":
                _, source, target, value = line.split()
                net.resistors[(node(source), node(target))] = float(value) * r_unit
    if not nets or r_unit is None or c_unit is None:
        stop(f"{path} holds no units or no nets")
    return nets


extracted = read_spef(nominal_spef)

# RESISTOR MAP
# The final stage's extraction is run again on the final database, and each of its resistors is
# traced to the wire shapes and vias it was computed from.
environment = dict(os.environ, ODB=final_odb, TECH_DIR=tech_dir, WORK=str(work))
log = work / "segments.log"
with open(log, "w") as output:
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/rc_segments.tcl"],
                   env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
if "segments done" not in log.read_text().splitlines():
    stop(f"the segment session stopped early, see {log}")
fresh = read_spef(need(work / "segments.spef"))
segments = {}
for line in open(need(work / "segments.tsv")):
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 3 or len(fields) % 2 == 0:
        raise ValueError(f"unreadable line in {work / 'segments.tsv'}: {line.strip()}")
    net, source, target = map(unescape, fields[:3])
    segments.setdefault(net, []).append((source, target, dict(zip(fields[3::2], map(float, fields[4::2])))))
tracing = dict(line.split() for line in open(need(work / "segments_summary.txt")))
if int(tracing["shared_ends"]) or int(tracing["unwalked_resistors"]):
    stop(f"some resistors could not be traced to their wires, see {work / 'segments_summary.txt'}")

# The SPEF must hold exactly the resistors of the fresh extraction, or the map does not apply to
# it. Their values may differ, as a probe changes them on purpose.
changed_resistors = changed_nodes = 0
for net, parts in segments.items():
    if net not in extracted or net not in fresh:
        stop(f"net {net} of {final_odb} has no parasitics in {nominal_spef}")
    pairs = {(source, target) for source, target, _ in parts}
    if pairs != set(extracted[net].resistors) or pairs != set(fresh[net].resistors):
        stop(f"the resistors of net {net} in {nominal_spef} are not those of {final_odb}")
    changed_resistors += sum(abs(value - fresh[net].resistors[pair]) > 1e-5 * abs(value) + 1e-6
                             for pair, value in extracted[net].resistors.items())
    ours, theirs = extracted[net].capacitance(), fresh[net].capacitance()
    changed_nodes += sum(abs(ours.get(node, 0.0) - theirs.get(node, 0.0)) > 1e-5 * abs(ours.get(node, 0.0)) + 1e-6
                         for node in set(ours) | set(theirs))

# CAPACITANCE PER RESISTOR
# The extractor puts half of a resistor's ground capacitance on each of its nodes and all of its
# coupling capacitance on its far node. The ground part is taken back from the far ends inward,
# and the driver's node must be left with nothing.
pieces = []
unbalanced = []
for net, parts in segments.items():
    parasitics = extracted[net]
    below = {}
    for source, target, _ in parts:
        below.setdefault(source, []).append(target)
    targets = [target for _, target, _ in parts]
    roots = set(below) - set(targets)
    order = []
    waiting = list(roots) if len(set(targets)) == len(targets) else []
    while waiting:
        node = waiting.pop()
        order.append(node)
        waiting.extend(below.get(node, []))
    ground = {}
    left = 0.0
    for node in reversed(order):
        share = sum(ground[child] for child in below.get(node, [])) / 2
        if node in roots:
            left += abs(parasitics.ground.get(node, 0.0) - share) + parasitics.coupling.get(node, 0.0)
        else:
            ground[node] = 2 * (parasitics.ground.get(node, 0.0) - share)
    if len(order) != len(parts) + len(roots) or left > 1e-4 + 1e-4 * sum(parasitics.ground.values()):
        unbalanced.append(net)
    for source, target, amounts in parts:
        pieces.append((net, amounts, parasitics.resistors[(source, target)],
                       ground[target] + parasitics.coupling.get(target, 0.0) if target in ground else math.nan))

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
    name = unescape(fields[0])
    if name not in extracted:
        missing += 1
        continue
    rows.append((amounts, (sum(extracted[name].resistors.values()), extracted[name].total)))
if missing:
    stop(f"{missing} routed nets have no parasitics in {nominal_spef}")


# OLD FIT OF WHOLE NETS
# Least squares without a constant term, as the estimator has none: each net's extracted R is
# the sum over layers of its length times that layer's resistance plus its vias, and its C the
# sum of its lengths times each layer's capacitance. A layer that carries a small share of every
# net's resistance (TopMetal1 beside its vias) is poorly determined here, so this fit is printed
# beside the measurement and not judged.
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


# MEASUREMENT PER LAYER
# A layer is measured on the resistors that contain its wire, by least squares without a
# constant term over the layers and via kinds found in them. Lengths are the long sides of the
# wire shapes, as the extractor measures them. Each resistor is weighted by one over its wire
# length, so that a layer's capacitance is the total over its wire divided by its length and not
# a mean dominated by the longest resistors. The uncertainty is the 95% half-width from the
# residuals summed net by net, because the resistors of one net share their surroundings.
def invert(matrix):
    size = len(matrix)
    scale = [math.sqrt(matrix[i][i]) for i in range(size)]
    if 0.0 in scale:
        return None
    work_rows = [[matrix[i][j] / (scale[i] * scale[j]) for j in range(size)] + [float(i == j) for j in range(size)]
                 for i in range(size)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(work_rows[row][pivot]))
        work_rows[pivot], work_rows[best] = work_rows[best], work_rows[pivot]
        if abs(work_rows[pivot][pivot]) < 1e-10:
            return None
        work_rows[pivot] = [value / work_rows[pivot][pivot] for value in work_rows[pivot]]
        for row in range(size):
            if row != pivot and work_rows[row][pivot]:
                factor = work_rows[row][pivot]
                work_rows[row] = [a - factor * b for a, b in zip(work_rows[row], work_rows[pivot])]
    return [[work_rows[i][size + j] / (scale[i] * scale[j]) for j in range(size)] for i in range(size)]


def measure(layer, target):
    chosen = [piece for piece in pieces if layer is None or piece[1].get(layer, 0.0) > 0]
    nets = {piece[0] for piece in chosen}
    if len(nets) < LEAST_NETS:
        return f"only {len(nets)} nets carry it, {LEAST_NETS} needed"
    weights = [1.0 if layer is None else 1.0 / sum(amount for key, amount in piece[1].items() if key in metals)
               for piece in chosen]
    columns = sorted({key for piece in chosen for key in piece[1]})
    position = {column: i for i, column in enumerate(columns)}
    size = len(columns)
    normal = [[0.0] * size for _ in range(size)]
    moment = [0.0] * size
    for piece, weight in zip(chosen, weights):
        entries = [(position[key], amount) for key, amount in piece[1].items()]
        for i, amount in entries:
            moment[i] += weight * amount * piece[target]
            for j, other in entries:
                normal[i][j] += weight * amount * other
    inverse = invert(normal)
    if inverse is None:
        return f"the fit over {', '.join(columns)} has no unique solution"
    solution = [sum(inverse[i][j] * moment[j] for j in range(size)) for i in range(size)]
    scores = {}
    for piece, weight in zip(chosen, weights):
        residual = piece[target] - sum(solution[position[key]] * amount for key, amount in piece[1].items())
        score = scores.setdefault(piece[0], [0.0] * size)
        for key, amount in piece[1].items():
            score[position[key]] += weight * amount * residual
    correction = len(scores) / (len(scores) - 1) * (len(chosen) - 1) / max(len(chosen) - size, 1)
    result = {"count": len(chosen), "nets": len(nets), "length": sum(piece[1].get(layer, 0.0) for piece in chosen),
              "values": {}, "uncertainty": {}}
    for i, column in enumerate(columns):
        spread = sum(sum(inverse[i][j] * score[j] for j in range(size)) ** 2 for score in scores.values())
        result["values"][column] = solution[i]
        result["uncertainty"][column] = CONFIDENCE * math.sqrt(correction * spread) / abs(solution[i]) if solution[i] else math.inf
    return result


# WIRE RC PER LAYER
print(f"wire RC per layer: {len(pieces)} resistors in {len(segments)} nets of {nominal_spef}, traced to the wires of "
      f"{final_odb}; assumed from {tech_dir}/rc_{level}.tcl")
print(f"against a fresh extraction of that database {changed_resistors} resistor values and {changed_nodes} node "
      f"capacitances differ, and {tracing['loose_shapes']} wire shapes belong to no resistor")
print("measured: per layer on its own resistors, with the 95% interval from the spread between nets; "
      "old: the fit of whole nets, not judged")
table = open(work / "wire_rc.tsv", "w")
table.write("layer quantity unit assumed measured uncertainty old resistors nets length_um\n")
for name in signal_layers:
    if name not in assumed:
        item(name, False, "the flow sets no set_layer_rc for it")
        continue
    for quantity, unit, index, old in (("R", "ohm/um", 0, resistance), ("C", "fF/um", 1, capacitance)):
        expected = assumed[name][index]
        old_text = f"old {old[name]:.4g} ({100 * (expected / old[name] - 1):+.1f}%)" if old.get(name) else "old none"
        result = measure(name, 2 + index)
        if index == 1 and unbalanced:
            result = f"the capacitance of {len(unbalanced)} nets does not split onto their resistors, e.g. {unbalanced[0]}"
        if isinstance(result, str):
            item(f"{name} {quantity}", False, f"cannot be measured: {result}; {old_text}")
            continue
        value = result["values"][name]
        uncertainty = result["uncertainty"][name]
        error = expected / value - 1
        precise = uncertainty < RC_TOLERANCE
        # Cross-check without a fit: resistors whose wire is all on this layer, their vias included.
        alone = [piece for piece in pieces if [key for key in piece[1] if key in metals] == [name]]
        alone_length = sum(piece[1][name] for piece in alone)
        alone_text = (f"; {sum(piece[3] for piece in alone) / alone_length:.4g} on resistors of this layer alone "
                      f"({100 * alone_length / result['length']:.0f}% of its wire)" if index == 1 and alone_length else "")
        item(f"{name} {quantity}", abs(error) <= RC_TOLERANCE and precise,
             f"{expected:.4g} {unit} assumed, {value:.4g} measured ±{100 * uncertainty:.2g}% ({100 * error:+.1f}%); "
             f"{old_text}{alone_text}; {result['length']:.0f} um in {result['count']} resistors of {result['nets']} nets"
             + ("" if precise else f"; cannot be measured to {100 * RC_TOLERANCE:.0f}%"))
        table.write(f"{name} {quantity} {unit} {expected:.6g} {value:.6g} {uncertainty:.6g} "
                    f"{old.get(name, 0.0):.6g} {result['count']} {result['nets']} {result['length']:.1f}\n")
table.close()

assumed_vias = dict(re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", open(f"{tech_dir}/rc_{level}.tcl").read()))
everything = measure(None, 2)
if isinstance(everything, str):
    stop(f"the vias cannot be measured: {everything}")
print("vias, not judged: " + ", ".join(
    f"{name} {everything['values'][name]:.1f} ohm measured, {float(assumed_vias[name]) * to_kohm * 1e3:.1f} assumed "
    f"(old {resistance[name]:.1f})" for name in cuts if name in everything["values"] and name in assumed_vias and name in resistance))


# SLACK AT THE WORST ENDPOINTS
extracted_slack = dict(line.split() for line in open(need(work / "slack_extracted.txt")))
global_slack = {}
for line in open(global_slack_file):
    pin, slack = line.split()
    global_slack[pin] = str(float(slack))
if len(extracted_slack) < ENDPOINTS:
    item("endpoints", False, f"only {len(extracted_slack)} clk_core endpoints found, {ENDPOINTS} wanted")
absent = [pin for pin in extracted_slack if pin not in global_slack]
if absent:
    item("endpoints", False, f"{len(absent)} endpoints are missing from {global_slack_file}: {' '.join(absent[:3])}")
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
# Where global route reads an endpoint better than extraction does, the stage's setup margin
# must cover the difference, or an endpoint that met the margin can fail once extracted.
stage_script = open(need(f"flow/{level.split('_')[1]}_grt.tcl")).read()
margin = re.search(r"^set setup_margin ([\d.]+)$|^repair_timing -setup -setup_margin ([\d.]+)", stage_script, re.M)
if not margin:
    stop(f"no setup margin found in flow/{level.split('_')[1]}_grt.tcl")
margin = float(margin.group(1) or margin.group(2))
optimism = max((difference for difference, _, _ in differences), default=None)
if optimism is None:
    stop("no endpoint to judge the margin on")
worst = max(differences, key=lambda entry: entry[0])
item("margin", optimism <= margin,
     f"largest optimism of global route {1000 * optimism:+.0f} ps at {worst[1]}, against the stage's setup margin of "
     f"{1000 * margin:.0f} ps; {len([entry for entry in differences if entry[2] < 0])} endpoints fail after extraction")
for difference, pin, slack in differences[:SHOWN_ENDPOINTS]:
    item("  endpoint", abs(difference) <= SLACK_TOLERANCE_NS,
         f"{pin}: {slack:.3f} ns extracted, {slack + difference:.3f} at global route ({1000 * difference:+.0f} ps)")

finish(f"{len(signal_layers)} layers and {len(differences)} endpoints, figures in {work}")
