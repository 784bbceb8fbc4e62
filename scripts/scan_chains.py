#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import NetlistError, read_netlists  # noqa: E402

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            left, right = self.find(left), self.find(right)
            if left != right and "'" not in right:
                self.parent[left] = right
        self.loads = {}
        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.loads.setdefault(self.find(bit), []).append((inst, name))
        self.outputs = {}
        for port, direction in module.ports.items():
            if port == "scan_out" and direction == "output":
                for bit in module.bits(port):
                    self.outputs[self.find(bit)] = bit

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit


def next_elements(nets, net, block_chains):
    found, todo, seen = [], [(net, 0)], set()
    while todo:
        current, inversions = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in nets.outputs:
            found.append(("port", nets.outputs[current], inversions))
        for inst, pin in nets.loads.get(current, []):
            if pin == "SI" and SCAN_FLOP.match(inst.master):
                found.append(("flop", inst, inversions))
            elif inst.master in block_chains and pin.startswith("scan_in["):
                found.append(("block", (inst, pin), inversions))
            elif pin == "A" and (BUFFER.match(inst.master) or INVERTER.match(inst.master)):
                odd = 1 if INVERTER.match(inst.master) else 0
                todo.append((nets.find(inst.pins["Y"][0]), inversions + odd))
    return found


def trace(module, chains, block_chains):
    nets = Nets(module)
    flops = {inst.name for inst in module.instances if SCAN_FLOP.match(inst.master)}
    spares = {inst.name: inst for inst in module.instances if SCAN_FLOP.match(inst.master) and inst.name.startswith("spare_")}
    flops -= set(spares)
    result, errors, used = {}, [], set()
    for chain in chains:
        net = nets.find(f"scan_in[{chain}]")
        order, length, parity = [], 0, 0
        while True:
            found = next_elements(nets, net, block_chains)
            where = order[-1] if order else f"scan_in[{chain}]"
            if len(found) != 1:
                errors.append(f"{module.name} chain {chain}: {len(found)} ways on after {where} "
                              f"({length} flops), e.g. {[kind for kind, _, _ in found[:3]]}")
                break
            kind, element, inversions = found[0]
            parity ^= inversions & 1
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    errors.append(f"{module.name} chain {chain}: ends on {element}")
                result[chain] = {"length": length, "invert": parity, "flops": order}
                break
            if kind == "flop":
                if element.name in used:
                    errors.append(f"{module.name} chain {chain}: {element.name} met twice")
                    break
                used.add(element.name)
                order.append(element.name)
                length += 1
                parity ^= 1
                net = nets.find(element.pins["QN"][0])
            else:
                inst, pin = element
                inner = block_chains[inst.master].get(int(pin[8:-1]))
                if inner is None:
                    errors.append(f"{module.name} chain {chain}: {inst.name}/{pin} leads to no chain")
                    break
                order.append(f"{inst.name}/{pin}")
                length += inner["length"]
                parity ^= inner["invert"]
                bits = inst.pins["scan_out"]
                net = nets.find(bits[len(bits) - 1 - int(pin[8:-1])])
    missing = flops - used
    if missing:
        errors.append(f"{module.name}: {len(missing)} scan flops in no chain, e.g. {sorted(missing)[:3]}")

    # spare flops stay off the chains until a change joins them, scan input and enable on their tie
    for name, inst in sorted(spares.items()):
        if name in used:
            errors.append(f"{module.name}: spare {name} is on a chain")
        tie = nets.find(f"{name}_tie_net")
        for pin in ("SI", "SE"):
            if pin not in inst.pins or nets.find(inst.pins[pin][0]) != tie:
                errors.append(f"{module.name}: spare {name}/{pin} is not on its tie")
    if spares:
        print(f"{module.name}: {len(spares)} spare scan flops off the chains, scan input and enable tied")
    return result, errors


def chain_ports(module):
    msb, lsb = module.widths.get("scan_in", (None, None))
    if msb is None:
        raise NetlistError(f"{module.name} has no scan_in bus")
    return range(min(msb, lsb), max(msb, lsb) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", help="netlist of the partition, traced first")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", help="length and inversion of each chain, for the testbench")
    parser.add_argument("--order", help="flops of each chain, in shift order")
    parser.add_argument("--cut", help="chain and position of an SI pin to leave open")
    parser.add_argument("--cut-netlist", help="copy of --netlist with that pin open")
    args = parser.parse_args()

    try:
        block_chains, errors = {}, []
        if args.block:
            block = next(iter(read_netlists([args.block]).values()))
            block_chains[block.name], errors = trace(block, chain_ports(block), {})
        modules = read_netlists([args.netlist])
        top = modules[args.top]
        chains, top_errors = trace(top, chain_ports(top), block_chains)
        errors += top_errors
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL netlist not read: {error}")
        sys.exit(1)

    for level, found in list(block_chains.items()) + [(args.top, chains)]:
        lengths = [chain["length"] for chain in found.values()]
        if lengths:
            print(f"{level}: {len(lengths)} chains traced, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")

    if args.cut:
        chain, position = json.loads(Path(args.cut).read_text())["at"]
        victim = chains[chain]["flops"][position]
        text = Path(args.netlist).read_text()
        escaped = re.escape(victim if not victim.startswith("\\") else victim + " ")
        pattern = re.compile(rf"((?<=\s){escaped}\s*\([^;]*?\.SI\()([^)]*)\)", re.S)
        text, count = pattern.subn(r"\1)", text, count=1)
        if count != 1:
            print(f"FAIL no SI pin found on {victim}")
            sys.exit(1)
        Path(args.cut_netlist).write_text(text)
        print(f"SI of {victim} (chain {chain}, flop {position}) left open in {args.cut_netlist}")

    if args.table:
        with open(args.table, "w") as table:
            for chain in sorted(chains):
                table.write(f"{chains[chain]['length'] * 2 + chains[chain]['invert']:x}\n")
    if args.order:
        Path(args.order).write_text(json.dumps({str(chain): found["flops"] for chain, found in chains.items()}, indent=0))

    for error in errors:
        print(f"FAIL {error}")
    print(f"{len(chains)} chains traced, {len(errors)} faults")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
