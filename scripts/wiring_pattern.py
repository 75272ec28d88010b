#!/usr/bin/env python3
import bisect
import random
import sys
from collections import defaultdict

SAMPLES = 3000
REACH = 3
BIN = 20000
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

dump, level, source = sys.argv[1], sys.argv[2], sys.argv[3]


def merge(spans):
    spans.sort()
    out = []
    for low, high in spans:
        if out and low <= out[-1][1]:
            out[-1][1] = max(out[-1][1], high)
        else:
            out.append([low, high])
    return [span[0] for span in out], [span[1] for span in out]


def covered(spans, low, high):
    if spans is None:
        return []
    starts, ends = spans
    index = max(bisect.bisect_right(starts, low) - 1, 0)
    out = []
    while index < len(starts) and starts[index] < high:
        a, b = max(starts[index], low), min(ends[index], high)
        if a < b:
            out.append((a, b))
        index += 1
    return out


def subtract(intervals, cuts):
    for a, b in cuts:
        left = []
        for p, q in intervals:
            if b <= p or a >= q:
                left.append((p, q))
                continue
            if p < a:
                left.append((p, a))
            if b < q:
                left.append((b, q))
        intervals = left
    return intervals


# READ
dbu = None
pitch = {}
offset = {}
width = {}
signal = defaultdict(list)
supply = defaultdict(list)
with open(dump) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "width":
            width[fields[1]] = int(fields[2])
        elif fields[0] in ("xpitch", "ypitch"):
            pitch[(fields[1], fields[0][0])] = int(fields[2])
            offset[(fields[1], fields[0][0])] = int(fields[3])
        elif fields[0] == "power":
            supply[fields[1]].append(tuple(map(int, fields[2:6])))
        elif fields[0] == "wire":
            x1, y1, x2, y2 = map(int, fields[3:7])
            if y1 != y2 and x1 != x2:
                raise ValueError(f"diagonal wire: {line.strip()}")
            signal[fields[2]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), fields[7] == "1"))
        else:
            raise ValueError(f"unread line: {line.strip()}")
if dbu is None or not signal:
    raise SystemExit(f"{dump}: no units or no wires")

# PREFERRED DIRECTION AND TRACKS
# Most of a layer's wire runs in its routing direction. Pieces across it are jogs, counted but
# not measured. Supply shapes take every track they cover. TopMetal1 and TopMetal2 have tracks off
# the origin, so supply tracks are counted from the grid's own first track.
direction = {}
for layer, items in signal.items():
    along_x = sum(x2 - x1 for x1, y1, x2, y2, _ in items)
    along_y = sum(y2 - y1 for x1, y1, x2, y2, _ in items)
    direction[layer] = "h" if along_x >= along_y else "v"


def track_pitch(layer):
    return pitch[(layer, "y" if direction.get(layer, "h") == "h" else "x")]


