#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

import pin_order

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0   # cells grow by tree and repair after placement
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
MACRO_HALO_UM = 2.0
PIN_CHANNEL_UM = 20.0
CHANNEL_ROWS_UM = 16.0
GEOMETRY_TOLERANCE_UM = 0.1
CHANNEL_DENSITY_TOLERANCE_PCT = 10.0  # repair buffers added after global placement
ECO_SITES_PER_WAY = 320
ECO_SITES_TOLERANCE = 0.2
SCAN_CHAINS = 17
TOP_LAYER = "M7"
CLOCK_PIN_WINDOW = 0.05          # share of the die height either side of the middle
PIN_EDGE_UM = 1.0                # a pin to its die edge
# Release 1.1's outline, which the chip floorplan and the pin order of the LSU and L2 owners assume. Every
# grade keeps it: the die, and the core that its rows cover.
RELEASE_DIE_UM = (0.0, 0.0, 298.08, 200.88)
RELEASE_CORE_UM = (2.16, 2.16, 295.92, 198.72)
PIN_ORDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "pin_order.tsv")

BANK = "fakeram_256x128"
STORE_DATA = "fakeregfile_64x64"
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27

PIN_SIDES = [
    (["clk", "rst_n"], "west"),
    (["st_*", "ld*"], "west"),
    (["l2_*", "rp_*", "scan_*", "reg_clk", "reg_rst_n"], "east"),
    (["fb_in_*"], "north"),
    (["fb_out_*"], "south"),
]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


# LEF
def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(lambda: defaultdict(list))
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "RECT" and macro in (BANK, STORE_DATA) and pin:
                    pins[macro][pin].append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "OBS":
                    pin = None
    return sizes, pins


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit("check_floorplan: DEF has no UNITS")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit("check_floorplan: DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + ROW_HEIGHT_UM))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        pins[words[1]] = {
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layers": layers,
            "special": "+ SPECIAL" in statement,
        }
    design["pins"] = pins

    blockages = []
    for statement in def_statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not statement.startswith("- PLACEMENT") or not rect:
            continue
        partial = re.search(r"\+ PARTIAL ([\d.]+)", statement)
        blockages.append({
            "box": tuple(int(v) / scale for v in rect.groups()),
            "partial": float(partial.group(1)) if partial else None,
            "soft": "+ SOFT" in statement,
        })
    design["blockages"] = blockages

    nets = {}
    net_layers = set()
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        net_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["nets"] = nets
    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["net_layers"] = net_layers
    design["special_layers"] = special_layers
    return design


# SETTINGS
def read_settings(paths):
    """The settings of the make includes in their order; a later file holds over an earlier one."""
    settings = {}
    for path in paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# GEOMETRY
def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def transform(point, orient, width, height):
    x, y = point
    return {
        "N": (x, y), "FN": (width - x, y), "FS": (x, height - y), "S": (width - x, height - y),
    }[orient]


def pin_centre(component, lef_pins, pin, sizes):
    rects = lef_pins[component["master"]][pin]
    width, height = sizes[component["master"]]
    points = [transform(((r[0] + r[2]) / 2, (r[1] + r[3]) / 2), component["orient"], width, height)
              for r in rects]
    return (component["x"] + sum(p[0] for p in points) / len(points),
            component["y"] + sum(p[1] for p in points) / len(points))


def near(value, target, tolerance=GEOMETRY_TOLERANCE_UM):
    return abs(value - target) <= tolerance


def bank_slot(name):
    numbers = [int(n) for n in re.findall(r"\d+", name)]
    if len(numbers) >= 2:
        return numbers[0], numbers[1]
    if len(numbers) == 1:
        return numbers[0] // 4, numbers[0] % 4
    return None


# CHECKS
def check_settings(report, settings):
    expected = {"CORE_UTILIZATION": UTILIZATION_PCT, "PIN_CHANNEL_WIDTH": PIN_CHANNEL_UM,
                "MACRO_HALO": MACRO_HALO_UM}
    for name, value in expected.items():
        given = settings.get(name)
        try:
            ok = given is not None and float(given) == value
        except ValueError:
            ok = False
        report.result(f"settings:{name}", ok, f"{given} (target {value:g})")
    ratio = settings.get("CORE_ASPECT_RATIO")
    try:
        ok = ratio is not None and near(1.0 / float(ratio), ASPECT, ASPECT_TOLERANCE)
    except (ValueError, ZeroDivisionError):
        ok = False
    report.result("settings:CORE_ASPECT_RATIO", ok, f"height over width {ratio} (target 1/{ASPECT:g})")
    layer = settings.get("MAX_ROUTING_LAYER")
    report.result("settings:MAX_ROUTING_LAYER", layer == TOP_LAYER, f"{layer} (target {TOP_LAYER})")


