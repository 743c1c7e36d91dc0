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
    closing = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if not closing:
        # a bench that stopped early counts as one failure
        print(f"FAIL {path}: no closing line")
        failed += 1
        continue
    numbers = re.fullmatch(r"(\d+) passed, (\d+) failed", closing[-1])
    passed += int(numbers.group(1))
    failed += int(numbers.group(2))

print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed > 0 else 1)
