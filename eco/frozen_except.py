"""Write a level's [frozen] table for an ECO from the change's own records, or stop on a change they miss."""

import argparse
import json
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*-\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DIEAREA = re.compile(r"^DIEAREA\s+.*?;", re.M)

FREE = ("FILLER", "DECAP")
SINKS = ("DFF", "SDF", "DHL", "DLL", "ICG")
NEIGHBOUR_SITES = 4


class Cell:
    def __init__(self, name, master, rest):
        self.name = name
        self.master = master
        placement = PLACEMENT.search(rest)
        if placement:
            self.status, x, y, self.orient = placement.groups()
            self.x, self.y = int(x), int(y)
        else:
            self.status = self.orient = None
            self.x = self.y = None
        self.attributes = PLACEMENT.sub("", rest).split()

    def place(self):
        return self.status, self.x, self.y, self.orient


class Layout:
    def __init__(self, path, problems):
        self.cells = {}
        self.free = []
        self.pins = {}
        self.rows = {}
        self.units = None
        self.outline = None
        try:
            text = Path(path).read_text()
        except OSError as error:
            problems.append(f"{path}: missing ({error.strerror})")
            return
        components = section(text, "COMPONENTS")
        pins = section(text, "PINS")
        units = UNITS.search(text)
        if components is None or pins is None or units is None:
            problems.append(f"{path}: no COMPONENTS, PINS or UNITS, not a placed DEF")
            return
        self.units = int(units.group(1))
        outline = DIEAREA.search(text)
        self.outline = " ".join(outline.group(0).split()) if outline else None
        for x, y, count, step in ROW.findall(text[:text.index("\nCOMPONENTS")]):
            self.rows.setdefault(int(y), []).append((int(x), int(x) + int(count) * int(step), int(step)))

        for name, rest in ENTRY.findall(components):
            master, rest = (rest.split(None, 1) + [""])[:2]
            cell = Cell(name.replace("\\", ""), master, rest)
            if master.startswith(FREE):
                self.free.append(cell)
            elif cell.name in self.cells:
                problems.append(f"{path}: {cell.name} placed twice")
            else:
                self.cells[cell.name] = cell
        for name, rest in ENTRY.findall(pins):
            self.pins[name.replace("\\", "")] = " ".join(rest.split())

    def width_bounds(self):
        # each cell spans at most to the next component of its row; fillers close every gap in a
        # routed row, so the least such span of a master is its width
        by_row = {}
        for cell in list(self.cells.values()) + self.free:
            row = self.row(cell)
            if row:
                by_row.setdefault((cell.y, row), []).append(cell)
        widths = {}
        for (_, (_, right, _)), cells in by_row.items():
            cells.sort(key=lambda cell: cell.x)
            ends = [cell.x for cell in cells[1:]] + [right]
            for cell, end in zip(cells, ends):
                widths[cell.master] = min(widths.get(cell.master, end - cell.x), end - cell.x)
        return widths

    def row(self, cell):
        return next((row for row in self.rows.get(cell.y, []) if row[0] <= cell.x < row[1]), None)


def section(text, keyword):
    start = re.search(rf"^{keyword}\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = text.find(f"\nEND {keyword}", start.end())
    return text[start.end():end] if end >= 0 else None


def read_record(path, kinds, problems):
    entries = {kind: {} for kind in kinds}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"{path}: missing ({error.strerror})")
        return entries
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] not in kinds or len(fields) != kinds[fields[0]]:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        name = fields[1].replace("\\", "")
        if any(name in names for names in entries.values()):
            problems.append(f"{path}:{number}: {name} recorded twice")
            continue
        entries[fields[0]][name] = fields[2]
    return entries


