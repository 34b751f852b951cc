#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
GENERAL = re.compile(r"^(west|east|central|channel)\d+$")


class Unreadable(Exception):
    pass


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_kits import anchors, read_places  # noqa: E402
from spare_map import Failure as SpareFailure  # noqa: E402


def plain(name):
    return name.replace("\\", "")


# TABLE
def read_table(path):
    kits = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            if not line.strip():
                continue
            spare_set, place, at, cells = line.rstrip("\n").split("\t")
            kit = collections.Counter()
            for item in cells.split():
                master, count = item.split("*")
                kit[master] += int(count)
            kits[place] = (spare_set, kit)
    return kits


# DEF
def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise Unreadable(f"{path}: no COMPONENTS or NETS section")
    cells = {}
    for statement in components.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"unparsed component '{statement[:80]}'")
        name, master, rest = match.groups()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM|UNPLACED)", rest)
        cells[plain(name)] = (master, status.group(1) if status else "NONE")
    pins = {}
    for statement in re.split(r";\s*\n", nets.group(2)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        name = plain(head.split()[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins[(plain(inst), pin)] = name
    return cells, pins


def kit_of(cluster, kits):
    if cluster in kits and kits[cluster][0] == "targeted":
        return cluster
    general = [place for place, (spare_set, kit) in kits.items() if spare_set == "general"]
    return general[0] if GENERAL.match(cluster) and general else None


def read_chains(path):
    chains = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            chains[plain(instance)] = (int(chain), clock)
    return chains


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against the spare table")
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="the scan chain record")
    parser.add_argument("--used", nargs="+", default=[], help="connection lists of a metal ECO: the spares that they name may be used")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the spares' pins and area")
    parser.add_argument("--plan", help="revision B's edit list on this layout's netlist, for the kits' reach")
    parser.add_argument("--netlist", help="the layout's netlist, with --plan")
    parser.add_argument("--lib-dir", help="the platform's Liberty folder, with --plan")
    parser.add_argument("--reach", type=float, default=40.0, help="largest distance from a kit to its edits, um")
    options = parser.parse_args()
    try:
        failures = check(options)
    except (Unreadable, SpareFailure, OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        print("check_spares: unreadable input")
        return 2
    print(f"check_spares: {failures} failed")
    return 1 if failures else 0


def check(options):
    kits = read_table(options.table)
    cells, pins = read_def(options.def_file)
    chains = read_chains(options.chains)
    failures = 0

    def verdict(item, problems, summary):
        nonlocal failures
        if problems:
            failures += 1
            print(f"FAIL {item}: {len(problems)} found, such as {'; '.join(problems[:4])}")
        else:
            print(f"PASS {item}: {summary}")

    # SPARES IN USE
    # An ECO may size and move the spares that it takes, which are its logic from then on. They count in their
    # clusters, and only the spares left over are held to their masters, sites and ties.
    allowed = set()
    for path in options.used:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "connect" and fields[1].startswith("spare_"):
                allowed.add(fields[1])

    # CLUSTERS AGAINST THE TABLE
    clusters = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for name, (master, status) in cells.items():
        if name.startswith("spare_") and "_tie_" not in name:
            counts[name.split("_")[1]] += 1
            if name not in allowed:
                clusters[name.split("_")[1]][master] += 1
    problems = []
    by_kit = collections.Counter()
    for cluster in sorted(counts):
        found = clusters[cluster]
        kit = kit_of(cluster, kits)
        if kit is None:
            problems.append(f"cluster {cluster} is in no kit of the table")
            continue
        by_kit[kit] += 1
        if counts[cluster] != sum(kits[kit][1].values()) or found - kits[kit][1]:
            problems.append(f"cluster {cluster} holds {counts[cluster]} cells against {sum(kits[kit][1].values())} of its kit")
    for kit in kits:
        if by_kit[kit] == 0:
            problems.append(f"no cluster of the {kit} kit")
    spares = [name for name in cells if name.startswith("spare_")]
    verdict("plan", problems, f"{len(counts)} clusters ({', '.join(f'{kit} {count}' for kit, count in sorted(by_kit.items()))}), "
                              f"{len(spares)} cells with ties")

    # LIBRARY
    sizes = {}
    inputs_of = {}
    for path in options.lef:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2)) if size else 0.0
            inputs_of[match.group(1)] = [pin for pin, direction in
                                         re.findall(r"PIN (\S+)\s+DIRECTION (\S+)", match.group(2))
                                         if direction == "INPUT" and pin not in ("VDD", "VSS")]

    # AREA
    if options.lef:
        by_set = collections.defaultdict(lambda: [0, 0.0])
        for name in spares:
            cluster = name.split("_")[1]
            kit = kit_of(cluster, kits)
            spare_set = kits[kit][0] if kit else "unknown"
            by_set[spare_set][0] += 1
            by_set[spare_set][1] += sizes.get(cells[name][0], 0.0)
        for spare_set, (count, area) in sorted(by_set.items()):
            print(f"area {spare_set}: {count} cells with ties, {area:.1f} um2")
        print(f"area all: {sum(v[0] for v in by_set.values())} cells with ties, {sum(v[1] for v in by_set.values()):.1f} um2")

    # FIXED
    problems = [f"{name} is {cells[name][1]}" for name in spares if cells[name][1] != "FIXED" and name not in allowed]
    verdict("fixed", problems, f"{len(spares) - len(allowed & set(spares))} spare cells fixed"
                               + (f", {len(allowed & set(spares))} in use" if allowed else ""))

    # TIES
    # An unused spare has every input, a flop its D pin alone, on a tie of its own cluster, and drives nothing.
    problems = []
    used = []
    pin_names = collections.defaultdict(list)
    for (inst, pin), net in pins.items():
        if inst.startswith("spare_"):
            pin_names[inst].append((pin, net))
    for name in spares:
        if "_tie_" in name:
            continue
        cluster = name.split("_")[1]
        master = cells[name][0]
        connections = dict(pin_names.get(name, []))
        flop = master.startswith("SDF")
        if not flop and master not in inputs_of:
            raise Unreadable(f"no LEF gives the pins of {master}")
        inputs = ["D"] if flop else inputs_of[master]
        tied = all(re.match(rf"^spare_{cluster}_low_\d+$", connections.get(pin, "")) for pin in inputs)
        driving = not flop and any(pin in OUTPUTS for pin in connections)
        if name in allowed:
            used.append(name)
            continue
        if not inputs or not tied:
            found = ", ".join(f"{pin} on {connections.get(pin, 'nothing')}" for pin in inputs) or "no input"
            problems.append(f"{name} has {found}")
        elif driving:
            problems.append(f"{name} drives {', '.join(connections[p] for p in connections if p in OUTPUTS)}")
    for name in allowed:
        if name not in cells:
            problems.append(f"the connection list names {name}, which the layout lacks")
    logic = [name for name in spares if "_tie_" not in name]
    verdict("ties", problems, f"{len(logic) - len(used)} spares tied low through their cluster's tie cell"
                              + (f", {len(used)} used by the ECO" if used else ""))

    # MASTERS
    problems = []
    for cluster, found in clusters.items():
        kit = kit_of(cluster, kits)
        if kit is not None:
            extra = found - kits[kit][1]
            problems += [f"{cluster} holds {master}" for master in extra]
    verdict("masters", problems, "every spare keeps its planned master")

    # SCAN CHAINS
    problems = []
    flops = [name for name in spares if cells[name][0].startswith("SDF")]
    for name in flops:
        chain = chains.get(name)
        if chain is None:
            problems.append(f"{name} is on no chain")
        elif chain[1] != "clk" or not 0 <= chain[0] <= 15:
            problems.append(f"{name} is on chain {chain[0]} of {chain[1]}")
    verdict("chains", problems, f"{len(flops)} spare flops on clk chains 0 to 15")

    # KITS AT THEIR EDITS
    # A targeted kit whose row names a query must stand within its reach of the edits that the query gives on
    # this layout's own edit list: its cells' median against its edits' median, as the flow placed it.
    # Revision B's layouts have their edits made, so their spare map records each edit's distance instead.
    if options.plan:
        if not options.netlist or not options.lib_dir:
            raise Unreadable("--plan needs --netlist and --lib-dir")
        idle = []
        found, unmatched = anchors(options.table, options.plan, options.netlist, options.def_file, options.lib_dir, idle)
        places = read_places(options.def_file)
        problems = []
        figures = []
        for kit, (x, y, count) in found.items():
            points = [places[name][1:] for name in places if name.startswith(f"spare_{kit}_") and "_tie_" not in name]
            if not points:
                problems.append(f"kit {kit} has no cell in the layout")
                continue
            kit_x = sorted(p[0] for p in points)[len(points) // 2]
            kit_y = sorted(p[1] for p in points)[len(points) // 2]
            distance = abs(kit_x - x) + abs(kit_y - y)
            figures.append(f"{kit} {distance:.1f}")
            if distance > options.reach:
                problems.append(f"kit {kit} stands {distance:.1f} um from its {count} edits (at {x:.1f} {y:.1f})")
        verdict("reach", problems, f"{len(found)} kits within {options.reach:.0f} um of their edits (um: {', '.join(figures)})"
                                   + (f"; {len(unmatched)} edits of no kit" if unmatched else "")
                                   + (f"; not judged, with no edit on this layout's list: {', '.join(idle)}" if idle else ""))
    else:
        print("reach: not judged here (no edit list given); a layout with revision B's edits made has its "
              "spare map's distances instead")
    return failures


if __name__ == "__main__":
    sys.exit(main())
