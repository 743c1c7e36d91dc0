#!/usr/bin/env python3
import subprocess
import sys

# planted fault, build, scenario, text that the failing check prints
PLANTS = [
    ("hash_table", "main", 99, "FAIL s0 group hash"),
    ("zero_entries", "main", 2, "FAIL s2 R5 at N = 4"),
    ("zero_entries", "main", 2, "merge stream"),
    ("write_word", "main", 1, "write data"),
    ("two_grants", "main", 1, "one grant at a time"),
    ("held_grant", "main", 1, "grants low while a fragment is received"),
    ("command_late", "main", 3, "grants low until the fragment is presented"),
    ("command_late", "main", 3, "at most two fragments in the write path"),
    ("words_late", "main", 3, "fragment sent before the one before has gone"),
    ("clear_waiting", "main", 1, "fragment sent after a clear dropped it"),
    ("clear_cut", "main", 6, "write cut short by a clear"),
    ("header_left", "main", 6, "header write left out at a clear"),
    ("clear_word", "main", 6, "write data"),
    ("read_early", "main", 1, "read before the last write"),
    ("reset_output", "capacity", 99, "output in reset"),
    ("length", "main", 1, "fragment write length"),
    ("read_address", "main", 1, "read outside the taken"),
    ("end_rank", "main", 1, "end marker rank"),
    ("filter", "main", 4, "FAIL s4 abandoned passes"),
    ("mask", "main", 4, "sub-pass filter"),
    ("busy_low", "main", 4, "next pass too early"),
    ("overflow_count", "capacity", 5, "FAIL s5 no overflow"),
    ("initialized", "main", 99, "grant before initialized"),
    ("clear_hidden", "main", 1, "grant while the table is cleared"),
    ("count_entry", "main", 1, "merge count"),
    ("count_zero", "main", 1, "row count"),
]

build = sys.argv[1]
commands = {
    "main": [f"{build}/verilator/spill_merge_tb"],
    "capacity": ["vvp", "-n", f"{build}/capacity.vvp"],
}
missed = 0
for plant, binary, scenario, text in PLANTS:
    run = subprocess.run(commands[binary] + [f"+plant={plant}", f"+only={scenario}"],
                         capture_output=True, text=True, timeout=600)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    caught = bool(lines) and any(text in line for line in lines) and lines[-1].endswith(" failed") \
        and not lines[-1].endswith(" 0 failed")
    print(f"{'caught' if caught else 'MISSED'} {plant}: {text}")
    missed += not caught
print(f"{len(PLANTS) - missed} caught, {missed} missed")
sys.exit(1 if missed else 0)
