#!/usr/bin/env python3
# One SPEF of the flat design, from the top's SPEF and a copy of the slice's under each slice instance
import argparse
import json
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("name", "total", "conns", "caps", "resistors")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.highest = {}
        self.read()
        self.divider = self.setting("*DIVIDER")
        self.delimiter = self.setting("*DELIMITER")
        self.bus = self.setting("*BUS_DELIMITER")
        self.flow = self.setting("*DESIGN_FLOW")
        self.capacitance = self.unit("*C_UNIT")
        self.resistance = self.unit("*R_UNIT")

    def read(self):
        section = "header"
        net = None
        part = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if net is not None:
                    if key in ("*CONN", "*CAP", "*RES"):
                        part = key
                    elif key == "*END":
                        self.nets.append(net)
                        net = None
                    elif part == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                        net.conns.append(words)
                    elif part == "*CAP" and len(words) in (3, 4):
                        net.caps.append(words[1:])
                    elif part == "*RES" and len(words) == 4:
                        net.resistors.append(words[1:])
                    else:
                        raise SpefError(f"{self.path}:{number}: unexpected line in net {net.name}: {line.strip()}")
                elif key == "*D_NET" and len(words) == 3:
                    net = Net(words[1], float(words[2]))
                    section = "nets"
                    part = None
                elif section == "nets":
                    raise SpefError(f"{self.path}:{number}: unexpected line between nets: {line.strip()}")
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif section == "header":
                    if not key.startswith("*"):
                        raise SpefError(f"{self.path}:{number}: unexpected header line: {line.strip()}")
                    self.header.append(line.rstrip("\n"))
                    self.settings[key] = line.split(None, 1)[1].strip() if len(words) > 1 else ""
                elif section == "names" and len(words) == 2 and key.startswith("*"):
                    self.names[key] = words[1]
                elif section == "ports" and len(words) >= 2:
                    self.ports.append(words)
                else:
                    raise SpefError(f"{self.path}:{number}: unexpected line: {line.strip()}")
        if net is not None:
            raise SpefError(f"{self.path}: net {net.name} has no *END")
        if not self.nets:
            raise SpefError(f"{self.path}: no *D_NET found")

    def setting(self, key):
        if key not in self.settings:
            raise SpefError(f"{self.path}: no {key} line")
        return self.settings[key]

    def unit(self, key):
        words = self.setting(key).split()
        if len(words) != 2 or words[1].upper() not in UNITS:
            raise SpefError(f"{self.path}: cannot read {key} {self.settings[key]}")
        return float(words[0]) * UNITS[words[1].upper()]

    def resolve(self, token):
        return self.names.get(token, token)

    def split(self, token):
        """A node name split at its last unescaped delimiter: (base, suffix), suffix None for a port."""
        index = token.rfind(self.delimiter)
        while index > 0:
            escapes = len(token[:index]) - len(token[:index].rstrip("\\"))
            if escapes % 2 == 0:
                return token[:index], token[index + 1:]
            index = token.rfind(self.delimiter, 0, index - 1)
        return token, None

    def highest_id(self, net):
        """The highest numbered internal node of a net."""
        if net.name in self.highest:
            return self.highest[net.name]
        name = self.resolve(net.name)
        highest = 0
        for entries in (net.caps, net.resistors):
            for entry in entries:
                for token in entry[:-1]:
                    base, suffix = self.split(token)
                    if suffix is not None and suffix.isdigit() and self.resolve(base) == name:
                        highest = max(highest, int(suffix))
        self.highest[net.name] = highest
        return highest


def convert(name, source, target):
    """A name written with the source file's divider and delimiter, in the target file's."""
    if source.divider == target.divider and source.delimiter == target.delimiter:
        return name
    out = []
    index = 0
    while index < len(name):
        character = name[index]
        if character == "\\" and index + 1 < len(name):
            out.append(name[index:index + 2])
            index += 2
            continue
        if character == source.divider:
            out.append(target.divider)
        elif character in (target.divider, target.delimiter):
            out.append("\\" + character)
        else:
            out.append(character)
        index += 1
    return "".join(out)


def scaled(value, factor):
    if factor == 1.0:
        return value
    return ":".join(f"{float(part) * factor:.6g}" for part in value.split(":"))


