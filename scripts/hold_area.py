#!/usr/bin/env python3
# Hold-buffer area of the top and its four slice copies against the cell area
import argparse
import concurrent.futures
import os

from check_common import Verdict
from layout_figures import database_figures, final_database

LIMIT_PCT = 10.0
SLICES = 4

parser = argparse.ArgumentParser()
parser.add_argument("--top", help="the top's final database (default: sign-off's [files] odb)")
parser.add_argument("--slice", help="the slice's final database (default: sign-off's [files] odb)")
parser.add_argument("--out", default="build/checks/hold_area")
arguments = parser.parse_args()


def check(verdict):
    databases = {"ldm_top": arguments.top or final_database("ldm_top"),
                 "ldm_slice": arguments.slice or final_database("ldm_slice")}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {level: pool.submit(database_figures, odb, os.path.join(arguments.out, level))
                   for level, odb in databases.items()}
    figures = {level: future.result() for level, future in futures.items()}

    # Hold cells are those named hold* by repair_timing or of a sg13g2_dlygate* master
    for level, found in figures.items():
        verdict.figure(f"{level} ({databases[level]}): {found['by_name'][0]} cells named hold*, "
                       f"{found['by_master'][0]} of master sg13g2_dlygate*, {found['either'][0]} in either "
                       f"with {found['either'][1]:.0f} um2, of {found['cells'][0]} cells with "
                       f"{found['cells'][1]:.0f} um2 (fill, decap and tap left out)", found["cells"][0] > 0)
    hold = figures["ldm_top"]["either"][1] + SLICES * figures["ldm_slice"]["either"][1]
    cells = figures["ldm_top"]["cells"][1] + SLICES * figures["ldm_slice"]["cells"][1]
    share = 100.0 * hold / cells
    verdict.figure(f"hold cells of the top and {SLICES} slices: {hold:.0f} of {cells:.0f} um2 of cell area, "
                   f"{share:.2f}% (limit {LIMIT_PCT:g}%)", share < LIMIT_PCT)


Verdict("hold-area").run(check)
