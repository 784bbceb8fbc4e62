#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def read_budgets(path):
    reference = None
    budgets = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            reference = float(words[2])
        elif len(words) == 3 and words[1] in ("input", "output"):
            budgets[words[0]] = (words[1], float(words[2]))
        else:
            sys.exit(f"{path}: unparsed line: {line!r}")
    if reference is None or not budgets:
        sys.exit(f"{path}: no reference latency or no port budgets")
    return reference, budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the partition's slow timing view")
    parser.add_argument("--budgets", required=True, help="reference flop latency and each port's budget, in ps")
    parser.add_argument("--period", type=float, required=True, help="function clock period, ps")
    parser.add_argument("--uncertainty", type=float, required=True, help="setup uncertainty, ps")
    parser.add_argument("--derate", type=float, required=True, help="late cell derate that the top applies to the arcs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reference, budgets = read_budgets(args.budgets)

    # an input's setup arc and an output's clock-to-output arc, from the partition's clock pin, at which
    # the top meets timing exactly when its share equals the budget
    def target(direction, budget):
        if direction == "input":
            return args.period - args.uncertainty - reference - budget
        return (reference + args.period - budget) / args.derate

    # each table of a budgeted arc is raised by one offset, so that its slope, which the delay
    # calculator reads as drive, stays; the groups with an sdf_cond are the early arcs, which hold
    # repair reads, and stay as they are
    lines = Path(args.liberty).read_text().splitlines(keepends=True)
    number = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
    pin = None
    timing_type = None
    early = False
    table = None
    raised = {}
    out = []
    for line in lines:
        found = re.match(r'^    pin\("([^"]+)"\) \{', line)
        if found:
            pin = found[1]
        elif line.startswith("    }"):
            pin = None
        if re.match(r"^\s*timing\(\) \{", line):
            timing_type = None
            early = False
        found = re.match(r"^\s*timing_type : (\w+);", line)
        if found:
            timing_type = found[1]
        if re.match(r"^\s*sdf_cond :", line):
            early = True
        entry = budgets.get(pin)
        wanted = entry and not early and ((entry[0] == "input" and timing_type == "setup_rising")
                                          or (entry[0] == "output" and timing_type == "rising_edge"))
        if wanted and re.match(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line):
            table = [line]
            continue
        if table is not None:
            table.append(line)
            if not line.rstrip().endswith(");"):
                continue
            values = [float(value) for row in table[1:] for value in number.findall(row)]
            offset = max(0.0, target(*entry) - min(values))
            out.append(table[0])
            out.extend(number.sub(lambda value: f"{float(value[0]) + offset:.2f}", row) for row in table[1:])
            raised[pin] = target(*entry)
            table = None
            continue
        out.append(line)

    missing = sorted(set(budgets) - set(raised))
    if missing:
        sys.exit(f"{args.liberty}: no arc found for {len(missing)} budgeted ports, such as {missing[0]}")
    Path(args.out).write_text("".join(out))
    print(f"budget view: {len(raised)} ports, reference latency {reference:.1f} ps")


if __name__ == "__main__":
    main()
