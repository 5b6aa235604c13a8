#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

BUMP_PITCH = 50.0
FIRST_BUMP = 25.0
NETS = ("VDD", "VSS")  # VDD at the first bump, then alternating
BUMP_LAYER = "M9"

Strap = collections.namedtuple("Strap", "net layer box")  # box in um: left, bottom, right, top
Via = collections.namedtuple("Via", "net bottom top x y")


# DEF READING
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]
    die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    via_layers = {name: (bottom, top) for name, bottom, top in
                  re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", section(text, "VIAS"), re.M)}
    straps, vias = [], []
    for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
            wire = re.match(r"\s*(\S+)\s+(\d+)", piece)
            if not wire:
                continue
            layer, width = wire.group(1), int(wire.group(2)) / units
            points = route_points(piece, units)
            via = re.search(r"\)\s*(\w+)\s*$", piece.strip())
            if via and via.group(1) in via_layers and len(points) == 1:
                vias.append(Via(net, *via_layers[via.group(1)], *points[0]))
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                straps.append(Strap(net, layer, box))
    return die, straps, vias, text


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise SystemExit(f"the DEF has no {name} section")
    return found.group(1)


def route_points(piece, units):
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
    return points


def on_strap(straps, net, layer, x, y):
    return any(strap.net == net and strap.layer == layer
               and strap.box[0] <= x <= strap.box[2] and strap.box[1] <= y <= strap.box[3] for strap in straps)


# BUMP PADS
# A bump reaches every strap of its net whose centre line lies under its pad,
# over the pad's length. Points along that stretch stand for the pad.
def bump_sources(die, straps, pad, step):
    sources = {net: [] for net in NETS}
    missing = []
    columns = int(math.floor((die[2] - die[0] - FIRST_BUMP - pad / 2) / BUMP_PITCH)) + 1
    rows = int(math.floor((die[3] - die[1] - FIRST_BUMP - pad / 2) / BUMP_PITCH)) + 1
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            x = die[0] + FIRST_BUMP + column * BUMP_PITCH
            y = die[1] + FIRST_BUMP + row * BUMP_PITCH
            found = []
            for strap in straps:
                if strap.net != net or strap.layer != BUMP_LAYER:
                    continue
                left, bottom, right, top = strap.box
                centre = ((left + right) / 2, (bottom + top) / 2)
                if right - left < top - bottom and abs(centre[0] - x) <= pad / 2:
                    width = right - left
                    low, high = max(bottom, y - (pad - width) / 2), min(top, y + (pad - width) / 2)
                    found.append([(centre[0], value) for value in spread(low, high, step)])
                elif right - left >= top - bottom and abs(centre[1] - y) <= pad / 2:
                    width = top - bottom
                    low, high = max(left, x - (pad - width) / 2), min(right, x + (pad - width) / 2)
                    found.append([(value, centre[1]) for value in spread(low, high, step)])
            sources[net] += [((x, y), points) for points in sorted(found) if points]
            if not any(found):
                missing.append(f"{net} bump at ({x:g}, {y:g}) finds no {BUMP_LAYER} strap of its net")
    return sources, missing


def spread(low, high, step):
    if high < low:
        return []
    count = max(1, int(math.ceil((high - low) / step))) + 1
    return [round(low + (high - low) * index / (count - 1), 3) for index in range(count)]


# BLOCK FEED
# Seen from inside a hardened block, its supply comes in where the level
# above drops vias onto its top pins. The via centres are moved into the
# block's own coordinates.
def block_sources(top, instance, block):
    _, _, vias, text = top
    block_die, block_straps, _, _ = block
    found = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not found:
        raise SystemExit(f"no placed instance {instance} in the top's DEF")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    origin = (int(found.group(2)) / units, int(found.group(3)) / units)
    orient = found.group(4)
    if orient not in ("N", "FN", "S", "FS", "R0", "MY", "R180", "MX"):
        raise SystemExit(f"{instance} is turned ({orient}); only flips and half turns are handled")
    width, height = block_die[2] - block_die[0], block_die[3] - block_die[1]
    pin_layer = max((strap.layer for strap in block_straps if strap.net in NETS), key=layer_level)
    sources = {net: [] for net in NETS}
    for via in vias:
        if via.net not in NETS or via.bottom != pin_layer:
            continue
        x, y = via.x - origin[0], via.y - origin[1]
        if not (0 < x < width and 0 < y < height):
            continue
        if orient in ("FN", "MY", "S", "R180"):
            x = width - x
        if orient in ("FS", "MX", "S", "R180"):
            y = height - y
        sources[via.net].append((round(x, 3), round(y, 3)))
    for net, points in sources.items():
        points.sort()
        sources[net] = [(None, points[start:start + 5]) for start in range(0, len(points), 5)]
    return sources, pin_layer, block_straps


def layer_level(name):
    return int(re.sub(r"\D", "", name) or 0)


# OUTPUT
def write_toml(sources, layer, note):
    print(f"# {note}")
    for net in NETS:
        print(f"sources.{net} = [")
        for _, points in sources[net]:
            print("  " + " ".join(f'["{layer}", {x:g}, {y:g}],' for x, y in points))
        print("]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/hollow_mgb/final.def", help="the top's routed DEF")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side in um")
    parser.add_argument("--step", type=float, default=4.0, help="largest gap between points along a pad, um")
    parser.add_argument("--instance", help="print the feed of this placed block instead of the bumps")
    parser.add_argument("--block-def", help="that block's routed DEF")
    args = parser.parse_args()

    top = read_def(args.def_file)
    if args.instance:
        if not args.block_def:
            raise SystemExit("--instance needs --block-def")
        sources, layer, straps = block_sources(top, args.instance, read_def(args.block_def))
        note = f"{layer} under the top's vias onto {args.instance}, generated by scripts/bumps.py"
        missing = [f"no via of {net} lands on {args.instance}" for net in NETS if not sources[net]]
    else:
        die, straps, _, _ = top
        layer = BUMP_LAYER
        sources, missing = bump_sources(die, straps, args.pad, args.step)
        count = sum(len({bump for bump, _ in groups}) for groups in sources.values())
        note = f"{count} bumps, {args.pad:g} um pads on the {layer} straps, generated by scripts/bumps.py"

    # CHECKS
    stray = [f"{net} ({x:g}, {y:g})" for net in NETS for _, points in sources[net] for x, y in points
             if not on_strap(straps, net, layer, x, y)]
    for problem in missing:
        print(f"FAIL: {problem}", file=sys.stderr)
    for point in stray:
        print(f"FAIL: {point} lies on no {layer} strap of its net", file=sys.stderr)
    if missing or stray:
        return 1

    write_toml(sources, layer, note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
