import re
from collections import namedtuple
from itertools import chain

from model.qoc import COUNT_MAX, LIMIT_MAX, ORDER_HIGHEST, ORDER_LOWEST, ROWS_PER_FRAME, QueryResult, Record

# marks are (frame index, line) pairs of P and W lines, each written before its frame
HalfQuery = namedtuple("HalfQuery", "tag limit status frames order marks", defaults=(ORDER_HIGHEST, ()))
Query = namedtuple("Query", "tag limit status rows order", defaults=(ORDER_HIGHEST,))

_HEX = re.compile(r"[0-9a-fA-F]+\Z")
_DECIMAL = re.compile(r"[0-9]+\Z")


class CaseError(ValueError):
    pass


def hex_field(text, digits, where):
    if len(text) != digits or not _HEX.match(text):
        raise CaseError(f"{where}: '{text}' is not {digits} hex digits")
    return int(text, 16)


def decimal_field(text, where):
    if not _DECIMAL.match(text):
        raise CaseError(f"{where}: '{text}' is not a decimal number")
    return int(text)


def item_lines(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                yield f"{path}:{number}", fields


# row files

def read_row_file(path):
    queries = []
    query = None
    frame = []
    for where, fields in item_lines(path):
        item, arguments = fields[0], fields[1:]
        expected = {"Q": 1, "N": 1, "O": 1, "S": 1, "R": 3, "F": 0, "E": 0, "P": 1, "W": 0}.get(item)
        if expected is None:
            raise CaseError(f"{where}: unknown item '{item}'")
        if len(arguments) != expected:
            raise CaseError(f"{where}: '{item}' takes {expected} fields")
        if item == "Q":
            if query is not None:
                raise CaseError(f"{where}: query 0x{query['tag']:02x} has no E")
            query = {"tag": hex_field(arguments[0], 2, where), "limit": None, "status": None,
                     "order": None, "frames": [], "marks": [], "started": False}
            continue
        if query is None:
            raise CaseError(f"{where}: '{item}' outside a query")

        if item in "NOS":
            if query["started"]:
                raise CaseError(f"{where}: '{item}' after the first row")
            name = {"N": "limit", "O": "order", "S": "status"}[item]
            if query[name] is not None:
                raise CaseError(f"{where}: second '{item}' line")
            if item == "N":
                query["limit"] = decimal_field(arguments[0], where)
                if not 1 <= query["limit"] <= LIMIT_MAX:
                    raise CaseError(f"{where}: limit outside 1 to {LIMIT_MAX}")
            elif item == "O":
                query["order"] = decimal_field(arguments[0], where)
                if query["order"] not in (ORDER_HIGHEST, ORDER_LOWEST):
                    raise CaseError(f"{where}: order is neither {ORDER_HIGHEST} nor {ORDER_LOWEST}")
            else:
                query["status"] = hex_field(arguments[0], 2, where)
            continue

        query["started"] = True
        if item == "R":
            frame.append((hex_field(arguments[0], 16, where), hex_field(arguments[1], 8, where),
                          hex_field(arguments[2], 8, where)))
        if frame and (item != "R" or len(frame) == ROWS_PER_FRAME):
            query["frames"].append(frame)
            frame = []
        if item == "P":
            if decimal_field(arguments[0], where) < 1:
                raise CaseError(f"{where}: a pause needs a quiet time of 1 us or more")
            query["marks"].append((len(query["frames"]), f"P {int(arguments[0])}"))
        if item == "W":
            query["marks"].append((len(query["frames"]), "W"))
        if item == "E":
            if query["limit"] is None:
                raise CaseError(f"{where}: query 0x{query['tag']:02x} has no N line")
            order = ORDER_HIGHEST if query["order"] is None else query["order"]
            queries.append(HalfQuery(query["tag"], query["limit"], query["status"], query["frames"], order,
                                     tuple(query["marks"])))
            query = None
    if query is not None:
        raise CaseError(f"{path}: query 0x{query['tag']:02x} has no E")
    return queries


def split_frames(rows, breaks=()):
    frames = []
    frame = []
    for index, row in enumerate(rows):
        frame.append(row)
        if len(frame) == ROWS_PER_FRAME or index in breaks:
            frames.append(frame)
            frame = []
    if frame:
        frames.append(frame)
    return frames


def write_row_file(path, queries, comments=()):
    lines = [f"# {comment}" for comment in comments]
    for query in queries:
        lines += [f"Q {query.tag:02x}", f"N {query.limit}"]
        if query.order != ORDER_HIGHEST:
            lines.append(f"O {query.order}")
        if query.status is not None:
            lines.append(f"S {query.status:02x}")
        marks = {}
        for index, line in query.marks:
            if not 0 <= index <= len(query.frames):
                raise ValueError(f"mark before frame {index} of {len(query.frames)}")
            marks.setdefault(index, []).append(line)
        for index, frame in enumerate(query.frames):
            if not 1 <= len(frame) <= ROWS_PER_FRAME:
                raise ValueError(f"frame of {len(frame)} rows")
            lines += marks.get(index, [])
            lines += [f"R {key:016x} {value:08x} {row_id:08x}" for key, value, row_id in frame]
            if len(frame) < ROWS_PER_FRAME and index < len(query.frames) - 1 and index + 1 not in marks:
                lines.append("F")
        lines += marks.get(len(query.frames), [])
        lines.append("E")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_case(half_a_path, half_b_path):
    half_a = read_row_file(half_a_path)
    half_b = read_row_file(half_b_path)
    if len(half_a) != len(half_b):
        raise CaseError(f"{half_a_path} holds {len(half_a)} queries, {half_b_path} {len(half_b)}")
    queries = []
    for index, (a, b) in enumerate(zip(half_a, half_b)):
        if (a.tag, a.limit, a.status, a.order) != (b.tag, b.limit, b.status, b.order):
            raise CaseError(f"query {index}: the halves differ in tag, limit, status or order")
        rows = [row for frame in a.frames + b.frames for row in frame]
        queries.append(Query(a.tag, a.limit, a.status, rows, a.order))
    return queries


# result files

def read_results(path):
    results = []
    query = None
    record = None
    for where, fields in chain(item_lines(path), [(f"{path}: end of file", ["end"])]):
        item = fields[0]

        if item in ("Q", "G", "end") and record is not None:
            key, fill, rows, count = record
            if len(rows) != fill:
                raise CaseError(f"{where}: group {key:016x} has {len(rows)} of {fill} rows")
            query["records"].append(Record(key, tuple(rows), count))
            record = None

        if item in ("Q", "end") and query is not None:
            records = query["records"]
            rows = sum(len(entry.rows) for entry in records)
            if (len(records), rows) != (query["groups"], query["rows"]):
                raise CaseError(f"{where}: query 0x{query['tag']:02x} lists {len(records)} groups {rows} rows, "
                                f"its Q line {query['groups']} groups {query['rows']} rows")
            results.append(QueryResult(query["tag"], query["status"], query["groups"], query["rows"], records))
            query = None

        if item == "Q":
            if len(fields) != 8 or fields[2::2] != ["status", "groups", "rows"]:
                raise CaseError(f"{where}: malformed Q line")
            query = {"tag": hex_field(fields[1], 2, where), "status": hex_field(fields[3], 2, where),
                     "groups": decimal_field(fields[5], where), "rows": decimal_field(fields[7], where), "records": []}
        elif item == "G":
            if query is None or len(fields) not in (3, 4):
                raise CaseError(f"{where}: malformed G line")
            key = hex_field(fields[1], 16, where)
            if query["records"] and key <= query["records"][-1].key:
                raise CaseError(f"{where}: group {key:016x} out of key order")
            fill = decimal_field(fields[2], where)
            if not 1 <= fill <= LIMIT_MAX:
                raise CaseError(f"{where}: f outside 1 to {LIMIT_MAX}")
            count = None
            if len(fields) == 4:
                count = decimal_field(fields[3], where)
                if not fill <= count <= COUNT_MAX:
                    raise CaseError(f"{where}: row count outside f to {COUNT_MAX}")
            record = (key, fill, [], count)
        elif item == "V":
            if record is None or len(fields) != 3 or len(record[2]) == record[1]:
                raise CaseError(f"{where}: V line outside a group or beyond its f")
            record[2].append((hex_field(fields[1], 8, where), hex_field(fields[2], 8, where)))
        elif item != "end":
            raise CaseError(f"{where}: unknown item '{item}'")
    return results


def write_results(stream, results, comments=()):
    for comment in comments:
        stream.write(f"# {comment}\n")
    for result in results:
        stream.write(f"Q {result.tag:02x} status {result.status:02x} groups {result.groups} rows {result.rows}\n")
        for record in sorted(result.records):
            count = "" if record.count is None else f" {record.count}"
            stream.write(f"G {record.key:016x} {len(record.rows)}{count}\n")
            for value, row_id in record.rows:
                stream.write(f"V {value:08x} {row_id:08x}\n")

