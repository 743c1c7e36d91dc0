#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TESTBENCH = ["tb/top/tb_top.v", "tb/top/link_transmitter.v", "tb/top/rgmii_host.v", "tb/models/sdr_sdram.v",
             "tb/models/spi_flash.v", "tb/top/pin_monitor.v"]
# the RTL includes from rtl/, as in lint and synthesis
INCLUDE = os.path.join(ROOT, "rtl")

HALF = r"[ab]"
TRIGGER = r"[abrw]"
AT_TRIGGER = r"[abrwse]"
INTEGER = r"-?\d+"
HEX = r"[0-9a-fA-F]+"
CLOCK = r"(a|b|host|osc)"
DOMAIN = r"(link_a|link_b|core|sdram|eth_rx|eth_tx)"

# group record of the card: plain until the row count is built, counted after
RECORDS_DEFAULT = "counted"

# lines of rtl/ that the coverage run must hit, in percent
COVERAGE_TARGET = 90

# keyword: list of field patterns, or None for free text of one field or more
KEYWORDS = {
    "set": None,
    "gen": None,
    "rows": [r"\S+", r"\S+"],
    "known_miss": None,
    "known_error": None,
    "status": [INTEGER, HEX],
    "timeout": [INTEGER],
    "deadline": [INTEGER],
    "rate": [INTEGER],
    "eviction_rate": [INTEGER],
    "tail": [INTEGER],
    "query_time": [INTEGER],
    "sdram_inits": [INTEGER],
    "seed": [INTEGER],
    "clock": [CLOCK, INTEGER, INTEGER, INTEGER],
    "skew": [HALF, INTEGER],
    "lane_skew": [HALF] + [INTEGER] * 8,
    "lane_offset": [HALF] + [INTEGER] * 8,
    "stall": [HALF, INTEGER, INTEGER],
    "crc": [HALF, INTEGER, INTEGER, INTEGER],
    "lose": [HALF, INTEGER, INTEGER, INTEGER],
    "clock_stop": [HALF, INTEGER, INTEGER, INTEGER],
    "clock_stop_time": [HALF, INTEGER, INTEGER],
    "garbage": [HALF, INTEGER, INTEGER, INTEGER],
    "reset": [DOMAIN, INTEGER, TRIGGER, INTEGER, INTEGER],
    "lock_loss": [r"[12]", INTEGER, TRIGGER, INTEGER, INTEGER],
    "abort": [INTEGER, TRIGGER, INTEGER],
    "drop_response": [INTEGER, TRIGGER, INTEGER],
    "drop_result": [INTEGER, INTEGER],
    "ecc": [INTEGER, HEX],
    "register": [INTEGER, HEX, HEX],
    "write": [INTEGER, HEX, HEX],
    "read": [INTEGER, HEX, HEX],
    "wait": [INTEGER, INTEGER],
    "request": [INTEGER, INTEGER],
    "cause_race": [INTEGER],
    "ack_back": [INTEGER, INTEGER, INTEGER],
    "at": [INTEGER, AT_TRIGGER, INTEGER, INTEGER],
    "keep_settings": [INTEGER],
    "request_pair": [INTEGER],
    "cause_delay": [INTEGER],
    "retry_moved": [INTEGER],
    "final_ack_abort": [INTEGER],
    "host_move": [INTEGER, TRIGGER, INTEGER],
    "resend_pair": [INTEGER, TRIGGER, INTEGER, INTEGER, INTEGER],
    "retrain_counters": [INTEGER, TRIGGER, INTEGER],
    "ack_cause": [INTEGER, INTEGER],
    "reconfigure_pulses": [INTEGER],
    "transmit_cut": [r"(preamble|data|fcs|none)"],
    "core_cut": [INTEGER, TRIGGER, INTEGER, INTEGER],
    "cause_cut": [INTEGER, INTEGER],
    "cause_burst": [INTEGER, r"(control|lock_loss)", INTEGER, INTEGER, INTEGER],
    "rx_error": [INTEGER, r"[0-7]", INTEGER],
}


