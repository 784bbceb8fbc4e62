#!/usr/bin/env python3
"""Spare-cell pool of a routed level: share of cells and area, clusters, reach and tie-offs."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STD_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")
PHYSICAL_ONLY = {"FILLER": "fillers", "TAPCELL": "taps", "DECAP": "decaps"}
CLOCK_TREE_CELLS = ("BUF", "INV", "CKINV")
SPARE_NAME = re.compile(r"spare_(\d{2,})_([a-z0-9]+)_(\d+)(_tie)?$")
SWAPPED = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


class Component:
    def __init__(self, name, master, place):
        self.name = name
        self.master = master
        self.place = place


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = [None, "SIGNAL"]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                master.pins[pin][1] = words[1]
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.size = (float(words[1]), float(words[3]))
    for master in masters.values():
        if master.kind is None or master.size is None:
            raise InputError(f"LEF macro {master.name} without CLASS or SIZE")
        for pin, (direction, _) in master.pins.items():
            if direction is None:
                raise InputError(f"LEF pin {master.name}/{pin} without DIRECTION")
    return masters


def read_def(path):
    layout = {"design": None, "dbu": None, "components": {}, "nets": {}, "pin_nets": {}}
    section = None
    declared = {}
    statement = []
    statement_line = 0
    net = None
    header = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()

            # top-level statements
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words == ["END", section]:
                if statement or net is not None:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # components, one statement up to its semicolon
            if section == "COMPONENTS":
                if not statement:
                    statement_line = number
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                fields, statement = statement, []
                if len(fields) < 4 or fields[0] != "-":
                    raise InputError(f"{path}:{statement_line}: unparsed component: {' '.join(fields)[:100]}")
                place = None
                for at, word in enumerate(fields[:-1]):
                    if word == "+" and fields[at + 1] in ("PLACED", "FIXED", "COVER"):
                        try:
                            if fields[at + 2] != "(" or fields[at + 5] != ")":
                                raise ValueError
                            place = (int(fields[at + 3]), int(fields[at + 4]), fields[at + 6])
                        except (ValueError, IndexError):
                            raise InputError(f"{path}:{statement_line}: unparsed placement: "
                                             f"{' '.join(fields)[:100]}") from None
                layout["components"][fields[1]] = Component(fields[1], fields[2], place)
                continue

            # nets: the connections come first, then the options and the wires
            if words[0] == "-":
                if net is not None:
                    raise InputError(f"{path}:{number}: net {net['name']} has no closing semicolon")
                net = {"name": words[1], "use": "SIGNAL", "pins": []}
                header = True
                words = words[2:]
            elif net is None:
                raise InputError(f"{path}:{number}: unparsed net line: {stripped[:100]}")
            at = 0
            while header and at < len(words):
                if words[at] == "(":
                    if at + 3 >= len(words) or words[at + 3] != ")":
                        raise InputError(f"{path}:{number}: unparsed connection: {stripped[:100]}")
                    net["pins"].append((words[at + 1], words[at + 2]))
                    at += 4
                elif words[at] in ("+", ";"):
                    header = False
                else:
                    raise InputError(f"{path}:{number}: unparsed connection: {stripped[:100]}")
            for at in range(len(words) - 1):
                if words[at] == "+" and words[at + 1] == "USE" and at + 2 < len(words):
                    net["use"] = words[at + 2]
            if words and words[-1] == ";":
                layout["nets"][net["name"]] = net
                for pin in net["pins"]:
                    layout["pin_nets"][pin] = net["name"]
                net = None

    if section is not None:
        raise InputError(f"{path}: {section} section not closed")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != len(layout[key]):
            raise InputError(f"{path}: {section} declares {declared[section]}, {len(layout[key])} read")
    if layout["design"] is None or layout["dbu"] is None:
        raise InputError(f"{path}: no DESIGN or UNITS statement")
    return layout


def centre(component, master, dbu):
    x, y, orientation = component.place
    width, height = master.size
    if orientation in SWAPPED:
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


def plain(name):
    return name.replace("\\", "")


def type_of(master_name):
    return re.sub(r"x[0-9p]+$", "", master_name.split("_")[0].lower())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="standard-cell LEFs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--radius", type=float, required=True, help="um, Manhattan, cell centre to cluster centre")
    parser.add_argument("--min-share", type=float, default=0.01, help="logic spares per standard cell")
    parser.add_argument("--max-area-share", type=float, default=0.02, help="spares and ties per standard-cell area")
    parser.add_argument("--types", nargs="+", help="spare types that every cluster holds")
    parser.add_argument("--report", help="figures, one 'name value' a line")
    parser.add_argument("--list", help="spare list for the hand-off, tab-separated")
    parser.add_argument("--clock-tied", action="store_true", help="clock pins tied with the other inputs")
    parser.add_argument("--macro-lef", nargs="+", action="extend", default=[],
                        help="macro LEFs, for the utilization of the die")
    args = parser.parse_args()

    failures = []
    figures = {}

    def finish():
        for failure in failures:
            print(f"FAIL {failure}")
        if args.report:
            figures["result"] = "fail" if failures else "pass"
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
        if failures:
            sys.exit(1)
        print(f"spares of {args.level} pass")
        sys.exit(0)

    # inputs
    for path in [args.def_file] + args.lef:
        if not Path(path).is_file():
            failures.append(f"missing file {path}")
    if failures:
        finish()
    try:
        masters = read_lefs(args.lef)
        layout = read_def(args.def_file)
    except (InputError, ValueError, IndexError) as error:
        failures.append(f"input not read: {error}")
        finish()
    if layout["design"] != args.level:
        failures.append(f"{args.def_file} holds design {layout['design']}, not {args.level}")
        finish()
    dbu = layout["dbu"]
    components = layout["components"]
    nets = layout["nets"]
    pin_nets = layout["pin_nets"]

    # standard cells, physical cells and macros
    std_cells = []
    left_out = {"fillers": 0, "taps": 0, "decaps": 0, "other physical": 0, "macros": 0}
    unknown = set()
    for component in components.values():
        master = masters.get(component.master)
        if master is None:
            # a kit cell missing from the LEFs would otherwise pass as a macro
            if "_ASAP7_75t_" in component.master:
                unknown.add(component.master)
            left_out["macros"] += 1
            continue
        prefix = next((prefix for prefix in PHYSICAL_ONLY if component.master.startswith(prefix)), None)
        if prefix:
            left_out[PHYSICAL_ONLY[prefix]] += 1
        elif master.kind not in STD_CLASSES:
            left_out["other physical"] += 1
        else:
            std_cells.append(component)
    if unknown:
        failures.append(f"cells not in the given LEFs: {', '.join(sorted(unknown)[:5])}")
    unplaced = [component.name for component in std_cells if component.place is None]
    if unplaced:
        failures.append(f"{len(unplaced)} standard cells unplaced, first {unplaced[0]}")
        finish()

    def area(cells):
        return sum(masters[cell.master].size[0] * masters[cell.master].size[1] for cell in cells)

    # spares and their ties
    spares = {}
    ties = {}
    clusters = {}
    for component in std_cells:
        if not component.name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(component.name)
        if not found:
            failures.append(f"{component.name}: not a spare name of the form spare_NN_TYPE_K")
            continue
        if found.group(4):
            ties[component.name] = component
            continue
        label = found.group(2)
        if type_of(component.master) != label:
            failures.append(f"{component.name} is a {component.master}, not a {label}")
        spares[component.name] = component
        clusters.setdefault(int(found.group(1)), []).append((label, component))
    std_names = {component.name for component in std_cells}
    for name in components:
        if name.startswith("spare_") and name not in std_names:
            failures.append(f"{name}: spare name on a {components[name].master}, not a standard cell")

    without = [cell for cell in std_cells if cell.name not in spares and cell.name not in ties]
    figures.update({
        "std_cells_with_spares": len(std_cells),
        "std_cells_without_spares": len(without),
        "std_area_with_um2": f"{area(std_cells):.2f}",
        "std_area_without_um2": f"{area(without):.2f}",
    })
    print(f"{args.level}: {len(std_cells)} standard cells, {area(std_cells):.1f} um2 with the spares; "
          f"{len(without)}, {area(without):.1f} um2 without")

    # utilization of the die by standard cells and macros
    if args.macro_lef:
        macro_masters = {}
        for path in args.macro_lef:
            if not Path(path).is_file():
                failures.append(f"missing file {path}")
                finish()
            for found in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
                size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", found[2], re.M)
                if not size:
                    failures.append(f"macro {found[1]} without SIZE in {path}")
                    finish()
                macro_masters[found[1]] = Master(found[1])
                macro_masters[found[1]].size = (float(size[1]), float(size[2]))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", Path(args.def_file).read_text(), re.M)
        if not die:
            failures.append(f"no DIEAREA in {args.def_file}")
            finish()
        die_area = (int(die[3]) - int(die[1])) * (int(die[4]) - int(die[2])) / dbu / dbu
        missing = {component.master for component in components.values()
                   if component.master not in masters and component.master not in macro_masters}
        if missing:
            failures.append(f"macros not in the given LEFs: {', '.join(sorted(missing))}")
            finish()
        macro_area = sum(macro_masters[component.master].size[0] * macro_masters[component.master].size[1]
                         for component in components.values() if component.master in macro_masters)
        for label, cells in (("with", std_cells), ("without", without)):
            figures[f"utilization_{label}_pct"] = f"{100 * (area(cells) + macro_area) / die_area:.2f}"
        print(f"utilization of the die ({die_area:.1f} um2, macros {macro_area:.1f} um2): "
              f"{figures['utilization_with_pct']}% with the spares, {figures['utilization_without_pct']}% without")
    print("left out: " + ", ".join(f"{count} {kind}" for kind, count in left_out.items()))
    if not without:
        failures.append("no standard cells")
        finish()
    if not spares:
        failures.append("no spare cells")
        finish()

    spare_area = area(spares.values())
    tie_area = area(ties.values())
    share = len(spares) / len(without)
    area_share = (spare_area + tie_area) / area(without)
    figures.update({
        "spare_cells": len(spares),
        "spare_ties": len(ties),
        "spare_share_pct": f"{100 * share:.2f}",
        "spare_area_um2": f"{spare_area + tie_area:.2f}",
        "spare_area_share_pct": f"{100 * area_share:.2f}",
    })
    counts = Counter(label for members in clusters.values() for label, _ in members)
    print(f"spares: {len(spares)} cells, {spare_area:.2f} um2; ties: {len(ties)} cells, {tie_area:.2f} um2")
    print("by type: " + ", ".join(f"{label} {count}" for label, count in sorted(counts.items())))
    print(f"share: {share:.2%} of the standard cells without spares (floor {args.min_share:.2%}), "
          f"spares and ties {area_share:.2%} of their area (ceiling {args.max_area_share:.2%})")
    if share < args.min_share:
        failures.append(f"too few spares: {len(spares)} is {share:.2%} of {len(without)} standard cells, "
                        f"floor {args.min_share:.2%}")
    if area_share > args.max_area_share:
        failures.append(f"too much spare area: {spare_area + tie_area:.2f} um2 is {area_share:.2%} of the "
                        f"standard-cell area, ceiling {args.max_area_share:.2%}")

    # clock nets: the routed DEF marks every net of the tree USE CLOCK, the gated ones too
    clock_nets = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    if not clock_nets:
        failures.append("no net marked USE CLOCK, so neither the tree nor the spare flops' clock can be told")
    tree_buffers = set()
    for cell in without:
        if cell.master.startswith(CLOCK_TREE_CELLS):
            outputs = masters[cell.master].signal_pins("OUTPUT")
            if any(pin_nets.get((cell.name, pin)) in clock_nets for pin in outputs):
                tree_buffers.add(cell.name)

    # tie-offs of each spare
    for name, spare in sorted(spares.items()):
        master = masters[spare.master]
        tie_name = f"{name}_tie"
        tie_net = f"{tie_name}_net"
        tie = ties.get(tie_name)
        if tie is None:
            failures.append(f"{name} has no tie cell {tie_name}")
        elif not tie.master.startswith("TIELO"):
            failures.append(f"{tie_name} is a {tie.master}, not a tie-low cell")
        elif not any(pin_nets.get((tie_name, pin)) == tie_net for pin in masters[tie.master].signal_pins("OUTPUT")):
            failures.append(f"{tie_name} does not drive net {tie_net}")
        for pin in master.signal_pins("INPUT"):
            net = pin_nets.get((name, pin))
            if pin == "CLK" and not args.clock_tied:
                if net is None:
                    failures.append(f"{name}/{pin} floating, not on the clock")
                elif net not in clock_nets:
                    failures.append(f"{name}/{pin} on net {net}, not a clock net")
            elif net is None:
                failures.append(f"{name}/{pin} floating, not on its tie net {tie_net}")
            elif net != tie_net:
                failures.append(f"{name}/{pin} on net {net}, not on its tie net {tie_net}")
        for pin in master.signal_pins("OUTPUT") + master.signal_pins("INOUT"):
            net = pin_nets.get((name, pin))
            if net is not None and len(nets[net]["pins"]) > 1:
                failures.append(f"{name}/{pin} drives net {net}; spare outputs stay open")
    for name in sorted(ties):
        if name[:-len("_tie")] not in spares:
            failures.append(f"tie {name} without its spare")
        net = nets.get(f"{name}_net")
        if net is not None:
            strangers = [f"{inst}/{pin}" for inst, pin in net["pins"] if inst not in (name, name[:-len("_tie")])]
            if strangers:
                failures.append(f"tie net {name}_net also reaches {', '.join(strangers[:3])}")

    # spare list
    if args.list:
        rows = ["instance\ttype\tmaster\tx_um\ty_um\torientation\ttie\ttied_pins\tclock_pins"]
        for name, spare in sorted(spares.items()):
            x, y, orientation = spare.place
            inputs = masters[spare.master].signal_pins("INPUT")
            tied = [pin for pin in inputs if pin_nets.get((name, pin)) == f"{name}_tie_net"]
            clocked = [f"{pin}:{pin_nets.get((name, pin))}" for pin in inputs if pin_nets.get((name, pin)) in clock_nets]
            rows.append(f"{name}\t{type_of(spare.master)}\t{spare.master}\t{x / dbu:.3f}\t{y / dbu:.3f}\t{orientation}"
                        f"\t{name}_tie\t{','.join(tied) or '-'}\t{','.join(clocked) or '-'}")
        Path(args.list).parent.mkdir(parents=True, exist_ok=True)
        Path(args.list).write_text("\n".join(rows) + "\n")

    # clusters and their types
    expected = set(args.types) if args.types else set(counts)
    centres = {}
    for number, members in sorted(clusters.items()):
        points = [centre(component, masters[component.master], dbu) for _, component in members]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        missing = expected - {label for label, _ in members}
        if missing:
            failures.append(f"cluster {number:02d} lacks {', '.join(sorted(missing))}")
    figures["clusters"] = len(centres)
    print(f"clusters: {len(centres)}, each to hold {', '.join(sorted(expected))}")
    for number, (x, y) in centres.items():
        print(f"  {number:02d} ({x:.2f}, {y:.2f}) {len(clusters[number])} spares")

    # reach of the clusters
    worst_name, worst = None, -1.0
    beyond = []
    points = list(centres.values())
    reached = [cell for cell in without if cell.name not in tree_buffers]
    if not reached:
        failures.append("no standard cells outside the clock tree to measure")
        finish()
    for cell in reached:
        x, y = centre(cell, masters[cell.master], dbu)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in points)
        if distance > worst:
            worst_name, worst = cell.name, distance
        if distance > args.radius:
            beyond.append((distance, cell.name))
    figures.update({"worst_distance_um": f"{worst:.2f}", "worst_cell": plain(worst_name),
                    "cells_beyond_radius": len(beyond)})
    print(f"reach: {len(reached)} cells ({len(tree_buffers)} clock tree buffers aside), worst {worst:.2f} um "
          f"at {plain(worst_name)}, {len(beyond)} beyond {args.radius:g} um")
    if beyond:
        distance, name = max(beyond)
        failures.append(f"{len(beyond)} cells beyond {args.radius:g} um of a cluster centre, farthest {plain(name)} "
                        f"at {distance:.2f} um")

    finish()


if __name__ == "__main__":
    main()
