#!/usr/bin/env python3
"""Footprint of a routed layout: die, rows, pins and macros of a DEF, without standard cells or wires.

The [frozen] check of a release compares the new layout's ports, pins, pin order and outline with
the footprint of the release before it; the footprint is cut from that release's routed DEF, whose
SHA-256 it records in its first comment, so that no routed database needs to be kept with the
project.  The macros (the memories, and at the top the partitions) stay in it, fixed where the
floorplan puts them: the frozen check reads no start without a cell.  With --check, the committed
footprint is compared with one cut again from a DEF.

    footprint_def.py --def ROUTED.def --name RUN --expect SUMS --level LEVEL --out FOOTPRINT.def
    footprint_def.py --def ROUTED.def --name RUN --expect SUMS --level LEVEL --check FOOTPRINT.def
"""
import argparse
import hashlib
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def cut(text):
    """The header statements, the ROW lines and the PINS section of a DEF, in their order."""
    out = []
    lines = text.splitlines()
    in_pins = False
    in_components = False
    statement = []
    macros = []
    macro_count = 0
    seen = {"DIEAREA": 0, "ROW": 0, "PINS": 0, "END DESIGN": 0}
    pins_declared = None
    pins_found = 0
    for line in lines:
        stripped = line.strip()
        if in_pins:
            out.append(line)
            if stripped.startswith("- "):
                pins_found += 1
            if stripped == "END PINS":
                in_pins = False
            continue
        if in_components:
            if stripped == "END COMPONENTS":
                in_components = False
                out.append(f"COMPONENTS {macro_count} ;")
                out.extend(macros)
                out.append("END COMPONENTS")
                continue
            statement.append(line)
            if stripped.endswith(";"):
                fields = " ".join(statement).split()
                if len(fields) < 3 or fields[0] != "-":
                    raise ValueError(f"unparsed component: {' '.join(statement)[:80]}")
                if "_ASAP7_75t_" not in fields[2]:
                    if "FIXED" not in fields:
                        raise ValueError(f"macro {fields[1]} is not fixed")
                    macros.extend(statement)
                    macro_count += 1
                statement = []
            continue
        word = stripped.split(" ", 1)[0] if stripped else ""
        if word in HEADER_KEYS:
            out.append(line)
            if word == "DIEAREA":
                seen["DIEAREA"] += 1
        elif word == "ROW":
            out.append(line)
            seen["ROW"] += 1
        elif word == "COMPONENTS":
            in_components = True
            seen["COMPONENTS"] = 1
        elif word == "PINS":
            match = re.match(r"PINS (\d+) ;", stripped)
            if not match:
                raise ValueError(f"unparsed PINS line: {stripped}")
            pins_declared = int(match[1])
            out.append(line)
            in_pins = True
            seen["PINS"] += 1
        elif stripped == "END DESIGN":
            out.append(line)
            seen["END DESIGN"] += 1
    seen.setdefault("COMPONENTS", 0)
    problems = [f"no {key}" for key, count in seen.items() if count == 0]
    if seen["COMPONENTS"] and not macros:
        problems.append("no macro among the components")
    if in_pins:
        problems.append("PINS section not closed")
    if pins_declared is not None and pins_declared != pins_found:
        problems.append(f"PINS declares {pins_declared} pins, {pins_found} found")
    if problems:
        raise ValueError("; ".join(problems))
    return out, seen["ROW"], pins_found, macro_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the earlier release")
    parser.add_argument("--name", required=True, help="the run that built it, for the record")
    parser.add_argument("--expect", required=True, help="checksums of that run's routed DEFs, one a level")
    parser.add_argument("--level", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="footprint DEF to write")
    group.add_argument("--check", help="committed footprint DEF to compare with")
    args = parser.parse_args()

    data = open(args.def_file, "rb").read()
    digest = hashlib.sha256(data).hexdigest()
    expected = {}
    for line in open(args.expect):
        fields = line.split()
        if len(fields) != 2:
            print(f"FAIL unparsed line in {args.expect}: {line.strip()}")
            return 1
        expected[fields[1]] = fields[0]
    if expected.get(args.level) != digest:
        print(f"FAIL {args.def_file} is not the routed DEF of {args.level} in run {args.name} "
              f"(sha256 {digest}, expected {expected.get(args.level, 'none')})")
        return 1
    try:
        lines, rows, pins, macro_count = cut(data.decode())
    except ValueError as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1
    text = (f"# generated by scripts/footprint_def.py: die, rows, pins and macros of the routed DEF of run {args.name},\n"
            f"# sha256 {digest}; {rows} rows, {pins} pins, {macro_count} macros, no standard cells or wires\n" + "\n".join(lines) + "\n")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"{args.out}: {rows} rows, {pins} pins, {macro_count} macros from {args.def_file} (sha256 {digest})")
        return 0
    committed = open(args.check).read()
    if committed != text:
        recorded = re.search(r"sha256 ([0-9a-f]{64})", committed)
        print(f"FAIL {args.check} is not the footprint of {args.def_file} (sha256 {digest}, "
              f"recorded {recorded[1] if recorded else 'none'})")
        return 1
    print(f"{args.check} is the footprint of {args.def_file} (sha256 {digest})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
