#!/usr/bin/env python3
# Blockage of a block abstract over its whole outline, layer by layer. Runs in the Python that
# has the klayout module ($PYTHON_EXE).
import argparse
import re

from check_common import CannotRun, Verdict, require

REPORTED = 5

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the abstract")
parser.add_argument("--tech", required=True, help="technology LEF, for the layer stack and spacing")
parser.add_argument("--layers", required=True, help="the level's lowest and highest routing layer, LOW:HIGH")
arguments = parser.parse_args()


def tech_layers(path):
    """Routing and cut layers in stack order, each with its smallest spacing."""
    with open(require(path)) as handle:
        text = handle.read()
    stack = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        values = re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values.extend(row.split())
        if not values:
            raise CannotRun(f"{path}: layer {name} has no spacing")
        stack.append((name, kind.group(1), min(float(value) for value in values)))
    return stack


def read_abstract(path):
    """Outline, and pin and obstruction shapes by layer, as polygons in database units."""
    with open(require(path)) as handle:
        words = re.sub(r"#[^\n]*", "", handle.read()).split()
    dbu = 1000
    size = None
    macros = []
    pins = {}
    obstructions = {}
    section = None
    target = None
    layer = None
    index = 0

    def numbers(start, count):
        try:
            return [float(word) for word in words[start:start + count]]
        except ValueError:
            raise CannotRun(f"{path}: a number was expected at word {start}: {' '.join(words[start:start + count])}")

    def skip_statement(start):
        while start < len(words) and words[start] != ";":
            start += 1
        if start == len(words):
            raise CannotRun(f"{path}: statement without ';' at the end of the file")
        return start + 1

    while index < len(words):
        word = words[index]
        if word == "DATABASE" and words[index + 1] == "MICRONS":
            dbu = int(numbers(index + 2, 1)[0])
            index = skip_statement(index)
        elif word == "MACRO":
            macros.append(words[index + 1])
            index += 2
        elif word == "SIZE" and section is None:
            size = numbers(index + 1, 1) + numbers(index + 3, 1)
            index = skip_statement(index)
        elif word == "ORIGIN" and section is None:
            if numbers(index + 1, 2) != [0.0, 0.0]:
                raise CannotRun(f"{path}: ORIGIN other than 0 0 is not handled")
            index = skip_statement(index)
        elif word == "PIN" and section is None:
            section = ("pin", words[index + 1])
            target = pins
            layer = None
            index += 2
        elif word == "OBS" and section is None:
            section = ("obs", None)
            target = obstructions
            layer = None
            index += 1
        elif word == "END" and section is not None:
            if section[0] == "pin" and index + 1 < len(words) and words[index + 1] == section[1]:
                section = None
                index += 2
            elif section[0] == "obs":
                section = None
                index += 1
            else:
                index += 1
        elif section is not None and word == "PORT":
            index += 1
        elif section is not None and word == "LAYER":
            layer = words[index + 1]
            index = skip_statement(index)
        elif section is not None and word in ("RECT", "POLYGON"):
            if layer is None:
                raise CannotRun(f"{path}: {word} before any LAYER")
            start = index + 1
            if words[start] == "MASK":
                start += 2
            end = skip_statement(start) - 1
            values = [int(round(value * dbu)) for value in numbers(start, end - start)]
            if word == "RECT":
                if len(values) != 4:
                    raise CannotRun(f"{path}: RECT with {len(values)} numbers")
                values = [values[0], values[1], values[0], values[3], values[2], values[3], values[2], values[1]]
            if len(values) < 6 or len(values) % 2:
                raise CannotRun(f"{path}: {word} with {len(values)} numbers")
            points = list(zip(values[0::2], values[1::2]))
            target.setdefault(layer, []).append((section[1], points))
            index = end + 1
        elif section is not None and word in ("VIA", "ITERATE"):
            raise CannotRun(f"{path}: {word} geometry is not handled")
        elif section is not None or word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS",
                                             "SYMMETRY", "SITE"):
            index = skip_statement(index)
        else:
            index += 1
    if section is not None:
        raise CannotRun(f"{path}: {section[0]} section without END")
    if len(macros) != 1:
        raise CannotRun(f"{path}: {len(macros)} macros, expected one")
    if size is None:
        raise CannotRun(f"{path}: macro {macros[0]} has no SIZE, so no outline")
    return macros[0], dbu, [int(round(value * dbu)) for value in size], pins, obstructions


