#!/usr/bin/env python3
"""Sums a per-instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w) by class of
cell, and compares two such tables class by class."""
import argparse
import math
import re
import os
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = ("fakeram_256x128", "fakeregfile_64x64")

# CLASSES
# The first class that matches takes the cell. Name rules see the last part of the hierarchical name, cell
# rules the library cell. Spares come before registers and gates, because a spare holds any kind of cell.
CLASSES = [
    ("macros", lambda leaf, cell: cell in MACROS),
    ("taps, fill and decap", lambda leaf, cell: cell.startswith(("TAPCELL", "FILLER", "DECAP"))),
    ("spares", lambda leaf, cell: leaf.startswith("spare_")),
    ("clock gates", lambda leaf, cell: cell.startswith("ICG")),
    ("clock tree", lambda leaf, cell: leaf.startswith(("clkbuf", "clkload", "clkinv", "cts"))),
    ("registers", lambda leaf, cell: cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))),
    ("hold cells", lambda leaf, cell: re.fullmatch(r"hold\d+", leaf)),
    ("port buffers", lambda leaf, cell: re.fullmatch(r"(input|output)\d+", leaf)),
    ("setup repair buffers and splits", lambda leaf, cell: re.fullmatch(r"(rebuffer|split)\d+", leaf)),
    ("design repair buffers", lambda leaf, cell: re.fullmatch(r"(load_slew|wire|max_length|fanout)\d+", leaf)),
    ("scan enable buffers", lambda leaf, cell: leaf.startswith("scan_en_chain")),
    ("remapped gates", lambda leaf, cell: re.fullmatch(r"remap\d+", leaf)),
    ("synthesized logic", lambda leaf, cell: True),
]
NAMES = [name for name, _ in CLASSES]
STANDARD = "standard cells"
QUANTITIES = ["internal", "switching", "leakage", "total"]


class TableError(Exception):
    pass


def leaf_name(instance):
    """The last part of a hierarchical name. Dots inside brackets belong to an index."""
    depth = 0
    start = 0
    for position, char in enumerate(instance):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            start = position + 1
    return instance[start:]


def class_of(instance, cell):
    leaf = leaf_name(instance)
    for name, test in CLASSES:
        if test(leaf, cell):
            return name


def read_table(path):
    """Power by class in mW, and cell counts. Any line that does not parse is an error."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not text:
        raise TableError(f"{path}: the file is empty")
    if not text.endswith("\n"):
        raise TableError(f"{path}: the last line has no end, so the table is cut short")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != COLUMNS:
        raise TableError(f"{path}: line 1 is not the header {' '.join(COLUMNS)}")

    sums = {name: {"cells": 0, **{quantity: 0.0 for quantity in QUANTITIES}} for name in NAMES}
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}: line {number} has {len(fields)} fields, not {len(COLUMNS)}: {line[:80]!r}")
        instance = fields[0].replace("\\", "")
        cell = fields[1]
        if not instance or not cell:
            raise TableError(f"{path}: line {number} has no instance or cell name")
        if instance in seen:
            raise TableError(f"{path}: line {number} repeats the instance {instance}")
        seen.add(instance)
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise TableError(f"{path}: line {number} has a power that is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) for value in values):
            raise TableError(f"{path}: line {number} has a power that is not finite")
        # A number cut short still parses, so every total must match its parts.
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise TableError(f"{path}: line {number}: the total is not the sum of its parts: {line[:80]!r}")
        group = sums[class_of(instance, cell)]
        group["cells"] += 1
        for quantity, value in zip(QUANTITIES, values):
            group[quantity] += value * 1e3
    if not seen:
        raise TableError(f"{path}: the table has no instances")

    standard = {"cells": 0, **{quantity: 0.0 for quantity in QUANTITIES}}
    for name in NAMES:
        if name != "macros":
            for key in standard:
                standard[key] += sums[name][key]
    sums[STANDARD] = standard
    return sums


# TABLE LAYOUT
def power_rows(sums):
    total = sums[STANDARD]["total"]
    rows = []
    for name in NAMES + [STANDARD]:
        group = sums[name]
        share = "" if name == "macros" or total == 0 else f"{100 * group['total'] / total:.1f}"
        rows.append([name, str(group["cells"])] + [f"{group[quantity]:.3f}" for quantity in QUANTITIES] + [share])
    return ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows


def signed(value, places):
    # Rounded first, so that a change too small to show reads +0.000 and not -0.000.
    return f"{round(value, places) + 0.0:+.{places}f}"


def change_rows(before, after):
    rows = []
    for name in NAMES + [STANDARD]:
        old = before[name]
        new = after[name]
        change = new["total"] - old["total"]
        percent = signed(100 * change / old["total"], 1) if old["total"] else ""
        rows.append([name, f"{new['cells'] - old['cells']:+d}"]
                    + [signed(new[quantity] - old[quantity], 3) for quantity in QUANTITIES] + [percent])
    return ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "total %"], rows


def plain_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    def line(row):
        return "  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                         for column, cell in enumerate(row)).rstrip()
    rule = "  ".join("-" * width for width in widths)
    body = [line(row) for row in rows]
    # The standard-cell sum closes the table under a rule of its own.
    return [line(header), rule] + body[:-1] + [rule, body[-1]]


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(cell.ljust(widths[column]) for column, cell in enumerate(row)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# INPUTS
# The header names each input relative to the checkout, as make gives it, and never a machine's own folder.
def checkout_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    relative = os.path.relpath(os.path.abspath(path), root)
    return os.path.basename(path) + " (outside the checkout)" if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="per-instance power table")
    parser.add_argument("other", nargs="?", help="a second table, compared with the first")
    parser.add_argument("--names", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"),
                        help="what the two tables hold, for the headings")
    parser.add_argument("--title", default="")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        first = read_table(args.table)
        second = read_table(args.other) if args.other else None
    except TableError as error:
        sys.exit(f"power_classes: {error}")

    layout = rst_table if args.rst else plain_table
    lines = [args.title, ""] if args.title else []
    if second is None:
        lines += layout(*power_rows(first))
    else:
        for name, sums in zip(args.names, (first, second)):
            lines += [f"{name}:", ""] + layout(*power_rows(sums)) + [""]
        lines += [f"{args.names[1]} less {args.names[0]}:", ""] + layout(*change_rows(first, second))
    text = "\n".join(lines) + "\n"
    if args.out:
        inputs = ", ".join(checkout_path(path) for path in [args.table, args.other] if path)
        with open(args.out, "w") as out:
            out.write(f"Generated by scripts/power_classes.py from {inputs}; do not edit.\n\n" + text)
    print(text, end="")


if __name__ == "__main__":
    main()
