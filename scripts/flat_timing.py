#!/usr/bin/env python3
# Flat setup and hold of ldm_top with its four slices, in both modes at the slow and fast corners
import argparse
import concurrent.futures
import os

import flat_session
from check_common import CannotRun, Verdict

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]

parser = argparse.ArgumentParser()
flat_session.add_arguments(parser)
parser.add_argument("--out", default="build/checks/flat_timing")
arguments = parser.parse_args()


def check(verdict):
    # One corner and mode a session, since a session with several corners mixes their latencies
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(SESSIONS)) as pool:
        futures = {session: pool.submit(flat_session.run_session, arguments, *session, ["slack"],
                                        os.path.join(arguments.out, "_".join(session)))
                   for session in SESSIONS}
    for (mode, corner), future in futures.items():
        name = f"{mode} {corner}"
        try:
            figures = future.result()
        except CannotRun as error:
            verdict.fail(f"{name}: cannot run: {error}")
            continue
        spef_warnings = [line for line in figures["warnings"] if ".spef" in line]
        verdict.figure(f"{name}: parasitics of {len(figures['unannotated'])} loaded drivers missing, "
                       f"{figures['partial']} drivers partly annotated ({figures['across']} loads across the "
                       f"slice boundary, {len(figures['within'])} within a level), "
                       f"{len(spef_warnings)} SPEF warnings",
                       not figures["unannotated"] and not figures["within"] and not spef_warnings)
        for check_name, label in (("setup", "setup or recovery"), ("hold", "hold or removal")):
            slack, endpoint = figures[check_name]
            verdict.figure(f"{name}: worst {label} slack {slack:.3f} ns at {endpoint}", slack >= 0)


Verdict("flat-timing").run(check)