def check_records(start, final, patch, repair, problems):
    for name, master in patch["removed"].items():
        if name not in start.cells:
            problems.append(f"{name}: removed by the patch, but not in the start layout")
        elif start.cells[name].master != master:
            problems.append(f"{name}: removed by the patch as {master}, but the start layout has "
                            f"{start.cells[name].master}")
        if name in final.cells:
            problems.append(f"{name}: removed by the patch, but still in the final layout")

    for source, added in (("patch", patch["added"]), ("repair", repair["added"])):
        for name, master in added.items():
            if name in start.cells:
                problems.append(f"{name}: added by the {source}, but already in the start layout")
            elif name not in final.cells:
                problems.append(f"{name}: added by the {source}, but not in the final layout")
            elif name not in repair["resized"] and final.cells[name].master != master:
                problems.append(f"{name}: added by the {source} as {master}, but the final layout has "
                                f"{final.cells[name].master}")
    for name in patch["added"].keys() & repair["added"].keys():
        problems.append(f"{name}: added by both the patch and the repair")

    for name, master in repair["resized"].items():
        before = start.cells[name].master if name in start.cells else patch["added"].get(name)
        if before is None:
            problems.append(f"{name}: resized by the repair, but neither in the start layout nor added by the patch")
        elif before == master:
            problems.append(f"{name}: resized by the repair to {master}, which it already was")
        if name not in final.cells:
            problems.append(f"{name}: resized by the repair, but not in the final layout")
        elif final.cells[name].master != master:
            problems.append(f"{name}: resized by the repair to {master}, but the final layout has "
                            f"{final.cells[name].master}")


def check_frame(start, final, problems):
    if start.outline != final.outline:
        problems.append(f"die area changed: {start.outline} to {final.outline}")
    if start.rows != final.rows:
        problems.append("rows changed")
    for name in sorted(start.pins.keys() | final.pins.keys()):
        if start.pins.get(name) != final.pins.get(name):
            problems.append(f"pin {name}: changed between the start and final layouts")


