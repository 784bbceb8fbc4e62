#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 595.0

# skew is the spread of the late clock arrivals over every flop of both levels, at the slow corner
SKEW_LIMIT_PS = 100.0

# the plan's trunk gives the lower and the upper partitions one arrival: their earliest flops, at the slow
# corner, may differ by this much
PARTITION_SPREAD_LIMIT_PS = 5.0

LINES = {
    "mode": re.compile(r"mode (\w+)$"),
    "corner": re.compile(r"corner (\w+)$"),
    "clocks": re.compile(r"clocks (ideal|propagated)$"),
    "value": re.compile(r"(setup_wns_ps|setup_tns_ps|hold_wns_ps|hold_tns_ps|clock_pins|tied_clock_pins|unclocked_pins|unreached_pins)"
                        r" (-?[\d.]+|none)$"),
    "unclocked": re.compile(r"unclocked (\S+)$"),
    "arrival": re.compile(r"arrival (\w+) (\d+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)$"),
    "slew": re.compile(r"clock_slew (\d+) (-?[\d.]+) (\S*)$"),
    "sink_slew": re.compile(r"sink_slew (-?[\d.]+) (\S*)$"),
}


def read_report(path, failures):
    report = {"path": path, "arrival": {}, "unclocked": []}
    text = Path(path).read_text() if Path(path).exists() else None
    if text is None:
        failures.append(f"{path}: missing")
        return None
    for line in text.splitlines():
        for kind, pattern in LINES.items():
            found = pattern.match(line)
            if found:
                break
        else:
            failures.append(f"{path}: unparsed line '{line}'")
            continue
        if kind in ("mode", "corner", "clocks"):
            report[kind] = found.group(1)
        elif kind == "value":
            report[found.group(1)] = None if found.group(2) == "none" else float(found.group(2))
        elif kind == "unclocked":
            report["unclocked"].append(found.group(1))
        elif kind == "arrival":
            report["arrival"][found.group(1)] = (int(found.group(2)), float(found.group(3)), float(found.group(4)),
                                                 found.group(5), found.group(6))
        elif kind == "sink_slew":
            report["sink_slew"] = (float(found.group(1)), found.group(2))
        else:
            report["slew"] = (int(found.group(1)), float(found.group(2)), found.group(3))
    for key in ("mode", "corner"):
        if key not in report:
            failures.append(f"{path}: no {key} line")
            return None
    return report


def check_timing(report, failures):
    name = f"{report['mode']} {report['corner']}"
    for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "clock_pins", "unclocked_pins"):
        if key not in report:
            failures.append(f"{report['path']}: no {key}")
            return
    shown = {key: "none" if value is None else f"{value:.1f}" for key, value in report.items() if key.endswith("_ps")}
    print(f"{report['mode']:6} {report['corner']:6} {shown['setup_wns_ps']:>10} {shown['setup_tns_ps']:>12} "
          f"{shown['hold_wns_ps']:>10} {shown['hold_tns_ps']:>12} {int(report['clock_pins']):8} "
          f"{int(report['unclocked_pins']):10}")
    for check in ("setup", "hold"):
        if report[f"{check}_wns_ps"] is None:
            failures.append(f"{name}: no {check} check on any path")
        elif report[f"{check}_wns_ps"] < 0:
            failures.append(f"{name}: {check} WNS {report[f'{check}_wns_ps']:.1f} ps, TNS {report[f'{check}_tns_ps']:.1f} ps")
    if report["clock_pins"] == 0:
        failures.append(f"{name}: no register clock pins found")
    if report.get("tied_clock_pins"):
        print(f"  {name}: {int(report['tied_clock_pins'])} spare register clock pins tied, left out")
    if report["unclocked_pins"] > 0:
        failures.append(f"{name}: {int(report['unclocked_pins'])} register clock pins without a clock, "
                        f"e.g. {report['unclocked'][:3]}")


