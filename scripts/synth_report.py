#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter
from pathlib import Path

TOP = "card_top"
COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
LABELS = ["LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD", "MULT18"]


class StatError(Exception):
    pass


def load(path):
    try:
        stat = json.loads(Path(path).read_text())
    except OSError as error:
        raise StatError("cannot read %s: %s" % (path, error))
    except ValueError as error:
        raise StatError("%s is not valid JSON: %s" % (path, error))
    modules = stat.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise StatError("%s has no modules section" % path)
    cells = {}
    for name, entry in modules.items():
        by_type = entry.get("num_cells_by_type") if isinstance(entry, dict) else None
        if not isinstance(by_type, dict):
            raise StatError("%s: module %s has no cell counts" % (path, name))
        cells[name.lstrip("\\")] = Counter(by_type)
    return cells


def totals(cells, module, cache):
    if module in cache:
        return cache[module]
    result = Counter()
    for kind, count in cells[module].items():
        if kind.lstrip("\\") in cells:
            result += Counter({k: v * count for k, v in totals(cells, kind.lstrip("\\"), cache).items()})
        else:
            result[kind] += count
    cache[module] = result
    return result


def unit_name(module):
    if module.startswith("$paramod"):
        module = module.split("\\")[1]
    return module


def row(label, instances, counts):
    other = sum(v for k, v in counts.items() if k not in COLUMNS and k not in ("$_TBUF_", "$scopeinfo"))
    tristate = counts.get("$_TBUF_", 0)
    values = [counts.get(column, 0) for column in COLUMNS]
    logic = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    return "%-34s %5s %7d " % (label, instances, logic) + " ".join("%7d" % v for v in values) + " %7d %5d" % (other, tristate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchical")
    parser.add_argument("flat")
    args = parser.parse_args()

    try:
        cells = load(args.hierarchical)
        flat = load(args.flat)
    except StatError as error:
        print("synth_report: FAIL: %s" % error)
        return 1
    if TOP not in cells or TOP not in flat:
        print("synth_report: FAIL: no module %s" % TOP)
        return 1

    cache = {}
    header = "%-34s %5s %7s " % ("unit", "count", "LUTs") + " ".join("%7s" % label for label in LABELS) + " %7s %5s" % ("other", "tbuf")
    lines = [header]
    own = Counter({k: v for k, v in cells[TOP].items() if k.lstrip("\\") not in cells})
    for kind, count in sorted(cells[TOP].items(), key=lambda item: unit_name(item[0].lstrip("\\"))):
        name = kind.lstrip("\\")
        if name in cells:
            lines.append(row(unit_name(name), count, totals(cells, name, cache)))
    lines.append(row(TOP + " own cells", 1, own))
    lines.append(row("total, hierarchy kept", "", totals(cells, TOP, cache)))
    # modules marked keep_hierarchy stay apart in the flattened netlist too
    lines.append(row("total, flattened netlist", "", totals(flat, TOP, {})))
    lines.append("")
    lines.append("Unit rows give one instance. LUTs counts LUT4 plus two per CCU2C. "
                 "FF is TRELLIS_FF, DPR16X4 is TRELLIS_DPR16X4 and tbuf counts tristate "
                 "buffers that nextpnr folds into the I/O. The flattened netlist is the one placed and routed.")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
