#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(text, path):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    found = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, flags=re.S)
        if not match:
            sys.exit(f"{path}: unparsed component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        found[name] = (master, location)
    if len(found) != int(section.group(1)):
        sys.exit(f"{path}: {len(found)} components read, {section.group(1)} declared")
    return found


def net_wiring(text):
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, flags=re.M | re.S)
    if not section:
        sys.exit("no NETS section")
    wiring = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = statement.strip()
        if statement.startswith("-"):
            name = statement.split()[1]
            wiring[name] = " ".join(statement.split())
    return wiring


def moved_copy(text, count):
    # Test case: the first standard cells of the layout move one site east.
    lines = text.split("\n")
    inside = False
    done = 0
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or done >= count:
            continue
        match = re.match(r"(\s*-\s+\S+\s+(\S+).*\+\s+PLACED\s+\(\s*)(-?\d+)(.*)$", line)
        if match and not PHYSICAL.match(match.group(2)):
            lines[index] = f"{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}"
            done += 1
    if done < count:
        sys.exit(f"test case: only {done} cells could be moved")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=int, default=250)
    parser.add_argument("--report", help="file for the lists of changed cells")
    parser.add_argument("--case", help="test case: the base layout with cells moved stands for the ECO layout")
    parser.add_argument("--metal", action="store_true",
                        help="a metal-only change: fill, decap and tap cells count too, and nets are compared")
    parser.add_argument("--connections", help="connection list of a metal ECO, for the spares that it uses")
    options = parser.parse_args()

    base_text = open(options.base).read()
    if options.case:
        words = [line.split() for line in open(options.case) if line.strip() and not line.startswith("#")]
        count = int(dict(words)["move"])
        eco_text = moved_copy(base_text, count)
        print(f"test case: {count} cells of the base layout moved one site")
    elif options.eco:
        eco_text = open(options.eco).read()
    else:
        sys.exit("either --eco or --case is needed")
    base = components(base_text, options.base)
    eco = components(eco_text, options.eco or options.case)

    changes = {"added": [], "removed": [], "moved": [], "resized": []}
    physical = {"added": 0, "removed": 0, "moved": 0, "resized": 0}
    # A resized cell that also left its place is counted once, as resized, and listed apart as moved too.
    resized_moved = []
    for name in sorted(set(base) | set(eco)):
        masters = [entry[0] for entry in (base.get(name), eco.get(name)) if entry]
        if name not in base:
            kind = "added"
        elif name not in eco:
            kind = "removed"
        elif base[name][0] != eco[name][0]:
            kind = "resized"
            if base[name][1] != eco[name][1] and not any(PHYSICAL.match(master) for master in masters):
                resized_moved.append(name)
        elif base[name][1] != eco[name][1]:
            kind = "moved"
        else:
            continue
        if any(PHYSICAL.match(master) for master in masters):
            physical[kind] += 1
        else:
            changes[kind].append(name)

    total = sum(len(names) for names in changes.values())
    if options.metal:
        total += sum(physical.values())
    for kind, names in changes.items():
        print(f"cells {kind}: {len(names)}")
    print(f"resized cells that also moved (counted once, as resized): {len(resized_moved)}")
    print(f"fill, decap and tap cells (not counted): {physical['added']} added, {physical['removed']} removed, "
          f"{physical['moved']} moved, {physical['resized']} changed type")
    if options.report:
        with open(options.report, "w") as handle:
            for kind, names in changes.items():
                for name in names:
                    handle.write(f"{kind}\t{name}\n")
            for name in resized_moved:
                handle.write(f"resized and moved\t{name}\n")
    if options.metal and not options.case:
        base_nets = net_wiring(base_text)
        eco_nets = net_wiring(eco_text)
        rerouted = sum(1 for name in eco_nets if name in base_nets and eco_nets[name] != base_nets[name])
        print(f"nets: {rerouted} of {len(base_nets)} changed in pins or wires, "
              f"{len(set(eco_nets) - set(base_nets))} added, {len(set(base_nets) - set(eco_nets))} removed")
    if options.connections:
        spares = set()
        pins = 0
        for line in open(options.connections):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "connect":
                pins += 1
                if fields[1].startswith("spare_"):
                    spares.add(fields[1])
        print(f"spares used: {len(spares)}, pins connected again: {pins}")
    if total > options.limit:
        print(f"FAIL eco_count: {total} cells changed, above the limit of {options.limit}")
        return 1
    print(f"PASS eco_count: {total} cells changed, within the limit of {options.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