def check(verdict):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout module is missing; run with $PYTHON_EXE")

    stack = tech_layers(arguments.tech)
    names = [name for name, _, _ in stack]
    low, _, high = arguments.layers.partition(":")
    for name in (low, high):
        if name not in names:
            raise CannotRun(f"layer {name} is not in {arguments.tech}")
    used = stack[names.index(low):names.index(high) + 1]
    if not used:
        raise CannotRun(f"no layers from {low} to {high}")

    macro, dbu, (width, height), pins, obstructions = read_abstract(arguments.lef)
    outline = db.Region(db.Box(0, 0, width, height))
    label = f"{macro} ({arguments.lef})"
    verdict.figure(f"{label}: outline {width / dbu:.2f} x {height / dbu:.2f} um, "
                   f"layers {low} to {high} ({len(used)} with the cut layers)", width > 0 and height > 0)

    def region(shapes):
        found = db.Region()
        for _, points in shapes:
            found.insert(db.Polygon([db.Point(x, y) for x, y in points]))
        return found.merged()

    def box_text(box):
        return (f"({box.left / dbu:.3f}, {box.bottom / dbu:.3f}) to ({box.right / dbu:.3f}, {box.top / dbu:.3f}) um, "
                f"{box.width() / dbu:.3f} x {box.height() / dbu:.3f} um")

    # Coverage, and clearance of the obstructions from each pin
    for name, _, spacing in used:
        pin_shapes = pins.get(name, [])
        obstruction = region(obstructions.get(name, []))
        if obstruction.is_empty() and not pin_shapes:
            verdict.fail(f"{label}: {name} is missing, no obstruction and no pin")
            continue
        clearance = int(round(spacing * dbu))
        pin_region = region(pin_shapes)
        open_area = (outline - obstruction - pin_region.sized(clearance)).merged()
        strips = [polygon.bbox() for polygon in
                  open_area.decompose_trapezoids_to_region(db.TrapezoidDecompositionMode.TD_htrapezoids.to_i()).each()]
        strips.sort(key=lambda box: -box.area())
        shapes = f"{len(obstructions.get(name, []))} obstruction shapes and {len(pin_shapes)} pin shapes"
        if strips:
            verdict.fail(f"{label}: {name} not covered by {shapes} with {spacing:g} um clearance, "
                         f"{len(strips)} open strips, {open_area.area() / dbu / dbu:.1f} um2")
        else:
            verdict.figure(f"{label}: {name} covered by {shapes} with {spacing:g} um clearance", True)
        for box in strips[:REPORTED]:
            verdict.fail(f"{label}: {name} open strip {box_text(box)}")
        if len(strips) > REPORTED:
            print(f"abstract: {label}: {name} and {len(strips) - REPORTED} more open strips")

        crowded = [pin for pin, points in pin_shapes
                   if not (region([(pin, points)]).sized(clearance - 1) & obstruction).is_empty()]
        if crowded:
            verdict.fail(f"{label}: {name} obstruction within {spacing:g} um of {len(crowded)} pin shapes, "
                         f"first {crowded[0]}")

    # Nothing blocked outside the level's layers, so the level above can still cross or drop onto it
    for name in sorted(set(obstructions) - {name for name, _, _ in used}):
        verdict.fail(f"{label}: obstruction on {name}, outside the level's layers")

    # Every pin is reachable: on the outline's edge, or under layers that the abstract leaves free
    blocked = {name: region(shapes) for name, shapes in obstructions.items()}
    inner = db.Region(db.Box(1, 1, width - 1, height - 1))
    unreachable = []
    for name, shapes in pins.items():
        if name not in names:
            verdict.fail(f"{label}: pin shape on {name}, which the technology does not have")
            continue
        above = names[names.index(name) + 1:names.index(name) + 3]
        for pin, points in shapes:
            shape = region([(pin, points)])
            on_edge = not (shape - inner).is_empty()
            free_above = len(above) == 2 and not any(
                layer in blocked and not (blocked[layer] & shape).is_empty() for layer in above)
            if not on_edge and not free_above:
                unreachable.append(pin)
    verdict.figure(f"{label}: {sum(len(shapes) for shapes in pins.values())} pin shapes, "
                   f"{len(unreachable)} neither on the edge nor under free layers"
                   + (f", first {unreachable[0]}" if unreachable else ""), not unreachable)


Verdict("abstract").run(check)
