#!/usr/bin/env python3
# Faulty netlists for the scan shift check

import argparse
import re
from pathlib import Path

from scan_chains import TILE_MODULE, Netlist, WalkError, parse_models, parse_netlist, plain, walk_chain

CELL_SUFFIX = "_ASAP7_75t_L"
MODES = {
    "skip": "take one flop off the first chain, its SI tied to 0",
    "branch": "join one flop's successor to its predecessor, the flop left on the predecessor",
    "skip-each": "take one flop off every chain, its SI tied to 0",
    "drop-each": "delete one flop of every chain, its successor joined to its predecessor",
    "merge": "drive one flop's scan input in the first chain also from a flop of the second",
    "enable": "register scan_en on a plain flop before every load",
    "drop-synthesized": "delete one flop from a synthesized netlist",
}


def instance_span(text, name):
    """Find the text of one instance by its name."""
    match = re.search(r"^[ \t]*[A-Za-z_]\w*[ \t]+" + re.escape(name) + r"\s*\(.*?\);[ \t]*\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"bad_netlist: instance {name} not found")
    return match.span()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    connection = re.compile(r"\." + pin + r"\((\s*\\\S+\s+|[^()]*)\)")
    if not connection.search(block):
        raise SystemExit(f"bad_netlist: {name} has no pin {pin}")
    block = connection.sub(lambda match: f".{pin}({net})", block, count=1)
    return text[:start] + block + text[end:]


def delete_instance(text, name):
    start, end = instance_span(text, name)
    return text[:start] + text[end:]


def chain_flops(netlists, level, chains, tile_walks):
    """List each chain's own flops in order, with the raw instance names."""
    raw = {plain(name): name for name in netlists[level].module.instances}
    result = []
    for chain in range(chains):
        walk = walk_chain(netlists, level, chain, tile_walks)
        if walk["error"]:
            raise SystemExit(f"bad_netlist: {walk['error']}")
        result.append([raw[path] for kind, path, tile in walk["elements"] if kind == "flop" and tile is None])
    return result


def successor(netlist, flop):
    try:
        kind, name, _ = netlist.next_element(netlist.net(flop, "QN"))
    except WalkError as error:
        raise SystemExit(f"bad_netlist: {error}")
    if kind != "flop":
        raise SystemExit(f"bad_netlist: {flop} is followed by a {kind}, not a flop")
    return name


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one scan fault.")
    parser.add_argument("mode", choices=MODES)
    parser.add_argument("--level", default=TILE_MODULE, choices=("wga_tile", "wga_top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    print(f"bad_netlist: {arguments.mode}: {MODES[arguments.mode]}")

    # read the netlist
    modules = parse_netlist(arguments.netlist)
    if arguments.tile_netlist:
        modules.update(parse_netlist(arguments.tile_netlist))
    outputs = parse_models(arguments.models)
    if TILE_MODULE in modules:
        tile = modules[TILE_MODULE]
        outputs[TILE_MODULE] = {port for port, direction in tile.directions.items() if direction == "output"}
    module = modules[arguments.level]
    netlist = Netlist(module, outputs)

    # Delete a flop of a synthesized netlist, where there are no chains yet.
    if arguments.mode == "drop-synthesized":
        flop = next(name for name, (cell, _) in module.instances.items() if cell.startswith("DFF"))
        text = delete_instance(text, flop)
        print(f"bad_netlist: deleted {flop}")
        Path(arguments.out).write_text(text)
        return

    # Register scan_en ahead of its loads.
    if arguments.mode == "enable":
        text = re.sub(r"\.(\w+)\(\s*scan_en\s*\)", r".\1(scan_en_registered)", text)
        added = (
            "  wire scan_en_register_out;\n"
            "  wire scan_en_registered;\n"
            f"  DFFHQNx1{CELL_SUFFIX} scan_en_register (.CLK(core_clk), .D(scan_en), .QN(scan_en_register_out));\n"
            f"  INVx1{CELL_SUFFIX} scan_en_register_inverter (.A(scan_en_register_out), .Y(scan_en_registered));\n"
        )
        text = re.sub(r"^(\s*input\s+scan_en\s*;[ \t]*\n)", lambda match: match.group(1) + added, text,
                      count=1, flags=re.M)
        if "scan_en_register " not in text:
            raise SystemExit("bad_netlist: no scan_en input declaration found")
        print("bad_netlist: scan_en passes flop scan_en_register and an inverter")
        Path(arguments.out).write_text(text)
        return

    # walk the chains
    netlists = {arguments.level: netlist}
    tile_walks = None
    if arguments.level != TILE_MODULE:
        netlists[TILE_MODULE] = Netlist(modules[TILE_MODULE], outputs)
        tile_chains = modules[TILE_MODULE].widths["scan_in"][0] + 1
        tile_walks = [walk_chain(netlists, TILE_MODULE, chain, None) for chain in range(tile_chains)]
    chains = module.widths["scan_in"][0] + 1
    flops = chain_flops(netlists, arguments.level, chains, tile_walks)
    targets = [chain for chain in range(chains) if len(flops[chain]) >= 3]
    if arguments.mode in ("skip", "branch"):
        targets = targets[:1]
    elif arguments.mode == "merge":
        targets = targets[:2]
    print(f"bad_netlist: chains to change: {' '.join(map(str, targets))}")

    # Make one chain's flop the second driver of another chain's scan input.
    if arguments.mode == "merge":
        first, second = (flops[chain][len(flops[chain]) // 2] for chain in targets)
        net = netlist.net(first, "SI")
        text = set_pin(text, second, "QN", net)
        print(f"bad_netlist: {second} of scan_in[{targets[1]}] now drives {net}, "
              f"the scan input of {first} of scan_in[{targets[0]}]")
        Path(arguments.out).write_text(text)
        return

    # take flops off their chains
    for chain in targets:
        flop = flops[chain][len(flops[chain]) // 2]
        after = successor(netlist, flop)
        net = netlist.net(flop, "SI")
        text = set_pin(text, after, "SI", net)
        if arguments.mode in ("skip", "skip-each"):
            text = set_pin(text, flop, "SI", "1'b0")
        elif arguments.mode == "drop-each":
            text = delete_instance(text, flop)
        fate = {"branch": "still on", "drop-each": "deleted"}.get(arguments.mode, "tied to 0")
        print(f"bad_netlist: scan_in[{chain}]: {after} now takes {net}, {flop} {fate}")
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
