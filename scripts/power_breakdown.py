#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPEATER = re.compile(r"^(rebuffer|max_length|load_slew|far_repeater|input|output|port_buffer|scan_out_cell)")
SPINE = re.compile(r"^(bcast_|cfg_)")
COPY = re.compile(r"^copy")
SYNTHESIS = re.compile(r"^(_\d+_|remap\d+)$")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001


class Unreadable(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path


# INPUT TABLES
def read_power(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Unreadable(f"{path}: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(field) * 1000 for field in fields[2:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: a power figure is not a number") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Unreadable(f"{path}:{number}: the total is not the sum of its parts")
            if fields[0] in rows:
                raise Unreadable(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, total)
    if not rows:
        raise Unreadable(f"{path} lists no instance")
    return rows


class Cell:
    def __init__(self):
        self.pins = {}
        self.buffer = False
        self.inverter = False

    def direction(self, pin):
        return self.pins.get(pin, self.pins.get(re.sub(r"\[\d+\]$", "", pin), (None,)))[0]

    def register(self):
        return any(flags[2] for flags in self.pins.values())

    def clock_gate(self):
        return not self.register() and any(flags[1] for flags in self.pins.values()) and not self.buffer


def read_cells(path):
    cells = defaultdict(Cell)
    with open(need(path)) as handle:
        if handle.readline().split() != ["cell", "pin", "direction", "clock", "register_clock", "buffer", "inverter"]:
            raise Unreadable(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or any(flag not in ("0", "1") for flag in fields[3:]):
                raise Unreadable(f"{path}:{number}: cannot read the line")
            cell = cells[fields[0]]
            pin = re.sub(r"\[\d+\]$", "", fields[1])
            cell.pins[pin] = (fields[2], fields[3] == "1", fields[4] == "1")
            cell.buffer = fields[5] == "1"
            cell.inverter = fields[6] == "1"
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;:\[\]]|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.path = path
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(need(path)).read(), flags=re.S)
        statements = text.split(";")
        if not statements[0].lstrip().startswith("module"):
            raise Unreadable(f"{path} does not begin with a module")
        for statement in statements[1:]:
            tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
            if not tokens or tokens[0] in ("wire", "endmodule"):
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare(tokens)
            elif tokens[0] in ("assign", "module"):
                raise Unreadable(f"{path}: {tokens[0]} statements are not expected in a flat layout netlist")
            else:
                self.instance(tokens)
        if not self.instances:
            raise Unreadable(f"{path} has no instances")

    def declare(self, tokens):
        if len(tokens) == 2:
            self.ports[tokens[1]] = tokens[0]
            return
        if len(tokens) == 7 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            low, high = sorted((int(tokens[2]), int(tokens[4])))
            for bit in range(low, high + 1):
                self.ports[f"{tokens[6]}[{bit}]"] = tokens[0]
            return
        raise Unreadable(f"{self.path}: cannot read the declaration {' '.join(tokens)}")

    def instance(self, tokens):
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Unreadable(f"{self.path}: cannot read the statement {' '.join(tokens[:8])}")
        cell, name = tokens[0], tokens[1]
        if name in self.instances:
            raise Unreadable(f"{self.path}: instance {name} is declared twice")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Unreadable(f"{self.path}: cannot read the pins of {name}")
            pin = tokens[position + 1]
            end = tokens.index(")", position + 3)
            nets = [token for token in tokens[position + 3:end] if token not in "{},"]
            pins[pin] = nets
            position = end + 1
        self.instances[name] = (cell, pins)

    def connect(self, cells):
        for name, (cell, pins) in self.instances.items():
            view = cells.get(cell)
            if view is None:
                raise Unreadable(f"{self.path}: no cell view of {cell} ({name})")
            for pin, nets in pins.items():
                direction = view.direction(pin)
                if direction is None:
                    raise Unreadable(f"{self.path}: {cell} has no pin {pin} ({name})")
                for bit, net in enumerate(reversed(nets)):
                    if "'" in net:
                        continue
                    point = (name, pin, bit)
                    if direction == "output":
                        if net in self.driver:
                            raise Unreadable(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = point
                    else:
                        self.loads[net].append(point)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port, 0)
            else:
                self.loads[port].append((None, port, 0))

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() for net in nets if net in self.driver and self.driver[net][0] == name]

    def input_nets(self, name, pin=None):
        cell, pins = self.instances[name]
        return [net for each, nets in pins.items() if pin in (None, each) for net in nets
                if "'" not in net and not (net in self.driver and self.driver[net][0] == name)]