def check_clocks(report, failures, slew_limit):
    name = f"{report['mode']} {report['corner']}"
    groups = report["arrival"]
    if "unreached_pins" not in report or "slew" not in report or "sink_slew" not in report or "flop" not in groups:
        failures.append(f"{report['path']}: no clock arrivals or slews")
        return
    sinks = [groups[kind] for kind in ("flop", "memory") if kind in groups]
    latest = max(sinks, key=lambda group: group[2])
    flops = groups["flop"]
    skew = flops[2] - flops[1]
    pins, slew, slew_pin = report["slew"]
    print(f"{report['mode']:6} {report['corner']:6} {latest[2]:10.1f} {flops[1]:10.1f} {flops[2]:10.1f} {skew:8.1f} "
          f"{report['sink_slew'][0]:10.1f} {slew:8.1f} {pins:8}  {slew_pin}")
    if report.get("clocks") != "propagated":
        failures.append(f"{name}: clocks are ideal, so there is no tree to judge")
    if report.get("tied_clock_pins"):
        print(f"  {name}: {int(report['tied_clock_pins'])} spare register clock pins tied, left out")
    if report["unreached_pins"] > 0:
        failures.append(f"{name}: {int(report['unreached_pins'])} register clock pins with no clock arrival")
    if report["corner"] == "slow":
        if latest[2] > INSERTION_LIMIT_PS:
            failures.append(f"{name}: insertion delay {latest[2]:.1f} ps at {latest[4]}, limit {INSERTION_LIMIT_PS:.0f}")
        if skew > SKEW_LIMIT_PS:
            failures.append(f"{name}: skew {skew:.1f} ps across the flops ({flops[3]} to {flops[4]}), "
                            f"limit {SKEW_LIMIT_PS:.0f}")
        # the copies of a partition share one layout, so their earliest flops differ only by the trunk
        copies = {kind: group for kind, group in groups.items() if re.fullmatch(r"u_head\d+_flop", kind)}
        if copies:
            earliest = {kind: group[1] for kind, group in copies.items()}
            spread = max(earliest.values()) - min(earliest.values())
            print(f"  {report['mode']} {report['corner']} partitions' earliest flops within {spread:.1f} ps")
            if spread > PARTITION_SPREAD_LIMIT_PS:
                first = min(earliest, key=earliest.get)
                last = max(earliest, key=earliest.get)
                failures.append(f"{name}: partitions' clocks {spread:.1f} ps apart ({first} to {last}), "
                                f"limit {PARTITION_SPREAD_LIMIT_PS:.0f}")
    if slew_limit is not None and slew > slew_limit:
        failures.append(f"{name}: clock slew {slew:.1f} ps at {slew_pin}, limit {slew_limit:.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs="*", default=[], help="reports of flat_timing.tcl")
    parser.add_argument("--clocks", nargs="*", default=[], help="reports of clock_targets.tcl")
    parser.add_argument("--clock-slew-limit", type=float, help="limit on clock-tree slew in ps, where the SDC sets one")
    args = parser.parse_args()

    failures = []
    if not args.timing and not args.clocks:
        failures.append("no reports given")
    passed = 0
    if args.timing:
        print("mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  clocked  unclocked")
        for path in args.timing:
            before = len(failures)
            report = read_report(path, failures)
            if report:
                check_timing(report, failures)
            passed += len(failures) == before
    if args.clocks:
        print("mode   corner  insertion   flop min   flop max     skew  sink slew tree slew  tree pins  worst tree slew at")
        for path in args.clocks:
            before = len(failures)
            report = read_report(path, failures)
            if report:
                check_clocks(report, failures, args.clock_slew_limit)
            passed += len(failures) == before
        for path in args.clocks:
            report = read_report(path, [])
            if report:
                for group, (count, low, high, _, _) in sorted(report["arrival"].items()):
                    print(f"  {report['mode']} {report['corner']} {group:18} {count:6} pins, {low:7.1f} to {high:7.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passed} passed, {len(args.timing) + len(args.clocks) - passed} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
