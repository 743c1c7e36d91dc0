#!/usr/bin/env python3
"""Adds up the closing lines of the unit testbench logs given as arguments."""

import re
import sys

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")

passed = 0
failed = 0
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        failed += 1
        continue
    for line in lines:
        if line.startswith("FAIL"):
            print(f"{path}: {line}")
    totals = [CLOSING.match(line) for line in lines]
    totals = [match for match in totals if match]
    if not totals:
        print(f"FAIL {path}: no closing line, the simulation did not finish")
        failed += 1
        continue
    passed += int(totals[-1].group(1))
    failed += int(totals[-1].group(2))

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
