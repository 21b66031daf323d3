#!/usr/bin/env python3
"""Worst static drop of the top by part, against the top's share of the drop limit."""

import argparse
import csv
import os
import sys
import tomllib

PART_NAMES = {"cell": "standard cell", "sram": "SRAM", "tile": "tile centre", "strap": "tile strap"}


def worst_by_part(voltage_path, parts, supply, ground):
    worst = {}
    with open(voltage_path) as handle:
        for row in csv.DictReader(handle):
            part = parts.get(row["Instance"], "cell")
            if part == "unloaded":
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if not ground else volts
            if part not in worst or drop > worst[part][0]:
                worst[part] = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", nargs=2, metavar=("VDD_CSV", "VSS_CSV"), required=True)
    parser.add_argument("--parts", required=True, help="instance and part of every SRAM, tile and strap sink")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limits", required=True, help="the level's limits file, whose ir_drop_pct is the share")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = []
    missing = [path for path in [*args.voltage, args.parts] if not os.path.isfile(path) or not os.path.getsize(path)]
    if missing:
        print(f"FAIL: static drop: no result in {' '.join(missing)}")
        sys.exit(1)
    with open(args.limits, "rb") as handle:
        limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
    with open(args.parts) as handle:
        parts = {row["instance"]: row["part"] for row in csv.DictReader(handle, delimiter="\t")}

    limit_mv = args.supply * limit_pct * 10
    lines.append(f"limit {limit_pct:g}% of {args.supply:g} V, {limit_mv:.1f} mV")
    for net, path in zip(("VDD", "VSS"), args.voltage):
        worst = worst_by_part(path, parts, args.supply, net == "VSS")
        if not worst.get("cell"):
            failed.append(f"{net} has no standard cell in {path}")
        for part in ("cell", "sram", "tile", "strap"):
            if part not in worst:
                continue
            drop, name, x, y = worst[part]
            percent = drop / args.supply * 100
            verdict = "over" if percent > limit_pct else "within"
            lines.append(f"{net}  {PART_NAMES[part]:<14} {drop * 1e3:6.2f} mV  {percent:5.2f}%  {verdict:<6}  "
                         f"{name} ({x:.3f}, {y:.3f})")
            if percent > limit_pct:
                failed.append(f"{net} {percent:.2f}% at {PART_NAMES[part]} {name}")

    if failed:
        lines.append(f"FAIL: static drop over {limit_pct:g}%: " + "; ".join(failed))
    else:
        lines.append(f"PASS: static drop within {limit_pct:g}% on VDD and VSS")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
