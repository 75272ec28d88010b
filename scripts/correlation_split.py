#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SHORT_GCELLS = 2
LONGER_SHARE = 0.1
SHOWN_NETS = 12

level = sys.argv[1] if len(sys.argv) > 1 else ""
if level not in ("yvec_engine", "yvec_top"):
    sys.exit("usage: correlation_split.py yvec_engine|yvec_top")


def need(path):
    if not Path(path).is_file():
        sys.exit(f"correlation split {level}: {path} is missing")
    return str(path)


# INPUTS
build = os.environ.get("BUILD", "build")
level_dir = f"{build}/{level}"
global_odb = need(os.environ.get("GLOBAL_ODB", f"{level_dir}/07_grt.odb"))
final_odb = need(os.environ.get("FINAL_ODB", f"{level_dir}/final.odb"))
final_dir = os.path.dirname(final_odb)
slow_spef = need(os.environ.get("SLOW_SPEF", f"{final_dir}/final_slow.spef"))
fast_spef = need(os.environ.get("FAST_SPEF", f"{final_dir}/final_fast.spef"))
endpoint_list = need(os.environ.get("ENDPOINT_LIST", f"{build}/checks/correlation-{level}/slack_extracted.txt"))
work = Path(os.environ.get("WORK", f"{build}/checks/correlation_split-{level}"))
work.mkdir(parents=True, exist_ok=True)
environment = dict(os.environ, LEVEL=level, LEVEL_DIR=str(work), FLOW_DIR=os.environ.get("FLOW_DIR", "flow"),
                   TECH_DIR=need(f"{os.environ.get('TECH_DIR', f'{build}/tech')}/views.tcl").rsplit("/", 1)[0],
                   SDC=need(os.environ.get("SDC", f"constraints/{level}_flow.sdc")),
                   THREADS=os.environ.get("THREADS", "4"), ENDPOINT_LIST=endpoint_list,
                   SLOW_SPEF=slow_spef, FAST_SPEF=fast_spef)
if level == "yvec_top":
    engine = f"{build}/yvec_engine"
    environment["ENGINE_LEF"] = need(os.environ.get("ENGINE_LEF", f"{engine}/yvec_engine.lef"))
    environment["ENGINE_LIB_SLOW"] = need(os.environ.get("ENGINE_LIB_SLOW", f"{engine}/yvec_engine_slow.lib"))
    environment["ENGINE_LIB_FAST"] = need(os.environ.get("ENGINE_LIB_FAST", f"{engine}/yvec_engine_fast.lib"))


def session(task, odb, extra=None):
    folder = work / task
    folder.mkdir(exist_ok=True)
    settings = dict(environment, TASK=task, WORK=str(folder), ODB=odb, **(extra or {}))
    log = folder / "session.log"
    with open(log, "w") as output:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/correlation_split.tcl"],
                       env=settings, stdout=output, stderr=subprocess.STDOUT, timeout=5400)
    text = log.read_text()
    if f"{task} done" not in text.splitlines():
        sys.exit(f"correlation split {level}: the {task} session stopped early, see {log}")
    return folder, text


# Every block of paths.txt must parse, and an endpoint without a path stops the report.
def read_paths(folder):
    paths = {"own": {}, "forced": {}}
    blocks = re.findall(r"^PATH (\w+) (\S+)\n(.*?)^END$", (folder / "paths.txt").read_text(), re.S | re.M)
    for kind, pin, text in blocks:
        checks = json.loads(text)["checks"]
        if not checks:
            sys.exit(f"correlation split {level}: no {kind} path to {pin} in {folder}")
        paths[kind][pin] = checks[0]
    return paths


def read_nets(folder):
    lines = (folder / "nets.tsv").read_text().splitlines()
    heading = lines[0].split("\t")
    return {fields[0]: dict(zip(heading, fields)) for fields in (line.split("\t") for line in lines[1:])}


# Wire capacitance in fF and the sum of resistances in ohms of the named nets.
def read_spef(path, wanted):
    units = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0}
    names, found = {}, {}
    scale_r = scale_c = None
    section, net = "", None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * units[unit.upper()]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = re.sub(r"\\(.)", r"\1", names.get(fields[1], fields[1]))
                net = name if name in wanted else None
                if net:
                    found[net] = [float(fields[2]) * scale_c, 0.0]
                section = ""
            elif section == "*NAME_MAP" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES" and net and line.strip():
                found[net][1] += float(line.split()[3]) * scale_r
    if scale_r is None or scale_c is None:
        sys.exit(f"correlation split {level}: {path} holds no units")
    return found


def points(path, key):
    return [(point["pin"], point.get("net", point["pin"]), point["arrival"] * 1e12, point.get("capacitance"))
            for point in path.get(key, [])]


# Each step along a path is charged to the net of the pin it arrives at: a cell arc to the net
# that its output drives, a wire arc to the net itself.
def steps(path, key, start=0.0):
    found = []
    previous = start
    for pin, net, arrival, _ in points(path, key):
        found.append((pin, net, arrival - previous))
        previous = arrival
    return found


