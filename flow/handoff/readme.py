# Hand-off notes
import argparse
import os
import re

VIEWS = {
    "wga_tile": [
        ("wga_tile.gds", "layout as signed off, all cells merged"),
        ("wga_tile.lef", "abstract: outline, {lef}"),
        ("wga_tile.ss.lib", "timing view at SS (0.63 V, 100 C), with the wires as the router extracts them"),
        ("wga_tile.tt.lib", "timing view at TT (0.70 V, 25 C), written the same way"),
        ("wga_tile.ff.lib", "timing view at FF (0.77 V, 0 C), written the same way"),
        ("wga_tile.v", "netlist as signed off, without fill, tap and decap cells"),
        ("wga_tile.pg.v", "netlist with VDD and VSS pins, taps and decaps, without fill cells"),
        ("wga_tile.ss.spef", "parasitics for the SS corner"),
        ("wga_tile.tt.spef", "parasitics for the TT corner (the same extraction, see below)"),
        ("wga_tile.ff.spef", "parasitics for the FF corner (the same extraction)"),
        ("wga_tile.func.sdc", "constraints of the functional mode"),
        ("wga_tile.shift.sdc", "constraints of the scan shift mode"),
    ],
    "wga_top": [
        ("wga_top.gds", "layout as signed off, all cells merged, with the tile's layout as cell wga_tile"),
        ("wga_top.lef", "abstract: outline, {lef}"),
        ("wga_top.ss.lib", "timing view at SS (0.63 V, 100 C), with the tiles' views inside"),
        ("wga_top.tt.lib", "timing view at TT (0.70 V, 25 C), written the same way"),
        ("wga_top.ff.lib", "timing view at FF (0.77 V, 0 C), written the same way"),
        ("wga_top.v", "netlist as signed off, the tiles as instances of wga_tile, without fill, tap and decap cells"),
        ("wga_top.pg.v", "netlist with VDD and VSS pins, taps and decaps, without fill cells"),
        ("wga_top.ss.spef", "parasitics of the top's own nets for the SS corner"),
        ("wga_top.tt.spef", "parasitics for the TT corner (the same extraction, see below)"),
        ("wga_top.ff.spef", "parasitics for the FF corner (the same extraction)"),
        ("wga_top.func.sdc", "constraints of the functional mode"),
        ("wga_top.shift.sdc", "constraints of the scan shift mode"),
    ],
}


def abstract(path):
    """Say which layers hold the signal pins, the supply pins and the obstructions."""
    with open(path) as file:
        text = file.read()
    signal, supply, blocked = set(), set(), []
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        (supply if "USE POWER" in body or "USE GROUND" in body else signal).update(layers)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END", text, re.M | re.S)
    if obstruction:
        blocked = [layer for layer in re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if layer.startswith("M")]
    if not signal or not supply or not blocked:
        raise SystemExit(f"readme: {path} lacks signal pins, supply pins or obstructions")
    return (f"signal pins on {' '.join(sorted(signal))}, VDD and VSS pins on {' '.join(sorted(supply))}, "
            f"obstructions over the whole block on {' '.join(blocked)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(VIEWS))
    parser.add_argument("--source", required=True, help="folder of the routed database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--budgets", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    rows = []
    for path in arguments.budgets:
        with open(path) as file:
            rows += [line.split() for line in file if line.strip()]
    if not rows:
        raise SystemExit(f"readme: no port budget reference in {arguments.budgets}")

    lines = [
        f"{level} hand-off views",
        "",
        f"Written by make handoff from the routed database in {os.path.realpath(arguments.source)}",
        "(6_final.*). Times are in ps and capacitances in fF, as in the kit's Liberty.",
        "",
    ]
    width = max(len(name) for name, _ in VIEWS[level])
    described = abstract(arguments.lef)
    lines += [f"{name:{width}}  {text.format(lef=described)}" for name, text in VIEWS[level]]
    if level == "wga_top":
        lines += ["", "Time the top with the tile's views (wga_tile.ss.lib, .tt.lib, .ff.lib) or with",
                  "its netlist and SPEF on each wga_tile instance."]
    lines += [
        "",
        "Parasitics",
        "",
        "The ASAP7 platform has one extraction rule set (rcx_patterns.rules), with no",
        "minimum or maximum RC corner. All three SPEF files hold the same extraction",
        "with those rules and the platform's via resistances, as sign-off's own",
        "parasitics do. They are named by corner so that each timing corner reads its",
        "own file. The timing views come from the same layout, the tile's with the",
        "router's own extraction as in the abstract that the top was signed off with.",
        "",
        "Port budgets",
        "",
        "Every set_input_delay and set_output_delay in the SDC counts from the clock",
        "arrival at its -reference_pin, a register clock pin of this level. That pin",
        "was chosen as the one nearest the mean clock arrival over all register clock",
        "pins of the level (hardened blocks left out) at all three corners, so each",
        "port budget is relative to that mean arrival. The mean and the reference",
        "pin's arrival, midway between early and late, in ps:",
        "",
        f"{'mode':8} {'clock':9} {'corner':6} {'mean':>8} {'pin':>8} {'offset':>7}  reference pin",
    ]
    for mode, clock, corner, mean, pin, offset, name in rows:
        lines.append(f"{mode:8} {clock:9} {corner:6} {float(mean):8.1f} {float(pin):8.1f} {float(offset):7.1f}  {name}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
