# Hand-off read-back
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db as db

LEVELS = ("wga_tile", "wga_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SUPPLIES = {"VDD", "VSS"}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OBSTRUCTION_DATATYPE = 252
OUTLINE = (235, 0)


class Failures:
    def __init__(self):
        self.reasons = []

    def check(self, passed, reason):
        if not passed:
            self.reasons.append(reason)
            print(f"readback: FAIL {reason}", flush=True)
        return passed


def log(message):
    print(f"readback: {message}", flush=True)


def read_lef(path, technology):
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = []
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.obstructions_datatype = OBSTRUCTION_DATATYPE
    layout = db.Layout()
    layout.read(path, options)
    return layout


def labels(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found.add((shape.text.string, info.layer))
    return found


def region(layout, cell, layer, datatypes):
    result = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += db.Region(cell.begin_shapes_rec(index))
    return result


def outline(layout, cell):
    index = layout.find_layer(*OUTLINE)
    boxes = [] if index is None else [shape.bbox() for shape in cell.shapes(index).each()]
    return boxes[0] if len(boxes) == 1 else None


def ports(netlist, level):
    """Bit names of the module's ports, from its declarations."""
    with open(netlist) as file:
        text = file.read()
    start = re.search(rf"^module\s+{re.escape(level)}\s*\(", text, re.M)
    if not start:
        return None
    body = text[start.end():text.find("endmodule", start.end())]
    found = set()
    for direction, first, last, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if first:
                low, high = sorted((int(first), int(last)))
                found.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                found.add(name)
    return found


def run_sta(command, script, environment, log_path):
    started = time.time()
    with open(log_path, "w") as file:
        result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                stdout=file, stderr=subprocess.STDOUT)
    with open(log_path) as file:
        text = file.read()
    return result.returncode, text, time.time() - started


def check_layout(level, folder, technology, failures, tile_gds):
    gds_path = os.path.join(folder, f"{level}.gds")
    lef_path = os.path.join(folder, f"{level}.lef")
    gds = db.Layout()
    gds.read(gds_path)
    lef = read_lef(lef_path, technology)

    # cell names
    gds_tops = [cell.name for cell in gds.top_cells()]
    lef_cells = [cell.name for cell in lef.each_cell()]
    failures.check(gds_tops == [level], f"{level}: GDS top cells {gds_tops}, not [{level}]")
    failures.check(lef_cells == [level], f"{level}: LEF macros {lef_cells}, not [{level}]")
    if gds_tops != [level] or lef_cells != [level]:
        return {}
    top = gds.cell(level)
    macro = lef.cell(level)
    called = [gds.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if cell.is_empty())
    failures.check(not empty, f"{level}: empty cells in the GDS: {' '.join(empty[:10])}")

    # outline
    gds_box = outline(gds, top)
    lef_box = outline(lef, macro)
    failures.check(gds_box is not None and gds_box == lef_box,
                   f"{level}: GDS outline {gds_box} differs from LEF outline {lef_box}")

    # pin names and layers
    layer_names = {}
    for index in lef.layer_indexes():
        info = lef.get_info(index)
        layer_names.setdefault(info.layer, info.name.split(".")[0])
    gds_labels = labels(gds, top)
    lef_labels = labels(lef, macro)
    gds_signals = {label for label in gds_labels if label[0] not in SUPPLIES}
    lef_signals = {label for label in lef_labels if label[0] not in SUPPLIES}
    only_gds = [f"{name} on {layer_names.get(layer, layer)}" for name, layer in sorted(gds_signals - lef_signals)]
    only_lef = [f"{name} on {layer_names.get(layer, layer)}" for name, layer in sorted(lef_signals - gds_signals)]
    failures.check(not only_gds and not only_lef,
                   f"{level}: pins differ, GDS only {', '.join(only_gds[:5]) or 'none'}, "
                   f"LEF only {', '.join(only_lef[:5]) or 'none'}")
    lef_supplies = {name for name, layer in lef_labels if name in SUPPLIES}
    gds_supplies = {name for name, layer in gds_labels if name in SUPPLIES}
    failures.check(lef_supplies == SUPPLIES and gds_supplies == SUPPLIES,
                   f"{level}: supply pins LEF {sorted(lef_supplies)}, GDS {sorted(gds_supplies)}")

    # pin shapes on the GDS metal, and GDS metal under the LEF's pins or obstructions
    metals = sorted({info.layer for info in (gds.get_info(index) for index in gds.layer_indexes())
                     if info.datatype in (0, PIN_DATATYPE) and layer_names.get(info.layer, "").startswith("M")})
    obstructed = []
    for layer in metals:
        name = layer_names[layer]
        pins = region(lef, macro, layer, [PIN_DATATYPE])
        blocked = region(lef, macro, layer, [OBSTRUCTION_DATATYPE])
        if not blocked.is_empty():
            obstructed.append(name)

        # Where the LEF covers the whole outline, the metal's extent tells enough
        if lef_box is not None and (db.Region(lef_box) - blocked - pins).is_empty():
            extent = db.Box()
            for datatype in (0, PIN_DATATYPE):
                index = gds.find_layer(layer, datatype)
                if index is not None:
                    extent += top.bbox(index)
            failures.check(lef_box.contains(extent.p1) and lef_box.contains(extent.p2),
                           f"{level}: GDS metal on {name} reaches outside the outline")
            metal = region(gds, top, layer, [0, PIN_DATATYPE]) if not pins.is_empty() else None
        else:
            metal = region(gds, top, layer, [0, PIN_DATATYPE])
            open_metal = metal - pins - blocked
            failures.check(open_metal.is_empty(),
                           f"{level}: {open_metal.count()} GDS shapes on {name} outside the LEF's pins and obstructions")
        if metal is not None:
            uncovered = pins - metal
            failures.check(uncovered.is_empty(), f"{level}: {uncovered.count()} LEF pin shapes on {name} without GDS metal")

    figures = {
        "cells": len(called),
        "outline": f"{gds_box.width() * gds.dbu:.3f} x {gds_box.height() * gds.dbu:.3f} um" if gds_box else "none",
        "pins": len(lef_signals),
        "pin_layers": sorted({layer_names[layer] for name, layer in lef_signals}),
        "supply_layers": sorted({layer_names[layer] for name, layer in lef_labels if name in SUPPLIES}),
        "obstructed": obstructed,
    }
    log(f"{level} layout: cell {level}, {figures['cells']} cells under it, outline {figures['outline']}, "
        f"{figures['pins']} signal pins on {' '.join(figures['pin_layers'])}, supply pins on "
        f"{' '.join(figures['supply_layers'])}, obstructions on {' '.join(obstructed)}")

    # the tile inside the top
    if tile_gds:
        tile = db.Layout()
        tile.read(tile_gds)
        inner = gds.cell("wga_tile")
        failures.check(inner is not None, f"{level}: no cell wga_tile in the GDS")
        if inner is not None:
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == "wga_tile")
            same = inner.bbox() == tile.top_cell().bbox()
            for index in tile.layer_indexes():
                info = tile.get_info(index)
                other = gds.find_layer(info.layer, info.datatype)
                count = tile.top_cell().shapes(index).size()
                same &= count == (0 if other is None else inner.shapes(other).size())
            failures.check(same, f"{level}: its wga_tile cell differs from the tile's GDS")
            figures["tiles"] = placed
            log(f"{level} layout: wga_tile placed {placed} times, {'equal to' if same else 'NOT equal to'} the tile's GDS")
    figures["labels"] = {name for name, layer in lef_signals}
    return figures


