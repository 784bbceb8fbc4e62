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


def read_limits(path):
    early = late = None
    minimums = {}
    input_minimums = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "corner"):
            continue
        if len(words) == 4 and words[0] == "reference":
            early, late = float(words[2]), float(words[3])
        elif len(words) == 4 and words[1] in ("input", "output"):
            if words[1] == "output":
                minimums[words[0]] = float(words[3])
            else:
                input_minimums[words[0]] = float(words[3])
        else:
            sys.exit(f"{path}: unparsed line: {line!r}")
    if late is None or not minimums:
        sys.exit(f"{path}: no reference latency or no output minimums")
    return late, early, minimums, input_minimums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the partition's slow timing view")
    parser.add_argument("--budgets", help="reference flop latency and each port's budget, in ps")
    parser.add_argument("--limits", help="reference latency and each port's minimum delay at the view's corner")
    parser.add_argument("--period", type=float, help="function clock period, ps")
    parser.add_argument("--uncertainty", type=float, help="setup uncertainty, ps")
    parser.add_argument("--derate", type=float, help="late cell derate that the top applies to the arcs")
    parser.add_argument("--early-derate", type=float, help="early cell derate that the top applies to the arcs")
    parser.add_argument("--input-minimums", action="store_true",
                        help="hold arcs of the inputs at least the reference early clock and each input's minimum")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reference, budgets = read_budgets(args.budgets) if args.budgets else (None, {})
    hold_reference, input_reference, minimums, input_minimums = \
        read_limits(args.limits) if args.limits else (None, None, {}, {})
    if args.budgets and None in (args.period, args.uncertainty, args.derate):
        sys.exit("--budgets needs --period, --uncertainty and --derate")
    if args.limits and args.early_derate is None:
        sys.exit("--limits needs --early-derate")

    # an input's setup arc and an output's clock-to-output arc, from the partition's clock pin, at which
    # the top meets timing exactly when its share equals the budget
    def target(direction, budget):
        if direction == "input":
            return args.period - args.uncertainty - reference - budget
        return (reference + args.period - budget) / args.derate

    # an output's early clock-to-output arc, at which the output changes exactly as late past the
    # reference flop's clock as its minimum delay promises, so that the top's hold repair takes no more
    # from the partition; the minimum is the outside's hold requirement with its sign turned
    def early_target(budget):
        return (hold_reference - budget) / args.early_derate

    # an input's hold arc, at which data may change no earlier past the partition's clock pin than the
    # reference flop's early clock and the input's minimum delay, so that the top's hold repair keeps
    # the minimum of the budget and not only the partition's own hold
    def hold_target(budget):
        return input_reference + budget

    # each table of a late budgeted arc is raised by one offset, so that its slope, which the delay
    # calculator reads as drive, stays; the groups with an sdf_cond are the early arcs, which hold
    # repair reads
    lines = Path(args.liberty).read_text().splitlines(keepends=True)
    number = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
    pin = None
    timing_type = None
    early = False
    table = None
    raised = {}
    lowered = {}
    held = {}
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
        late_arc = entry and not early and ((entry[0] == "input" and timing_type == "setup_rising")
                                            or (entry[0] == "output" and timing_type == "rising_edge"))
        early_arc = pin in minimums and early and timing_type == "rising_edge"
        hold_arc = args.input_minimums and pin in input_minimums and timing_type == "hold_rising"
        if (late_arc or early_arc or hold_arc) and re.match(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line):
            table = [line]
            continue
        if table is not None:
            table.append(line)
            if not line.rstrip().endswith(");"):
                continue
            values = [float(value) for row in table[1:] for value in number.findall(row)]
            out.append(table[0])
            if hold_arc:
                # each entry at least the target: the partition's own hold where it asks for more
                floor = hold_target(input_minimums[pin])
                out.extend(number.sub(lambda value: f"{max(float(value[0]), floor):.2f}", row) for row in table[1:])
                held[pin] = floor
            elif early_arc:
                # flat at the target: with the slope kept, the top's load moved the output 10 to 20 ps later
                # than the minimum and its hold repair left the difference
                floor = min(early_target(minimums[pin]), min(values))
                out.extend(number.sub(lambda value: f"{floor:.2f}", row) for row in table[1:])
                lowered[pin] = floor
            else:
                offset = max(0.0, target(*entry) - min(values))
                out.extend(number.sub(lambda value: f"{float(value[0]) + offset:.2f}", row) for row in table[1:])
                raised[pin] = target(*entry)
            table = None
            continue
        out.append(line)

    missing = sorted((set(budgets) - set(raised)) | (set(minimums) - set(lowered)))
    if missing:
        sys.exit(f"{args.liberty}: no arc found for {len(missing)} budgeted ports, such as {missing[0]}")
    Path(args.out).write_text("".join(out))
    if budgets:
        print(f"budget view: {len(raised)} ports at their maximum, reference latency {reference:.1f} ps")
    if minimums:
        print(f"budget view: {len(lowered)} outputs at their minimum, reference latency {hold_reference:.1f} ps")
    if args.input_minimums:
        print(f"budget view: {len(held)} inputs held to their minimum, reference latency {input_reference:.1f} ps")


if __name__ == "__main__":
    main()
