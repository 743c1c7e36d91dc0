#!/usr/bin/env python3
import re
import sys

passed = 0
failed = 0
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError:
        print(f"FAIL {path}: no log")
        failed += 1
        continue
    for line in lines:
        if line.startswith("FAIL"):
            print(f"{path}: {line}")
    totals = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    totals = [total for total in totals if total]
    if not totals:
        # a run that stopped before its last line counts as a failure
        print(f"FAIL {path}: no closing line")
        failed += 1
        continue
    passed += int(totals[-1].group(1))
    failed += int(totals[-1].group(2))

print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed > 0 else 1)
