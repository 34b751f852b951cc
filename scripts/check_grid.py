#!/usr/bin/env python3
"""Compares the supply grid of a layout with that of its base, wire by wire and via by via."""
import argparse
import collections
import re
import sys


def special_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"grid: {path} has no UNITS or no SPECIALNETS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        sys.exit(f"grid: {path} gives {section.group(1)} special nets and holds {len(statements)}")
    nets = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            sys.exit(f"grid: unparsed special net in {path}: {statement[:80]}")
        name = words[1]
        head, _, wiring = statement.partition("+ ROUTED")
        if not wiring:
            nets[name] = (head.split("+")[0].split()[2:], collections.Counter())
            continue
        # Each piece of the routing is a layer, a width, a shape and its points or via, in DEF order.
        pieces = collections.Counter(" ".join(wiring.split()).split(" NEW "))
        nets[name] = (head.split("+")[0].split()[2:], pieces)
    return int(units.group(1)), nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--layout", required=True, help="DEF of the layout built on it")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets that must be present in both")
    args = parser.parse_args()

    base_units, base = special_nets(args.base)
    layout_units, layout = special_nets(args.layout)
    failed = []
    if base_units != layout_units:
        failed.append(f"units {layout_units} against the base's {base_units}")
    for name in args.nets.split(","):
        if name not in base or name not in layout:
            failed.append(f"{name} missing from {'the base' if name not in base else 'the layout'}")
            continue
        if not base[name][1]:
            failed.append(f"{name} has no wiring in the base")
    for name in sorted(set(base) | set(layout)):
        if name not in base or name not in layout:
            if name not in args.nets.split(","):
                failed.append(f"special net {name} only in {'the layout' if name in layout else 'the base'}")
            continue
        base_connections, base_pieces = base[name]
        layout_connections, layout_pieces = layout[name]
        if base_connections != layout_connections:
            failed.append(f"{name}: connections {' '.join(layout_connections)} against {' '.join(base_connections)}")
        missing = base_pieces - layout_pieces
        added = layout_pieces - base_pieces
        for piece, count in list(missing.items())[:3]:
            failed.append(f"{name}: missing {count} x {piece}")
        for piece, count in list(added.items())[:3]:
            failed.append(f"{name}: added {count} x {piece}")
        if missing or added:
            failed.append(f"{name}: {sum(missing.values())} pieces missing, {sum(added.values())} added")
        else:
            print(f"grid: {name} equal, {sum(layout_pieces.values())} wires and vias")
    for line in failed:
        print(f"grid: FAIL {line}")
    if failed:
        sys.exit(1)
    print("grid: the supply grid is the base's")


if __name__ == "__main__":
    main()
