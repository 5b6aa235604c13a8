#!/usr/bin/env python3
"""Writes the fan-in cones of the changed and new registers, as the changed
RTL's synthesis gives them, as edits for the released layout's database, and
counts the cells that the edits add and the released cells that they leave
dead."""

import argparse
import math
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK", "clk"}


# LEF
def read_lef(paths):
    """Pin directions and bus widths of every cell, and which cells are blocks."""
    pins = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, blocks


# NETLIST
TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-F]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+\]|[().,;{}:\[\]]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    """A Verilog name as the database and reports print it, without the escape."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, lef_pins, blocks):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}                      # name -> (master, {pin: net})
        self.driver = {}                     # net -> (cell, pin)
        self.loads = defaultdict(list)       # net -> [(cell, pin)]
        self.lef_pins = lef_pins
        self.blocks = blocks
        self.parse(path)

    def parse(self, path):
        with open(path) as source:
            stream = list(tokens(source.read()))
        position = 0
        widths = {}
        while position < len(stream):
            word = stream[position]
            if word == "module":
                while stream[position] != ";":
                    position += 1
            elif word in ("input", "output", "wire"):
                position += 1
                width = None
                if stream[position] == "[":
                    high = int(stream[position + 1])
                    low = int(stream[position + 3])
                    width = (high, low)
                    position += 5
                while stream[position] != ";":
                    if stream[position] != ",":
                        name = plain(stream[position])
                        bits = [name] if width is None else \
                            [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if word == "input":
                            self.inputs.update(bits)
                        elif word == "output":
                            self.outputs.update(bits)
                        if width:
                            widths[name] = width
                    position += 1
            elif word == "endmodule":
                break
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            elif word in self.lef_pins:
                master = word
                name = plain(stream[position + 1])
                position += 3
                connections = {}
                while stream[position] != ")" or stream[position + 1] != ";":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        position += 3
                        nets = []
                        if stream[position] == "{":
                            position += 1
                            while stream[position] != "}":
                                if stream[position] != ",":
                                    nets.append(plain(stream[position]))
                                position += 1
                            position += 1
                        elif stream[position] != ")":
                            nets.append(plain(stream[position]))
                            position += 1
                        position += 1
                        if len(nets) == 1 and pin in self.lef_pins[master]:
                            connections[pin] = nets[0]
                        else:
                            bits = sorted((int(re.search(r"\[(\d+)\]$", each).group(1)), each)
                                          for each in self.lef_pins[master] if each.startswith(pin + "["))
                            if len(bits) != len(nets):
                                raise SystemExit(f"{path}: {name}.{pin} has {len(nets)} nets for {len(bits)} bits")
                            for (_, bit), net in zip(reversed(bits), nets):
                                connections[bit] = net
                    else:
                        position += 1
                position += 1
                self.add_cell(name, master, connections)
            elif re.match(r"^[A-Za-z_]", word) and position + 2 < len(stream) and stream[position + 2] == "(":
                raise SystemExit(f"{path}: cell {word} has no LEF")
            position += 1

    def add_cell(self, name, master, connections):
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            direction = self.lef_pins[master].get(pin)
            if direction is None:
                raise SystemExit(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def sequential(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks


def register_key(name):
    """A register's name without the suffix that synthesis gives its flop type."""
    return name.split("$", 1)[0].replace("\\", "")


