#!/usr/bin/env python3
# Clock insertion and skew of the flat design at the slow corner with OCV, by slice tap, SRAM and
# top register group
import argparse
import os

import flat_session
from check_common import Verdict

INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.7

parser = argparse.ArgumentParser()
flat_session.add_arguments(parser)
parser.add_argument("--out", default="build/checks/clock_report")
arguments = parser.parse_args()


# Top registers are grouped by the top-level instance that their flattened name begins with
def group_of(pin):
    instance = pin.rsplit("/", 1)[0]
    if flat_session.level(pin) != "top":
        return flat_session.level(pin)
    return instance.split(".", 1)[0] if "." in instance else "ldm_top"


def check(verdict):
    flat_spef, summary = flat_session.stitch(arguments, "slow", os.path.join(arguments.out, "parasitics"))
    flat_session.judge_stitch(verdict, "slow", summary)
    figures = flat_session.run_session(arguments, "func", "slow", ["clocks"],
                                       os.path.join(arguments.out, "func_slow"), flat_spef)
    sinks = figures["sinks"]
    if not sinks or "root" not in figures:
        raise flat_session.CannotRun("the session reported no clock sinks or no root")
    root_pin, root_late, root_early = figures["root"]
    credit = root_late - root_early

    # Skew as the plan defines it: latest late minus earliest early arrival over every flop and
    # SRAM clock pin, less the derate difference on the root that all sinks share
    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[3])
    skew = latest[2] - earliest[3] - credit
    rows = []

    def row(kind, name, members):
        if not members:
            return
        late = max(member[2] for member in members)
        early = min(member[3] for member in members)
        rows.append((kind, name, len(members), late, early, late - early - credit))

    for slice_name in sorted({tap[0] for tap in figures["taps"]}):
        row("tap", slice_name, [(pin, "", late, early) for name, pin, late, early in figures["taps"]
                                if name == slice_name])
    for name in sorted({group_of(sink[0]) for sink in sinks}):
        row("registers", name, [sink for sink in sinks if group_of(sink[0]) == name and
                                not sink[1].startswith("RM_")])
    for sink in sorted(sink for sink in sinks if sink[1].startswith("RM_")):
        row("sram", sink[0], [sink])
    missing = [slice_name for slice_name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
               if not any(entry[0] == "tap" and entry[1] == slice_name for entry in rows)]
    if missing:
        raise flat_session.CannotRun(f"no tap loads found for {', '.join(missing)}")

    report = os.path.join(arguments.out, "clock_report.txt")
    with open(report, "w") as handle:
        handle.write(f"# Written by scripts/clock_report.py: func mode, slow corner, 5% OCV, shared root "
                     f"{root_pin} (late {root_late:.3f} ns, early {root_early:.3f} ns)\n")
        handle.write(f"{'kind':10} {'where':58} {'pins':>6} {'late ns':>8} {'early ns':>8} {'skew ns':>8}\n")
        for kind, name, count, late, early, spread in rows:
            handle.write(f"{kind:10} {name:58} {count:6d} {late:8.3f} {early:8.3f} {spread:8.3f}\n")
    for kind, name, count, late, early, spread in rows:
        verdict.figure(f"{kind} {name}: {count} pins, latest late arrival {late:.3f} ns, earliest early "
                       f"{early:.3f} ns, skew {spread:.3f} ns", True)
    verdict.figure(f"shared root ends at {root_pin}: late {root_late:.3f} ns, early {root_early:.3f} ns, "
                   f"credit {credit:.3f} ns", True)
    verdict.figure(f"insertion delay {latest[2]:.3f} ns at {latest[0]} (limit {INSERTION_LIMIT_NS} ns)",
                   latest[2] <= INSERTION_LIMIT_NS)
    verdict.figure(f"skew {skew:.3f} ns over {len(sinks)} flop and SRAM clock pins, from {earliest[0]} "
                   f"to {latest[0]} (limit {SKEW_LIMIT_NS} ns); table in {report}", skew <= SKEW_LIMIT_NS)
    flat_session.judge_annotation(verdict, "func slow", figures)


Verdict("clock-report").run(check)
