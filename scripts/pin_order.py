#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
RTL = "rtl/swiftlet_stb.sv"
TABLE = "flow/pin_order.tsv"
DOCUMENT = "doc/pin_order.rst"
TOP = "swiftlet_stb"

# EDGES, BANDS AND GROUPS
# Each edge is read in the direction of rising coordinate, south to north on
# the west and east edges and west to east on the north and south edges.
# Groups follow one another in that direction, and the bits of every bus
# rise with it. A band is a stretch of edge whose pins are spread evenly
# over it, and its layers alternate from pin to pin.
EDGES = [
    ("west", "south to north", [
        ("south", [
            ("acquire replay and release", ["ld_replay_valid", "ld_replay_id", "ld_acq_free_valid", "ld_acq_free_id"]),
            ("snoop notice", ["st_inv_valid", "st_inv_addr"]),
            ("store data, low half", ["st_data[63:0]"]),
        ]),
        ("channel", [
            ("load port 1 request", ["ld1_req_valid", "ld1_req_ready", "ld1_req_acq", "ld1_req_id", "ld1_req_way",
                                     "ld1_req_addr"]),
            ("load port 1 response", ["ld1_rsp_valid", "ld1_rsp_acq", "ld1_rsp_id", "ld1_rsp_data"]),
            ("core clock and reset", ["clk", "rst_n"]),
            ("load port 0 response", ["ld0_rsp_data", "ld0_rsp_id", "ld0_rsp_acq", "ld0_rsp_valid"]),
            ("load port 0 request", ["ld0_req_addr", "ld0_req_way", "ld0_req_id", "ld0_req_acq", "ld0_req_ready",
                                     "ld0_req_valid"]),
        ]),
        ("north", [
            ("store data, high half", ["st_data[127:64]"]),
            ("store retire", ["st_mask", "st_addr", "st_way", "st_fence", "st_valid", "st_ready"]),
        ]),
    ]),
    ("east", "south to north", [
        ("south", [
            ("register port", ["reg_clk", "reg_rst_n", "rp_req", "rp_ack", "rp_write", "rp_addr", "rp_wdata",
                               "rp_rdata"]),
            ("eviction control", ["l2_evd_valid", "l2_evd_id", "l2_evd_word", "l2_evd_credit"]),
        ]),
        ("channel", [
            ("eviction data", ["l2_evd_data"]),
            ("fill data", ["l2_fill_data"]),
        ]),
        ("north", [
            ("fill control", ["l2_fill_valid", "l2_fill_set", "l2_fill_way", "l2_fill_word", "l2_fill_credit"]),
            ("snoop request", ["l2_snp_valid", "l2_snp_addr", "l2_snp_way", "l2_snp_type", "l2_snp_id",
                               "l2_snp_credit"]),
            ("snoop response and link", ["l2_rsp_valid", "l2_rsp_id", "l2_rsp_nack", "l2_link_up"]),
            # Scan stays at the north end. From the south end the inputs of the north-west chains ran about
            # 430 um, and repair drove them through clock inverters, which the floorplan check's chain trace
            # does not follow.
            ("scan", ["scan_en", "scan_in", "scan_out"]),
        ]),
    ]),
    ("north", "west to east", [
        ("columns", [
            ("fill bus in", ["fb_in_valid", "fb_in_data"]),
        ]),
    ]),
    ("south", "west to east", [
        ("columns", [
            ("fill bus out", ["fb_out_valid", "fb_out_data"]),
        ]),
    ]),
]
LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}

# OUTLINE
# Figures of the frozen outline, used only for the spans in the document.
# The floorplan takes every position from the die and the placed macros.
DIE = (298.08, 200.88)
CORE_MARGIN = 2.16
BANK = (16.72, 84.0)
STORE_DATA_HEIGHT = 28.0
HALO = 2.0
CORNER = 4.0
PIN_CHANNEL = 20.0
ARRAY_LLX = 67.176
STRIP = 54.486


# PORTS
def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{TOP}\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no port list of {TOP} in {path}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not match:
            raise ValueError(f"unparsed port line: {line}")
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, None if msb is None else (int(lsb), int(msb)))
    return ports


