#!/usr/bin/env python3
# Congestion map of the globally routed top as a picture, with its overflow
import argparse
import os
import re

from check_common import CannotRun, Verdict, require, run_tool

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/ldm_top/7_global_route.odb")
parser.add_argument("--image", default="build/checks/congestion/ldm_top_congestion.png")
parser.add_argument("--resolution", default="4.0", help="um a pixel")
parser.add_argument("--out", default="build/checks/congestion")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

LINE = re.compile(r"grid (\d+) (\d+)|layer (\S+) ([\d.]+) ([\d.]+) ([\d.]+) (\d+)|image (\S+)|done")


def check(verdict):
    os.makedirs(arguments.out, exist_ok=True)
    os.makedirs(os.path.dirname(arguments.image), exist_ok=True)
    results = os.path.join(arguments.out, "congestion.txt")
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen", CONGESTION_DB=require(arguments.db),
               CONGESTION_OUT=results, CONGESTION_IMAGE=arguments.image,
               CONGESTION_RESOLUTION=arguments.resolution)
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-gui", require("scripts/congestion_map.tcl")],
             os.path.join(arguments.out, "openroad.log"), arguments.timeout, env=env)

    layers = []
    found = {}
    with open(require(results)) as handle:
        for line in handle.read().splitlines():
            match = LINE.fullmatch(line)
            if not match:
                raise CannotRun(f"unparsed line in {results}: {line}")
            if match.group(1):
                found["grid"] = (int(match.group(1)), int(match.group(2)))
            elif match.group(3):
                layers.append((match.group(3), float(match.group(4)), float(match.group(5)),
                               float(match.group(6)), int(match.group(7))))
            elif match.group(8):
                found["image"] = match.group(8)
            else:
                found["done"] = True
    if not found.get("done") or not layers or "image" not in found:
        raise CannotRun(f"{results} is incomplete")
    if os.path.getsize(require(found["image"])) == 0:
        raise CannotRun(f"{found['image']} is empty")

    for name, capacity, usage, overflow, crowded in layers:
        if capacity > 0:
            verdict.figure(f"{name}: {100 * usage / capacity:.1f}% of {capacity:.0f} track cells used "
                           f"(blockages included), overflow {overflow:.0f} in {crowded} cells", overflow == 0)
    total = sum(layer[3] for layer in layers)
    verdict.figure(f"{arguments.db}: total overflow {total:.0f} over a {found['grid'][0]} x {found['grid'][1]} "
                   f"grid; picture {found['image']}", total == 0)


Verdict("congestion").run(check)
