import contextlib
import importlib.util
import io
import random
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import check, expect, gen, qoc
from model.casefiles import read_results, read_row_file

LOWEST = qoc.ORDER_LOWEST
HIGHEST = qoc.ORDER_HIGHEST


def run(tool, *arguments):
    output = io.StringIO()
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
        code = tool.main([str(argument) for argument in arguments])
    return code, output.getvalue()


def runner():
    spec = importlib.util.spec_from_file_location("run_tests", ROOT / "scripts" / "run_tests.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class PatternTest(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.folder = Path(self.directory.name)

    def tearDown(self):
        self.directory.cleanup()

    def generate(self, pattern, *options, records="plain"):
        folder = self.folder / "_".join([pattern] + [str(option).strip("-") for option in options])
        code, text = run(gen, pattern, "--out", folder, *options)
        self.assertEqual(code, 0, text)
        halves = [read_row_file(folder / "half_a.rows"), read_row_file(folder / "half_b.rows")]
        code, text = run(expect, folder / "half_a.rows", folder / "half_b.rows", "-o", folder / "expected.results",
                         "--records", records)
        self.assertEqual(code, 0, text)
        return halves, read_results(folder / "expected.results"), folder

    def test_order_option(self):
        halves, _, folder = self.generate("back-to-back", "--seed", 3, "--order", "lowest")
        self.assertEqual({query.order for half in halves for query in half}, {LOWEST})
        self.assertEqual((folder / "half_b.rows").read_text().count("\nO 1\n"), 2)
        halves, _, folder = self.generate("back-to-back", "--seed", 3)
        self.assertEqual({query.order for half in halves for query in half}, {HIGHEST})
        self.assertNotIn("\nO ", (folder / "half_a.rows").read_text())

    def test_hot_group_leads_with_its_best_rows_in_either_order(self):
        for order in ("highest", "lowest"):
            halves, results, _ = self.generate("hot", "--seed", 4, "--rows", 400, "--limit", 5, "--order", order)
            for half in halves:
                rows = [row for frame in half[0].frames for row in frame]
                ranks = [qoc.rank_word(value, row_id, halves[0][0].order) for _, value, row_id in rows]
                self.assertLess(max(ranks[5:]), min(ranks[:5]), order)
            self.assertEqual(len(results[0].records), 1)

    def test_rank_zero_rows_of_each_order_are_returned(self):
        for order, pattern in ((HIGHEST, "rank-zero"), (LOWEST, "rank-zero"), (HIGHEST, "ties"), (LOWEST, "ties")):
            for limit in (1, 8, 31):
                _, results, _ = self.generate(pattern, "--seed", 5, "--rows", 300, "--limit", limit,
                                              "--order", "lowest" if order == LOWEST else "highest")
                rows = [row for record in results[0].records for row in record.rows]
                self.assertIn(qoc.row_of_rank(0, order), rows, f"{pattern} N = {limit}")

    def test_ties_decide_by_row_id(self):
        for limit in (1, 31):
            for order in ("highest", "lowest"):
                halves, results, _ = self.generate("ties", "--seed", 6, "--rows", 900, "--limit", limit,
                                                   "--order", order)
                rows = [row for half in halves for frame in half[0].frames for row in frame]
                best = {record.key: record.rows[0] for record in results[0].records}
                # a group whose best row has a twin value with a higher row id, apart from the extremes
                tied = [key for key, value, row_id in rows if key in best and value not in (0, qoc.MASK32)
                        and value == best[key][0] and row_id > best[key][1]]
                self.assertTrue(tied, f"N = {limit}, {order}")
                self.assertTrue(any(len(record.rows) < limit for record in results[0].records) or limit == 1)
                self.assertTrue(any(len([row for row in rows if row[0] == record.key]) > limit
                                    for record in results[0].records))

    def test_revisit_sends_each_group_in_three_bursts(self):
        halves, results, _ = self.generate("revisit", "--seed", 7, "--rows", 6000, "--groups", 200,
                                           "--limit", 30, records="counted")
        self.assertEqual(len(results[0].records), 200)
        self.assertTrue(all(record.count == 30 for record in results[0].records))
        keys = {record.key for record in results[0].records}
        for half in halves:
            rows = [row for frame in half[0].frames for row in frame]
            runs = {}
            for index, (key, _, _) in enumerate(rows):
                if index == 0 or rows[index - 1][0] != key:
                    runs[key] = runs.get(key, 0) + 1
            self.assertLessEqual(max(runs.values()), 3)
        code, text = run(gen, "revisit", "--seed", 7, "--rows", 6000, "--groups", 200, "--out", self.folder / "again")
        partitions = len({qoc.hash_fields(key).partition for key in keys})
        self.assertIn(f"groups in {partitions} partitions", text)

    def test_count_flip_leaves_a_gap_behind_the_first_row(self):
        halves, results, _ = self.generate("count-flip", "--seed", 8, "--rows", 800, "--groups", 40,
                                           records="counted")
        rows = [[row for frame in half[0].frames for row in frame] for half in halves]
        hot = rows[0][0][0]
        self.assertEqual(qoc.hash_fields(hot).engine, 0)
        for index, half in enumerate(rows):
            on_engine = [position for position, row in enumerate(half) if qoc.hash_fields(row[0]).engine == 0]
            self.assertEqual({half[position][0] for position in on_engine}, {hot})
            later = [position for position in on_engine if position > 0]
            self.assertGreaterEqual(min(later), 12 * qoc.ROWS_PER_FRAME + (index == 0), index)
        counts = {record.key: record.count for record in results[0].records}
        self.assertGreater(counts[hot], 200)

    def test_filling_fills_every_engine_then_pauses_before_the_window(self):
        for values in ("random", "descending"):
            halves, results, folder = self.generate("filling", "--seed", 9, "--rows", 2800, "--period", 140,
                                                    "--values", values, records="counted")
            self.assertEqual(len(results[0].records), 848 + 300 + 20)
            for half in halves:
                self.assertEqual(half[0].limit, 31)
                self.assertEqual([line for _, line in half[0].marks], ["P 20", "W"])
            fill = [[row for frame in half[0].frames[:half[0].marks[0][0]] for row in frame] for half in halves]
            window = [[row for frame in half[0].frames[half[0].marks[0][0]:] for row in frame] for half in halves]
            self.assertEqual([len(rows) for rows in fill], [874, 874])
            self.assertEqual([len(rows) for rows in window], [1400, 1400])
            self.assertTrue(all(len(frame) == 8 for half in halves for frame in half[0].frames[half[0].marks[0][0]:]))

            per_engine = [0] * qoc.ENGINES
            for key in {row[0] for rows in fill for row in rows}:
                per_engine[qoc.hash_fields(key).engine] += 1
            self.assertGreaterEqual(min(per_engine), qoc.HEAPS_PER_ENGINE)

            # the busy groups are the fill's groups of three rows, and each new group has one row
            counts = {}
            for rows in fill + window:
                for key, _, _ in rows:
                    counts[key] = counts.get(key, 0) + 1
            busy = {key for rows in fill for key, _, _ in rows if counts[key] > 1}
            self.assertEqual(len(busy), 300)
            new = [[row for row in rows if row[0] not in busy] for rows in window]
            self.assertEqual([len(rows) for rows in new], [10, 10])
            self.assertTrue(all(counts[row[0]] == 1 for rows in new for row in rows))
            if values == "descending":
                for rows in window:
                    hot = [value for key, value, _ in rows if key in busy]
                    self.assertEqual(hot, sorted(hot, reverse=True))

            text = (folder / "half_b.rows").read_text()
            self.assertIn(f"values {values}", text.splitlines()[0])
            self.assertIn("\nP 20\nW\nR ", text)

    def test_filling_refuses_a_fill_that_leaves_an_engine_with_free_heaps(self):
        fill = gen.FILL_NEW_GROUPS
        gen.FILL_NEW_GROUPS = 100
        try:
            with self.assertRaises(ValueError):
                gen.filling(random.Random(9), 1400, 31, 300)
        finally:
            gen.FILL_NEW_GROUPS = fill

    def test_filling_options_are_its_own(self):
        for arguments in (("random", "--values", "descending"), ("hot", "--period", "140")):
            with self.assertRaises(SystemExit, msg=arguments):
                run(gen, *arguments, "--out", self.folder / "bad")


class CountedCheckTest(unittest.TestCase):
    def test_counted_check_needs_every_count(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            counted = "Q 01 status 01 groups 1 rows 1\nG 0000000000000001 1 3\nV 00000005 00000007\n"
            (folder / "counted.results").write_text(counted)
            (folder / "plain.results").write_text(counted.replace(" 1 3\n", " 1\n"))
            for expected, received, code in (("counted", "counted", 0), ("counted", "plain", 2),
                                             ("plain", "counted", 2)):
                result, text = run(check, folder / f"{expected}.results", folder / f"{received}.results",
                                   "--records", "counted")
                self.assertEqual(result, code, text)
            result, text = run(check, folder / "plain.results", folder / "plain.results")
            self.assertEqual(result, 0, text)


class CaseFileTest(unittest.TestCase):
    def test_every_case_parses(self):
        module = runner()
        for path in sorted((ROOT / "tests" / "cases").glob("*.case")):
            module.Case(str(path))

    def test_state_trigger_and_kept_settings(self):
        module = runner()
        with tempfile.TemporaryDirectory() as name:
            path = Path(name) / "new.case"
            path.write_text("set ci\ngen random\nat 0 s 3 1\nread 0 005 00000003\nat 0 e 2 1\nread 0 006 00000001\n"
                            "keep_settings 1\n")
            module.Case(str(path))
            for bad in ("at 0 x 3 1", "keep_settings", "keep_settings a", "reset core 0 s 3 10"):
                path.write_text(f"set ci\ngen random\n{bad}\n")
                with self.assertRaises(module.CaseError, msg=bad):
                    module.Case(str(path))

    def test_known_miss_needs_its_errors(self):
        module = runner()
        with tempfile.TemporaryDirectory() as name:
            path = Path(name) / "miss.case"
            path.write_text("set ci\ngen random\nknown_miss no byte with TX_ER\nknown_error frame cut\n")
            self.assertEqual(module.Case(str(path)).known_errors, ["frame cut"])
            for bad in ("known_miss no byte with TX_ER", "known_error frame cut"):
                path.write_text(f"set ci\ngen random\n{bad}\n")
                with self.assertRaises(module.CaseError, msg=bad):
                    module.Case(str(path))


class KnownMissTest(unittest.TestCase):
    KNOWN = ["frame shorter than 64 bytes, cut without a byte with TX_ER",
             "the frame on the wire was not cut by the lock loss"]
    ERRORS = ["124786000 ps: host: ERROR frame shorter than 64 bytes, cut without a byte with TX_ER",
              "126488000 ps: host: ERROR the frame on the wire was not cut by the lock loss"]

    def test_exactly_the_known_errors_are_excused(self):
        runner().excused("tb: FAIL, 2 errors, at 277.2 us", self.ERRORS, self.KNOWN)

    def test_any_other_error_fails(self):
        module = runner()
        verdicts = (
            ("tb: FAIL, 3 errors, at 277.2 us",
             self.ERRORS + ["200000000 ps: host: ERROR register check after the query failed"]),
            ("tb: FAIL, 2 errors, at 2000.0 us", self.ERRORS[:1] + ["tb: ERROR simulated time limit of 2000 us reached"]),
            ("tb: FAIL, 1 errors, at 277.2 us", self.ERRORS[:1]),
            ("tb: FAIL, 3 errors, at 277.2 us", self.ERRORS),
            ("tb: FAIL, 2 errors, at 277.2 us", self.ERRORS[:1] * 2),
            ("tb: FAIL at 277.2 us", self.ERRORS),
        )
        for verdict, errors in verdicts:
            with self.assertRaises(module.CaseError, msg=f"{verdict} {errors}"):
                module.excused(verdict, errors, self.KNOWN)


if __name__ == "__main__":
    unittest.main()
