# Electromigration of the supply grids

import argparse
import gzip
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

# Black's equation: the test, the use condition and the life to reach
TEST_HOURS = 300.0
TEST_MA_CM2 = 2.0
TEST_CELSIUS = 250.0
ACTIVATION_EV = 0.8
BOLTZMANN_EV_K = 8.617e-5
USE_CELSIUS = 105.0
LIFE_HOURS = 10 * 8760.0
FAILURE_QUANTILE = 3.0902
LOGNORMAL_SIGMA = 0.4
CURRENT_EXPONENTS = (1, 2)

COPPER_OHM_M = 1.68e-8
SUPPLY_V = 0.7
CSV_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
              "Node1 Layer,Node1 X location,Node1 Y location,Current")
TOLERANCE = 1.0
GRID_UM = 2.0
CLOCK_LISTED = 10
SHOWN = 20

# The solver merges the nodes on a shape that lie within half of its node
# pitch, which is 10 layer pitches and at most 10 um.
COMPACT_UM = 2.5
NODE_PITCHES = 10
NODE_PITCH_MAX_UM = 10.0

# Point (x, y) of a master w wide and h high, placed at the origin
ORIENTS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class Stop(Exception):
    pass


class Grid:
    def __init__(self, step):
        self.step = step
        self.bins = defaultdict(list)

    def add(self, box, item, margin=0.0):
        step = self.step
        for i in range(int((box[0] - margin) // step), int((box[2] + margin) // step) + 1):
            for j in range(int((box[1] - margin) // step), int((box[3] + margin) // step) + 1):
                self.bins[i, j].append(item)

    def find(self, x, y):
        return self.bins.get((int(x // self.step), int(y // self.step)), ())


def place(box, orient, x, y, width=0, height=0):
    if orient not in ORIENTS:
        raise Stop(f"orientation {orient} is not read")
    ax, ay = ORIENTS[orient](box[0], box[1], width, height)
    bx, by = ORIENTS[orient](box[2], box[3], width, height)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def ordered(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def black_limit():
    kelvin = 273.15
    thermal = math.exp(ACTIVATION_EV / BOLTZMANN_EV_K * (1 / (USE_CELSIUS + kelvin) - 1 / (TEST_CELSIUS + kelvin)))
    spread = math.exp(FAILURE_QUANTILE * LOGNORMAL_SIGMA)
    needed = LIFE_HOURS * spread / TEST_HOURS
    limits = {n: TEST_MA_CM2 / (needed / thermal) ** (1 / n) for n in CURRENT_EXPONENTS}
    limit = float(f"{min(limits.values()):.2g}")
    print(f"em: Black's equation, from a median life of {TEST_HOURS:g} h at {TEST_MA_CM2:g} MA/cm2 and "
          f"{TEST_CELSIUS:g} C, Ea {ACTIVATION_EV:g} eV")
    print(f"em:   temperature factor from {TEST_CELSIUS:g} C to {USE_CELSIUS:g} C: {thermal:.1f}")
    print(f"em:   {LIFE_HOURS:g} h to 0.1% failures at sigma {LOGNORMAL_SIGMA:g} needs a median of "
          f"{LIFE_HOURS * spread:.0f} h ({spread:.3f} x), {needed:.1f} x the test's")
    print("em:   " + ", ".join(f"n = {n}: {value:.3f} MA/cm2" for n, value in limits.items())
          + f"; the lower, to two digits: {limit:g} MA/cm2")
    return limit


def read_thickness(path):
    """Thickness in nm of each metal, from its resistance per square in the extraction rules."""
    pattern = r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n[^\n]*?([\d.eE+-]+)[ \t]*$"
    thickness = {}
    for number, width, kohm_um in re.findall(pattern, Path(path).read_text(), re.M):
        ohm_square = float(kohm_um) * 1e3 * float(width)
        if ohm_square > 0:
            thickness.setdefault(f"M{number}", COPPER_OHM_M / ohm_square * 1e9)
    return thickness


def lef_text(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return re.sub(r'"[^"]*"', '""', text)


def lef_shapes(body, units):
    shapes, layer = [], None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, ordered(*(round(float(value) * units) for value in words[-4:]))))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            raise Stop(f"a LEF {words[0]} is not read")
    return shapes


def read_tech(path, units):
    text = lef_text(path)
    tech = {"kinds": {}, "widths": {}, "pitches": {}, "routing": [], "cut_between": {}, "vias": {}}
    order = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or name in tech["kinds"]:
            continue
        tech["kinds"][name] = kind[1]
        order.append(name)
        if kind[1] != "ROUTING":
            continue
        tech["routing"].append(name)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            tech["widths"][name] = round(float(width[1]) * units)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)\s*([\d.]*)\s*;", body, re.M)
        if pitch:
            # A layer with an x and a y pitch is spaced by the one across its preferred direction.
            horizontal = re.search(r"^\s*DIRECTION\s+HORIZONTAL\s*;", body, re.M)
            tech["pitches"][name] = round(float(pitch[2] if pitch[2] and horizontal else pitch[1]) * units)
    for index in range(1, len(order) - 1):
        if tech["kinds"][order[index]] == "CUT":
            tech["cut_between"][order[index - 1], order[index + 1]] = order[index]
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        shapes = defaultdict(list)
        for layer, box in lef_shapes(body, units):
            shapes[layer].append(box)
        tech["vias"][name] = via_from_shapes(name, shapes, tech)
    return tech


def via_from_shapes(name, shapes, tech):
    cuts = [layer for layer in shapes if tech["kinds"].get(layer) == "CUT"]
    metals = sorted((layer for layer in shapes if layer in tech["routing"]), key=tech["routing"].index)
    if len(cuts) != 1 or len(metals) != 2:
        raise Stop(f"via {name} is not one cut layer between two metals")
    return {"bottom": metals[0], "cut": cuts[0], "top": metals[1], "metal": {m: shapes[m] for m in metals},
            "cuts": np.array(shapes[cuts[0]], dtype=float).reshape(-1, 4)}


def def_via(words, tech):
    name, fields, shapes = words[1], {}, defaultdict(list)
    starts = [i for i, word in enumerate(words) if word == "+"] + [len(words)]
    for start, end in zip(starts, starts[1:]):
        key, values = words[start + 1], words[start + 2:end]
        if key == "RECT":
            numbers = [int(value) for value in values[1:] if value not in "()"]
            shapes[values[0]].append(ordered(*numbers))
        elif key in ("POLYGON", "PATTERN"):
            raise Stop(f"via {name} has a {key}, which is not read")
        else:
            fields[key] = [int(value) if re.fullmatch(r"-?\d+", value) else value for value in values]
    if "CUTSIZE" not in fields:
        return via_from_shapes(name, shapes, tech)

    # Lay out the cut array of a generated via
    width, height = fields["CUTSIZE"]
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = fields["CUTSPACING"]
    rows, columns = fields.get("ROWCOL", (1, 1))
    origin_x, origin_y = fields.get("ORIGIN", (0, 0))
    enclosure, offset = fields["ENCLOSURE"], fields.get("OFFSET", (0, 0, 0, 0))
    span_x, span_y = columns * width + (columns - 1) * space_x, rows * height + (rows - 1) * space_y
    corners = [(origin_x - span_x / 2 + c * (width + space_x), origin_y - span_y / 2 + r * (height + space_y))
               for r in range(rows) for c in range(columns)]
    metal = {}
    for layer, side in ((bottom, 0), (top, 2)):
        x, y = origin_x + offset[side], origin_y + offset[side + 1]
        reach_x, reach_y = span_x / 2 + enclosure[side], span_y / 2 + enclosure[side + 1]
        metal[layer] = [(x - reach_x, y - reach_y, x + reach_x, y + reach_y)]
    return {"bottom": bottom, "cut": cut, "top": top, "metal": metal,
            "cuts": np.array([(x, y, x + width, y + height) for x, y in corners], dtype=float)}


def read_macros(paths, units):
    macros = {}
    for path in paths:
        text = lef_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
            dx, dy = (round(float(value) * units) for value in origin.groups()) if origin else (0, 0)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
                    pins[pin] = [(layer, (a + dx, b + dy, c + dx, d + dy))
                                 for layer, (a, b, c, d) in lef_shapes(pin_body, units)]
            macros[name] = (round(float(size[1]) * units), round(float(size[2]) * units), pins)
    return macros


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    return found[1] if found else ""


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            yield words


def point(words, i, last):
    """The point that opens at words[i], '*' taken from the last one, and the index after it."""
    end = words.index(")", i)
    x, y = words[i + 1:i + 3]
    return (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)), end + 1


def walk_net(words, special):
    """Connections, wire segments and vias of one net of the NETS or SPECIALNETS section."""
    net = {"name": words[1], "pins": [], "wires": [], "vias": [], "rects": [], "use": None, "rule": None}
    layer = width = taper = last = None
    i = 2
    while i < len(words):
        word = words[i]
        key = words[i + 1] if word == "+" and i + 1 < len(words) else None
        if word == "(" and layer is None:
            net["pins"].append(tuple(words[i + 1:i + 3]))
            i = words.index(")", i) + 1
        elif word == "NEW" or key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            i += 1 if word == "NEW" else 3 if key == "SHIELD" else 2
            layer, last, taper = words[i], None, None
            i += 1
            if special:
                width, i = int(words[i]), i + 1
        elif key == "RECT":
            rect_layer = words[i + 2]
            low, i = point(words, i + 3, None)
            high, i = point(words, i, None)
            net["rects"].append((rect_layer, ordered(*low, *high)))
        elif key in ("USE", "NONDEFAULTRULE"):
            net["use" if key == "USE" else "rule"] = words[i + 2]
            i += 3
        elif key in ("SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                     "XTALK", "FREQUENCY"):
            i += 3
        elif word == "+":
            raise Stop(f"net {net['name']}: '+ {key}' is not read")
        elif word == "(":
            here, i = point(words, i, last)
            if last is not None and here != last:
                net["wires"].append((layer, width, taper, last, here))
            last = here
        elif word == "RECT":
            i = words.index(")", i) + 1
        elif word == "MASK":
            i += 2
        elif word == "VIRTUAL":
            last, i = point(words, i + 1, last)
        elif word in ("TAPER", "TAPERRULE"):
            taper, i = ("", i + 1) if word == "TAPER" else (words[i + 1], i + 2)
        elif layer is not None and last is not None:
            orient, i = (words[i + 1], i + 2) if i + 1 < len(words) and words[i + 1] in ORIENTS else ("N", i + 1)
            if i < len(words) and words[i] == "DO":
                columns, rows, step_x, step_y = (int(words[j]) for j in (i + 1, i + 3, i + 5, i + 6))
                i += 7
            else:
                columns, rows, step_x, step_y = 1, 1, 0, 0
            net["vias"] += [(word, last[0] + c * step_x, last[1] + r * step_y, orient)
                            for c in range(columns) for r in range(rows)]
        else:
            raise Stop(f"net {net['name']}: '{word}' is not read")
    return net


def read_layout(args):
    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    tech = read_tech(args.tech_lef, units)
    macros = read_macros(args.macro_lef, units)
    vias = dict(tech["vias"])
    for words in statements(section(text, "VIAS")):
        vias[words[1]] = def_via(words, tech)
    component = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    components = {name: (master, int(x), int(y), orient)
                  for name, master, x, y, orient in component.findall(section(text, "COMPONENTS"))}

    # Collect the wires and vias of each supply net
    supplies = {}
    for words in statements(section(text, "SPECIALNETS")):
        net = walk_net(words, special=True)
        if net["use"] not in ("POWER", "GROUND"):
            continue
        rects, placed = defaultdict(list), defaultdict(list)
        for layer, width, _, start, end in net["wires"]:
            # The layout database holds a special wire end to end, with no extension past its points.
            if start[0] != end[0] and start[1] != end[1]:
                raise Stop(f"{net['name']}: a diagonal {layer} wire from {start} to {end} is not read")
            half_x, half_y = (width / 2, 0) if start[0] == end[0] else (0, width / 2)
            box = ordered(*start, *end)
            rects[layer].append((box[0] - half_x, box[1] - half_y, box[2] + half_x, box[3] + half_y))
        for layer, box in net["rects"]:
            rects[layer].append(box)
        for name, x, y, orient in net["vias"]:
            if name not in vias:
                raise Stop(f"via {name} of {net['name']} is defined neither in the DEF nor in the technology LEF")
            for layer, boxes in vias[name]["metal"].items():
                rects[layer] += [place(box, orient, x, y) for box in boxes]
            cuts = np.array([place(box, orient, x, y) for box in vias[name]["cuts"]], dtype=float).reshape(-1, 4)
            placed[vias[name]["cut"]].append((name, cuts))
        supplies[net["name"]] = {"rects": rects, "vias": placed, "pins": net["pins"], "sources": defaultdict(int),
                                 "macro_rects": defaultdict(list)}

    # Add the design's pins, which the solver takes as wires
    for words in statements(section(text, "PINS")):
        found = re.search(r"\+ NET (\S+)", " ".join(words))
        if not found or found[1] not in supplies:
            continue
        supply, pending = supplies[found[1]], []
        for i, word in enumerate(words):
            if word == "LAYER":
                j = words.index("(", i)
                low, j = point(words, j, None)
                high, _ = point(words, j, None)
                pending.append((words[i + 1], ordered(*low, *high)))
            elif word in ("PLACED", "FIXED", "COVER"):
                for layer, box in pending:
                    supply["rects"][layer].append(place(box, words[i + 5], int(words[i + 2]), int(words[i + 3])))
                    supply["sources"]["its own pins"] += 1
                pending = []
            elif word in ("POLYGON", "VIA"):
                raise Stop(f"pin {words[1]} of {found[1]} has a {word}, which is not read")

    # Add the supply pins of the placed macros
    for supply in supplies.values():
        every = {pin for inst, pin in supply["pins"] if inst == "*"}
        named = {(inst, pin) for inst, pin in supply["pins"] if inst != "*"}
        for inst, (master, x, y, orient) in components.items():
            width, height, pins = macros.get(master, (0, 0, {}))
            for pin, boxes in pins.items():
                if pin in every or (inst, pin) in named:
                    for layer, box in boxes:
                        supply["macro_rects"][layer].append(place(box, orient, x, y, width, height))
                        supply["sources"][f"{master} pins"] += 1
    return {"text": text, "units": units, "tech": tech, "vias": vias, "components": components, "supplies": supplies}


def read_landings(args, tech, units):
    """Where the top's vias land on the block's pins: net, place relative to the block, cuts and cut area."""
    text = Path(args.landings).read_text()
    if int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1]) != units:
        raise Stop(f"{args.landings} counts in other units than {args.def_file}")
    vias = dict(tech["vias"])
    for words in statements(section(text, "VIAS")):
        vias[words[1]] = def_via(words, tech)
    component = re.compile(rf"^\s*- {re.escape(args.landing_instance)} (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) "
                           r"\( (-?\d+) (-?\d+) \) (\w+)", re.M)
    found = component.search(section(text, "COMPONENTS"))
    if not found:
        raise Stop(f"{args.landings} places no {args.landing_instance}")
    if found[4] != "N":
        raise Stop(f"{args.landing_instance} is placed {found[4]}; only unrotated blocks are read")
    x0, y0 = int(found[2]), int(found[3])
    die = tuple(map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                   Path(args.def_file).read_text(), re.M).groups()))
    landings = defaultdict(list)
    for words in statements(section(text, "SPECIALNETS")):
        net = walk_net(words, special=True)
        if net["use"] not in ("POWER", "GROUND"):
            continue
        for name, x, y, orient in net["vias"]:
            via = vias.get(name)
            if via is None:
                raise Stop(f"via {name} of {net['name']} in {args.landings} is not defined")
            if via["bottom"] != args.landing_layer or not (die[0] <= x - x0 <= die[2] and die[1] <= y - y0 <= die[3]):
                continue
            cuts = via["cuts"]
            area = float(((cuts[:, 2] - cuts[:, 0]) * (cuts[:, 3] - cuts[:, 1])).sum())
            size = (cuts[0, 2] - cuts[0, 0], cuts[0, 3] - cuts[0, 1])
            landings[net["name"]].append((via["cut"], x - x0, y - y0, len(cuts), area, size))
    return landings


def judge_landings(net, rows, landings, tech, scale, limit, units, problems, landed=None):
    """Current into each landing: the sum over the rows that meet at the block's node nearest to it."""
    if not landings:
        problems.append(f"{net}: no landings of the top's vias on this block")
        return None
    layer = landings[0][0]
    low = next(pair for pair, name in tech["cut_between"].items() if name == layer)[0]
    reach = merge_radius(tech, low, units)
    ends = defaultdict(float)
    for row in rows:
        for side in (0, 3):
            if row[side] == low:
                ends[row[side + 1], row[side + 2]] += row[6]
    grid = Grid(GRID_UM * units)
    for place_ in ends:
        grid.add((*place_, *place_), place_, reach)
    amps, areas, missing = [], [], 0
    for _, x, y, count, area, _ in landings:
        near = [p for p in grid.find(x, y) if math.dist(p, (x, y)) <= reach]
        if not near:
            missing += 1
            amps.append(0.0)
        else:
            amps.append(ends[min(near, key=lambda p: math.dist(p, (x, y)))])
        areas.append(area)
    if missing:
        problems.append(f"{net} {layer} landings: {missing} with no {low} node of the block within reach")
    amps = np.array(amps) * scale
    areas = np.array(areas)
    density = amps / (areas / units ** 2 * 1e-8) / 1e6
    if landed is not None:
        landed += [(net, x / units, y / units, float(a)) for (_, x, y, _, _, _), a in zip(landings, amps)]
    worst = int(density.argmax())
    _, x, y, count, area, size = landings[worst]
    line = {"elements": len(landings), "from_um": [x / units, y / units], "to_um": [x / units, y / units],
            "current_ma": float(amps[worst] * 1e3), "section": f"{count} x {size[0] / units:.3f}x{size[1] / units:.3f} um",
            "density_ma_cm2": float(density[worst]), "margin": float(limit / density[worst]) if density[worst] else None,
            "over": int((density > limit).sum())}
    print(f"em: {net}: {len(landings)} {layer} landings of the top on {low}, fed at the run's sources")
    return f"{layer} landings", line


def read_currents(path, units):
    rows, bad = [], []
    with open(path) as stream:
        header = stream.readline().strip()
        if header != CSV_HEADER:
            raise Stop(f"{path} starts with '{header}', not the header of a current table")
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            if fields == [""]:
                continue
            try:
                if len(fields) != 7:
                    raise ValueError
                # Round to a tenth of a DEF unit so that equal places compare equal.
                x0, y0, x1, y1 = (round(float(fields[k]) * units, 1) for k in (1, 2, 4, 5))
                rows.append((fields[0], x0, y0, fields[3], x1, y1, abs(float(fields[6]))))
            except ValueError:
                bad.append(f"line {number}: {line.strip()}")
    return rows, bad


def wire_widths(rows, grid):
    """Width of each wire row: the widest shape holding both ends, else the widest holding its middle."""
    widths, unplaced = [], []
    for index, (_, x0, y0, _, x1, y1, _) in enumerate(rows):
        left, bottom, right, top = ordered(x0, y0, x1, y1)
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        along_x = right - left > top - bottom
        candidates = [(a - TOLERANCE, b - TOLERANCE, c + TOLERANCE, d + TOLERANCE, d - b if along_x else c - a)
                      for a, b, c, d in grid.find(middle_x, middle_y)]
        best = max((width for a, b, c, d, width in candidates
                    if a <= left and right <= c and b <= bottom and top <= d), default=0)
        if not best:
            best = max((width for a, b, c, d, width in candidates
                        if a <= middle_x <= c and b <= middle_y <= d), default=0)
        if not best:
            unplaced.append(index)
        widths.append(best)
    return widths, unplaced


def merge_radius(tech, layer, units):
    return min(NODE_PITCH_MAX_UM * units, NODE_PITCHES * tech["pitches"][layer]) / 2 + TOLERANCE


def merge_cuts(centres, nodes, reach):
    """Node that each cut's own node merges into, in the solver's order: first nodes beside the cut array, then
    those on its centre lines, then the rest, each by x and then y, and each taking the cuts within reach."""
    by_x = np.argsort(centres[:, 0], kind="stable")
    xs = centres[by_x, 0]
    low, high = centres.min(axis=0) - TOLERANCE, centres.max(axis=0) + TOLERANCE
    beside = ((nodes < low) | (nodes > high)).any(axis=1)
    central = (np.abs(nodes - (low + high) / 2) <= TOLERANCE).any(axis=1)
    owner = np.full(len(centres), -1)
    for k in np.lexsort((nodes[:, 1], nodes[:, 0], np.where(beside, 0, np.where(central, 1, 2)))):
        found = by_x[np.searchsorted(xs, nodes[k, 0] - reach):np.searchsorted(xs, nodes[k, 0] + reach, side="right")]
        found = found[(np.abs(centres[found, 1] - nodes[k, 1]) <= reach) & (owner[found] < 0)]
        owner[found] = k
    left = np.flatnonzero(owner < 0)
    if len(left):
        owner[left] = np.abs(centres[left, None, :] - nodes[None]).max(axis=2).argmin(axis=1)
    return owner


def distinct(points):
    index = {}
    of = [index.setdefault(point, len(index)) for point in points]
    return np.array(list(index), dtype=float), of


def via_cuts(rows, placed, reach_low, reach_high, units):
    """Cuts and cut area of each via row, from the placed vias whose cuts lie within reach of both its nodes."""
    grid = Grid(GRID_UM * units)
    boxes = [(c[:, 0].min(), c[:, 1].min(), c[:, 2].max(), c[:, 3].max()) if len(c) else None for _, c in placed]
    for index, box in enumerate(boxes):
        if box:
            grid.add(box, index, max(reach_low, reach_high))

    def gap(index, x, y):
        box = boxes[index]
        return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0)

    # Find the vias of each row
    members = defaultdict(list)
    unplaced, beside = [], 0
    for row_index, (_, x0, y0, _, x1, y1, _) in enumerate(rows):
        holders = [i for i in set(grid.find(x0, y0)) | set(grid.find(x1, y1))
                   if gap(i, x0, y0) <= reach_low and gap(i, x1, y1) <= reach_high]
        if not holders:
            unplaced.append(row_index)
        elif min(min(gap(i, x0, y0), gap(i, x1, y1)) for i in holders) > TOLERANCE:
            beside += 1
        for via_index in holders:
            members[via_index].append(row_index)
    empty = sorted({placed[i][0] for i in members if not len(placed[i][1])})
    if empty:
        raise Stop(f"vias with no cuts: {', '.join(empty)}")

    # A compact via array shares its current among all of its cuts, so each
    # of its rows takes a share of the array's cut area in proportion to its
    # current. A longer array, such as a rail's, is judged piece by piece:
    # each cut goes to the row that joins the nodes its two ends merge into.
    counts, areas = np.zeros(len(rows), dtype=int), np.zeros(len(rows))
    sizes = [set() for _ in rows]
    raised = 0
    for via_index, row_list in members.items():
        cuts = placed[via_index][1]
        cut_areas = (cuts[:, 2] - cuts[:, 0]) * (cuts[:, 3] - cuts[:, 1])
        span = max(cuts[:, 2].max() - cuts[:, 0].min(), cuts[:, 3].max() - cuts[:, 1].min())
        if span <= COMPACT_UM * units:
            currents = np.array([rows[i][6] for i in row_list])
            total = currents.sum()
            for k, row_index in enumerate(row_list):
                share = currents[k] / total if total > 0 else 1.0 / len(row_list)
                counts[row_index] += len(cuts)
                areas[row_index] += cut_areas.sum() * share
                sizes[row_index].add((cuts[0, 2] - cuts[0, 0], cuts[0, 3] - cuts[0, 1]))
            continue
        centres = np.column_stack(((cuts[:, 0] + cuts[:, 2]) / 2, (cuts[:, 1] + cuts[:, 3]) / 2))
        lows, low_of = distinct([rows[i][1:3] for i in row_list])
        highs, high_of = distinct([rows[i][4:6] for i in row_list])
        starts, ends = lows[low_of], highs[high_of]
        pair_row = {pair: k for k, pair in enumerate(zip(low_of, high_of))}
        owner = np.array([pair_row.get(pair, -1) for pair in zip(merge_cuts(centres, lows, reach_low),
                                                                  merge_cuts(centres, highs, reach_high))])
        for c in np.flatnonzero(owner < 0):
            # A pair that is no row goes to the row nearest to the cut by both of its nodes.
            owner[c] = (((starts - centres[c]) ** 2).sum(axis=1) + ((ends - centres[c]) ** 2).sum(axis=1)).argmin()
        taken = np.bincount(owner, minlength=len(row_list))
        area = np.bincount(owner, weights=cut_areas, minlength=len(row_list))
        for k, row_index in enumerate(row_list):
            if not taken[k]:
                # Every via connection of the solver holds a cut, so a row given none takes its nearest one.
                nearest = (((centres - starts[k]) ** 2).sum(axis=1) + ((centres - ends[k]) ** 2).sum(axis=1)).argmin()
                taken[k], area[k] = 1, cut_areas[nearest]
                raised += 1
            counts[row_index] += taken[k]
            areas[row_index] += area[k]
            sizes[row_index].add((cuts[0, 2] - cuts[0, 0], cuts[0, 3] - cuts[0, 1]))
    return counts, areas, sizes, unplaced, beside, raised


def show_row(row, units):
    return (f"{row[0]} ({row[1] / units:.3f}, {row[2] / units:.3f}) - "
            f"{row[3]} ({row[4] / units:.3f}, {row[5] / units:.3f}) {row[6]:.4g} A")


def summary(rows, density, amps, limit, units, section_of):
    worst = int(density.argmax())
    row = rows[worst]
    return {"elements": len(rows), "from_um": [row[1] / units, row[2] / units], "to_um": [row[4] / units, row[5] / units],
            "current_ma": float(amps[worst] * 1e3), "section": section_of(worst),
            "density_ma_cm2": float(density[worst]),
            "margin": float(limit / density[worst]) if density[worst] > 0 else None,
            "over": int((density > limit).sum())}


def judge_net(net, rows, supply, layout, thickness, scale, limit, problems, dump=None):
    units, tech = layout["units"], layout["tech"]
    wires, vias, links = defaultdict(list), defaultdict(list), 0
    for row in rows:
        lower, upper = row[0], row[3]
        if lower == upper and (row[1], row[2]) != (row[4], row[5]):
            wires[lower].append(row)
        elif (lower, upper) in tech["cut_between"]:
            vias[tech["cut_between"][lower, upper]].append(row)
        elif (upper, lower) in tech["cut_between"]:
            vias[tech["cut_between"][upper, lower]].append((upper, *row[4:6], lower, *row[1:3], row[6]))
        else:
            links += 1
    print(f"em: {net}: {len(rows)} rows, {links} solver terminal links (not metal, not judged)")

    # Set apart the rows on the placed blocks' supply pins, and the vias that
    # land on them. The solver draws each block's current at the centres of
    # its pin shapes, so their currents here are not the block's own, and
    # the block's run fed at these landings judges them.
    blocks = {}
    for layer, boxes in supply["macro_rects"].items():
        blocks[layer] = Grid(GRID_UM * units)
        for box in boxes:
            blocks[layer].add(box, box, TOLERANCE)

    def on_block(layer, x, y):
        return layer in blocks and any(a - TOLERANCE <= x <= c + TOLERANCE and b - TOLERANCE <= y <= d + TOLERANCE
                                       for a, b, c, d in blocks[layer].find(x, y))

    apart = defaultdict(list)
    for layer in list(wires):
        keep = []
        for row in wires[layer]:
            if on_block(layer, *row[1:3]) and on_block(layer, *row[4:6]):
                apart[layer].append(row)
            else:
                keep.append(row)
        wires[layer] = keep
    for cut in list(vias):
        low = next(pair for pair, name in tech["cut_between"].items() if name == cut)[0]
        keep = []
        for row in vias[cut]:
            (apart[cut] if on_block(low, *row[1:3]) else keep).append(row)
        vias[cut] = keep
    if any(apart.values()):
        print(f"em: {net}: " + ", ".join(f"{len(rows)} {layer} rows" for layer, rows in apart.items() if rows)
              + " on the placed blocks' pins, not judged here")

    # Judge the wires
    table = {}
    for layer in sorted(wires, key=tech["routing"].index):
        if not wires[layer]:
            continue
        grid = Grid(GRID_UM * units)
        for box in supply["rects"].get(layer, []):
            grid.add(box, box, TOLERANCE)
        widths, unplaced = wire_widths(wires[layer], grid)
        if unplaced:
            problems.append(f"{net} {layer}: {len(unplaced)} rows on no {layer} shape of the net")
            for index in unplaced[:SHOWN]:
                print(f"em: {net} {layer} row on no shape: {show_row(wires[layer][index], units)}")
        if layer not in thickness:
            problems.append(f"{net} {layer}: no thickness in the extraction rules")
            print(f"em: {net} {layer}: no thickness in the extraction rules, {len(wires[layer])} rows not judged")
            continue
        amps = np.array([row[6] for row in wires[layer]]) * scale
        width = np.array(widths, dtype=float) / units
        with np.errstate(divide="ignore", invalid="ignore"):
            density = np.where(width > 0, amps / (width * 1e-4 * thickness[layer] * 1e-7) / 1e6, 0.0)
        table[layer] = summary(wires[layer], density, amps, limit, units, lambda i: f"{width[i]:.3f} um")
        if dump is not None:
            dump += [(net, layer, wires[layer][i], amps[i], density[i], f"{width[i]:.3f} um")
                     for i in np.flatnonzero(density > dump.fraction * limit)]

    # Judge the vias
    for cut in sorted(vias, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        if not vias[cut]:
            continue
        low, high = next(pair for pair, name in tech["cut_between"].items() if name == cut)
        counts, areas, sizes, unplaced, beside, raised = via_cuts(
            vias[cut], supply["vias"].get(cut, []), merge_radius(tech, low, units), merge_radius(tech, high, units),
            units)
        if unplaced:
            problems.append(f"{net} {cut}: {len(unplaced)} via rows in no placed via of the net")
            for index in unplaced[:SHOWN]:
                print(f"em: {net} {cut} row in no via: {show_row(vias[cut][index], units)}")
        if beside or raised:
            print(f"em: {net} {cut}: {beside} rows with both nodes beside the cuts of their via, "
                  f"{raised} rows given no cut take their nearest one")
        amps = np.array([row[6] for row in vias[cut]]) * scale
        with np.errstate(divide="ignore", invalid="ignore"):
            density = np.where(areas > 0, amps / (areas / units ** 2 * 1e-8) / 1e6, 0.0)
        table[cut] = summary(vias[cut], density, amps, limit, units, lambda i: f"{counts[i]} x " + "/".join(
            f"{w / units:.3f}x{h / units:.3f}" for w, h in sorted(sizes[i])) + " um")
        if dump is not None:
            dump += [(net, cut, vias[cut][i], amps[i], density[i], f"{counts[i]} cuts")
                     for i in np.flatnonzero(density > dump.fraction * limit)]

    print(f"{'net':<4} {'layer':<10} {'elements':>8}  {'worst element (um)':<36} {'mA':>9}  {'section':<22} "
          f"{'MA/cm2':>7} {'margin':>7} {'result':<6} {'over':>6}")
    for layer, line in table.items():
        show_line(net, layer, line)
    return table, links


class Elements(list):
    """The judged elements above a fraction of the limit, for finding a miss's cause; no verdict reads them."""
    fraction = 0.8


def write_elements(path, elements, units, limit):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# elements at more than {Elements.fraction:g} of the limit of {limit:g} MA/cm2, at the ceiling",
             "net\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\tcurrent_ua\tsection\tdensity_ma_cm2"]
    for net, layer, row, amps, density, section_ in sorted(elements, key=lambda e: -e[4]):
        lines.append(f"{net}\t{layer}\t{row[1] / units:.4f}\t{row[2] / units:.4f}\t{row[4] / units:.4f}\t"
                     f"{row[5] / units:.4f}\t{amps * 1e6:.3f}\t{section_}\t{density:.4f}")
    Path(path).write_text("\n".join(lines) + "\n")


def show_line(net, layer, line):
    where = "({:.3f}, {:.3f})-({:.3f}, {:.3f})".format(*line["from_um"], *line["to_um"])
    margin = line["margin"]
    margin = "-" if margin is None else ">99x" if margin > 99 else f"{margin:.2f}x"
    print(f"{net:<4} {layer:<10} {line['elements']:>8}  {where:<36} {line['current_ma']:>9.4g}  "
          f"{line['section']:<22} {line['density_ma_cm2']:>7.3f} {margin:>7} "
          f"{'FAIL' if line['over'] else 'pass':<6} {line['over']:>6}")


def read_spef_caps(path, wanted):
    """Total wire capacitance in fF of the wanted nets, by name without escapes."""
    names, caps, scale = {}, {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                if name in wanted:
                    caps[name] = float(total) * scale
            elif found := re.match(r"(\*\d+)\s+(\S+)\s*$", line):
                names[found[1]] = found[2]
    return caps


def read_pin_caps(paths, cells):
    """Largest input capacitance in fF of each pin of the wanted cells."""
    caps = {}
    cell_pattern = re.compile(r'(?<![\w])cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'(?<![\w])pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    cap_pattern = re.compile(r"^\s*(?:rise_|fall_)?capacitance\s*:\s*([\d.eE+-]+)")
    for path in paths:
        scale, cell, pin = 1.0, None, None
        with (gzip.open if str(path).endswith(".gz") else open)(path, "rt") as stream:
            for line in stream:
                if "capacitive_load_unit" in line:
                    value, unit = re.search(r"\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line).groups()
                    scale = float(value) * {"ff": 1.0, "pf": 1e3}[unit.lower()]
                elif "cell" in line and (found := cell_pattern.search(line)):
                    cell, pin = found[1], None
                elif cell in cells and "pin" in line and (found := pin_pattern.search(line)):
                    pin = found[1]
                    caps.setdefault((cell, pin), 0.0)
                elif cell in cells and pin and "capacitance" in line and (found := cap_pattern.match(line)):
                    caps[cell, pin] = max(caps[cell, pin], float(found[1]) * scale)
    return caps


def clock_screen(args, layout, thickness, limit):
    """Bound of each clock net's average current, against its narrowest wire and one cut of its smallest via."""
    units, tech, vias, components = layout["units"], layout["tech"], layout["vias"], layout["components"]
    rules = {words[1]: {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", " ".join(words))}
             for words in statements(section(layout["text"], "NONDEFAULTRULES"))}
    nets = [walk_net(block.split(), special=False) for block in section(layout["text"], "NETS").split(";")
            if "+ USE CLOCK" in block]
    print(f"em: clock screen: {len(nets)} clock nets at {SUPPLY_V:g} V and a {args.clock_period_ns:g} ns period, "
          f"2 C V f against the same limit")
    wire_caps = read_spef_caps(args.spef, {net["name"].replace("\\", "") for net in nets})
    pin_caps = read_pin_caps(args.liberty, {components[inst][0] for net in nets for inst, _ in net["pins"]
                                            if inst in components})

    figures, missing = [], []
    for net in nets:
        name = net["name"]
        if name.replace("\\", "") not in wire_caps:
            missing.append(f"{name} has no parasitics in {args.spef}")
            continue
        femtofarads = wire_caps[name.replace("\\", "")]
        for inst, pin in net["pins"]:
            master = components.get(inst, (None,))[0]
            if inst == "PIN":
                continue
            if (master, pin) not in pin_caps:
                missing.append(f"{name}: no capacitance of pin {pin} of {inst} ({master})")
            femtofarads += pin_caps.get((master, pin), 0.0)
        amps = 2 * femtofarads * 1e-15 * SUPPLY_V * 1e9 / args.clock_period_ns
        if not net["wires"] and not net["vias"]:
            missing.append(f"{name} has no routing")

        # Find the narrowest wire and the smallest cut
        wire = cut = (0.0, "-")
        for layer, _, taper, _, _ in net["wires"]:
            width = rules.get(net["rule"] if taper is None else taper, {}).get(layer, tech["widths"].get(layer))
            if width is None or layer not in thickness:
                missing.append(f"{name}: no width or thickness of {layer}")
                continue
            wire = max(wire, (amps / (width / units * 1e-4 * thickness[layer] * 1e-7) / 1e6,
                              f"{layer} {width / units:.3f} um"))
        for via_name, *_ in net["vias"]:
            if via_name not in vias:
                missing.append(f"{name}: via {via_name} is not defined")
                continue
            boxes = vias[via_name]["cuts"]
            area = ((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])).min() / units ** 2
            cut = max(cut, (amps / (area * 1e-8) / 1e6, f"{vias[via_name]['cut']} {area * 1e6:.0f} nm2"))
        figures.append((max(wire[0], cut[0]), name, femtofarads, amps, wire, cut))

    figures.sort(reverse=True)
    over = sum(figure[0] > limit for figure in figures)
    print(f"em: clock nets over {limit:g} MA/cm2: {over} of {len(figures)}, listed and not judged")
    print(f"{'clock net':<40} {'fF':>7} {'mA':>7}  {'narrowest wire':<16} {'MA/cm2':>7}  {'smallest cut':<14} {'MA/cm2':>7}")
    for _, name, femtofarads, amps, wire, cut in figures[:CLOCK_LISTED]:
        print(f"{name:<40} {femtofarads:>7.2f} {amps * 1e3:>7.4f}  {wire[1]:<16} {wire[0]:>7.2f}  "
              f"{cut[1]:<14} {cut[0]:>7.2f}")
    for text in missing[:SHOWN]:
        print(f"em: clock screen: {text}")
    listed = [{"net": name, "cap_ff": femtofarads, "current_ma": amps * 1e3, "wire": wire[1],
               "wire_ma_cm2": wire[0], "cut": cut[1], "cut_ma_cm2": cut[0]}
              for _, name, femtofarads, amps, wire, cut in figures[:CLOCK_LISTED]]
    return missing, listed


def run(args):
    run_dir = Path(args.run)
    limit = black_limit()
    if args.limit is not None:
        print(f"em: limit {args.limit:g} MA/cm2 as given, in place of {limit:g}")
        limit = args.limit

    # Tie the run to the layout and scale its currents
    try:
        report = json.loads((run_dir / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Stop(f"cannot read the run's report: {error}")
    measured = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if not measured:
        raise Stop(f"{run_dir / 'report.json'} gives no power")
    # A run of some checks only lists fewer inputs: a layout or abstract is
    # then compared only if the run lists one of its kind.
    inputs = report.get("inputs", {})
    layouts = [path for path in inputs if path.endswith(".def")]
    if layouts and sha256(args.def_file) not in (inputs[path] for path in layouts):
        raise Stop(f"{args.def_file} is not the layout that the run judged ({', '.join(layouts)})")
    if not layouts:
        print(f"em: note: the run lists no layout among its inputs, so {args.def_file} is taken as the one it judged")
    abstracts = [path for path in inputs if path.endswith(".lef")]
    for path in args.macro_lef:
        if abstracts and sha256(path) not in (inputs[name] for name in abstracts):
            raise Stop(f"{path} is not an abstract that the run read")
    scale = args.ceiling_mw / measured
    print(f"em: run {run_dir} drew {measured:.3f} mW, so its currents are scaled by {args.ceiling_mw:g} / "
          f"{measured:.3f} = {scale:.4f}")
    thickness = read_thickness(args.rules)
    print("em: thickness from the extraction rules: "
          + ", ".join(f"{layer} {nm:.1f} nm" for layer, nm in sorted(thickness.items(), key=lambda i: int(i[0][1:]))))

    print(f"em: reading {args.def_file}")
    layout = read_layout(args)
    if not layout["supplies"]:
        raise Stop(f"{args.def_file} has no supply nets")
    for net, supply in layout["supplies"].items():
        sources = "".join(f", {count} boxes of {source}" for source, count in supply["sources"].items())
        print(f"em: {net}: {sum(map(len, supply['rects'].values()))} metal boxes{sources}, "
              f"{sum(map(len, supply['vias'].values()))} vias")

    landings = read_landings(args, layout["tech"], layout["units"]) if args.landings else {}

    # Judge each supply net
    problems, worst = [], None
    dump = Elements() if args.elements else None
    landed = [] if args.landing_currents else None
    record = {"name": args.name, "run": str(run_dir), "def": args.def_file, "limit_ma_cm2": limit, "scale": scale,
              "nets": {}}
    for net, supply in layout["supplies"].items():
        path = run_dir / "ir" / f"{net}.current.csv"
        if not path.exists():
            raise Stop(f"no currents for {net}: {path} is missing")
        rows, bad = read_currents(path, layout["units"])
        if bad:
            problems.append(f"{net}: {len(bad)} unparsed lines in {path}")
            for text in bad[:SHOWN]:
                print(f"em: {net} unparsed {text}")
        table, links = judge_net(net, rows, supply, layout, thickness, scale, limit, problems, dump)
        if args.landings:
            line = judge_landings(net, rows, landings.get(net, []), layout["tech"], scale, limit, layout["units"],
                                  problems, landed)
            if line:
                table[line[0]] = line[1]
                show_line(net, line[0], line[1])
        record["nets"][net] = {"terminal_links": links, "layers": table}
        for layer, line in table.items():
            if line["over"]:
                problems.append(f"{net} {layer}: {line['over']} elements over the limit")
            if worst is None or line["density_ma_cm2"] > worst[0]:
                worst = (line["density_ma_cm2"], net, layer, line)
    if worst:
        density, net, layer, line = worst
        print(f"em: worst element {net} {layer}, {density:.2f} MA/cm2 at ({line['from_um'][0]:.3f}, "
              f"{line['from_um'][1]:.3f}), against {limit:g} MA/cm2")

    if args.clock:
        if not (args.spef and args.liberty and args.clock_period_ns):
            raise Stop("the clock screen needs --spef, --liberty and --clock-period-ns")
        missing, record["clock"] = clock_screen(args, layout, thickness, limit)
        if missing:
            problems.append(f"clock screen: {len(missing)} figures missing, first: {missing[0]}")
    if dump is not None:
        write_elements(args.elements, dump, layout["units"], limit)
    if landed is not None:
        Path(args.landing_currents).parent.mkdir(parents=True, exist_ok=True)
        Path(args.landing_currents).write_text("net\tx_um\ty_um\tcurrent_ua\n" + "".join(
            f"{net}\t{x:.4f}\t{y:.4f}\t{amps * 1e6:.3f}\n" for net, x, y, amps in landed))
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    if worst and worst[0] > limit:
        problems.insert(0, f"{worst[1]} {worst[2]} reaches {worst[0]:.2f} MA/cm2, over the limit of {limit:g}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Electromigration of the supply grids")
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--ceiling-mw", type=float, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--limit", type=float)
    parser.add_argument("--json")
    parser.add_argument("--clock", action="store_true")
    parser.add_argument("--spef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock-period-ns", type=float)
    parser.add_argument("--landings", help="the top's layout, whose vias land on this block's pins")
    parser.add_argument("--landing-instance", default="u_tile_r0_c0")
    parser.add_argument("--landing-layer", default="M6")
    parser.add_argument("--elements", help="write every element above 0.8 of the limit to this table")
    parser.add_argument("--landing-currents", help="write the current into each landing to this table")
    args = parser.parse_args()
    check = f"em_{args.name}"
    try:
        problems = run(args)
    except Stop as stop:
        print(f"CHECK {check} FAIL: {stop}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"CHECK {check} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
    if problems:
        print(f"CHECK {check} FAIL: {'; '.join(problems[:4])}{'; ...' if len(problems) > 4 else ''}")
        sys.exit(1)
    print(f"CHECK {check} PASS")


if __name__ == "__main__":
    main()