tracks = {}
for layer in set(signal) | set(supply):
    if layer not in direction:
        continue
    step = track_pitch(layer)
    by_track = defaultdict(list)
    for x1, y1, x2, y2, _ in signal[layer]:
        if direction[layer] == "h" and y1 == y2:
            by_track[y1].append([x1, x2])
        elif direction[layer] == "v" and x1 == x2:
            by_track[x1].append([y1, y2])
    for x1, y1, x2, y2 in supply.get(layer, []):
        low, high, a, b = (y1, y2, x1, x2) if direction[layer] == "h" else (x1, x2, y1, y2)
        origin = offset[(layer, "y" if direction[layer] == "h" else "x")]
        first = origin + -(-(low - origin) // step) * step
        for position in range(first, high + 1, step):
            by_track[position].append([a, b])
    tracks[layer] = {position: merge(spans) for position, spans in by_track.items()}

# Conductors on every layer, binned, for the cover of crossing layers. Extraction sees only conductors
# that cross a wire, on any layer above or below, and none that run along it, so each shape keeps
# its own direction.
shapes = defaultdict(lambda: defaultdict(list))
# Signal wires are centre lines and take half their layer's width on every side.
conductors = [(layer, (x1 - width[layer] // 2, y1 - width[layer] // 2, x2 + width[layer] // 2, y2 + width[layer] // 2),
               "h" if y1 == y2 and x1 != x2 else "v")
              for layer, items in signal.items() for x1, y1, x2, y2, _ in items]
conductors += [(layer, item, "h" if item[2] - item[0] >= item[3] - item[1] else "v")
               for layer, items in supply.items() for item in items]
for layer, (x1, y1, x2, y2), run in conductors:
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                shapes[layer][(bx, by)].append((x1, y1, x2, y2, run))


def cover(layer, kind, across, low, high):
    """Stretches of the victim that conductors of another layer cross over or under."""
    if kind == "h":
        keys = {(bx, across // BIN) for bx in range(low // BIN, high // BIN + 1)}
        hits = [(x1, x2) for key in keys for x1, y1, x2, y2, run in shapes[layer].get(key, [])
                if run != kind and y1 <= across <= y2]
    else:
        keys = {(across // BIN, by) for by in range(low // BIN, high // BIN + 1)}
        hits = [(y1, y2) for key in keys for x1, y1, x2, y2, run in shapes[layer].get(key, [])
                if run != kind and x1 <= across <= x2]
    hits = [[max(a, low), min(b, high)] for a, b in set(hits) if min(b, high) > max(a, low)]
    if not hits:
        return []
    starts, ends = merge(hits)
    return list(zip(starts, ends))


# MEASURE
# Neighbours are looked up on the tracks either side, nearest first, over the victim's length.
random.seed(1)
print(f"# Generated by scripts/wiring_pattern.py from the routed {level} of {source}. Do not edit.")
for layer in ORDER:
    if layer not in direction:
        continue
    kind = direction[layer]
    items = []
    jog = 0
    for x1, y1, x2, y2, rule in signal[layer]:
        if kind == "h" and y1 == y2 and not rule:
            items.append((y1, x1, x2))
        elif kind == "v" and x1 == x2 and not rule:
            items.append((x1, y1, y2))
        elif not rule:
            jog += (x2 - x1) + (y2 - y1)
    if not items:
        continue
    total = sum(high - low for _, low, high in items)
    sample = random.choices(items, weights=[high - low for _, low, high in items], k=SAMPLES)
    step = track_pitch(layer)
    near = defaultdict(float)
    sampled = 0.0
    crossing = defaultdict(float)
    index = ORDER.index(layer)
    below = ORDER[index - 1::-1] if index > 0 else []
    above = ORDER[index + 1:]
    for across, low, high in sample:
        sampled += high - low
        for side in (-1, 1):
            left = [(low, high)]
            for distance in range(1, REACH + 1):
                hits = []
                for a, b in left:
                    hits.extend(covered(tracks[layer].get(across + side * distance * step), a, b))
                near[distance] += sum(b - a for a, b in hits) / 2
                left = subtract(left, hits)
            near[0] += sum(b - a for a, b in left) / 2
        # Each stretch counts for the nearest layer that crosses it, below and above.
        for side in (below, above):
            left = [(low, high)]
            for other in side:
                hits = []
                for a, b in left:
                    hits.extend(cover(other, kind, across, a, b))
                crossing[other] += sum(b - a for a, b in hits)
                left = subtract(left, hits)
    shares = " ".join(f"{distance} {near[distance] / sampled:.3f}" for distance in range(1, REACH + 1))
    covers = " ".join(f"{other} {crossing[other] / sampled:.3f}" for other in below[::-1] + above
                      if crossing[other] / sampled >= 0.0005)
    print(f"dict set rc_wiring {level} {layer} {{length_um {total / dbu:.0f} jog_um {jog / dbu:.0f} "
          f"neighbour {{{shares} none {near[0] / sampled:.3f}}} cover {{{covers}}}}}")
