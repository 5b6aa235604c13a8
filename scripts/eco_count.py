#!/usr/bin/env python3
"""Resolve a metal-only ECO plan against a level's released layout.

The plan (flow/LEVEL/eco_plan.py) names the functions that the change needs
from the released logic, the spare cells that build the new logic and the
register whose read path takes the new term. Released nets are found by
function: every net of the routed netlist is simulated on random and directed
register states, and a net whose values equal the wanted function is taken,
the one nearest to the spare group that uses it. The new logic and the splice
are then checked against the changed RTL's synthesis on the same states.

Writes the connections for the routing stage (Tcl) and the count of cells and
nets, which sets the rerouted-net goal before any edit is made.
"""

import argparse
import collections
import csv
import gzip
import importlib.util
import math
import random
import re
import sys

VECTORS = 8192


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            start = found.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                depth += char == "{"
                depth -= char == "}"
                index += 1
            body = text[start:index]
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_name] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


COMPILED = {}


def python_function(text):
    if text not in COMPILED:
        code = text.replace("!", "~").replace("*", "&").replace("+", "|")
        code = re.sub(r"\b(\w+)\b", lambda found: found.group(1) if found.group(1) in ("0", "1") else f"v['{found.group(1)}']", code)
        COMPILED[text] = compile(code, text, "eval")
    return COMPILED[text]


# NETLIST
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    assigns = []
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((clean(left), clean(right)))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        master, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", connections):
            net = clean(net)
            if net:
                pins[pin] = net
        instances[clean(name)] = (master, pins)
    return ports, instances, assigns


class Design:
    """Bit-parallel simulation of one flat netlist. Register states and macro
    outputs are variables, shared by name with another netlist."""

    def __init__(self, path, cells, states):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.states = states
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = dict(assigns)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("", None))[0] if cell else "output"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}
        self.forced = {}

    def register(self, prefix):
        matches = [name for name, (master, _) in self.instances.items()
                   if name.startswith(prefix + "$") and self.cells.get(master, {}).get("sequential")]
        if len(matches) != 1:
            raise SystemExit(f"eco_count: register {prefix} matches {len(matches)} instances")
        return matches[0]

    def state(self, key):
        return self.states.value(key)

    def net(self, net):
        if net in self.forced:
            return self.forced[net]
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = self.states.mask
        elif net in self.alias:
            value = self.net(self.alias[net])
        elif net in self.driver:
            value = self.output(*self.driver[net])
        elif self.ports.get(net) == "input":
            value = self.state(("port", net))
        else:
            value = 0
        self.values[net] = value
        return value

    def output(self, name, pin):
        master, pins = self.instances[name]
        cell = self.cells.get(master)
        function = cell["pins"].get(pin, ("", None))[1] if cell else None
        if function is None and not (cell and cell["sequential"]):
            return self.state(("macro", name.split("$")[0], pin))
        if cell["sequential"]:
            if function is None or "IQ" not in function:
                return self.state(("macro", name.split("$")[0], pin))
            stored = self.state(("register", name.split("$")[0]))
            inner = {"IQN": stored ^ self.states.mask, "IQ": stored, "IQNN": stored}
            return eval(python_function(function), {}, {"v": inner}) & self.states.mask
        values = {input_pin: self.net(net) for input_pin, net in pins.items()
                  if cell["pins"].get(input_pin, ("", None))[0] == "input"}
        if any(value is None for value in values.values()):
            raise SystemExit(f"eco_count: combinational loop at {name}")
        for input_pin, (direction, _) in cell["pins"].items():
            if direction == "input" and input_pin not in values:
                values[input_pin] = 0
        return eval(python_function(function), {}, {"v": values}) & self.states.mask

    def next_state(self, register):
        return self.net(self.instances[register][1]["D"])

    def reset(self):
        self.values = {}