def bits(ports, item):
    match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", item)
    name = match.group(1)
    if name not in ports:
        raise ValueError(f"group names {name}, which is not a port of {TOP}")
    width = ports[name][1]
    if width is None:
        if match.group(2) is not None:
            raise ValueError(f"{item} slices a one-bit port")
        return [name]
    low, high = width
    if match.group(2) is not None:
        high, low = int(match.group(2)), int(match.group(3))
        if not width[0] <= low <= high <= width[1]:
            raise ValueError(f"{item} is outside {name}[{width[1]}:{width[0]}]")
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def build_order(ports):
    rows = []
    for edge, _, bands in EDGES:
        order = 0
        for band, groups in bands:
            position = 0
            for group, items in groups:
                for item in items:
                    for pin in bits(ports, item):
                        order += 1
                        rows.append({"edge": edge, "band": band, "order": order, "group": group, "pin": pin,
                                     "layer": LAYERS[edge][position % 2], "slot": position})
                        position += 1
    for row in rows:
        row["count"] = sum(1 for other in rows if other["edge"] == row["edge"] and other["band"] == row["band"])

    expected = {pin for name in ports for pin in bits(ports, name)}
    listed = [row["pin"] for row in rows]
    twice = sorted({pin for pin in listed if listed.count(pin) > 1})
    missing = sorted(expected - set(listed))
    if twice or missing:
        raise ValueError("pin order does not cover the ports exactly once: "
                         + ", ".join(f"{pin} twice" for pin in twice[:3])
                         + ", ".join(f"{pin} missing" for pin in missing[:3]))
    return rows


# TABLE
def table_text(rows):
    lines = [f"# Generated by scripts/pin_order.py from {RTL}; run python3 scripts/pin_order.py to regenerate",
             "edge\tband\torder\tgroup\tpin\tlayer"]
    lines += [f"{r['edge']}\t{r['band']}\t{r['order']}\t{r['group']}\t{r['pin']}\t{r['layer']}" for r in rows]
    return "\n".join(lines) + "\n"


def read_table(path):
    """Rows of a pin order table, in the order of the file."""
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        raise ValueError(f"{path} does not name its generator on its first line")
    if len(lines) < 2 or lines[1].split("\t") != ["edge", "band", "order", "group", "pin", "layer"]:
        raise ValueError(f"{path} has no column header")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[2].isdigit() or fields[0] not in LAYERS:
            raise ValueError(f"{path} line {number} is unparsed: {line}")
        rows.append({"edge": fields[0], "band": fields[1], "order": int(fields[2]), "group": fields[3],
                     "pin": fields[4], "layer": fields[5]})
    for edge in LAYERS:
        orders = [r["order"] for r in rows if r["edge"] == edge]
        if orders != list(range(1, len(orders) + 1)):
            raise ValueError(f"{path} numbers the {edge} edge out of sequence")
    return rows


def order_faults(rows, pins, die, tolerance):
    """Faults of placed pins against the table: off their edge, missing, unlisted or out of order.

    pins maps a name to its centre (x, y) in microns, die is (llx, lly, urx, ury).
    """
    faults = []
    listed = {r["pin"] for r in rows}
    faults += [f"{name} is not in the pin order table" for name in sorted(set(pins) - listed)]
    for edge, _, _ in EDGES:
        along = 1 if edge in ("west", "east") else 0
        beyond = "north" if along else "east"
        placed = []
        for row in (r for r in rows if r["edge"] == edge):
            centre = pins.get(row["pin"])
            if centre is None or centre[0] is None:
                faults.append(f"{row['pin']} is not placed")
                continue
            distance = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                        "south": centre[1] - die[1], "north": die[3] - centre[1]}[edge]
            if distance > tolerance:
                faults.append(f"{row['pin']} is not on the {edge} edge")
                continue
            placed.append((centre[along], row["order"], row["pin"]))
        for before, after in zip(placed, placed[1:]):
            if after[0] <= before[0]:
                faults.append(f"{after[2]} (order {after[1]}) at {after[0]:.3f} is not {beyond} of "
                              f"{before[2]} (order {before[1]}) at {before[0]:.3f} on the {edge} edge")
    return faults


