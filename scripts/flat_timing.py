#!/usr/bin/env python3
# Flat setup and hold of ldm_top with its four slices, in both modes at the slow and fast corners
import argparse
import concurrent.futures
import os

import flat_session
from check_common import CannotRun, Verdict

SESSIONS = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")]

parser = argparse.ArgumentParser()
flat_session.add_arguments(parser)
parser.add_argument("--out", default="build/checks/flat_timing")
parser.add_argument("--sessions", nargs="+", default=SESSIONS, choices=SESSIONS)
arguments = parser.parse_args()


def check(verdict):
    sessions = [tuple(session.split("_")) for session in arguments.sessions]
    corners = sorted({corner for mode, corner in sessions})
    folder = os.path.join(arguments.out, "parasitics")
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners)) as pool:
        stitches = {corner: pool.submit(flat_session.stitch, arguments, corner, folder) for corner in corners}
    stitched = {}
    for corner in corners:
        try:
            stitched[corner], summary = stitches[corner].result()
        except CannotRun as error:
            verdict.fail(f"{corner} parasitics: cannot stitch: {error}")
            continue
        flat_session.judge_stitch(verdict, corner, summary)

    # One corner and mode a session, since a session with several corners mixes their latencies.
    # At most four single-threaded sta processes run at once.
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {(mode, corner): pool.submit(flat_session.run_session, arguments, mode, corner, ["slack"],
                                               os.path.join(arguments.out, f"{mode}_{corner}"), stitched[corner])
                   for mode, corner in sessions if corner in stitched}
    for (mode, corner), future in futures.items():
        name = f"{mode} {corner}"
        try:
            figures = future.result()
        except CannotRun as error:
            verdict.fail(f"{name}: cannot run: {error}")
            continue
        flat_session.judge_annotation(verdict, name, figures)
        for check_name, label in (("setup", "setup or recovery"), ("hold", "hold or removal")):
            slack, endpoint = figures[check_name]
            verdict.figure(f"{name}: worst {label} slack {slack:.3f} ns at {endpoint}", slack >= 0)


Verdict("flat-timing").run(check)
