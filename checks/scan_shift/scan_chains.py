#!/usr/bin/env python3
# Scan chain walk and count for the shift simulation

import argparse
import re
import sys
from pathlib import Path

TILE_MODULE = "wga_tile"
KIT_SUFFIX = "_ASAP7_75t_R"
THRESHOLD_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
CLOCK_PORTS = ("core_clk", "cfg_clk")
MARGIN_CYCLES = 128
FLOP_PREFIXES = ("DFF", "SDF")
LATCH_PREFIXES = ("DLL", "DHL")
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")


class WalkError(Exception):
    pass


def fail(check, reason):
    print(f"CHECK {check} FAIL: {reason}")
    sys.exit(1)


# Split Verilog text into tokens. Escaped names keep their backslash, so
# that "\a[3]" stays apart from bit 3 of a bus "a".
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def parse_range(toks, i):
    msb, lsb = int(toks[i + 1]), int(toks[i + 3])
    return msb, lsb, i + 5


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]


def parse_expression(toks, i, widths):
    """Return the bits of one connection, most significant first."""
    if toks[i] == "{":
        result = []
        i += 1
        while toks[i] != "}":
            part, i = parse_expression(toks, i, widths)
            result += part
            if toks[i] == ",":
                i += 1
        return result, i + 1
    if toks[i] == ")":
        return [], i
    name = toks[i]
    if "'" in name:
        return [name] * int(name.split("'")[0]), i + 1
    if i + 1 < len(toks) and toks[i + 1] == "[":
        if toks[i + 3] == ":":
            msb, lsb, i = parse_range(toks, i + 1)
            return bits(name, msb, lsb), i
        return [f"{name}[{toks[i + 2]}]"], i + 4
    if name in widths:
        return bits(name, *widths[name]), i + 1
    return [name], i + 1


def parse_netlist(path):
    toks = tokens(Path(path).read_text())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(toks[i + 1])
        i += 2
        if toks[i] == "(":
            i += 1
            while toks[i] != ")":
                if toks[i] != ",":
                    module.ports.append(toks[i])
                i += 1
        i = toks.index(";", i) + 1

        # declarations, assignments and instances
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout", "wire"):
                i += 1
                width = None
                if toks[i] == "[":
                    msb, lsb, i = parse_range(toks, i)
                    width = (msb, lsb)
                while toks[i] != ";":
                    if toks[i] != ",":
                        if width:
                            module.widths[toks[i]] = width
                        if word != "wire":
                            module.directions[toks[i]] = word
                    i += 1
                i += 1
            elif word == "assign":
                left, i = parse_expression(toks, i + 1, module.widths)
                right, i = parse_expression(toks, i + 1, module.widths)
                module.assigns += list(zip(left, right))
                i += 1
            else:
                cell, name = word, toks[i + 1]
                i += 2
                if toks[i] == "#":
                    raise WalkError(f"{path}: parameters on instance {name} are not read")
                i += 1
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ".":
                        pin = toks[i + 1]
                        connected, i = parse_expression(toks, i + 3, module.widths)
                        pins[pin] = connected
                        i += 1
                    else:
                        i += 1
                module.instances[name] = (cell, pins)
                i += 2
        modules[module.name] = module
        i += 1
    return modules


def parse_models(paths):
    """Return each cell model's output pins, also under the LVT and SLVT names."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            declared = re.findall(r"^\s*output\s+([\w\s,]+);", match.group(3), re.M)
            outputs[match.group(1)] = {pin.strip() for line in declared for pin in line.split(",")}
    for suffix in THRESHOLD_SUFFIXES:
        outputs.update({cell[: -len(KIT_SUFFIX)] + suffix: pins for cell, pins in list(outputs.items())
                        if cell.endswith(KIT_SUFFIX)})
    return outputs


def write_threshold_copies(paths, target):
    """Copy the kit's models under the LVT and SLVT names, primitives left out."""
    pieces = [f"// Generated by checks/scan_shift/scan_chains.py from the kit's {KIT_SUFFIX} models\n"]
    for suffix in THRESHOLD_SUFFIXES:
        for path in paths:
            text = Path(path).read_text()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            pieces.append(re.sub(KIT_SUFFIX + r"\b", suffix, text))
    target.write_text("\n".join(pieces))