# SPANS AT THE FROZEN OUTLINE
def band_intervals():
    top = DIE[1]
    south_row_top = CORE_MARGIN + BANK[1]
    north_row_bottom = top - CORE_MARGIN - BANK[1]
    low_store = (south_row_top - STORE_DATA_HEIGHT, south_row_top)
    high_store = (north_row_bottom, north_row_bottom + STORE_DATA_HEIGHT)
    columns = []
    for way in range(4):
        left = ARRAY_LLX + way * STRIP
        columns += [(left, left + BANK[0]), (left + BANK[0] + PIN_CHANNEL, left + 2 * BANK[0] + PIN_CHANNEL)]
    return {
        ("west", "south"): [(CORNER, low_store[0] - HALO)],
        ("west", "channel"): [(low_store[1] + HALO, high_store[0] - HALO)],
        ("west", "north"): [(high_store[1] + HALO, top - CORNER)],
        ("east", "south"): [(CORNER, south_row_top)],
        ("east", "channel"): [(south_row_top, north_row_bottom)],
        ("east", "north"): [(north_row_bottom, top - CORNER)],
        ("north", "columns"): columns,
        ("south", "columns"): columns,
    }


def position(intervals, slot, count):
    total = sum(high - low for low, high in intervals)
    target = (slot + 0.5) * total / count
    for low, high in intervals:
        if target <= high - low:
            return low + target
        target -= high - low
    return intervals[-1][1]


BAND_TEXT = {
    ("west", "south"): "from the south corner keep-out to the south store-data macro's halo",
    ("west", "channel"): "between the halos of the two store-data macros, level with the central channel",
    ("west", "north"): "from the north store-data macro's halo to the north corner keep-out",
    ("east", "south"): "from the south corner keep-out to the top of the south bank row",
    ("east", "channel"): "level with the central channel, between the two bank rows",
    ("east", "north"): "from the bottom of the north bank row to the north corner keep-out",
    ("north", "columns"): "over the eight bank columns of the north row, not over the pin channels",
    ("south", "columns"): "under the eight bank columns of the south row, at the same x as the north edge",
}


# DOCUMENT
def list_table(widths, header, body):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def pin_runs(pins):
    """Compact text of a group's pins, one bus or one-bit port at a time."""
    runs = []
    for pin in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        if runs and index is not None and runs[-1][0] == name and runs[-1][2] == index - 1:
            runs[-1][2] = index
        else:
            runs.append([name, index, index])
    text = []
    for name, first, last in runs:
        if first is None:
            text.append(f"``{name}``")
        elif first == last:
            text.append(f"``{name}[{first}]``")
        else:
            text.append(f"``{name}[{first}]`` to ``[{last}]``")
    return ", ".join(text)


