#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

ENTRY = re.compile(r"^violation type: (Horizontal|Vertical) congestion")
COMMENT = re.compile(r"capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
LAYER_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")

AREAS = [
    "over the banks",
    "pin-channel mouths",
    "pin channels, inner part",
    "between strips",
    "central channel",
    "west region",
    "over the store-data macros",
    "east region",
    "die margin",
]
BUSES = ["fill_bus", "read_data", "bank_control", "snoop_address", "store_data", "clock", "scan", "other"]
BUS_LABELS = {
    "fill_bus": "fill bus (fb_*)",
    "read_data": "read data",
    "bank_control": "bank address and enables",
    "snoop_address": "snoop address fan-out",
    "store_data": "store data",
    "clock": "clock nets",
    "scan": "scan enable and chains",
    "other": "other",
}


def fail(message):
    sys.exit(f"congestion_table: {message}")


def read_entries(path):
    """Overflowing gcell edges of a congestion report: direction, overflow, centre and nets."""
    entries = []
    current = None
    for line in path.read_text().splitlines():
        line = line.strip()
        match = ENTRY.match(line)
        if match:
            current = {"direction": match.group(1), "nets": []}
            entries.append(current)
            continue
        if current is None or not line:
            continue
        if line.startswith("srcs:"):
            current["nets"] = [item[4:] for item in line.split()[1:] if item.startswith("net:")]
        elif line.startswith("comment:"):
            match = COMMENT.search(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            current["capacity"], current["usage"], current["overflow"] = map(int, match.groups())
        elif line.startswith("bbox"):
            match = BOX.search(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            xmin, ymin, xmax, ymax = map(float, match.groups())
            current["x"], current["y"] = (xmin + xmax) / 2, (ymin + ymax) / 2
        else:
            fail(f"unparsed line in {path}: {line}")
    for entry in entries:
        if "overflow" not in entry or "x" not in entry:
            fail(f"incomplete entry in {path}")
    return entries


def read_layer_table(log_text):
    """The last per-layer usage table that the router printed."""
    tables = []
    rows = None
    for line in log_text.splitlines():
        match = LAYER_ROW.match(line.strip())
        if match:
            if rows is None:
                rows = []
                tables.append(rows)
            rows.append(match.groups())
        else:
            if rows is not None and not line.startswith("-"):
                rows = None
    tables = [rows for rows in tables if rows and rows[-1][0] == "Total"]
    if not tables:
        fail("no per-layer usage table in the log")
    return tables[-1]


class Floorplan:
    def __init__(self, path, mouth_depth):
        with path.open() as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        boxes = {row["name"]: tuple(float(row[k]) for k in ("xmin", "ymin", "xmax", "ymax")) for row in rows}
        if "core" not in boxes:
            fail(f"no core box in {path}")
        self.core = boxes["core"]
        self.banks = [boxes[r["name"]] for r in rows if r["master"] == "fakeram_256x128"]
        self.stores = [boxes[r["name"]] for r in rows if r["master"] == "fakeregfile_64x64"]
        if len(self.banks) < 2:
            fail(f"fewer than two banks in {path}")
        self.west = min(b[0] for b in self.banks)
        self.east = max(b[2] for b in self.banks)

        # Bank rows, and the gaps between neighbours in a row
        rows_by_y = collections.defaultdict(list)
        for box in self.banks:
            rows_by_y[round(box[1], 1)].append(box)
        if len(rows_by_y) != 2:
            fail(f"banks stand in {len(rows_by_y)} rows, not two")
        lower, upper = sorted(rows_by_y.values(), key=lambda boxes: boxes[0][1])
        self.rows = []
        for boxes, channel_side in ((lower, "top"), (upper, "bottom")):
            boxes.sort()
            ymin = min(b[1] for b in boxes)
            ymax = max(b[3] for b in boxes)
            gaps = [(left[2], right[0]) for left, right in zip(boxes, boxes[1:])]
            self.rows.append({"ymin": ymin, "ymax": ymax, "side": channel_side, "gaps": gaps})
        self.channel = (self.rows[0]["ymax"], self.rows[1]["ymin"])
        self.mouth_depth = mouth_depth
        widths = sorted(right - left for row in self.rows for left, right in row["gaps"])
        self.pin_channel_width = widths[-1]

    @staticmethod
    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    def area(self, x, y):
        if not self.inside(self.core, x, y):
            return "die margin"
        if any(self.inside(box, x, y) for box in self.banks):
            return "over the banks"
        if any(self.inside(box, x, y) for box in self.stores):
            return "over the store-data macros"
        for row in self.rows:
            if not row["ymin"] <= y <= row["ymax"]:
                continue
            for left, right in row["gaps"]:
                if left < x < right:
                    if right - left < self.pin_channel_width / 2:
                        return "between strips"
                    depth = row["ymax"] - y if row["side"] == "top" else y - row["ymin"]
                    return "pin-channel mouths" if depth <= self.mouth_depth else "pin channels, inner part"
        if x < self.west:
            return "west region"
        if x > self.east:
            return "east region"
        if self.channel[0] < y < self.channel[1]:
            return "central channel"
        return "over the banks"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(c).ljust(w) if i == 0 else str(c).rjust(w) for i, (c, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=pathlib.Path, required=True, help="log of the global route")
    parser.add_argument("--name", type=pathlib.Path, required=True, help="congestion report, rounds beside it")
    parser.add_argument("--floorplan", type=pathlib.Path, required=True)
    parser.add_argument("--nets", type=pathlib.Path, required=True)
    parser.add_argument("--mouth-depth", type=float, required=True, help="depth of a pin-channel mouth in um")
    parser.add_argument("--first-routes", default="",
                        help="pattern for the router's line on its first routes, tracks and edges as groups")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    log_text = args.log.read_text()
    floorplan = Floorplan(args.floorplan, args.mouth_depth)
    out = []
    problems = []

    # ROUNDS
    round_files = {}
    for path in args.name.parent.glob(f"{args.name.stem}-*.rpt"):
        match = re.fullmatch(re.escape(args.name.stem) + r"-(\d+)\.rpt", path.name)
        if match:
            round_files[int(match.group(1))] = path
    if 1 not in round_files:
        fail(f"no report of the first congestion round beside {args.name}")
    first_routes = None
    if args.first_routes:
        if re.compile(args.first_routes).groups != 2:
            fail("the pattern for the first routes needs two groups, tracks and edges")
        match = re.search(args.first_routes, log_text)
        if match:
            first_routes = (int(match.group(1)), int(match.group(2)))
    rounds = []
    if first_routes:
        rounds.append(["first routes (log)", f"{first_routes[1]:,}", f"{first_routes[0]:,}"])
    else:
        problems.append("the overflow of the first routes was not found in the log")
    # Rounds after the overflow falls below ten tracks share one line.
    tail = []
    for number in sorted(round_files):
        entries = read_entries(round_files[number])
        overflow = sum(e["overflow"] for e in entries)
        if tail or (overflow < 10 and number > 1):
            tail.append((number, len(entries), overflow))
            continue
        rounds.append([f"round {number}", f"{len(entries):,}", f"{overflow:,}"])
    if tail:
        rounds.append([f"rounds {tail[0][0]} to {tail[-1][0]}", f"{min(t[1] for t in tail)} to {max(t[1] for t in tail)}",
                       f"{min(t[2] for t in tail)} to {max(t[2] for t in tail)}"])
    # The router writes no final report when it ends without overflow, which its last table then shows.
    layers = read_layer_table(log_text)
    if pathlib.Path(args.name).exists():
        final_entries = read_entries(args.name)
        rounds.append(["end of routing", f"{len(final_entries):,}", f"{sum(e['overflow'] for e in final_entries):,}"])
    elif layers and sum(int(row[6]) for row in layers) == 0:
        rounds.append(["end of routing", "0", "0"])
    else:
        fail(f"{args.name} is missing, and the last table of the log does not show the route ending without overflow")
    out.append(table("Overflow through the global route", ["State", "Edges or entries", "Overflow tracks"], rounds))
    out.append("The first routes give gcell edges (from the log), the rounds the entries of their reports.\n")

    # LAYERS
    layer_rows = [[name, f"{int(resource):,}", f"{int(demand):,}", f"{usage}%", int(horizontal), int(vertical),
                   int(total)] for name, resource, demand, usage, horizontal, vertical, total in layers]
    out.append(table("Usage and overflow by layer at the end of the global route",
                     ["Layer", "Resource", "Demand", "Usage", "Max H", "Max V", "Overflow"], layer_rows))

    # AREAS OF THE FIRST ROUND
    entries = read_entries(round_files[1])
    total = sum(e["overflow"] for e in entries)
    if total <= 0:
        fail("the first round has no overflow to place")
    step = 0.57
    sizes = collections.Counter()
    x = floorplan.core[0] + step / 2
    while x < floorplan.core[2]:
        y = floorplan.core[1] + step / 2
        while y < floorplan.core[3]:
            sizes[floorplan.area(x, y)] += step * step
            y += step
        x += step
    by_area = collections.defaultdict(collections.Counter)
    capacities = collections.defaultdict(list)
    for entry in entries:
        entry["area"] = floorplan.area(entry["x"], entry["y"])
        capacities[(entry["area"], entry["direction"])].append(entry["capacity"])
        by_area[entry["area"]][entry["direction"]] += entry["overflow"]
        by_area[entry["area"]]["edges"] += 1
    area_rows = []
    for name in AREAS:
        counts = by_area.get(name, collections.Counter())
        overflow = counts["Horizontal"] + counts["Vertical"]
        if not overflow and not sizes[name]:
            continue
        density = overflow / sizes[name] * 100 if sizes[name] else 0.0
        horizontal = sorted(capacities[(name, "Horizontal")])
        median = str(horizontal[len(horizontal) // 2]) if horizontal else "-"
        area_rows.append([name, f"{sizes[name]:,.0f}", counts["edges"], counts["Horizontal"], counts["Vertical"],
                          overflow, f"{100.0 * overflow / total:.1f}%", f"{density:.1f}", median])
    out.append(table("Overflow of the first congestion round by area of the floorplan",
                     ["Area", "um2", "Edges", "H tracks", "V tracks", "Tracks", "Share", "Per 100 um2",
                      "H capacity"],
                     area_rows))
    out.append(f"Pin-channel mouths are the last {args.mouth_depth:g} um of each pin channel "
               f"({floorplan.pin_channel_width:.2f} um wide) before the central channel. The rounds run on the "
               "plane, so their overflow has a direction but no layer. H capacity is the median track count "
               "of the overflowing horizontal edges.\n")

    # NETS OF THE FIRST ROUND
    with args.nets.open() as handle:
        bus_of = {row["net"]: row for row in csv.DictReader(handle, delimiter="\t")}
    nets = collections.defaultdict(set)
    hits = collections.Counter()
    weighted = collections.Counter()
    cross = collections.defaultdict(collections.Counter)
    other_sources = collections.Counter()
    other_seen = set()
    for entry in entries:
        if not entry["nets"]:
            problems.append("an overflowing gcell edge lists no nets")
            continue
        share = entry["overflow"] / len(entry["nets"])
        for net in entry["nets"]:
            row = bus_of.get(net)
            if row is None or row["bus"] not in BUSES:
                fail(f"net {net} has no bus in {args.nets}")
            bus = row["bus"]
            nets[bus].add(net)
            hits[bus] += 1
            weighted[bus] += share
            cross[entry["area"]][bus] += share
            if bus == "other" and net not in other_seen:
                other_seen.add(net)
                other_sources[row.get("owner") or "top level"] += 1
    all_hits = sum(hits.values())
    bus_rows = [[BUS_LABELS[bus], len(nets[bus]), hits[bus], f"{100.0 * hits[bus] / all_hits:.1f}%",
                 f"{weighted[bus]:,.0f}", f"{100.0 * weighted[bus] / total:.1f}%"] for bus in BUSES]
    out.append(table("Nets through the overflowing gcell edges of the first round",
                     ["Bus", "Nets", "Edge crossings", "Share", "Overflow tracks", "Share"], bus_rows))
    out.append("Each edge's overflow is split evenly among the nets that cross it. Nets of the group other, "
               "by the module of their source (or of most loads, for a source at the top level): "
               + ", ".join(f"{k} {v}" for k, v in other_sources.most_common(8)) + ".\n")
    cross_rows = []
    for name in AREAS:
        if name in cross:
            cross_rows.append([name] + [f"{cross[name][bus]:,.0f}" for bus in BUSES])
    out.append(table("Overflow tracks of the first round by area and bus",
                     ["Area"] + [bus.replace("_", " ") for bus in BUSES], cross_rows))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out))
    print("\n".join(out))
    if problems:
        for problem in problems:
            print(f"congestion_table: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
