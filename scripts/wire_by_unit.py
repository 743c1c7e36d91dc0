#!/usr/bin/env python3
"""Half-perimeter wirelength of a placed netlist by driving unit or by bus."""
import argparse
import collections
import json
import re
import sys


def load(path):
    modules = json.load(open(path))["modules"]
    if "top" not in modules:
        raise SystemExit("wire_by_unit: %s is not a netlist written by nextpnr" % path)
    module = modules["top"]
    location = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            location[name] = (int(match.group(1)), int(match.group(2)))
    if not location:
        raise SystemExit("wire_by_unit: no placed cell in %s" % path)
    driver = {}
    sinks = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if name not in location:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if directions.get(port) == "output":
                        driver[bit] = name
                    else:
                        sinks[bit].append(name)
    # a bit takes the shortest visible net name, and global clock nets are left out
    net_name = {}
    global_bits = set()
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            if name.startswith("$glbnet"):
                global_bits.add(bit)
            hidden = net.get("hide_name", 0)
            known = net_name.get(bit)
            if known is None or (known[1] and not hidden) or (known[1] == hidden and len(name) < len(known[0])):
                net_name[bit] = (name, hidden)
    nets = []
    for bit, source in driver.items():
        if bit in global_bits or bit not in sinks:
            continue
        points = [location[source]] + [location[sink] for sink in sinks[bit]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        nets.append((net_name.get(bit, ("?", 1))[0], source, sinks[bit], length))
    return nets


def unit(cell):
    parts = re.sub(r"engines\[\d\]", "engines[*]", cell).split(".")
    if parts[0] == "engines[*]":
        return "engine.sift" if len(parts) > 2 and parts[2] == "sift" else "engine.other"
    return parts[0] if len(parts) > 1 else "(top)"


def bus(name):
    name = re.sub(r"engines\[\d\]", "engines[*]", name)
    return re.sub(r"(\[\d+\]|_\d+)$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", nargs="+", help="netlists written by nextpnr after placement")
    parser.add_argument("--bus", type=int, default=0, help="also list the longest buses, summed over the engines")
    args = parser.parse_args()
    tables = []
    for path in args.placed:
        total = collections.Counter()
        count = collections.Counter()
        crossing = collections.Counter()
        buses = collections.Counter()
        for name, source, sinks, length in load(path):
            owner = unit(source)
            total[owner] += length
            count[owner] += 1
            if any(unit(sink) != owner for sink in sinks):
                crossing[owner] += length
            buses[bus(name)] += length
        tables.append((total, count, crossing, buses))
    units = sorted(set().union(*[table[0] for table in tables]), key=lambda name: -tables[-1][0][name])
    print("%-14s" % "unit" + "".join(" | %9s %7s %9s" % ("length", "nets", "crossing") for _ in tables))
    for name in units + ["total"]:
        row = "%-14s" % name
        for total, count, crossing, _ in tables:
            if name == "total":
                row += " | %9d %7d %9d" % (sum(total.values()), sum(count.values()), sum(crossing.values()))
            else:
                row += " | %9d %7d %9d" % (total[name], count[name], crossing[name])
        print(row)
    if args.bus:
        print()
        first, last = tables[0][3], tables[-1][3]
        for name in sorted(set(first) | set(last), key=lambda key: -(last[key] - first[key]))[:args.bus]:
            print("%9d %9d %+9d  %s" % (first[name], last[name], last[name] - first[name], name))


if __name__ == "__main__":
    sys.exit(main())
