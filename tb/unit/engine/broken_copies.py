#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

# name, edits of heap_engine.v as (old, new), whether pipeline_tb must fail
COPIES = [
    ("issue-open", [("&& !launch_pending && !evict_next && !error_next &&", "&& !launch_pending &&")], True),
    ("issue-in-repair-write", [(" && !control_directory_write;", ";")], True),
    ("repair-hold", [("if (!repairing && !error_next) begin", "if (!repairing) begin")], True),
    ("token-leaves", [("                     && !evict_next && !error_next\n", "")], False),
    ("evict-late", [("    reg       evict_next;\n", "    reg       evict_next;\n    reg       evict_late;\n"),
                    ("            evict_next <= s4_evict && !clear_start;\n",
                     "            evict_next <= s4_evict && !clear_start;\n            evict_late <= evict_next;\n"),
                    ("                if (evict_next) begin\n", "                if (evict_late) begin\n")], True),
    ("victim-pointer-only", [("evict_heap <= !s4_in_set ? victim_pointer", "evict_heap <= 1'b1 ? victim_pointer")], True),
    ("victim-pointer-next", [("evict_heap <= !s4_in_set ? victim_pointer", "evict_heap <= !s4_in_set ? victim_pointer + 7'd1")],
     True),
    ("s4-free-on-evict", [("wire s4_hold = s4_valid && s4_decision[1];",
                           "wire s4_hold = s4_valid && s4_decision == ALLOCATE;")], True),
    ("evict-event-twice", [("                                evict_phase <= EVICT_READ;\n",
                            "                                evict_phase <= EVICT_READ;\n"
                            "                                event_evict <= 1'b1;\n")], True),
    ("fatal-from-s4", [("if (error_next_bad) begin", "if (s4_bad) begin")], True),
    ("error-skips-row", [("wire [4:0] s4_replay = s4_error || s4_decision == EVICT",
                          "wire [4:0] s4_replay = s4_decision == EVICT")], True),
    ("issue-in-repair", [("!evicting && !repairing && !stall\n", "!evicting && !stall\n")], True),
    ("token-after-error", [("token_out <= token_leaves;", "token_out <= token_leaves || error_next;")], True),
    ("metadata-error-ignored", [("(s4_key_error || s4_root_error || s4_metadata_error)", "(s4_key_error || s4_root_error)")],
     True),
    ("no-injection", [("wire        inject_ready = inject_open && pattern_ready;", "wire        inject_ready = 1'b0;")],
     True),
    ("accept-keeps-set", [("wire       s4_keeps_younger = s4_decision == ACCEPT && !(s3_valid && s4_same_set);",
                           "wire       s4_keeps_younger = s4_decision == ACCEPT;")], True),
    ("write-keeps-set", [("wire        squash_3 = write_check && !stall && s3_valid && s3_set == write_set;",
                          "wire        squash_3 = 1'b0;"),
                         ("wire        squash_2 = write_check && !stall && s2_valid && !s2_retry && s2_set == write_set;",
                          "wire        squash_2 = 1'b0;"),
                         ("wire        squash_1 = write_check && !stall && s1_valid && s1_set == write_set;",
                          "wire        squash_1 = 1'b0;")], True),
]

