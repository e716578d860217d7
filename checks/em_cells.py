# Cells behind each rail element over the EM limit: a cause-finding table,
# not a check. It reads the element table that checks/em.py writes with
# --elements, the routed layout, the cells' LEF and the power report of the
# run that gave the currents, and lists for each failing M1, M2 or V1
# element the cells that draw their current through it: the cells on the
# same rail between the two stacks of the net that bracket the element.

import argparse
import csv
import gzip
import json
import re
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

RAIL_LAYERS = ("M1", "M2", "V1")
SUPPLY_V = 0.7


def read_cells(paths):
    """{master: (width_um, {net: y_centre_um})} of the standard cells' supply pins."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for net in ("VDD", "VSS"):
                pin = re.search(rf"PIN {net}\n(.*?)END {net}", body, re.S)
                if pin:
                    ys = [(float(b) + float(d)) / 2 for a, b, c, d in
                          re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[1])]
                    if ys:
                        pins[net] = sum(ys) / len(ys)
            if size:
                cells[name] = (float(size[1]), float(size[2]), pins)
    return cells


def read_layout(path, stack_via):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    body = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)[1]
    stacks, net = defaultdict(list), None
    for line in body.splitlines():
        if started := re.match(r"\s*- (\S+)", line):
            net = started[1]
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", line):
            if re.match(stack_via, via):
                stacks[net, round(int(y) / units, 4)].append(int(x) / units)
    # Cells that drive a clock net: their output pin on a net of USE CLOCK
    drivers = set()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    for net in re.split(r"\n\s*- ", nets[1]) if nets else []:
        if "+ USE CLOCK" in net:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net):
                if pin in ("Y", "GCLK"):
                    drivers.add(inst.replace("\\", ""))
    return components, {key: sorted(xs) for key, xs in stacks.items()}, drivers


def read_power(path):
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    return power


def kind_of(name, master, drivers):
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(S?DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
        return "flop"
    if name in drivers:
        return "clock buffer"
    if master.startswith(("TAPCELL", "DECAP", "FILL")):
        return "filler"
    return "data cell"


def main():
    parser = argparse.ArgumentParser(description="cells behind the rail elements over the EM limit")
    parser.add_argument("--elements", required=True, help="the table from em.py --elements")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--power", required=True, help="the run's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the run's report.json, for its power")
    parser.add_argument("--ceiling-mw", type=float, required=True)
    parser.add_argument("--limit", type=float, default=1.8)
    parser.add_argument("--stack-via", default=r"VIA23")
    parser.add_argument("--region", help="x0,y0,x1,y1 in um: only elements inside")
    parser.add_argument("--json")
    parser.add_argument("--shown", type=int, default=40)
    args = parser.parse_args()

    measured = json.loads(Path(args.report).read_text())["checks"]["power"]["figures"]["power_mw"]["value"]
    scale = args.ceiling_mw / measured
    cells = read_cells(args.cell_lef)
    components, stacks, drivers = read_layout(args.def_file, args.stack_via)
    power = read_power(args.power)
    region = tuple(map(float, args.region.split(","))) if args.region else None

    # Each cell's supply pins, by rail line
    on_rail = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master not in cells:
            continue
        width, height, pins = cells[master]
        for net, pin_y in pins.items():
            rail_y = y + (height - pin_y if orient in ("FS", "S") else pin_y)
            on_rail[net, round(round(rail_y / 0.135) * 0.135, 4)].append((x, x + width, name, master))

    # Group the failing rail elements by rail and by the stacks that bracket them
    groups = defaultdict(list)
    with open(args.elements) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows, delimiter="\t"):
        if row["layer"] not in RAIL_LAYERS or float(row["density_ma_cm2"]) <= args.limit:
            continue
        x = (float(row["x0_um"]) + float(row["x1_um"])) / 2
        y = round(float(row["y0_um"]), 4)
        if region and not (region[0] <= x <= region[2] and region[1] <= y <= region[3]):
            continue
        xs = stacks.get((row["net"], y), [])
        k = bisect_left(xs, x)
        left = xs[k - 1] if k > 0 else None
        right = xs[k] if k < len(xs) else None
        groups[row["net"], y, left, right].append(row)

    out = []
    for (net, y, left, right), elements in sorted(groups.items(), key=lambda g: -max(
            float(r["density_ma_cm2"]) for r in g[1])):
        worst = max(elements, key=lambda r: float(r["density_ma_cm2"]))
        low = left if left is not None else -1e9
        high = right if right is not None else 1e9
        members = []
        for x0, x1, name, master in on_rail.get((net, round(round(y / 0.135) * 0.135, 4)), []):
            if x1 < low or x0 > high:
                continue
            amps = power.get(name, 0.0) / SUPPLY_V * scale
            if amps <= 0:
                continue
            centre = (x0 + x1) / 2
            reach = min(abs(centre - s) for s in (left, right) if s is not None) if (left, right) != (None, None) \
                else None
            members.append({"cell": name, "master": master, "kind": kind_of(name, master, drivers), "ua": amps * 1e6,
                            "x0": x0, "x1": x1, "to_stack_um": reach})
        members.sort(key=lambda m: -m["ua"])
        total = sum(m["ua"] for m in members)
        out.append({"net": net, "rail_y_um": y, "stack_left_um": left, "stack_right_um": right,
                    "elements_over": len(elements), "worst": {k: worst[k] for k in
                                                              ("layer", "x0_um", "x1_um", "current_ua",
                                                               "density_ma_cm2")},
                    "cells_ua": total, "cells": members})

    print(f"em_cells: {args.elements}: {sum(g['elements_over'] for g in out)} rail elements over "
          f"{args.limit:g} MA/cm2 in {len(out)} stack spans, currents at {args.ceiling_mw:g} mW ({scale:.4f} x the run)")
    print(f"{'net':<4} {'rail y':>7} {'span (um)':>16} {'over':>4} {'worst':>10} {'MA/cm2':>6} "
          f"{'span uA':>7}  largest cells (kind, uA, um to the nearer stack)")
    for group in out[:args.shown]:
        span = f"{group['stack_left_um'] or 0:.2f}-{group['stack_right_um'] or 0:.2f}"
        worst = group["worst"]
        top = "; ".join(f"{m['master'].replace('_ASAP7_75t_', '_')} {m['kind']} {m['ua']:.1f} "
                        f"{m['to_stack_um']:.2f}" for m in group["cells"][:3])
        print(f"{group['net']:<4} {group['rail_y_um']:>7.3f} {span:>16} {group['elements_over']:>4} "
              f"{worst['layer']:>3}@{float(worst['x0_um']):<6.2f} {float(worst['density_ma_cm2']):>6.2f} "
              f"{group['cells_ua']:>7.1f}  {top}")

    # The kinds of the largest cell of each span
    kinds = defaultdict(int)
    for group in out:
        if group["cells"]:
            kinds[group["cells"][0]["kind"]] += 1
    print("em_cells: largest cell of each span: " + ", ".join(f"{k} {n}" for k, n in sorted(kinds.items())))
    if args.json:
        Path(args.json).write_text(json.dumps(out, indent=1) + "\n")


if __name__ == "__main__":
    sys.exit(main())
