#!/usr/bin/env python3
# Small layouts that the strict antenna check must flag, and one that it must pass.
# Runs in the Python that has the klayout module ($PYTHON_EXE).
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/antenna_strict_bad")
parser.add_argument("--long-wire", type=float, default=300.0, help="Metal2 length of the flagged layouts (um)")
parser.add_argument("--short-wire", type=float, default=10.0, help="Metal2 length of the clean layout (um)")
arguments = parser.parse_args()

try:
    import klayout.db as db
except ImportError:
    sys.exit("antenna-strict-bad: the klayout module is missing; run with $PYTHON_EXE")

# Layer numbers from the kit's own layer properties
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    sys.exit("antenna-strict-bad: PDK_ROOT is not set")
properties_file = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(properties_file):
    sys.exit(f"antenna-strict-bad: missing {properties_file}")

kit_layers = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = re.match(r"(\d+)/(\d+)$", (entry.findtext("source") or "").strip())
    if source:
        kit_layers[name] = (int(source.group(1)), int(source.group(2)))

needed = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3"]
missing = [name for name in needed if f"{name}.drawing" not in kit_layers]
if missing:
    sys.exit(f"antenna-strict-bad: {properties_file} names no drawing layer for {', '.join(missing)}")


def build(name, wire_length, upper_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    index = {layer: layout.layer(*kit_layers[f"{layer}.drawing"]) for layer in needed}

    def box(layer, left, bottom, right, top_edge):
        top.shapes(index[layer]).insert(db.DBox(left, bottom, right, top_edge))

    # NMOS gate of 0.5 um by 0.13 um, its source and drain left open
    box("Activ", -0.5, 0.0, 0.63, 0.5)
    box("GatPoly", 0.0, -0.2, 0.13, 1.0)

    # Poly pad, contact and Metal1 up to Via1
    box("GatPoly", -0.12, 1.0, 0.25, 1.37)
    box("Cont", -0.015, 1.105, 0.145, 1.265)
    box("Metal1", -0.1, 1.02, 0.23, 1.35)
    box("Via1", -0.03, 1.09, 0.16, 1.28)

    # The antenna wire on Metal2
    box("Metal2", -0.1, 1.085, wire_length, 1.285)

    def area(layer):
        return db.Region(top.begin_shapes_rec(index[layer])).merged().area() * layout.dbu ** 2

    active = db.Region(top.begin_shapes_rec(index["Activ"]))
    gate = (db.Region(top.begin_shapes_rec(index["GatPoly"])) & active).area() * layout.dbu ** 2
    metal = area("Metal1") + area("Metal2")

    # Diffusion of 1 um2 beside the wire's far end, joined to it only on Metal3
    if upper_diode:
        diode = wire_length + 5.0
        box("Activ", diode, 0.7, diode + 1.0, 1.7)
        box("Cont", diode + 0.42, 1.105, diode + 0.58, 1.265)
        box("Metal1", diode + 0.3, 1.02, diode + 0.7, 1.35)
        box("Via1", diode + 0.405, 1.09, diode + 0.595, 1.28)
        box("Metal2", diode + 0.3, 1.02, diode + 0.7, 1.35)
        box("Via2", diode + 0.405, 1.09, diode + 0.595, 1.28)
        box("Via2", wire_length - 0.3, 1.09, wire_length - 0.11, 1.28)
        box("Metal3", wire_length - 0.4, 1.02, diode + 0.7, 1.35)

    path = os.path.join(arguments.out, f"{name}.gds")
    layout.write(path)
    print(f"antenna-strict-bad: {path} (top cell {name}): gate {gate:.4f} um2, Metal1 and Metal2 of the gate's "
          f"net {metal:.2f} um2, ratio {metal / gate:.0f}, diode joined on Metal3: {'yes' if upper_diode else 'no'}")


os.makedirs(arguments.out, exist_ok=True)
build("antenna_long", arguments.long_wire, False)
build("antenna_upper_diode", arguments.long_wire, True)
build("antenna_short", arguments.short_wire, False)
