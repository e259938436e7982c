#!/usr/bin/env python3
"""Partition abstract with windows over its edge pins"""
import re
import sys

# The abstract blocks every layer over the whole partition, its edge pins
# included, so that the router finds no way onto them. Each layer that
# holds pins keeps its blockage 0.3 um clear of the edges, and along them
# only the stretches between the pins, each pin with room on either side:
# the spacing on M3, and two tracks on M5, since the router found no access
# to lone M5 pins in windows of the layer's spacing or of its corner
# spacing. The chain pins on the west and east edges stand on M6, three
# tracks apart, each with the spacing that M6 asks from a wide shape
# (0.072 um) on either side, which leaves a 16 nm strip of blockage between
# neighbouring windows. With 0.08 um the windows met, and the router laid a
# via in the gap between two pins onto the partition's own wire there.
DEPTH = 0.3
SPACING = {"M3": 0.018, "M5": 0.096, "M6": 0.072}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = float(size.group(1)), float(size.group(2))

# Signal pin shapes by layer
pins = {}
for block in re.findall(r"\n  PIN .*?\n  END \S+", text, re.S):
    if re.search(r"USE (POWER|GROUND)", block):
        continue
    layer = None
    for line in block.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer:
            pins.setdefault(layer, []).append(tuple(float(v) for v in found.groups()))

# One layer's blockage rectangles: the inside, and bands along each edge
# broken by that edge's pins
def layer_rects(layer, bottom, top):
    rects = [(DEPTH, bottom + DEPTH, width - DEPTH, top - DEPTH)]
    room = SPACING[layer]
    shapes = pins.get(layer, [])
    for band, on_edge in (((0.0, bottom, width, bottom + DEPTH), lambda r: r[1] <= bottom + DEPTH),
                          ((0.0, top - DEPTH, width, top), lambda r: r[3] >= top - DEPTH)):
        start = band[0]
        for low, high in sorted((r[0] - room, r[2] + room) for r in shapes if on_edge(r)):
            if low > start:
                rects.append((start, band[1], low, band[3]))
            start = max(start, high)
        if start < band[2]:
            rects.append((start, band[1], band[2], band[3]))
    for band, on_edge in (((0.0, bottom + DEPTH, DEPTH, top - DEPTH), lambda r: r[0] <= DEPTH),
                          ((width - DEPTH, bottom + DEPTH, width, top - DEPTH), lambda r: r[2] >= width - DEPTH)):
        start = band[1]
        for low, high in sorted((r[1] - room, r[3] + room) for r in shapes if on_edge(r)):
            if low > start:
                rects.append((band[0], start, band[2], min(low, band[3])))
            start = max(start, high)
        if start < band[3]:
            rects.append((band[0], start, band[2], band[3]))
    return rects

# Rewrite the blockage of each layer that holds pins
def rewrite(match):
    layer, x1, y1, x2, y2 = match.group(1), *[float(v) for v in match.groups()[1:]]
    if layer not in pins:
        return match.group(0)
    lines = [f"    LAYER {layer} ;"]
    for r in layer_rects(layer, y1, y2):
        lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % r)
    return "\n".join(lines) + "\n"

obs_start = text.index("\n  OBS")
head, tail = text[:obs_start], text[obs_start:]
tail, count = re.subn(r"    LAYER (\S+) ;\n     RECT  (\S+) (\S+) (\S+) (\S+) ;\n", rewrite, tail)
open(target, "w").write(head + tail)
opened = sum(len(v) for k, v in pins.items())
print(f"Pin windows: {opened} pins on {', '.join(sorted(pins))}, {count} blockage layers read")
