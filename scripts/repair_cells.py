#!/usr/bin/env python3
import argparse
import collections
import re
import os
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLASSES = [
    ("setup repair buffers", ("rebuffer", "split")),
    ("design repair buffers", ("load_slew", "wire", "max_length", "fanout")),
    ("hold cells", ("hold",)),
    ("port buffers", ("input", "output")),
    ("remapped gates", ("remap",)),
    ("clock tree", ("clkbuf", "clkload", "clkinv")),
    ("spares", ("spare_",)),
]
BUFFER_CLASSES = {"setup repair buffers", "design repair buffers", "hold cells", "port buffers", "clock tree"}
SLACK_BINS = [0, 10, 20, 40, 80, 160, 320]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def cell_class(name, cell):
    leaf = name.split(".")[-1]
    for label, prefixes in CLASSES:
        if leaf.startswith(prefixes):
            return label
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "synthesized logic"


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"repair cells: {error}")
    module = text.find("module ")
    if module < 0:
        sys.exit(f"repair cells: {path} holds no module")
    cells = {}
    for match in INSTANCE.finditer(text, module):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                for index, part in enumerate(net.strip("{}").split(",")):
                    pins[f"{pin}[{index}]"] = part.strip()
            else:
                pins[pin] = net
        cells[name.lstrip("\\").strip()] = (cell, pins)
    if not cells:
        sys.exit(f"repair cells: no instance read from {path}")
    return cells


def read_slack(path):
    slack = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"repair cells: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "slack_ps"]:
        sys.exit(f"repair cells: {path} has no slack table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"repair cells: {path} line {number} is not instance, cell, slack")
        try:
            slack[fields[0]] = float(fields[2]) if fields[2] else None
        except ValueError:
            sys.exit(f"repair cells: {path} line {number} has slack {fields[2]!r}")
    if not slack:
        sys.exit(f"repair cells: {path} is empty")
    return slack


def slack_bin(value):
    if value is None:
        return "untimed"
    for bound in SLACK_BINS:
        if value < bound:
            return f"<{bound}"
    return f">={SLACK_BINS[-1]}"


def root_group(name, cells):
    if name not in cells:
        port = re.sub(r"\[\d+\]$", "", name)
        for prefix in ("l2_snp_", "l2_fill_", "l2_evd_", "fb_in_", "st_", "ld0_", "ld1_", "rp_", "scan_"):
            if port.startswith(prefix):
                return f"port {prefix}*"
        return "port, other"
    cell, _ = cells[name]
    unit = re.sub(r"\\?\[.*", "", name.split(".")[0])
    kind = "register" if cell_class(name, cell) == "registers" else "macro" if cell.startswith("fake") else "logic"
    return f"{kind} in {unit}" if "." in name else f"{kind}, top"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                               for i, (value, width) in enumerate(zip(row, widths))))
        if row is header:
            lines.append("  ".join("-" * width for width in widths))
    return lines + [""]


# INPUTS
# The header names each input relative to the checkout, as make gives it, and never a machine's own folder.
def checkout_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    relative = os.path.relpath(os.path.abspath(path), root)
    return os.path.basename(path) + " (outside the checkout)" if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, help="NAME=netlist.v, in flow order")
    parser.add_argument("--slack", required=True, help="instance, cell, slack_ps table of the last stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        if "=" not in entry:
            sys.exit(f"repair cells: stage {entry!r} is not NAME=netlist")
        name, path = entry.split("=", 1)
        stages.append((name, read_netlist(path)))
    slack = read_slack(args.slack)
    last_name, last = stages[-1]
    missing = [name for name in last if name not in slack]
    if missing:
        sys.exit(f"repair cells: {len(missing)} cells of {last_name} have no slack line, such as {missing[0]}")

    # CELLS BY STAGE
    labels = [label for label, _ in CLASSES] + ["registers", "clock gates", "synthesized logic"]
    added_at = {}
    rows = []
    previous = {}
    counts = {label: [] for label in labels}
    for stage, cells in stages:
        for label in labels:
            present = [name for name in cells if cell_class(name, cells[name][0]) == label]
            new = [name for name in present if name not in previous]
            gone = [name for name in previous if name not in cells and cell_class(name, previous[name][0]) == label]
            counts[label].append(f"{len(present)} (+{len(new)} -{len(gone)})")
        for name in cells:
            if name not in previous:
                added_at.setdefault(name, stage)
        previous = cells
    for label in labels:
        rows.append([label] + counts[label])
    lines = table("Cells at the end of each stage (added, removed)", ["class"] + [s for s, _ in stages], rows)

    # ROOTS OF THE REPAIR BUFFERS
    drivers = {}
    loads = collections.Counter()
    for name, (cell, pins) in last.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("fake") and "out" in pin.lower()):
                drivers[net] = name
            elif net:
                loads[net] += 1

    def root_of(name):
        steps = 0
        while name in last and cell_class(name, last[name][0]) in BUFFER_CLASSES and steps < 100:
            net = last[name][1].get("A")
            if net is None:
                return None, None
            if net not in drivers:
                return re.sub(r"^\\", "", net), None
            name = drivers[net]
            steps += 1
        return name, slack.get(name)

    bins = [slack_bin(None)] + [f"<{bound}" for bound in SLACK_BINS] + [f">={SLACK_BINS[-1]}"]
    for label in ("setup repair buffers", "design repair buffers", "hold cells"):
        members = [name for name in last if cell_class(name, last[name][0]) == label]
        by_stage = collections.defaultdict(collections.Counter)
        by_root = collections.defaultdict(collections.Counter)
        own = collections.Counter()
        fanout = collections.Counter()
        for name in members:
            root, root_slack = root_of(name)
            by_stage[added_at.get(name, "?")][slack_bin(root_slack)] += 1
            by_root[root_group(root, last) if root else "unknown"][slack_bin(root_slack)] += 1
            own[slack_bin(slack.get(name))] += 1
            output = last[name][1].get("Y")
            fanout[min(loads.get(output, 0), 10)] += 1
        if not members:
            continue
        lines += table(f"{label}: {len(members)} cells by the stage that added them and the slack (ps) at their root driver",
                       ["stage"] + bins + ["all"],
                       [[stage] + [by_stage[stage][b] for b in bins] + [sum(by_stage[stage].values())]
                        for stage, _ in stages if by_stage[stage]])
        ranked = sorted(by_root.items(), key=lambda item: -sum(item[1].values()))
        lines += table(f"{label}: root drivers by unit or port group (slack at the root)",
                       ["root"] + bins + ["all"],
                       [[root] + [counter[b] for b in bins] + [sum(counter.values())] for root, counter in ranked[:20]])
        lines += table(f"{label}: slack (ps) at the cell's own output", bins,
                       [[own[b] for b in bins]])
        lines += table(f"{label}: loads of the cell's output net (10 stands for 10 or more)",
                       [str(n) for n in range(11)], [[fanout[n] for n in range(11)]])

    inputs = ", ".join([checkout_path(args.slack)] + [checkout_path(item.split("=", 1)[1]) for item in args.stage])
    with open(args.out, "w") as out:
        out.write(f"Generated by scripts/repair_cells.py from {inputs}; do not edit.\n\n" + "\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