# CLASSIFICATION
def unit_of(name):
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


class Level:
    def __init__(self, folder, runs, limits):
        self.folder = folder
        report = json.load(open(need(folder / "report.json")))
        try:
            self.name = report["name"]
            self.top = report["top"]
            figures = report["figures"]
            self.power_mw = float(figures["power_mw"])
            self.macro_mw = float(figures["macro_power_mw"])
            total_text = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        except (KeyError, StopIteration, TypeError, ValueError):
            raise Unreadable(f"{folder / 'report.json'} has no power figures") from None
        found = re.search(r"\+test=(\S+)", total_text)
        if not found:
            raise Unreadable(f"{folder / 'report.json'}: the power check names no workload")
        self.signoff_workload = found.group(1)
        self.runs = runs / self.name
        limits_file = need(limits / f"{self.top}.limits.toml")
        with open(limits_file, "rb") as handle:
            try:
                self.estimates = tomllib.load(handle)["power"]["macro_mw"]
            except (KeyError, tomllib.TOMLDecodeError):
                raise Unreadable(f"{limits_file} has no [power] macro_mw") from None

        self.cells = read_cells(self.runs / self.signoff_workload / "cells.tsv")
        self.netlist = Netlist(folder / "layout" / "final.v")
        self.netlist.connect(self.cells)
        self.classify()

    def is_standard(self, cell):
        return "_ASAP7_75t_" in cell

    def classify(self):
        netlist, cells = self.netlist, self.cells
        self.kind = {}
        self.memo = {}

        # Clock network, traced back from every clock pin
        self.clock_cells = set()
        for name, (cell, pins) in netlist.instances.items():
            view = cells[cell]
            for pin in pins:
                if view.pins.get(pin, (None, False))[1]:
                    for net in netlist.input_nets(name, pin):
                        self.trace_clock(net)
        for name, (cell, _) in netlist.instances.items():
            view = cells[cell]
            if PHYSICAL.match(cell):
                self.kind[name] = ("physical",)
            elif cell.startswith("fakeram"):
                self.kind[name] = ("ram", cell)
            elif not self.is_standard(cell):
                self.kind[name] = ("partition", cell)
            elif view.clock_gate():
                self.kind[name] = ("clock", "clock gates")
            elif name in self.clock_cells:
                self.kind[name] = ("clock", "tree buffers and inverters")
            elif name.startswith("spare_"):
                self.kind[name] = ("spare", "flip-flops" if view.register() else "other cells")
            elif view.register():
                self.kind[name] = ("register", unit_of(name) or "other")
            elif name.startswith(("hold", "quiet_hold", "port_hold", "scan_enable_hold")):
                self.kind[name] = ("hold", self.hold_target(name))
            elif REPEATER.match(name):
                self.kind[name] = ("repeater", self.repeater_role(name))
            elif unit_of(name):
                self.kind[name] = ("logic", (unit_of(name),))
            elif SYNTHESIS.match(name):
                self.kind[name] = ("logic", tuple(sorted(self.units_fed(name))) or ("other",))
            else:
                self.kind[name] = ("unclassified", re.sub(r"\d+", "N", name))

    def trace_clock(self, net):
        while net in self.netlist.driver:
            name = self.netlist.driver[net][0]
            if name is None or name in self.clock_cells:
                return
            cell = self.cells[self.netlist.instances[name][0]]
            if not (cell.buffer or cell.inverter or cell.clock_gate()):
                return
            self.clock_cells.add(name)
            sources = self.netlist.input_nets(name, "CLK" if cell.clock_gate() else None)
            if len(sources) != 1:
                return
            net = sources[0]

    def buffer_sinks(self, name):
        sinks, stack, seen = [], list(self.netlist.output_nets(name)), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin, bit in self.netlist.loads[net]:
                if load is not None and self.cells[self.netlist.instances[load][0]].buffer:
                    stack.extend(self.netlist.output_nets(load))
                else:
                    sinks.append((load, pin))
        return sinks

    def root(self, name):
        while True:
            sources = self.netlist.input_nets(name)
            if len(sources) != 1 or sources[0] not in self.netlist.driver:
                return (name, None)
            driver, pin, _ = self.netlist.driver[sources[0]]
            if driver is None:
                return (None, pin)
            if not self.cells[self.netlist.instances[driver][0]].buffer:
                return (driver, pin)
            name = driver

    def sink_kind(self, load, pin):
        if load is None:
            return "output ports (copy)" if COPY.match(pin) else "output ports (other)"
        cell = self.netlist.instances[load][0]
        view = self.cells[cell]
        if cell.startswith("fakeram"):
            return f"RAM {pin}"
        if not self.is_standard(cell):
            return f"{cell} {pin} pins"
        if view.register():
            if pin == "SI":
                return "register SI (scan)"
            if pin == "SE":
                return "register SE (scan)"
            return f"register {pin}, {unit_of(load) or 'other'}"
        if view.clock_gate():
            return "clock gate enables"
        return "logic"

    def hold_target(self, name):
        sinks = self.buffer_sinks(name)
        kinds = {self.sink_kind(load, pin) for load, pin in sinks}
        if "logic" in kinds:
            units = ", ".join(sorted(set().union(*(self.units_fed(load) for load, pin in sinks
                                                   if self.sink_kind(load, pin) == "logic")))) or "other"
            kinds.discard("logic")
            if f"register D, {units}" in kinds:
                kinds.discard(f"register D, {units}")
                kinds.add(f"register D and logic, {units}")
            else:
                kinds.add(f"logic of {units}")
        if not kinds:
            return "no load"
        kind = " and ".join(sorted(kinds))
        driver, pin = self.root(name)
        if driver is None:
            kind += f", from {pin.split('_')[0]}_* ports"
        return kind

    def repeater_role(self, name):
        touched = [pin for load, pin in self.buffer_sinks(name)
                   if load is None or not self.is_standard(self.netlist.instances[load][0])]
        driver, pin = self.root(name)
        if driver is None or not self.is_standard(self.netlist.instances[driver][0]):
            touched.append(pin)
        if any(SPINE.match(pin) for pin in touched):
            return "on bcast_* and cfg_* nets"
        if any(COPY.match(pin) for pin in touched):
            return "on copy port nets"
        return "elsewhere"

    def units_fed(self, name):
        memo = self.memo
        stack = [(name, False)]
        visiting = set()
        while stack:
            current, done = stack.pop()
            if done:
                found = set()
                for net in self.netlist.output_nets(current):
                    for load, pin, _ in self.netlist.loads[net]:
                        found |= self.endpoint_units(load) if self.endpoint(load) else memo.get(load, set())
                memo[current] = found
                visiting.discard(current)
                continue
            if current in memo or current in visiting:
                continue
            visiting.add(current)
            stack.append((current, True))
            for net in self.netlist.output_nets(current):
                for load, pin, _ in self.netlist.loads[net]:
                    if not self.endpoint(load) and load not in memo:
                        stack.append((load, False))
        return memo[name]

    def endpoint(self, load):
        if load is None:
            return True
        cell = self.netlist.instances[load][0]
        view = self.cells[cell]
        return not self.is_standard(cell) or view.register() or view.clock_gate()

    def endpoint_units(self, load):
        if load is None:
            return {"other: output ports"}
        cell = self.netlist.instances[load][0]
        if not self.is_standard(cell) and not cell.startswith("fakeram"):
            return {f"other: {cell} pins"}
        if load.startswith("spare_") or unit_of(load) is None:
            return {"other"}
        return {unit_of(load)}


