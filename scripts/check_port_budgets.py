#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INTERFACES = ("wt_", "cfg_", "sts_", "rq_", "rw_", "ww_", "scan_", "rst_n")
NUMBER = r"-?\d+(\.\d*)?"


def read_lines(path, failures):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"{path}: missing ({error.strerror})")
        return None


def read_budgets(path, failures):
    header = {}
    references = {}
    budgets = {}
    lines = read_lines(path, failures)
    if lines is None:
        return header, None, budgets
    for line in lines:
        words = line.split()
        numbers = len(words) == 4 and all(re.fullmatch(NUMBER, word) for word in words[2:])
        if len(words) == 2 and words[0] in ("mode", "corner"):
            header[words[0]] = words[1]
        elif numbers and words[0] == "reference":
            references[words[1]] = (float(words[2]), float(words[3]))
        elif numbers and words[1] in ("input", "output"):
            budgets[words[0]] = (words[1], float(words[2]), float(words[3]))
        else:
            failures.append(f"{path}: unparsed line: {line!r}")
    for name in ("mode", "corner"):
        if name not in header:
            failures.append(f"{path}: no {name}")
    if len(references) != 1:
        failures.append(f"{path}: {len(references)} reference flops instead of 1")
    if not budgets:
        failures.append(f"{path}: no port budgets")
    reference = next(iter(references.values())) if len(references) == 1 else None
    return header, reference, budgets


def read_times(path, failures):
    header = {}
    period = None
    clocks = {}
    pins = []
    lines = read_lines(path, failures)
    if lines is None:
        return header, period, clocks, pins
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "corner"):
            header[words[0]] = words[1]
        elif len(words) == 2 and words[0] == "period" and re.fullmatch(NUMBER, words[1]):
            period = float(words[1])
        elif len(words) == 4 and words[0] == "clock" and all(re.fullmatch(NUMBER, word) for word in words[2:]):
            clocks[words[1]] = (float(words[2]), float(words[3]))
        elif len(words) == 5 and words[0] == "pin" and words[3] in ("input", "output") and words[4] == "constant":
            pins.append((words[1], words[2], words[3], "constant", "constant"))
        elif (len(words) == 6 and words[0] == "pin" and words[3] in ("input", "output")
              and all(word == "unconstrained" or re.fullmatch(NUMBER, word) for word in words[4:])):
            times = [word if word == "unconstrained" else float(word) for word in words[4:]]
            pins.append((words[1], words[2], words[3], *times))
        else:
            failures.append(f"{path}: unparsed line: {line!r}")
    for name in ("mode", "corner"):
        if name not in header:
            failures.append(f"{path}: no {name}")
    if period is None:
        failures.append(f"{path}: no clock period")
    if not clocks or not pins:
        failures.append(f"{path}: no partition pins")
    for head in sorted({pin[0] for pin in pins} - set(clocks)):
        failures.append(f"{path}: no clock at {head}/clk")
    return header, period, clocks, pins


