#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

HEADER = ["chain", "scan_in", "scan_out", "clock", "position", "instance", "inverted"]
CLOCKS = ("core_clk", "reg_clk")
CHAIN_LIMIT = 300  # the specification's longest chain


def package_value(name):
    text = open("rtl/common/mgb_pkg.sv").read()
    found = re.search(rf"localparam int {name} = (\d+);", text)
    if not found:
        raise SystemExit(f"{name} is not in the package")
    return int(found.group(1))


def read_chains(path, first, count, spares_used=()):
    chains = collections.OrderedDict((index, []) for index in range(first, first + count))
    clocks = {}
    with open(path, newline="") as source:
        rows = csv.reader(source)
        if next(rows, None) != HEADER:
            raise SystemExit(f"{path}: the first line is not {','.join(HEADER)}")
        for line, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise SystemExit(f"{path}:{line}: {len(row)} fields")
            chain, scan_in, scan_out, clock, position, instance, inverted = row
            if not (chain.isdigit() and position.isdigit() and inverted in ("0", "1")):
                raise SystemExit(f"{path}:{line}: not a chain row")
            chain, position, inverted = int(chain), int(position), int(inverted)
            if chain not in chains:
                raise SystemExit(f"{path}:{line}: chain {chain} is outside {first}..{first + count - 1}")
            if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
                raise SystemExit(f"{path}:{line}: chain {chain} has ports {scan_in} and {scan_out}")
            if clock not in CLOCKS or clocks.setdefault(chain, clock) != clock:
                raise SystemExit(f"{path}:{line}: chain {chain} on clock {clock}")
            if position != len(chains[chain]) + 1:
                raise SystemExit(f"{path}:{line}: chain {chain} jumps to position {position}")
            # Every scan flop has only QN, so a flop's output is inverted at odd positions.
            if inverted != position % 2:
                raise SystemExit(f"{path}:{line}: inversion {inverted} at position {position}")
            if instance.startswith("spare_") and instance not in spares_used:
                raise SystemExit(f"{path}:{line}: spare flop {instance} on chain {chain}")
            chains[chain].append((instance.replace("\\", ""), inverted))
    for chain, flops in chains.items():
        if not 0 < len(flops) <= CHAIN_LIMIT:
            raise SystemExit(f"{path}: chain {chain} has {len(flops)} flops")
    return chains, clocks


def module_ports(netlist, module):
    text = open(netlist).read()
    found = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z]\w*\s+\\?\S+\s*\()", text, re.M | re.S)
    if not found:
        raise SystemExit(f"{netlist}: no module {module}")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);", found.group(2), re.M)
    names = [name.strip() for name in found.group(1).split(",")]
    if sorted(names) != sorted(name for _, _, name in declarations):
        raise SystemExit(f"{netlist}: the ports of {module} do not match their declarations")
    return [(direction, (width or "").strip(), name) for direction, width, name in declarations]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("mgb_slice", "hollow_mgb"), required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.csv of the netlist")
    parser.add_argument("--box", help="netlist whose mgb_slice ports make the black box at the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares-used", help="spare cells that an ECO took, one a line")
    args = parser.parse_args()

    if args.level == "mgb_slice":
        first, count = 0, package_value("SLICE_SCAN_CHAINS")
    else:
        first, count = package_value("SLICES") * package_value("SLICE_SCAN_CHAINS"), package_value("TOP_SCAN_CHAINS")
    spares_used = open(args.spares_used).read().split() if args.spares_used else ()
    chains, clocks = read_chains(args.chains, first, count, spares_used)
    scan_bits = package_value("SLICES") * package_value("SLICE_SCAN_CHAINS") + package_value("TOP_SCAN_CHAINS")
    longest = max(len(flops) for flops in chains.values())

    lines = ["package scan_chains;", ""]
    lines.append(f"  localparam int SCAN_BITS = {scan_bits};")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int INDEX [CHAINS] = '{{{', '.join(str(chain) for chain in chains)}}};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(flops)) for flops in chains.values())}}};")
    lines.append(f"  localparam bit ON_REG_CLOCK [CHAINS] = "
                 f"'{{{', '.join(str(int(clocks[chain] == 'reg_clk')) for chain in chains)}}};")
    inversions = []
    for flops in chains.values():
        bits = "".join(str(inverted) for _, inverted in reversed(flops)).rjust(longest, "0")
        inversions.append(f"{longest}'b{bits}")
    lines.append(f"  localparam bit [LONGEST-1:0] INVERTED [CHAINS] = '{{{', '.join(inversions)}}};")
    lines += ["", "endpackage", ""]

    # Inputs other than the clocks and the scan ports stay open, so the shift can't depend on them.
    lines.append("module scan_dut (")
    lines.append("  input logic core_clk,")
    lines.append("  input logic reg_clk,")
    lines.append("  input logic scan_en,")
    lines.append("  input logic [scan_chains::SCAN_BITS-1:0] scan_in,")
    lines.append("  output logic [scan_chains::SCAN_BITS-1:0] scan_out,")
    lines.append("  output logic flop_state [scan_chains::CHAINS][scan_chains::LONGEST]")
    lines.append(");")
    lines.append("")
    if args.level == "mgb_slice":
        lines.append("  mgb_slice dut (")
        lines.append("    .core_clk (core_clk),")
        lines.append("    .scan_en  (scan_en),")
        lines.append(f"    .scan_in  (scan_in[{count - 1}:0]),")
        lines.append(f"    .scan_out (scan_out[{count - 1}:0])")
        lines.append("  );")
    else:
        lines.append("  hollow_mgb dut (")
        lines.append("    .core_clk (core_clk),")
        lines.append("    .reg_clk  (reg_clk),")
        lines.append("    .scan_en  (scan_en),")
        lines.append("    .scan_in  (scan_in),")
        lines.append("    .scan_out (scan_out)")
        lines.append("  );")
    lines.append("")
    for chain_number, flops in enumerate(chains.values()):
        for position, (instance, _) in enumerate(flops):
            lines.append(f"  assign flop_state[{chain_number}][{position}] = dut.{verilog_name(instance)}.QN;")
    lines += ["", "endmodule", ""]

    # The slice is a black box at the top, with the ports of its netlist.
    if args.level == "hollow_mgb":
        if not args.box:
            raise SystemExit("the top needs --box with the slice netlist")
        lines.append("module mgb_slice (")
        ports = module_ports(args.box, "mgb_slice")
        for number, (direction, width, name) in enumerate(ports):
            separator = "," if number < len(ports) - 1 else ""
            lines.append(f"  {direction} wire {width + ' ' if width else ''}{name}{separator}")
        lines += [");", "endmodule", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.level}: {count} chains of {min(len(f) for f in chains.values())} to {longest} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
