#!/usr/bin/env python3
# Static IR drop of the top and the slice added up per rail, from each level's sign-off report
import argparse
import re

from check_common import CannotRun, Verdict, read_json

LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/signoff/ldm_top/report.json")
parser.add_argument("--slice", default="build/signoff/ldm_slice/report.json")
arguments = parser.parse_args()


def drops(path):
    report = read_json(path)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"(-?[\d.]+(?:e-?\d+)?) % ", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')!r}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise CannotRun(f"{path}: no ir_drop_pct for {', '.join(missing)}")
    return found


def check(verdict):
    top = drops(arguments.top)
    slice_drops = drops(arguments.slice)
    for rail in RAILS:
        total = top[rail] + slice_drops[rail]
        verdict.figure(f"{rail}: top {top[rail]:.3f}% + slice {slice_drops[rail]:.3f}% = {total:.3f}% "
                       f"(limit {LIMIT_PCT:g}%)", total <= LIMIT_PCT)


Verdict("ir-sum").run(check)
