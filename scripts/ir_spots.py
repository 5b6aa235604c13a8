#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

from bumps import layer_level, read_def

COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")
SUPPLY_V = 0.7  # typical corner, as sign-off analyses it
STRAP_LAYERS = ("M4", "M5", "M6", "M7", "M8", "M9")  # rails and fill are left out


def read_voltages(path):
    if not path.is_file():
        raise SystemExit(f"FAIL: {path} is missing")
    with open(path, newline="") as source:
        rows = csv.DictReader(source)
        missing = [column for column in COLUMNS if column not in (rows.fieldnames or [])]
        if missing:
            raise SystemExit(f"FAIL: {path} has no column {', '.join(missing)}")
        points = []
        for line, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                raise SystemExit(f"FAIL: {path}:{line}: not a number")
            if not all(map(math.isfinite, (x, y, volts))):
                raise SystemExit(f"FAIL: {path}:{line}: not a finite number")
            points.append((row["Instance"].replace("\\", ""), row["Layer"], x, y, volts))
    if not points:
        raise SystemExit(f"FAIL: {path} has no rows")
    return points


# SPOTS
# Neighbouring cells share one spot, so a spot takes the worst point and
# hides the others within the radius.
def worst_spots(drops, count, radius):
    spots = []
    for drop in sorted(drops, key=lambda entry: -entry[0]):
        if len(spots) == count:
            break
        if any(spot[1] == drop[1] and math.dist(spot[4:6], drop[4:6]) < radius for spot in spots):
            continue
        spots.append(drop)
    return spots


def distance(strap, x, y):
    left, bottom, right, top = strap.box
    return math.hypot(max(left - x, 0, x - right), max(bottom - y, 0, y - top))


# The strap that feeds a spot is the nearest one on the lowest strap layer at
# or above the spot's own layer. A hardened block is reported at its centre,
# far from any strap of that layer, so the nearest strap of any layer above
# stands for it.
def nearest_strap(straps, net, layer, x, y, reach=10.0):
    candidates = [strap for strap in straps if strap.net == net and strap.layer in STRAP_LAYERS
                  and layer_level(strap.layer) >= layer_level(layer)]
    if not candidates:
        return "none"
    lowest = min(layer_level(strap.layer) for strap in candidates)
    best = min((strap for strap in candidates if layer_level(strap.layer) == lowest), key=lambda strap: distance(strap, x, y))
    if distance(best, x, y) > reach:
        best = min(candidates, key=lambda strap: distance(strap, x, y))
    left, bottom, right, top = best.box
    where = f"x {(left + right) / 2:.3f}" if right - left < top - bottom else f"y {(bottom + top) / 2:.3f}"
    return f"{best.layer} {where} ({distance(best, x, y):.1f} um)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off output folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", type=Path, help="default: the run's layout/final.def")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--radius", type=float, default=5.0, help="um around a spot that it hides")
    args = parser.parse_args()

    drops = []
    for net in args.nets:
        points = read_voltages(args.run / "ir" / f"{net}.voltage.csv")
        ground = sum(point[4] for point in points) / len(points) < SUPPLY_V / 2
        for instance, layer, x, y, volts in points:
            drop = volts if ground else SUPPLY_V - volts
            drops.append((drop, net, instance, layer, x, y))
        worst = max(entry[0] for entry in drops if entry[1] == net)
        print(f"{net}: worst {1e3 * worst:.2f} mV ({100 * worst / SUPPLY_V:.3f}%) over {len(points)} instances")

    def_file = args.def_file or args.run / "layout" / "final.def"
    if not def_file.is_file():
        raise SystemExit(f"FAIL: {def_file} is missing")
    _, straps, _, _ = read_def(def_file)

    # TABLE
    print()
    print(f"{'net':<5}{'x_um':>9}{'y_um':>9}  {'layer':<6}{'drop_mv':>8}{'drop_pct':>9}  {'instance':<36}nearest strap")
    for drop, net, instance, layer, x, y in worst_spots(drops, args.count, args.radius):
        print(f"{net:<5}{x:>9.3f}{y:>9.3f}  {layer:<6}{1e3 * drop:>8.3f}{100 * drop / SUPPLY_V:>9.3f}  "
              f"{instance:<36}{nearest_strap(straps, net, layer, x, y)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
