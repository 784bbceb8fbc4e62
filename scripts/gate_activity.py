#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEST = "+test=workload"
SEED = "+verilator+seed+1"
BIND = "scripts/gate_activity.sv"

RECORD = re.compile(
    r"GATE_ACTIVITY (\S+)\.u_activity (g_normal|g_strong) cycles=(\d+) passes=(\d+) "
    r"enable_toggles=(\d+) enable_high_ns=([\d.]+) test_enable_toggles=(\d+) test_enable_high_ns=([\d.]+) "
    r"end_ns=([\d.]+)$")
CELL = re.compile(r"^\s*(ICG\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="activity of the clock gates in the workload test")
    parser.add_argument("--work", required=True, help="build and run folder, outside the repository")
    parser.add_argument("--head-netlist", default="build/kvc_head/1_2_yosys.v")
    parser.add_argument("--top-netlist", default="build/temuco_kvc/1_2_yosys.v")
    parser.add_argument("--out", default="flow/gate_activity")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--grade", default="", help="speed grade whose designs set the period, such as _1g2")
    return parser.parse_args()


def design(name):
    with open(os.path.join(ROOT, "designs", name + ".json")) as file:
        return json.load(file)


def build(top, work, jobs):
    bench = top["bench"]
    files = top["files"] + bench["files"]
    models = sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.v"))) + sorted(glob.glob(os.path.join(ROOT, "tb/cells/*.v")))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "--Mdir", os.path.join(work, "obj"), "-o", "bench"] + files + models + [BIND]
    log = os.path.join(work, "build.log")
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-30:]))
        raise Failure("bench build failed, see %s" % log)
    return os.path.join(work, "obj", "bench")


def run(binary, top, work):
    if TEST not in top["bench"]["plusargs"]:
        raise Failure("the bench has no %s run" % TEST)
    plusargs = [SEED, TEST, "+period_ns=%s" % top["clocks"][0]["period_ns"]]
    log = os.path.join(work, "workload.log")
    with open(log, "w") as output:
        status = subprocess.run([binary] + plusargs, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
    with open(log) as output:
        lines = output.read().splitlines()

    # the simulator's own summary lines start with a dash
    verdicts = [line for line in lines if not line.startswith("- ")]
    if status != 0 or not verdicts or any("BENCH FAIL" in line for line in lines):
        raise Failure("workload failed, see %s" % log)
    records = [line for line in verdicts if line.startswith("GATE_ACTIVITY")]
    others = [line for line in verdicts if not line.startswith("GATE_ACTIVITY")]
    if not others or others[-1] != "BENCH PASS":
        raise Failure("workload did not pass, see %s" % log)
    return plusargs, records


def measurements(records, bench_top):
    gates = {}
    for line in records:
        match = RECORD.match(line)
        if not match:
            raise Failure("unparsed line: %s" % line)
        path, branch = match.group(1), match.group(2)
        if not path.startswith(bench_top + "."):
            raise Failure("gate outside the bench top: %s" % path)
        name = "%s.%s.u_icg" % (path[len(bench_top) + 1:], branch)
        if name in gates:
            raise Failure("gate measured twice: %s" % name)
        gates[name] = {
            "cycles": int(match.group(3)),
            "passes": int(match.group(4)),
            "enable_toggles": int(match.group(5)),
            "enable_high_ns": float(match.group(6)),
            "test_enable_toggles": int(match.group(7)),
            "test_enable_high_ns": float(match.group(8)),
            "end_ns": float(match.group(9)),
        }
    if not gates:
        raise Failure("no gate was measured")
    cycles = {gate["cycles"] for gate in gates.values()}
    if len(cycles) != 1 or 0 in cycles:
        raise Failure("the gates saw different cycle counts: %s" % sorted(cycles))
    return gates, cycles.pop()


def netlist_gates(path):
    cells = {}
    with open(path) as file:
        for line in file:
            match = CELL.match(line)
            if match:
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not cells:
        raise Failure("no clock gate in %s" % path)
    return cells


def partitions(path, module):
    pattern = re.compile(r"^\s*%s\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(" % re.escape(module))
    names = []
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                names.append(match.group(1).lstrip("\\"))
    if not names:
        raise Failure("no %s instance in %s" % (module, path))
    return names


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def rows(gates, scope, skipped, cells, label):
    selected = {}
    unmapped = []
    for name, gate in gates.items():
        if not name.startswith(scope + "."):
            continue
        relative = name[len(scope) + 1:]
        if relative.split(".")[0] in skipped:
            continue
        if relative not in cells:
            unmapped.append(relative)
        selected[relative] = gate
    missing = sorted(set(cells) - set(selected), key=natural)
    for name in unmapped:
        print("%s: measured gate %s is not in the netlist" % (label, name))
    for name in missing:
        print("%s: netlist gate %s (%s) has no measurement" % (label, name, cells[name]))
    if unmapped or missing:
        raise Failure("%s: %d gates not in the netlist, %d netlist gates without a row" % (label, len(unmapped), len(missing)))
    return selected


def write_table(path, selected, period, cycles, source):
    lines = ["# generated by scripts/gate_activity.py from %s" % source,
             "# pin densities in transitions per ns at %s ns, duties as fractions: "
             "instance, ENA density, ENA duty, SE density, SE duty, GCLK density, GCLK duty" % period,
             "clk\t%.6g\t0.5" % (2.0 / period)]
    for name in sorted(selected, key=natural):
        gate = selected[name]

        # densities count per cycle of the stated period, since the bench's 1 ps precision rounds its clock to 0.870 ns
        span_ns = cycles * period
        lines.append("\t".join([
            name,
            "%.6g" % (gate["enable_toggles"] / span_ns),
            "%.6g" % (gate["enable_high_ns"] / gate["end_ns"]),
            "%.6g" % (gate["test_enable_toggles"] / span_ns),
            "%.6g" % (gate["test_enable_high_ns"] / gate["end_ns"]),
            "%.6g" % (2.0 * gate["passes"] / span_ns),
            "%.6g" % (gate["passes"] / (2.0 * cycles)),
        ]))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    options = arguments()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    top = design("temuco_kvc" + options.grade)
    head = design("kvc_head" + options.grade)
    period = top["clocks"][0]["period_ns"]
    instance = head["bench"]["instance"]
    parent = instance.rsplit(".", 1)[0]
    start = time.time()

    binary = build(top, work, options.jobs)
    built = time.time()
    plusargs, records = run(binary, top, work)
    finished = time.time()
    print("build %.1f s, workload %.1f s" % (built - start, finished - built))

    gates, cycles = measurements(records, top["bench"]["top"])
    head_cells = netlist_gates(os.path.join(ROOT, options.head_netlist))
    top_cells = netlist_gates(os.path.join(ROOT, options.top_netlist))
    heads = partitions(os.path.join(ROOT, options.top_netlist), head["top"])
    outside = [name for name in gates if not name.startswith(parent + ".")]
    if outside:
        raise Failure("gates outside %s: %s" % (parent, ", ".join(sorted(outside, key=natural))))
    head_rows = rows(gates, instance, set(), head_cells, head["top"])
    top_rows = rows(gates, parent, set(heads), top_cells, top["top"])

    run_text = "the testbench %s, %s, %d cycles" % (top["bench"]["top"], " ".join(plusargs), cycles)
    write_table(os.path.join(ROOT, options.out, head["top"] + ".tsv"), head_rows, period, cycles,
                "%s in %s" % (run_text, instance))
    write_table(os.path.join(ROOT, options.out, top["top"] + ".tsv"), top_rows, period, cycles,
                "%s in %s outside %s" % (run_text, parent, ", ".join(heads)))
    print("%s: %d gates, %s: %d gates, %d cycles" % (head["top"], len(head_rows), top["top"], len(top_rows), cycles))


if __name__ == "__main__":
    try:
        main()
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print("gate activity failed: %s" % error)
        sys.exit(1)
