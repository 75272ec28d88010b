#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

TIE_NET = re.compile(r"eco_spare_g\d+_tie\d+_lo$")


def fail(message):
    print(f"spare tie annotation: {message}")
    sys.exit(2)


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and head[1:].isdigit() and len(fields) == 2:
                names[head] = fields[1].replace("\\", "")
                continue
            if head == "*D_NET":
                name = names.get(fields[1], fields[1])
                current = {"pins": [], "driver": None, "edges": []} if TIE_NET.search(name) else None
                if current is not None:
                    nets[name] = current
                section = "net"
                continue
            if current is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                current = None
            elif section == "*CONN" and head in ("*I", "*P"):
                current["pins"].append(fields[1])
                if fields[2] == "O":
                    current["driver"] = fields[1]
                current.setdefault("names", names)
            elif section == "*RES":
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line '{line.strip()}'")
                current["edges"].append((fields[1], fields[2]))
    return nets


def joined(net):
    if net["driver"] is None:
        return []
    links = {}
    for a, b in net["edges"]:
        links.setdefault(a, set()).add(b)
        links.setdefault(b, set()).add(a)
    reached = {net["driver"]}
    stack = [net["driver"]]
    while stack:
        for other in links.get(stack.pop(), ()):
            if other not in reached:
                reached.add(other)
                stack.append(other)
    return [pin for pin in net["pins"] if pin not in reached]


def main():
    if len(sys.argv) != 2:
        fail("usage: spare_tie_spef.py LEVEL")
    level = sys.argv[1]
    level_dir = Path(os.environ.get("LEVEL_DIR", Path(os.environ.get("BUILD", "build")) / level))
    for corner in ("slow", "typ", "fast"):
        path = level_dir / f"final_{corner}.spef"
        if not path.is_file():
            fail(f"missing {path}")
        nets = read_spef(path)
        if not nets:
            fail(f"{path} holds no spare tie net")
        partial = {}
        for name, net in sorted(nets.items()):
            missing = joined(net) if net["driver"] else ["driver"]
            if missing:
                partial[name] = missing
        print(f"{level} {corner}: {len(nets) - len(partial)} of {len(nets)} spare tie nets fully annotated")
        for name, missing in partial.items():
            pins = []
            for pin in missing:
                node, _, port = pin.partition(":")
                pins.append(f"{nets[name]['names'].get(node, node)}/{port}")
            print(f"  {name}: no resistor path from the tie to {', '.join(pins)}")


if __name__ == "__main__":
    main()
