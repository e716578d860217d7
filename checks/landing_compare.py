# Each landing's current in the top's bump-fed run against the tile's own run
# fed at its landings: a cause-finding table, not a check. The top's current
# into a tile at a landing is the current of the solver's rows between the
# tile's pin layer and the layer above at that landing; the tile's own is the
# table that checks/em.py writes with --landing-currents. Both are scaled to
# the same tile power, the tile run's ceiling.

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_tiles(def_path, macro):
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    found = re.findall(rf"^\s*- (\S+) {macro} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text, re.M)
    return {name: (int(x) / units, int(y) / units) for name, x, y in found}


def main():
    parser = argparse.ArgumentParser(description="landing currents of the top's run against the tile's own")
    parser.add_argument("--top-run", required=True, help="the top's bump-fed sign-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's layout")
    parser.add_argument("--tile-landings", required=True, help="em.py --landing-currents of the tile's run")
    parser.add_argument("--tile-ceiling-mw", type=float, required=True)
    parser.add_argument("--top-ceiling-mw", type=float, required=True)
    parser.add_argument("--macro", default="wga_tile")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--json")
    args = parser.parse_args()

    tiles = read_tiles(args.def_file, args.macro)
    report = json.loads((Path(args.top_run) / "report.json").read_text())
    measured = report["checks"]["power"]["figures"]["power_mw"]["value"]
    top_scale = args.top_ceiling_mw / measured
    own = defaultdict(dict)
    for line in Path(args.tile_landings).read_text().splitlines()[1:]:
        net, x, y, ua = line.split("\t")
        own[net][float(x), float(y)] = float(ua)
    table = {}
    print(f"landing_compare: top run {args.top_run} at {args.top_ceiling_mw:g} mW ({top_scale:.4f} x its power), "
          f"tile run at {args.tile_ceiling_mw:g} mW")
    print(f"{'net':<4} {'tile':<14} {'landings':>8} {'top sum uA':>10} {'own sum uA':>10} {'top max':>8} "
          f"{'own max':>8} {'worst landing, top/own':>22} {'top/own':>11}")
    for net in sorted(own):
        points = list(own[net])
        into = defaultdict(lambda: defaultdict(float))
        layers = {args.pin_layer, args.strap_layer}
        with open(Path(args.top_run) / "ir" / f"{net}.current.csv") as stream:
            stream.readline()
            for line in stream:
                fields = line.split(",")
                if {fields[0], fields[3]} != layers:
                    continue
                x, y, amps = float(fields[1]), float(fields[2]), abs(float(fields[6])) * top_scale * 1e6
                for name, (x0, y0) in tiles.items():
                    if x0 - 0.5 <= x <= x0 + 42.2 and y0 - 0.5 <= y <= y0 + 63.2:
                        key = min(points, key=lambda p: (p[0] + x0 - x) ** 2 + (p[1] + y0 - y) ** 2)
                        if abs(key[0] + x0 - x) <= 1.0 and abs(key[1] + y0 - y) <= 1.0:
                            into[name][key] += amps
                        break
        for name in sorted(into):
            top = into[name]
            top_abs = {p: abs(v) for p, v in top.items()}
            ratios = [top_abs.get(p, 0.0) / own[net][p] for p in points if own[net][p] > 0]
            worst = max(points, key=lambda p: top_abs.get(p, 0.0) - own[net][p])
            row = {"landings": len(points), "top_sum_ua": sum(top_abs.values()), "own_sum_ua": sum(own[net].values()),
                   "top_max_ua": max(top_abs.values(), default=0.0), "own_max_ua": max(own[net].values()),
                   "worst_landing": list(worst), "worst_top_ua": top_abs.get(worst, 0.0),
                   "worst_own_ua": own[net][worst], "ratio_min": min(ratios), "ratio_max": max(ratios)}
            table[f"{net} {name}"] = row
            print(f"{net:<4} {name:<14} {len(points):>8} {row['top_sum_ua']:>10.0f} {row['own_sum_ua']:>10.0f} "
                  f"{row['top_max_ua']:>8.1f} {row['own_max_ua']:>8.1f} "
                  f"{row['worst_top_ua']:>14.1f}/{row['worst_own_ua']:<7.1f} {row['ratio_min']:>5.2f}-{row['ratio_max']:<5.2f}")
    if args.json:
        Path(args.json).write_text(json.dumps(table, indent=1) + "\n")


if __name__ == "__main__":
    sys.exit(main())
