# OpenSTA sessions on the flat design, shared by the flat timing check and the clock report
import glob
import json
import os
import re
import sys

from check_common import CannotRun, require, run_tool

SLICES = 4


def add_arguments(parser):
    parser.add_argument("--top", default="build/signoff/ldm_top", help="the top's sign-off output folder")
    parser.add_argument("--slice", default="build/signoff/ldm_slice", help="the slice's sign-off output folder")
    parser.add_argument("--liberty-slow", nargs="+", default=[], help="Liberty files of the slow corner")
    parser.add_argument("--liberty-fast", nargs="+", default=[], help="Liberty files of the fast corner")
    parser.add_argument("--leave-out", action="append", default=[], metavar="INSTANCE:PORT",
                        help="stitch without the slice's net of this pin (bad input for the check)")
    parser.add_argument("--timeout", type=int, default=3600)


def spef(folder, corner):
    """The level's extracted SPEF of this corner, by the corner's name in sign-off's parasitics folder."""
    pattern = os.path.join(folder, "parasitics", f"{corner}*.spef")
    found = glob.glob(pattern)
    if len(found) != 1:
        raise CannotRun(f"missing {pattern}" if not found else f"{len(found)} files match {pattern}")
    return found[0]


def liberty(args, corner):
    files = getattr(args, f"liberty_{corner}")
    if not files:
        raise CannotRun(f"no Liberty files given for the {corner} corner (--liberty-{corner})")
    return [require(path) for path in files]


def stitch(args, corner, folder):
    """One SPEF of both levels for this corner; returns its path and the stitcher's counts."""
    os.makedirs(folder, exist_ok=True)
    flat = os.path.join(folder, f"{corner}.spef")
    summary = os.path.join(folder, f"{corner}.json")
    for path in (flat, summary):
        if os.path.exists(path):
            os.remove(path)
    command = [sys.executable, require("scripts/spef_stitch.py"), "--top", spef(args.top, corner),
               "--slice", spef(args.slice, corner), "--out", flat, "--summary", summary]
    for pin in args.leave_out:
        command += ["--leave-out", pin]
    run_tool(command, os.path.join(folder, f"{corner}.log"), args.timeout)
    with open(require(summary)) as handle:
        return flat, json.load(handle)


RESULT_PATTERNS = [
    ("slices", re.compile(r"slices (\d+)")),
    ("unannotated", re.compile(r"unannotated (\S+) (\d+)")),
    ("unannotated_unknown", re.compile(r"unannotated_unknown (\S+)")),
    ("slack", re.compile(r"(setup|hold) (-?[\d.]+(?:e-?\d+)?) (\S+)")),
    ("no_path", re.compile(r"(setup|hold) none")),
    ("sink", re.compile(r"sink (\S+) (\S+) (-?[\d.]+(?:e-?\d+)?) (-?[\d.]+(?:e-?\d+)?)")),
    ("tap", re.compile(r"tap (\S+) (\S+) (-?[\d.]+(?:e-?\d+)?) (-?[\d.]+(?:e-?\d+)?)")),
    ("root", re.compile(r"root (\S+) (-?[\d.]+(?:e-?\d+)?) (-?[\d.]+(?:e-?\d+)?)")),
    ("done", re.compile(r"done")),
]


def level(name):
    match = re.match(r"(u_slice\d+)/", name)
    return match.group(1) if match else "top"


def annotation_gaps(path):
    """Loads without parasitics of partly annotated drivers: across the slice boundary, and within one level."""
    with open(require(path)) as handle:
        text = handle.read()
    whole = re.search(r"Found (\d+) unannotated drivers\.", text)
    part = re.search(r"Found (\d+) partially unannotated drivers\.\n(.*)", text, flags=re.S)
    if not whole or not part:
        raise CannotRun(f"no annotation counts in {path}")
    across, within = [], []
    driver = None
    for line in part.group(2).splitlines():
        if re.fullmatch(r" \S+", line):
            driver = line.strip()
        elif re.fullmatch(r"  \S+", line) and driver is not None:
            load = line.strip()
            if level(load) != level(driver):
                across.append(f"{driver} -> {load}")
            else:
                within.append(f"{driver} -> {load}")
        elif line.strip():
            raise CannotRun(f"unparsed line in {path}: {line}")
    return int(whole.group(1)), int(part.group(1)), across, within