def check_outline(report, design, sizes, core):
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.result("aspect", near(aspect, ASPECT, ASPECT_TOLERANCE),
                  f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {ASPECT:g}:1)")
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            report.result("utilization", False, f"no LEF size for {master}")
            return
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    pct = 100.0 * used / (width * height)
    report.result("utilization", abs(pct - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{pct:.1f}% cells, taps and macros over the core "
                  f"(target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g})")


def check_release_outline(report, design, core):
    die_ok = all(near(a, b, 0.001) for a, b in zip(design["die"], RELEASE_DIE_UM))
    core_ok = all(near(a, b, 0.001) for a, b in zip(core, RELEASE_CORE_UM))
    report.result("outline:release", die_ok and core_ok,
                  "die {} and core {} um (release 1.1: die {} and core {})".format(
                      " ".join(f"{v:.2f}" for v in design["die"]), " ".join(f"{v:.2f}" for v in core),
                      " ".join(f"{v:.2f}" for v in RELEASE_DIE_UM), " ".join(f"{v:.2f}" for v in RELEASE_CORE_UM)))


def check_keepouts(report, design, sizes, macros):
    short = [name for name, c in macros.items()
             if not c["halo"] or min(c["halo"]) < MACRO_HALO_UM - 1e-6]
    report.result("keepout:halo", not short,
                  f"{len(macros) - len(short)} of {len(macros)} macros with a {MACRO_HALO_UM:g} um halo"
                  + (f", missing on {short[0]}" if short else ""))
    intruding = 0
    for component in macros.values():
        box = box_of(component, sizes)
        grown = (box[0] - MACRO_HALO_UM + 0.01, box[1] - MACRO_HALO_UM + 0.01,
                 box[2] + MACRO_HALO_UM - 0.01, box[3] + MACRO_HALO_UM - 0.01)
        intruding += sum(1 for row in design["rows"] if overlap_area(row, grown) > 0)
    report.result("keepout:rows", intruding == 0, f"{intruding} rows inside a macro halo")
    # The pin-channel limits are partial blockages that global placement keeps to and the flow removes before
    # legalization, so a placed DEF holds only the hard ones. The limit itself is held by channels:density.
    hard = [b for b in design["blockages"] if b["partial"] is None and not b["soft"]]
    report.result("keepout:blockages", bool(hard), f"{len(hard)} hard placement blockages")


def check_pins(report, design, die):
    placed = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in placed.items() if pin["x"] is None]
    report.result("pins:placed", not unplaced,
                  f"{len(placed) - len(unplaced)} of {len(placed)} signal pins placed")
    wrong = []
    for name, pin in placed.items():
        if pin["x"] is None:
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        for patterns, wanted in PIN_SIDES:
            if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                if side != wanted:
                    wrong.append(f"{name} on {side}, not {wanted}")
                break
        else:
            wrong.append(f"{name} has no assigned side")
    report.result("pins:sides", not wrong,
                  f"{len(wrong)} pins off their side" + (f", first {wrong[0]}" if wrong else ""))
    middle = (die[1] + die[3]) / 2
    window = CLOCK_PIN_WINDOW * (die[3] - die[1])
    for name in ("clk", "rst_n"):
        pin = placed.get(name)
        ok = pin is not None and pin["y"] is not None and abs(pin["y"] - middle) <= window
        report.result(f"pins:{name}", ok,
                      f"at y {pin['y'] if pin else None} (middle of the west edge {middle:.1f} +/- {window:.1f})")


def check_pin_order(report, design, die, table_path):
    try:
        table = pin_order.read_table(table_path)
    except (OSError, ValueError) as error:
        report.result("pins:order", False, f"pin order table unreadable, {error}")
        return
    placed = {name: (pin["x"], pin["y"]) for name, pin in design["pins"].items() if not pin["special"]}
    faults = pin_order.order_faults(table, placed, die, PIN_EDGE_UM)
    report.result("pins:order", bool(placed) and not faults,
                  f"{len(table)} pins against the pin order table, {len(faults)} out of place"
                  + (f", first {faults[0]}" if faults else ""))


def check_layers(report, design, settings, tech_layers):
    allowed = tech_layers[:tech_layers.index(TOP_LAYER) + 1] if TOP_LAYER in tech_layers else []
    above = set()
    for pin in design["pins"].values():
        above.update(layer for layer in pin["layers"] if layer not in allowed)
    above.update(layer for layer in design["net_layers"] if layer not in allowed)
    above.update(layer for layer in design["special_layers"] if layer not in allowed)
    report.result("layers", bool(allowed) and not above,
                  f"pins, nets and grid within {TOP_LAYER}" if not above else f"found {sorted(above)}")