class States:
    """Random register and port values, with directed states mixed in."""

    def __init__(self, contexts, seed):
        self.random = random.Random(seed)
        self.mask = (1 << VECTORS) - 1
        self.contexts = contexts
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            bits = self.random.getrandbits(VECTORS)
            share = VECTORS // (len(self.contexts) + 1)
            name = key[1]
            for index, context in enumerate(self.contexts):
                wanted = None
                for prefix, setting in context.items():
                    bus = re.match(rf"{re.escape(prefix)}\[(\d+)\]$", name)
                    if name == prefix:
                        wanted = setting & 1
                    elif bus:
                        wanted = (setting >> int(bus.group(1))) & 1
                if wanted is None:
                    continue
                low = (index + 1) * share
                field = ((1 << share) - 1) << low
                bits = (bits & ~field) | (field if wanted else 0)
            self.cache[key] = bits & self.mask
        return self.cache[key]


# LAYOUT
def read_def(path):
    locations = {}
    nets = {}
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END"):
                section = None
            elif section == "components" and text.startswith("-"):
                found = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found:
                    name, master, x, y = found.groups()
                    locations[name.replace("\\", "")] = (int(x) / 1000, int(y) / 1000, name, master)
            elif section == "nets" and text.startswith("-"):
                name = text.split()[1]
                nets[name.replace("\\", "")] = name
    return locations, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="released routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="released final DEF")
    parser.add_argument("--reference", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--chains", help="released scan chain list")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--count", required=True)
    parser.add_argument("--chains-out")
    parser.add_argument("--spares-out", help="list of the spare cells used")
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("plan", args.plan)
    plan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(plan)

    cells = read_liberty(args.liberty)
    states = States(plan.CONTEXTS, 1)
    released = Design(args.netlist, cells, states)
    reference = Design(args.reference, cells, states)
    locations, def_nets = read_def(args.def_file)
    report = []

    def where(instance):
        return locations[instance][:2]

    def reg(prefix):
        return states.value(("register", prefix))

    def equals(prefix, width, value):
        result = states.mask
        for bit in range(width):
            bit_value = reg(f"{prefix}[{bit}]")
            result &= bit_value if (value >> bit) & 1 else inverse(bit_value)
        return result

    def port(name):
        return states.value(("port", name))

    def inverse(value):
        return value ^ states.mask

    scope = {"reg": reg, "port": port, "inverse": inverse, "equals": equals}

    # SPARE GROUPS
    groups = collections.defaultdict(dict)
    for name, (x, y, _, master) in locations.items():
        found = re.match(r"spare_(\d+)_(\w+)$", name)
        if found and not found.group(2).startswith("tie"):
            groups[int(found.group(1))][found.group(2)] = (master, x, y)
    taken = set()

    # CLUSTERS
    # Each cluster of new cells takes the nearest group that still holds the
    # cells that it needs, seen from the registers that it sits beside.
    placement = {}
    for cluster in plan.CLUSTERS:
        anchor = [where(released.register(name)) for name in cluster["near"]]
        anchor = (sum(point[0] for point in anchor) / len(anchor), sum(point[1] for point in anchor) / len(anchor))
        kinds = collections.Counter(kind for _, kind, _ in cluster["cells"])
        best = None
        for group, members in sorted(groups.items()):
            free = collections.Counter(re.sub(r"_\d+$", "", cell) for cell in members if (group, cell) not in taken)
            if any(free[kind] < count for kind, count in kinds.items()):
                continue
            spot = min(((x, y) for master, x, y in members.values()), key=lambda point: distance(point, anchor))
            if best is None or distance(spot, anchor) < best[0]:
                best = (distance(spot, anchor), group)
        if best is None:
            raise SystemExit(f"eco_count: no spare group holds the cells of cluster {cluster['name']}")
        group = best[1]
        used = collections.Counter()
        for role, kind, pins in cluster["cells"]:
            used[kind] += 1
            cell = f"{kind}_{used[kind]}"
            while (group, cell) in taken:
                used[kind] += 1
                cell = f"{kind}_{used[kind]}"
            taken.add((group, cell))
            placement[role] = (group, cell, pins)
        report.append(f"cluster {cluster['name']}: spare group {group}, {best[0]:.1f} um from its registers' centre"
                      f" ({anchor[0]:.1f}, {anchor[1]:.1f})")

    def cell_place(role):
        group, cell, _ = placement[role]
        master, x, y = groups[group][cell]
        return (x, y)

    # RELEASED NETS BY FUNCTION
    # Every net's values, once.
    for net in list(released.driver) + [name for name, direction in released.ports.items() if direction == "input"]:
        released.net(net)
    by_value = collections.defaultdict(list)
    for net, value in released.values.items():
        if value is not None:
            by_value[value].append(net)

    roles = {}
    for role, expression in plan.ROLES.items():
        wanted = eval(expression, scope) & states.mask
        candidates = by_value.get(wanted, [])
        if not candidates:
            raise SystemExit(f"eco_count: no released net computes {role} = {expression}")
        users = [cell_place(cell_role) for cell_role, (_, _, pins) in placement.items() if role in pins.values()]

        def reach(net):
            points = [where(inst) for inst, _ in released.loads.get(net, []) if inst in locations]
            if net in released.driver and released.driver[net][0] in locations:
                points.append(where(released.driver[net][0]))
            if not points:
                return math.inf
            return max(min(distance(point, user) for point in points) for user in users)

        net = min(candidates, key=lambda name: (reach(name), name))
        roles[role] = net
        driver = released.driver.get(net, ("port", net))
        report.append(f"role {role} = {expression}: net {net}, driven by {driver[0]}/{driver[1]},"
                      f" {len(released.loads.get(net, []))} loads, {reach(net):.1f} um to its spare cells"
                      f" ({len(candidates)} nets compute it)")

    # NEW LOGIC
    # Spare cells are evaluated with the released nets that they take.
    new_nets = {}

    def planned(net_role):
        if net_role in roles:
            return released.net(roles[net_role])
        if net_role == "high":
            return states.mask
        if net_role == "low":
            return 0
        if net_role in new_nets:
            return new_nets[net_role]
        for role, (group, cell, pins) in placement.items():
            master = groups[group][cell][0]
            outputs = [pin for pin, name in pins.items() if name == net_role
                       and cells[master]["pins"][pin][0] == "output"]
            if outputs:
                if cells[master]["sequential"]:
                    value = reg(plan.NEW_REGISTER)
                    inner = {"IQN": value ^ states.mask}
                    result = eval(python_function(cells[master]["pins"][outputs[0]][1]), {}, {"v": inner})
                else:
                    values = {pin: planned(name) for pin, name in pins.items()
                              if cells[master]["pins"][pin][0] == "input"}
                    result = eval(python_function(cells[master]["pins"][outputs[0]][1]), {}, {"v": values})
                new_nets[net_role] = result & states.mask
                return new_nets[net_role]
        raise SystemExit(f"eco_count: nothing drives {net_role}")

    # The new register's next state against the changed RTL's.
    failures = []
    if getattr(plan, "NEW_REGISTER", None):
        group, cell, pins = placement["register"]
        wanted = reference.next_state(reference.register(plan.NEW_REGISTER))
        got = planned(pins["D"])
        if wanted != got:
            failures.append(f"next state of {plan.NEW_REGISTER} differs in {bin(wanted ^ got).count('1')} states")
        else:
            report.append(f"next state of {plan.NEW_REGISTER}: equal to the changed RTL's in {VECTORS} states")

    # SPLICE
    # The new read term joins one net of the read register's fan-in cone: the
    # net's only load takes the new gate's output, and the gate takes the net.
    # Candidates are tried nearest to that gate first, and the first whose read
    # register then has the changed RTL's next state is taken.
    splice = plan.SPLICE
    target = released.register(splice["register"])
    wanted = reference.next_state(reference.register(splice["register"]))
    cone = []
    frontier = [released.instances[target][1]["D"]]
    for depth in range(splice["depth"]):
        following = []
        for net in frontier:
            if net in cone or net not in released.driver:
                continue
            cone.append(net)
            inst = released.driver[net][0]
            master, pins = released.instances[inst]
            if cells.get(master, {}).get("sequential", True):
                continue
            following += [name for pin, name in pins.items() if cells[master]["pins"].get(pin, ("", None))[0] == "input"]
        frontier = following
    spot = cell_place(splice["cell"])
    cone.sort(key=lambda net: distance(where(released.driver[net][0]), spot))
    chosen = None
    tried = 0
    for net in cone:
        if len(released.loads[net]) != 1:
            continue
        tried += 1
        roles[splice["old"]] = net
        new_nets.clear()
        released.reset()
        value = planned(splice["new"])
        released.reset()
        released.forced = {net: value}
        got = released.next_state(target)
        released.forced = {}
        released.reset()
        if got == wanted:
            chosen = net
            break
        del roles[splice["old"]]
    if chosen is None:
        failures.append(f"none of {tried} nets of {splice['register']}'s cone takes the new term")
    else:
        load = released.loads[chosen][0]
        report.append(f"splice: {splice['register']} takes the new term at net {chosen}"
                      f" (driven by {released.driver[chosen][0]}, its only load {load[0]}/{load[1]}),"
                      f" {distance(where(released.driver[chosen][0]), spot):.1f} um from the new gate;"
                      f" next state equal to the changed RTL's in {VECTORS} states ({tried} nets tried)")

    if failures:
        for failure in failures:
            print(f"eco_count: {failure}", file=sys.stderr)
        raise SystemExit(1)

    # SCAN
    chain_rows = []
    scan = getattr(plan, "SCAN", None)
    if scan:
        group, cell, pins = placement["register"]
        flop = f"spare_{group}_{cell}"
        clock = None
        for name, (master, connections) in released.instances.items():
            if name == flop:
                clock = connections["CLK"]
        rows = list(csv.reader(open(args.chains)))
        header, rows = rows[0], rows[1:]
        lengths = collections.Counter(row[0] for row in rows)
        best = None
        for row in rows:
            instance = row[5].replace("\\", "")
            master, connections = released.instances[instance]
            if connections.get("CLK") != clock or lengths[row[0]] + 1 > scan["limit"]:
                continue
            source = connections["SI"]
            source_driver = released.driver.get(source, (instance, ""))[0]
            score = distance(where(instance), cell_place("register")) + distance(where(source_driver), cell_place("register"))
            if best is None or score < best[0]:
                best = (score, row, source)
        if best is None:
            raise SystemExit(f"eco_count: no chain flop on {clock} takes the spare flop")
        score, row, source = best
        roles["scan_source"] = source
        roles["scan_next"] = row[5].replace("\\", "")
        report.append(f"scan: {flop} goes into chain {row[0]} ahead of position {row[4]} ({roles['scan_next']}),"
                      f" its scan input from net {source}, {score:.1f} um of links; the chain grows to"
                      f" {lengths[row[0]] + 1} flops")
        # Every scan flop inverts, and each chain ends on a buffer or an
        # inverter that makes it non-inverting. One flop more flips that, so a
        # spare inverter goes in front of the chain's end cell.
        out_port = row[2]
        end_cell = released.driver.get(out_port, (None, None))[0]
        if end_cell is None:
            raise SystemExit(f"eco_count: nothing drives {out_port}")
        end_master, end_pins = released.instances[end_cell]
        if not re.match(r"(BUF|INV)", end_master):
            raise SystemExit(f"eco_count: {out_port} is driven by {end_master}, not an end buffer or inverter")
        best_inverter = None
        for group, members in sorted(groups.items()):
            for cell, (master, x, y) in sorted(members.items()):
                if cell.startswith("inv_") and (group, cell) not in taken:
                    reach_end = distance((x, y), where(end_cell))
                    if best_inverter is None or reach_end < best_inverter[0]:
                        best_inverter = (reach_end, group, cell)
        if best_inverter is None:
            raise SystemExit("eco_count: no spare inverter is left for the chain's end")
        reach_end, group, cell = best_inverter
        taken.add((group, cell))
        placement["scan_end"] = (group, cell, {"A": "scan_end_source", "Y": "scan_end"})
        roles["scan_end_source"] = end_pins["A"]
        roles["scan_end_cell"] = end_cell
        report.append(f"scan: {out_port} is driven by {end_cell} ({end_master}); spare_{group}_{cell} goes in front"
                      f" of it, {reach_end:.1f} um away, so that the chain stays non-inverting")
        inserted = [row[0], row[1], row[2], row[3], row[4], flop, "0"]
        for other in rows:
            if other[0] == row[0] and int(other[4]) >= int(inserted[4]):
                other[4] = str(int(other[4]) + 1)
        rows.append(inserted)
        rows.sort(key=lambda other: (int(other[0]), int(other[4])))
        for other in rows:
            other[6] = str(int(other[4]) % 2)
        chain_rows = [header] + rows

    # CONNECTIONS
    def odb_net(name):
        return def_nets.get(name, name)

    def odb_inst(name):
        return locations[name][2] if name in locations else name

    connections = []
    # Spare inputs start on the group's tie cells, flops and NOR, OAI and XOR
    # gates low, the rest high.
    def tie_level(cell):
        return "low" if re.match(r"(sdf|nor|oai|xor)", cell) else "high"

    for role, (group, cell, pins) in sorted(placement.items()):
        for pin, net_role in sorted(pins.items()):
            if net_role in ("high", "low"):
                if net_role != tie_level(cell):
                    connections.append((f"spare_{group}_{cell}", pin, f"spare_{group}_{net_role}", "tie"))
                continue
            if net_role in roles:
                connections.append((f"spare_{group}_{cell}", pin, odb_net(roles[net_role]), "released"))
            else:
                connections.append((f"spare_{group}_{cell}", pin, f"eco_{net_role}", "new"))
    if chosen is not None:
        inst, pin = released.loads[chosen][0]
        connections.append((odb_inst(inst), pin, f"eco_{splice['new']}", "new"))
    if scan:
        group, cell, pins = placement["register"]
        connections.append((odb_inst(roles["scan_next"]), "SI", f"eco_{pins['QN']}", "new"))
        connections.append((odb_inst(roles["scan_end_cell"]), "A", "eco_scan_end", "new"))

    # COUNT
    touched = collections.OrderedDict()
    for inst, pin, net, kind in connections:
        touched.setdefault(net, kind)
    old_nets = set()
    for inst, pin, net, kind in connections:
        name = inst.replace("\\", "")
        if name in released.instances:
            old = released.instances[name][1].get(pin)
            if old:
                old_nets.add(odb_net(old))
    for net in sorted(old_nets):
        touched.setdefault(net, "loses a pin")
    # A tie net is routed again where one of its pins moves.
    ties = set()
    for group, cell, pins in placement.values():
        master = groups[group][cell][0]
        for pin, net_role in pins.items():
            if cells[master]["pins"][pin][0] == "input" and net_role != tie_level(cell):
                ties.add(f"spare_{group}_{tie_level(cell)}")
                if net_role in ("high", "low"):
                    ties.add(f"spare_{group}_{net_role}")
    ties = sorted(ties)
    for tie in ties:
        touched.setdefault(tie, "tie")
    cell_count = len(placement)
    report.append(f"spare cells used: {cell_count}")
    for role, (group, cell, pins) in sorted(placement.items(), key=lambda item: (item[1][0], item[1][1])):
        master = groups[group][cell][0]
        wiring = ", ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        report.append(f"  spare_{group}_{cell} ({master}) as {role}: {wiring}")
    report.append(f"nets routed again: {len(touched)}")
    for net, kind in touched.items():
        report.append(f"  {net} ({kind})")

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_count.py from {args.plan}\n")
        out.write("set eco_connections {\n")
        for inst, pin, net, kind in connections:
            out.write(f"  {{{{{inst}}} {pin} {{{net}}} {kind}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for net in touched:
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write(f"set eco_ties {{{' '.join(ties)}}}\n")
        if scan:
            group, cell, pins = placement["register"]
            out.write(f"set eco_scan_flop spare_{group}_{cell}\n")
    with open(args.count, "w") as out:
        out.write(f"# Count of the {args.level} ECO, generated by scripts/eco_count.py\n")
        out.write("\n".join(report) + "\n")
    if args.spares_out:
        with open(args.spares_out, "w") as out:
            out.write("".join(f"spare_{group}_{cell}\n" for group, cell, _ in sorted(placement.values())))
    if chain_rows and args.chains_out:
        with open(args.chains_out, "w", newline="") as out:
            csv.writer(out, lineterminator="\n").writerows(chain_rows)
    print("\n".join(report))


if __name__ == "__main__":
    main()
