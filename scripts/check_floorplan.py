#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

RULES = {
    "kvc_head": {
        "aspect": 1.6,
        "utilization": 0.56,
        "edges": {"*": "bottom"},
        "layers": {"bottom": ["M3", "M5"]},
        "routing": ("M2", "M6"),
        "chains": (0, 16),
        "chain_max": 600,
    },
    "temuco_kvc": {
        "edges": {"wt_*": "left", "cmd_*": "left", "rsp_*": "left",
                  "rd_*": "bottom", "wr_*": "bottom", "scan_*": "bottom", "clk": "bottom", "rst_n": "bottom"},
        "layers": {"left": ["M4", "M6"], "bottom": ["M5", "M7"]},
        "routing": ("M2", "M7"),
        "channel_max": 8.0,
        "chains": (64, 24),
        "chain_max": 600,
    },
}

# the side that a macro's pins face in each orientation; every macro here has its pins on its west edge in R0
PIN_SIDE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        cell = {"name": found.group(1).replace("\\", ""), "master": found.group(2), "status": "UNPLACED",
                "x": None, "y": None, "orient": None}
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            cell.update(status=place.group(1), x=int(place.group(2)) / units, y=int(place.group(3)) / units,
                        orient=place.group(4))
        components.append(cell)

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({"name": found.group(1).replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                     "layer": layer.group(1) if layer else None,
                     "x": int(place.group(2)) / units if place else None,
                     "y": int(place.group(3)) / units if place else None})

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
                nets[found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
    return die, components, pins, nets


def edge_of(pin, die):
    distances = {"left": abs(pin["x"] - die[0]), "right": abs(pin["x"] - die[2]),
                 "bottom": abs(pin["y"] - die[1]), "top": abs(pin["y"] - die[3])}
    return min(distances, key=distances.get)


def rotated(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


class Check:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failures.append(text)


def check_level(plan, def_path, lefs, cell_areas, check):
    die, components, pins, nets = read_def(def_path)
    sizes = read_lef(lefs)
    level = plan["level"]
    orient_names = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    planned = plan["die"]
    check.expect(abs(width - planned[2]) < 0.06 and abs(height - planned[3]) < 0.3,
                 f"{level}: die {width:.2f} x {height:.2f}, planned {planned[2]:.2f} x {planned[3]:.2f}")
    if "aspect" in RULES[level]:
        aspect = RULES[level]["aspect"]
        check.expect(abs(width / height - aspect) <= 0.02, f"{level}: aspect {width / height:.3f}, not {aspect}:1")

    # macros: count, place, orientation, inside the die, apart by the halo
    macros = [c for c in components if c["master"] in sizes]
    planned_masters = sorted(m["master"] for m in plan["macros"])
    check.expect(sorted(m["master"] for m in macros) == planned_masters,
                 f"{level}: macros {sorted(m['master'] for m in macros)} against plan {planned_masters}")
    for place in plan["macros"]:
        hits = [m for m in macros if m["master"] == place["master"]
                and abs(m["x"] - place["x"]) < 0.06 and abs(m["y"] - place["y"]) < 0.06]
        if "name" in place:
            hits = [m for m in hits if m["name"] == place["name"]]
        check.expect(len(hits) == 1, f"{level}: no {place['master']} at {place['x']} {place['y']}")
        for hit in hits:
            check.expect(hit["orient"] == orient_names[place["orient"]],
                         f"{level}: {hit['name']} turned {hit['orient']}, planned {place['orient']}")
            check.expect(hit["status"] == "FIXED", f"{level}: {hit['name']} is {hit['status']}, not FIXED")
    check_facing(level, macros, sizes, die, check)
    if "channel_max" in RULES[level]:
        check_channels(level, macros, sizes, RULES[level]["channel_max"], check)
    boxes = []
    for macro in macros:
        w, h = rotated(sizes[macro["master"]], macro["orient"])
        box = (macro["x"], macro["y"], macro["x"] + w, macro["y"] + h)
        boxes.append((macro["name"], box))
        check.expect(box[0] >= die[0] - 1e-6 and box[1] >= die[1] - 1e-6 and box[2] <= die[2] + 1e-6
                     and box[3] <= die[3] + 1e-6, f"{level}: {macro['name']} leaves the die")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            check.expect(not overlap, f"{level}: {name} overlaps {other}")

    # keep-outs: no standard cell within the halo of a macro
    halo = plan["halo"] - 0.01
    intruders = []
    for cell in components:
        if cell["master"] in sizes or cell["master"].startswith(PHYSICAL_ONLY) or cell["x"] is None:
            continue
        for name, box in boxes:
            if box[0] - halo < cell["x"] < box[2] + halo and box[1] - halo < cell["y"] < box[3] + halo:
                intruders.append(f"{cell['name']} by {name}")
    check.expect(not intruders, f"{level}: {len(intruders)} cells inside macro keep-outs, e.g. {intruders[:3]}")

    rules = RULES[level]
    if not plan.get("placed"):
        return die, components

    # pins: every signal on the edge of its prefix, on that edge's layers
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    wrong = []
    for pin in signal_pins:
        if pin["x"] is None:
            wrong.append(f"{pin['name']} not placed")
            continue
        edge = edge_of(pin, die)
        base = pin["name"].split("[")[0]
        wanted = [side for pattern, side in rules["edges"].items() if fnmatch.fnmatchcase(base, pattern)]
        if not wanted or edge != wanted[0]:
            wrong.append(f"{pin['name']} on the {edge} edge")
        elif pin["layer"] not in rules["layers"][edge]:
            wrong.append(f"{pin['name']} on {pin['layer']}")
    check.expect(not wrong, f"{level}: {len(wrong)} pins off their side or layer, e.g. {wrong[:3]}")

    # scan chains
    # spare flops stay off the chains until a change joins them
    flops = {c["name"] for c in components if c["master"].startswith("SDFH") and not c["name"].startswith("spare_")}
    first, count = rules["chains"]
    chains = trace_chains(nets, components, flops, first, count)
    check.expect(len(chains) == count, f"{level}: {len(chains)} scan chains, planned {count}")
    in_chains = sum(len(chain) for chain in chains)
    check.expect(in_chains == len(flops), f"{level}: {in_chains} of {len(flops)} scan flops in chains")
    longest = max((len(chain) for chain in chains), default=0)
    check.expect(longest <= rules["chain_max"], f"{level}: longest scan chain {longest} flops, limit {rules['chain_max']}")
    print(f"{level}: {len(chains)} scan chains, {in_chains} flops, longest {longest}")
    return die, components


def check_facing(level, macros, sizes, die, check):
    width = die[2] - die[0]
    for macro in macros:
        master = macro["master"]
        side = PIN_SIDE.get(macro["orient"])
        if master == "fakeram_256x128":
            inward = "east" if macro["x"] < width / 2 else "west"
            check.expect(side == inward, f"{level}: {macro['name']} faces {side}, not inward")
        elif master == "fakeram7_2048x39":
            check.expect(side == "east", f"{level}: {macro['name']} faces {side}, not east")
    banks = sorted((m for m in macros if m["master"] == "fakeregfile_128x64"), key=lambda m: m["x"])
    if banks:
        check.expect(len(banks) == 8, f"{level}: {len(banks)} score banks")
        bank_width = sizes["fakeregfile_128x64"][0]
        for west, east in zip(banks[0::2], banks[1::2]):
            channel = east["x"] - (west["x"] + bank_width)
            check.expect(PIN_SIDE.get(west["orient"]) == "east" and PIN_SIDE.get(east["orient"]) == "west",
                         f"{level}: {west['name']} and {east['name']} do not face each other")
            check.expect(8.0 <= channel <= 12.0, f"{level}: channel of {channel:.2f} um between {west['name']} and {east['name']}")


def check_channels(level, macros, sizes, limit, check):
    """every gap between facing edges of two partitions, where they overlap across it"""
    partitions = [m for m in macros if m["master"] == "kvc_head"]
    boxes = []
    for macro in partitions:
        w, h = rotated(sizes[macro["master"]], macro["orient"])
        boxes.append((macro["name"], (macro["x"], macro["y"], macro["x"] + w, macro["y"] + h)))
    channels = []
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            across_y = min(box[3], other_box[3]) - max(box[1], other_box[1])
            across_x = min(box[2], other_box[2]) - max(box[0], other_box[0])
            if across_y > 0:
                gap = max(other_box[0] - box[2], box[0] - other_box[2])
            elif across_x > 0:
                gap = max(other_box[1] - box[3], box[1] - other_box[3])
            else:
                continue
            # a partition between the two makes them no channel
            between = [n for n, b in boxes if n not in (name, other)
                       and b[0] < max(box[2], other_box[2]) and b[2] > min(box[0], other_box[0])
                       and b[1] < max(box[3], other_box[3]) and b[3] > min(box[1], other_box[1])]
            if gap > 0 and not between:
                channels.append((name, other, gap))
    check.expect(len(channels) == 4, f"{level}: {len(channels)} channels between partitions, planned 4")
    for name, other, gap in channels:
        print(f"{level}: channel of {gap:.3f} um between {name} and {other}")
        check.expect(gap <= limit + 1e-6, f"{level}: channel of {gap:.2f} um between {name} and {other}, limit {limit:.1f}")


def trace_chains(nets, components, flops, first, count):
    masters = {c["name"]: c["master"] for c in components}
    repeater_out = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin == "Y" and masters.get(inst, "").startswith(("BUF", "INV", "HB")):
                repeater_out[inst] = name
    driven_by = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin == "QN" and inst in flops:
                driven_by[inst] = name

    # the scan flops that a net reaches through repeaters alone
    def next_flops(net):
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and inst in repeater_out:
                    todo.append(repeater_out[inst])
        return found

    chains = []
    for chain in range(first, first + count):
        net = f"scan_in[{chain}]"
        order = []
        while net is not None and len(order) <= len(flops):
            following = next_flops(net)
            if len(following) != 1:
                break
            order.append(following[0])
            net = driven_by.get(following[0])
        if order:
            chains.append(order)
    return chains


def utilization(components, die, cell_areas, sizes):
    area = 0.0
    for cell in components:
        if cell["master"].startswith(PHYSICAL_ONLY):
            continue
        if cell["master"] in sizes:
            w, h = sizes[cell["master"]]
            area += w * h
        else:
            area += cell_areas.get(cell["master"], 0.0)
    return area / ((die[2] - die[0]) * (die[3] - die[1]))


def read_cell_areas(lefs):
    return {name: w * h for name, (w, h) in read_lef(lefs).items()}


def check_settings(plan, config, check):
    text = Path(config).read_text()
    low, high = RULES[plan["level"]]["routing"]
    for name, value in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        found = re.search(rf"^export {name}\s*=\s*(\S+)", text, re.M)
        check.expect(found and found.group(1) == value, f"{plan['level']}: {name} is {found.group(1) if found else 'unset'}, planned {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="floorplan.json of the level")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan, for utilization")
    parser.add_argument("--placed", help="DEF after placement, for keep-outs, pins and chains")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    check = Check()
    cell_areas = read_cell_areas(args.cell_lef)
    sizes = read_lef(args.macro_lef)

    die, components = check_level(plan, args.floorplan, args.macro_lef, cell_areas, check)
    target = RULES[plan["level"]].get("utilization")
    if target:
        used = utilization(components, die, cell_areas, sizes)
        check.expect(abs(used - target) <= 0.02, f"{plan['level']}: utilization {used:.1%} at the floorplan, planned {target:.0%}")
        print(f"{plan['level']}: utilization {used:.1%} at the floorplan")
    if args.placed:
        plan["placed"] = True
        die, components = check_level(plan, args.placed, args.macro_lef, cell_areas, check)
        print(f"{plan['level']}: utilization {utilization(components, die, cell_areas, sizes):.1%} after placement")
    check_settings(plan, args.config, check)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passed} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
