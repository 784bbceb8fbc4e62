#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import NetlistError, read_netlists  # noqa: E402

CLASSES = ("input port", "partition boundary", "scan hop", "output port", "other")
REPEATERS = ("BUF", "HB")


def read_pin_directions(paths):
    directions = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro, pin = found.group(1), None
                directions[macro] = {}
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro and pin is None:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found and macro:
                pin = found.group(1)
                continue
            found = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if found and macro and pin:
                directions[macro][pin] = found.group(1)
    return directions, sizes


def bit_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{width - 1 - index}]"


class Graph:
    def __init__(self, module, directions):
        self.drivers = {}
        self.loads = {}
        self.masters = {}
        self.inputs = {}
        alias = dict(module.aliases)
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in module.aliases:
            self.loads.setdefault(right, []).append(("alias", left))
        for inst in module.instances:
            self.masters[inst.name] = inst.master
            pins = directions.get(inst.master)
            if pins is None:
                raise NetlistError(f"no LEF pins for {inst.master} ({inst.name})")
            for pin, bits in inst.pins.items():
                for index, net in enumerate(bits):
                    net = alias.get(net, net)
                    term = (inst.name, bit_name(pin, index, len(bits)))
                    # a cell's LEF names a pin once; a partition's abstract names each bit of a bus
                    direction = pins.get(pin, pins.get(term[1]))
                    if direction == "OUTPUT":
                        self.drivers[net] = term
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append(term)
                        if pin == "A":
                            self.inputs[inst.name] = net

    def output_net(self, name):
        return self.outputs[name]

    def index_outputs(self):
        self.outputs = {}
        for net, (inst, pin) in self.drivers.items():
            if inst != "port":
                self.outputs.setdefault(inst, net)

    def repeater(self, name):
        return self.masters.get(name, "").startswith(REPEATERS)

    # the first driver behind a chain of buffers and delay cells
    def source(self, name):
        seen = set()
        while self.repeater(name) and name not in seen:
            seen.add(name)
            driver = self.drivers.get(self.inputs.get(name))
            if driver is None:
                return ("undriven", name)
            name = driver[0]
            if name == "port":
                return driver
        return (name, self.masters.get(name, "?"))

    # the last loads ahead of a chain of buffers and delay cells
    def sinks(self, name):
        found, todo, seen = [], [self.outputs.get(name)], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst in ("port", "alias"):
                    found.append((inst, pin))
                elif self.repeater(inst):
                    todo.append(self.outputs.get(inst))
                else:
                    found.append((inst, pin))
        return found


def classify(graph, name, block):
    source = graph.source(name)
    if source[0] == "port":
        return "input port", source[1].split("[")[0]
    sinks = graph.sinks(name)
    if sinks and all(pin == "SI" for _, pin in sinks):
        return "scan hop", ""
    if graph.masters.get(source[0]) == block or any(graph.masters.get(inst) == block for inst, _ in sinks):
        return "partition boundary", ""
    if sinks and all(inst == "port" for inst, _ in sinks):
        return "output port", ""
    return "other", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", default="kvc_head", help="the partition's master")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEF")
    parser.add_argument("--hold-pattern", default="hold*")
    args = parser.parse_args()

    directions, sizes = read_pin_directions(args.lef)
    try:
        module = read_netlists([args.netlist])[args.top]
        graph = Graph(module, directions)
    except (NetlistError, KeyError) as error:
        print(f"FAIL netlist not read: {error}")
        sys.exit(1)
    graph.index_outputs()

    total_area = sum(sizes.get(inst.master, 0.0) for inst in module.instances
                     if not inst.master.startswith(("TAPCELL", "FILLER", "DECAP")) and inst.master != args.block
                     and not inst.master.startswith("fake"))
    figures = {kind: [0, 0.0] for kind in CLASSES}
    ports = {}
    unknown = []
    for inst in module.instances:
        if not fnmatch.fnmatchcase(inst.name.lstrip("\\"), args.hold_pattern):
            continue
        if inst.master not in sizes:
            unknown.append(inst.master)
            continue
        kind, port = classify(graph, inst.name, args.block)
        figures[kind][0] += 1
        figures[kind][1] += sizes[inst.master]
        if port:
            ports.setdefault(port, [0, 0.0])
            ports[port][0] += 1
            ports[port][1] += sizes[inst.master]
    if unknown:
        print(f"FAIL hold cells without a LEF size: {sorted(set(unknown))[:5]}")
        sys.exit(1)

    count = sum(value[0] for value in figures.values())
    area = sum(value[1] for value in figures.values())
    print(f"{args.top}: {count} hold cells, {area:.1f} um2, {area / total_area:.2%} of {total_area:.1f} um2 of cells")
    print(f"{'cause':24} {'cells':>7} {'area um2':>9} {'share':>7}")
    for kind in CLASSES:
        cells, cause_area = figures[kind]
        print(f"{kind:24} {cells:7} {cause_area:9.1f} {cause_area / total_area:7.2%}")
    for port, (cells, port_area) in sorted(ports.items(), key=lambda item: -item[1][1]):
        print(f"  input {port:16} {cells:7} {port_area:9.1f} {port_area / total_area:7.2%}")


if __name__ == "__main__":
    main()
