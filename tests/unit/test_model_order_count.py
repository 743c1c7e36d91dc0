import io
import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import qoc
from model.casefiles import CaseError, HalfQuery, read_case, read_results, write_results, write_row_file
from model.check import compare

LOWEST = qoc.ORDER_LOWEST
HIGHEST = qoc.ORDER_HIGHEST
COUNTED = qoc.RECORD_COUNTED
KEY = 0x0123456789ABCDEF


def naive_records(rows, limit, order):
    # second implementation from the rule as written: best value first, then the lower row id
    groups = {}
    for key, value, row_id in rows:
        groups.setdefault(key, []).append((value, row_id))
    sign = -1 if order == HIGHEST else 1
    return [qoc.Record(key, tuple(sorted(groups[key], key=lambda row: (sign * row[0], row[1]))[:limit]),
                       len(groups[key]))
            for key in sorted(groups)]


class OrderTest(unittest.TestCase):
    def test_rank_words(self):
        self.assertEqual(qoc.rank_word(5, 7, LOWEST), (0xFFFFFFFA << 32) | 0xFFFFFFF8)
        self.assertGreater(qoc.rank_word(3, 9, LOWEST), qoc.rank_word(5, 0, LOWEST))
        self.assertGreater(qoc.rank_word(3, 2, LOWEST), qoc.rank_word(3, 9, LOWEST))
        for order in (HIGHEST, LOWEST):
            self.assertEqual(qoc.row_of_rank(qoc.rank_word(0x12345678, 0x9ABCDEF0, order), order),
                             (0x12345678, 0x9ABCDEF0))
        with self.assertRaises(ValueError):
            qoc.rank_word(1, 1, 2)

    def test_bottom_n_ties_at_one_and_thirty_one(self):
        rng = random.Random(61)
        for limit in (1, 31):
            # equal values everywhere, so only the row id decides
            ids = rng.sample(range(1, 1 << 32), 40)
            rows = [(KEY, 0x100, row_id) for row_id in ids]
            rows += [(KEY, 0x100 + rng.randint(1, 5), rng.getrandbits(32)) for _ in range(10)]
            rng.shuffle(rows)
            records = qoc.top_n(rows, limit, LOWEST, COUNTED)
            want = tuple((0x100, row_id) for row_id in sorted(ids)[:limit])
            self.assertEqual(records, [qoc.Record(KEY, want, 50)], f"N = {limit}")

            # a lower value beats every tie, and the lowest row id of the ties follows it
            records = qoc.top_n(rows + [(KEY, 0xFF, 0xFFFFFFFF)], limit, LOWEST)
            self.assertEqual(records[0].rows, ((0xFF, 0xFFFFFFFF),) + want[:limit - 1], f"N = {limit}")

    def test_orders_against_sort(self):
        rng = random.Random(62)
        for trial in range(200):
            order = rng.choice((HIGHEST, LOWEST))
            limit = rng.choice((1, 2, 31, rng.randint(1, qoc.LIMIT_MAX)))
            keys = [rng.getrandbits(64) for _ in range(rng.randint(1, 5))]
            rows = []
            for _ in range(rng.randint(1, 120)):
                value = rng.choice((0, 1, 2, rng.getrandbits(32), 0xFFFFFFFE, 0xFFFFFFFF))
                row_id = rng.choice((0, 1, 0xFFFFFFFF, rng.getrandbits(32)))
                rows.append((rng.choice(keys), value, row_id))
            self.assertEqual(qoc.top_n(rows, limit, order, COUNTED), naive_records(rows, limit, order),
                             f"trial {trial}")

    def test_row_of_rank_word_zero_in_each_order(self):
        for order, zero_row in ((HIGHEST, (0, 0xFFFFFFFF)), (LOWEST, (0xFFFFFFFF, 0xFFFFFFFF))):
            self.assertEqual(qoc.rank_word(*zero_row, order), 0)
            other = (7, 3)
            records = qoc.top_n([(KEY, *zero_row), (KEY, *other)], 4, order, COUNTED)
            self.assertEqual(records, [qoc.Record(KEY, (other, zero_row), 2)], f"order {order}")

            # only f tells the real row from the sentinels
            records = qoc.top_n([(KEY, *zero_row)] * 3, 31, order, COUNTED)
            self.assertEqual(records, [qoc.Record(KEY, (zero_row,) * 3, 3)], f"order {order}")