def interface_of(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")


# the top's share of each side and its margin, positive where the pin is within the budget; the max
# side counts from the late clock at the reference flop, the min side takes the clock at the partition's
# clk pin early as hold does, and the reference flop's latency as the partition's own min delays take it
def share(side, direction, time, clock, reference, period):
    early, late = clock
    reference_early, reference_late = reference
    if side == "max" and direction == "input":
        return time - (late + reference_late)
    if side == "max":
        return late + reference_late + period - time
    if direction == "input":
        return time - (early + reference_early)
    return time - (early + reference_late)


# an output's minimum delay is the outside's hold requirement with its sign turned, so a partition that
# holds its outputs 30 ps past the reference clock sets -30
def margin(side, direction, value, limit):
    if side == "min" and direction == "input":
        return value - limit
    if side == "min":
        return -limit - value
    return limit - value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True,
                        help="each port's max and min budget and the reference flop's latency, partition alone")
    parser.add_argument("--times", required=True, help="both sides' times at each placed partition pin")
    args = parser.parse_args()

    failures = []
    budget_header, reference, budgets = read_budgets(args.budgets, failures)
    header, period, clocks, pins = read_times(args.times, failures)
    if not failures and budget_header != header:
        failures.append(f"{args.times}: mode {header['mode']}, corner {header['corner']}, against "
                        f"mode {budget_header['mode']}, corner {budget_header['corner']} in {args.budgets}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print(f"mode {header['mode']}, corner {header['corner']}")

    seen = set()
    worst = {}
    over = {}
    violations = []
    checked = {"max": set(), "min": set()}
    constant = 0
    for head, port, direction, *times in pins:
        seen.add((head, port))
        if port not in budgets or budgets[port][0] != direction:
            failures.append(f"{head}/{port}: no {direction} budget in the partition's constraints")
            continue
        if times[0] == "constant":
            constant += 1
            continue
        for side, time, limit in zip(("max", "min"), times, budgets[port][1:]):
            if time == "unconstrained":
                failures.append(f"{head}/{port}: {side} side not timed at the top")
                continue
            value = share(side, direction, time, clocks[head], reference, period)
            left = margin(side, direction, value, limit)
            checked[side].add(f"{head}/{port}")
            key = (side, head, interface_of(port), direction)
            if key not in worst or left < worst[key][0]:
                worst[key] = (left, value, limit, port)
            if left < 0:
                over[key] = over.get(key, 0) + 1
                violations.append((side, left, value, limit, f"{head}/{port}", direction))
    for head in sorted(clocks):
        for port in sorted(set(budgets) - {port for placement, port in seen if placement == head}):
            failures.append(f"{head}/{port}: in the partition's budgets but not in the top's report")

    print(f"{'side':4} {'placement':10} {'interface':9} {'direction':9} {'top share':>10} {'budget':>7} "
          f"{'margin':>7}  {'pins out':>8}  closest pin")
    for key in sorted(worst):
        left, value, limit, port = worst[key]
        print(f"{key[0]:4} {key[1]:10} {key[2]:9} {key[3]:9} {value:10.1f} {limit:7.0f} {left:7.1f}  "
              f"{over.get(key, 0):8}  {port}")
    for side in ("max", "min"):
        sides = [(value[0], f"{key[1]}/{value[3]}") for key, value in worst.items() if key[0] == side]
        if sides:
            left, pin = min(sides)
            count = sum(1 for violation in violations if violation[0] == side)
            print(f"{side} side: {len(checked[side])} pins checked, {len(checked[side]) - count} within, "
                  f"closest {pin} at {left:.1f} ps")
    for side, left, value, limit, pin, direction in sorted(violations):
        if side == "max":
            print(f"over max: {pin} {direction}, top's share {value:.1f} ps, budget {limit:.0f} ps")
        elif direction == "input":
            print(f"under min: {pin} input, arrives {value:.1f} ps after the reference clock, minimum {limit:.0f} ps")
        else:
            print(f"over min: {pin} output, held {value:.1f} ps after the reference clock, minimum {limit:.0f} ps")

    for side in ("max", "min"):
        found = [violation for violation in violations if violation[0] == side]
        if not found:
            continue
        side, left, value, limit, pin, direction = min(found, key=lambda violation: violation[1])
        if side == "max":
            failures.append(f"the top's share is over the partition's budget on {len(found)} pins, "
                            f"worst {pin} by {-left:.1f} ps over {limit:.0f} ps")
        else:
            failures.append(f"the top's side breaks the partition's minimum delay on {len(found)} pins, "
                            f"worst {pin} {direction} by {-left:.1f} ps against {limit:.0f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    outside = {violation[4] for violation in violations}
    within = len((checked["max"] & checked["min"]) - outside)
    print(f"{within} pins within both budgets, {constant} held constant by the mode, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
