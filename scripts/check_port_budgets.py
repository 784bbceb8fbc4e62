#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INTERFACES = ("wt_", "cfg_", "sts_", "rq_", "rw_", "ww_", "scan_", "rst_n")


def read_budgets(path, failures):
    reference = None
    budgets = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"{path}: missing ({error.strerror})")
        return None, budgets
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            reference = float(words[2])
        elif len(words) == 3 and words[1] in ("input", "output"):
            budgets[words[0]] = (words[1], float(words[2]))
        else:
            failures.append(f"{path}: unparsed line: {line!r}")
    if reference is None:
        failures.append(f"{path}: no reference flop latency")
    if not budgets:
        failures.append(f"{path}: no port budgets")
    return reference, budgets


def read_times(path, failures):
    period = None
    clocks = {}
    pins = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"{path}: missing ({error.strerror})")
        return period, clocks, pins
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "period":
            period = float(words[1])
        elif len(words) == 3 and words[0] == "clock":
            clocks[words[1]] = float(words[2])
        elif len(words) == 5 and words[0] == "pin" and words[4] in ("unconstrained", "constant"):
            pins.append((words[1], words[2], words[3], words[4]))
        elif len(words) == 5 and words[0] == "pin" and re.fullmatch(r"-?[\d.]+", words[4]):
            pins.append((words[1], words[2], words[3], float(words[4])))
        else:
            failures.append(f"{path}: unparsed line: {line!r}")
    if period is None:
        failures.append(f"{path}: no clock period")
    if not clocks or not pins:
        failures.append(f"{path}: no partition pins")
    return period, clocks, pins


def interface_of(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="each port's budget and the reference latency, partition alone")
    parser.add_argument("--times", required=True, help="arrival and required time at each placed partition pin")
    args = parser.parse_args()

    failures = []
    reference, budgets = read_budgets(args.budgets, failures)
    period, clocks, pins = read_times(args.times, failures)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # the top's share: from the clock at the partition's reference flop to an input's arrival, and from
    # an output's latest time to the next such clock edge
    over = {}
    worst = {}
    constant = 0
    for head, port, direction, time in pins:
        if port not in budgets:
            failures.append(f"{head}/{port}: no budget in the partition's constraints")
            continue
        if time == "constant":
            constant += 1
            continue
        if time == "unconstrained":
            failures.append(f"{head}/{port}: not timed at the top")
            continue
        clock = clocks[head] + reference
        share = time - clock if direction == "input" else clock + period - time
        key = (head, interface_of(port), direction)
        limit = budgets[port][1]
        if key not in worst or share - limit > worst[key][0] - worst[key][1]:
            worst[key] = (share, limit, port)
        if share > limit:
            over[key] = over.get(key, 0) + 1

    print(f"{'placement':10} {'interface':9} {'direction':9} {'top share':>10} {'budget':>7}  {'pins over':>9}  worst pin")
    for key in sorted(worst):
        share, limit, port = worst[key]
        print(f"{key[0]:10} {key[1]:9} {key[2]:9} {share:10.1f} {limit:7.0f}  {over.get(key, 0):9}  {port}")
    total = sum(over.values())
    if total:
        share, limit, port, head = max((value[0] - value[1], value[1], value[2], key[0]) for key, value in worst.items())
        failures.append(f"the top's share is over the partition's budget on {total} pins, "
                        f"worst {head}/{port} by {share:.1f} ps over {limit:.0f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(pins) - total - constant} pins within budget, {constant} held constant by the mode, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
