#!/usr/bin/env python3

import argparse
import re
import statistics
import sys

KIND = re.compile(r"^[a-z_]+$")
NUMBER = re.compile(r"^-?\d+\.\d+$")
CHECKS = {"max": "setup", "min": "hold"}


class Record:
    def __init__(self, path, problems):
        self.path = path
        self.ports = {}
        self.ends = {}
        self.port_slacks = {}
        self.problems = problems
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            self.fail(f"missing ({error.strerror})")
            return
        if not lines:
            self.fail("empty")
            return
        for number, line in enumerate(lines, 1):
            if not self.parse(line.split("\t")):
                self.fail(f"unparsed line {number}: {line!r}")
        if lines[-1] != "end":
            self.fail("ends early, without its closing 'end' line")
        if not self.ends:
            self.fail("holds no endpoint slack")

    def fail(self, problem):
        self.problems.append(f"{self.path}: {problem}")

    def parse(self, fields):
        kind = fields[0]
        if kind == "slack":
            # slack CHECK ROLE AT_PORT NS ENDPOINT STARTPOINT
            if len(fields) != 7 or fields[1] not in CHECKS or fields[3] not in ("0", "1") or not NUMBER.match(fields[4]):
                return False
            key = (fields[5], fields[1])
            if key in self.ends:
                self.fail(f"{fields[5]} {CHECKS[fields[1]]} given twice")
            self.ends[key] = (fields[2], float(fields[4]) * 1000.0, fields[6])
            return True
        if kind == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout", "tristate", "bidirect"):
                return False
            self.ports[fields[1]] = fields[2]
            return True
        if kind == "port_slack":
            if len(fields) != 4 or fields[1] not in CHECKS or not (NUMBER.match(fields[3]) or fields[3] == "unconstrained"):
                return False
            key = (fields[2], fields[1])
            if key in self.port_slacks:
                self.fail(f"{fields[2]} {CHECKS[fields[1]]} given twice")
            self.port_slacks[key] = None if fields[3] == "unconstrained" else float(fields[3]) * 1000.0
            return True
        if kind == "end":
            return len(fields) == 1
        # the sign-off's other facts are not read here, but each must at least have the form of one
        return bool(KIND.match(kind)) and len(fields) > 1


class Comparison:
    def __init__(self, what, tolerance, problems):
        self.what = what
        self.tolerance = tolerance
        self.problems = problems
        self.differences = []
        self.unconstrained = 0

    def add(self, name, expected, found, expected_path, found_path):
        if expected is None or found is None:
            if expected is not found:
                self.problems.append(f"{name}: {shown(expected)} in {expected_path}, {shown(found)} in {found_path}")
            else:
                self.unconstrained += 1
            return
        difference = found - expected
        self.differences.append((difference, name))
        if abs(difference) > self.tolerance:
            self.problems.append(f"{name}: {expected:.3f} ps in {expected_path}, {found:.3f} ps in {found_path}")

    def summary(self, label):
        if not self.differences:
            self.problems.append(f"{self.what}: nothing to compare")
            return f"{label}{self.what}: nothing compared"
        median = statistics.median(value for value, name in self.differences)
        largest, where = max(self.differences, key=lambda item: abs(item[0]))
        unconstrained = f" ({self.unconstrained} unconstrained in both)" if self.unconstrained else ""
        return (f"{label}{self.what}: {len(self.differences)} compared{unconstrained}, median {median:+.3f} ps, "
                f"largest {largest:+.3f} ps ({where}), tolerance {self.tolerance:g} ps")


def shown(slack):
    return "unconstrained" if slack is None else f"{slack:.3f} ps"


def compare_ports(expected, found, problems):
    for port in sorted(expected.ports.keys() | found.ports.keys()):
        for record in (expected, found):
            if port not in record.ports:
                problems.append(f"port {port}: missing from {record.path}")
        if port in expected.ports and port in found.ports and expected.ports[port] != found.ports[port]:
            problems.append(f"port {port}: {expected.ports[port]} in {expected.path}, {found.ports[port]} in {found.path}")