def legalization(candidates, pushers, start, final, problems):
    # legalization shifts a cell only to clear a cell that grew or arrived in its row: accept a moved
    # cell whose start footprint lies under a recorded cell (or under a cell already accepted) in the
    # final layout, that stays in its row with its orientation, and that moved at most four sites
    widths = start.width_bounds()
    for master, width in final.width_bounds().items():
        widths[master] = min(width, widths.get(master, width))

    def footprint(cell):
        return cell.y, cell.x, cell.x + widths.get(cell.master, 0)

    under = [(footprint(final.cells[name]), name) for name in pushers]
    accepted = {}
    reasons = {}
    growing = True
    while growing:
        growing = False
        for name in sorted(candidates):
            if name in accepted:
                continue
            before, after = start.cells[name], final.cells[name]
            row = start.row(before)
            site = row[2] if row else 0
            if before.status != "PLACED" or after.status != "PLACED":
                reasons[name] = f"{before.status} in the start layout, {after.status} in the final"
            elif before.orient != after.orient:
                reasons[name] = f"turned from {before.orient} to {after.orient}"
            elif not site or before.y != after.y or start.row(after) != row:
                reasons[name] = "left its row"
            elif abs(after.x - before.x) > NEIGHBOUR_SITES * site:
                reasons[name] = f"more than {NEIGHBOUR_SITES} sites"
            elif before.master not in widths:
                reasons[name] = f"no width for {before.master} in the rows"
            else:
                y, left, right = footprint(before)
                pusher = next((other for (row, x0, x1), other in under
                               if row == y and x0 < right and left < x1 and other != name), None)
                if pusher is None:
                    reasons[name] = "its start place is clear of every recorded cell"
                    continue
                accepted[name] = (after.x - before.x, pusher)
                under.append((footprint(after), name))
                reasons.pop(name, None)
                growing = True

    micron = start.units
    for name in sorted(candidates - accepted.keys()):
        before, after = start.cells[name], final.cells[name]
        problems.append(f"{name} ({before.master}): moved {(after.x - before.x) / micron:+.3f} um in x and "
                        f"{(after.y - before.y) / micron:+.3f} um in y, in no record and not a legalization "
                        f"neighbour: {reasons[name]}")
    return accepted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start DEF, the layout that the ECO begins from")
    parser.add_argument("--final", required=True, help="final DEF, the patched and repaired layout")
    parser.add_argument("--patch", required=True, help="the patch's record of added and removed cells")
    parser.add_argument("--repair", required=True, help="the repair's record of added and resized cells")
    parser.add_argument("--start-name", required=True, help="the start DEF as the configuration names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    problems = []
    start = Layout(args.start, problems)
    final = Layout(args.final, problems)
    patch = read_record(args.patch, {"added": 4, "removed": 3}, problems)
    repair = read_record(args.repair, {"added": 3, "resized": 3}, problems)
    if problems:
        stop(problems)

    check_frame(start, final, problems)
    check_records(start, final, patch, repair, problems)

    # every change between the layouts against the records
    removed = sorted(start.cells.keys() - final.cells.keys())
    for name in removed:
        if name not in patch["removed"]:
            problems.append(f"{name} ({start.cells[name].master}): removed from the start layout, "
                            "but not among the patch's removed cells")
    for name in sorted(final.cells.keys() - start.cells.keys()):
        if name not in patch["added"] and name not in repair["added"]:
            problems.append(f"{name} ({final.cells[name].master}): new in the final layout, "
                            "but added by neither the patch nor the repair")

    resized = []
    candidates = set()
    for name in sorted(start.cells.keys() & final.cells.keys()):
        before, after = start.cells[name], final.cells[name]
        if before.master != after.master and name not in repair["resized"]:
            problems.append(f"{name}: master changed from {before.master} to {after.master}, "
                            "but not in the repair's record")
            continue
        if name in repair["resized"]:
            if before.place() != after.place():
                resized.append(name)
        elif before.attributes != after.attributes:
            problems.append(f"{name}: attributes changed from '{' '.join(before.attributes)}' to "
                            f"'{' '.join(after.attributes)}'")
        elif before.place() != after.place():
            candidates.add(name)

    pushers = [name for name in final.cells
               if name in patch["added"] or name in repair["added"] or name in repair["resized"]]
    neighbours = legalization(candidates, pushers, start, final, problems)
    if problems:
        stop(problems)

    registers = sorted(name for name in patch["added"] if final.cells[name].master.startswith(SINKS))
    in_place = sum(1 for name in repair["resized"] if name in start.cells and name not in resized)
    micron = start.units

    def names(items, notes=None):
        lines = []
        for name in items:
            note = f"  # {notes[name]}" if notes else ""
            lines.append(f"  {json.dumps(name)},{note}\n")
        return "".join(lines)

    notes = {name: f"{shift / micron:+.3f} um in x, master unchanged, clears {pusher}"
             for name, (shift, pusher) in neighbours.items()}
    with open(out, "w") as table:
        table.write("# generated by eco/frozen_except.py from the ECO's records and the start and final layouts, "
                    "do not edit\n")
        table.write("[frozen]\n")
        table.write(f"start = {json.dumps(args.start_name)}\n")
        table.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
        table.write("except = [\n")
        table.write(f"  # {len(registers)} new registers of the patch, new sinks of the clock tree\n")
        table.write(names(registers))
        table.write(f"  # {len(removed)} cells that the patch removes\n")
        table.write(names(removed))
        table.write(f"  # {len(resized)} cells that the repair resized and placed again\n")
        table.write(names(resized))
        table.write(f"  # {len(neighbours)} neighbours that legalization moved, in no record\n")
        table.write(names(sorted(neighbours), notes))
        table.write("]\n")
        table.write('reason = "the late change of release 1.4: its new registers hang on existing leaves of the '
                    'tree, the patch sweeps the logic that it replaces, the routed ECO resizes cells on the '
                    'paths that it closes and places them again, and legalization shifts their neighbours '
                    'within their rows"\n')

    print(f"{out}: {len(registers)} new registers, {len(removed)} removed by the patch, "
          f"{len(resized)} resized and moved by the repair, {len(neighbours)} moved by legalization")
    print(f"not listed: {len(patch['added']) - len(registers)} other cells added by the patch, "
          f"{len(repair['added'])} added by the repair, {in_place} resized in place")
    for name in sorted(neighbours):
        print(f"legalization: {name} ({start.cells[name].master}) {notes[name]}")


def stop(problems):
    for problem in problems:
        print(problem, file=sys.stderr)
    sys.exit(1)


if __name__ == "__main__":
    main()
