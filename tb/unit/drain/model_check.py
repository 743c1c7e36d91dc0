#!/usr/bin/env python3

import re
import sys

from model import qoc
from model.casefiles import CaseError
from model.check import compare
from model.frames2results import in_sequence, read_dump, received_result

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")

# the frame store's slot of 341 words leaves 1,350 payload bytes (Result drain, Frame store)
PAYLOAD_LIMIT = 1350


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
            if item == "H" and len(fields) >= 3:
                heaps.append((int(fields[1], 16), int(fields[2], 16), [int(field, 16) for field in fields[3:]]))
            elif item == "Q" and len(fields) == 4 and fields[3] in ("0", "1"):
                query = (int(fields[1], 16), int(fields[2], 16), int(fields[3]))
            elif item in ("X", "A") and query is not None:
                # aborted queries send no end frame and are not dumped
                if item == "X":
                    queries.append((query, heaps))
                heaps, query = [], None
            else:
                raise CaseError(f"{path}:{number}: cannot parse '{line.strip()}'")
    return queries


def expected_result(tag, status, order, heaps):
    records = []
    if status == qoc.STATUS_DONE:
        for key, count, ascending in heaps:
            # a header with f = 0 makes no record
            if not ascending:
                continue
            rows = tuple(qoc.row_of_rank(rank, order) for rank in reversed(ascending))
            records.append(qoc.Record(key, rows, count))
    return qoc.query_result(tag, records, status)


def fit_errors(frames, order):
    # every data frame holds at most 1,350 payload bytes, and is closed only for a
    # record that would pass them
    payloads = [payload for payload in in_sequence(frames) if payload[0] == qoc.KIND_RESULT_DATA]
    errors = []
    for index, payload in enumerate(payloads):
        if len(payload) > PAYLOAD_LIMIT:
            errors.append(f"data frame {index} of {len(payload)} payload bytes")
        if index + 1 < len(payloads):
            following = qoc.parse_result_frame(payloads[index + 1], qoc.RECORD_COUNTED, order).records[0]
            size = qoc.COUNTED_RECORD_HEADER_BYTES + qoc.ROW_BYTES * len(following.rows)
            if len(payload) + size <= PAYLOAD_LIMIT:
                errors.append(f"data frame {index} closed at {len(payload)} bytes before a record of {size}")
    return errors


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

    for index, (((tag, status, order), heaps), (where, frames, stated)) in enumerate(zip(queries, dumped)):
        name = f"model check, query {index} (tag {tag:02x}, order {order})"
        expected = expected_result(tag, status, order, heaps)
        try:
            received = received_result(where, frames, stated, qoc.RECORD_COUNTED, order)
            differences = compare([expected], [received]) + fit_errors(frames, order)
        except qoc.FormatError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        if differences:
            for line in differences[:10]:
                print(f"  {line}")
            print(f"FAIL {name}: {len(differences)} differences")
            failed += 1
        else:
            saturated = sum(record.count == qoc.COUNT_MAX for record in received.records)
            print(f"pass {name}: {len(frames)} frames, {received.groups} groups ({saturated} saturated), "
                  f"{received.rows} rows, record CRC agrees")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: model_check.py HEAPS DUMP SIMULATION_LOG", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
