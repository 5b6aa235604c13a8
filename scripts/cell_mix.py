#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 35.0  # the specification's limit
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Flops that the scan swap can replace: DFFHQN becomes SDFH. Scan flops are already on a chain.
SCANNABLE = re.compile(r"^(DFFHQNx\d|SDFHx\d)_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            yield master, name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flops-only-with-twin", action="store_true", help="fail on a flop that has no scan twin")
    args = parser.parse_args()

    kinds = collections.Counter()
    flavours = collections.Counter()
    others = collections.Counter()
    untwinned = []
    for master, name in instances(args.netlist):
        found = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", master)
        if not found:
            others[master] += 1
            continue
        cell, flavour = found.groups()
        if PHYSICAL.match(cell):
            kinds["physical"] += 1
            continue
        flavours[FLAVOURS.get(flavour, flavour)] += 1
        if SEQUENTIAL.match(cell):
            kinds["flops"] += 1
            if not SCANNABLE.match(master):
                untwinned.append(f"{name} ({master})")
        elif cell.startswith("ICG"):
            kinds["clock gates"] += 1
        elif re.match(r"^(BUF|HB)", cell):
            kinds["buffers"] += 1
        elif cell.startswith("TIE"):
            kinds["ties"] += 1
        else:
            kinds["logic"] += 1

    cells = sum(flavours.values())
    slvt_pct = 100.0 * flavours["SLVT"] / cells if cells else 0.0
    print(f"{'kind':<14}{'cells':>8}")
    for kind in ("logic", "flops", "clock gates", "buffers", "ties", "physical"):
        print(f"{kind:<14}{kinds[kind]:>8}")
    print(f"{'standard':<14}{cells:>8}")
    print(f"{'without buf':<14}{cells - kinds['buffers'] - kinds['ties']:>8}")
    for master, count in sorted(others.items()):
        print(f"{master:<14}{count:>8}")
    print()
    print(f"{'flavour':<14}{'cells':>8}{'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"{flavour:<14}{flavours[flavour]:>8}{share:>7.1f}%")

    failed = False
    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT is {slvt_pct:.1f}% of the cells, over the limit of {SLVT_LIMIT_PCT:.0f}%")
        failed = True
    if args.flops_only_with_twin and untwinned:
        print(f"FAIL: {len(untwinned)} flops have no scan twin, such as {', '.join(untwinned[:5])}")
        failed = True
    if not cells:
        print("FAIL: no standard cell found")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
