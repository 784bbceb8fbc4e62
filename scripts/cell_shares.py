#!/usr/bin/env python3

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import NetlistError, cell_areas, read_netlists  # noqa: E402

# the release target for hold cells; the requirements allow 10%
HOLD_LIMIT = 0.05
SLVT_LIMIT = 0.32
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def count_level(module, areas, hold_pattern, spares):
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "blocks": {}}
    for inst in module.instances:
        if inst.master.startswith(PHYSICAL_ONLY):
            continue
        if not spares and inst.name.lstrip("\\").startswith("spare_"):
            continue
        if inst.master not in areas:
            figures["blocks"][inst.master] = figures["blocks"].get(inst.master, 0) + 1
            continue
        area = areas[inst.master]
        figures["cells"] += 1
        figures["area"] += area
        if inst.master.endswith("_SL"):
            figures["slvt"] += 1
        if fnmatch.fnmatchcase(inst.name.lstrip("\\"), hold_pattern):
            figures["hold"] += 1
            figures["hold_area"] += area
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="netlist of the partition")
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--hold-pattern", default="hold*", help="instance names of the hold buffers")
    args = parser.parse_args()

    areas = cell_areas(args.cell_lef)
    failures = []
    try:
        block = next(iter(read_netlists([args.block]).values()))
        top = read_netlists([args.netlist])[args.top]
    except (NetlistError, KeyError, StopIteration) as error:
        print(f"FAIL netlist not read: {error}")
        sys.exit(1)

    tables = {}
    for spares in (True, False):
        levels = {block.name: count_level(block, areas, args.hold_pattern, spares),
                  top.name: count_level(top, areas, args.hold_pattern, spares)}
        copies = levels[top.name]["blocks"].pop(block.name, 0)
        tables[spares] = levels
    levels = tables[True]
    for level, figures in levels.items():
        others = {master for master in figures["blocks"] if not master.startswith("fake")}
        if others:
            failures.append(f"{level}: cells without a size in the cell LEF: {sorted(others)[:5]}")
        if figures["cells"] == 0:
            failures.append(f"{level}: no standard cells found")
    if copies == 0:
        failures.append(f"{top.name} holds no {block.name}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # the shares are judged with the spare pool counted and without it
    checks = 0
    for spares, title in ((True, "with the spare pool"), (False, "without the spare pool")):
        levels = tables[spares]
        flat = {key: levels[block.name][key] * copies + levels[top.name][key]
                for key in ("cells", "slvt", "area", "hold", "hold_area")}
        print(title)
        print(f"level          cells       SLVT   share   hold buffers    area um2   hold area   share")
        for level, figures in list(levels.items()) + [(f"flat ({copies} x {block.name})", flat)]:
            slvt = figures["slvt"] / figures["cells"]
            hold = figures["hold_area"] / figures["area"]
            print(f"{level:22} {figures['cells']:7} {figures['slvt']:7} {slvt:6.1%} {figures['hold']:8} "
                  f"{figures['area']:14.1f} {figures['hold_area']:10.1f} {hold:6.1%}")
            checks += 2
            if slvt > SLVT_LIMIT:
                failures.append(f"{level}: SLVT {slvt:.1%} of cells, limit {SLVT_LIMIT:.0%} ({title})")
            if hold >= HOLD_LIMIT:
                failures.append(f"{level}: hold buffers {hold:.1%} of standard-cell area, limit {HOLD_LIMIT:.0%} ({title})")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