def run_session(args, mode, corner, parts, out, flat_spef):
    """One sta session on the stitched SPEF; returns its figures, or raises CannotRun."""
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ)
    env.update({
        "FLAT_OUT": out,
        "FLAT_PARTS": " ".join(parts),
        "FLAT_LIBERTY": " ".join(liberty(args, corner)),
        "FLAT_TOP_NETLIST": require(os.path.join(args.top, "layout", "final.v")),
        "FLAT_SLICE_NETLIST": require(os.path.join(args.slice, "layout", "final.v")),
        "FLAT_SPEF": require(flat_spef),
        "FLAT_SDC": require(f"constraints/ldm_top.{mode}.sdc"),
    })
    results_file = os.path.join(out, "results.txt")
    if os.path.exists(results_file):
        os.remove(results_file)
    log = os.path.join(out, "sta.log")
    output = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                       require("scripts/flat_timing.tcl")], log, args.timeout, env=env)
    errors = [line for line in output.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if errors:
        raise CannotRun(f"{mode}/{corner}: {len(errors)} errors in {log}, first: {errors[0]}")
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]

    figures = {"unannotated": [], "listed": 0, "sinks": [], "taps": [], "warnings": warnings, "log": log}
    with open(require(results_file)) as handle:
        for line in handle.read().splitlines():
            kind, match = next(((kind, pattern.fullmatch(line)) for kind, pattern in RESULT_PATTERNS
                                if pattern.fullmatch(line)), (None, None))
            if kind is None:
                raise CannotRun(f"{mode}/{corner}: unparsed line in {results_file}: {line}")
            if kind == "slices":
                figures["slices"] = int(match.group(1))
            elif kind == "unannotated":
                figures["listed"] += 1
                if int(match.group(2)) > 0:
                    figures["unannotated"].append(match.group(1))
            elif kind == "unannotated_unknown":
                figures["listed"] += 1
                figures["unannotated"].append(match.group(1))
            elif kind == "slack":
                figures[match.group(1)] = (float(match.group(2)), match.group(3))
            elif kind == "no_path":
                raise CannotRun(f"{mode}/{corner}: no {match.group(1)} path was timed")
            elif kind == "sink":
                figures["sinks"].append((match.group(1), match.group(2), float(match.group(3)),
                                         float(match.group(4))))
            elif kind == "tap":
                figures["taps"].append((match.group(1), match.group(2), float(match.group(3)),
                                        float(match.group(4))))
            elif kind == "root":
                figures["root"] = (match.group(1), float(match.group(2)), float(match.group(3)))
            elif kind == "done":
                figures["done"] = True
    if not figures.get("done"):
        raise CannotRun(f"{mode}/{corner}: {results_file} has no closing line")
    if figures.get("slices") != SLICES:
        raise CannotRun(f"{mode}/{corner}: {figures.get('slices')} ldm_slice instances, {SLICES} expected")
    whole, figures["partial"], figures["across"], figures["within"] = \
        annotation_gaps(os.path.join(out, "annotation.txt"))
    if whole != figures["listed"]:
        raise CannotRun(f"{mode}/{corner}: {whole} unannotated drivers reported, {figures['listed']} judged")
    return figures


def judge_stitch(verdict, corner, summary):
    missing = summary["missing_ports"]
    verdict.figure(f"{corner} parasitics: {len(summary['instances'])} slice copies, {summary['boundary_nets']} "
                   f"boundary nets joined at {summary['joined_pins']} slice pins, {len(summary['open_ports'])} "
                   f"slice ports open at the top, {len(missing)} slice pins without the slice's parasitics"
                   + (f" ({', '.join(missing[:4])})" if missing else ""),
                   len(summary["instances"]) == SLICES and not missing)


def judge_annotation(verdict, name, figures):
    spef_warnings = [line for line in figures["warnings"] if ".spef" in line]
    gaps = figures["across"] + figures["within"]
    verdict.figure(f"{name}: parasitics of {len(figures['unannotated'])} loaded drivers missing, "
                   f"{figures['partial']} drivers partly annotated ({len(figures['across'])} loads across the "
                   f"slice boundary, {len(figures['within'])} within a level), {len(spef_warnings)} SPEF warnings"
                   + (f", first {gaps[0]}" if gaps else ""),
                   not figures["unannotated"] and not figures["partial"] and not spef_warnings)
