#!/usr/bin/env python3
# TopMetal2 wide-line spacing (the kit's TM2.bR) on the top's GDS, power straps included.
# Runs in the Python that has the klayout module ($PYTHON_EXE).
import argparse
import os
import tomllib

from check_common import CannotRun, Verdict, require

# The kit's GDS layers: TopMetal2 drawing, and the inductor marker that the rule leaves out
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
REPORTED = 10

parser = argparse.ArgumentParser()
parser.add_argument("--gds", help="the top's GDS (default: sign-off's [files] gds of ldm_top)")
parser.add_argument("--out", default="build/checks/tm2_spacing")
arguments = parser.parse_args()


def top_gds():
    with open(require("signoff/ldm_top.toml"), "rb") as handle:
        gds = tomllib.load(handle).get("files", {}).get("gds")
    if not gds:
        raise CannotRun("signoff/ldm_top.toml names no [files] gds")
    return gds


def check(verdict):
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("the klayout module is missing; run with $PYTHON_EXE")
    gds = require(arguments.gds or top_gds())
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index)).merged()

    metal = region(TOPMETAL2)
    if metal.is_empty():
        raise CannotRun(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) shapes in {gds}")
    metal = metal - region(INDUCTOR)

    # Wide parts survive shrinking by half the width; the run is the edges' projection on each other.
    # Shielding stays off, since a wide line's own edges would otherwise shield it from its
    # neighbour. Nothing else can hide within 5 um, because the plain space and width are 2 um.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    run = int(round(RUN_UM / dbu)) + 1

    def pairs(limit_um):
        found = metal.separation_check(wide, int(round(limit_um / dbu)), shielded=False, min_projection=run)
        unique = {}
        for pair in found.each():
            unique.setdefault(pair.bbox().to_s(), pair)
        return list(unique.values())

    misses = pairs(SPACE_UM)

    # Closest qualifying neighbour, for the record
    closest = min((pair.distance() * dbu for pair in pairs(20 * SPACE_UM)), default=None)

    os.makedirs(arguments.out, exist_ok=True)
    listing = os.path.join(arguments.out, "tm2_spacing.txt")
    with open(listing, "w") as handle:
        handle.write(f"# Written by scripts/tm2_spacing.py from {gds}: TopMetal2 pairs closer than {SPACE_UM} um "
                     f"beside a line wider than {WIDE_UM} um over more than {RUN_UM} um\n")
        for pair in misses:
            box = pair.bbox()
            handle.write(f"{pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                         f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})\n")
    verdict.figure(f"{gds} ({top.name}): {metal.count()} TopMetal2 shapes, {wide.count()} of them wider than "
                   f"{WIDE_UM:g} um", True)
    verdict.figure(f"closest TopMetal2 line beside a wide one over more than {RUN_UM:g} um: "
                   + (f"{closest:.3f} um" if closest is not None else f"none within {20 * SPACE_UM:g} um"),
                   True)
    verdict.figure(f"{len(misses)} places closer than {SPACE_UM:g} um (listed in {listing})", not misses)
    for pair in misses[:REPORTED]:
        box = pair.bbox()
        verdict.fail(f"{pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")


Verdict("tm2-spacing").run(check)
