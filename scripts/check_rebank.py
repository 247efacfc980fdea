#!/usr/bin/env python3
"""Holds the rebank note's macro table to the SRAMs of a final partition DEF."""

import argparse
import re
import sys

SRAM_PREFIX = "RM_IHPSG13_"

# DEF orientations by the names that OpenROAD and the note use
DEF_ORIENTATIONS = {
    "N": "R0",
    "W": "R90",
    "S": "R180",
    "E": "R270",
    "FN": "MY",
    "FW": "MXR90",
    "FS": "MX",
    "FE": "MYR90",
}

PLACEMENT_COLUMNS = ("Instance", "Orientation", "Origin (um)")
SHAPE_COLUMNS = ("Macro", "Per partition")


class InputError(Exception):
    pass


# Note

def read_list_tables(path):
    try:
        with open(path, encoding="utf-8") as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the note: {error}")

    tables = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith(".. list-table::"):
            index += 1
            continue
        start = index + 1
        header_rows = 0
        index += 1
        while index < len(lines) and re.match(r"^\s+:[\w-]+:", lines[index]):
            option = re.match(r"^\s+:header-rows:\s*(\d+)\s*$", lines[index])
            if option:
                header_rows = int(option.group(1))
            index += 1

        rows = []
        while index < len(lines):
            line = lines[index]
            if not line.strip():
                index += 1
                continue
            if not line.startswith("   "):
                break
            row_start = re.match(r"^   \* - (.*)$", line)
            cell_start = re.match(r"^     - (.*)$", line)
            continued = re.match(r"^       (\S.*)$", line)
            if row_start:
                rows.append(([row_start.group(1).strip()], index + 1))
            elif cell_start and rows:
                rows[-1][0].append(cell_start.group(1).strip())
            elif continued and rows:
                rows[-1][0][-1] = f"{rows[-1][0][-1]} {continued.group(1).strip()}"
            else:
                raise InputError(f"{path}:{index + 1}: unparsed line in a list-table: {line.strip()}")
            index += 1
        tables.append((start, header_rows, rows))
    return tables


def plain(text):
    return text.replace("``", "").strip()


def find_table(path, tables, columns):
    found = []
    for start, header_rows, rows in tables:
        if header_rows != 1 or not rows:
            continue
        header = [plain(cell) for cell in rows[0][0]]
        if all(column in header for column in columns):
            found.append((start, header, rows[1:]))
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} list-tables with the columns {', '.join(columns)}, expected one")
    start, header, rows = found[0]
    for cells, line in rows:
        if len(cells) != len(header):
            raise InputError(f"{path}:{line}: row of {len(cells)} cells in a table of {len(header)} columns")
    return [({name: plain(cell) for name, cell in zip(header, cells)}, line) for cells, line in rows]


def read_note(path):
    tables = read_list_tables(path)

    placements = {}
    for row, line in find_table(path, tables, PLACEMENT_COLUMNS):
        instance = row["Instance"]
        orientation = row["Orientation"]
        origin = re.match(r"^(-?\d+(?:\.\d+)?)\s*,\s*(-?\d+(?:\.\d+)?)$", row["Origin (um)"])
        if not instance:
            raise InputError(f"{path}:{line}: row without an instance")
        if instance in placements:
            raise InputError(f"{path}:{line}: {instance} is listed twice")
        if orientation not in DEF_ORIENTATIONS.values():
            raise InputError(f"{path}:{line}: unknown orientation {orientation!r}")
        if not origin:
            raise InputError(f"{path}:{line}: origin {row['Origin (um)']!r} is not 'x, y' in um")
        placements[instance] = (orientation, float(origin.group(1)), float(origin.group(2)), line)

    counts = {}
    for row, line in find_table(path, tables, SHAPE_COLUMNS):
        if not row["Per partition"].isdigit():
            raise InputError(f"{path}:{line}: count {row['Per partition']!r} is not a number")
        counts[row["Macro"]] = int(row["Per partition"])
    return placements, counts


# DEF

def read_def(path):
    try:
        with open(path, encoding="utf-8") as file:
            text = file.read()
    except OSError as error:
        raise InputError(f"cannot read the DEF: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")

    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {section.group(1)}, {len(statements)} read")

    components = {}
    for tokens in statements:
        if len(tokens) < 3 or tokens[0] != "-":
            raise InputError(f"{path}: unparsed component: {' '.join(tokens[:6])}")
        name = re.sub(r"\\(.)", r"\1", tokens[1])
        master = tokens[2]
        placement = None
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
                fields = tokens[position + 1:position + 6]
                if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in DEF_ORIENTATIONS:
                    raise InputError(f"{path}: unparsed placement of {name}: {' '.join(fields)}")
                placement = (DEF_ORIENTATIONS[fields[4]], int(fields[1]), int(fields[2]))
        components[name] = (master, placement)
    return int(units.group(1)), components


# Comparison

def compare(note_path, def_path):
    placements, note_counts = read_note(note_path)
    units, components = read_def(def_path)
    srams = {name: entry for name, entry in components.items() if entry[0].startswith(SRAM_PREFIX)}
    differences = []

    for instance, (orientation, x, y, line) in sorted(placements.items()):
        if instance not in components:
            differences.append(f"{instance}: in the note (line {line}), not in the DEF")
            continue
        master, placement = components[instance]
        if instance not in srams:
            differences.append(f"{instance}: in the note (line {line}), but {master} in the DEF is no SRAM")
            continue
        if placement is None:
            differences.append(f"{instance}: not placed in the DEF")
            continue
        def_orientation, def_x, def_y = placement
        if def_orientation != orientation:
            differences.append(f"{instance}: orientation {orientation} in the note, {def_orientation} in the DEF")
        if (round(x * units), round(y * units)) != (def_x, def_y):
            differences.append(f"{instance}: origin {x:.2f}, {y:.2f} um in the note, "
                               f"{def_x / units:.3f}, {def_y / units:.3f} um in the DEF")

    for instance, (master, placement) in sorted(srams.items()):
        if instance not in placements:
            where = "unplaced" if placement is None else f"{placement[0]} at {placement[1] / units:.3f}, {placement[2] / units:.3f} um"
            differences.append(f"{instance}: {master} in the DEF ({where}), not in the note")

    def_counts = {}
    for master, _ in srams.values():
        def_counts[master] = def_counts.get(master, 0) + 1
    for master in sorted(set(note_counts) | set(def_counts)):
        if note_counts.get(master, 0) != def_counts.get(master, 0):
            differences.append(f"{master}: {note_counts.get(master, 0)} per partition in the note, "
                               f"{def_counts.get(master, 0)} in the DEF")

    return differences, def_counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("note", help="the rebank note, doc/rebank.rst")
    parser.add_argument("def_file", metavar="def", help="a final partition DEF, such as build/bin_partition/6_final.def")
    arguments = parser.parse_args()

    try:
        differences, counts = compare(arguments.note, arguments.def_file)
    except InputError as error:
        print(f"check_rebank: FAIL, {error}")
        return 2

    if differences:
        for difference in differences:
            print(f"check_rebank: {difference}")
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"check_rebank: FAIL, {len(differences)} {noun} between {arguments.note} and {arguments.def_file}")
        return 1
    shapes = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
    print(f"check_rebank: PASS, {sum(counts.values())} SRAMs of {arguments.def_file} match the note ({shapes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
