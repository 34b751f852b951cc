#!/usr/bin/env python3
"""Where the targeted spare kits belong: at the cells that their part of revision B's edit list touches.

A targeted row of the spare table names its part by a query instead of a point:

    edits:GROUP/HINT           every edit of the edit list whose group and hint match (full regular expressions)
    edits:GROUP/HINT:west      the same edits, split at their median x with the row that says :east

An edit's group is the edit list's (bank00 to bank15, counter, yield). Its hint is the added cell's name
without the eco_GROUP_ prefix, its number and trailing digits (keep, d, en, eq, way, word, ...); an added cell
named after a register (the counter's flops) has the hint 'register', and a gate that takes one more input
(a series spare) the hint 'series'. Each edit belongs to the first row that matches it, in table order. Its
point is the one that the spare map uses: the centre of the base cells that its nets reach. A kit's anchor is
the median of its edits' points.

The flow calls this after global placement on the edit list of the placement's own netlist, and places each
kit at its anchor; the spare check calls it on the layout's final netlist and holds each kit to its reach.
"""

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_plan import Netlist, read_functions  # noqa: E402
from spare_map import Failure, edit_needs, read_places  # noqa: E402

QUERY = re.compile(r"^edits:([^/:]+)/([^:]+)(?::(west|east))?$")


def read_queries(table):
    """The targeted rows with a query, in table order: (kit, group, hint, side)."""
    queries = []
    with open(table) as handle:
        handle.readline()
        for line in handle:
            if not line.strip():
                continue
            spare_set, place, at, _ = line.rstrip("\n").split("\t")
            if spare_set != "targeted" or not at.startswith("edits:"):
                continue
            match = QUERY.match(at)
            if not match:
                raise Failure(f"spare table: kit {place} has an unreadable query '{at}'")
            group, hint, side = match.groups()
            queries.append((place, re.compile(group), re.compile(hint), side))
    return queries


def hint_of(need):
    if need["edit"] == "series":
        return "series"
    match = re.match(rf"^eco_{re.escape(need['group'])}_(.+)_\d+$", need["name"])
    if not match:
        return "register"
    return re.sub(r"\d+$", "", match.group(1))


def kit_points(queries, placed, idle=None):
    """Each kit's edit points, by the first query that matches, with a west/east pair split at its median x.

    A kit that no edit matches stops the placement, where it means a wrong query. On a finished layout's own
    list a kit can be left without edits, when the base's nets there already carry what its edits made, and
    is named in idle if that list is given."""
    points = collections.defaultdict(list)
    unmatched = []
    for need in placed:
        hint = hint_of(need)
        for kit, group, hint_pattern, side in queries:
            if group.fullmatch(need["group"]) and hint_pattern.fullmatch(hint):
                key = (group.pattern, hint_pattern.pattern) if side else kit
                points[key].append(need["at"])
                break
        else:
            unmatched.append(need)
    kits = {}
    for kit, group, hint_pattern, side in queries:
        key = (group.pattern, hint_pattern.pattern) if side else kit
        found = sorted(points.get(key, []))
        if side:
            middle = len(found) // 2
            found = found[:middle] if side == "west" else found[middle:]
        if not found and idle is not None:
            idle.append(kit)
            continue
        if not found:
            raise Failure(f"spare kit {kit}: no edit of the edit list matches its query")
        kits[kit] = found
    return kits, unmatched


def anchors(table, plan, netlist_path, def_path, lib_dir, idle=None):
    queries = read_queries(table)
    if not queries:
        return {}, []
    functions = read_functions(lib_dir)
    netlist = Netlist(netlist_path)
    places = read_places(def_path)
    placed, _, _ = edit_needs(plan, netlist, places, functions)
    kits, unmatched = kit_points(queries, placed, idle)
    result = {}
    for kit, found in kits.items():
        result[kit] = (statistics.median(p[0] for p in found), statistics.median(p[1] for p in found), len(found))
    return result, unmatched


def main():
    parser = argparse.ArgumentParser(description="anchors of the targeted spare kits at their edits")
    parser.add_argument("--table", required=True, help="the spare table")
    parser.add_argument("--plan", required=True, help="revision B's edit list on this netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF of the same netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        found, unmatched = anchors(options.table, options.plan, options.netlist, options.def_file, options.lib_dir)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL spare kits: {error}")
        return 1
    with open(options.out, "w") as out:
        out.write("# Generated by scripts/spare_kits.py from the edit list and the placement; do not edit.\n")
        out.write("kit\tx_um\ty_um\tedits\n")
        for kit, (x, y, count) in found.items():
            out.write(f"{kit}\t{x:.2f}\t{y:.2f}\t{count}\n")
            print(f"spare kits: {kit:10} at {x:7.2f} {y:7.2f} from {count} edits")
    if unmatched:
        print(f"spare kits: {len(unmatched)} edits match no kit's query and take the general pool")
    return 0


if __name__ == "__main__":
    sys.exit(main())
