#!/usr/bin/env python3
# Scan shift simulation through every chain of the slice alone and of the top with its four slices
import argparse
import os
import re

import netlist
from check_common import CannotRun, Verdict, environment, require, require_icarus, run_tool

SLICE_CHAINS = 2
TOP_CHAINS = 8
SLICES = 4
MARGIN_CYCLES = 64
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Flops that stay off every chain, each with its reason, as the design plan gives them under
# "Reset and test". Any other flop off the chains fails the check, and so does a listed flop that
# is on a chain or missing.
OFF_CHAIN_FLOPS = {
    "slice": {},
    "top": {
        "u_reset_sync.stages[0]$_DFF_PN0_":
            "reset synchronizer, first stage: rst_n clears it directly and test_mode bypasses it",
        "u_reset_sync.stages[1]$_DFF_PN0_":
            "reset synchronizer, second stage: rst_n clears it directly and test_mode bypasses it",
    },
}

parser = argparse.ArgumentParser()
parser.add_argument("--slice", default="build/signoff/ldm_slice/layout/final.v")
parser.add_argument("--top", default="build/signoff/ldm_top/layout/final.v")
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--empty-off-chain-list", action="store_true",
                    help="allow no flop off the chains, to see the check fail")
arguments = parser.parse_args()


def kit_path(*parts):
    return os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref", *parts)


