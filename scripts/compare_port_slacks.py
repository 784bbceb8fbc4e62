#!/usr/bin/env python3

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (input|output|inout) (setup|hold) (-?\d+\.\d+|unconstrained)$")


def read_slacks(path, problems):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"{path}: missing ({error.strerror})")
        return slacks
    if not lines:
        problems.append(f"{path}: empty")
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line!r}")
            continue
        port, direction, check, slack = match.groups()
        if (port, check) in slacks:
            problems.append(f"{path}:{number}: {port} {check} given twice")
        slacks[port, check] = (direction, None if slack == "unconstrained" else float(slack))
    return slacks


def shown(slack):
    return "unconstrained" if slack is None else f"{slack:.3f} ps"


def main():
    parser = argparse.ArgumentParser(description="port slacks of the hand-off constraints against the project's")
    parser.add_argument("reference", help="slacks with the project's constraints")
    parser.add_argument("handoff", help="slacks with the stand-alone constraints")
    # the slacks are printed to 0.001 ps and the hand-off's figures to 0.0001 ps, so a faithful hand-off
    # stays within 0.0011 ps of the project's own constraints
    parser.add_argument("--tolerance", type=float, default=0.002, help="largest difference in ps")
    parser.add_argument("--label", default="", help="mode and corner, for the summary")
    args = parser.parse_args()

    problems = []
    reference = read_slacks(args.reference, problems)
    handoff = read_slacks(args.handoff, problems)
    if not reference or not handoff:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    largest = 0.0
    where = "none"
    for key in sorted(reference.keys() | handoff.keys()):
        port, check = key
        if key not in handoff:
            problems.append(f"{port} {check}: missing from {args.handoff}")
            continue
        if key not in reference:
            problems.append(f"{port} {check}: missing from {args.reference}")
            continue
        (direction, expected), (other_direction, found) = reference[key], handoff[key]
        if direction != other_direction:
            problems.append(f"{port}: {direction} in the reference, {other_direction} in the hand-off")
            continue
        if expected is None or found is None:
            if expected is not found:
                problems.append(f"FAIL {port} {check}: reference {shown(expected)}, hand-off {shown(found)}")
            continue
        difference = abs(found - expected)
        if difference > largest:
            largest = difference
            where = f"{port} {check}"
        if difference > args.tolerance:
            problems.append(f"FAIL {port} {check}: reference {shown(expected)}, hand-off {shown(found)}")

    for problem in problems:
        print(problem if problem.startswith("FAIL") else f"FAIL {problem}")
    ports = len({port for port, check in reference.keys() & handoff.keys()})
    checks = len(reference.keys() & handoff.keys())
    label = f"{args.label}: " if args.label else ""
    print(f"{label}{ports} ports, {checks} checks, largest difference {largest:.3f} ps ({where}), "
          f"tolerance {args.tolerance:g} ps")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