def endpoints(netlist):
    """Every register, clock gate and macro input, and every output port."""
    found = {}
    for cell, (master, connections) in netlist.cells.items():
        if not netlist.sequential(cell):
            continue
        for pin, net in connections.items():
            if netlist.lef_pins[master][pin] != "OUTPUT" and pin not in CLOCK_PINS:
                found[(register_key(cell), pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def cone(netlist, nets):
    """Combinational cells behind the nets, down to registers and ports."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        cell, _ = netlist.driver[net]
        if netlist.sequential(cell) or cell in cells:
            continue
        cells.add(cell)
        master, connections = netlist.cells[cell]
        stack.extend(each for pin, each in connections.items() if netlist.lef_pins[master][pin] != "OUTPUT")
    return cells


# DEAD CELLS OF THE ROUTED NETLIST
def swept(netlist, cut):
    """Cells of the routed netlist left with no load once the cut pins lose their nets."""
    load_count = {net: len(loads) + (1 if net in netlist.outputs else 0) for net, loads in netlist.loads.items()}
    for cell, pin in cut:
        net = netlist.cells[cell][1][pin]
        load_count[net] -= 1
    removed = set()
    stack = [netlist.cells[cell][1][pin] for cell, pin in cut]
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        if cell in removed or netlist.sequential(cell):
            continue
        master, connections = netlist.cells[cell]
        outputs = [each for pin, each in connections.items() if netlist.lef_pins[master][pin] == "OUTPUT"]
        if any(load_count.get(each, 0) > 0 for each in outputs):
            continue
        removed.add(cell)
        for pin, each in connections.items():
            if netlist.lef_pins[master][pin] != "OUTPUT":
                load_count[each] -= 1
                stack.append(each)
    return removed


# TCL
def new_name(name, kind):
    """Cells and nets of the new cones get names of their own kind, since a
    netlist cannot give a cell and a net the same name."""
    return f"eco_{kind}" + (name if name.startswith("_") else "_" + name)


def quoted(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--changed", required=True, help="registers whose logic the change touches, one pattern a line")
    parser.add_argument("--edits", required=True, help="Tcl list of the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", required=True, help="sign-off list of the released cells that the edits remove")
    options = parser.parse_args()

    lef_pins, blocks = read_lef(options.lef)
    before = Netlist(options.before, lef_pins, blocks)
    after = Netlist(options.after, lef_pins, blocks)
    routed = Netlist(options.routed, lef_pins, blocks)

    # CHANGED ENDPOINTS
    # The registers that the change touches are listed by name; new ones are
    # found by comparing the two netlists. The proof of the edited layout
    # against the changed RTL shows that the list is complete.
    with open(options.changed) as listing:
        patterns = [line.split("#", 1)[0].strip() for line in listing]
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns if pattern]
    before_ends = endpoints(before)
    after_ends = endpoints(after)
    lost = sorted(set(before_ends) - set(after_ends))
    if lost:
        raise SystemExit("endpoints that the changed RTL no longer has: " + ", ".join(map(str, lost[:20])))
    unused = [pattern.pattern for pattern in patterns if not any(pattern.match(key) for key, _ in after_ends)]
    if unused:
        raise SystemExit("listed registers that match nothing: " + ", ".join(unused))
    changed = sorted(end for end in after_ends
                     if end not in before_ends or any(pattern.match(end[0]) for pattern in patterns))
    ports = [end for end in changed if end[0] == "port"]
    if ports:
        raise SystemExit("output ports whose logic changed, which the edits do not handle: " + str(ports))

    after_registers = {register_key(cell): cell for cell in after.cells if after.sequential(cell)}
    routed_registers = {register_key(cell): cell for cell in routed.cells if routed.sequential(cell)}
    new_registers = sorted(key for key in after_registers if key not in routed_registers)
    missing = sorted(key for key in {end[0] for end in after_ends if end[0] != "port"}
                     if key not in routed_registers and key not in new_registers)
    if missing:
        raise SystemExit("registers of the changed RTL that the layout lacks: " + ", ".join(missing))

    # NEW CONES
    cells = cone(after, [after_ends[end] for end in changed])
    nets = set()
    for cell in cells:
        nets.update(after.cells[cell][1].values())
    for key in new_registers:
        nets.update(after.cells[after_registers[key]][1].values())

    def reference(net):
        """Where a net of the new cones is found in the layout."""
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"constant {net} on a cone pin: the edits expect tie cells")
        if net in after.inputs:
            return f"port {quoted(net)}"
        driver = after.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of a new cone has no driver")
        cell, pin = driver
        if cell in cells:
            return f"new {quoted(new_name(net, 'net'))}"
        key = register_key(cell)
        if key in new_registers:
            return f"new {quoted(new_name(net, 'net'))}"
        if after.sequential(cell):
            return f"register {quoted(key)} {pin}"
        raise SystemExit(f"net {net} leaves the cones through {cell}")

    lines = ["# Generated by scripts/eco_cones.py: cones of the changed registers, from",
             f"# {options.after} against {options.before}, for the layout of {options.routed}."]

    # REGISTERS
    lines.append("set eco_registers {")
    for key in new_registers:
        cell = after_registers[key]
        master, connections = after.cells[cell]
        clock = connections.get("CLK")
        if clock in after.inputs:
            clock_reference = f"port {quoted(clock)}"
        elif clock in after.driver and after.sequential(after.driver[clock][0]):
            clock_reference = f"register {quoted(register_key(after.driver[clock][0]))} {after.driver[clock][1]}"
        else:
            raise SystemExit(f"new register {cell} has a clock that the edits do not handle")
        pins = " ".join(f"{pin} {quoted(reference(net))}" for pin, net in sorted(connections.items()) if pin != "CLK")
        lines.append(f"  {{{quoted(cell)} {master} {quoted(clock_reference)} {{{pins}}}}}")
    lines.append("}")

    # CELLS
    lines.append("set eco_cells {")
    for cell in sorted(cells):
        master, connections = after.cells[cell]
        pins = " ".join(f"{pin} {quoted(reference(net))}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{quoted(new_name(cell, 'cell'))} {master} {{{pins}}}}}")
    lines.append("}")

    # ENDPOINTS
    lines.append("set eco_endpoints {")
    for key, pin in changed:
        if key in new_registers:
            continue
        lines.append(f"  {{{quoted(key)} {pin} {quoted(reference(after_ends[(key, pin)]))}}}")
    lines.append("}")

    # COUNT IN THE RELEASED LAYOUT
    # The layout's names escape brackets, and the edits must remove exactly these cells.
    cut = [(routed_registers[key], pin) for key, pin in changed if key not in new_registers]
    dead = swept(routed, cut)
    dead_names = sorted(cell.replace("[", "\\[").replace("]", "\\]") for cell in dead)
    lines.append("set eco_dead {")
    lines.extend(f"  {quoted(name)}" for name in dead_names)
    lines.append("}")
    with open(options.edits, "w") as edits:
        edits.write("\n".join(lines) + "\n")
    with open(options.frozen, "w") as frozen:
        frozen.write("# Generated by scripts/eco_cones.py: released cells that the ECO removes, since\n"
                     "# they only fed the changed registers' old cones.\n[frozen]\nexcept = [\n")
        frozen.writelines(f'  "{name.replace(chr(92), chr(92) * 2)}",\n' for name in dead_names)
        frozen.write("]\n")
    # TARGETS
    # The ECO adds the synthesized cones and the new registers, and the
    # repeaters that the cones' distances need, which the released cones of
    # the same registers show. It reroutes the released nets that gain or lose
    # a pin, the new cones' nets and one net for each repeater. A quarter more
    # allows for repair and for the neighbours that the router moves.
    touched = set()
    for cell in dead:
        touched.update(routed.cells[cell][1].values())
    for cell, pin in cut:
        touched.add(routed.cells[cell][1][pin])
    for net in nets:
        driver = after.driver.get(net)
        if net in after.inputs or (driver and driver[0] not in cells and register_key(driver[0]) not in new_registers):
            touched.add(net)
    released_cone = cone(routed, [routed.cells[cell][1][pin] for cell, pin in cut])
    repeaters = [cell for cell in released_cone if re.match(r"^(BUF|HB)", routed.cells[cell][0])]
    added = len(cells) + len(new_registers) + len(repeaters)
    rerouted = len(touched) + len(nets) + len(repeaters)
    rows = [
        ("changed register and macro inputs", len([end for end in changed if end[0] not in new_registers])),
        ("new registers", len(new_registers)),
        ("cells of the new cones", len(cells)),
        ("nets of the new cones", len(nets)),
        ("cells of the changed registers' released cones", len(released_cone)),
        ("repeaters in those cones", len(repeaters)),
        ("released cells left dead", len(dead)),
        ("released nets that gain or lose a pin", len(touched)),
        ("target: cells added", math.ceil(1.25 * added)),
        ("target: cells removed", len(dead)),
        ("target: nets rerouted", math.ceil(1.25 * rerouted)),
    ]
    with open(options.report, "w") as report:
        for label, value in rows:
            report.write(f"{label:40s} {value}\n")
        report.write("\nchanged endpoints\n")
        for key, pin in changed:
            report.write(f"  {key} {pin}\n")
        report.write("\nreleased cells left dead\n")
        for cell in sorted(dead):
            report.write(f"  {cell} {routed.cells[cell][0]}\n")
    for label, value in rows:
        print(f"{label:40s} {value}")


if __name__ == "__main__":
    sys.exit(main())