# Cell models from the kit's Liberty. Buffers and inverters are told by their one assign, flops by
# an edge-triggered always block.
def cell_models():
    models = os.path.join(arguments.out, "cells.v")
    liberty = require(kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
             os.path.join(arguments.out, "cells.log"), 300)
    with open(models) as handle:
        text = handle.read()
    buffers, inverters, flops = {}, {}, set()
    for name, body in re.findall(r"^module (\w+)\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M):
        if re.search(r"^\s*always @\((posedge|negedge) ", body, flags=re.M):
            flops.add(name)
        inputs = re.findall(r"^\s*input (\w+);", body, flags=re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, flags=re.M)
        if len(inputs) != 1 or len(outputs) != 1 or "always" in body:
            continue
        assigns = dict(re.findall(r"^\s*assign (\w+) = (~?\w+);", body, flags=re.M))
        signal, negations = outputs[0], 0
        while signal in assigns and negations < 10:
            signal = assigns[signal]
            if signal.startswith("~"):
                signal, negations = signal[1:], negations + 1
        if signal != inputs[0]:
            continue
        if negations % 2:
            inverters[name] = (inputs[0], outputs[0])
        else:
            buffers[name] = (inputs[0], outputs[0])
    if "sg13g2_buf_1" not in buffers or "sg13g2_inv_1" not in inverters or "sg13g2_sdfrbpq_1" not in flops:
        raise CannotRun(f"buffers, inverters and flops not recognized in {models}")
    return models, buffers, inverters, flops


class Tracer:
    """Follows each chain from its scan_in port through buffers and inverters, flop by flop."""

    def __init__(self, module, buffers, inverters, subchains):
        self.module = module
        self.buffers = buffers
        self.inverters = inverters
        self.subchains = subchains
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    key = (name, self._pin_bit(cell, pin, len(bits), index))
                    self.pins.setdefault(self._resolve(net), []).append(key)
        self.outputs = {}
        for port, (direction, _) in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.outputs.setdefault(self._resolve(bit), []).append(bit)

    def _resolve(self, net):
        seen = 0
        while net in self.module.aliases and seen < 100:
            net = self.module.aliases[net]
            seen += 1
        return net

    def _pin_bit(self, cell, pin, width, index):
        if width == 1 and cell not in self.subchains:
            return pin
        if cell in self.subchains:
            bits = self.subchains[cell]["module"].port_bits(pin)
            if len(bits) != width:
                raise CannotRun(f"{cell} pin {pin} has {width} connections for {len(bits)} bits")
            return bits[index]
        return f"{pin}[{width - 1 - index}]"

    def _net_of(self, instance, pin):
        cell, pins = self.module.instances[instance]
        if cell in self.subchains:
            bits = self.subchains[cell]["module"].port_bits(re.sub(r"\[\d+\]$", "", pin))
            return self._resolve(pins[re.sub(r"\[\d+\]$", "", pin)][bits.index(pin)])
        return self._resolve(pins[pin][0]) if pin in pins else None

    def next_elements(self, net, parity):
        found = []
        frontier = [(self._resolve(net), parity)]
        visited = set()
        while frontier:
            net, parity = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for instance, pin in self.pins.get(net, []):
                cell = self.module.instances[instance][0]
                if cell in self.buffers and pin == self.buffers[cell][0]:
                    frontier.append((self._net_of(instance, self.buffers[cell][1]), parity))
                elif cell in self.inverters and pin == self.inverters[cell][0]:
                    frontier.append((self._net_of(instance, self.inverters[cell][1]), 1 - parity))
                elif pin == "SCD":
                    found.append(("flop", instance, parity))
                elif cell in self.subchains and pin.startswith("scan_in["):
                    found.append(("sub", (instance, int(pin[8:-1])), parity))
        return found

    def trace(self, chain):
        length = 0
        parity = 0
        path = []
        net = self._resolve(f"scan_in[{chain}]")
        while True:
            found = self.next_elements(net, parity)
            if len(found) != 1:
                where = path[-1] if path else f"scan_in[{chain}]"
                raise CannotRun(f"{self.module.name} chain {chain}: {len(found)} next elements after {where}: "
                                f"{[entry[1] for entry in found[:4]]}")
            kind, element, parity = found[0]
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    raise CannotRun(f"{self.module.name} chain {chain} ends at {element}")
                return length, parity, path
            if len(path) > 100000:
                raise CannotRun(f"{self.module.name} chain {chain} does not end")
            path.append(element)
            if kind == "flop":
                length += 1
                outputs = [pin for pin in ("Q", "Q_N") if self._net_of(element, pin)]
                if len(outputs) != 1:
                    raise CannotRun(f"{element} drives {len(outputs)} outputs")
                if outputs[0] == "Q_N":
                    parity = 1 - parity
                net = self._net_of(element, outputs[0])
            else:
                instance, sub = element
                cell = self.module.instances[instance][0]
                sub_length, sub_parity = self.subchains[cell]["chains"][sub]
                length += sub_length
                parity ^= sub_parity
                net = self._net_of(instance, f"scan_out[{sub}]")


def scan_flops(module):
    return sum(1 for cell, pins in module.instances.values() if "SCD" in pins)


# Every flop of the level that no chain passes through, by name
def off_chain_flops(verdict, level, module, flop_cells, paths):
    chained = {element for path in paths for element in path if not isinstance(element, tuple)}
    flops = {name for name, (cell, _) in module.instances.items() if cell in flop_cells}
    if chained - flops:
        raise CannotRun(f"{level}: chains pass through {sorted(chained - flops)[:4]}, which are not flops")
    listed = {} if arguments.empty_off_chain_list else OFF_CHAIN_FLOPS[level]
    off = flops - chained
    for name in sorted(off):
        if name in listed:
            verdict.figure(f"{level}: {name} is on no chain, listed ({listed[name]})", True)
        else:
            verdict.fail(f"{level}: {name} is on no chain and not listed")
    for name in sorted(set(listed) - off):
        verdict.fail(f"{level}: {name} is listed as off the chains but is "
                     f"{'on a chain' if name in chained else 'not in the netlist'}")


def simulate(verdict, name, define, chains, sources, lengths, parities):
    cycles = max(lengths) + MARGIN_CYCLES
    image = os.path.join(arguments.out, f"{name}.vvp")
    sram = kit_path("sg13g2_sram", "verilog")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DCHAINS={chains}", "-s", "scan_shift_tb", "-o", image]
    command += [f"-D{define}"] if define else []
    command += [require("scripts/scan_shift_tb.sv"), require("scripts/scan_clock_gate.v")] + sources
    command += [require(os.path.join(sram, f"{macro}.v")) for macro in SRAMS]
    command += [require(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))]
    run_tool(command, os.path.join(arguments.out, f"{name}_compile.log"), arguments.timeout)
    log = os.path.join(arguments.out, f"{name}_shift.log")
    output = run_tool(["vvp", "-n", image, f"+cycles={cycles}"], log, arguments.timeout)

    shifted = {}
    seen = {}
    done = False
    for line in output.splitlines():
        sample = re.fullmatch(rf"S (\d+) ([01]{{{chains}}}) ([01xz]{{{chains}}})", line)
        if sample:
            cycle = int(sample.group(1))
            shifted[cycle] = sample.group(2)[::-1]
            seen[cycle] = sample.group(3)[::-1]
        elif re.fullmatch(r"DONE \d+", line) or re.fullmatch(r"\S+: \$finish called at \d+ \(\w+\)", line):
            done = True
        elif line.strip():
            raise CannotRun(f"{name}: unparsed line in {log}: {line}")
    if not done or len(seen) != cycles:
        raise CannotRun(f"{name}: {len(seen)} of {cycles} cycles reported (log {log})")

    for chain in range(chains):
        length = lengths[chain]
        known = [cycle for cycle in range(1, cycles + 1) if seen[cycle][chain] in "01"]
        first = known[0] if known else None
        wrong = [cycle for cycle in range(length, cycles + 1)
                 if seen[cycle][chain] != str(int(shifted[cycle - length + 1][chain]) ^ parities[chain])]
        verdict.figure(f"{name} chain {chain}: {length} flops traced, first known bit out after "
                       f"{first} shifts, {cycles - length + 1 - len(wrong)} of {cycles - length + 1} bits "
                       f"out as shifted in {length} cycles earlier"
                       + (f" (first wrong after shift {wrong[0]})" if wrong else ""),
                       first == length and not wrong)