def check_banks(report, design, sizes, lef_pins, core):
    banks = {n: c for n, c in design["components"].items() if c["master"] == BANK}
    if len(banks) != 16:
        report.result("macros:banks", False, f"{len(banks)} banks, expected 16")
        return []
    rows = {"north": [], "south": []}
    for name, component in banks.items():
        box = box_of(component, sizes)
        if near(box[3], core[3]):
            rows["north"].append(name)
        elif near(box[1], core[1]):
            rows["south"].append(name)
    flush = len(rows["north"]) == 8 and len(rows["south"]) == 8
    report.result("macros:rows", flush,
                  f"{len(rows['north'])} banks flush north, {len(rows['south'])} flush south (8 each)")
    if not flush:
        return []

    allowed = {"north": ("N", "FN"), "south": ("FS", "S")}
    wrong = [f"{n} {ORIENT_NAMES.get(banks[n]['orient'], banks[n]['orient'])} in the {row} row"
             for row, names in rows.items() for n in names if banks[n]["orient"] not in allowed[row]]
    report.result("macros:orientation", not wrong,
                  "north row R0 or MY, south row MX or R180" if not wrong else wrong[0])

    channel_y = (max(box_of(banks[n], sizes)[3] for n in rows["south"])
                 + min(box_of(banks[n], sizes)[1] for n in rows["north"])) / 2
    away = []
    for name, component in banks.items():
        box = box_of(component, sizes)
        read_y = pin_centre(component, lef_pins, "rd_out", sizes)[1]
        if abs(read_y - channel_y) > abs((box[1] + box[3]) / 2 - channel_y):
            away.append(name)
    report.result("macros:read_data", not away,
                  "read-data pins face the central channel" if not away else f"{away[0]} faces away")

    channels = []
    problems = []
    strips = {}
    for row, names in rows.items():
        names.sort(key=lambda n: banks[n]["x"])
        for pair in range(4):
            left, right = banks[names[2 * pair]], banks[names[2 * pair + 1]]
            left_box, right_box = box_of(left, sizes), box_of(right, sizes)
            left_pins = pin_centre(left, lef_pins, "rd_out", sizes)[0]
            right_pins = pin_centre(right, lef_pins, "rd_out", sizes)[0]
            if not (left_pins > (left_box[0] + left_box[2]) / 2 and right_pins < (right_box[0] + right_box[2]) / 2):
                problems.append(f"{row} pair {pair} does not face its channel")
            gap = right_box[0] - left_box[2]
            if not near(gap, PIN_CHANNEL_UM):
                problems.append(f"{row} pair {pair} channel {gap:.2f} um")
            channels.append({"row": row, "pair": pair, "box": (left_box[2], left_box[1], right_box[0], left_box[3])})
            strips.setdefault(pair, []).append(left_box[0])
            for name in (names[2 * pair], names[2 * pair + 1]):
                slot = bank_slot(name)
                word_row = "north" if slot and slot[1] in (0, 1) else "south"
                if slot and (slot[0] != pair or word_row != row):
                    problems.append(f"{name} (way {slot[0]} word {slot[1]}) in the {row} row of strip {pair}")
    for pair, lefts in strips.items():
        if not near(lefts[0], lefts[1]):
            problems.append(f"strip {pair} rows are not aligned")
    report.result("macros:pairs", not problems,
                  f"8 facing pairs across {PIN_CHANNEL_UM:g} um channels, one strip a way"
                  if not problems else problems[0])
    return channels


def check_channels(report, design, channels):
    taps = [c for c in design["components"].values() if c["master"].startswith("TAPCELL") and c["x"] is not None]
    problems = []
    for channel in channels:
        box = channel["box"]
        inside = [r for r in design["rows"] if overlap_area(r, box) > 0]
        if not inside:
            problems.append(f"{channel['row']} channel {channel['pair']} has no rows")
            continue
        width = max(r[2] for r in inside) - min(r[0] for r in inside)
        if not near(width, CHANNEL_ROWS_UM, 0.2):
            problems.append(f"{channel['row']} channel {channel['pair']} rows {width:.2f} um wide")
        untapped = 0
        for row in inside:
            if not any(row[0] - 0.01 <= t["x"] < row[2] and near(t["y"], row[1], 0.01) for t in taps):
                untapped += 1
        if untapped:
            problems.append(f"{channel['row']} channel {channel['pair']} has {untapped} rows without a tap")
    report.result("channels:rows", not problems,
                  f"{len(channels)} channels with {CHANNEL_ROWS_UM:g} um tapped rows" if not problems else problems[0])


