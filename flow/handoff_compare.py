import argparse
import json
import sys
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# The flat session loads what the sign-off command loads, so its worst slack may differ from the
# recorded figure only by rounding.
FIDELITY_NS = 0.005


def rows(path):
    if not path.is_file():
        raise SystemExit(f"FAIL: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"FAIL: {path} stops before its last line, so its session did not finish")
    found = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 5:
            found.append(fields)
        elif fields[0] in ("model", "signoff", "nominal") and len(fields) == 9:
            found.append(fields)
        else:
            raise SystemExit(f"FAIL: {path}:{number}: cannot read '{line}'")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--tolerance", type=float, required=True)
    options = parser.parse_args()

    if not options.report.is_file():
        raise SystemExit(f"FAIL: sign-off report {options.report} is missing")
    figures = json.loads(options.report.read_text()).get("figures", {})

    failures = []
    table = []
    for corner in options.corners.split():
        model = rows(options.work / f"model_{corner}.tsv")
        flat = rows(options.work / f"flat_{corner}.tsv")

        # SIGN-OFF FIGURES
        for _, _, mode, check, value in (row for row in flat if row[0] == "worst"):
            name = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            if name not in figures:
                failures.append(f"{name} is not in {options.report}")
                continue
            difference = float(value) - figures[name]
            status = "pass" if abs(difference) <= FIDELITY_NS else "FAIL"
            table.append((status, corner, check, "all paths", "", figures[name], float(value), None, difference))
            if status == "FAIL":
                failures.append(f"{corner} {check}: flat session {value} ns, sign-off {figures[name]:.4f} ns")

        # MODEL AGAINST THE FLAT BLOCK
        keyed = {}
        for label, _, mode, check, clock, side, slack, start, end in (row for row in flat + model if row[0] != "worst"):
            if mode == options.mode:
                keyed.setdefault((check, clock, side), {})[label] = (float(slack), f"{start} -> {end}")
        for (check, clock, side), found in sorted(keyed.items()):
            if "model" not in found or "nominal" not in found:
                failures.append(f"{corner} {check} {clock} {side}: only in the {'model' if 'model' in found else 'flat block'}")
                continue
            difference = found["model"][0] - found["nominal"][0]
            status = "pass" if abs(difference) <= options.tolerance else "FAIL"
            signoff = found.get("signoff", (float("nan"),))[0]
            table.append((status, corner, check, clock, side, signoff, found["nominal"][0], found["model"][0], difference))
            if status == "FAIL":
                failures.append(f"{corner} {check} {clock} {side}: model {found['model'][0]:.4f} ns, "
                                f"flat {found['nominal'][0]:.4f} ns ({found['model'][1]}; {found['nominal'][1]})")

    print(f"{'':4} {'corner':6} {'check':5} {'clock':9} {'side':6} {'signoff':>8} {'flat':>8} {'model':>8} {'diff':>8}")
    for status, corner, check, clock, side, signoff, flat, model, difference in table:
        model_text = f"{model:8.3f}" if model is not None else f"{'':8}"
        print(f"{status:4} {corner:6} {check:5} {clock:9} {side:6} {signoff:8.3f} {flat:8.3f} {model_text} {difference:+8.3f}")
    print(f"tolerance: model against the nominal flat block {options.tolerance * 1000:.0f} ps, "
          f"flat session against sign-off {FIDELITY_NS * 1000:.0f} ps")
    if not table:
        failures.append("nothing was compared")
    for failure in failures:
        print(f"FAIL: {failure}")
    passed = sum(1 for row in table if row[0] == "pass")
    print(f"handoff-check: {'FAIL' if failures else 'PASS'} ({passed} of {len(table)} comparisons within tolerance)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
