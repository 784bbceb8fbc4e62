#!/usr/bin/env python3

import argparse
import json
import re
import struct
import zlib
from pathlib import Path

SCALE = 2.0


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="floorplan.json of the level")
    parser.add_argument("--head", required=True, help="floorplan.json of kvc_head")
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    head = json.loads(Path(args.head).read_text())
    die_width, die_height = plan["die"][2], plan["die"][3]
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(x1, y1, x2, y2, color):
        for y in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(color)

    # partitions in grey, channels darker
    for place in plan["macros"]:
        if place["master"] == "kvc_head":
            x, y = place["x"], place["y"]
            fill(x, y, x + head["die"][2], y + head["die"][3], (70, 70, 80))
    for channel in plan.get("channels", []) + plan.get("buffer_channels", []):
        fill(*channel, (45, 45, 60))

    # each crowded gcell edge, yellow to red by the tracks it lacks
    pattern = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = 0
    for found in pattern.finditer(Path(args.report).read_text()):
        capacity, usage, over = (int(value) for value in found.groups()[:3])
        x1, y1, x2, y2 = (float(value) for value in found.groups()[3:])
        share = min(1.0, over / max(1, capacity) * 4)
        fill(x1, y1, x2, y2, (255, int(220 * (1 - share)), 0))
        edges += 1
    write_png(args.out, width, height, pixels)
    print(f"{edges} crowded gcell edges drawn into {args.out}")


if __name__ == "__main__":
    main()
