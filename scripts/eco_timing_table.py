#!/usr/bin/env python3
# Worst setup and hold path of the functional mode at each corner, as the ECO stage reported it
# and as sign-off reported it on the same database
import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def worst_path(path):
    """Smallest slack in an OpenSTA path report, with its start and end points."""
    if not path.is_file():
        sys.exit(f"eco-timing-table: missing {path}")
    best = None
    start = end = None
    for line in path.read_text().splitlines():
        found = re.match(r"^Startpoint: (\S+)", line)
        if found:
            start = found.group(1)
            continue
        found = re.match(r"^Endpoint: (\S+)", line)
        if found:
            end = found.group(1)
            continue
        found = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if start is None or end is None:
                sys.exit(f"eco-timing-table: a slack without its path in {path}")
            slack = float(found.group(1))
            if best is None or slack < best[0]:
                best = (slack, start, end)
            start = end = None
    if best is None:
        sys.exit(f"eco-timing-table: no path in {path}")
    return best


def summary(path):
    if not path.is_file():
        sys.exit(f"eco-timing-table: missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--eco", required=True, help="the level's build folder (reports/9_eco.*)")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    args = parser.parse_args()

    reports = pathlib.Path(args.eco) / "reports"
    figures = summary(reports / "9_eco.summary.txt")
    eco_files = {
        ("setup", "slow"): "9_eco.setup.txt",
        ("setup", "fast"): "9_eco.setup_fast.txt",
        ("hold", "slow"): "9_eco.hold.txt",
        ("hold", "fast"): "9_eco.hold_fast.txt",
    }
    print(f"{'level':<10} {'check':<6} {'corner':<6} {'ECO':>8} {'sign-off':>9} {'delta':>7}  ECO endpoint / sign-off endpoint")
    for (check, corner), name in eco_files.items():
        summary_key = f"{check}_wns_{corner}_ns"
        if summary_key not in figures:
            sys.exit(f"eco-timing-table: {summary_key} missing from the ECO summary")
        eco_slack = figures[summary_key]
        eco_end = "-"
        if (reports / name).is_file():
            slack, _, eco_end = worst_path(reports / name)
            if abs(slack - eco_slack) > 0.0015:
                sys.exit(f"eco-timing-table: {name} gives {slack:.3f} ns, the summary {eco_slack:.3f} ns")
        report = pathlib.Path(args.signoff) / "timing" / "func" / CORNERS[corner] / f"{check}.rpt"
        signoff_slack, _, signoff_end = worst_path(report)
        print(f"{args.level:<10} {check:<6} {corner:<6} {eco_slack:>8.3f} {signoff_slack:>9.3f} "
              f"{eco_slack - signoff_slack:>+7.3f}  {eco_end} / {signoff_end}")


if __name__ == "__main__":
    main()
