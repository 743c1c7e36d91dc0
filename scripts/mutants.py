#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutants.tsv, or run each row on a copy of the tree."""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
COLUMNS = ["id", "file", "operator", "occurrence", "anchor", "mutant", "status", "note"]

# fixed operator list: name, pattern, replacement, file kinds
OPERATORS = [
    ("equal-to-unequal", r"==", "!=", "verilog"),
    ("unequal-to-equal", r"!=", "==", "verilog"),
    ("and-to-or", r"&&", "||", "verilog"),
    ("or-to-and", r"\|\|", "&&", "verilog"),
    ("plus-to-minus", r"(?<=[\w)\]]) \+ (?=[\w(])", " - ", "verilog"),
    ("less-to-less-equal", r"(?<=[\w)\]]) < (?=[\w(])", " <= ", "verilog"),
    ("greater-to-greater-equal", r"(?<=[\w)\]]) > (?=[\w(])", " >= ", "verilog"),
    ("true-to-false", r"1'b1", "1'b0", "verilog"),
    ("false-to-true", r"1'b0", "1'b1", "verilog"),
    ("drop-inversion", r"~(?=[\w(])", "", "verilog"),
    ("drop-negation", r"!(?=[\w(])", "", "verilog"),
    ("frequency-halved", r"(?<=FREQUENCY PORT \")([^\"]+\" )(\d+)", None, "lpf"),
    ("io-type-swapped", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
    ("site-shifted", r"SITE \"([A-Z]+)(\d+)\"", None, "lpf"),
    ("speed-grade", r"--speed 8", "--speed 6", "flow"),
    ("package", r"--package CABGA381", "--package CABGA554", "flow"),
]

# check that must fail for a fault in each part of the tree
CHECKS = [
    ("rtl/eth/", "make -C tb/unit/eth test"),
    ("rtl/drain/", "make -C tb/unit/drain test"),
    ("rtl/engine/", "make -C tb/unit/engine test-verilator"),
    ("rtl/link/", "make -C tb/unit/link test"),
    ("rtl/control/", "make -C tb/unit/top test"),
    ("rtl/dispatch/", "make -C tb/unit/top test"),
    ("rtl/sdram/", "make -C tb/unit/sdram test"),
    ("rtl/spill/", "make -C tb/unit/spill test"),
    ("constraints/", "python3 scripts/pinplan.py --check"),
    ("Makefile", "python3 scripts/flow_check.py"),
]

KIND_BY_SUFFIX = {".v": "verilog", ".lpf": "lpf"}


def file_kind(path):
    if path == "Makefile":
        return "flow"
    return KIND_BY_SUFFIX.get(os.path.splitext(path)[1])


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "id":
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutants: {TABLE}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def mutate_line(line, operator, occurrence):
    name, pattern, replacement, _ = next(entry for entry in OPERATORS if entry[0] == operator)
    matches = list(re.finditer(pattern, line))
    if occurrence >= len(matches):
        return None
    match = matches[occurrence]
    if name == "frequency-halved":
        text = match.group(1) + str(max(1, int(match.group(2)) // 2))
    elif name == "site-shifted":
        text = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    else:
        text = replacement
    return line[:match.start()] + text + line[match.end():]


def candidate_lines(path):
    kind = file_kind(path)
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    found = []
    for text in lines:
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "/*", "*")):
            continue
        if kind == "verilog" and re.match(r"(module|input|output|inout|wire|reg|localparam|parameter|integer)\b", stripped):
            continue
        if [line.strip() for line in lines].count(stripped) != 1:
            continue
        for operator, pattern, _, kinds in OPERATORS:
            if kinds == kind and re.search(pattern, text):
                found.append((text, operator))
    return found


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    new_rows = []
    for path in arguments.files:
        if file_kind(path) is None or check_for(path) is None:
            sys.exit(f"mutants: no operator or no check for {path}")
        candidates = candidate_lines(path)
        if not candidates:
            sys.exit(f"mutants: no line of {path} takes an operator")
        anchor, operator = generator.choice(candidates)
        pattern = next(entry[1] for entry in OPERATORS if entry[0] == operator)
        occurrence = generator.randrange(len(re.findall(pattern, anchor)))
        mutant = mutate_line(anchor, operator, occurrence)
        new_rows.append({"id": f"M{next_id}", "file": path, "operator": operator,
                         "occurrence": str(occurrence), "anchor": anchor.strip(),
                         "mutant": mutant.strip(), "status": "drawn", "note": ""})
        next_id += 1
    write_header = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if write_header:
            handle.write("# generated by scripts/mutants.py draw; rows are only ever added\n")
            handle.write("\t".join(COLUMNS) + "\n")
        for row in new_rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
            print(f"{row['id']} {row['file']}: {row['operator']}: {row['anchor']}")


def copy_tree(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                             cwd=ROOT, capture_output=True, text=True, check=True).stdout.split("\n")
    for path in filter(None, listing):
        source = os.path.join(ROOT, path)
        if not os.path.isfile(source):
            continue
        destination = os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(source, destination)
    os.makedirs(os.path.join(target, "build"), exist_ok=True)


def apply(tree, row):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    # an anchor kept with its indentation matches the whole line
    if row["anchor"] != row["anchor"].lstrip():
        hits = [index for index, text in enumerate(lines) if text.rstrip() == row["anchor"]]
    else:
        hits = [index for index, text in enumerate(lines) if text.strip() == row["anchor"]]
    if len(hits) != 1:
        return f"anchor found {len(hits)} times"
    text = lines[hits[0]]
    mutant = mutate_line(text, row["operator"], int(row["occurrence"]))
    if mutant is None or mutant.strip() != row["mutant"].strip():
        return "operator no longer applies to the anchor"
    lines[hits[0]] = mutant
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_row(row, timeout):
    tree = os.path.join(ROOT, "build", "mutants", row["id"])
    copy_tree(tree)
    problem = apply(tree, row)
    if problem:
        return "ERROR", f"{row['id']} ERROR {row['file']}: {problem}"
    command = check_for(row["file"])
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True,
                                timeout=timeout)
        status = result.returncode
        tail = (result.stdout + result.stderr).strip().split("\n")[-1:]
    except subprocess.TimeoutExpired:
        status, tail = None, ["time-out"]
    seconds = time.time() - start
    if status is None:
        verdict = "ERROR"
    elif status != 0:
        verdict = "CAUGHT"
    else:
        verdict = "SURVIVED"
    line = f"{row['id']} {verdict} {row['file']}: {row['operator']} ({seconds:.0f} s): {' '.join(tail)[:160]}"
    return verdict, line


def run(arguments):
    rows = [row for row in read_table() if not arguments.ids or row["id"] in arguments.ids]
    if not rows:
        sys.exit("mutants: the table has no rows to run")
    live = [row for row in rows if row["status"] != "equivalent"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip([row["id"] for row in live],
                           pool.map(lambda row: run_row(row, arguments.timeout), live)))
    failures = 0
    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']} EQUIVALENT {row['file']}: {row['operator']} (listed, not run)")
            continue
        verdict, line = results[row["id"]]
        print(line)
        if verdict != "CAUGHT":
            failures += 1
    equivalent = len(rows) - len(live)
    print(f"{len(live) - failures} passed, {failures} failed, {equivalent} skipped")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
