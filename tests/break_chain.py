#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# Feeds the flop after the given position from the same net as the flop at it, so that
# the chain skips one flop: one shorter, and inverted from there on.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    flops = {}
    with open(args.chains, newline="") as source:
        for row in csv.DictReader(source):
            if int(row["chain"]) == args.chain:
                flops[int(row["position"])] = row["instance"].replace("\\", "")
    skipped, next_flop = flops.get(args.position), flops.get(args.position + 1)
    if not skipped or not next_flop:
        print(f"chain {args.chain} has no positions {args.position} and {args.position + 1}", file=sys.stderr)
        return 1

    text = open(args.netlist).read()

    def scan_input(instance):
        found = re.search(rf"\\{re.escape(instance)} \s*\((.*?)\);", text, re.S)
        if not found:
            raise SystemExit(f"{instance} is not in {args.netlist}")
        pin = re.search(r"\.SI\(([^)]*)\)", found.group(1))
        if not pin:
            raise SystemExit(f"{instance} has no SI connection")
        return found, pin

    _, skipped_pin = scan_input(skipped)
    block, next_pin = scan_input(next_flop)
    start = block.start(1) + next_pin.start(1)
    end = block.start(1) + next_pin.end(1)
    text = text[:start] + skipped_pin.group(1) + text[end:]
    open(args.out, "w").write(text)
    print(f"chain {args.chain}: {next_flop} now takes {skipped_pin.group(1)}, skipping {skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