def stitch(top_path, slice_path, cell, out_path, leave_out=()):
    top = Spef(top_path)
    part = Spef(slice_path)
    if top.bus != part.bus:
        raise SpefError(f"bus delimiters differ: {top.bus} in {top_path}, {part.bus} in {slice_path}")
    if top.flow != part.flow:
        raise SpefError(f"design flows differ: {top.flow} in {top_path}, {part.flow} in {slice_path}")
    capacitance_factor = part.capacitance / top.capacitance
    resistance_factor = part.resistance / top.resistance
    if abs(capacitance_factor - 1.0) < 1e-12:
        capacitance_factor = 1.0
    if abs(resistance_factor - 1.0) < 1e-12:
        resistance_factor = 1.0

    # Slice pins on top nets
    instances = {}
    pins = {}
    for index, net in enumerate(top.nets):
        for conn in net.conns:
            if conn[0] == "*I" and conn[-2:] == ["*D", cell]:
                base, port = top.split(conn[1])
                if port is None:
                    raise SpefError(f"{top_path}: slice pin {conn[1]} has no delimiter")
                instance = top.resolve(base)
                instances[instance] = base
                pins[(instance, port)] = (index, conn[1])
    if not instances:
        raise SpefError(f"{top_path}: no pin of a {cell} instance")

    # Port nets of the slice
    port_nets = {}
    for net in part.nets:
        ports = [part.resolve(conn[1]) for conn in net.conns if conn[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{slice_path}: net {part.resolve(net.name)} joins ports {', '.join(ports)}")
        if ports:
            port_nets[ports[0]] = net
    slice_ports = [part.resolve(words[0]) for words in part.ports]

    # Every slice pin of a top net gets a junction node on that net, and the slice's port net
    # continues its node numbers after it
    next_id = {}
    junctions = {}
    offsets = {}
    missing = []
    for (instance, port), (index, token) in sorted(pins.items()):
        net = port_nets.get(port)
        if net is None or f"{instance}{top.delimiter}{port}" in leave_out:
            missing.append(f"{instance}{top.delimiter}{port}")
            continue
        top_net = top.nets[index]
        if index not in next_id:
            next_id[index] = top.highest_id(top_net) + 1
        junction = f"{top_net.name}{top.delimiter}{next_id[index]}"
        junctions[token] = junction
        offsets[(instance, part.resolve(net.name))] = (top_net.name, next_id[index] + 1)
        next_id[index] += part.highest_id(net) + 2
    joined = {index for (instance, port), (index, token) in pins.items() if token in junctions}

    top_numbers = [int(key[1:]) for key in top.names if key[1:].isdigit()]
    slice_numbers = [int(key[1:]) for key in part.names if key[1:].isdigit()]
    if len(top_numbers) != len(top.names) or len(slice_numbers) != len(part.names):
        raise SpefError("a name map index is not a number")
    base_index = max(top_numbers, default=0)
    span = max(slice_numbers, default=0)
    order = sorted(instances)

    def top_node(token):
        return junctions.get(token, token)

    def slice_node(copy, token):
        instance, prefix, shift = copy
        base, suffix = part.split(token)
        if suffix is None:
            port = part.resolve(base)
            found = junctions.get(f"{instances[instance]}{top.delimiter}{port}")
            if found is not None:
                return found
            net = port_nets.get(port)
            if net is None:
                raise SpefError(f"{slice_path}: port node {port} outside a port net")
            return f"{slice_name(copy, net.name)}{top.delimiter}{part.highest_id(net) + 1}"
        offset = offsets.get((instance, part.resolve(base)))
        if offset is not None and suffix.isdigit():
            return f"{offset[0]}{top.delimiter}{int(suffix) + offset[1]}"
        return f"{slice_name(copy, base)}{top.delimiter}{suffix}"

    def slice_name(copy, base):
        instance, prefix, shift = copy
        if base in part.names:
            return f"*{int(base[1:]) + shift}"
        return prefix + convert(base, part, top)

    def write_part(copy, net, conns, caps, resistors):
        for conn in net.conns:
            if conn[0] == "*I":
                conns.append(" ".join(["*I", slice_node(copy, conn[1])] + conn[2:]))
        for entry in net.caps:
            nodes = [slice_node(copy, token) for token in entry[:-1]]
            caps.append(nodes + [scaled(entry[-1], capacitance_factor)])
        for entry in net.resistors:
            nodes = [slice_node(copy, token) for token in entry[:-1]]
            resistors.append(nodes + [scaled(entry[-1], resistance_factor)])

    def write_net(handle, name, total, conns, caps, resistors):
        handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        handle.write("".join(line + "\n" for line in conns))
        handle.write("*CAP\n")
        handle.write("".join(f"{number} {' '.join(entry)}\n" for number, entry in enumerate(caps, 1)))
        handle.write("*RES\n")
        handle.write("".join(f"{number} {' '.join(entry)}\n" for number, entry in enumerate(resistors, 1)))
        handle.write("*END\n\n")

    copies = [(instance, f"{instance}{top.divider}", base_index + number * span)
              for number, instance in enumerate(order)]
    open_ports = []
    with open(out_path, "w") as handle:
        handle.write(f"// Written by scripts/spef_stitch.py from {top_path} and, under each {cell} "
                     f"instance, {slice_path}\n")
        handle.write("\n".join(top.header) + "\n\n*NAME_MAP\n")
        handle.write("".join(f"{key} {value}\n" for key, value in top.names.items()))
        for instance, prefix, shift in copies:
            handle.write("".join(f"*{int(key[1:]) + shift} {prefix}{convert(value, part, top)}\n"
                                 for key, value in part.names.items()))
        handle.write("\n*PORTS\n")
        handle.write("".join(" ".join(words) + "\n" for words in top.ports))
        handle.write("\n")

        # Top nets, each boundary net with the slice's part of it
        parts = {}
        for (instance, port), (index, token) in pins.items():
            if token in junctions:
                parts.setdefault(index, []).append((instance, port_nets[port]))
        for index, net in enumerate(top.nets):
            conns = [" ".join(conn) for conn in net.conns if conn[0] == "*P" or conn[1] not in junctions]
            caps = [[top_node(token) for token in entry[:-1]] + [entry[-1]] for entry in net.caps]
            resistors = [[top_node(token) for token in entry[:-1]] + [entry[-1]] for entry in net.resistors]
            total = net.total
            for instance, slice_net in sorted(parts.get(index, []), key=lambda item: item[0]):
                copy = next(copy for copy in copies if copy[0] == instance)
                write_part(copy, slice_net, conns, caps, resistors)
                total += slice_net.total * capacitance_factor
            write_net(handle, net.name, total, conns, caps, resistors)

        # Slice nets under each instance. A port net that no top net reaches keeps its own name.
        for copy in copies:
            instance = copy[0]
            for net in part.nets:
                port = next((part.resolve(conn[1]) for conn in net.conns if conn[0] == "*P"), None)
                if f"{instance}{top.delimiter}{port}" in leave_out or \
                        f"{instances[instance]}{top.delimiter}{port}" in junctions:
                    continue
                if port is not None:
                    open_ports.append(f"{instance}{top.delimiter}{port}")
                conns, caps, resistors = [], [], []
                write_part(copy, net, conns, caps, resistors)
                write_net(handle, slice_name(copy, net.name), net.total * capacitance_factor,
                          conns, caps, resistors)

    return {
        "top": top_path,
        "slice": slice_path,
        "instances": order,
        "slice_ports": len(slice_ports),
        "boundary_nets": len(joined),
        "joined_pins": len(junctions),
        "open_ports": open_ports,
        "missing_ports": missing,
        "left_out": sorted(leave_out),
        "capacitance_factor": capacitance_factor,
        "resistance_factor": resistance_factor,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--slice", required=True, help="the slice's SPEF")
    parser.add_argument("--cell", default="ldm_slice", help="the slice's cell name in the top")
    parser.add_argument("--out", required=True, help="the flat SPEF to write")
    parser.add_argument("--summary", help="JSON file for the counts")
    parser.add_argument("--leave-out", action="append", default=[], metavar="INSTANCE:PORT",
                        help="drop the slice's net of this pin, to show that the check catches the gap")
    arguments = parser.parse_args()
    try:
        summary = stitch(arguments.top, arguments.slice, arguments.cell, arguments.out, set(arguments.leave_out))
    except (OSError, ValueError, SpefError) as error:
        sys.exit(f"spef-stitch: {error}")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    print(f"spef-stitch: {arguments.out}: {len(summary['instances'])} instances, {summary['boundary_nets']} "
          f"boundary nets, {summary['joined_pins']} slice pins joined, {len(summary['open_ports'])} slice ports "
          f"open at the top, {len(summary['missing_ports'])} slice pins without the slice's parasitics")


if __name__ == "__main__":
    main()