# BREAKDOWN
GROUPS = [
    ("clock", "Clock network"),
    ("register", "Registers (data part) by unit"),
    ("logic", "Logic by unit"),
    ("repeater", "Repeaters and port buffers"),
    ("hold", "Hold buffers"),
    ("spare", "Spare cells"),
    ("physical", "Fill, decap and tap cells"),
    ("unclassified", "Unclassified"),
]


class Breakdown:
    def __init__(self, level, workload, partitions):
        self.level = level
        self.workload = workload
        self.rows = defaultdict(lambda: [0.0, 0.0])
        self.ram_rows = defaultdict(lambda: [0, 0.0])
        self.partition_rows = {}
        signed = workload == level.signoff_workload
        folder = level.runs / workload
        power = read_power(level.folder / "power" / "instances.tsv" if signed else folder / "power.tsv")
        clock = read_power(folder / "clock.tsv")
        missing = set(level.netlist.instances) - set(power)
        if missing:
            raise Unreadable(f"{len(missing)} instances of the netlist have no power, for example {sorted(missing)[0]}")

        for name, (cell, _, total) in power.items():
            kind = level.kind.get(name)
            if kind is None:
                kind = ("physical",) if PHYSICAL.match(cell) else ("unclassified", cell)
            group = kind[0]
            if group == "ram":
                self.ram_rows[cell][0] += 1
                self.ram_rows[cell][1] += total
            elif group == "partition":
                if total != 0.0:
                    raise Unreadable(f"{name} ({cell}) has {total} mW of its own at this level")
                if cell not in partitions:
                    raise Unreadable(f"{name} is a {cell}, and no sign-off folder of {cell} was given")
                self.partition_rows.setdefault(cell, [0, partitions[cell]])[0] += 1
            elif group == "register":
                # The clock-only run gives the part of a flop's internal power
                # that its clock pin draws. The rest stays with its unit.
                if name not in clock or clock[name][0] != cell:
                    raise Unreadable(f"the clock-pin run has no row for {name} ({cell})")
                pin = clock[name][1]
                if pin < 0 or pin > total + 1e-9:
                    raise Unreadable(f"{name}: the clock pin takes {pin} of {total} mW")
                self.add("clock", "register clock pins", 1, pin)
                self.add("register", kind[1], 1, total - pin)
            elif group == "logic":
                # A cell that feeds several units is shared equally among them.
                share = 1 / len(kind[1])
                for unit in kind[1]:
                    self.add("logic", unit, share, total * share)
            elif group == "physical":
                self.add("physical", "all", 1, total)
            else:
                self.add(group, kind[1], 1, total)

        self.cells_mw = sum(power for _, power in self.rows.values())
        self.ram_mw = sum(power for _, power in self.ram_rows.values())
        self.estimate_mw = 0.0
        for cell, (count, _) in self.ram_rows.items():
            if cell not in level.estimates:
                raise Unreadable(f"the limits of {level.top} give no [power] macro_mw for {cell}")
            self.estimate_mw += count * float(level.estimates[cell])
        self.partition_mw = sum(count * power for count, power in self.partition_rows.values())
        self.total_mw = self.cells_mw + self.ram_mw + self.estimate_mw + self.partition_mw

        bcast = [name for name, kind in level.kind.items() if kind[0] == "hold" and "bcast_" in kind[1]]
        self.bcast_holds = (len(bcast), sum(power[name][2] for name in bcast))

        if signed:
            self.reconcile()

    def add(self, group, item, count, power):
        row = self.rows[(group, item)]
        row[0] += count
        row[1] += power

    def reconcile(self):
        level = self.level
        checks = [
            ("standard cells", self.cells_mw, level.power_mw - level.macro_mw),
            ("macros", self.ram_mw + self.estimate_mw + self.partition_mw, level.macro_mw),
            ("level", self.total_mw, level.power_mw),
        ]
        for label, ours, theirs in checks:
            if abs(ours - theirs) > TOLERANCE_MW:
                raise Unreadable(f"{level.name}: {label} {ours:.4f} mW against sign-off's {theirs:.4f} mW")


