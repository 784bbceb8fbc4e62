"""Give a resynthesized netlist the scan of a routed database.

Every register that the routed database holds takes its name, master and scan predecessor
from there, clock gates take their masters, and the scan outputs their chain ends; outputs that a
hardened block drives keep the new netlist's wiring.  Registers that
the routed database lacks join a chain as a run behind a register of the same unit and clock.
The netlist that results differs from the routed one only where the function changed, so
that the layout's netlist update keeps the chains.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def base(name):
    return name.replace("\\", "").strip().split("$")[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_map(path):
    registers, gates, outputs = {}, {}, {}
    for line in open(path):
        name, master, source = line.rstrip("\n").split("\t")
        if master == "port":
            kind, driver, inverted = (source.split() + ["0"])[:3]
            if kind == "cell":
                continue
            if kind != "register":
                sys.exit(f"{name}: chain end is {source}, not a register or a block")
            outputs[name] = (base(driver), inverted == "1")
        elif source == "-":
            gates[name.replace("\\", "")] = master
        else:
            kind, driver, inverted = source.split()
            if kind not in ("register", "port"):
                sys.exit(f"{name}: scan input comes from {source}")
            registers[base(name)] = (master, kind, base(driver) if kind == "register" else driver, inverted == "1",
                                     name.replace("\\", ""))
    return registers, gates, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers, gates, outputs = read_map(args.scan_map)
    text = open(args.netlist).read()

    # registers and clock gates of the new netlist
    flops = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(2), match.group(3)
        if master.startswith("DFFHQN"):
            pins = dict(PIN.findall(match.group(4)))
            flops[base(name)] = {"name": name, "qn": pins["QN"].strip(), "clock": pins["CLK"].strip()}
    missing = sorted(set(registers) - set(flops), key=natural)
    if missing:
        sys.exit(f"{len(missing)} registers of the routed database are not in the new netlist, first {missing[0]}")

    # chain order: predecessor of every register and scan output
    before = {name: (kind, driver, inverted) for name, (master, kind, driver, inverted, full) in registers.items()}
    for port, (driver, inverted) in outputs.items():
        before["port " + port] = ("register", driver, inverted)
    after = {}
    for name, (kind, driver, inverted) in before.items():
        if kind == "register":
            after[driver] = name

    added = sorted(set(flops) - set(registers), key=natural)
    runs = {}
    for name in added:
        unit = name.rsplit(".", 1)[0] if "." in name else ""
        runs.setdefault((unit, flops[name]["clock"]), []).append(name)
    report = []
    for (unit, clock), names in sorted(runs.items()):
        anchors = sorted((name for name in registers
                          if flops[name]["clock"] == clock and (name.rsplit(".", 1)[0] if "." in name else "") == unit),
                         key=natural)
        if not anchors:
            sys.exit(f"no register of {unit or 'the top'} on clock net {clock} to anchor {names[0]}")
        anchor = anchors[0]
        successor = after.get(anchor)
        previous = anchor
        for name in names:
            before[name] = ("register", previous, False)
            previous = name
        if successor is not None:
            kind, driver, inverted = before[successor]
            before[successor] = ("register", previous, inverted)
        report.append(f"{len(names)} new registers of {unit or 'the top'} on {clock} behind {anchor}: "
                      f"{names[0]} to {names[-1]}, then {successor}")

    # scan wires: a net of the new netlist, inverted where the routed chain inverts
    inverters = []

    def scan_net(kind, driver, inverted):
        net = flops[driver]["qn"] if kind == "register" else driver
        if not inverted:
            return net
        inverter = f"scan_invert_{len(inverters)}"
        inverters.append(f"  INVx1_ASAP7_75t_L {inverter} (\n    .A({net}),\n    .Y({inverter}_y)\n  );\n")
        return inverter + "_y"

    def rewrite(match):
        indent, master, name, body = match.groups()
        key = base(name)
        if master.startswith("DFFHQN"):
            kind, driver, inverted = before[key]
            new_master, new_name = (registers[key][0], "\\" + registers[key][4] + " ") if key in registers \
                else (args.flop, name)
            scan = f",\n    .SE({args.scan_enable}),\n    .SI({scan_net(kind, driver, inverted)})\n  "
            return f"{indent}{new_master} {new_name} ({body.rstrip()}{scan});"
        if master.startswith("ICG") and name.replace("\\", "").strip() in gates:
            return f"{indent}{gates[name.replace(chr(92), '').strip()]} {name} ({body});"
        pins = dict(PIN.findall(body))
        port = pins.get("Y", "").strip()
        if master.startswith("BUF") and ("port " + port) in before:
            kind, driver, inverted = before["port " + port]
            return f"{indent}{master} {name} (\n    .Y({port}),\n    .A({scan_net(kind, driver, inverted)})\n  );"
        return match.group(0)

    text = INSTANCE.sub(rewrite, text)
    wires = "".join(f"  wire scan_invert_{index}_y;\n" for index in range(len(inverters)))
    text = text.replace("endmodule", wires + "".join(inverters) + "endmodule", 1) if inverters else text
    open(args.out, "w").write(text)
    with open(args.report, "w") as out:
        out.write(f"{len(registers)} registers keep their chain places, {len(added)} are new, "
                  f"{len(inverters)} scan inverters\n")
        for line in report:
            out.write(line + "\n")


if __name__ == "__main__":
    main()