class CaseError(Exception):
    pass


class Case:
    def __init__(self, path):
        self.path = os.path.abspath(path)
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.sets = []
        self.generators = []
        self.statuses = {}
        self.known_miss = None
        self.known_errors = []
        self.timeout = 300
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                self._line(f"{path}:{number}", line.split("#", 1)[0].split())
        if not self.generators:
            raise CaseError(f"{path}: no gen or rows line")
        if not self.sets:
            raise CaseError(f"{path}: no set line")
        if (self.known_miss is None) != (not self.known_errors):
            raise CaseError(f"{path}: a known_miss line needs its known_error lines, and they need it")

    def _line(self, where, fields):
        if not fields:
            return
        keyword, arguments = fields[0], fields[1:]
        if keyword not in KEYWORDS:
            raise CaseError(f"{where}: unknown keyword '{keyword}'")
        patterns = KEYWORDS[keyword]
        if patterns is None:
            if not arguments:
                raise CaseError(f"{where}: '{keyword}' needs at least one field")
        elif len(arguments) != len(patterns) or not all(
                re.fullmatch(pattern, argument) for pattern, argument in zip(patterns, arguments)):
            raise CaseError(f"{where}: '{keyword}' takes {len(patterns)} fields of the documented form")

        if keyword == "set":
            self.sets += arguments
        elif keyword == "gen":
            self.generators.append(arguments)
        elif keyword == "rows":
            self.generators.append([os.path.join(os.path.dirname(self.path), name) for name in arguments])
        elif keyword == "known_miss":
            self.known_miss = " ".join(arguments)
        elif keyword == "known_error":
            self.known_errors.append(" ".join(arguments))
        elif keyword == "status":
            self.statuses[int(arguments[0])] = int(arguments[1], 16)
        elif keyword == "timeout":
            self.timeout = int(arguments[0])


def run(command, log, timeout, cwd=ROOT):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stream.write(f"time limit of {timeout:.0f} s reached\n")
            return None
        except OSError as error:
            stream.write(f"cannot run: {error}\n")
            return -1
    return result.returncode


def last_lines(log, count=4):
    try:
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if line.strip()]
    except OSError:
        return ""
    return " | ".join(lines[-count:])


def rows_with_statuses(sources, target, statuses, tags):
    """Join the generated row files and add the case's S lines; returns the query count."""
    query = -1
    lines = []
    for source in sources:
        with open(source) as stream:
            for line in stream:
                fields = line.split()
                lines.append(line if line.endswith("\n") else line + "\n")
                if fields[:1] == ["Q"]:
                    query += 1
                    tags.append(fields[1])
                if fields[:1] == ["N"] and query in statuses:
                    lines.append(f"S {statuses[query]:02x}\n")
    with open(target, "w") as stream:
        stream.write("# generated by scripts/run_tests.py from the gen lines of its case\n")
        stream.writelines(lines)
    return query + 1


def prepare(case, folder, log, records):
    python = sys.executable
    sources = {"a": [], "b": []}
    tag = 1
    for index, arguments in enumerate(case.generators):
        if os.path.isfile(arguments[0]):
            written = {"a": arguments[0], "b": arguments[1]}
        else:
            output = os.path.join(folder, f"gen{index}")
            command = [python, "-m", "model.gen"] + arguments + ["--out", output]
            if "--tag" not in arguments:
                command += ["--tag", f"{tag:02x}"]
            if run(command, log, 120) != 0:
                raise CaseError("gen failed")
            written = {half: os.path.join(output, f"half_{half}.rows") for half in "ab"}
        with open(written["a"]) as stream:
            tags = [int(line.split()[1], 16) for line in stream if line.startswith("Q ")]
        if not tags:
            raise CaseError(f"{written['a']} holds no query")
        tag = (tags[-1] + 1) & 0xFF
        for half in "ab":
            sources[half].append(written[half])

    counts = []
    for half in "ab":
        tags = []
        counts.append(rows_with_statuses(sources[half], os.path.join(folder, f"half_{half}.rows"),
                                         case.statuses, tags))
    if counts[0] != counts[1]:
        raise CaseError("the halves hold different query counts")
    if len(set(tags)) != len(tags):
        raise CaseError("two queries of the case share a tag")
    unknown = [query for query in case.statuses if query >= counts[0]]
    if unknown:
        raise CaseError(f"status line for query {unknown[0]}, the case has {counts[0]}")

    command = [python, "-m", "model.expect", os.path.join(folder, "half_a.rows"),
               os.path.join(folder, "half_b.rows"), "-o", os.path.join(folder, "expected.results"),
               "--records", records]
    if run(command, log, 120) != 0:
        raise CaseError("expect failed")


