#!/usr/bin/env python3
"""Routed wire length against the least that a net's pins allow (the half-perimeter of their box), over all
signal nets of a routed DEF and over the nets of the worst setup paths (a report_paths table), to read what the
router's detours cost the paths."""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            comps[name.replace("\\", "")] = (master, float(x) / scale + width / 2, float(y) / scale + height / 2)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (float(match.group(2)) / scale, float(match.group(3)) / scale)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?=\+|$)", statement, re.S)
        if not head or "+ USE SIGNAL" not in statement:
            continue
        name = head.group(1).replace("\\", "")
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
        length = 0.0
        for part in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            points, last = [], None
            for x, y in POINT.findall(part.split("RECT")[0]):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        nets[name] = {"terms": [(i.replace("\\", ""), p) for i, p in terms], "routed": length / scale}
    return comps, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--paths", required=True, help="table of flow/report_paths.tcl")
    parser.add_argument("--worst", type=int, default=200, help="worst paths whose nets are read")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x128", "fakeregfile_64x64"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    comps, pins, nets = read_def(args.def_file, sizes)
    if not nets:
        sys.exit("detours: no signal nets in the DEF")
    pin_net = {}
    measured = {}
    for name, net in nets.items():
        where, macro = [], False
        for inst, pin in net["terms"]:
            pin_net[(inst, pin)] = name
            if inst == "PIN":
                if pin.replace("\\", "") in pins:
                    where.append(pins[pin.replace("\\", "")])
            elif inst in comps:
                master, x, y = comps[inst]
                macro = macro or master in args.macros
                where.append((x, y))
        if len(where) < 2 or macro or net["routed"] == 0:
            continue
        xs, ys = [p[0] for p in where], [p[1] for p in where]
        least = (max(xs) - min(xs)) + (max(ys) - min(ys))
        if least < 1.0:
            continue
        measured[name] = (net["routed"], least, len(where), sum(xs) / len(xs), sum(ys) / len(ys))

    paths, current = [], None
    for line in open(args.paths):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "path":
            current = {"slack": float(fields[1]), "name": f"{fields[2]} -> {fields[3]}", "nets": []}
            paths.append(current)
        elif fields[0] == "point" and current is not None and fields[4] == "input" and "/" in fields[2]:
            inst, pin = fields[2].rsplit("/", 1)
            net = pin_net.get((inst, pin))
            if net:
                current["nets"].append(net)
    paths.sort(key=lambda p: p["slack"])
    worst = paths[:args.worst]
    if not worst:
        sys.exit("detours: no paths in the table")

    def summary(names):
        names = [n for n in names if n in measured]
        routed = sum(measured[n][0] for n in names)
        least = sum(measured[n][1] for n in names)
        over = [n for n in names if measured[n][0] > 1.5 * measured[n][1] + 5]
        return len(names), routed, least, over

    lines = []
    count, routed, least, over = summary(measured)
    lines.append(f"all signal nets without a macro pin: {count} nets, routed {routed:,.0f} um against a least "
                 f"{least:,.0f} um ({100 * (routed / least - 1):.1f}% over); {len(over)} nets over 1.5 times their least plus 5 um")
    path_nets = sorted({n for p in worst for n in p["nets"]})
    count, routed, least, over = summary(path_nets)
    lines.append(f"nets of the {len(worst)} worst paths (slack {worst[0]['slack']:.1f} to {worst[-1]['slack']:.1f} ps): "
                 f"{count} nets, routed {routed:,.0f} um against a least {least:,.0f} um "
                 f"({100 * (routed / least - 1):.1f}% over); {len(over)} nets over 1.5 times their least plus 5 um")
    lines.append("")
    lines.append("largest detours on those paths (routed, least, pins, centre):")
    ranked = sorted(path_nets, key=lambda n: measured[n][0] - measured[n][1] if n in measured else 0, reverse=True)
    for name in ranked[:12]:
        if name not in measured:
            continue
        routed_n, least_n, pins_n, x, y = measured[name]
        lines.append(f"  {name}: {routed_n:.1f} um, least {least_n:.1f} um, {pins_n} pins, at ({x:.0f}, {y:.0f}) um")
    skipped = sum(1 for n in path_nets if n not in measured)
    lines.append("")
    lines.append(f"The least is the half-perimeter of the box of the net's pins, taken at cell centres and port pins; "
                 f"nets with a macro pin, under 1 um, or unrouted are left out ({skipped} of the paths' nets).")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
