#!/usr/bin/env python3
"""Content stamp of a build stage: rewritten only when its inputs' content changes."""

import argparse
import hashlib
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="+", help="input files")
    parser.add_argument("--tool", action="append", default=[],
                        help="command whose output (a version line) is part of the stamp")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for path in arguments.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
        digest.update(b"\0")
    for command in arguments.tool:
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"stamp: '{command}' failed with status {result.returncode}")
        digest.update(result.stdout.encode())
    text = digest.hexdigest() + "\n"

    # the date of an unchanged stamp is kept, so make redoes nothing
    if os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    with open(arguments.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.stamp + ".new", arguments.stamp)


if __name__ == "__main__":
    main()