def check_netlists(level, folder, pins, failures):
    plain = ports(os.path.join(folder, f"{level}.v"), level)
    supplied = ports(os.path.join(folder, f"{level}.pg.v"), level)
    failures.check(plain is not None and supplied is not None, f"{level}: a netlist lacks module {level}")
    if plain is None or supplied is None:
        return None
    failures.check(plain == pins, f"{level}: netlist ports differ from LEF pins: "
                   f"{sorted(plain ^ pins)[:5]}")
    failures.check(supplied == plain | SUPPLIES, f"{level}: supply netlist ports are not the netlist's plus VDD and VSS")
    log(f"{level} netlists: {len(plain)} ports, the supply netlist adds {' '.join(sorted(supplied - plain))}")
    return plain


def check_liberty(level, folder, sta, logs, ports_seen, failures):
    script = os.path.join(os.path.dirname(__file__), "liberty_check.tcl")
    unused = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{level}.{corner.lower()}.lib")
        code, text, seconds = run_sta(sta, script, {"HANDOFF_LIB": path, "HANDOFF_LEVEL": level},
                                      os.path.join(logs, f"readback_{level}_{corner}_lib.log"))
        if not failures.check(code == 0 and "CELL " in text, f"{level} {corner} Liberty: the timer could not read it"):
            continue
        pins = {}
        roles = {}
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["PIN"]:
                pins[words[1]] = (words[2], int(words[3]))
            elif words[:1] == ["ARCS"]:
                roles[words[1]] = int(words[2])
        cell = re.search(r"^CELL (\S+)", text, re.M).group(1)
        if ports_seen is not None:
            failures.check(set(pins) == ports_seen, f"{level} {corner} Liberty: pins differ from the netlist ports: "
                           f"{sorted(set(pins) ^ ports_seen)[:5]}")
        for role in ("setup", "hold", "Reg_Clk_to_Q", "min_clock_tree_path", "max_clock_tree_path"):
            failures.check(roles.get(role, 0) > 0, f"{level} {corner} Liberty: no {role} arcs")
        unused[corner] = sorted(name for name, (direction, count) in pins.items() if count == 0)
        log(f"{level} {corner} Liberty: cell {cell}, {len(pins)} pins, arcs "
            + ", ".join(f"{role} {count}" for role, count in sorted(roles.items()))
            + f", {len(unused[corner])} pins without arcs ({' '.join(unused[corner][:3])}{' ...' if len(unused[corner]) > 3 else ''})")
    if len(unused) == len(CORNERS):
        failures.check(len({tuple(names) for names in unused.values()}) == 1,
                       f"{level}: the corners' Liberty differ in the pins without arcs")


