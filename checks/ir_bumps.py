# IR drop fed at bumps

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def read_straps(def_path, layers):
    """{(net, layer): [(x1, y1, x2, y2, width)]} of the STRIPE wires, in DEF units, and the die box and units."""
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = tuple(map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()))
    body = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not body:
        raise SystemExit(f"ir_bumps: {def_path} has no SPECIALNETS section")
    straps, net = {}, None
    wire = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in body[1].splitlines():
        if started := re.match(r"\s*- (\S+)", line):
            net = started[1]
        for layer, width, x1, y1, x2, y2 in wire.findall(line):
            if layer in layers:
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.setdefault((net, layer), []).append((int(x1), int(y1), int(x2), int(y2), int(width)))
    return straps, die, units


def crossings(vertical, horizontal):
    """Points where a vertical strap meets a horizontal one of the same net."""
    points = []
    for x, low, _, high, _ in vertical:
        for left, y, right, _, _ in horizontal:
            if min(left, right) <= x <= max(left, right) and min(low, high) <= y <= max(low, high):
                points.append((x, y))
    return points


def write_config(args):
    if len(args.macro_report) != len(args.macro_gds):
        raise SystemExit("ir_bumps: give a --macro-gds for each --macro-report")
    straps, die, units = read_straps(args.def_file, {args.top_layer, args.cross_layer})
    left, bottom, right, top = (value / units for value in die)
    print(f"ir_bumps: die {right - left:.3f} x {top - bottom:.3f} um from {args.def_file}")

    # Find the feed nodes of each rail
    nodes = {}
    for rail in RAILS:
        vertical = straps.get((rail, args.top_layer), [])
        horizontal = straps.get((rail, args.cross_layer), [])
        if not vertical or not horizontal:
            raise SystemExit(f"ir_bumps: {rail} has no {args.top_layer} or {args.cross_layer} straps in {args.def_file}")
        nodes[rail] = [(x / units, y / units) for x, y in crossings(vertical, horizontal)]
        print(f"ir_bumps: {rail} has {len(vertical)} {args.top_layer} straps and "
              f"{len(nodes[rail])} {args.top_layer}-{args.cross_layer} crossings")

    # Lay the bump array, VDD and VSS alternating
    pitch, radius = args.pitch, args.pad / 2.0
    x0 = args.x0 if args.x0 is not None else pitch / 2.0
    y0 = args.y0 if args.y0 is not None else pitch / 2.0
    first_i = math.floor((left - radius - x0) / pitch)
    last_i = math.ceil((right + radius - x0) / pitch)
    first_j = math.floor((bottom - radius - y0) / pitch)
    last_j = math.ceil((top + radius - y0) / pitch)
    sources = {rail: [] for rail in RAILS}
    bumps = {rail: 0 for rail in RAILS}
    missed = {rail: 0 for rail in RAILS}
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            rail = RAILS[(i + j) % 2]
            x, y = x0 + i * pitch, y0 + j * pitch
            under = [node for node in nodes[rail] if math.dist(node, (x, y)) <= radius]
            if under:
                bumps[rail] += 1
                sources[rail] += under
            elif left <= x <= right and bottom <= y <= top:
                missed[rail] += 1

    for rail in RAILS:
        if not sources[rail]:
            raise SystemExit(f"ir_bumps: no {rail} bump lands on a {rail} strap crossing; the pad is too small for the grid")
        print(f"ir_bumps: {rail} fed by {bumps[rail]} bump{'s' * (bumps[rail] != 1)} at {len(sources[rail])} strap crossings")
        if missed[rail]:
            print(f"ir_bumps: note: {missed[rail]} {rail} bumps over the die meet no {rail} strap crossing under their pads")

    # Take each hardened block's power from its own sign-off report
    macro_mw = {}
    for report_path, gds_path in zip(args.macro_report, args.macro_gds):
        try:
            report = json.loads(Path(report_path).read_text())
            name, milliwatts = report["top"], float(report["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise SystemExit(f"ir_bumps: no block power in {report_path}: {error}")
        macro_mw[name] = milliwatts
        print(f"ir_bumps: {name} draws {milliwatts:.2f} mW a copy, from {report_path} ({report['verdict']})")
        digest = hashlib.sha256(Path(gds_path).read_bytes()).hexdigest() if Path(gds_path).exists() else None
        if digest not in report.get("inputs", {}).values():
            print(f"ir_bumps: note: {report_path} judged another GDS than {gds_path}, so its power may be stale")

    # Write the configuration and the layout summary
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        f"# Bump-fed IR drop of the top, generated by checks/ir_bumps.py from {args.def_file}",
        f"# {pitch:g} um bump pitch, VDD and VSS alternating, {args.pad:g} um pads, first VDD bump at ({x0:g}, {y0:g}) um",
    ]
    if args.replace:
        # The base configuration, with files replaced by their analysis
        # views: a block's abstract whose supply pins hold only the
        # landings, and the layout that joins those pins
        base = Path(args.base).read_text()
        if re.search(r"^\[power\]", base, re.M):
            raise SystemExit(f"ir_bumps: {args.base} has a [power] table of its own, which a copy can't extend")
        for pair in args.replace:
            original, _, analysis = pair.partition("=")
            quoted = f' = "{original}"'
            if base.count(quoted) != 1:
                raise SystemExit(f"ir_bumps: {args.base} names {original} {base.count(quoted)} times, not once")
            base = base.replace(quoted, f' = "{analysis}"')
            lines.append(f"# a copy of {args.base} with {analysis} in place of {original}")
        lines += [base.rstrip("\n"), ""]
    else:
        lines += [f'include = "{args.base}"', ""]
    lines.append("[power]")
    for rail in RAILS:
        points = ", ".join(f'["{args.top_layer}", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
        lines.append(f"sources.{rail} = [{points}]")
    for name, milliwatts in macro_mw.items():
        lines.append(f"macro_mw.{name} = {milliwatts:.4f}")
    out.write_text("\n".join(lines) + "\n")
    summary = {
        "def": str(args.def_file), "pitch_um": pitch, "pad_um": args.pad, "x0_um": x0, "y0_um": y0,
        "die_area_um2": (right - left) * (top - bottom), "bumps": bumps,
        "points": {rail: len(sources[rail]) for rail in RAILS}, "macro_mw": macro_mw,
    }
    Path(out.with_suffix(".json")).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"ir_bumps: wrote {out}")


def fail(reason):
    print(f"CHECK ir_bumps FAIL: {reason}")
    sys.exit(1)


def read_run(report_path, layout_path, fail):
    """The ir check's status, each rail's drop (share, limit, mV, place, status), the power and the layout summary."""
    try:
        report = json.loads(Path(report_path).read_text())
        layout = json.loads(Path(layout_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the run: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\w+)$", item["name"])
        figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)", item.get("text", ""))
        if found and figures:
            drops[found[1]] = (float(figures[1]), float(figures[2]), float(figures[3]), figures[4], item["status"])
    if check["status"] != "pass" and not drops:
        fail(f"the ir check did not run: {'; '.join(item.get('text', '') for item in check.get('items', []))}")
    if set(drops) != set(RAILS):
        fail(f"the ir check gave drops for {sorted(drops)}, not for {list(RAILS)}")
    power = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if power is None:
        fail("the run gives no power figure")
    return check["status"], drops, power, layout


def verdict(args):
    status, drops, power, layout = read_run(args.report, args.layout, fail)

    # Derive the current of the block and of each bump
    share, _, millivolts, _, _ = drops["VDD"]
    volts = millivolts / 1e3 / (share / 100)
    amps = power / 1e3 / volts
    density = amps / layout["die_area_um2"]
    per_bump = density * 2 * layout["pitch_um"] ** 2

    print(f"ir_bumps: {layout['pitch_um']:g} um bump pitch, VDD and VSS alternating, {layout['pad_um']:g} um pads")
    print(f"ir_bumps: {power:.2f} mW at {volts:.2f} V, {amps * 1e3:.1f} mA, {density * 1e6:.2f} A/mm2")
    print(f"ir_bumps: {per_bump * 1e3:.1f} mA a bump in a full array ({2 * layout['pitch_um'] ** 2:g} um2 a bump and rail)")
    print(f"{'net':<5} {'bumps':>5} {'points':>6} {'drop %':>7} {'limit %':>7} {'mV':>6}  worst at")
    for rail in RAILS:
        share, limit, millivolts, where, _ = drops[rail]
        print(f"{rail:<5} {layout['bumps'][rail]:>5} {layout['points'][rail]:>6} {share:>7.3f} {limit:>7g} {millivolts:>6.2f}  {where}")
    worst = max(RAILS, key=lambda rail: drops[rail][0])
    if status != "pass":
        fail(f"{worst} drops {drops[worst][0]:.3f}% at a {layout['pitch_um']:g} um bump pitch, over the limit of {drops[worst][1]:g}%")

    # Scale the drops from the run's power to a power ceiling, if one is named
    if args.ceiling_mw is not None:
        scale = args.ceiling_mw / power
        print(f"ir_bumps: at the ceiling of {args.ceiling_mw:g} mW, {scale:.3f} times the run's power:")
        for rail in RAILS:
            print(f"{rail:<5} {drops[rail][0] * scale:>7.3f} % (at most {drops[rail][1]:g})")
        if drops[worst][0] * scale > drops[worst][1]:
            fail(f"{worst} drops {drops[worst][0] * scale:.3f}% at the ceiling of {args.ceiling_mw:g} mW, "
                 f"over the limit of {drops[worst][1]:g}%")
    print("CHECK ir_bumps PASS")


def main():
    parser = argparse.ArgumentParser(description="IR drop of the top fed at bumps")
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("config")
    config.add_argument("--def", dest="def_file", required=True)
    config.add_argument("--pitch", type=float, required=True)
    config.add_argument("--pad", type=float, required=True)
    config.add_argument("--x0", type=float)
    config.add_argument("--y0", type=float)
    config.add_argument("--top-layer", default="M9")
    config.add_argument("--cross-layer", default="M8")
    config.add_argument("--base", default="signoff/wga_top.toml")
    config.add_argument("--macro-report", action="append", default=[])
    config.add_argument("--macro-gds", action="append", default=[])
    config.add_argument("--replace", action="append", default=[],
                        help="ORIGINAL=ANALYSIS: a file of the base configuration and its analysis view")
    config.add_argument("--out", required=True)
    result = commands.add_parser("verdict")
    result.add_argument("--report", required=True)
    result.add_argument("--layout", required=True)
    result.add_argument("--ceiling-mw", type=float)
    args = parser.parse_args()
    try:
        write_config(args) if args.command == "config" else verdict(args)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            fail(stop.code.removeprefix("ir_bumps: "))
        raise
    except (OSError, ValueError, TypeError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
