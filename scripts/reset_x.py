#!/usr/bin/env python3
# Four-state reset simulation of the whole ldm_top RTL in Icarus
import argparse
import os
import re

from check_common import CannotRun, Verdict, environment, read_json, require, require_icarus, run_tool

INIT_LIMIT = 520
PACKETS = 4
STARTS = [("x", 1), ("random", 1), ("random", 2)]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", help="read the RTL files from this folder instead of rtl/")
parser.add_argument("--out", default="build/checks/reset_x")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def sources():
    design = read_json("design.json")
    files = []
    for path in design["files"]:
        if arguments.rtl and path.startswith("rtl/"):
            path = os.path.join(arguments.rtl, os.path.basename(path))
        files.append(require(path))

    # The kit's SRAM and clock-gate models, read in place
    kit = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    for macro in design["macros"]:
        if macro.startswith("RM_IHPSG13_"):
            files.append(require(os.path.join(sram, f"{macro}.v")))
    files.append(require(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")))
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    files.append(require(os.path.join(cells, "sg13g2_stdcell.v")))
    files.append(require(os.path.join(cells, "sg13g2_udp.v")))
    return files


LINE_PATTERNS = {
    "reset": re.compile(r"RESET (\w+)$"),
    "ready": re.compile(r"READY (\w+) (\d+)$"),
    "records": re.compile(r"RECORDS (\w+) (\d+) (\d+)$"),
    "samples": re.compile(r"SAMPLES (\d+)$"),
    "unknown": re.compile(r"UNKNOWN (\d+)$"),
    "errors": re.compile(r"ERRORS (\d+)$"),
    "bench_error": re.compile(r"ERROR cycle \d+: .*$"),
    "assertion": re.compile(r"ERROR: (\S+:\d+):.*$"),
    "assertion_place": re.compile(r"\s+Time: \d+\s+Scope: \S+$"),
    "finish": re.compile(r"\S+: \$finish called at \d+ \(\w+\)$"),
}


def parse(output):
    found = {"ready": {}, "records": {}, "resets": 0, "early_assertions": 0, "late_assertions": [],
             "bench_errors": [], "unparsed": []}
    for line in output.splitlines():
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LINE_PATTERNS.items()
                            if pattern.match(line)), (None, None))
        if kind is None:
            if line.strip():
                found["unparsed"].append(line)
        elif kind == "reset":
            found["resets"] += 1
        elif kind == "ready":
            found["ready"][match.group(1)] = int(match.group(2))
        elif kind == "records":
            found["records"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif kind in ("samples", "unknown", "errors"):
            found[kind] = int(match.group(1))
        elif kind == "bench_error":
            found["bench_errors"].append(line)
        elif kind == "assertion":
            # The RTL's own assertions fire on the unknown state before the first reset
            if found["resets"] == 0:
                found["early_assertions"] += 1
            else:
                found["late_assertions"].append(match.group(1))
        elif kind == "finish":
            found["finished"] = True
    return found


def check(verdict):
    require_icarus()
    os.makedirs(arguments.out, exist_ok=True)
    image = os.path.join(arguments.out, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", image,
               require("scripts/reset_x_tb.sv")] + sources()
    run_tool(command, os.path.join(arguments.out, "compile.log"), arguments.timeout)

    for start, seed in STARTS:
        name = f"start={start}" + (f" seed={seed}" if start == "random" else "")
        log = os.path.join(arguments.out, f"{start}_{seed}.log")
        output = run_tool(["vvp", "-n", image, f"+start={start}", f"+seed={seed}"], log, arguments.timeout)
        found = parse(output)
        for line in found["unparsed"][:5]:
            verdict.fail(f"{name}: unparsed line in {log}: {line}")
        missing = [key for key in ("samples", "unknown", "errors", "finished") if key not in found]
        if missing:
            raise CannotRun(f"{name}: the simulation did not report {', '.join(missing)} (log {log})")
        if found["resets"] != 2:
            raise CannotRun(f"{name}: {found['resets']} resets reported, 2 expected (log {log})")

        verdict.figure(f"{name}: {found['samples']} cycles sampled after the first reset, "
                       f"{found['unknown']} with desc_ready, res_valid or scan_out unknown",
                       found["samples"] > 0 and found["unknown"] == 0)
        for reset in ("first", "second"):
            waited = found["ready"].get(reset)
            records = found["records"].get(reset, (0, PACKETS))
            verdict.figure(f"{name}: {reset} reset, desc_ready high {waited} cycles after release "
                           f"(at most {INIT_LIMIT}), {records[0]} of {records[1]} records",
                           waited is not None and waited <= INIT_LIMIT and records[0] == records[1])
        for line in found["bench_errors"][:3]:
            verdict.fail(f"{name}: {line}")
        verdict.figure(f"{name}: {len(found['late_assertions'])} RTL assertion failures after the first reset "
                       f"({found['early_assertions']} before it, on the unknown start state)",
                       not found["late_assertions"])
        if found["errors"] != len(found["bench_errors"]) and found["errors"] <= 10:
            verdict.fail(f"{name}: bench counted {found['errors']} errors, {len(found['bench_errors'])} printed")


Verdict("reset-x").run(check)
