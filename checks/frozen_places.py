#!/usr/bin/env python3
"""Registers and macros of an ECO's layout against their places in the base layout."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def components(path):
    text = read_text(path)
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    places = {}
    for entry in text[start.end():end].split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        places[name] = (master, " ".join(place.groups()) if place else "unplaced")
    return places


def sequential_cells(paths):
    cells = set()
    for path in paths:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", read_text(path), re.M))
    return cells


def block_cells(paths):
    cells = set()
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                cells.add(name)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("revision", help="DEF of the ECO's layout")
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty files of the sequential cells")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros")
    args = parser.parse_args()

    registers = sequential_cells(args.lib)
    macros = block_cells(args.lef)
    base = components(args.base)
    revision = components(args.revision)

    counts = {"registers": 0, "macros": 0}
    faults = []
    for name, (master, place) in sorted(base.items()):
        if master in registers:
            counts["registers"] += 1
        elif master in macros:
            counts["macros"] += 1
        else:
            continue
        if name not in revision:
            faults.append(f"{name} ({master}) is gone")
            continue
        new_master, new_place = revision[name]
        if new_master != master:
            faults.append(f"{name} is now {new_master}, was {master}")
        if new_place != place:
            faults.append(f"{name} ({master}) is {new_place}, was {place}")

    if not counts["registers"] or not counts["macros"]:
        sys.exit(f"frozen places: found {counts['registers']} registers and {counts['macros']} macros "
                 "in the base, so the cell lists do not fit this layout")
    print(f"frozen places: {counts['registers']} registers and {counts['macros']} macros "
          f"of {args.base} against {args.revision}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"frozen places: FAIL, {len(faults)} changes")
        sys.exit(1)
    print("frozen places: PASS, none moved, flipped, resized or removed")


if __name__ == "__main__":
    main()