class RowCountTest(unittest.TestCase):
    def test_rejected_rows_are_counted(self):
        rows = [(KEY, 50, 1), (KEY, 60, 2), (KEY, 10, 3), (KEY, 20, 4), (KEY, 5, 5), (KEY, 70, 6)]
        heap = qoc.Heap(2)
        accepted = [heap.offer(qoc.rank_word(value, row_id)) for _, value, row_id in rows]
        self.assertEqual(accepted, [True, True, False, False, False, True])
        self.assertEqual(heap.count, 6)
        self.assertEqual(qoc.top_n(rows, 2, record_format=COUNTED), [qoc.Record(KEY, ((70, 6), (60, 2)), 6)])
        self.assertEqual(qoc.top_n(rows, 2, LOWEST, COUNTED), [qoc.Record(KEY, ((5, 5), (10, 3)), 6)])

        other = 0x55
        records = qoc.top_n(rows + [(other, 1, 1)] * 4, 1, record_format=COUNTED)
        self.assertEqual([(record.key, record.count) for record in records], [(other, 4), (KEY, 6)])

    def test_saturation_with_a_preset_count(self):
        heap = qoc.Heap(2, count=qoc.COUNT_MAX - 2)
        for value in (1, 2, 3, 4):
            heap.offer(qoc.rank_word(value, 0))
        self.assertEqual(heap.count, qoc.COUNT_MAX)
        record = qoc.group_record(KEY, heap, record_format=COUNTED)
        self.assertEqual(record, qoc.Record(KEY, ((4, 0), (3, 0)), 0xFFFFFFFF))
        data = qoc.record_bytes(record, COUNTED)
        self.assertEqual(data[8:16].hex(), "0201" "0000" "ffffffff")

        # one short of saturation leaves the flag clear
        heap = qoc.Heap(2, count=qoc.COUNT_MAX - 4)
        for value in (1, 2, 3):
            heap.offer(qoc.rank_word(value, 0))
        data = qoc.record_bytes(qoc.group_record(KEY, heap, record_format=COUNTED), COUNTED)
        self.assertEqual(data[8:16].hex(), "0200" "0000" "fffffffe")
        with self.assertRaises(ValueError):
            qoc.Heap(2, count=qoc.COUNT_MAX + 1)


