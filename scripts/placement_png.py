#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4
EMPTY = (246, 246, 246)
SLICE_SHADES = {1: (185, 185, 185), 2: (140, 140, 140), 3: (95, 95, 95), 4: (45, 45, 45)}
COLOURS = {
    "ebr": (40, 90, 210),
    "dsp": (235, 140, 30),
    "io": (30, 160, 70),
    "pll": (210, 30, 30),
}

TILE = re.compile(r"\.tile(?:_group)? (.+)$")
POSITION = re.compile(r"R(\d+)C(\d+):")
SETTING = re.compile(r"(?:enum|word): (\w+)(?:\.(\S+))? (\S+)$")


def read_tiles(path):
    size = [0, 0]
    used = {}
    positions = []
    for line in Path(path).read_text().splitlines():
        tile = TILE.match(line)
        if tile:
            positions = [(int(r), int(c)) for r, c in POSITION.findall(tile.group(1))]
            for row, column in positions:
                size = [max(size[0], row + 1), max(size[1], column + 1)]
            continue
        setting = SETTING.match(line)
        if not setting:
            continue
        site, field, value = setting.groups()
        kind = None
        if site.startswith("EBR"):
            kind = "ebr"
        elif site.startswith(("MULT18", "ALU54")):
            kind = "dsp"
        elif site.startswith("PIO") and field == "BASE_TYPE" and value != "NONE":
            kind = "io"
        elif site == "MODE" and value == "EHXPLLL":
            kind = "pll"
        for position in positions:
            cell = used.setdefault(position, {"slices": set(), "kind": None})
            if site.startswith("SLICE"):
                cell["slices"].add(site)
            elif kind:
                cell["kind"] = kind
    return size, used


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("image")
    args = parser.parse_args()

    (rows, columns), used = read_tiles(args.config)
    if not used:
        print("placement_png: %s has no placed cells" % args.config)
        return 1

    width, height = columns * SCALE, rows * SCALE
    pixels = [bytearray(EMPTY * width) for _ in range(height)]
    counts = {"slices": 0}
    for (row, column), cell in used.items():
        if cell["kind"]:
            colour = COLOURS[cell["kind"]]
            counts[cell["kind"] + " tiles"] = counts.get(cell["kind"] + " tiles", 0) + 1
        elif cell["slices"]:
            colour = SLICE_SHADES[min(len(cell["slices"]), 4)]
            counts["slices"] += len(cell["slices"])
        else:
            continue
        for y in range(row * SCALE, row * SCALE + SCALE - 1):
            pixels[y][column * SCALE * 3:(column * SCALE + SCALE - 1) * 3] = bytes(colour * (SCALE - 1))

    Path(args.image).write_bytes(png(width, height, pixels))
    print("placement_png: %s, %d x %d tiles, %s" % (args.image, columns, rows,
          ", ".join("%d %s" % (n, kind) for kind, n in sorted(counts.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