def document_text(rows):
    intervals = band_intervals()
    along = {"west": "y", "east": "y", "north": "x", "south": "x"}
    lines = [
        "=======================",
        "Swiftlet-STB pin order",
        "=======================",
        "",
        "The pins of Swiftlet-STB are placed in a fixed order along each edge, so that the LSU and L2 can lay out",
        "their own ports to match. The sides are those of *Swiftlet-STB integration notes*, section Pin sides.",
        "Along each edge the interface groups follow the data flow:",
        "",
        "* The store data enters just below the south store-data macro (bits 0 to 63) and just above the north",
        "  one (bits 64 to 127), the macros that hold those halves. No pin sits at the height of a store-data",
        "  macro, because the macro blocks M4 there.",
        "* Load requests and responses enter level with the central channel, where the load pipes and the load",
        "  data registers sit, with the response data of both ports on either side of ``clk`` and ``rst_n`` at",
        "  the middle of the west edge.",
        "* The L2 fill and eviction data enter level with the central channel on the east edge, with their",
        "  control next to them. The register port keeps to the south end and scan to the north end.",
        "* The fill bus is spread over the bank columns, in the same bit order on both edges, so that",
        "  ``fb_in_data[i]`` lies straight above ``fb_out_data[i]``.",
        "",
        "Each edge is read in the direction of rising coordinate: the west and east edges from south to north,",
        "the north and south edges from west to east. The bits of every bus rise in that direction. An edge is cut",
        "into bands, and the pins of a band are spread evenly over it, on alternate layers (M4 and M6 on the west",
        "and east edges, M5 and M7 on the north and south edges), each on a routing track. The floorplan takes",
        "every band from the die and the placed macros, so the order holds when a region changes width. The",
        "spans below are those of the frozen outline, a die of 298.08 x 200.88 um.",
        "",
        "",
        "Bands",
        "=====",
        "",
    ]
    band_rows = []
    for edge, _, bands in EDGES:
        for band, _ in bands:
            count = sum(1 for r in rows if r["edge"] == edge and r["band"] == band)
            spans = ", ".join(f"{low:.2f} to {high:.2f}" for low, high in intervals[(edge, band)])
            if len(intervals[(edge, band)]) > 2:
                first, last = intervals[(edge, band)][0], intervals[(edge, band)][-1]
                spans = f"{first[0]:.2f} to {last[1]:.2f} in {len(intervals[(edge, band)])} columns"
            band_rows.append([edge.capitalize(), band, BAND_TEXT[(edge, band)], str(count),
                              f"{along[edge]} {spans}"])
    lines += list_table([8, 8, 50, 8, 26], ["Edge", "Band", "Extent", "Pins", "Span (um)"], band_rows)

    for edge, direction, bands in EDGES:
        title = f"{edge.capitalize()} edge, {direction}"
        lines += ["", "", title, "=" * len(title), ""]
        body = []
        edge_rows = [r for r in rows if r["edge"] == edge]
        groups = []
        for row in edge_rows:
            if not groups or groups[-1]["group"] != row["group"]:
                groups.append({"group": row["group"], "band": row["band"], "rows": []})
            groups[-1]["rows"].append(row)
        for group in groups:
            members = group["rows"]
            band = intervals[(edge, group["band"])]
            first = position(band, members[0]["slot"], members[0]["count"])
            last = position(band, members[-1]["slot"], members[-1]["count"])
            layers = sorted({r["layer"] for r in members})
            body.append([f"{members[0]['order']} to {members[-1]['order']}" if len(members) > 1
                         else str(members[0]["order"]),
                         group["group"].capitalize(), pin_runs([r["pin"] for r in members]), str(len(members)),
                         " and ".join(layers), f"{group['band']}, {along[edge]} {first:.1f} to {last:.1f}"])
        lines += list_table([10, 18, 38, 6, 10, 18], ["Order", "Group", "Pins", "Count", "Layers", "Span (um)"],
                            body)

    lines += [
        "",
        "",
        "Regenerating",
        "============",
        "",
        "This page and the table that the floorplan reads (``flow/pin_order.tsv``) are generated by",
        "``scripts/pin_order.py`` from the port list of the RTL and the groups that it holds. After a change to",
        "the ports or the groups, run ``python3 scripts/pin_order.py`` and commit both outputs.",
        "``python3 scripts/pin_order.py --check`` fails when the committed files differ from what it would write.",
        "The floorplan and layout checks compare the placed pins with the table, edge by edge.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the committed outputs instead of writing them")
    args = parser.parse_args()

    try:
        rows = build_order(read_ports(os.path.join(ROOT, RTL)))
    except (OSError, ValueError) as error:
        print(f"pin_order: {error}")
        return 1
    outputs = {TABLE: table_text(rows), DOCUMENT: document_text(rows)}

    if args.check:
        stale = []
        for name, text in outputs.items():
            path = os.path.join(ROOT, name)
            if not os.path.isfile(path):
                stale.append(f"{name} is missing")
                continue
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(f"{name} differs")
        for line in stale:
            print(f"FAIL pin_order: {line}")
        print(f"pin_order: {len(stale)} of {len(outputs)} outputs stale")
        return 1 if stale else 0

    for name, text in outputs.items():
        with open(os.path.join(ROOT, name), "w") as handle:
            handle.write(text)
    edges = ", ".join(f"{edge} {sum(1 for r in rows if r['edge'] == edge)}" for edge in LAYERS)
    print(f"pin_order: {len(rows)} pins ({edges}) written to {TABLE} and {DOCUMENT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
