#!/usr/bin/env python3
"""Sorts the worst setup path of each endpoint (flow/report_paths.tcl) into the block's path classes, and
gives each class its endpoints, worst slack, total negative slack and the shares of its worst path's delay."""
import argparse
import re
import sys

MACROS = ("fakeram_256x128", "fakeregfile_64x64")

# CLASSES
# The first class that a path matches takes it. A test sees the start and end pin names and the path's
# points (pin, reference, direction).
def is_bank(point):
    return point[2] == "fakeram_256x128"


def is_store_data(point):
    return point[2] == "fakeregfile_64x64"


def is_port(point):
    return "/" not in point[0]


CLASSES = [
    ("load request to snoop slots",
     lambda s, e, p: re.match(r"ld[01]_req_", s) and e.startswith("u_snoop_ctrl.")),
    ("L2 fill valid to fill pending flags",
     lambda s, e, p: s.startswith("l2_fill") and e.startswith("u_fill_evict.fill_pending")),
    ("load request to bank address",
     lambda s, e, p: (re.match(r"ld[01]_req_", s) or s.startswith("u_load_pipe")) and is_bank(p[-1])),
    ("bank read to load flop",
     lambda s, e, p: is_bank(p[0]) and e.startswith("u_load_pipe")),
    ("other LSU inputs (st_*, ldP_req_*)",
     lambda s, e, p: is_port(p[0]) and re.match(r"(st_|ld[01]_req_)", s)),
    ("snoop compare (queue, acquire table)",
     lambda s, e, p: any(n.startswith(("u_snoop_ctrl.", "u_acquire_table.")) for n in (s, e))
     and not is_port(p[0]) and not is_port(p[-1])),
    ("commit read-modify-write",
     lambda s, e, p: any(n.startswith("u_commit_ctrl.") for n in (s, e)) or is_bank(p[-1]) or is_bank(p[0])),
    ("store-data macros",
     lambda s, e, p: any(is_store_data(point) for point in p)),
    ("fill bus stages",
     lambda s, e, p: any(n.startswith(("u_fill_bus_pipe.", "fb_")) for n in (s, e))),
    ("other ports",
     lambda s, e, p: is_port(p[0]) or is_port(p[-1])),
    ("other register paths", lambda s, e, p: True),
]


def read_paths(path):
    paths = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path" and len(fields) == 4:
                paths.append({"slack": float(fields[1]), "start": fields[2], "end": fields[3], "points": []})
            elif fields[0] == "point" and len(fields) == 5 and paths:
                paths[-1]["points"].append((fields[2], float(fields[1]), fields[3], fields[4]))
            else:
                sys.exit(f"path_classes: line {number} of {path} is not a path or a point: {line[:80]!r}")
    if not paths:
        sys.exit(f"path_classes: no paths in {path}")
    return paths


def shares(points):
    """Delay of the data path by kind: launch (input delay or clock to output), macro, cell and wire."""
    parts = {"launch": 0.0, "macro": 0.0, "cell": 0.0, "wire": 0.0}
    first = points[0]
    parts["macro" if first[2] in MACROS else "launch"] += first[1]
    for before, point in zip(points, points[1:]):
        delta = point[1] - before[1]
        if point[3] == "input" or is_port(point):
            parts["wire"] += delta
        elif point[2] in MACROS:
            parts["macro"] += delta
        else:
            parts["cell"] += delta
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    paths = read_paths(args.paths)
    table = {name: [] for name, _ in CLASSES}
    for path in paths:
        start = path["start"].split("/")[0]
        end = path["end"]
        points = [(name, arrival, ref, direction) for name, arrival, ref, direction in path["points"]]
        for name, test in CLASSES:
            if test(start, end, points):
                table[name].append(path)
                break

    lines = [args.title, "",
             f"{'class':40s} {'ends':>6s} {'failing':>7s} {'WNS ps':>8s} {'TNS ps':>10s}   "
             f"{'launch':>6s} {'macro':>6s} {'cell':>6s} {'wire':>6s}  worst path"]
    for name, _ in CLASSES:
        group = table[name]
        if not group:
            lines.append(f"{name:40s} {0:6d}")
            continue
        worst = min(group, key=lambda p: p["slack"])
        failing = [p["slack"] for p in group if p["slack"] < 0]
        part = shares(worst["points"])
        lines.append(f"{name:40s} {len(group):6d} {len(failing):7d} {worst['slack']:8.1f} {sum(failing):10.1f}   "
                     f"{part['launch']:6.0f} {part['macro']:6.0f} {part['cell']:6.0f} {part['wire']:6.0f}  "
                     f"{worst['start']} -> {worst['end']} ({len(worst['points'])} points)")
    lines += ["", f"{len(paths)} endpoints read; a class's TNS sums the failing endpoints among them. The shares split "
              "the worst path's data arrival in ps: launch (input delay, or clock arrival and clock to output), "
              "macro access, cell and wire delay."]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
