#!/usr/bin/env python3
"""Writes the routing layers of every net in a DEF's NETS section, one net a line."""
import re
import sys

def_file, output = sys.argv[1], sys.argv[2]
nets = {}
inside = False
name = None
with open(def_file) as handle:
    for line in handle:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start:
            name = start.group(1)
            nets[name] = set()
        if name is not None:
            nets[name].update(re.findall(r"(?:ROUTED|NEW) (\S+)", line))
if not nets:
    sys.exit(f"net layers: FAIL (no NETS section in {def_file})")
with open(output, "w") as handle:
    for name in sorted(nets):
        handle.write(" ".join([name] + sorted(nets[name])) + "\n")
print(f"net layers: {len(nets)} nets")
