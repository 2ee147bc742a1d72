#!/usr/bin/env python3
# Utilization of the final slice: placed standard cells and SRAMs over the core
import argparse

from check_common import Verdict
from layout_figures import database_figures, final_database

parser = argparse.ArgumentParser()
parser.add_argument("--slice", help="the slice's final database (default: sign-off's [files] odb)")
parser.add_argument("--target", type=float, required=True, help="planned utilization in percent")
parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from it in points")
parser.add_argument("--out", default="build/checks/utilization")
arguments = parser.parse_args()


def check(verdict):
    odb = arguments.slice or final_database("ldm_slice")
    found = database_figures(odb, arguments.out)
    verdict.figure(f"{odb}: {found['unplaced'][0]} instances unplaced", found["unplaced"][0] == 0)
    used = found["cells"][1] + found["macros"][1]
    utilization = 100.0 * used / found["core"]
    verdict.figure(f"slice utilization {utilization:.1f}%: {found['cells'][0]} cells with {found['cells'][1]:.0f} um2 "
                   f"and {found['macros'][0]} SRAMs with {found['macros'][1]:.0f} um2 over a core of "
                   f"{found['core']:.0f} um2 (target {arguments.target:g}% within {arguments.tolerance:g} points)",
                   abs(utilization - arguments.target) <= arguments.tolerance)


Verdict("utilization").run(check)
