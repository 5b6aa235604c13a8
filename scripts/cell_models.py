#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The kit's behavioural models cover the RVT cells alone. The LVT and SLVT cells
# of a netlist get wrappers around their RVT twins, written at run time.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)


def kit_modules(folder):
    modules = {}
    for name in MODEL_FILES:
        path = os.path.join(folder, name)
        text = open(path).read()
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell, _, ports, body = found.groups()
            port_names = [port.strip() for port in (ports or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            missing = [port for port in port_names if port not in directions]
            if missing:
                raise SystemExit(f"{path}: {cell} has no direction for {', '.join(missing)}")
            modules[cell] = [(port, directions[port]) for port in port_names]
    return modules, [os.path.join(folder, name) for name in MODEL_FILES]


def wrapper(cell, flavour, ports):
    name = f"{cell}_ASAP7_75t_{flavour}"
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {cell}_ASAP7_75t_R twin ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="wrapper file to write")
    parser.add_argument("--list", help="file list to write: the kit's models, then the wrappers")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules, model_paths = kit_modules(args.kit)
    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(open(netlist).read()))

    unknown = sorted(f"{cell}_ASAP7_75t_{flavour}" for cell, flavour in used if cell not in modules)
    if unknown:
        print(f"no kit model for {len(unknown)} cells, such as {', '.join(unknown[:5])}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        for cell, flavour in sorted(used):
            if flavour != "R":
                out.write(wrapper(cell, flavour, modules[cell]))
    if args.list:
        with open(args.list, "w") as listing:
            listing.write("\n".join(model_paths + [args.out]) + "\n")
    print(f"{len(used)} cell types, {sum(1 for _, flavour in used if flavour != 'R')} wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