def simulate(case, folder, log, simulator, binary, options=()):
    plusargs = [f"+case={case.path}", f"+rows_a={os.path.join(folder, 'half_a.rows')}",
                f"+rows_b={os.path.join(folder, 'half_b.rows')}", f"+dump={os.path.join(folder, 'dump.txt')}",
                f"+verilator+coverage+file+{os.path.join(folder, 'coverage.dat')}"]
    if simulator == "icarus":
        command = ["vvp", "-n", binary] + plusargs
    else:
        command = [binary] + plusargs
    command += options
    simulation_log = os.path.join(folder, "simulation.log")
    code = run(command, simulation_log, case.timeout, cwd=folder)
    with open(simulation_log) as stream:
        lines = [line.strip() for line in stream]
    with open(log, "a") as stream:
        stream.write(f"simulation log: {simulation_log}\n")
    if code is None:
        raise CaseError(f"simulation passed its time limit of {case.timeout} s")
    verdicts = [line for line in lines if line.startswith("tb: PASS") or line.startswith("tb: FAIL")]
    errors = [line for line in lines if "ERROR" in line]
    if code != 0 or not verdicts:
        raise CaseError(f"simulation exited with {code} without a verdict: {errors[0] if errors else last_lines(simulation_log, 2)}")
    figure = re.compile(r"[0-9.]+ M (rows|evictions)/s|[1-9][0-9]* evictions, [0-9]+ spill fragments")
    figures = [match.group(0) for line in lines if line.startswith("tb: ") for match in figure.finditer(line)]
    missed = False
    if not verdicts[-1].startswith("tb: PASS"):
        if not case.known_errors:
            raise CaseError(f"{verdicts[-1]}: {errors[0] if errors else ''} ({', '.join(figures)})")
        excused(verdicts[-1], errors, case.known_errors)
        missed = True
    return figures, missed


def excused(verdict, errors, known_errors):
    """Raise unless the failing verdict counts exactly the known errors, each printed once."""
    counted = re.fullmatch(r"tb: FAIL, (\d+) errors, at .*", verdict)
    if not counted:
        raise CaseError(f"verdict not understood: {verdict}")
    printed = [" ".join(line.split("ERROR", 1)[1].split()) for line in errors]
    unknown = list(printed)
    absent = []
    for message in known_errors:
        if message in unknown:
            unknown.remove(message)
        else:
            absent.append(message)
    if unknown:
        raise CaseError(f"{verdict}, beside the known miss: {unknown[0]}")
    if absent:
        raise CaseError(f"{verdict}, and the known error '{absent[0]}' did not occur")
    if int(counted.group(1)) != len(known_errors):
        raise CaseError(f"{verdict}, and only {len(known_errors)} of them are known errors")


def compare(folder, log, records):
    python = sys.executable
    received = os.path.join(folder, "received.results")
    command = [python, "-m", "model.frames2results", os.path.join(folder, "dump.txt"), "-o", received,
               "--records", records, "--rows", os.path.join(folder, "half_a.rows")]
    if run(command, log, 120) != 0:
        raise CaseError(f"frames2results failed: {last_lines(log, 1)}")
    code = run([python, "-m", "model.check", os.path.join(folder, "expected.results"), received,
                "--records", records], log, 120)
    if code != 0:
        raise CaseError(f"check failed: {last_lines(log, 2)}")


