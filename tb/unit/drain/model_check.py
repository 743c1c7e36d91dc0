#!/usr/bin/env python3

import re
import sys

from model import qoc
from model.casefiles import CaseError
from model.check import compare
from model.frames2results import read_dump, received_result

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_heaps(path):
    queries = []
    heaps = []
    query = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            item = fields[0]
            if item == "H":
                heaps.append((int(fields[1], 16), [int(field, 16) for field in fields[2:]]))
            elif item == "Q" and len(fields) == 3:
                query = (int(fields[1], 16), int(fields[2], 16))
            elif item in ("X", "A") and query is not None:
                # aborted queries send no end frame and are not dumped
                if item == "X":
                    queries.append((query, heaps))
                heaps, query = [], None
            else:
                raise CaseError(f"{path}:{number}: cannot parse '{line.strip()}'")
    return queries


def expected_result(tag, status, heaps):
    records = []
    if status == qoc.STATUS_DONE:
        for key, ascending in heaps:
            # a header with f = 0 makes no record
            if not ascending:
                continue
            rows = tuple(qoc.row_of_rank(rank) for rank in reversed(ascending))
            records.append(qoc.Record(key, rows))
    return qoc.query_result(tag, records, status)


def main(heaps_path, dump_path, log_path):
    passed = failed = 0
    try:
        with open(log_path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        lines = [f"FAIL {log_path}: {error.strerror}"]
    totals = [CLOSING.match(line) for line in lines]
    totals = [match for match in totals if match]
    if totals:
        passed += int(totals[-1].group(1))
        failed += int(totals[-1].group(2))
    else:
        print(f"FAIL {log_path}: no closing line, the simulation did not finish")
        failed += 1

    try:
        queries = read_heaps(heaps_path)
        dumped = read_dump(dump_path)
    except (CaseError, OSError) as error:
        print(f"FAIL model check: {error}")
        queries, dumped = [], []
        failed += 1
    if len(queries) != len(dumped):
        print(f"FAIL model check: {len(queries)} queries read out, {len(dumped)} dumped")
        failed += 1

    for index, (((tag, status), heaps), (where, frames, stated)) in enumerate(zip(queries, dumped)):
        name = f"model check, query {index} (tag {tag:02x})"
        expected = expected_result(tag, status, heaps)
        try:
            received = received_result(where, frames, stated)
        except qoc.FormatError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        differences = compare([expected], [received])
        if differences:
            for line in differences[:10]:
                print(f"  {line}")
            print(f"FAIL {name}: {len(differences)} differences")
            failed += 1
        else:
            print(f"pass {name}: {len(frames)} frames, {received.groups} groups, {received.rows} rows, "
                  f"record CRC agrees")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: model_check.py HEAPS DUMP SIMULATION_LOG", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
