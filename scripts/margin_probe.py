#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# The margin item must fail when global route reads one endpoint better than extraction by
# more than the stage's margin. The probe raises the global-route slack of the worst extracted
# endpoint in a copy of the stage's file and runs the check on it.
EXCESS_NS = 0.1

level = sys.argv[1] if len(sys.argv) > 1 else ""
build = os.environ.get("BUILD", "build")
work = Path(os.environ.get("WORK", f"{build}/checks/margin-probe-{level}"))
global_slack = Path(os.environ.get("GLOBAL_SLACK", f"{build}/{level}/reports/grt_slack.txt"))
extracted = Path(os.environ.get("EXTRACTED_SLACK", f"{build}/checks/correlation-{level}/slack_extracted.txt"))
started = time.time()


def finish(passed, detail):
    print(f"margin probe {level}: {'PASS' if passed else 'FAIL'} ({detail}, {time.time() - started:.0f} s)")
    sys.exit(0 if passed else 1)


for path in (global_slack, extracted):
    if not path.is_file():
        finish(False, f"{path} is missing; run the correlation check first")

# WORST ENDPOINT AND THE STAGE'S MARGIN
worst_pin, worst_slack = min(((line.split()[0], float(line.split()[1])) for line in extracted.read_text().splitlines()),
                             key=lambda entry: entry[1])
stage = Path(f"flow/{level.split('_')[1]}_grt.tcl").read_text()
found = re.search(r"^set setup_margin ([\d.]+)$|^repair_timing -setup -setup_margin ([\d.]+)", stage, re.M)
if not found:
    finish(False, "no setup margin in the stage script")
margin = float(found.group(1) or found.group(2))

# RAISED COPY
work.mkdir(parents=True, exist_ok=True)
copy = work / "grt_slack_raised.txt"
raised = worst_slack + margin + EXCESS_NS
lines = []
hits = 0
for line in global_slack.read_text().splitlines():
    pin, slack = line.split()
    if pin == worst_pin:
        line = f"{pin} {raised:.4f}"
        hits += 1
    lines.append(line)
if hits != 1:
    finish(False, f"{worst_pin} appears {hits} times in {global_slack}")
copy.write_text("\n".join(lines) + "\n")
print(f"{worst_pin}: extracted {worst_slack:.3f} ns, global route set to {raised:.3f} ns "
      f"({1000 * (margin + EXCESS_NS):.0f} ps of optimism against a margin of {1000 * margin:.0f} ps)")

# CHECK ON THE COPY
environment = dict(os.environ, GLOBAL_SLACK=str(copy), WORK=str(work / "check"))
result = subprocess.run([sys.executable, "scripts/correlation.py", level], env=environment,
                        capture_output=True, text=True, timeout=3600)
(work / "check.log").write_text(result.stdout + result.stderr)
margin_lines = [line for line in result.stdout.splitlines() if line.startswith("margin ")]
if len(margin_lines) != 1:
    finish(False, f"the check printed {len(margin_lines)} margin items, see {work / 'check.log'}")
print(margin_lines[0])
finish(" FAIL " in margin_lines[0] and result.returncode != 0, "the margin item fails on the raised copy"
       if " FAIL " in margin_lines[0] else "the margin item passed on the raised copy")
