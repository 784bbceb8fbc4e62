#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

NET_LINE = re.compile(r"^\s*-\s+(\S+)")
WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)[^(]*\(\s*(\S+)\s+(\S+)\s*\S*\s*\)\s*\(\s*(\S+)\s+(\S+)")


def read_straps(def_path, layer, nets):
    straps = {net: [] for net in nets}
    units = 1000.0
    net = None
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                found = NET_LINE.match(line)
                if found:
                    net = found.group(1)
                wire = WIRE.search(line)
                if not wire or net not in straps or wire.group(1) != layer:
                    continue
                width, x1, y1, x2, y2 = wire.group(2, 3, 4, 5, 6)
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2
                x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                straps[net].append(tuple(value / units for value in box))
    return straps


def die_area(def_path):
    units = 1000.0
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return numbers[0], numbers[1], numbers[2], numbers[3]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no DIEAREA")


def bumps(die, pitch):
    # the array is centred on the die, and its corner bump is VDD
    columns = int((die[2] - die[0]) // pitch)
    rows = int((die[3] - die[1]) // pitch)
    x0 = die[0] + (die[2] - die[0] - columns * pitch) / 2 + pitch / 2
    y0 = die[1] + (die[3] - die[1] - rows * pitch) / 2 + pitch / 2
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield net, x0 + column * pitch, y0 + row * pitch


def on_wire(point, boxes):
    x, y = point
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def feed_points(straps, x, y, pad, step):
    points = []
    for box in straps:
        middle = (box[0] + box[2]) / 2
        if abs(middle - x) > pad / 2:
            continue
        bottom = max(y - pad / 2, box[1])
        top = min(y + pad / 2, box[3])
        count = int((top - bottom) // step)
        for index in range(count + 1):
            points.append((round(middle, 3), round(bottom + index * step, 3)))
    return points


def write_sources(toml_path, sources, layer):
    lines = Path(toml_path).read_text().splitlines()
    lines = [line for line in lines if not line.startswith(("sources.VDD", "sources.VSS"))]
    try:
        at = lines.index("[power]") + 1
    except ValueError:
        raise SystemExit(f"{toml_path}: no [power] table")
    while at < len(lines) and lines[at].strip() and not lines[at].startswith("["):
        at += 1
    entries = []
    for net, points in sources.items():
        listed = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        entries.append(f"sources.{net} = [{listed}]")
    lines[at:at] = entries
    Path(toml_path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--toml", required=True, help="sign-off configuration to update")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=30.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=15.0, help="pad width in um")
    parser.add_argument("--step", type=float, default=2.5, help="spacing of the points along a strap in um")
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.layer, ("VDD", "VSS"))
    sources = {"VDD": [], "VSS": []}
    count = {"VDD": 0, "VSS": 0}
    failures = []
    for net, x, y in bumps(die_area(args.def_path), args.pitch):
        points = feed_points(straps[net], x, y, args.pad, args.step)
        if not points:
            failures.append(f"{net} bump at ({x:.1f}, {y:.1f}) has no {args.layer} strap under its pad")
        for point in points:
            if not on_wire(point, straps[net]):
                failures.append(f"{net} point {point} is off the {args.layer} straps")
        sources[net].extend(points)
        count[net] += 1

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    write_sources(args.toml, sources, args.layer)
    for net in sources:
        print(f"{net}: {count[net]} bumps, {len(sources[net])} points on {len(straps[net])} {args.layer} straps")


if __name__ == "__main__":
    main()