class CountedRecordTest(unittest.TestCase):
    def test_payloads_of_the_interface(self):
        result = qoc.query_result(1, qoc.top_n([(KEY, 5, 7)], 1, LOWEST, COUNTED))
        self.assertEqual([frame.hex() for frame in qoc.result_frames(result, COUNTED)],
                         ["100100000100" "0123456789abcdef" "01000000" "00000001" "0000000500000007",
                          "110100010100" "00000001" "00000001" "5ff3515c"])

        rows = [(KEY, 5, 7), (KEY, 3, 9), (KEY, 3, 2)]
        result = qoc.query_result(2, qoc.top_n(rows, 2, LOWEST, COUNTED))
        frames = qoc.result_frames(result, COUNTED)
        self.assertEqual([frame.hex() for frame in frames],
                         ["100200000100" "0123456789abcdef" "02000000" "00000003"
                          "00000003" "00000002" "00000003" "00000009",
                          "110200010100" "00000001" "00000002" "93608947"])
        self.assertEqual(qoc.parse_result_query(frames, COUNTED, LOWEST), result)
        self.assertEqual(qoc.top_n(rows, 2, HIGHEST, COUNTED)[0].rows, ((5, 7), (3, 2)))

    def test_plain_record_is_the_default(self):
        result = qoc.query_result(1, qoc.top_n([(KEY, 5, 7)], 1))
        self.assertEqual(result.records, [qoc.Record(KEY, ((5, 7),))])
        self.assertEqual(qoc.result_frames(result)[0].hex(),
                         "100100000100" "0123456789abcdef" "01000000" "0000000500000007")

    def test_round_trip_and_frame_packing(self):
        rng = random.Random(63)
        for order in (HIGHEST, LOWEST):
            rows = [(rng.getrandbits(8), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(3000)]
            result = qoc.query_result(0x44, qoc.top_n(rows, 31, order, COUNTED))
            frames = qoc.result_frames(result, COUNTED)
            self.assertTrue(all(len(frame) <= qoc.RESULT_PAYLOAD_LIMIT for frame in frames))
            self.assertEqual(qoc.parse_result_query(frames, COUNTED, order), result)

        records = [qoc.Record(key, ((1, 2),) * 31, 40) for key in range(6)]
        frames = qoc.result_frames(qoc.query_result(1, records), COUNTED)
        self.assertEqual([frame[4] for frame in frames[:-1]], [5, 1])
        self.assertEqual(len(frames[0]), 1326)

    def failure(self, record_bytes, pattern, order=HIGHEST):
        payload = bytes.fromhex("100100000100") + record_bytes
        with self.assertRaisesRegex(qoc.FormatError, pattern):
            qoc.parse_result_frame(payload, COUNTED, order)

    def test_checks_fail_on_bad_records(self):
        good = qoc.record_bytes(qoc.Record(KEY, ((9, 1), (3, 2)), 5), COUNTED)
        self.assertEqual(qoc.parse_result_frame(bytes.fromhex("100100000100") + good, COUNTED).records[0].count, 5)
        for offset, value, pattern in ((9, 0x02, "pad bytes"), (10, 0x01, "pad bytes"), (9, 0x01, "flags"),
                                       (15, 0x01, "below f")):
            bad = bytearray(good)
            bad[offset] = value
            self.failure(bytes(bad), pattern)
        saturated = bytearray(qoc.record_bytes(qoc.Record(KEY, ((9, 1),), qoc.COUNT_MAX), COUNTED))
        saturated[9] = 0
        self.failure(bytes(saturated), "flags")
        self.failure(good, "descending rank", LOWEST)
        with self.assertRaises(ValueError):
            qoc.record_bytes(qoc.Record(KEY, ((9, 1), (3, 2))), COUNTED)
        with self.assertRaises(ValueError):
            qoc.record_bytes(qoc.Record(KEY, ((9, 1), (3, 2)), 1), COUNTED)


class CaseFileTest(unittest.TestCase):
    def test_order_line_and_counted_results(self):
        with tempfile.TemporaryDirectory() as folder:
            halves = [Path(folder) / "half_a.rows", Path(folder) / "half_b.rows"]
            write_row_file(halves[0], [HalfQuery(1, 2, None, [[(KEY, 5, 7), (KEY, 3, 9)]], LOWEST),
                                       HalfQuery(2, 2, None, [[(KEY, 5, 7)]])])
            write_row_file(halves[1], [HalfQuery(1, 2, None, [[(KEY, 3, 2)]], LOWEST),
                                       HalfQuery(2, 2, None, [[(KEY, 4, 7)]])])
            self.assertIn("O 1", halves[0].read_text())
            self.assertEqual(halves[0].read_text().count("O "), 1)
            queries = read_case(*halves)
            self.assertEqual([query.order for query in queries], [LOWEST, HIGHEST])

            results = [qoc.query_result(query.tag, qoc.top_n(query.rows, query.limit, query.order, COUNTED))
                       for query in queries]
            self.assertEqual(results[0].records, [qoc.Record(KEY, ((3, 2), (3, 9)), 3)])
            stream = io.StringIO()
            write_results(stream, results)
            self.assertIn(f"G {KEY:016x} 2 3\n", stream.getvalue())
            path = Path(folder) / "expected.results"
            path.write_text(stream.getvalue())
            self.assertEqual(read_results(path), results)

            recounted = [result._replace(records=[record._replace(count=record.count + 1)
                                                  for record in result.records]) for result in results]
            self.assertEqual(len(compare(results, recounted)), 2)
            self.assertIn("row count expected 3, received 4", compare(results, recounted)[0])

            (Path(folder) / "bad.rows").write_text("Q 01\nN 2\nO 2\nE\n")
            with self.assertRaisesRegex(CaseError, "order"):
                read_case(Path(folder) / "bad.rows", Path(folder) / "bad.rows")


if __name__ == "__main__":
    unittest.main()