# row count rules, each copy run through count_tb, which must fail
COUNT_COPIES = [
    ("count-squashed-pass", [("    reg         count_retire_write;\n",
                              "    reg         count_retire_write;\n"
                              "    reg         s3_squashed;\n"
                              "    reg         s4_squashed;\n"
                              "    wire        count_final = s4_retire\n"
                              "                           || s4_squashed && !s4_valid && !stall && s4_decision != EVICT;\n"),
                             ("            count_retire_write <= s4_retire && !clear_start;\n",
                              "            count_retire_write <= count_final && !clear_start;\n"),
                             ("                forward_valid <= {forward_valid[2:1], s4_retire};\n",
                              "                forward_valid <= {forward_valid[2:1], count_final};\n"),
                             ("    // the heap of a row in S2 comes late from the directory",
                              "    always @(posedge clock)\n"
                              "        if (!stall) begin\n"
                              "            s3_squashed <= s4_act && !back && s2_valid;\n"
                              "            if (!s4_hold)\n"
                              "                s4_squashed <= s3_squashed;\n"
                              "        end\n\n"
                              "    // the heap of a row in S2 comes late from the directory")]),
    ("count-repair-forwarded", [("wire s4_count_error = s4_found && !s4_key_differs && !s4_forwarded && s4_count_syndrome",
                                 "wire s4_count_error = s4_found && !s4_key_differs && s4_count_syndrome")]),
    ("count-two-forwards", [("wire [3:1]  s4_forward = s4_forward_match & forward_valid;",
                             "wire [3:1]  s4_forward = s4_forward_match & {1'b0, forward_valid[2:1]};")]),
    ("count-reject-squashes", [("wire       s4_act = s4_valid && !stall && (s4_decision != REJECT && !s4_keeps_younger || s4_error);",
                                "wire       s4_act = s4_valid && !stall;")]),
    ("count-key-differs", [("wire s4_count_error = s4_found && !s4_key_differs && !s4_forwarded",
                            "wire s4_count_error = s4_found && !s4_forwarded")]),
    ("count-no-injection", [("wire        inject_count = inject_ready && inject_memory == MEMORY_COUNT;",
                             "wire        inject_count = 1'b0;")]),
]

BENCHES = {
    "pipeline": (COPIES, "pipeline_tb"),
    "count": ([(name, edits, True) for name, edits in COUNT_COPIES], "count_tb"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--rtl", help="tree of the library modules, for the count bench")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="pipeline")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    source = open(os.path.join(args.engine, "heap_engine.v")).read()
    copies, top = BENCHES[args.bench]
    chosen = [copy for copy in copies if not args.names or copy[0] in args.names]
    if args.names and len(chosen) != len(args.names):
        print("FAIL broken_copies: unknown copy name")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for name, edits, expect_caught in chosen:
        engine = os.path.join(args.build, "broken", name, "engine")
        build = os.path.join(args.build, "broken", name, "unit")
        shutil.rmtree(os.path.join(args.build, "broken", name), ignore_errors=True)
        shutil.copytree(args.engine, engine)
        text = source
        for old, new in edits:
            if text.count(old) != 1:
                print(f"FAIL {name}: edit does not match exactly once: {old.strip()}")
                text = None
                break
            text = text.replace(old, new)
        if text is None:
            failed += 1
            continue
        open(os.path.join(engine, "heap_engine.v"), "w").write(text)

        command = ["make", "-C", here, args.bench, f"BUILD={build}"]
        if args.bench == "count":
            tree = args.rtl or os.path.dirname(os.path.normpath(args.engine))
            command += [f"COUNT_ENGINE={engine}", f"COUNT_RTL={tree}"]
        else:
            command += [f"ENGINE={engine}"]
        subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if not os.path.isfile(os.path.join(build, "verilator", args.bench, top)):
            print(f"FAIL {name}: the copy did not build")
            failed += 1
            continue
        try:
            lines = open(os.path.join(build, f"{args.bench}.log")).read().splitlines()
        except OSError:
            print(f"FAIL {name}: no log")
            failed += 1
            continue

        failures = [line for line in lines if line.startswith("FAIL") and not line.endswith("checks failed")]
        details = [line for line in lines if line.startswith("  cycle ")]
        closing = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
        caught = bool(failures) or not closing or not closing[-1].endswith(" 0 failed")
        result = closing[-1] if closing else "no closing line"
        if caught == expect_caught:
            passed += 1
            print(f"PASS {name}: {'caught' if caught else 'not caught, as listed'}, {result}")
        else:
            failed += 1
            print(f"FAIL {name}: {'caught, listed as not caught' if caught else 'not caught'}, {result}")
        if failures:
            print(f"  first failure: {failures[0]}")
        if details:
            print(f"  first report: {details[0].strip()}")
        checks = []
        for line in failures:
            check = re.sub(r" \((cycle|at) \d+\)$", "", line.split(": ", 1)[-1].removeprefix("FAIL "))
            if check not in checks:
                checks.append(check)
        for check in checks:
            print(f"  failed: {check}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