def check_sdc(level, folder, failures):
    for mode in MODES:
        with open(os.path.join(folder, f"{level}.{mode}.sdc")) as file:
            text = file.read()
        found = [word for word in ("source", "/opt", "at_mean_arrival") if word in text]
        failures.check(not found, f"{level} {mode} SDC holds {found}")
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}", text))
        log(f"{level} {mode} SDC: {len(text.splitlines())} lines, {'holds ' + ' '.join(found) if found else 'stands alone'}, "
            f"reference pins {' '.join(sorted(references))}")


def timing_jobs(folder):
    tile = os.path.join(folder, "wga_tile")
    jobs = []
    for level in LEVELS:
        here = os.path.join(folder, level)
        for mode in MODES:
            for corner in CORNERS:
                environment = {
                    "HANDOFF_LEVEL": level,
                    "HANDOFF_MODE": mode,
                    "HANDOFF_CORNER": corner,
                    "HANDOFF_NETLISTS": os.path.join(here, f"{level}.v"),
                    "HANDOFF_SPEF": os.path.join(here, f"{level}.{corner.lower()}.spef"),
                    "HANDOFF_SDC": os.path.join(here, f"{level}.{mode}.sdc"),
                    "HANDOFF_MACRO_LIBS": "" if level == "wga_tile" else os.path.join(tile, f"wga_tile.{corner.lower()}.lib"),
                }
                jobs.append((level, mode, corner, environment))
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder with one folder a level")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--sta", required=True, help="timer command line, without the script")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "JSON"), required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--logs", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)
    failures = Failures()
    technology = db.Technology()
    technology.load(arguments.tech)

    # layout, netlists, timing views and constraints of each level
    for level in LEVELS:
        folder = os.path.join(arguments.folder, level)
        tile_gds = os.path.join(arguments.folder, "wga_tile", "wga_tile.gds") if level == "wga_top" else None
        started = time.time()
        figures = check_layout(level, folder, technology, failures, tile_gds)
        log(f"{level} layout read back in {time.time() - started:.0f} s")
        ports_seen = check_netlists(level, folder, figures.get("labels", set()), failures) if figures else None
        check_liberty(level, folder, arguments.sta, arguments.logs, ports_seen, failures)
        check_sdc(level, folder, failures)

    # Time each level, mode and corner in a session of its own
    script = os.path.join(os.path.dirname(__file__), "timing.tcl")
    slacks = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        running = {}
        for level, mode, corner, environment in timing_jobs(arguments.folder):
            log_path = os.path.join(arguments.logs, f"readback_{level}_{mode}_{corner}.log")
            running[pool.submit(run_sta, arguments.sta, script, environment, log_path)] = (level, mode, corner)
        for future in concurrent.futures.as_completed(running):
            level, mode, corner = running[future]
            code, text, seconds = future.result()
            found = re.search(r"^SLACK \S+ \S+ setup (\S+) hold (\S+) unannotated (\d+)$", text, re.M)
            if not failures.check(code == 0 and found, f"{level} {mode} {corner}: the timing session failed"):
                continue
            setup, hold, missing = float(found.group(1)), float(found.group(2)), int(found.group(3))
            failures.check(missing == 0, f"{level} {mode} {corner}: {missing} loaded nets without parasitics")
            slacks[level, mode, corner] = {"setup": setup, "hold": hold}
            log(f"{level} {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps, in {seconds:.0f} s")

    # Compare with sign-off's figures
    reports = {}
    for level, path in arguments.report:
        try:
            with open(path) as file:
                reports[level] = json.load(file).get("figures", {})
        except (OSError, ValueError) as error:
            failures.check(False, f"{level}: no sign-off figures in {path}: {error}")
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner, check in (("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup"),
                                  ("TT", "setup"), ("TT", "hold")):
                key = f"{check}_slack_{mode}_{corner}_ns"
                signed = reports.get(level, {}).get(key)
                measured = slacks.get((level, mode, corner), {}).get(check)
                if not failures.check(signed is not None, f"{level}: sign-off report has no {key}"):
                    continue
                if measured is None:
                    continue
                difference = measured - signed * 1000.0
                agreed = abs(difference) <= arguments.tolerance_ps
                failures.check(agreed, f"{level} {mode} {corner} {check}: {measured:.1f} ps against sign-off's "
                               f"{signed * 1000.0:.1f} ps")
                rows.append((level, mode, corner, check, measured, signed * 1000.0, difference, agreed))

    print()
    print(f"{'level':9} {'mode':6} {'corner':6} {'check':6} {'hand-off ps':>12} {'sign-off ps':>12} {'diff ps':>8}")
    for level, mode, corner, check, measured, signed, difference, agreed in rows:
        print(f"{level:9} {mode:6} {corner:6} {check:6} {measured:12.1f} {signed:12.1f} {difference:8.1f}"
              f"{'' if agreed else '  over ' + str(arguments.tolerance_ps)}")
    print()
    if failures.reasons:
        print(f"CHECK handoff_readback FAIL: {len(failures.reasons)} faults, first: {failures.reasons[0]}")
        sys.exit(1)
    print("CHECK handoff_readback PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK handoff_readback FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