def check_channel_density(report, design, sizes, channels, settings):
    limit = float(settings.get("PIN_CHANNEL_DENSITY", "nan"))
    if limit != limit:
        report.result("channels:density", False, "PIN_CHANNEL_DENSITY is not set")
        return
    hard = [b["box"] for b in design["blockages"] if b["partial"] is None and not b["soft"]]
    worst = (0.0, None)
    for channel in channels:
        box = channel["box"]
        free = sum(overlap_area(row, box) for row in design["rows"])
        free -= sum(overlap_area(blockage, box) for blockage in hard)
        used = 0.0
        for component in design["components"].values():
            if component["x"] is None or component["master"] in (BANK, STORE_DATA) or component["master"] not in sizes:
                continue
            cell = box_of(component, sizes)
            centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                used += (cell[2] - cell[0]) * (cell[3] - cell[1])
        pct = 100.0 * used / free if free > 0 else 100.0
        if pct >= worst[0]:
            worst = (pct, f"{channel['row']} channel {channel['pair']}")
    report.result("channels:density", worst[0] <= limit + CHANNEL_DENSITY_TOLERANCE_PCT,
                  f"fullest pin channel {worst[1]} at {worst[0]:.1f}% "
                  f"(limit {limit:g} + {CHANNEL_DENSITY_TOLERANCE_PCT:g} for repair)")


def check_reserve(report, design, sizes, channels):
    site_area = SITE_WIDTH_UM * ROW_HEIGHT_UM
    hard = [b["box"] for b in design["blockages"] if b["partial"] is None and not b["soft"]]
    cells = [box_of(c, sizes) for c in design["components"].values()
             if c["x"] is not None and c["master"] not in (BANK, STORE_DATA)]
    low = ECO_SITES_PER_WAY * (1 - ECO_SITES_TOLERANCE)
    high = ECO_SITES_PER_WAY * (1 + ECO_SITES_TOLERANCE)
    problems = []
    figures = []
    for way in range(4):
        total = 0
        for channel in (c for c in channels if c["pair"] == way):
            free = 0.0
            for blockage in hard:
                covered = overlap_area(blockage, channel["box"])
                if covered <= 0:
                    continue
                free += covered - sum(overlap_area(blockage, cell) for cell in cells)
            if free <= 0:
                problems.append(f"way {way} has no reserve in its {channel['row']} channel")
            total += round(free / site_area)
        figures.append(total)
        if not low <= total <= high:
            problems.append(f"way {way} keeps {total} free sites")
    report.result("eco_reserve", not problems,
                  f"free sites per way {figures} (target about {ECO_SITES_PER_WAY})" if not problems else problems[0])


def check_scan(report, design):
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    if not scan_flops:
        report.result("scan", True, "no scan flops yet, chains not judged")
        return
    loads = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def next_stage(net):
        found = []
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst in scan_flops and pin == "SI":
                    found.append((inst, pin))
                elif inst in components and PASS_THROUGH.match(components[inst]["master"]) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found

    chained = set()
    problems = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net:
            stages = next_stage(net)
            if len(stages) != 1:
                problems.append(f"chain {chain} branches or stops after {length} flops")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if inst in chained:
                problems.append(f"{inst} is on two chains")
                break
            chained.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        else:
            problems.append(f"chain {chain} has no scan input net")
        lengths.append(length)
    missing = len(scan_flops - chained)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    report.result("scan", not problems,
                  f"{SCAN_CHAINS} chains of {lengths} flops" if not problems else problems[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, nargs="+", help="make includes, later ones holding over earlier ones")
    parser.add_argument("--pin-order", default=os.path.normpath(PIN_ORDER))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    tech = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    macro_lefs = [os.path.join(args.platform, "lef", f"{m}.lef") for m in (BANK, STORE_DATA)]
    for path in [tech] + lefs + macro_lefs + [args.def_file] + args.settings:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    with open(tech) as handle:
        tech_layers = re.findall(r"^LAYER (\S+)\s+TYPE ROUTING", handle.read(), re.M)
    sizes, lef_pins = read_lef_sizes(lefs + macro_lefs)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)

    report = Report()
    rows = design["rows"]
    if not rows:
        sys.exit("check_floorplan: DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    macros = {n: c for n, c in design["components"].items() if c["master"] in (BANK, STORE_DATA)}

    check_settings(report, settings)
    check_outline(report, design, sizes, core)
    check_release_outline(report, design, core)
    check_keepouts(report, design, sizes, macros)
    check_pins(report, design, design["die"])
    check_pin_order(report, design, design["die"], args.pin_order)
    check_layers(report, design, settings, tech_layers)
    channels = check_banks(report, design, sizes, lef_pins, core)
    if channels:
        check_channels(report, design, channels)
        check_channel_density(report, design, sizes, channels, settings)
        check_reserve(report, design, sizes, channels)
    else:
        report.result("channels", False, "no bank pairs to find the channels by")
    check_scan(report, design)

    print(f"check_floorplan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