def split(extracted, estimated):
    entries = []
    launch_extracted = points(extracted, "source_clock_path")
    launch_estimated = points(estimated, "source_clock_path")
    start_extracted = launch_extracted[-1][2] if launch_extracted else 0.0
    start_estimated = launch_estimated[-1][2] if launch_estimated else 0.0
    for key, sign, first in (("source_clock_path", -1, (0.0, 0.0)), ("source_path", -1, (start_extracted, start_estimated)),
                             ("target_clock_path", 1, (0.0, 0.0))):
        before = steps(extracted, key, first[0])
        after = steps(estimated, key, first[1])
        if [pin for pin, _, _ in before] != [pin for pin, _, _ in after]:
            return None
        kind = "data" if key == "source_path" else "clock"
        for index, ((pin, net, delay_before), (_, _, delay_after)) in enumerate(zip(before, after)):
            # A path from an input port starts at the port's external delay, which the SDC
            # ties to the clock arrival of a register near the mean.
            if kind == "data" and index == 0 and not extracted.get("source_clock_path"):
                entries.append(("constraint", "(input delay)", pin, sign * (delay_after - delay_before)))
            else:
                entries.append((kind, net, pin, sign * (delay_after - delay_before)))
    entries.append(("clock", "(reconvergence)", "", 1e12 * (estimated["crpr"] - extracted["crpr"])))
    entries.append(("setup", "(setup time)", extracted["endpoint"], -1e12 * (estimated["margin"] - extracted["margin"])))
    total = 1e12 * (estimated["slack"] - extracted["slack"])
    entries.append(("constraint", "(other required time)", "", total - sum(entry[3] for entry in entries)))
    return entries


# EXTRACTED SESSION
folder_extracted, log_extracted = session("extracted", final_odb)
paths_extracted = read_paths(folder_extracted)["own"]
endpoints = [line.split()[0] for line in open(endpoint_list) if line.strip()]
missing = [pin for pin in endpoints if pin not in paths_extracted]
if missing:
    sys.exit(f"correlation split {level}: {len(missing)} endpoints have no extracted path, first {missing[0]}")

# THROUGH LIST
# The global-route session times the extracted worst path again, from the launching clock pin
# through every driver pin on it.
with open(work / "through.txt", "w") as handle:
    for pin in endpoints:
        path = paths_extracted[pin]
        clock = path.get("source_clock_path", [])
        start = clock[-1]["pin"] if clock else path["startpoint"]
        throughs = [point["pin"] for point in path["source_path"] if "capacitance" in point]
        handle.write("\t".join([pin, start] + throughs) + "\n")

# GLOBAL-ROUTE SESSION
folder_global, log_global = session("global", global_odb, {"THROUGH_LIST": str(work / "through.txt")})
paths_global = read_paths(folder_global)
gcell = re.search(r"^gcell size (\S+) x (\S+) um", log_global, re.M)
if not gcell:
    sys.exit(f"correlation split {level}: no gcell size in {folder_global}/session.log")

# ENDPOINT SLACK
rows = []
for pin in endpoints:
    own_extracted = paths_extracted[pin]["slack"] * 1e12
    own_global = paths_global["own"][pin]["slack"] * 1e12
    forced = paths_global["forced"].get(pin)
    rows.append((pin, own_extracted, own_global, forced["slack"] * 1e12 if forced else None))
with open(work / "endpoints.txt", "w") as handle:
    handle.write("endpoint extracted_ps global_route_ps same_path_ps difference_ps same_path_difference_ps\n")
    for pin, own_extracted, own_global, same in rows:
        same_text = f"{same:.0f} {same - own_extracted:+.0f}" if same is not None else "none none"
        handle.write(f"{pin} {own_extracted:.0f} {own_global:.0f} {same_text.split()[0]} {own_global - own_extracted:+.0f} "
                     f"{same_text.split()[1]}\n")

# SPLIT BY NET
contributions = {}
kinds = {}
unsplit = []
split_lines = ["endpoint\tkind\tnet\tpin\tps\n"]
for pin in endpoints:
    forced = paths_global["forced"].get(pin)
    entries = split(paths_extracted[pin], forced) if forced else None
    if entries is None:
        unsplit.append(pin)
        continue
    for kind, net, step, value in entries:
        contributions[net] = contributions.get(net, 0.0) + value
        kinds.setdefault(net, set()).add(kind)
        split_lines.append(f"{pin}\t{kind}\t{net}\t{step}\t{value:+.1f}\n")
(work / "split.txt").write_text("".join(split_lines))
if len(unsplit) == len(endpoints):
    sys.exit(f"correlation split {level}: no endpoint could be split")

nets_global = read_nets(folder_global)
nets_extracted = read_nets(folder_extracted)
wanted = set(contributions)
spef_global = read_spef(need(folder_global / "estimate_slow.spef"), wanted)
spef_extracted = read_spef(slow_spef, wanted)


