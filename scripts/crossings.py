#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

COLUMNS = ["id", "source", "target", "signal", "synchronizer", "instances", "bound", "reason"]
CLOCKS = {"clk_core", "clk_osc", "clk_sdram", "clk_sdram_capture", "clk_eth_tx", "rgmii_rxc",
          "link_a_sclk", "link_b_sclk", "link_a_eclk", "link_b_eclk"}
ALIASES = {"clk_eth_rx": "rgmii_rxc", "link_a.sclk": "link_a_sclk", "link_b.sclk": "link_b_sclk"}
EVENTS = CLOCKS | {"negedge " + clock for clock in CLOCKS} | {"async", "pll"}

LOG_END = "Info: Program finished normally."
PATH_HEADER = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
CLOCK_HEADER = re.compile(r"^Info: Critical path report for clock '([^']+)' \((posedge|negedge) -> (posedge|negedge)\):$")
PATH_STEP = re.compile(r"^Info:\s+(clk-to-clk|clk-skew|clk-to-q|source|routing|logic|setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+"
                       r"(Source|Net)\s*(.*)$")
PATH_SINK = re.compile(r"^Info:\s+Sink (\S+)$")
PATH_OTHER = re.compile(r"^Info:\s+(type curr\s+total name|Defined in:|\S+:\d+\.\d+-\d+\.\d+|"
                        r"-?[0-9.]+ ns logic, -?[0-9.]+ ns routing)$")
MAX_DELAY = re.compile(r"^Info: Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: (-?[0-9.]+) ns$")


class CrossingError(Exception):
    pass


def event_name(raw):
    raw = raw.strip()
    if raw == "<async>":
        return "async"
    edge, _, net = raw.partition(" ")
    if edge not in ("posedge", "negedge") or not net:
        raise CrossingError("cannot parse the clock event %r" % raw)
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    net = net.split("$")[0]
    net = ALIASES.get(net, net)
    if net not in CLOCKS:
        raise CrossingError("clock %r is not a clock of the card" % raw)
    return net if edge == "posedge" else "negedge " + net


