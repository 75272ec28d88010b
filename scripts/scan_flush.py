#!/usr/bin/env python3
import os
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ENGINE_CHAINS = 6
ENGINE_COPIES = 4
SPARE_BITS = 32
FLOPS = re.compile(r"^\s*sg13g2_s?df\w+\s+(\\\S+|\w+)", re.M)

level = sys.argv[1] if len(sys.argv) > 1 else ""
started = time.time()


def finish(passed, detail):
    print(f"scan flush {level}: {'PASS' if passed else 'FAIL'} ({detail}, {time.time() - started:.0f} s)")
    sys.exit(0 if passed else 1)


def need(path):
    if not Path(path).is_file():
        finish(False, f"{path} is missing")
    return path


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    finish(False, f"stopped by {kind.__name__}: {value}")


sys.excepthook = crashed


# Rows are "chain [clock] length first last", after an optional header row.
def read_listing(path):
    chains = {}
    for number, line in enumerate(open(need(path)), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or (fields[0].lower() == "chain" and not chains):
            continue
        match = re.fullmatch(r"(?:scan_in\[)?(\d+)\]?", fields[0])
        rest = fields[1:]
        clock = rest.pop(0) if rest and not rest[0].isdigit() else ""
        if not match or len(rest) != 3 or not rest[0].isdigit() or int(match.group(1)) in chains:
            finish(False, f"{path} line {number} cannot be read: {line.strip()}")
        chains[int(match.group(1))] = (clock, int(rest[0]))
    if not chains:
        finish(False, f"{path} lists no chain")
    return chains


# Spare flops are left out of the chains. Their names start with the prefix of the spare cell
# plan, and a plan without one stops the check.
def spare_prefix(path):
    match = re.search(r"^set spare_prefix (\S+)", open(need(path)).read(), re.M)
    if not match:
        finish(False, f"{path} gives no spare prefix")
    return match.group(1)


def count_flops(text, where):
    names = FLOPS.findall(text)
    spares = [name for name in names if name.lstrip("\\").startswith(prefix)]
    print(f"{where}: {len(names)} flops, {len(spares)} spare flops left out ({prefix}*)")
    return len(names) - len(spares)


def module_ports(path, module):
    text = open(need(path)).read()
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        finish(False, f"{path} holds no module {module}")
    ports = re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s*)?(\w+)\s*;", body.group(1), re.M)
    return [(direction, int(high) + 1 if high else 1, name) for direction, high, name in ports], text


# INPUTS
build = os.environ.get("BUILD", "build")
if level not in ("yvec_engine", "yvec_top"):
    finish(False, "LEVEL must be yvec_engine or yvec_top")
netlist = os.environ.get("NETLIST", f"{build}/{level}/final.v")
listing = os.environ.get("LISTING", f"{build}/{level}/reports/scan_chains.txt")
engine_netlist = os.environ.get("ENGINE_NETLIST", f"{build}/yvec_engine/final.v")
engine_listing = os.environ.get("ENGINE_LISTING", f"{build}/yvec_engine/reports/scan_chains.txt")
work = Path(os.environ.get("WORK", f"{build}/checks/scan-{level}"))
cell_models = os.environ.get("CELL_MODELS", "").split()
if not cell_models:
    finish(False, "CELL_MODELS names no cell models")
cell_files = [need(path) for path in cell_models] + ["scripts/cell_models.v"]
prefix = spare_prefix(os.environ.get("SPARE_PLAN", "flow/spare_plan.tcl"))

ports, text = module_ports(netlist, level)
sources = [netlist]
flops = count_flops(text, netlist)
chains = read_listing(listing)
if level == "yvec_top":
    engine_chains = read_listing(engine_listing)
    engine_text = module_ports(engine_netlist, "yvec_engine")[1]
    sources.append(engine_netlist)
    flops += ENGINE_COPIES * count_flops(engine_text, engine_netlist)
    for bit in range(ENGINE_COPIES * ENGINE_CHAINS):
        if bit % ENGINE_CHAINS not in engine_chains:
            finish(False, f"{engine_listing} has no chain {bit % ENGINE_CHAINS}")
        chains.setdefault(bit, (f"u_engine{bit // ENGINE_CHAINS}", engine_chains[bit % ENGINE_CHAINS][1]))