def load(paths, net):
    for path in paths.values():
        for key in ("source_clock_path", "source_path", "target_clock_path"):
            for point in path.get(key, []):
                if point.get("net") == net and "capacitance" in point:
                    return point["capacitance"] * 1e15
    return None


def number(table, net, field):
    try:
        return float(table[net][field])
    except (KeyError, ValueError):
        return None


# CAUSES
def cause(net):
    if "clock" in kinds[net]:
        return "clock network"
    if "setup" in kinds[net]:
        return "setup time at the endpoint"
    if "constraint" in kinds[net]:
        return "port delays and other required time"
    gcells = number(nets_global, net, "gcells")
    span = max(number(nets_global, net, "span_x") or 0, number(nets_global, net, "span_y") or 0)
    if gcells is not None and gcells <= SHORT_GCELLS and span <= SHORT_GCELLS:
        return "short net, one or two gcells"
    estimated = number(nets_global, net, "length_um")
    routed = number(nets_extracted, net, "length_um")
    if estimated and routed and routed > (1 + LONGER_SHARE) * estimated:
        return "longer detailed route"
    return "longer net, global route not shorter"


rows_net = []
for net, value in contributions.items():
    rows_net.append({
        "net": net, "cause": cause(net), "ps": value,
        "load_global": load(paths_global["forced"], net), "load_extracted": load(paths_extracted, net),
        "wire_global": spef_global.get(net, [None, None])[0], "wire_extracted": spef_extracted.get(net, [None, None])[0],
        "r_global": spef_global.get(net, [None, None])[1], "r_extracted": spef_extracted.get(net, [None, None])[1],
        "length_global": number(nets_global, net, "length_um"), "length_extracted": number(nets_extracted, net, "length_um"),
        "pins": number(nets_global, net, "pins"), "gcells": number(nets_global, net, "gcells"),
        "leg": number(nets_global, net, "leg_um"),
    })

with open(work / "nets.txt", "w") as handle:
    heading = ["net", "cause", "ps", "load_global", "load_extracted", "wire_global", "wire_extracted", "r_global",
               "r_extracted", "length_global", "length_extracted", "pins", "gcells", "leg"]
    handle.write("\t".join(heading) + "\n")
    for row in sorted(rows_net, key=lambda row: row["ps"]):
        handle.write("\t".join(row["cause"] if key == "cause" else row["net"] if key == "net" else
                               "" if row[key] is None else f"{row[key]:.2f}" for key in heading) + "\n")


def median(values):
    values = sorted(value for value in values if value is not None)
    return values[len(values) // 2] if values else None


def shown(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


# REPORT
total = sum(row["ps"] for row in rows_net)
differences = [own_global - own_extracted for _, own_extracted, own_global, _ in rows]
same_path = [same - own_extracted for _, own_extracted, _, same in rows if same is not None]
print(f"correlation split {level}: {len(endpoints)} endpoints, gcell {gcell.group(1)} x {gcell.group(2)} um")
print(f"  own worst paths: {sum(abs(value) > 225 for value in differences)} differ by more than 225 ps, "
      f"largest {max(abs(value) for value in differences):.0f} ps, mean {sum(differences) / len(differences):+.0f} ps, "
      f"largest optimism {max(differences):+.0f} ps")
print(f"  extracted worst path timed again at global route: mean {sum(same_path) / len(same_path):+.0f} ps over "
      f"{len(same_path)} endpoints, {len(unsplit)} endpoints not split")
print(f"  split total {total / 1000:+.2f} ns over the endpoints (global route minus extraction)")
print()
print("| Cause | Nets | Share | Summed ps | Load C est / ext (fF) | Wire C est / ext (fF) | Length est / routed (um) |")
print("|---|---|---|---|---|---|---|")
for name in sorted({row["cause"] for row in rows_net}, key=lambda name: sum(row["ps"] for row in rows_net if row["cause"] == name)):
    members = [row for row in rows_net if row["cause"] == name]
    summed = sum(row["ps"] for row in members)
    print(f"| {name} | {len(members)} | {100 * summed / total:.0f}% | {summed:+.0f} | "
          f"{shown(median(row['load_global'] for row in members))} / {shown(median(row['load_extracted'] for row in members))} | "
          f"{shown(median(row['wire_global'] for row in members))} / {shown(median(row['wire_extracted'] for row in members))} | "
          f"{shown(median(row['length_global'] for row in members))} / {shown(median(row['length_extracted'] for row in members))} |")
print()
print(f"Medians per net. Nets with the largest summed difference (full list in {work}/nets.txt):")
for row in sorted(rows_net, key=lambda row: -abs(row["ps"]))[:SHOWN_NETS]:
    print(f"  {row['net']}: {row['ps']:+.0f} ps, {row['cause']}, load {shown(row['load_global'])} / {shown(row['load_extracted'])} fF, "
          f"length {shown(row['length_global'])} / {shown(row['length_extracted'])} um, pins {shown(row['pins'], 0)}, "
          f"gcells {shown(row['gcells'], 0)}")
