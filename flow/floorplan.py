#!/usr/bin/env python3

import argparse
import gzip
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# rows and M4 tracks (0.048) meet every 2.16 um, so macro pins land on track
MACRO_Y_GRID = 2.160
M5_PITCH = 0.048
# partitions a whole number of sites, M3 and M5 tracks apart keep every copy's pins on the top's tracks
PIN_GRID = 0.432
CHANNEL_MAX = 8.0

UTILIZATION = 0.56
ASPECT = 1.6

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_lef_sizes(paths):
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


def count_cells(netlist, known):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) in known:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_site_phase(value, phase):
    x = snap_down(value, SITE_WIDTH)
    while abs((x - phase + 1e-6) % M5_PITCH) > 2e-6:
        x -= SITE_WIDTH
    return x


def cell_area(counts, areas, macros):
    flops = 0
    cells = 0
    area = 0.0
    for master, count in counts.items():
        if master in macros:
            continue
        base = master.split("_ASAP7")[0]
        if base in SCAN_TWIN:
            flops += count
            area += count * areas[master.replace(base, SCAN_TWIN[base])]
        else:
            area += count * areas[master]
        cells += count
    return cells, flops, area


def head_plan(args, areas, sizes):
    bank = "fakeregfile_128x64"
    stage = "fakeram_256x128"
    counts = count_cells(args.netlist, set(areas) | set(sizes))
    if counts.get(bank) != 8 or counts.get(stage) != 2:
        raise SystemExit(f"kvc_head needs 8 {bank} and 2 {stage}, netlist has {counts}")
    macros = {bank: sizes[bank], stage: sizes[stage]}
    cells, flops, std_area = cell_area(counts, areas, macros)
    macro_area = sum(counts[m] * w * h for m, (w, h) in macros.items())

    core_area = (std_area + macro_area) / UTILIZATION
    height = snap_up(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    stage_width, stage_height = sizes[stage]
    bank_width, bank_height = sizes[bank]
    width = snap_up(ASPECT * height, SITE_WIDTH)

    # a release that keeps an earlier outline gives it, and the utilization follows the netlist
    if args.outline:
        width, height = args.outline
        if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
            raise SystemExit(f"outline {width} x {height} um is off the site grid")

    channel = 10.044
    pair_gap = 1.08
    inner = width - 2 * stage_width
    side_gap = (inner - 4 * (2 * bank_width + channel) - 3 * pair_gap) / 2
    if side_gap < 2.0:
        raise SystemExit(f"no room for four bank pairs in {width:.2f} um")

    places = []
    stage_y = snap_down(height - stage_height, MACRO_Y_GRID)
    places.append({"master": stage, "x": 0.0, "y": round(stage_y, 3), "orient": "MY"})
    places.append({"master": stage, "x": round(snap_down(width - stage_width, SITE_WIDTH), 3), "y": round(stage_y, 3), "orient": "R0"})
    bank_y = round(snap_down(height - bank_height, MACRO_Y_GRID), 3)
    x = stage_width + side_gap
    for pair in range(4):
        # the router reached every M4 pin of a bank only at some offsets of its edge to the M5 tracks;
        # these two, one a side, routed clean
        west = snap_site_phase(x, 0.036)
        east = snap_site_phase(x + bank_width + channel, 0.018)
        places.append({"master": bank, "x": round(west, 3), "y": bank_y, "orient": "MY"})
        places.append({"master": bank, "x": round(east, 3), "y": bank_y, "orient": "R0"})
        x += 2 * bank_width + channel + pair_gap

    middle = round(width / 2, 3)
    pins = [
        {"ports": ["clk"], "edge": "bottom", "at": middle},
        {"ports": ["wt_*"], "edge": "bottom", "from": 1.0, "to": middle - 2.0},
        {"ports": ["cfg_*", "sts_*", "scan_*", "rst_n"], "edge": "bottom", "from": middle + 1.0, "to": middle + 22.0},
        {"ports": ["rq_*", "rw_*", "ww_*"], "edge": "bottom", "from": middle + 22.0, "to": width - 1.0},
    ]
    # rows stop one row short of the south and north edges, so that no rail, strap or via of the grid
    # crosses the outline and the abstract's obstructions leave the pins at the edge open
    return {
        "level": "kvc_head",
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "core": [0.0, ROW_HEIGHT, round(width, 3), round(height - ROW_HEIGHT, 3)],
        "cells": cells,
        "flops": flops,
        "std_area": round(std_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((std_area + macro_area) / (width * height), 4),
        "aspect": round(width / height, 4),
        "halo": 2.16,
        "channel": channel,
        "macros": places,
        "pins": pins,
        "pin_layers": {"bottom": ["M3", "M5"]},
        "routing_layers": ["M2", "M6"],
        "scan_chains": 16,
        "scan_chain_max": 600,
    }


def top_plan(args, areas, sizes):
    head = json.loads(Path(args.head).read_text())
    head_width, head_height = head["die"][2], head["die"][3]
    page_map = "fakeram7_2048x39"
    free_list = "fakeram7_256x32"
    counts = count_cells(args.netlist, set(areas) | set(sizes))
    if counts.get(page_map) != 1 or counts.get(free_list) != 2:
        raise SystemExit(f"temuco_kvc needs 1 {page_map} and 2 {free_list}, netlist has {counts}")
    macros = {page_map: sizes[page_map], free_list: sizes[free_list], "kvc_head": (head_width, head_height)}
    cells, flops, std_area = cell_area(counts, areas, macros)

    column = snap_up(36.0, PIN_GRID)
    strip = snap_up(62.0, MACRO_Y_GRID)
    # the vertical channel holds the trunk's centre buffer and its tap between the partitions' keep-outs;
    # the middle channel the upper partitions' clock leaves and the repeaters at their pins, in 13 rows
    halo = 2.16
    vertical_channel = snap_up(head_width + 2 * halo + 2.16, PIN_GRID) - head_width
    middle_channel = snap_down(head_height + CHANNEL_MAX, MACRO_Y_GRID) - head_height
    if vertical_channel > CHANNEL_MAX or middle_channel > CHANNEL_MAX:
        raise SystemExit(f"channels of {vertical_channel:.3f} and {middle_channel:.3f} um, limit {CHANNEL_MAX}")
    places = []
    for index, (col, row) in enumerate([(0, 0), (1, 0), (0, 1), (1, 1)]):
        x = column + col * (head_width + vertical_channel)
        y = strip + row * (head_height + middle_channel)
        places.append({"master": "kvc_head", "name": f"u_head{index}", "x": round(x, 3), "y": round(y, 3), "orient": "R0"})
    width = snap_up(places[-1]["x"] + head_width + 1.0, SITE_WIDTH)
    height = snap_up(places[-1]["y"] + head_height + 1.0, ROW_HEIGHT)

    map_width, map_height = sizes[page_map]
    places.append({"master": page_map, "x": 0.0, "y": round(snap_down(height - map_height, MACRO_Y_GRID), 3), "orient": "MY"})
    # the free lists stand in the west column just above the strip, pins facing each other across a
    # shared gap: at the strip's west end they closed M2 and M4 across the weight bus
    list_width, list_height = sizes[free_list]
    list_y = round(snap_up(strip + halo, MACRO_Y_GRID), 3)
    list_gap = 6.048
    east_list = snap_down(column - halo - list_width, SITE_WIDTH)
    west_list = snap_down(east_list - list_gap - list_width, SITE_WIDTH)
    places.append({"master": free_list, "x": round(west_list, 3), "y": list_y, "orient": "MY"})
    places.append({"master": free_list, "x": round(east_list, 3), "y": list_y, "orient": "R0"})

    # the clock trunk: an H whose centre stands in the channel between the columns, halfway between
    # its buffers below the lower and the upper partitions' clock pins (on their south edges)
    clk_pin = next(pin["at"] for pin in head["pins"] if "clk" in pin["ports"])
    between_x = places[0]["x"] + head_width
    between_y = places[0]["y"] + head_height
    trunk_gap = 3.0
    trunk = {
        "x": round((places[0]["x"] + places[1]["x"]) / 2 + clk_pin, 3),
        "lower": round(places[0]["y"] - trunk_gap, 3),
        "upper": round(places[2]["y"] - trunk_gap, 3),
        "pins": [round(place["x"] + clk_pin, 3) for place in places[:2]],
    }
    trunk["centre"] = round((trunk["lower"] + trunk["upper"]) / 2, 3)

    # the channel between the columns stays empty but for the trunk's buffers: cells there drew the
    # upper partitions' nets into it and it overflowed; the middle channel takes repeaters and clock
    # and hold buffers only
    channels = [[round(between_x, 3), round(places[0]["y"] - halo, 3), places[1]["x"], round(height, 3)]]
    buffer_channels = [[places[0]["x"], round(between_y, 3), round(width, 3), places[2]["y"]]]

    # the upper partitions' nets to and from the strip or a scan port get one repeater each, fixed before
    # global placement under the pin at the strip's top for an input and beside the pin in the middle
    # channel for an output; the wire between the repeater and the pin is left alone by the repairs, so
    # that it runs straight on M7 over the lower partition, and the placer keeps the strip's end of the
    # net in the strip
    repeaters = {
        "partitions": [place["name"] for place in places[2:4]],
        "pins": ["wt_*", "rw_*", "rq_*", "ww_*", "scan_in*", "scan_out*"],
        "strip_y": round(strip - halo - ROW_HEIGHT, 3),
        "channel_y": round(places[2]["y"] - halo - ROW_HEIGHT, 3),
    }

    # each head's weight slice registers stand fixed under its weight pins in the strip's north part,
    # neighbours spread over 16 rows three apart; left to the placer they met at the west end of the
    # strip, where the weight bus enters, and overflowed it
    slices = {
        "partitions": [place["name"] for place in places[:4]],
        "pins": ["wt_*"],
        "y": round(strip - halo - 3 * ROW_HEIGHT, 3),
        "rows": 16,
        "pitch": round(3 * ROW_HEIGHT, 3),
    }

    # scan ports under the partition or strip half whose chain they carry
    west_chains = list(range(0, 16)) + list(range(32, 48)) + list(range(64, 76))
    east_chains = list(range(16, 32)) + list(range(48, 64)) + list(range(76, 88))

    middle = round(width / 2, 3)
    map_bottom = places[4]["y"]
    pins = [
        {"ports": ["clk"], "edge": "bottom", "at": middle},
        {"ports": ["wt_*"], "edge": "left", "from": 1.0, "to": strip - 1.0},
        {"ports": ["cmd_*", "rsp_*"], "edge": "left", "from": strip + 1.0, "to": map_bottom - 1.0},
        {"ports": ["rd_*", "scan_en", "rst_n"] + scan_bits(west_chains), "edge": "bottom", "from": 40.0, "to": middle - 2.0},
        {"ports": ["wr_*"] + scan_bits(east_chains), "edge": "bottom", "from": middle + 2.0, "to": width - 1.0},
    ]
    return {
        "level": "temuco_kvc",
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "core": [0.0, ROW_HEIGHT, round(width, 3), round(height - ROW_HEIGHT, 3)],
        "cells": cells,
        "flops": flops,
        "std_area": round(std_area, 1),
        "strip": strip,
        "column": column,
        "channel": {"vertical": round(vertical_channel, 3), "middle": round(middle_channel, 3)},
        "halo": halo,
        "macros": places,
        "channels": channels,
        "buffer_channels": buffer_channels,
        "trunk": trunk,
        "repeaters": repeaters,
        "slices": slices,
        "pins": pins,
        "pin_layers": {"left": ["M4", "M6"], "bottom": ["M5", "M7"]},
        "routing_layers": ["M2", "M7"],
        "scan_chains": 24,
        "scan_chain_max": 600,
    }


def scan_bits(chains):
    return [f"{port}[{chain}]" for port in ("scan_in", "scan_out") for chain in chains]


def tcl_value(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    text = str(value)
    return "{" + text + "}" if any(c in text for c in "[]\\$ ") else text


def write_outputs(plan, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    (out_dir / "floorplan.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    lines = [
        f"set floorplan_macros {tcl_value(plan['macros'])}",
        f"set floorplan_pins {tcl_value(plan['pins'])}",
        f"set floorplan_pin_layers {tcl_value(plan['pin_layers'])}",
        f"set floorplan_halo {plan['halo']}",
        f"set floorplan_die {tcl_value(plan['die'])}",
        f"set floorplan_channels {tcl_value(plan.get('channels', []))}",
        f"set floorplan_buffer_channels {tcl_value(plan.get('buffer_channels', []))}",
        f"set floorplan_trunk {tcl_value(plan.get('trunk', {}))}",
        f"set floorplan_repeaters {tcl_value(plan.get('repeaters', {}))}",
        f"set floorplan_slices {tcl_value(plan.get('slices', {}))}",
    ]
    (out_dir / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["kvc_head", "temuco_kvc"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--head", help="floorplan.json of kvc_head, for the top")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the partition's outline in um, kept from an earlier release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = read_liberty_areas(args.liberty)
    sizes = read_lef_sizes(args.lef)
    if args.level == "kvc_head":
        plan = head_plan(args, areas, sizes)
    else:
        plan = top_plan(args, areas, sizes)
    write_outputs(plan, Path(args.out))
    print(f"{plan['level']}: {plan['die'][2]:.2f} x {plan['die'][3]:.2f} um, "
          f"{plan['cells']} cells, {plan['flops']} flops")


if __name__ == "__main__":
    main()