widths = {name: width for direction, width, name in ports}
width = widths.get("scan_in", 0)
if width == 0 or widths.get("scan_out") != width:
    finish(False, f"{netlist} has no matching scan_in and scan_out ports")
if sorted(chains) != list(range(width)):
    finish(False, f"the listings give chains {sorted(chains)} for {width} scan ports")

# PATTERN
# Every chain gets its own random sequence, so a swapped or shorted chain shows too.
cycles = max(length for clock, length in chains.values()) + SPARE_BITS
generator = random.Random(2057)
pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
work.mkdir(parents=True, exist_ok=True)
with open(work / "scan_in.mem", "w") as memory:
    for cycle in range(cycles):
        memory.write("".join(str(pattern[bit][cycle]) for bit in reversed(range(width))) + "\n")

# TESTBENCH
# Shift mode holds scan_en and test_mode high and every reset inactive. All clocks share one
# 40 ns clock. scan_out is sampled just before each rising edge, so a chain of length L shows
# the bit driven in cycle c at cycle c + L.
connections = []
for direction, port_width, name in ports:
    if direction == "output":
        value = "scan_out" if name == "scan_out" else ""
    elif name.startswith("clk_"):
        value = "clock"
    elif name.startswith("rst_") or name in ("scan_en", "test_mode"):
        value = "1'b1"
    elif name == "scan_in":
        value = "scan_in"
    else:
        value = f"{port_width}'d0"
    connections.append(f"    .{name}({value})")
testbench = f"""module scan_flush_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];

  {level} dut (
{(","  + chr(10)).join(connections)}
  );

  always #20 clock = ~clock;

  initial begin
    $readmemb("{work}/scan_in.mem", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #15;
      $display("SCAN %b", scan_out);
      #25;
    end
    $display("SCAN END");
    $finish;
  end
endmodule
"""
(work / "scan_flush_tb.sv").write_text(testbench)

# BUILD AND RUN
sram = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sources += [need(f"{sram}/RM_IHPSG13_1P_256x48_c2_bm_bist.v"), need(f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
build_log = work / "verilator.log"
command = ["verilator", "--binary", "--timing", "-j", os.environ.get("THREADS", "2"), "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-MULTITOP", "-DFUNCTIONAL", "--x-initial", "unique", "--top-module", "scan_flush_tb",
           "--Mdir", str(work / "obj"), "-o", "scan_flush_tb", str(work / "scan_flush_tb.sv"), *cell_files, *sources]
try:
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode != 0:
            finish(False, f"Verilator failed, see {build_log}")
    run = subprocess.run([str(work / "obj" / "scan_flush_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True, timeout=1800)
except subprocess.TimeoutExpired as expired:
    finish(False, f"{expired.cmd[0]} ran out of time")
(work / "run.log").write_text(run.stdout + run.stderr)
samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("SCAN ")]
if run.returncode != 0 or samples[-1:] != ["END"] or len(samples) != cycles + 1:
    finish(False, f"the simulation stopped early, see {work / 'run.log'}")
samples = samples[:-1]
if any(len(sample) != width for sample in samples):
    finish(False, "a scan_out sample cannot be read")

# JUDGE
def matches(bit, delay):
    return sum(samples[cycle][width - 1 - bit] == str(pattern[bit][cycle - delay]) for cycle in range(delay, cycles))


failures = 0
for bit in range(width):
    clock, length = chains[bit]
    checked = cycles - length
    hits = matches(bit, length)
    if hits == checked:
        detail = f"pattern after exactly {length} cycles, {checked} bits compared"
    else:
        failures += 1
        found = [delay for delay in range(cycles - 16) if matches(bit, delay) == cycles - delay]
        seen = f"the pattern appears after {found[0]} cycles" if found else "no delay shows the pattern"
        detail = f"{checked - hits} of {checked} bits wrong after {length} cycles, {seen}"
    print(f"chain {bit:2d} {clock or '-':9s} {length:4d} flops  {'pass' if hits == checked else 'FAIL'}  {detail}")

listed = sum(length for clock, length in chains.values())
print(f"flops {'':24s} {'pass' if listed == flops else 'FAIL'}  {flops} flops in the netlist, {listed} in the chains")
failures += listed != flops
finish(failures == 0, f"{width} chains, {failures} failed")
