import json
import re
import sys

# A net that lost pins keeps its wiring up to the branches that served only those pins. The
# branches are cut in the patched DEF, so the router finds the net connected and leaves it.
# It also lists the DEF's patch rectangles of every other net for the routing session, which
# holds those nets as special wiring and cannot read patches from the database's wire paths.
def_file, pins_file, tech_lef, out_file, patches_file, touched_file = sys.argv[1:7]
touched = set(open(touched_file).read().split())

# VIA LAYERS
via_layers = {}
name = None
for line in open(tech_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "Via":
        name, layers = words[1], []
    elif name and words[:1] == ["LAYER"]:
        layers.append(words[1])
    elif name and words[:2] == ["END", name]:
        via_layers[name] = (layers[0], layers[-1])
        name = None

lines = open(def_file).read().split("\n")
start = next(i for i, line in enumerate(lines) if re.match(r"VIAS \d+ ;", line))
for line in lines[start + 1:lines.index("END VIAS", start)]:
    match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
    if match:
        via_layers[match.group(1)] = (match.group(2), match.group(3))

pins = json.load(open(pins_file))
claimed = pins.pop("claimed pins")
SPACING = 210


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def parse(element):
    words = element.replace("TAPER", "").strip()
    match = re.match(rf"(\S+)\s+{POINT}\s*(.*)$", words)
    if not match:
        sys.exit(f"unparsed wiring: {element}")
    layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4).strip()
    second = re.match(rf"{POINT}\s*$", rest)
    if second:
        x2 = x if second.group(1) == "*" else int(second.group(1))
        y2 = y if second.group(2) == "*" else int(second.group(2))
        return {"kind": "segment", "layers": {layer}, "points": [(x, y), (x2, y2)]}
    rect = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", rest)
    if rect:
        return {"kind": "rect", "layers": {layer}, "points": [(x, y)]}
    if rest in via_layers:
        return {"kind": "via", "layers": set(via_layers[rest]), "points": [(x, y)], "bottom": via_layers[rest][0]}
    sys.exit(f"unparsed wiring: {element}")


def via_layers_of(element):
    return element["bottom"], next(iter(element["layers"] - {element["bottom"]}))


def on(point, element):
    px, py = point
    if element["kind"] != "segment":
        return element["points"][0] == point
    (x1, y1), (x2, y2) = element["points"]
    return min(x1, x2) <= px <= max(x1, x2) and min(y1, y2) <= py <= max(y1, y2)


def touching(a, b):
    if not a["layers"] & b["layers"]:
        return False
    return any(on(point, b) for point in a["points"]) or any(on(point, a) for point in b["points"])


def in_pin(element, rects):
    for x, y in element["points"]:
        if element["kind"] == "via" and element["bottom"] != "Metal1":
            continue
        if element["kind"] != "via" and "Metal1" not in element["layers"]:
            continue
        for x1, y1, x2, y2 in rects:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return True
    return False


def trim(entry_lines, keep_rects, removed_rects):
    text = " ".join(line.strip() for line in entry_lines)
    head, _, wiring = text.partition("+ ROUTED")
    if not wiring:
        return entry_lines, 0, 0
    wiring = wiring.rstrip().rstrip(";")
    raw = [part.strip() for part in wiring.split(" NEW ")]
    elements = [parse(part) for part in raw]
    alive = set(range(len(elements)))
    # A via that lands on a released pin, with no Metal1 wiring of its own around it, goes.
    # The wiring above it stays joined where it runs on through the via's point.
    for i in range(len(elements)):
        element = elements[i]
        if element["kind"] == "via" and element["bottom"] == "Metal1" and in_pin(element, removed_rects):
            metal1 = [j for j in alive if j != i and "Metal1" in elements[j]["layers"] and touching(element, elements[j])]
            if not metal1:
                alive.discard(i)
    removed_vias = len(elements) - len(alive)
    terminals = {i for i in alive if in_pin(elements[i], keep_rects)}
    removed = removed_vias
    changed = True
    while changed:
        changed = False
        for i in sorted(alive):
            element = elements[i]
            others = [j for j in alive if j != i and touching(element, elements[j])]
            if element["kind"] == "segment":
                dead = i not in terminals and len(others) <= 1
            elif element["kind"] == "rect":
                dead = not [j for j in others if elements[j]["kind"] != "rect"]
            else:
                # A via with nothing left on one of its layers joins nothing. Patches only
                # add area and hold nothing.
                bottom, top = via_layers_of(element)
                wires = [j for j in others if elements[j]["kind"] != "rect"]
                below = [j for j in wires if bottom in elements[j]["layers"]]
                above = [j for j in wires if top in elements[j]["layers"]]
                dead = (not below and i not in terminals) or not above
            if dead:
                alive.discard(i)
                removed += 1
                changed = True
    leftovers = [i for i in alive if in_pin(elements[i], removed_rects) and i not in terminals]
    if leftovers:
        sys.exit(f"wiring still reaches a released pin: {raw[leftovers[0]]}")
    # A net whose remaining Metal2 runs over a pin that a new net takes is routed again whole.
    for i in alive:
        element = elements[i]
        if not element["layers"] & {"Metal1", "Metal2"}:
            continue
        xs = [x for x, y in element["points"]]
        ys = [y for x, y in element["points"]]
        for x1, y1, x2, y2 in claimed:
            if min(xs) <= x2 + SPACING and max(xs) >= x1 - SPACING and min(ys) <= y2 + SPACING and max(ys) >= y1 - SPACING:
                return [head.rstrip() + " ;"], len(elements), 0
    kept = [raw[i] for i in sorted(alive)]
    lines_out = [head.rstrip()]
    for index, part in enumerate(kept):
        lines_out.append(("      + ROUTED " if index == 0 else "      NEW ") + part)
    lines_out[-1] += " ;"
    return lines_out, removed, len(kept)


start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
end = lines.index("END NETS", start)
PATCH = re.compile(rf"(?:NEW|ROUTED)\s+(\S+)\s+(?:TAPER\s+)?{POINT}\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = []
output = lines[:start + 1]
index = start + 1
done = set()
while index < end:
    first = index
    while not lines[index].rstrip().endswith(";"):
        index += 1
    entry = lines[first:index + 1]
    index += 1
    net = re.match(r"\s*- (\S+)", entry[0]).group(1)
    if net not in touched:
        for layer, x, y, dx1, dy1, dx2, dy2 in PATCH.findall(" ".join(entry)):
            x, y = int(x), int(y)
            patches.append(f"{net} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}")
    if net in pins:
        entry, removed, kept = trim(entry, pins[net]["keep"], pins[net]["removed"])
        print(f"{net}: {removed} wiring elements cut, {kept} kept")
        done.add(net)
    output.extend(entry)
output.extend(lines[end:])
missing = set(pins) - done
if missing:
    sys.exit(f"nets not found in the DEF: {sorted(missing)}")
open(out_file, "w").write("\n".join(output))
open(patches_file, "w").write("\n".join(patches) + "\n")
print(f"{len(patches)} patches of held nets listed")