def plain(name):
    """Drop the escape of a name that needs none, as synthesis and layout escape differently."""
    if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name[1:]):
        return name[1:]
    return name


def base_cell(cell):
    for suffix in (KIT_SUFFIX,) + THRESHOLD_SUFFIXES:
        if cell.endswith(suffix):
            return cell[: -len(suffix)]
    return cell


class Netlist:
    """Net connections of one module, with each load's cell and pin."""

    def __init__(self, module, outputs):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.driver_counts = {}
        self.pin_nets = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                self.pin_nets[(name, pin)] = nets
                if pin in outputs.get(cell, ()):
                    for net in nets:
                        self.add_driver(net, (name, pin))
                    continue
                for index, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, pin, len(nets) - 1 - index))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, 0))
            self.add_driver(left, ("assign", right))
        for port, direction in module.directions.items():
            width = module.widths.get(port)
            for net in bits(port, *width) if width else [port]:
                if direction == "output":
                    self.loads.setdefault(net, []).append(("port", net, 0))
                else:
                    self.driver_counts[net] = self.driver_counts.get(net, 0) + 1

    def add_driver(self, net, driver):
        self.drivers[net] = driver
        self.driver_counts[net] = self.driver_counts.get(net, 0) + 1

    def multiple_drivers(self):
        return sorted(net for net, count in self.driver_counts.items() if count > 1 and "'" not in net)

    def net(self, instance, pin, bit=0):
        nets = self.pin_nets[(instance, pin)]
        return nets[len(nets) - 1 - bit]

    def next_element(self, net):
        """Follow buffers and inverters from net to the one scan element it feeds."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin, bit in self.loads.get(current, []):
                if name == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inverted))
                    continue
                if name == "assign":
                    queue.append((pin, inverted))
                    continue
                cell = self.module.instances[name][0]
                kind = base_cell(cell)
                if cell == TILE_MODULE and pin == "scan_in":
                    found.append(("tile", (name, bit), inverted))
                elif kind.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inverted))
                elif kind.startswith(LATCH_PREFIXES) and pin == "D":
                    found.append(("latch", name, inverted))
                elif kind.startswith(BUFFER_PREFIXES) and pin == "A":
                    queue.append((self.net(name, "Y"), inverted))
                elif kind.startswith(INVERTER_PREFIXES) and pin == "A":
                    queue.append((self.net(name, "Y"), inverted ^ 1))
        if len(found) != 1:
            where = "nothing" if not found else ", ".join(str(item[1]) for item in found)
            raise WalkError(f"net {net} reaches {len(found)} scan elements ({where})")
        return found[0]

    def trace_back(self, net, gates=False):
        """Follow buffers and inverters, and clock gates if asked, back from net to what drives it."""
        inverted = 0
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, pin = self.drivers[net]
            if name == "assign":
                net = pin
                continue
            kind = base_cell(self.module.instances[name][0])
            if kind.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                inverted ^= kind.startswith(INVERTER_PREFIXES)
                net = self.net(name, "A")
            elif gates and kind.startswith("ICG"):
                net = self.net(name, "CLK")
            else:
                return f"{name} {pin}", inverted
        return net, inverted

    def clock_domain(self, instance, pin="CLK"):
        source, inverted = self.trace_back(self.net(instance, pin), gates=True)
        return f"{source} inverted" if inverted else source


def stray_enables(netlist):
    """List the scan enable and clock gate test pins not fed by scan_en through buffers alone."""
    stray = []
    pins = 0
    for name, (cell, _) in netlist.module.instances.items():
        kind = base_cell(cell)
        if kind.startswith(("SDF", "ICG")) or cell == TILE_MODULE:
            pin = "scan_en" if cell == TILE_MODULE else "SE"
            pins += 1
            source, inverted = netlist.trace_back(netlist.net(name, pin))
            if source != "scan_en" or inverted:
                stray.append(f"{name} {pin} from {source}{' inverted' if inverted else ''}")
    return pins, stray


def sequential_cells(netlists, module_name, tile_cells=None):
    """Map each flop and latch of a module, the tiles' included, to its kind, clock domain and tile."""
    netlist = netlists[module_name]
    cells = {}
    for name, (cell, _) in netlist.module.instances.items():
        kind = base_cell(cell)
        if cell == TILE_MODULE:
            domains = {}
            for path, (inner_kind, domain, _) in tile_cells.items():
                if domain not in domains:
                    pin_known = (name, domain) in netlist.pin_nets
                    domains[domain] = netlist.clock_domain(name, domain) if pin_known else f"{name}.{domain}"
                cells[f"{plain(name)}.{path}"] = (inner_kind, domains[domain], name)
        elif kind.startswith(FLOP_PREFIXES):
            cells[plain(name)] = ("flop", netlist.clock_domain(name), None)
        elif kind.startswith(LATCH_PREFIXES):
            cells[plain(name)] = ("latch", netlist.clock_domain(name), None)
    return cells