def check(verdict):
    require_icarus()
    os.makedirs(arguments.out, exist_ok=True)
    models, buffers, inverters, flop_cells = cell_models()

    # Slice alone
    slice_modules = netlist.read(require(arguments.slice))
    if "ldm_slice" not in slice_modules:
        raise CannotRun(f"no module ldm_slice in {arguments.slice}")
    slice_module = slice_modules["ldm_slice"]
    tracer = Tracer(slice_module, buffers, inverters, {})
    slice_traces = [tracer.trace(chain) for chain in range(SLICE_CHAINS)]
    slice_chains = [(length, parity) for length, parity, _ in slice_traces]
    flops = scan_flops(slice_module)
    verdict.figure(f"slice: {sum(length for length, _ in slice_chains)} of {flops} scan flops on its "
                   f"{SLICE_CHAINS} chains", True)
    off_chain_flops(verdict, "slice", slice_module, flop_cells, [path for _, _, path in slice_traces])
    simulate(verdict, "slice", None, SLICE_CHAINS, [arguments.slice, models],
             [length for length, _ in slice_chains], [parity for _, parity in slice_chains])

    # Top with its four slices
    top_modules = netlist.read(require(arguments.top))
    if "ldm_top" not in top_modules:
        raise CannotRun(f"no module ldm_top in {arguments.top}")
    top_module = top_modules["ldm_top"]
    slices = [name for name, (cell, _) in top_module.instances.items() if cell == "ldm_slice"]
    if len(slices) != SLICES:
        raise CannotRun(f"{len(slices)} ldm_slice instances in {arguments.top}, {SLICES} expected")
    subchains = {"ldm_slice": {"module": slice_module, "chains": slice_chains}}
    tracer = Tracer(top_module, buffers, inverters, subchains)
    top_chains = [tracer.trace(chain) for chain in range(TOP_CHAINS)]
    # Chain k runs through a share of the top's flops and then chain k mod 2 of slice k/2
    for chain, (length, _, path) in enumerate(top_chains):
        crossings = [element for element in path if isinstance(element, tuple)]
        own = length - sum(slice_chains[sub][0] for _, sub in crossings)
        verdict.figure(f"top chain {chain}: {own} top flops, then "
                       f"{', '.join(f'{instance} chain {sub}' for instance, sub in crossings) or 'no slice'}",
                       crossings == [(f"u_slice{chain // 2}", chain % 2)] and path[-1] == crossings[0])
    flops = scan_flops(top_module)
    on_chains = sum(sum(1 for element in path if not isinstance(element, tuple)) for _, _, path in top_chains)
    verdict.figure(f"top: {on_chains} of its own {flops} scan flops on the {TOP_CHAINS} chains", True)
    off_chain_flops(verdict, "top", top_module, flop_cells, [path for _, _, path in top_chains])
    simulate(verdict, "top", "TOP", TOP_CHAINS, [arguments.top, arguments.slice, models],
             [length for length, _, _ in top_chains], [parity for _, parity, _ in top_chains])


Verdict("scan-shift").run(check)
