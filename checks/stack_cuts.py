# V1 cuts of the cells' own stacks, as the EM check counts them
#
# A cell's stack takes its current up from the M2 rail, and the rail takes
# it from the M1 rail through V1 cuts. The EM check divides the current of
# each V1 element of the drop analysis by the cuts that it gives that
# element (checks/em.py), so a stack whose M2 node is joined to M1 by an
# element of few cuts reaches the limit first. This check reads the same
# analysis and the layout it judged, finds each stack of the layout (the
# flow draws its vias as core wires of VDD and VSS, from M2 up), the
# analysis' M2 node of each stack (the lower node of the V2 elements that
# reach the stack's M3 node) and every V1 element into that node, and
# fails if any of those elements holds fewer cuts than --min-cuts, or if
# a stack has no V1 element at all.

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

import em

SHOWN = 12


def stack_sites(text, units, tech):
    """(net, x, y) of every V2 via that the layout draws as a core wire of a supply net."""
    body = em.section(text, "SPECIALNETS")
    vias = dict(tech["vias"])
    for words in em.statements(em.section(text, "VIAS")):
        vias[words[1]] = em.def_via(words, tech)
    sites, net = set(), None
    for line in body.splitlines():
        if started := re.match(r"\s*- (\S+)", line):
            net = started[1]
        for x, y, name in re.findall(r"\+ SHAPE COREWIRE \( (-?\d+) (-?\d+) \) ([^\s(]\S*)", line):
            if name not in vias:
                raise em.Stop(f"via {name} is defined neither in the DEF nor in the technology LEF")
            if vias[name]["cut"] == "V2":
                sites.add((net, float(x), float(y)))
    return sorted(sites)


def run(args):
    # The layout must be one that the run judged, where the run lists one
    try:
        report = json.loads((Path(args.run) / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise em.Stop(f"cannot read the run's report: {error}")
    inputs = report.get("inputs", {})
    layouts = [path for path in inputs if path.endswith(".def")]
    if layouts and em.sha256(args.def_file) not in (inputs[path] for path in layouts):
        raise em.Stop(f"{args.def_file} is not the layout that the run judged ({', '.join(layouts)})")
    if not layouts:
        print(f"stack_cuts: note: the run lists no layout among its inputs, so {args.def_file} is taken as the one "
              "it judged")
    layout = em.read_layout(args)
    units, tech = layout["units"], layout["tech"]
    sites = stack_sites(layout["text"], units, tech)
    print(f"stack_cuts: {len(sites)} stacks in {args.def_file}, each V1 element into their M2 nodes "
          f"judged against {args.min_cuts} cuts")
    if not sites:
        raise em.Stop("the layout has no stacks drawn as core wires")
    problems, table = [], []
    for net in sorted({site[0] for site in sites}):
        path = Path(args.run) / "ir" / f"{net}.current.csv"
        if not path.exists():
            raise em.Stop(f"no currents for {net}: {path} is missing")
        rows, bad = em.read_currents(path, units)
        if bad:
            raise em.Stop(f"{len(bad)} unparsed lines in {path}, first: {bad[0]}")
        # The V1 and V2 elements, lower node first
        v1, v2 = [], []
        for row in rows:
            pair = (row[0], row[3])
            if pair in (("M1", "M2"), ("M2", "M3")):
                (v1 if pair[0] == "M1" else v2).append(row)
            elif pair in (("M2", "M1"), ("M3", "M2")):
                (v1 if pair[0] == "M2" else v2).append((row[3], *row[4:6], row[0], *row[1:3], row[6]))
        supply = layout["supplies"].get(net)
        if supply is None or not supply["vias"].get("V1"):
            raise em.Stop(f"{net} has no V1 vias in {args.def_file}")
        counts, _, _, unplaced, _, _ = em.via_cuts(
            v1, supply["vias"]["V1"], em.merge_radius(tech, "M1", units), em.merge_radius(tech, "M2", units), units)
        if unplaced:
            raise em.Stop(f"{net}: {len(unplaced)} V1 elements lie in no V1 via of the layout")
        below = defaultdict(set)
        for row in v2:
            below[row[4], row[5]].add((row[1], row[2]))
        into = defaultdict(list)
        for index, row in enumerate(v1):
            into[row[4], row[5]].append(index)
        for _, x, y in (site for site in sites if site[0] == net):
            nodes = below.get((x, y), set())
            elements = sorted({index for node in nodes for index in into.get(node, [])})
            fewest = min((int(counts[index]) for index in elements), default=0)
            table.append((fewest, net, x / units, y / units, len(nodes),
                          [(int(counts[index]), v1[index][1] / units, v1[index][6] * 1e6) for index in elements]))
    histogram = defaultdict(int)
    for line in table:
        histogram[line[0]] += 1
    print("stack_cuts: stacks by the fewest cuts of a V1 element into their M2 node (0: none found): "
          + ", ".join(f"{cuts}: {count}" for cuts, count in sorted(histogram.items())))
    failing = [line for line in table if line[0] < args.min_cuts]
    print(f"{'net':<4} {'stack (um)':<20} {'M2 nodes':>8}  V1 elements: cuts from M1 x (um), uA in the run")
    for fewest, net, x, y, nodes, elements in sorted(table)[:SHOWN]:
        shown = ", ".join(f"{cuts} from {x1:.3f}, {ua:.2f}" for cuts, x1, ua in elements) or "none"
        print(f"{net:<4} ({x:.3f}, {y:.3f}){'':<4} {nodes:>8}  {shown}")
    if failing:
        fewest, net, x, y = sorted(failing)[0][:4]
        problems.append(f"{len(failing)} of {len(table)} stacks have a V1 element of fewer than {args.min_cuts} "
                        f"cuts, fewest {fewest} at {net} ({x:.3f}, {y:.3f})")
    return problems


def main():
    parser = argparse.ArgumentParser(description="V1 cuts of the cells' own stacks")
    parser.add_argument("--run", required=True, help="a sign-off run with the drop analysis' current tables")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run judged")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--min-cuts", type=int, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    check = f"stack_cuts_{args.name}"
    try:
        problems = run(args)
    except em.Stop as stop:
        print(f"CHECK {check} FAIL: {stop}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"CHECK {check} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
    if problems:
        print(f"CHECK {check} FAIL: {'; '.join(problems)}")
        sys.exit(1)
    print(f"CHECK {check} PASS")


if __name__ == "__main__":
    main()