def category(kind, domain, tile, synthesized=True, top_level=False):
    """Name the group that a flop or latch is counted in."""
    prefix = "tile " if tile else "own " if top_level else ""
    if kind == "latch":
        return f"{prefix}latches"
    if not synthesized:
        return "re-register flops" if top_level else "flops not synthesized"
    return f"{prefix}flops {domain}"


def walk_chain(netlists, module_name, chain, tile_walks):
    """Walk one chain from scan_in[chain] to its scan_out, listing what it passes."""
    netlist = netlists[module_name]
    walk = {"elements": [], "tiles": [], "inverted": 0, "first": None, "first_inverted": 0, "error": None}
    elements = walk["elements"]
    net = f"scan_in[{chain}]"
    try:
        while True:
            kind, name, inverted = netlist.next_element(net)
            walk["inverted"] ^= inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise WalkError(f"scan_in[{chain}] ends at {name}")
                break

            # Lockup latches belong at chain ends, so only a port may follow one.
            if elements and elements[-1][0] == "latch" and elements[-1][2] is None:
                raise WalkError(f"scan_in[{chain}] passes latch {elements[-1][1]} before its end")
            if walk["first"] is None and kind != "latch":
                walk["first_inverted"] = walk["inverted"]
            if kind == "flop":
                cell = netlist.module.instances[name][0]
                if not base_cell(cell).startswith("SDFH"):
                    raise WalkError(f"scan_in[{chain}] passes {name}, a {cell}, not a rising-edge scan flop")
                if walk["first"] is None:
                    walk["first"] = [name]
                elements.append(("flop", plain(name), None))
                walk["inverted"] ^= 1
                net = netlist.net(name, "QN")
            elif kind == "latch":
                cell = netlist.module.instances[name][0]
                if not base_cell(cell).startswith("DLL"):
                    raise WalkError(f"scan_in[{chain}] passes {name}, a {cell}, not a latch open on the low phase")
                elements.append(("latch", plain(name), None))
                net = netlist.net(name, "Q")
            else:
                instance, bit = name
                inner = tile_walks[bit]
                if inner["error"]:
                    raise WalkError(f"scan_in[{chain}] passes {instance} scan_in[{bit}], whose chain is broken")
                if walk["first"] is None:
                    walk["first"] = [instance] + inner["first"]
                    walk["first_inverted"] ^= inner["first_inverted"]
                elements += [(inner_kind, f"{plain(instance)}.{path}", instance)
                             for inner_kind, path, _ in inner["elements"]]
                walk["tiles"].append(instance)
                walk["inverted"] ^= inner["inverted"]
                net = netlist.net(instance, "scan_out", bit)
            if len(elements) > 200000:
                raise WalkError(f"scan_in[{chain}] loops")

        # the tile's chains end in a lockup latch, the top's through tiles in a re-register flop
        own = [element for element in elements if element[2] is None]
        if module_name == TILE_MODULE and (not elements or elements[-1][0] != "latch"):
            raise WalkError(f"scan_in[{chain}] does not end in a lockup latch")
        if walk["tiles"] and (len(own) != 1 or own[0][0] != "flop" or elements[-1] != own[0]):
            raise WalkError(f"scan_in[{chain}] passes {len(walk['tiles'])} tiles and {len(own)} cells of its own, "
                            "not tiles and then one re-register flop")
        if walk["first"] is None:
            raise WalkError(f"scan_in[{chain}] reaches scan_out[{chain}] through no flop")
    except WalkError as error:
        walk["error"] = str(error)
    except KeyError as error:
        walk["error"] = f"scan_in[{chain}]: pin {error} not connected"
    return walk