def read_table(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CrossingError("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise CrossingError("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        for column in ("source", "target"):
            if row[column] not in EVENTS:
                raise CrossingError("%s:%d: unknown clock %r" % (path, number, row[column]))
        if row["bound"] == "none":
            row["bound"] = None
        else:
            try:
                row["bound"] = float(row["bound"])
            except ValueError:
                raise CrossingError("%s:%d: bound %r is neither a number nor none" % (path, number, row["bound"]))
        if not row["reason"] or not row["instances"]:
            raise CrossingError("%s:%d: a row needs its instances and a reason" % (path, number))
        row["instances"] = [prefix.strip() for prefix in row["instances"].split(",")]
        rows.append(row)
    ids = [row["id"] for row in rows]
    if not rows:
        raise CrossingError("%s lists no crossing" % path)
    if len(set(ids)) != len(ids):
        raise CrossingError("%s repeats an id" % path)
    return rows


def read_log(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CrossingError("cannot read %s: %s" % (path, error))
    if LOG_END not in lines:
        raise CrossingError("%s does not end normally" % path)

    # the last timing report of the log is the routed one
    paths = {}
    maxima = {}
    current = None
    for number, line in enumerate(lines, 1):
        header = PATH_HEADER.match(line)
        if header:
            pair = (event_name(header.group(1)), event_name(header.group(2)))
            current = {"total": None, "source": None, "sink": None, "line": number}
            paths[pair] = current
            continue
        if CLOCK_HEADER.match(line) or not line.startswith("Info:") or line == "Info:":
            current = None
        if "Max delay" in line:
            match = MAX_DELAY.match(line)
            if not match:
                raise CrossingError("%s:%d: cannot parse: %s" % (path, number, line))
            maxima[(event_name(match.group(1)), event_name(match.group(2)))] = float(match.group(3))
            continue
        if current is None:
            if "cross-domain" in line:
                raise CrossingError("%s:%d: cannot parse: %s" % (path, number, line))
            continue
        step = PATH_STEP.match(line)
        if step:
            current["total"] = float(step.group(3))
            if step.group(4) == "Source" and current["source"] is None:
                current["source"] = step.group(5).strip()
            continue
        sink = PATH_SINK.match(line)
        if sink:
            current["sink"] = sink.group(1)
            continue
        if not PATH_OTHER.match(line):
            raise CrossingError("%s:%d: cannot parse: %s" % (path, number, line))

    for pair, report in paths.items():
        if report["total"] is None or report["sink"] is None:
            raise CrossingError("%s:%d: path report without a delay or a sink" % (path, report["line"]))
    if not paths:
        raise CrossingError("%s has no cross-domain path report" % path)
    if set(paths) != set(maxima):
        missing = sorted(set(paths) ^ set(maxima))
        raise CrossingError("%s: path reports and max delay lines differ for %s" % (path, missing))
    for pair, report in paths.items():
        if abs(report["total"] - maxima[pair]) > 0.015:
            raise CrossingError("%s: %s -> %s path ends at %.2f ns, its max delay line says %.2f ns"
                                % (path, pair[0], pair[1], report["total"], maxima[pair]))
        report["delay"] = maxima[pair]
    return paths


def within(name, prefixes):
    name = name.split(" ")[0]
    return any(name == prefix or (name.startswith(prefix) and name[len(prefix)] in "._[$")
               for prefix in prefixes)


def same_clock(first, second):
    return first.replace("negedge ", "") == second.replace("negedge ", "")


def netlist_crossings(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CrossingError("cannot read %s: %s" % (path, error))
    tops = [name for name, module in design.get("modules", {}).items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CrossingError("%s has %d top modules" % (path, len(tops)))
    top = design["modules"][tops[0]]
    cells = top["cells"]

    names = collections.defaultdict(set)
    for name, info in top["netnames"].items():
        for bit in info["bits"]:
            names[bit].add(name)

    def clock(bit):
        for name in names.get(bit, ()):
            name = ALIASES.get(name, name)
            if name in CLOCKS:
                return name
        raise CrossingError("%s: clock net %s is not a clock of the card" % (path, sorted(names.get(bit, ()))))

    def pins(cell, direction):
        return [(port, bit) for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == direction for bit in bits if isinstance(bit, int)]

    def ram_wide(cell):
        return int(cell["parameters"]["DATA_WIDTH_A"], 2) == 36

    def ram_clock(cell, port):
        # a 36-bit block RAM writes through port A on every data input and reads through port B on every output
        if ram_wide(cell) and (port.startswith("DI") or port.startswith("DO")):
            return clock(cell["connections"]["CLKA" if port.startswith("DI") else "CLKB"][0])
        side = re.match(r"^(?:AD|DI|DO|CS|OCE|CE|WE|RST)([AB])", port)
        if not side:
            raise CrossingError("%s: cannot place block RAM pin %s" % (path, port))
        return clock(cell["connections"]["CLK" + side.group(1)][0])

    def flop_event(cell):
        mux = cell["parameters"].get("CLKMUX", "CLK").strip()
        return ("negedge " if mux == "INV" else "") + clock(cell["connections"]["CLK"][0])

    driver = {}
    bidirectional = {}
    for port, info in top["ports"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and info["direction"] == "input":
                driver[bit] = ("port", port, None)
            elif isinstance(bit, int) and info["direction"] == "inout":
                bidirectional[bit] = port
    for name, cell in cells.items():
        for port, bit in pins(cell, "output"):
            driver[bit] = ("cell", name, port)

    clock_cells = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "USRMCLK", "ODDRX1F"}
    launched = {"TRELLIS_FF", "DP16KD", "IDDRX1F", "IDDRX2F", "TRELLIS_DPR16X4"}

    memo = {}

    def sources(start):
        # iterative walk back through combinational cells to the launching cells and input pins
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo and not expanded:
                continue
            kind, name, port = driver.get(bit, (None, None, None))
            feeding = []
            found = {"async": bidirectional[bit]} if bit in bidirectional else {}
            if kind == "port":
                found["async"] = name
            elif kind == "cell":
                cell = cells[name]
                kind_of = cell["type"]
                if kind_of == "TRELLIS_FF":
                    found[flop_event(cell)] = name
                elif kind_of == "DP16KD":
                    found[ram_clock(cell, port)] = name
                elif kind_of in ("IDDRX1F", "IDDRX2F"):
                    found[clock(cell["connections"]["SCLK"][0])] = name
                elif kind_of == "EHXPLLL":
                    if port in ("LOCK", "INTLOCK"):
                        found["pll"] = name
                elif kind_of == "TRELLIS_DPR16X4":
                    found[clock(cell["connections"]["WCK"][0])] = name
                    feeding = [b for p, b in pins(cell, "input") if p == "RAD"]
                elif kind_of not in clock_cells:
                    feeding = [b for _, b in pins(cell, "input")]
            if not expanded:
                memo[bit] = None
                stack.append((bit, True))
                stack.extend((b, False) for b in feeding if b not in memo)
                continue
            result = dict(found)
            for b in feeding:
                for event, source in (memo.get(b) or {}).items():
                    result.setdefault(event, source)
            memo[bit] = result
        return memo[start] or {}

    def endpoints(name, cell):
        kind_of = cell["type"]
        if kind_of == "TRELLIS_FF":
            event = flop_event(cell)
            return [(port, bit, event) for port, bit in pins(cell, "input") if port != "CLK"]
        if kind_of == "DP16KD":
            return [(port, bit, ram_clock(cell, port)) for port, bit in pins(cell, "input")
                    if port not in ("CLKA", "CLKB")]
        if kind_of == "TRELLIS_DPR16X4":
            event = clock(cell["connections"]["WCK"][0])
            return [(port, bit, event) for port, bit in pins(cell, "input") if port in ("DI", "WAD", "WRE")]
        if kind_of in ("ODDRX1F", "IDDRX1F", "IDDRX2F"):
            event = clock(cell["connections"]["SCLK"][0])
            return [(port, bit, event) for port, bit in pins(cell, "input") if port in ("D0", "D1", "RST", "ALIGNWD")]
        return []

    groups = {}
    for name, cell in cells.items():
        if cell["type"] not in launched and cell["type"] != "ODDRX1F":
            continue
        for port, bit, event in endpoints(name, cell):
            for source_event, source in sources(bit).items():
                if same_clock(source_event, event):
                    continue
                group = groups.setdefault((source_event, event, bit), {"targets": set(), "sources": set()})
                group["targets"].add("%s.%s" % (name, port))
                group["sources"].add(source)
    for port, info in top["ports"].items():
        if info["direction"] not in ("output", "inout"):
            continue
        for bit in info["bits"]:
            if not isinstance(bit, int):
                continue
            for source_event, source in sources(bit).items():
                if source_event == "async":
                    continue
                group = groups.setdefault((source_event, "async", bit), {"targets": set(), "sources": set()})
                group["targets"].add(port)
                group["sources"].add(source)
    return groups


def matching_rows(rows, source, target, names):
    return [row for row in rows if row["source"] == source and row["target"] == target
            and any(within(name, row["instances"]) for name in names)]


def check(rows, paths, groups=None):
    failures = []
    lines = []

    # every structural crossing belongs to a row of its clocks
    endpoint_rows = collections.defaultdict(set)
    if groups is not None:
        used = collections.Counter()
        unlisted = collections.defaultdict(list)
        for (source, target, _), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], str(item[0][2]))):
            found = matching_rows(rows, source, target, sorted(group["targets"]) + sorted(group["sources"]))
            if not found:
                unlisted[(source, target)].append(group)
            for row in found:
                used[row["id"]] += 1
                for endpoint in group["targets"]:
                    endpoint_rows[endpoint].add(row["id"])
        for (source, target), members in sorted(unlisted.items()):
            example = members[0]
            failures.append("netlist: %d crossing endpoints %s -> %s in no row, for example %s from %s"
                            % (len(members), source, target, sorted(example["targets"])[0], sorted(example["sources"])[0]))
        for row in rows:
            if not used[row["id"]]:
                failures.append("netlist: row %s matches no crossing" % row["id"])

    # the routed worst path of each pair bounds every crossing of that pair
    lines.append("%-5s %-18s %-18s %-22s %9s %9s  %s" % ("id", "source", "target", "synchronizer", "routed ns",
                                                         "bound ns", "result"))
    owners = {}
    for pair, report in sorted(paths.items()):
        candidates = [row for row in rows if (row["source"], row["target"]) == pair]
        if not candidates:
            failures.append("log: %s -> %s (%.2f ns, %s to %s) is in no row"
                            % (pair[0], pair[1], report["delay"], report["source"], report["sink"]))
            continue
        # A synchronizer flop can take its name from a net of another instance (the
        # output of a reset synchronizer named after the reset input it drives), so a
        # sink that no row names is looked up among the netlist's crossing endpoints.
        owner = [row for row in candidates if within(report["sink"], row["instances"])] \
            or [row for row in candidates if within(report["source"], row["instances"])] \
            or [row for row in candidates if row["id"] in endpoint_rows.get(report["sink"], ())]
        if not owner:
            failures.append("log: worst %s -> %s path (%.2f ns, %s to %s) is in no row of that pair"
                            % (pair[0], pair[1], report["delay"], report["source"], report["sink"]))
            continue
        owners[pair] = owner[0]["id"]

    for row in rows:
        pair = (row["source"], row["target"])
        report = paths.get(pair)
        bound = "%.2f" % row["bound"] if row["bound"] is not None else "none"
        if report is None:
            if row["bound"] is None:
                result = "no routed path: %s" % row["reason"]
            else:
                result = "FAIL, no routed path"
                failures.append("row %s (%s -> %s) has no routed path in the log" % (row["id"], pair[0], pair[1]))
            lines.append("%-5s %-18s %-18s %-22s %9s %9s  %s" % (row["id"], row["source"], row["target"],
                                                                 row["synchronizer"], "-", bound, result))
            continue
        exact = owners.get(pair) == row["id"]
        routed = ("%.2f" if exact else "<= %.2f") % report["delay"]
        if row["bound"] is None:
            result = "not bounded: %s" % row["reason"]
        elif report["delay"] <= row["bound"]:
            result = "pass"
        elif exact:
            result = "FAIL, over its bound"
            failures.append("row %s (%s -> %s) routes at %.2f ns against %.2f ns, %s to %s"
                            % (row["id"], pair[0], pair[1], report["delay"], row["bound"], report["source"], report["sink"]))
        else:
            result = "FAIL, not shown within its bound"
            failures.append("row %s (%s -> %s) is not shown within %.2f ns: the worst path of the pair is %.2f ns "
                            "(row %s) and its own paths are not reported"
                            % (row["id"], pair[0], pair[1], row["bound"], report["delay"], owners.get(pair, "-")))
        lines.append("%-5s %-18s %-18s %-22s %9s %9s  %s" % (row["id"], row["source"], row["target"],
                                                             row["synchronizer"], routed, bound, result))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Check the card's clock crossings against their routed delays.")
    parser.add_argument("log", help="routed nextpnr log")
    parser.add_argument("--table", default=str(Path(__file__).resolve().parent.parent / "flow" / "crossings.tsv"))
    parser.add_argument("--netlist", help="synthesized netlist that was routed, to find every crossing")
    args = parser.parse_args()
    try:
        rows = read_table(args.table)
        paths = read_log(args.log)
        groups = netlist_crossings(args.netlist) if args.netlist else None
        lines, failures = check(rows, paths, groups)
    except CrossingError as error:
        print("crossings: FAIL: %s" % error)
        return 1
    print("\n".join(lines))
    if groups is not None:
        print("netlist: %d crossing endpoint nets, each in a row of its clocks" % len(groups)
              if not any(failure.startswith("netlist:") for failure in failures)
              else "netlist: %d crossing endpoint nets" % len(groups))
    else:
        print("netlist: not given, so crossings that the log does not show are not checked")
    for failure in failures:
        print(failure)
    print("crossings %s: %d rows, %d clock pairs in the log, %d failures"
          % ("FAIL" if failures else "PASS", len(rows), len(paths), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
