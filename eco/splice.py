import re
import sys

patched_file, routed_file, touched_file, out_file = sys.argv[1:5]


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"no {name} section")
    end = lines.index(f"END {name}", start)
    return start, end


# Entries of a section, by name: each runs from its '- name' line to the line that ends in ';'.
def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"unparsed line {index + 1}: {lines[index]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def pins(text):
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))


patched = read(patched_file)
routed = read(routed_file)
touched = [name for name in open(touched_file).read().split() if name]

# NETS
# The routed scratch copy holds the touched nets as ordinary nets and every other net as
# special wiring, so only the touched nets' entries are taken from it.
start, end = section(patched, "NETS")
patched_nets = entries(patched, start, end)
routed_start, routed_end = section(routed, "NETS")
routed_nets = entries(routed, routed_start, routed_end)
missing = sorted(set(touched) - set(routed_nets))
if missing:
    sys.exit(f"touched nets missing from the routed copy: {missing[:10]}")
# Held nets keep their connections in the routed copy's NETS section and their wiring under
# SPECIALNETS, so none of them may carry ordinary wiring there.
rerouted = [name for name, (first, last) in routed_nets.items()
            if name not in touched and any("ROUTED" in line for line in routed[first:last])]
if rerouted:
    sys.exit(f"nets outside the touched set carry new wiring: {rerouted[:10]}")
replacements = {}
for name in touched:
    if name not in patched_nets:
        sys.exit(f"touched net {name} is not in the patched DEF")
    first, last = patched_nets[name]
    old = "\n".join(patched[first:last])
    new_first, new_last = routed_nets[name]
    new = routed[new_first:new_last]
    if pins(old) != pins("\n".join(new)):
        sys.exit(f"net {name} has other pins in the routed copy")
    replacements[first] = (last, new)

# VIAS
# Vias that the router generated for the new wiring are added to the patched DEF's list.
via_start, via_end = section(patched, "VIAS")
patched_vias = entries(patched, via_start, via_end)
routed_via_start, routed_via_end = section(routed, "VIAS")
routed_vias = entries(routed, routed_via_start, routed_via_end)
new_vias = []
for name, (first, last) in routed_vias.items():
    if name in patched_vias:
        if routed[first:last] != patched[slice(*patched_vias[name])]:
            sys.exit(f"via {name} differs between the two DEFs")
        continue
    new_vias.extend(routed[first:last])

output = []
index = 0
while index < len(patched):
    line = patched[index]
    if index == via_start and new_vias:
        output.append(f"VIAS {len(patched_vias) + sum(1 for v in new_vias if v.lstrip().startswith('- '))} ;")
        index += 1
        continue
    if index == via_end and new_vias:
        output.extend(new_vias)
    if index in replacements:
        last, new = replacements[index]
        output.extend(new)
        index = last
        continue
    output.append(line)
    index += 1

with open(out_file, "w") as handle:
    handle.write("\n".join(output))
print(f"spliced {len(replacements)} nets and {sum(1 for v in new_vias if v.lstrip().startswith('- '))} new vias into {out_file}")
