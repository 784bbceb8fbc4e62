#!/usr/bin/env python3
"""Sort failing endpoints (tables of scripts/grade_paths.tcl) into the speed grade's path classes.

Each table holds one level, or both levels flat, in one mode, corner and check. A class is named by
where its paths start and end: the partition's registers by unit, the same-row accumulate loop, the
partition's port paths (scan inputs to SI in func among them), the top's input paths, SRAM paths and
clock-gate enables. For each class: the number of endpoints and the worst slack. A table whose lines
do not parse, or that has no closing count, fails the run."""
import argparse
import re
import sys

SRAM = re.compile(r"(u_macro|u_ram[01]?\.u_ram|u_page_map\.u_ram)/")
HEAD = re.compile(r"^u_head\d/")


def unit(name):
    """The unit of a register pin: the first level of hierarchy, the score unit's parts by their own."""
    base = name.split("/")[0]
    parts = base.split(".")
    if len(parts) == 1:
        return "boundary registers"
    if parts[0] == "u_score" and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    if parts[0] == "u_page_write_merger" and len(parts) > 2:
        return parts[0]
    return parts[0]


def classify(start, end, level):
    """Class of one endpoint's worst path."""
    inside = level
    if level == "flat":
        start_head, end_head = bool(HEAD.match(start)), bool(HEAD.match(end))
        if start_head != end_head:
            return "across the levels: " + ("partition to top" if start_head else "top to partition")
        inside = "kvc_head" if start_head else "temuco_kvc"
        start, end = HEAD.sub("", start), HEAD.sub("", end)
    prefix = "partition" if inside == "kvc_head" else "top"
    start_port = "/" not in start
    end_port = "/" not in end
    if inside == "kvc_head" and start_port and start.startswith("scan_in") and end.endswith("/SI"):
        return "partition: scan inputs to SI in func"
    if end.endswith("/ENA") or end.endswith("/SE"):
        return prefix + ": clock-gate enables"
    if SRAM.search(start) or SRAM.search(end):
        return prefix + ": SRAM paths"
    if "u_accumulator" in start and "u_accumulator" in end:
        return "partition: same-row accumulate loop"
    if start_port:
        return prefix + ": input ports (" + re.sub(r"\[.*", "", start).split("_")[0] + "_)"
    if end_port:
        return prefix + ": output ports (" + re.sub(r"\[.*", "", end).split("_")[0] + "_)"
    if inside == "temuco_kvc" and (HEAD.match(start) or HEAD.match(end) or start.startswith("u_head")
                                   or end.startswith("u_head")):
        return "top: partition pins"
    return prefix + ": registers, " + unit(end)


def read(path):
    """Rows (slack, start, end) and the level of one table."""
    rows, level, count = [], None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.match(r"# level (\S+), (setup|hold), period", line)
            if match:
                level = match.group(1)
                continue
            match = re.match(r"# endpoints (\d+)$", line)
            if match:
                count = int(match.group(1))
                continue
            if line.startswith("#"):
                continue
            words = line.split("\t")
            if len(words) != 3 or not re.fullmatch(r"-?\d+(\.\d+)?", words[0]):
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            rows.append((float(words[0]), words[1], words[2]))
    if level is None or count is None or count != len(rows):
        sys.exit(f"{path}: no level line, or the count does not match the rows")
    return level, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    for path in args.tables:
        level, rows = read(path)
        classes = {}
        for slack, start, end in rows:
            name = classify(start, end, level)
            entry = classes.setdefault(name, [0, 0.0, None])
            entry[0] += 1
            if entry[2] is None or slack < entry[1]:
                entry[1], entry[2] = slack, (start, end)
        print(f"{path}: {len(rows)} endpoints")
        for name, (count, worst, path_) in sorted(classes.items(), key=lambda item: item[1][1]):
            print(f"  {worst:7.1f} ps {count:5d}  {name}  ({path_[0]} -> {path_[1]})")


if __name__ == "__main__":
    main()
