#!/usr/bin/env python3
"""Fan-in cones that a functional change touches, and the gates that carry it into a placed netlist.

The registers to patch are found on the generic netlists of the old and the new RTL (before technology
mapping), where an unchanged cone keeps its structure. A register, latch, clock gate, macro or output port
whose cones differ there, or that only the new RTL has, is changed. Its cone is then taken from the mapped
netlist of the new RTL, down to the registers and ports that it starts from, which the placed netlist has
under the same names. Mapping itself restructures the whole design, so the mapped netlists are not compared.
"""

import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Pin directions and sequential cells, by cell name."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open_text(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                if cell and re.match(r'(ff|latch|statetable)\s*\(', text):
                    sequential.add(cell)
                if cell and re.match(r'clock_gating_integrated_cell', text):
                    sequential.add(cell)
                if cell and re.match(r'memory\s*\(', text):
                    sequential.add(cell)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return directions, sequential


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.widths = {}
        current = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if current is not None:
                    match = re.match(r"\.(\w+)\((.*)\),?$", text)
                    if match:
                        net = match.group(2).strip()
                        if net:
                            self.instances[current][1][match.group(1)] = self.normal(net)
                        continue
                    if text.startswith(");"):
                        current = None
                        continue
                match = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", text)
                if match:
                    name = self.normal(match.group(5))
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if match.group(1) == "input":
                        self.inputs.extend(bits)
                    elif match.group(1) == "output":
                        self.outputs.extend(bits)
                    continue
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*?)\s*;$", text)
                if match:
                    left = self.expand(match.group(1))
                    right = self.expand(match.group(2))
                    for target, source in zip(left, right):
                        self.aliases[target] = source
                    continue
                match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\($", text)
                if match and match.group(1) not in ("module",):
                    current = self.normal(match.group(2))
                    self.instances[current] = (self.normal(match.group(1)), {})

    @staticmethod
    def normal(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].split()[0] if " " in name else name[1:]
        return name.replace(" ", "")

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = [part.strip() for part in text[1:-1].split(",")]
        else:
            parts = [text]
        bits = []
        for part in parts:
            match = re.match(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", part)
            if match:
                name = self.normal(match.group(1))
                high, low = int(match.group(2)), int(match.group(3))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(self.normal(part))
        return bits

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# Yosys's own gate and flop cells, as the generic netlist has them
GENERIC_OUTPUTS = {"Y", "Q"}
GENERIC_SEQUENTIAL = ("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR", "$_DFFSR")
GENERIC_FUNCTIONS = {
    "$_BUF_": "{A}", "$_NOT_": "~{A}", "$_AND_": "{A} & {B}", "$_OR_": "{A} | {B}", "$_XOR_": "{A} ^ {B}",
    "$_NAND_": "~({A} & {B})", "$_NOR_": "~({A} | {B})", "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}", "$_ORNOT_": "{A} | ~{B}", "$_MUX_": "{S} ? {B} : {A}",
}


class Cones:
    def __init__(self, netlist, directions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin in pins:
                if self.direction(cell, pin) == "output":
                    self.driver[netlist.resolve(pins[pin])] = (name, pin)
        self.inputs = set(netlist.inputs)
        self.signatures = {}

    def direction(self, cell, pin):
        if cell.startswith("$_"):
            return "output" if pin in GENERIC_OUTPUTS else "input"
        return self.directions[cell].get(pin)

    def boundary(self, instance):
        cell = self.netlist.instances[instance][0]
        return cell in self.sequential or cell.startswith(GENERIC_SEQUENTIAL)

    def leaf(self, net):
        """What a net comes from, when that is not a gate of a cone."""
        net = self.netlist.resolve(net)
        if net in self.inputs:
            return ("port", net)
        if re.match(r"\d+'[bh]", net):
            return ("const", "1" if net.endswith("1") else "0")
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        instance, pin = source
        cell = self.netlist.instances[instance][0]
        if self.boundary(instance):
            return ("cell", f"{instance}/{pin}")
        if cell.startswith("TIEHI"):
            return ("const", "1")
        if cell.startswith("TIELO"):
            return ("const", "0")
        return None

    def signature(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.netlist.instances[instance]
            inputs = [(name, self.netlist.resolve(pins[name])) for name in sorted(pins)
                      if self.direction(cell, name) == "input"]
            missing = [source for _, source in inputs if source not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = repr((cell, pin, [(name, self.signatures[source]) for name, source in inputs]))
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Input pins of registers, latches, clock gates and macros, and output ports."""
        points = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) == "input":
                    points[f"{name}/{pin}"] = net
        for port in self.netlist.outputs:
            points[f"port/{port}"] = port
        return points

    def element_signatures(self):
        """One signature for each register or output port, over all of its input cones."""
        elements = collections.defaultdict(list)
        for point, net in self.endpoints().items():
            element, pin = point.rsplit("/", 1)
            elements[element].append((pin, self.signature(net)))
        return {element: hashlib.sha1(repr(sorted(pins)).encode()).hexdigest() for element, pins in elements.items()}

    def gates(self, net):
        """Gates of the cone behind a net, and the leaves that it starts from."""
        gates = set()
        leaves = set()
        stack = [self.netlist.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(current)
                continue
            instance, _ = self.driver[current]
            gates.add(instance)
            cell, pins = self.netlist.instances[instance]
            for name, source in pins.items():
                if self.direction(cell, name) == "input":
                    stack.append(self.netlist.resolve(source))
        return gates, leaves


def cone_module(cones, net, module, leaf_names):
    """One cone of a generic netlist as a module, its leaves as inputs and its net as output y."""
    gates, _ = cones.gates(net)
    netlist = cones.netlist
    nets = {}

    def local(source):
        source = netlist.resolve(source)
        leaf = cones.leaf(source)
        if leaf is not None:
            if leaf[0] == "const":
                return "1'b" + leaf[1]
            if leaf[1] not in leaf_names:
                leaf_names[leaf[1]] = f"leaf_{len(leaf_names)}"
            return leaf_names[leaf[1]]
        if source not in nets:
            nets[source] = f"n_{len(nets)}"
        return nets[source]

    body = []
    for instance in sorted(gates):
        cell, pins = netlist.instances[instance]
        terms = {pin: local(source) for pin, source in pins.items()}
        body.append(f"  assign {terms['Y']} = {GENERIC_FUNCTIONS[cell].format(**terms)};")
    return body, local(net), list(nets.values())


def next_state(cell, terms):
    """Next state of one of yosys's generic flops, from the nets on its pins and its own output."""
    match = re.match(r"\$_(S?)DFF(C?)(E?)_([PN])([PN]?)([01]?)([PN]?)_$", cell)
    if not match:
        return None
    synchronous, clear_first, enable, _, reset_level, reset_value, enable_level = match.groups()
    if not synchronous:
        enable_level = reset_level
        reset_level = ""
    state = terms["D"]
    enabled = None
    if enable:
        enabled = terms["E"] if enable_level == "P" else f"~{terms['E']}"
    reset = None
    if synchronous:
        reset = terms["R"] if reset_level == "P" else f"~{terms['R']}"
    value = f"1'b{reset_value}" if reset_value else None
    if reset and enabled and clear_first:
        return f"({enabled}) ? (({reset}) ? {value} : {state}) : {terms['Q']}"
    if reset and enabled:
        return f"({reset}) ? {value} : (({enabled}) ? {state} : {terms['Q']})"
    if reset:
        return f"({reset}) ? {value} : {state}"
    if enabled:
        return f"({enabled}) ? {state} : {terms['Q']}"
    return state


def equal_in_function(old, new, elements, work, timeout):
    """Elements whose next state, or each input where that has no model, is the same function of the same
    leaves in both netlists."""
    old_points = old.endpoints()
    new_points = new.endpoints()
    equal = set()
    for number, element in enumerate(elements):
        pins = sorted(point for point in new_points if point.rsplit("/", 1)[0] == element)
        if sorted(point for point in old_points if point.rsplit("/", 1)[0] == element) != pins:
            continue
        leaf_names = {}
        modules = []
        for side, cones, points in (("old", old, old_points), ("new", new, new_points)):
            bodies = []
            wires = []
            terms = {}
            for index, point in enumerate(pins):
                body, output, nets = cone_module(cones, points[point], side, leaf_names)
                renamed = {name: f"{name}_{index}" for name in nets}
                for line in body:
                    bodies.append(re.sub(r"\b(n_\d+)\b", lambda match: renamed[match.group(1)], line))
                wires.extend(renamed.values())
                terms[point.rsplit("/", 1)[1]] = renamed.get(output, output)
            outputs = [value for pin, value in sorted(terms.items())]
            if element in cones.netlist.instances:
                cell = cones.netlist.instances[element][0]
                own = f"{element}/Q"
                if own not in leaf_names:
                    leaf_names[own] = f"leaf_{len(leaf_names)}"
                terms["Q"] = leaf_names[own]
                state = next_state(cell, terms)
                if state is not None:
                    outputs = [state]
            modules.append((side, bodies, wires, outputs))
        inputs = list(leaf_names.values())
        lines = []
        for side, bodies, wires, outputs in modules:
            ports = ", ".join(inputs + [f"y_{index}" for index in range(len(outputs))])
            lines.append(f"module {side} ({ports});")
            lines.append(f"  input {', '.join(inputs)};")
            lines.append(f"  output {', '.join(f'y_{index}' for index in range(len(outputs)))};")
            if wires:
                lines.append(f"  wire {', '.join(wires)};")
            lines.extend(bodies)
            for index, output in enumerate(outputs):
                lines.append(f"  assign y_{index} = {output};")
            lines.append("endmodule")
        path = os.path.join(work, f"element_{number}.v")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        report = os.path.join(work, f"element_{number}.txt")
        script = (f"read_verilog {path}; miter -equiv -flatten -make_outputs old new miter; "
                  f"tee -q -o {report} sat -timeout {timeout} -verify -prove trigger 0 miter")
        subprocess.run(["yosys", "-q", "-p", script], cwd=work, stdout=subprocess.DEVNULL,
                       stderr=subprocess.STDOUT, check=False)
        if os.path.exists(report) and "SUCCESS!" in open(report).read():
            equal.add(element)
    return equal


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old-generic", required=True)
    parser.add_argument("--new-generic", required=True)
    parser.add_argument("--new", required=True, help="mapped netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-pins", nargs="+", default=["CLK"])
    parser.add_argument("--patch", required=True, help="cone file for the database script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    arguments = parser.parse_args()

    directions, sequential = read_liberty(arguments.liberty)
    old_cones = Cones(Netlist(arguments.old_generic), directions, sequential)
    new_cones = Cones(Netlist(arguments.new_generic), directions, sequential)
    old = old_cones.element_signatures()
    new = new_cones.element_signatures()
    added = sorted(set(new) - set(old))
    dropped = sorted(set(old) - set(new))
    differing = sorted(element for element in set(new) & set(old) if new[element] != old[element])

    # A cone that differs in structure is kept out only where sat proves it equal.
    with tempfile.TemporaryDirectory(prefix="eco_cones_") as work:
        equal = equal_in_function(old_cones, new_cones, differing, work, arguments.timeout)
    differing = [element for element in differing if element not in equal]
    changed = differing + added

    mapped = Cones(Netlist(arguments.new), directions, sequential)
    netlist = mapped.netlist
    points = mapped.endpoints()
    missing = [element for element in changed if element.startswith("port/") is False
               and element not in netlist.instances]
    new_registers = sorted(element for element in added if not element.startswith("port/"))

    # gates of the changed cones, clock pins aside: the tree gives the clock
    endpoints = []
    for point in sorted(points):
        element, pin = point.rsplit("/", 1)
        if element in changed and pin not in arguments.clock_pins:
            endpoints.append(point)
    gates = set()
    for point in endpoints:
        cone_gates, _ = mapped.gates(points[point])
        gates |= cone_gates

    def source_of(source):
        source = netlist.resolve(source)
        leaf = mapped.leaf(source)
        if leaf is None or leaf[1].split("/")[0] in new_registers:
            return f"net {{{source}}}"
        return f"{leaf[0]} {{{leaf[1]}}}"

    lines = ["# Generated by flow/eco_cones.py from the generic netlists of both RTL versions and the mapped",
             "# netlist of the new one; do not edit."]
    for register in new_registers:
        lines.append(f"register {{{register}}} {netlist.instances[register][0]}")
    for instance in sorted(gates):
        lines.append(f"gate {{{instance}}} {netlist.instances[instance][0]}")
    for instance in sorted(gates) + new_registers:
        cell, pins = netlist.instances[instance]
        for pin, source in sorted(pins.items()):
            if pin in arguments.clock_pins and instance in new_registers:
                continue
            if mapped.direction(cell, pin) == "output":
                lines.append(f"pin {{{instance}}} {pin} net {{{netlist.resolve(source)}}}")
            else:
                lines.append(f"pin {{{instance}}} {pin} {source_of(source)}")
    for point in endpoints:
        element, pin = point.rsplit("/", 1)
        if element in new_registers:
            continue
        lines.append(f"endpoint {{{element}}} {pin} {source_of(points[point])}")
    with open(arguments.patch, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    counts = collections.Counter(netlist.instances[gate][0] for gate in gates)
    with open(arguments.report, "w") as stream:
        stream.write(f"registers and output ports, old {len(old)} new {len(new)}\n")
        stream.write(f"differing in structure {len(differing) + len(equal)}, equal in function {len(equal)}\n")
        stream.write(f"changed {len(differing)}, added {len(added)}, gone {len(dropped)}, "
                     f"missing from the mapped netlist {len(missing)}\n")
        stream.write(f"endpoints to patch {len(endpoints)}, gates to copy {len(gates)}\n")
        for element in differing:
            stream.write(f"changed {element}\n")
        for element in added:
            stream.write(f"added {element}\n")
        for element in dropped + missing:
            stream.write(f"gone {element}\n")
        for cell, count in sorted(counts.items()):
            stream.write(f"cell {cell} {count}\n")
    print("".join(line for line in open(arguments.report)
                  if not line.startswith(("changed ", "added ", "gone ", "cell "))).strip())
    if dropped or missing:
        print("registers gone from the new netlist: the patch script handles additions and changes only",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