def run_case(case, simulator, binary, work, options=(), records=RECORDS_DEFAULT):
    """Return PASS, MISS (only the known errors, and the records match) or FAIL, with a detail."""
    folder = os.path.join(work, case.name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    log = os.path.join(folder, "case.log")
    start = time.monotonic()
    try:
        prepare(case, folder, log, records)
        figures, missed = simulate(case, folder, log, simulator, binary, options)
        compare(folder, log, records)
        return "MISS" if missed else "PASS", ", ".join([f"{time.monotonic() - start:.0f} s"] + figures)
    except CaseError as error:
        return "FAIL", f"{error} (log {os.path.relpath(log, ROOT)})"
    except OSError as error:
        return "FAIL", f"{error}"


def sources(rtl_list):
    try:
        with open(rtl_list) as stream:
            listed = [line.split("#", 1)[0].split("//", 1)[0].strip() for line in stream]
    except OSError as error:
        raise CaseError(f"cannot read the RTL file list: {error}")
    files = [os.path.join(ROOT, path) if not os.path.isabs(path) else path for path in listed if path]
    if not files:
        raise CaseError(f"{rtl_list} lists no file")
    primitives = os.path.join(ROOT, "sim", "prim")
    models = sorted(os.path.join(primitives, name) for name in os.listdir(primitives) if name.endswith(".v"))
    missing = [path for path in files + models if not os.path.isfile(path)]
    if missing:
        raise CaseError(f"missing source {missing[0]}")
    return models + files + [os.path.join(ROOT, path) for path in TESTBENCH]


def build(simulator, work, files, jobs, coverage=False, options=(), timeout=1800):
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "build.log")
    if os.path.exists(log):
        os.remove(log)
    if simulator == "icarus":
        # the RTL and the primitive models carry no timescale, and Icarus would give them seconds
        timescale = os.path.join(work, "timescale.v")
        with open(timescale, "w") as stream:
            stream.write("`timescale 1ns/1ps\n")
        binary = os.path.join(work, "tb_top.vvp")
        command = ["iverilog", "-g2005", "-I" + INCLUDE, "-s", "tb_top", "-o", binary, timescale] + files
    else:
        binary = os.path.join(work, "obj", "tb_top")
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-I" + INCLUDE, "-j", str(jobs),
                   "--top-module", "tb_top", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
                   "-Mdir", os.path.join(work, "obj"), "-o", "tb_top"] + (["--coverage-line"] if coverage else []) + files
    command[1:1] = options
    if shutil.which(command[0]) is None:
        raise CaseError(f"{command[0]} is not on PATH")
    code = run(command, log, timeout)
    if code != 0 or not os.path.isfile(binary):
        raise CaseError(f"{simulator} build failed (log {os.path.relpath(log, ROOT)}): {last_lines(log, 2)}")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench cases and compare with the model.")
    parser.add_argument("cases", nargs="*", help="case names or files (default: every case of the set)")
    parser.add_argument("--set", default="ci", help="run the cases that name this set (default ci)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4, help="cases run side by side (default 4)")
    parser.add_argument("--rtl-list", default=os.path.join(ROOT, "flow", "rtl.f"))
    parser.add_argument("--work", help="build folder (default build/tb/<simulator>)")
    parser.add_argument("--coverage", action="store_true", help="Verilator line coverage of rtl/, summed over the cases")
    parser.add_argument("--build-options", default="", metavar="OPTIONS",
                        help="options added to the simulator's build command, such as -DNAME")
    parser.add_argument("--run-options", default="", metavar="OPTIONS",
                        help="options added to every simulation command, such as +verilator+rand+reset+2")
    parser.add_argument("--records", choices=("plain", "counted"), default=RECORDS_DEFAULT,
                        help=f"group record expected from the card (default {RECORDS_DEFAULT})")
    parser.add_argument("--time-factor", type=float, default=1.0,
                        help="factor on the wall-clock limits of the build and of every case (default 1)")
    args = parser.parse_args()
    if args.coverage and args.simulator != "verilator":
        parser.error("--coverage needs Verilator")

    default_work = args.simulator + ("-coverage" if args.coverage else "")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "tb", default_work))
    try:
        if args.cases:
            paths = [name if name.endswith(".case") else os.path.join(CASES, name + ".case") for name in args.cases]
        else:
            paths = sorted(os.path.join(CASES, name) for name in os.listdir(CASES) if name.endswith(".case"))
        cases = [Case(path) for path in paths]
        if not args.cases:
            cases = [case for case in cases if args.set in case.sets]
        if not cases:
            raise CaseError(f"no case in set '{args.set}'")
        for case in cases:
            case.timeout = round(case.timeout * args.time_factor)
        binary = build(args.simulator, work, sources(args.rtl_list), args.jobs, args.coverage,
                       shlex.split(args.build_options), round(1800 * args.time_factor))
    except (CaseError, OSError) as error:
        print(f"run_tests: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = known = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        run_options = shlex.split(args.run_options)
        futures = {pool.submit(run_case, case, args.simulator, binary, work, run_options, args.records): case
                   for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            verdict, detail = future.result()
            if verdict == "FAIL":
                failed += 1
                print(f"FAIL {case.name}: {detail}")
            elif case.known_miss is not None:
                known += 1
                if verdict == "PASS":
                    print(f"UNEXPECTED-PASS {case.name}: marked as a known miss ({case.known_miss}) but passed ({detail})")
                else:
                    print(f"KNOWN-MISS {case.name}: {case.known_miss} ({detail})")
            else:
                passed += 1
                print(f"PASS {case.name} ({detail})")
            sys.stdout.flush()

    if args.coverage and not line_coverage(work, [case.name for case in cases]):
        failed += 1
    if known:
        print(f"{known} known misses, not counted")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def line_coverage(work, names):
    data = [os.path.join(work, name, "coverage.dat") for name in names]
    missing = [path for path in data if not os.path.isfile(path)]
    if missing:
        print(f"coverage: no data from {os.path.relpath(missing[0], ROOT)}")
        return False
    info = os.path.join(work, "coverage.info")
    log = os.path.join(work, "coverage.log")
    if run(["verilator_coverage", "-write-info", info] + data, log, 600) != 0:
        print(f"coverage: verilator_coverage failed (log {os.path.relpath(log, ROOT)})")
        return False
    lines = {}
    source = None
    with open(info) as stream:
        for line in stream:
            if line.startswith("SF:"):
                source = os.path.relpath(line[3:].strip(), ROOT)
            elif line.startswith("DA:") and source and source.startswith("rtl" + os.sep):
                number, hits = line[3:].split(",")[:2]
                key = (source, int(number))
                lines[key] = max(lines.get(key, 0), int(hits))
    if not lines:
        print("coverage: no line of rtl/ in the data")
        return False
    report = os.path.join(work, "coverage.txt")
    with open(report, "w") as stream:
        for name in sorted({source for source, _ in lines}):
            points = [hits for (source, _), hits in lines.items() if source == name]
            covered = sum(1 for hits in points if hits)
            stream.write(f"{name} {covered} of {len(points)} lines {100.0 * covered / len(points):.1f} %\n")
    covered = sum(1 for hits in lines.values() if hits)
    met = 100 * covered >= COVERAGE_TARGET * len(lines)
    print(f"coverage: {covered} of {len(lines)} lines of rtl/ hit, {100.0 * covered / len(lines):.1f} %, "
          f"{'at or above' if met else 'below'} the target of {COVERAGE_TARGET} %, "
          f"per file in {os.path.relpath(report, ROOT)}")
    return met


if __name__ == "__main__":
    sys.exit(main())
