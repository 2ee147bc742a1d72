#!/usr/bin/env python3
# Latency and throughput of the top from the bench figures of its sign-off report
import argparse

from check_common import CannotRun, Verdict, read_json

LATENCY_LIMIT_CYCLES = 15
INTERVAL_LIMIT_CYCLES = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--report", default="build/signoff/ldm_top/report.json")
arguments = parser.parse_args()


def figure(figures, name):
    if name not in figures:
        raise CannotRun(f"{arguments.report} has no figure {name}")
    return float(figures[name])


def check(verdict):
    report = read_json(arguments.report)
    if "bench" in report.get("not_run", []):
        raise CannotRun(f"{arguments.report}: the bench was not run")
    figures = report.get("figures", {})

    # Worst over the runs that print them; the sustained interval comes from the workload run
    latency = figure(figures, "bench_max_latency_cycles")
    interval = figure(figures, "bench_max_reply_interval_cycles")
    verdict.figure(f"latency, last beat to record, worst run: {latency:g} cycles "
                   f"(limit {LATENCY_LIMIT_CYCLES})", latency <= LATENCY_LIMIT_CYCLES)
    verdict.figure(f"sustained reply interval, worst run: {interval:g} cycles "
                   f"(limit {INTERVAL_LIMIT_CYCLES:g})", interval <= INTERVAL_LIMIT_CYCLES)


Verdict("bench-figures").run(check)
