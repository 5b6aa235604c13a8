#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
COUNTS = ("T0", "T1", "TX", "TC")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
UNKNOWN_SHARE = 0.01


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SAIF READING
# Streams the file and keeps only the nets declared directly in the scope
# instance, since a flat netlist's file runs to hundreds of megabytes.
def read_saif(path, scope):
    with open(path) as handle:
        text = handle.read()
    if not text.lstrip().startswith("(SAIFILE"):
        raise Unreadable(f"{path} is not a SAIF file")

    header = {}
    nets = {}
    instances = []
    stack = []
    for found in TOKEN.finditer(text):
        token = found.group(0)
        if token == "(":
            stack.append([[], {}])
            continue
        if token != ")":
            if not stack:
                raise Unreadable(f"{path}: text outside the SAIFILE list")
            stack[-1][0].append(token)
            if stack[-1][0][0] == "INSTANCE" and len(stack[-1][0]) == 2:
                instances.append(unescape(token))
            continue

        if not stack:
            raise Unreadable(f"{path}: unbalanced parentheses")
        atoms, counts = stack.pop()
        head = atoms[0] if atoms else ""
        parent = stack[-1] if stack else None
        if head == "INSTANCE":
            instances.pop()
        elif head in COUNTS and parent is not None and len(atoms) == 2:
            parent[1][head] = int(atoms[1])
        elif head in ("DURATION", "TIMESCALE") and len(stack) == 1:
            header[head] = " ".join(atoms[1:])
        elif counts and parent is not None and parent[0][:1] == ["NET"] and "/".join(instances) == scope:
            nets[unescape(head)] = counts

    if stack:
        raise Unreadable(f"{path} is truncated: {len(stack)} lists left open")
    if "DURATION" not in header:
        raise Unreadable(f"{path} has no DURATION")
    if not nets:
        raise Unreadable(f"{path} has no nets in instance {scope}")
    return header, nets


def bus(nets, name):
    bits = {}
    for net, counts in nets.items():
        found = BIT.match(net)
        if found and found.group(1) == name:
            bits[int(found.group(2))] = counts
    if not bits and name in nets:
        bits[0] = nets[name]
    return bits


# Header registers without reset stay unknown until the first header of the
# window reaches them, which takes a few cycles at the slice.
def known(counts, name, duration):
    for key in COUNTS:
        if key not in counts:
            raise Unreadable(f"{name} has no {key}")
    if counts["T0"] + counts["T1"] + counts["TX"] != duration:
        raise Unreadable(f"{name} covers {counts['T0'] + counts['T1'] + counts['TX']} of {duration} time units")
    if counts["TX"] > UNKNOWN_SHARE * duration:
        raise Unreadable(f"{name} is unknown for {counts['TX']} of {duration} time units")
    return counts["TX"]


# FIGURES
def report(args):
    header, nets = read_saif(args.saif, args.scope)
    duration = int(header["DURATION"])

    clock = nets.get(args.clock)
    if clock is None:
        raise Unreadable(f"clock {args.clock} not found in {args.scope}")
    known(clock, args.clock, duration)
    cycles = clock["TC"] / 2
    if cycles < 1:
        raise Unreadable(f"clock {args.clock} does not toggle")
    print(f"window: {cycles:.0f} cycles of {args.clock}, {duration} x {header.get('TIMESCALE', '?')}, "
          f"{len(nets)} nets in {args.scope}")
    if cycles > args.max_cycles:
        raise Unreadable(f"the window has {cycles:.0f} cycles, over {args.max_cycles}")

    bits = bus(nets, args.header)
    if not bits:
        raise Unreadable(f"header {args.header} not found in {args.scope}")
    unknown = max(known(counts, f"{args.header}[{index}]", duration) for index, counts in bits.items())
    toggles = sum(counts["TC"] for counts in bits.values())
    rate = toggles / (len(bits) * cycles)
    print(f"header toggle rate {args.header}: {rate:.4f} per bit per cycle ({len(bits)} bits, {toggles} toggles, "
          f"unknown for at most {unknown / duration:.2%} of the window)")

    # A copy is a cycle with valid and ready high. SAIF keeps no joint count,
    # so the rate is read from valid alone and only where ready never fell.
    for port in args.port:
        valid, ready = port.split(":")
        for name in (valid, ready):
            if name not in nets:
                raise Unreadable(f"copy port net {name} not found in {args.scope}")
            known(nets[name], name, duration)
        if nets[ready]["T0"] != 0:
            raise Unreadable(f"{ready} was low for {nets[ready]['T0']} time units, so copies cannot be read from {valid}")
        copies = nets[valid]["T1"] / duration
        print(f"copy rate {valid}: {copies:.4f} per cycle")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path with / between names")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--header", required=True, help="header bus at the ingress port")
    parser.add_argument("--port", action="append", required=True, help="VALID:READY of a copy port")
    parser.add_argument("--max-cycles", type=int, default=20000)
    args = parser.parse_args()
    try:
        report(args)
    except (Unreadable, OSError, ValueError) as problem:
        print(f"FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