def reference(path):
    """Write a hierarchical path, escaping names that need it."""
    parts = []
    for part in path:
        parts.append(part + " " if part.startswith("\\") else part)
    return ".".join(parts)


def read_netlists(check, paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            fail(check, f"netlist {path} not found")
        try:
            parsed = parse_netlist(path)
        except (WalkError, IndexError, ValueError) as error:
            fail(check, f"cannot read {path}: {error}")
        print(f"scan_shift: read {path}: modules {' '.join(parsed)}")
        modules.update(parsed)
    return modules


def counts_text(cells):
    groups = {}
    for kind, domain, _ in cells.values():
        key = f"{kind.replace('latch', 'latche')}s {domain}"
        groups[key] = groups.get(key, 0) + 1
    return ", ".join(f"{count} {key}" for key, count in sorted(groups.items())) or "none"


def sv_list(values, quote=False):
    return "'{" + ", ".join(f'"{value}"' if quote else str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("wga_tile", "wga_top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--synthesized", required=True, help="the level's netlist before scan insertion")
    parser.add_argument("--tile-synthesized", help="the tile's netlist before scan insertion")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    check = f"scan_shift_{arguments.level}"
    top_level = arguments.level != TILE_MODULE
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # models, with LVT and SLVT copies
    if not arguments.models:
        fail(check, "no cell models given")
    for path in arguments.models:
        if not Path(path).is_file():
            fail(check, f"cell model {path} not found")
    outputs = parse_models(arguments.models)
    write_threshold_copies(arguments.models, out / "threshold_copies.v")
    print(f"scan_shift: {len(outputs)} cell models from {len(arguments.models)} files and their copies")

    # routed and synthesized netlists
    if top_level and not (arguments.tile_netlist and arguments.tile_synthesized):
        fail(check, "the top needs the tile's routed and synthesized netlists")
    paths = [arguments.netlist] + ([arguments.tile_netlist] if top_level else [])
    synthesized_paths = [arguments.synthesized] + ([arguments.tile_synthesized] if top_level else [])
    modules = read_netlists(check, paths)
    synthesized_modules = read_netlists(check, synthesized_paths)
    for name in (arguments.level, TILE_MODULE):
        if name not in modules:
            fail(check, f"module {name} not found in {' '.join(paths)}")
        if name not in synthesized_modules:
            fail(check, f"module {name} not found in {' '.join(synthesized_paths)}")

    # every cell type needs a model
    used = {}
    for module in list(modules.values()) + list(synthesized_modules.values()):
        for cell, _ in module.instances.values():
            used[cell] = used.get(cell, 0) + 1
    missing = sorted(cell for cell in used if cell not in outputs and cell not in modules)
    print(f"scan_shift: {len(used)} cell types in the netlists, {len(missing)} without a model")
    if missing:
        fail(check, f"no model for {len(missing)} cell types: {' '.join(missing[:8])}")

    tile = modules[TILE_MODULE]
    top = modules[arguments.level]
    outputs[TILE_MODULE] = {port for port, direction in tile.directions.items() if direction == "output"}
    netlists = {name: Netlist(modules[name], outputs) for name in (arguments.level, TILE_MODULE)}
    synthesized = {name: Netlist(synthesized_modules[name], outputs) for name in (arguments.level, TILE_MODULE)}
    for module in (top, tile):
        if "scan_in" not in module.widths or "scan_out" not in module.widths:
            fail(check, f"{module.name} has no scan_in or scan_out bus")
    chains = top.widths["scan_in"][0] - top.widths["scan_in"][1] + 1
    tile_chains = tile.widths["scan_in"][0] - tile.widths["scan_in"][1] + 1

    # Count the flops before scan insertion, by clock domain. Each tile
    # chain adds its lockup latch, each chain through tiles its re-register flop.
    try:
        tile_synthesized = sequential_cells(synthesized, TILE_MODULE)
        print(f"scan_shift: synthesized {TILE_MODULE}: {counts_text(tile_synthesized)}")
        tile_expected = dict(tile_synthesized)
        tile_expected.update({f"lockup latch {chain}": ("latch", None, None) for chain in range(tile_chains)})
        level_synthesized = tile_synthesized
        expected_cells = tile_expected
        if top_level:
            level_synthesized = sequential_cells(synthesized, arguments.level, tile_expected)
            expected_cells = level_synthesized
            own = {path: cell for path, cell in level_synthesized.items() if cell[2] is None}
            print(f"scan_shift: synthesized {arguments.level}, own cells: {counts_text(own)}")
        synthesized_names = {path for path, cell in level_synthesized.items() if cell[2] is None}

        # count the routed flops and latches
        routed_tile = sequential_cells(netlists, TILE_MODULE)
        routed_cells = routed_tile
        if top_level:
            routed_cells = sequential_cells(netlists, arguments.level, routed_tile)
    except KeyError as error:
        fail(check, f"clock trace: pin {error} not connected")
    print(f"scan_shift: routed {arguments.level}: {counts_text(routed_cells)}")
    tiles = len({cell[2] for cell in expected_cells.values() if cell[2]})

    # walk the chains
    tile_walks = [walk_chain(netlists, TILE_MODULE, chain, None) for chain in range(tile_chains)]
    walks = tile_walks
    if top_level:
        walks = [walk_chain(netlists, arguments.level, chain, tile_walks) for chain in range(chains)]
    problems = [walk["error"] for walk in walks if walk["error"]]
    for name in dict.fromkeys((TILE_MODULE, arguments.level)):
        nets = netlists[name].multiple_drivers()
        if nets:
            problems.append(f"{name}: {len(nets)} nets with more than one driver ({' '.join(nets[:4])})")

    # Trace every scan enable and clock gate test pin back to scan_en. A
    # register on the way would hold its flops or gates on the first edge.
    try:
        stray = []
        pins = 0
        for name in dict.fromkeys((TILE_MODULE, arguments.level)):
            counted, found = stray_enables(netlists[name])
            pins += counted
            stray += [f"{name}: {item}" for item in found]
    except KeyError as error:
        fail(check, f"scan enable trace: pin {error} not connected")
    print(f"scan_shift: {pins} scan enable and clock gate test pins, {len(stray)} not fed by scan_en through buffers")
    for item in stray[:8]:
        print(f"scan_shift:   {item}")

    # each chain's contents and clock domain
    for chain, walk in enumerate(walks):
        flops = sum(kind == "flop" for kind, _, _ in walk["elements"])
        latches = len(walk["elements"]) - flops
        domains = sorted({routed_cells[path][1] or "none" for _, path, _ in walk["elements"]})
        first = ".".join(walk["first"]) if walk["first"] else "none"
        print(f"scan_shift: scan_in[{chain}] walks {flops} flops, {latches} latches, {len(walk['tiles'])} tiles, "
              f"{'inverting' if walk['inverted'] else 'not inverting'}, clocks {' '.join(domains) or 'none'}, "
              f"first flop {first}")
        if walk["error"]:
            print(f"scan_shift:   broken: {walk['error']}")
        if len(domains) > 1:
            problems.append(f"scan_in[{chain}] mixes clocks {' and '.join(domains)}")

    # flops and latches on no chain or on two
    on_chains = [path for walk in walks for _, path, _ in walk["elements"]]
    twice = len(on_chains) - len(set(on_chains))
    off = set(routed_cells) - set(on_chains)
    print(f"scan_shift: {len(routed_cells)} flops and latches, {len(set(on_chains))} on chains, "
          f"{len(off)} on none, {twice} twice")
    for path in sorted(off)[:4]:
        print(f"scan_shift:   on no chain: {path}")
    lost = sorted(synthesized_names - {path for path, cell in routed_cells.items() if cell[2] is None})
    for path in lost[:4]:
        print(f"scan_shift:   synthesized, not in the routed netlist: {path}")

    # groups: expected from synthesis and the plan, routed, and on chains
    rows = {}

    def count(group, column):
        rows.setdefault(group, [0, 0, 0])[column] += 1

    for path, (kind, domain, tile_name) in expected_cells.items():
        count(category(kind, domain, tile_name, True, top_level), 0)
    through_tiles = sum(1 for walk in walks if walk["tiles"])
    for _ in range(through_tiles if top_level else 0):
        count("re-register flops", 0)
    for path, (kind, domain, tile_name) in routed_cells.items():
        count(category(kind, domain, tile_name, tile_name is not None or path in synthesized_names, top_level), 1)
    for path in set(on_chains):
        kind, domain, tile_name = routed_cells[path]
        count(category(kind, domain, tile_name, tile_name is not None or path in synthesized_names, top_level), 2)
    basis = {"re-register flops": f"{through_tiles} chains through tiles"}
    for group in rows:
        if group == "latches":
            basis[group] = f"{tile_chains} lockup latches"
        elif group in ("own latches", "flops not synthesized"):
            basis[group] = "none planned"
        elif group == "tile latches":
            basis[group] = f"{tiles} tiles x {tile_chains} lockup latches"
        elif group.startswith("tile "):
            per_tile = f" x {rows[group][0] // tiles}" if tiles and rows[group][0] % tiles == 0 else ""
            basis[group] = f"{tiles} tiles{per_tile} synthesized"
        elif group != "re-register flops":
            basis[group] = "synthesized"

    # The testbench judges the groups. Show them here when the walk stops the check.
    if problems:
        for problem in problems:
            print(f"scan_shift: fault: {problem}")
        for group in sorted(rows):
            expected, routed, chained = rows[group]
            print(f"scan_shift: {group}: {expected} expected ({basis[group]}), {routed} routed, {chained} on chains")
        fail(check, problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))

    # inputs held through the shift
    held = []
    for port in top.ports:
        if top.directions.get(port) == "input" and port not in CLOCK_PORTS + ("scan_en", "scan_in"):
            held.append(port)
    print(f"scan_shift: inputs held at 0: {' '.join(held)}")

    # design package and wrapper for the testbench
    lengths = [sum(kind == "flop" for kind, _, _ in walk["elements"]) for walk in walks]
    latches = [len(walk["elements"]) - length for walk, length in zip(walks, lengths)]
    groups = sorted(rows)
    cycles = max(lengths) + MARGIN_CYCLES
    lines = [
        f"// Generated by checks/scan_shift/scan_chains.py from {' and '.join(paths + synthesized_paths)}",
        "package scan_shift_design;",
        f'  localparam string CHECK = "{check}";',
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int OFF_CHAIN = {len(off)};",
        f"  localparam int TWICE = {twice};",
        f"  localparam int STRAY_ENABLES = {len(stray)};",
        f"  localparam int WALK_LENGTH [CHAINS] = {sv_list(lengths)};",
        f"  localparam int WALK_LATCHES [CHAINS] = {sv_list(latches)};",
        f"  localparam bit WALK_INVERTED [CHAINS] = {sv_list(walk['inverted'] for walk in walks)};",
        f"  localparam bit FIRST_INVERTED [CHAINS] = {sv_list(walk['first_inverted'] for walk in walks)};",
        f"  localparam int GROUPS = {len(groups)};",
        f"  localparam string GROUP_NAME [GROUPS] = {sv_list(groups, quote=True)};",
        f"  localparam string GROUP_BASIS [GROUPS] = {sv_list((basis[group] for group in groups), quote=True)};",
        f"  localparam int GROUP_EXPECTED [GROUPS] = {sv_list(rows[group][0] for group in groups)};",
        f"  localparam int GROUP_ROUTED [GROUPS] = {sv_list(rows[group][1] for group in groups)};",
        f"  localparam int GROUP_ON_CHAINS [GROUPS] = {sv_list(rows[group][2] for group in groups)};",
        "endpackage",
        "",
        "module scan_shift_design (",
        "  input  logic core_clk,",
        "  input  logic cfg_clk,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out,",
        f"  output logic [{chains - 1}:0] first_flop",
        ");",
        "",
        f"  {arguments.level} u_design (",
    ]
    connections = []
    for port in top.ports:
        width = top.widths.get(port)
        if port in CLOCK_PORTS + ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif top.directions.get(port) == "input":
            size = width[0] - width[1] + 1 if width else 1
            connections.append(f"    .{port}({size}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for chain, walk in enumerate(walks):
        lines.append(f"  assign first_flop[{chain}] = {reference(['u_design'] + walk['first'])}.QN;")
    lines.append("")
    lines.append("endmodule")
    (out / "scan_shift_design.sv").write_text("\n".join(lines) + "\n")
    print(f"scan_shift: wrote {out / 'scan_shift_design.sv'}, {cycles} shift cycles")


if __name__ == "__main__":
    main()
