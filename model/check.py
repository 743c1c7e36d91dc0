import argparse
import sys

from model import qoc
from model.casefiles import CaseError, read_results

SHOWN = 10


def _row(row):
    return f"{row[0]:08x} {row[1]:08x}"


def compare(expected, received):
    differences = []
    if len(expected) != len(received):
        differences.append(f"{len(expected)} queries expected, {len(received)} received")
    for index, (want, got) in enumerate(zip(expected, received)):
        name = f"query {index} (tag {want.tag:02x})"
        for field, form in (("tag", "02x"), ("status", "02x"), ("groups", "d"), ("rows", "d")):
            if getattr(want, field) != getattr(got, field):
                differences.append(f"{name}: {field} expected {getattr(want, field):{form}}, "
                                   f"received {getattr(got, field):{form}}")
        wanted = {record.key: record for record in want.records}
        gotten = {record.key: record for record in got.records}
        for key in sorted(wanted.keys() | gotten.keys()):
            if key not in gotten:
                differences.append(f"{name}: group {key:016x} missing")
            elif key not in wanted:
                differences.append(f"{name}: group {key:016x} not expected")
            elif wanted[key].count != gotten[key].count:
                differences.append(f"{name}: group {key:016x} row count expected {wanted[key].count}, "
                                   f"received {gotten[key].count}")
            elif wanted[key].rows != gotten[key].rows:
                a, b = wanted[key].rows, gotten[key].rows
                if len(a) != len(b):
                    differences.append(f"{name}: group {key:016x} f expected {len(a)}, received {len(b)}")
                else:
                    row = next(i for i in range(len(a)) if a[i] != b[i])
                    differences.append(f"{name}: group {key:016x} row {row} expected {_row(a[row])}, "
                                       f"received {_row(b[row])}")
    return differences


def uncounted(results):
    for result in results:
        for record in result.records:
            if record.count is None:
                return f"query {result.tag:02x} group {record.key:016x} has no row count"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check",
                                     description="Compare an expected and a received results file.")
    parser.add_argument("expected")
    parser.add_argument("received")
    parser.add_argument("--records", choices=sorted(qoc.RECORD_FORMATS), default="plain",
                        help="with counted, every record of both files must carry its row count")
    args = parser.parse_args(argv)

    try:
        expected = read_results(args.expected)
        received = read_results(args.received)
    except (CaseError, OSError) as error:
        print(f"check: {error}", file=sys.stderr)
        return 2
    if not expected:
        print(f"check: {args.expected} holds no query", file=sys.stderr)
        return 2
    if qoc.RECORD_FORMATS[args.records] == qoc.RECORD_COUNTED:
        for path, results in ((args.expected, expected), (args.received, received)):
            missing = uncounted(results)
            if missing:
                print(f"check: {path}: {missing}", file=sys.stderr)
                return 2

    differences = compare(expected, received)
    if differences:
        for line in differences[:SHOWN]:
            print(f"check: {line}")
        print(f"check: FAIL, {len(differences)} differences")
        return 1
    groups = sum(result.groups for result in expected)
    rows = sum(result.rows for result in expected)
    print(f"check: PASS, {len(expected)} queries, {groups} groups, {rows} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
