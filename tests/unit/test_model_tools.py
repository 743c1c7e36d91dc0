import contextlib
import io
import os
import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import check, expect, frames2results, gen, qoc
from model.casefiles import CaseError, read_results, read_row_file, write_results, write_row_file


def run(tool, *arguments):
    output = io.StringIO()
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
        code = tool.main([str(argument) for argument in arguments])
    return code, output.getvalue()


def write(path, text):
    Path(path).write_text(text)
    return path


def dump_lines(results, rng, resend=True):
    lines = []
    for result in results:
        frames = qoc.result_frames(result)
        order = list(range(len(frames)))
        if resend:
            for index in range(len(frames) - 1):
                if rng.random() < 0.3:
                    order.insert(order.index(index), index + 1)
            order += rng.sample(range(len(frames)), min(2, len(frames)))
        for index in order:
            payload = frames[index] + bytes(max(0, qoc.MIN_PAYLOAD - len(frames[index])))
            lines.append("P " + payload.hex())
        lines.append("X")
    return "\n".join(lines) + "\n"


class ToolTest(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.folder = Path(self.directory.name)

    def tearDown(self):
        self.directory.cleanup()

    def case(self, pattern, *options):
        folder = self.folder / pattern
        code, text = run(gen, pattern, "--seed", 5, "--rows", 120, "--out", folder, *options)
        self.assertEqual(code, 0, text)
        code, text = run(expect, folder / "half_a.rows", folder / "half_b.rows", "-o", folder / "expected.results")
        self.assertEqual(code, 0, text)
        return folder

    def test_every_pattern_end_to_end(self):
        rng = random.Random(61)
        for pattern in gen.PATTERNS:
            folder = self.case(pattern)
            expected = read_results(folder / "expected.results")
            write(folder / "dump.txt", dump_lines(expected, rng))
            code, text = run(frames2results, folder / "dump.txt", "-o", folder / "received.results")
            self.assertEqual(code, 0, f"{pattern}: {text}")
            code, text = run(check, folder / "expected.results", folder / "received.results")
            self.assertEqual(code, 0, f"{pattern}: {text}")
            self.assertIn("PASS", text)

    def test_patterns_have_their_shape(self):
        remainder = read_row_file(self.case("remainder") / "half_a.rows")
        counts = [sum(len(frame) for frame in query.frames) for query in remainder]
        self.assertTrue(any(count % 8 for count in counts))
        self.assertIn(0, counts)
        self.assertTrue(any(len(frame) < 8 for frame in remainder[0].frames[:-1]))

        many = read_results(self.case("many-groups") / "expected.results")
        self.assertEqual((many[0].status, many[0].groups), (qoc.STATUS_DONE, 700))
        many_rows = read_row_file(self.case("many-groups") / "half_a.rows")
        many_rows += read_row_file(self.case("many-groups") / "half_b.rows")
        keys = [row[0] for query in many_rows for frame in query.frames for row in frame]
        self.assertTrue(qoc.eviction_needed(keys))

        self.assertEqual(len(read_results(self.case("many-queries") / "expected.results")), 34)
        limits = [query.limit for query in read_row_file(self.case("back-to-back") / "half_a.rows")]
        self.assertEqual(limits[0], 1)

        rows = [row for query in read_row_file(self.case("rank-zero") / "half_b.rows")
                for frame in query.frames for row in frame]
        self.assertIn((0, 0xFFFFFFFF), [row[1:] for row in rows])

    def test_module_entry_point(self):
        completed = subprocess.run([sys.executable, "-m", "model.check", "--help"], cwd=ROOT,
                                   capture_output=True, text=True)
        self.assertEqual(completed.returncode, 0, completed.stderr)

    def test_declared_status(self):
        rows = "Q 07\nN 3\nS 12\nR 0000000000000001 00000005 00000001\nE\n"
        half_a = write(self.folder / "a.rows", rows)
        half_b = write(self.folder / "b.rows", "Q 07\nN 3\nS 12\nE\n")
        code, _ = run(expect, half_a, half_b, "-o", self.folder / "expected.results")
        self.assertEqual(code, 0)
        self.assertEqual(read_results(self.folder / "expected.results"), [qoc.QueryResult(7, 0x12, 0, 0, [])])

        write(self.folder / "dump.txt", "S 07 12\nX\n")
        code, text = run(frames2results, self.folder / "dump.txt", "-o", self.folder / "received.results")
        self.assertEqual(code, 0, text)
        code, text = run(check, self.folder / "expected.results", self.folder / "received.results")
        self.assertEqual(code, 0, text)

    def test_row_file_rules(self):
        text = "# comment\nQ 01\nN 2\n" + "R 0000000000000001 00000001 00000001\n" * 9 + "F\nF\n"
        text += "R 0000000000000002 00000001 00000001\nE\n"
        queries = read_row_file(write(self.folder / "good.rows", text))
        self.assertEqual([len(frame) for frame in queries[0].frames], [8, 1, 1])
        for bad in ("R 0000000000000001 00000001 00000001\n", "Q 01\nE\n", "Q 01\nN 32\nE\n",
                    "Q 01\nN 2\nR 1 2 3\nE\n", "Q 01\nN 2\nF\nN 3\nE\n", "Q 01\nN 2\n", "Q 01\nN 2\nZ\nE\n"):
            with self.assertRaises(CaseError, msg=bad):
                read_row_file(write(self.folder / "bad.rows", bad))

    def test_pause_and_window_marks(self):
        row = "R 0000000000000001 00000001 00000001\n"
        text = "Q 01\nN 2\n" + row * 3 + "P 20\nW\n" + row * 9 + "E\n"
        queries = read_row_file(write(self.folder / "marked.rows", text))
        self.assertEqual([len(frame) for frame in queries[0].frames], [3, 8, 1])
        self.assertEqual(queries[0].marks, ((1, "P 20"), (1, "W")))
        write_row_file(self.folder / "again.rows", queries)
        self.assertEqual((self.folder / "again.rows").read_text(), text)
        for bad in ("P\n", "P 0\n", "P x\n", "W 1\n"):
            with self.assertRaises(CaseError, msg=bad):
                read_row_file(write(self.folder / "bad.rows", "Q 01\nN 2\n" + row + bad + "E\n"))

    def test_expect_rejects_mismatched_halves(self):
        half_a = write(self.folder / "a.rows", "Q 01\nN 2\nE\n")
        half_b = write(self.folder / "b.rows", "Q 01\nN 3\nE\n")
        code, text = run(expect, half_a, half_b, "-o", self.folder / "out")
        self.assertEqual(code, 2)
        self.assertIn("differ", text)


class CheckerFailureTest(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.folder = Path(self.directory.name)
        rng = random.Random(71)
        rows = [(rng.getrandbits(64), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(30)]
        rows += [(rng.choice(rows)[0], rng.getrandbits(32), rng.getrandbits(32)) for _ in range(300)]
        self.result = qoc.query_result(0x21, qoc.top_n(rows, 6))
        self.frames = qoc.result_frames(self.result)
        self.expected = self.folder / "expected.results"
        with open(self.expected, "w") as stream:
            write_results(stream, [self.result])

    def tearDown(self):
        self.directory.cleanup()

    def frames2results(self, text):
        dump = write(self.folder / "dump.txt", text)
        return run(frames2results, dump, "-o", self.folder / "received.results")

    def check(self, text):
        received = write(self.folder / "received.results", text)
        return run(check, self.expected, received)

    def test_frames2results_passes_a_clean_dump(self):
        text = "".join(f"P {frame.hex()}\n" for frame in self.frames) + "X\n"
        self.assertEqual(self.frames2results(text)[0], 0)

    def test_frames2results_fails(self):
        lines = [f"P {frame.hex()}" for frame in self.frames]
        corrupted = bytearray(self.frames[0])
        corrupted[20] ^= 0x40
        other = bytearray(self.frames[1])
        other[-1] ^= 1
        cases = {
            "missing frame": lines[:1] + lines[2:] + ["X"],
            "resend differs": lines + [f"P {bytes(other).hex()}", "X"],
            "corrupted record": [f"P {bytes(corrupted).hex()}"] + lines[1:] + ["X"],
            "no end": lines[:-1] + ["X"],
            "no X": lines,
            "not hex": ["P 10zz", "X"],
            "unknown line": lines + ["Y", "X"],
            "empty": [],
        }
        for name, case in cases.items():
            code, text = self.frames2results("\n".join(case) + "\n")
            self.assertNotEqual(code, 0, f"{name}: {text}")

    def test_check_fails(self):
        good = self.expected.read_text()
        first_value = next(line for line in good.splitlines() if line.startswith("V "))
        changed = first_value[:2] + ("1" if first_value[2] != "1" else "2") + first_value[3:]
        first_group = next(line for line in good.splitlines() if line.startswith("G "))
        cases = {
            "row value": (good.replace(first_value, changed, 1), 1, "row 0"),
            "status": (good.replace("status 01", "status 02"), 1, "status"),
            "query missing": ("", 1, "queries"),
            "unparsable": (good + "V 1 2\n", 2, ""),
            "count disagrees with records": (good.replace(f"groups {self.result.groups}",
                                                          f"groups {self.result.groups + 1}"), 2, ""),
        }
        group_lines = good.splitlines()
        start = group_lines.index(first_group)
        fill = int(first_group.split()[2])
        dropped = group_lines[:start] + group_lines[start + 1 + fill:]
        dropped[0] = f"Q 21 status 01 groups {self.result.groups - 1} rows {self.result.rows - fill}"
        cases["group missing"] = ("\n".join(dropped) + "\n", 1, "missing")
        for name, (text, expected_code, message) in cases.items():
            code, output = self.check(text)
            self.assertEqual(code, expected_code, f"{name}: {output}")
            self.assertIn(message, output)
        self.assertEqual(self.check(good)[0], 0)

    def test_check_fails_on_empty_expected(self):
        write(self.expected, "")
        self.assertEqual(self.check("")[0], 2)


if __name__ == "__main__":
    unittest.main()
