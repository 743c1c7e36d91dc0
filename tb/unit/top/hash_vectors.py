#!/usr/bin/env python3
"""Group hash vectors for the dispatcher testbench, from the Hash and dispatch
section of the specification."""

import argparse
import random

MASK = 0xFFFFFFFF
ROUND_KEYS = (0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35)


def rotate_left(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK


def group_hash(key):
    left, right = key >> 32, key & MASK
    for round_key in ROUND_KEYS:
        mixed = ((((right + round_key) & MASK) ^ rotate_left(right, 7)) + rotate_left(right, 19)) & MASK
        left, right = right, left ^ mixed
    return (left << 32) | right


def fields(hash_value):
    engine = (hash_value & 0xFFFF) % 6
    directory_set = (hash_value >> 16) & 0x1FF
    tag = (hash_value >> 25) & 0xFFFF
    return engine, directory_set, tag


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output", help="one hex word per key: key 64, hash 64, engine 4, set 12, tag 16 bits")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    keys = [0, (1 << 64) - 1, 1, 1 << 63, 0x0123456789ABCDEF]
    seen = set(keys)
    while len(keys) < arguments.count:
        key = generator.getrandbits(64)
        if key not in seen:
            seen.add(key)
            keys.append(key)

    with open(arguments.output, "w") as output:
        for key in keys:
            hash_value = group_hash(key)
            engine, directory_set, tag = fields(hash_value)
            output.write(f"{key:016x}{hash_value:016x}{engine:01x}{directory_set:03x}{tag:04x}\n")


if __name__ == "__main__":
    main()