# REPORT
def table(breakdowns):
    workloads = [breakdown.workload for breakdown in breakdowns]
    header = ["category", "item", "cells"] + [f"{name} mW" for name in workloads]
    lines = []
    items = set()
    for breakdown in breakdowns:
        items |= set(breakdown.rows)

    def row(category, item, count, values):
        lines.append([category, item, f"{count:.0f}"] + [f"{value:.3f}" for value in values])

    for group, title in GROUPS:
        members = sorted(item for key, item in items if key == group)
        if not members:
            if group == "unclassified":
                row(title, "all", 0, [0.0 for _ in breakdowns])
            continue
        count = sum(breakdowns[0].rows[(group, item)][0] for item in members)
        row(title, "all", count, [sum(b.rows[(group, item)][1] for item in members) for b in breakdowns])
        if members != ["all"]:
            for item in sorted(members, key=lambda item: -breakdowns[0].rows[(group, item)][1]):
                row(title, item, breakdowns[0].rows[(group, item)][0], [b.rows[(group, item)][1] for b in breakdowns])
    cells = sum(count for (group, _), (count, _) in breakdowns[0].rows.items() if group != "physical")
    row("Standard cells", "total", cells, [b.cells_mw for b in breakdowns])
    for cell in sorted(breakdowns[0].ram_rows):
        row("RAMs", f"{cell}, Liberty", breakdowns[0].ram_rows[cell][0], [b.ram_rows[cell][1] for b in breakdowns])
    rams = sum(count for count, _ in breakdowns[0].ram_rows.values())
    row("RAMs", "specification estimate", rams, [b.estimate_mw for b in breakdowns])
    for cell in sorted(breakdowns[0].partition_rows):
        count = breakdowns[0].partition_rows[cell][0]
        row("Partitions", f"{count} x {cell}", count, [b.partition_rows[cell][0] * b.partition_rows[cell][1] for b in breakdowns])
    row("Level", "total", cells + rams + sum(c for c, _ in breakdowns[0].partition_rows.values()),
        [b.total_mw for b in breakdowns])

    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(text.rjust(width) if column >= 2 else text.ljust(width)
                             for column, (text, width) in enumerate(zip(line, widths))).rstrip())
    out.append(rule)
    return "\n".join(out)


