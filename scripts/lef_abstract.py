#!/usr/bin/env python3
# Rewrites the obstructions of an abstract from write_abstract_lef so that every layer the level
# uses is blocked over the whole outline, each pin kept clear by its layer's minimum spacing
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="technology LEF, for the layer stack and spacing")
parser.add_argument("--raw", required=True, help="abstract as written by write_abstract_lef")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"lef_abstract: {message}")


def tokens(text):
    return re.sub(r"#[^\n]*", "", text).split()


# Routing and cut layers in stack order, each with the smallest figure of its SPACING
# statements and spacing table
def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    stack = []
    spacing = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values.extend(float(value) for value in row.split())
        if not values:
            fail(f"{path}: layer {name} has no spacing")
        stack.append(name)
        spacing[name] = min(values)
    if not stack:
        fail(f"{path}: no routing or cut layers")
    return stack, spacing


stack, spacing = read_tech(arguments.tech)

with open(arguments.raw) as handle:
    raw = handle.read()

macros = re.findall(r"^MACRO\s+(\S+)", raw, re.M)
if len(macros) != 1:
    fail(f"{arguments.raw}: {len(macros)} macros, expected one")
macro = macros[0]
units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", raw)
dbu = int(units.group(1)) if units else 1000
if re.search(r"^\s*ORIGIN\s", raw, re.M):
    fail(f"{arguments.raw}: an ORIGIN is not handled")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", raw, re.M)
if not size:
    fail(f"{arguments.raw}: no SIZE")


def to_dbu(value):
    return int(round(float(value) * dbu))


width, height = to_dbu(size.group(1)), to_dbu(size.group(2))

# Pin shapes by layer, and the layers that the written obstructions call occupied
obs = re.search(r"^\s*OBS\b.*?^\s*END\s*$", raw, re.M | re.S)
pin_text = raw[:obs.start()] if obs else raw
occupied = set(re.findall(r"LAYER\s+(\S+)", obs.group(0))) if obs else set()
pins = {}
layer = None
words = tokens(pin_text)
index = 0
while index < len(words):
    word = words[index]
    if word == "LAYER":
        layer = words[index + 1]
        index += 2
        continue
    if word in ("POLYGON", "VIA") or (word == "RECT" and words[index + 1] in ("MASK", "ITERATE")):
        fail(f"{arguments.raw}: pin geometry {word} {words[index + 1]} is not handled")
    if word == "RECT":
        if layer not in stack:
            fail(f"{arguments.raw}: pin shape on unknown layer {layer}")
        box = [to_dbu(value) for value in words[index + 1:index + 5]]
        pins.setdefault(layer, []).append((min(box[0], box[2]), min(box[1], box[3]),
                                           max(box[0], box[2]), max(box[1], box[3])))
        index += 5
        continue
    index += 1
occupied |= set(pins)
if not occupied:
    fail(f"{arguments.raw}: no occupied layer")

# Every layer from the lowest to the highest occupied one, cut layers between them included
positions = sorted(stack.index(name) for name in occupied)
used = stack[positions[0]:positions[-1] + 1]


def bands(cuts, length, span):
    """Free intervals along one axis, band by band across the other, with equal bands merged."""
    edges = sorted({0, span} | {edge for cut in cuts for edge in (cut[1], cut[3])})
    pieces = []
    open_pieces = {}
    for low, high in zip(edges, edges[1:]):
        blocked = sorted((cut[0], cut[2]) for cut in cuts if cut[1] <= low and cut[3] >= high)
        free = []
        position = 0
        for start, end in blocked:
            if start > position:
                free.append((position, start))
            position = max(position, end)
        if position < length:
            free.append((position, length))
        still_open = {}
        for interval in free:
            if interval in open_pieces:
                still_open[interval] = open_pieces.pop(interval)
            else:
                still_open[interval] = low
        for interval, start in open_pieces.items():
            pieces.append((interval[0], start, interval[1], low))
        open_pieces = still_open
    for interval, start in open_pieces.items():
        pieces.append((interval[0], start, interval[1], span))
    return pieces


def obstruction(name):
    grow = int(round(spacing[name] * dbu))
    cuts = []
    for x0, y0, x1, y1 in pins.get(name, []):
        cut = (max(0, x0 - grow), max(0, y0 - grow), min(width, x1 + grow), min(height, y1 + grow))
        if cut[0] < cut[2] and cut[1] < cut[3]:
            cuts.append(cut)

    # Rows or columns, whichever gives fewer rectangles
    rows = bands(cuts, width, height)
    columns = [(y0, x0, y1, x1) for x0, y0, x1, y1 in
               bands([(y0, x0, y1, x1) for x0, y0, x1, y1 in cuts], height, width)]
    return sorted(min(rows, columns, key=len), key=lambda box: (box[1], box[0]))


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


lines = ["  OBS"]
for name in used:
    lines.append(f"    LAYER {name} ;")
    for box in obstruction(name):
        lines.append("     RECT  " + " ".join(microns(value) for value in box) + " ;")
lines.append("  END")
block = "\n".join(lines) + "\n"

if obs:
    text = raw[:obs.start()] + block + raw[obs.end():].lstrip("\n")
else:
    end = re.search(rf"^END\s+{re.escape(macro)}\s*$", raw, re.M)
    if not end:
        fail(f"{arguments.raw}: no END {macro}")
    text = raw[:end.start()] + block + raw[end.start():]

with open(arguments.out, "w") as handle:
    handle.write(text)
print(f"lef_abstract: {macro} blocked on {' '.join(used)}, "
      f"{sum(len(boxes) for boxes in pins.values())} pin shapes kept")