# output ports, endpoints whose worst path starts at an input, and with every, all other endpoints
def compare_ends(expected, found, tolerance, problems, every):
    inputs = {port for port, direction in expected.ports.items() if direction == "input"}
    comparisons = {}
    for key in sorted(expected.ends.keys() | found.ends.keys()):
        endpoint, check = key
        entries = [record.ends[key] for record in (expected, found) if key in record.ends]
        if any(role.startswith("output") for role, slack, start in entries):
            group = f"output ports, {CHECKS[check]}"
        elif any(start in inputs for role, slack, start in entries):
            group = f"endpoints from input ports, {CHECKS[check]}"
        elif every:
            group = f"other endpoints, {CHECKS[check]}"
        else:
            continue
        comparison = comparisons.setdefault(group, Comparison(group, tolerance, problems))
        missing = [record.path for record in (expected, found) if key not in record.ends]
        if missing:
            problems.append(f"{endpoint} {CHECKS[check]}: missing from {missing[0]}")
            continue
        comparison.add(f"{endpoint} {CHECKS[check]}", expected.ends[key][1], found.ends[key][1], expected.path, found.path)
    return [comparisons[group] for group in sorted(comparisons)]


# worst slack from each input and to each output, over all of its paths
def compare_port_slacks(expected, found, tolerance, problems):
    comparisons = {}
    for port, direction in sorted(expected.ports.items()):
        for check, name in CHECKS.items():
            key = (port, check)
            missing = [record.path for record in (expected, found) if key not in record.port_slacks]
            if missing:
                problems.append(f"{port} {name}: missing from {missing[0]}")
                continue
            group = f"{direction} ports, worst path, {name}"
            comparison = comparisons.setdefault(group, Comparison(group, tolerance, problems))
            comparison.add(f"{port} {name}", expected.port_slacks[key], found.port_slacks[key], expected.path, found.path)
    return [comparisons[group] for group in sorted(comparisons)]


def main():
    parser = argparse.ArgumentParser(description="port slacks of the hand-off constraints against the sign-off's")
    parser.add_argument("signoff", help="the sign-off run's record of its timing (sta.tsv)")
    parser.add_argument("handoff", help="slacks of the hand-off constraints, as port_slacks.tcl writes them")
    parser.add_argument("--reading", help="slacks of the project's constraints in the same session setup as the hand-off's; "
                        "it must match the sign-off at every endpoint, and the hand-off must match it at every port")
    # with the sign-off's extraction and reference register, what remains is rounding (slacks to 0.001 ps, figures
    # to 0.0001 ps) and the timer's pick between two paths that end at one register within a few thousandths of
    # a ps, which follows the order in which it read the design (0.006 ps seen once in 290,000 endpoints)
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference in ps")
    parser.add_argument("--label", default="", help="mode and corner, for the summary")
    args = parser.parse_args()

    problems = []
    signoff = Record(args.signoff, problems)
    handoff = Record(args.handoff, problems)
    reading = Record(args.reading, problems) if args.reading else None
    label = f"{args.label}: " if args.label else ""
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"{label}not compared")
        return 1

    summaries = []
    compare_ports(signoff, handoff, problems)
    for comparison in compare_ends(signoff, handoff, args.tolerance, problems, every=False):
        summaries.append(comparison.summary(f"{label}hand-off against the sign-off, "))
    if reading:
        compare_ports(signoff, reading, problems)
        for comparison in compare_ends(signoff, reading, args.tolerance, problems, every=True):
            summaries.append(comparison.summary(f"{label}project's constraints against the sign-off, "))
        for comparison in compare_port_slacks(reading, handoff, args.tolerance, problems):
            summaries.append(comparison.summary(f"{label}hand-off against the project's constraints, "))

    shown_problems = 40
    for problem in problems[:shown_problems]:
        print(f"FAIL {problem}")
    if len(problems) > shown_problems:
        print(f"FAIL and {len(problems) - shown_problems} more")
    for summary in summaries:
        print(summary)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