def largest(breakdown, count):
    items = [(power, group, item) for (group, item), (_, power) in breakdown.rows.items()]
    titles = dict(GROUPS)
    return [f"{power:7.3f} mW  {titles[group]}: {item}" for power, group, item in sorted(items, reverse=True)[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="+", type=Path, help="a level's sign-off output folder, partitions first")
    parser.add_argument("--runs", type=Path, required=True, help="folder of the timing-tool runs, by level and workload")
    parser.add_argument("--workload", action="append", default=[], help="a further workload run in --runs")
    parser.add_argument("--limits", type=Path, default=PROJECT / "signoff", help="folder of the NAME.limits.toml files")
    parser.add_argument("--top-items", type=int, default=5)
    args = parser.parse_args()

    try:
        partitions = {}
        for folder in args.signoff:
            level = Level(folder, args.runs, args.limits)
            breakdowns = [Breakdown(level, level.signoff_workload, {cell: mw[0] for cell, mw in partitions.items()})]
            for workload in args.workload:
                breakdowns.append(Breakdown(level, workload, {cell: mw[len(breakdowns)] for cell, mw in partitions.items()}))
            partitions[level.top] = [breakdown.total_mw for breakdown in breakdowns]

            print(f"{level.name}")
            print()
            print(table(breakdowns))
            print()
            for breakdown in breakdowns:
                print(f"{level.name}, {breakdown.workload}: hold buffers on bcast_* nets {breakdown.bcast_holds[0]} "
                      f"cells, {breakdown.bcast_holds[1]:.3f} mW")
                for line in largest(breakdown, args.top_items):
                    print(f"  {line}")
            print()
    except (Unreadable, OSError, json.JSONDecodeError) as problem:
        print(f"FAIL: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
