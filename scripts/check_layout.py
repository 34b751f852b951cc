#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import pin_order

# TARGETS
SLVT_MAX_PCT = 35.0
BANKS = 16
STORE_DATA_MACROS = 2
EDGE_TOLERANCE_UM = 1.0          # a pin centre to its die edge

BANK = "fakeram_256x128"
STORE_DATA = "fakeregfile_64x64"
READ_PINS = {BANK: "rd_out", STORE_DATA: "rdata_out"}
VT_SUFFIXES = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, figure, why=""):
        if ok:
            print(f"PASS {name}: {figure}")
        else:
            print(f"FAIL {name}: {figure}, {why}" if why else f"FAIL {name}: {figure}")
            self.failed += 1


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing LEF {path}")
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and line.startswith("MACRO"):
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": defaultdict(list), "supply": set()}
                    pin = None
                elif words[0] == "SITE" and line.startswith("SITE"):
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END":
                        site = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[macro]["supply"].add(pin)
                elif words[0] == "RECT" and pin:
                    masters[macro]["pins"][pin].append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = pin = None
                    elif words[1] == pin:
                        pin = None
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE or CLASS")
    return masters, sites


def kind_of(master):
    cls = master["class"]
    if cls.startswith("BLOCK"):
        return "macro"
    if cls == "CORE WELLTAP":
        return "tap"
    if cls == "CORE SPACER":
        return "fill"
    return "logic"


# DEF
def def_sections(path, wanted):
    """Statements of the wanted sections, read up to the nets."""
    sections = {}
    counts = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if current is None:
                words = text.split()
                if not words:
                    continue
                if words[0] in ("UNITS", "DIEAREA", "ROW"):
                    sections.setdefault(words[0], []).append(text)
                elif words[0] in wanted and len(words) >= 2 and words[-1] == ";":
                    current = words[0]
                    counts[current] = int(words[1])
                    sections[current] = []
                elif words[0] in ("SPECIALNETS", "NETS") and all(name in sections for name in wanted):
                    break
                continue
            if text == f"END {current}":
                if statement:
                    raise Unreadable(f"unterminated statement in {current}: {' '.join(statement)[:80]}")
                current = None
                continue
            statement.append(text)
            if text.endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    for name in wanted:
        if name not in sections:
            raise Unreadable(f"DEF has no {name}")
        if len(sections[name]) != counts[name]:
            raise Unreadable(f"DEF {name} holds {len(sections[name])} statements, its header says {counts[name]}")
    return sections


def read_def(path, sites):
    if not os.path.isfile(path):
        raise Unreadable(f"missing DEF {path}")
    sections = def_sections(path, ("COMPONENTS", "PINS"))
    units = re.match(r"UNITS DISTANCE MICRONS (\d+)", " ".join(sections.get("UNITS", [])))
    if not units:
        raise Unreadable("DEF has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", " ".join(sections.get("DIEAREA", [])))
    if not die:
        raise Unreadable("DEF has no rectangular DIEAREA")
    rows = []
    for text in sections.get("ROW", []):
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
        if not row or row.group(1) not in sites:
            raise Unreadable(f"unparsed row or unknown site: {text}")
        x, y, across, up, step_x, step_y = (int(v) for v in row.groups()[1:])
        site_width, site_height = (round(v * scale) for v in sites[row.group(1)])
        rows.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
    if not rows:
        raise Unreadable("DEF has no ROW")

    components = {}
    for text in sections["COMPONENTS"]:
        head = re.match(r"- (\S+) (\S+)", text)
        if not head:
            raise Unreadable(f"unparsed component: {text[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        components[head.group(1).replace("\\", "")] = {
            "master": head.group(2),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for text in sections["PINS"]:
        head = re.match(r"- (\S+) ", text)
        if not head:
            raise Unreadable(f"unparsed pin: {text[:80]}")
        supply = "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        shape = re.search(r"\+ LAYER \S+ (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        x = y = None
        if place:
            x, y = int(place.group(2)), int(place.group(3))
            if shape:
                left, bottom, right, top = (int(v) for v in shape.groups())
                x, y = x + (left + right) / 2, y + (bottom + top) / 2
            x, y = x / scale, y / scale
        pins[head.group(1)] = {"x": x, "y": y, "supply": bool(supply)}

    return {
        "die": tuple(int(v) / scale for v in die.groups()),
        "core": tuple(v / scale for v in (min(r[0] for r in rows), min(r[1] for r in rows),
                                          max(r[2] for r in rows), max(r[3] for r in rows))),
        "components": components,
        "pins": pins,
    }


# SETTINGS
def read_settings(paths):
    """The settings of the make includes in their order; a later file holds over an earlier one."""
    settings = {}
    for path in paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting_number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise Unreadable(f"setting {name} is missing or not a number")


# PIN ORDER TABLE
# The floorplan places the pins from the pin order table beside its script,
# so the sides and the order are read back from that table.
def read_pin_table(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing pin order table {path}")
    try:
        return pin_order.read_table(path)
    except ValueError as error:
        raise Unreadable(str(error))


# CHECKS
def check_utilization(report, design, masters, settings):
    target = setting_number(settings, "CORE_UTILIZATION")
    growth = setting_number(settings, "CELL_AREA_GROWTH")
    # The target already counts the cells of the tree and the repairs and has
    # no upper limit of its own, so the design may use the cell-area growth
    # allowance on top of it. Taps count, as sign-off counts them.
    bound = target * growth
    area = Counter()
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        area[kind_of(master)] += width * height
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = area["logic"] + area["tap"] + area["macro"]
    pct = 100.0 * used / core_area
    figure = (f"{pct:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
              f"(cells {area['logic']:.0f}, taps {area['tap']:.0f}, macros {area['macro']:.0f} um2; "
              f"fill and decap {area['fill']:.0f} um2 left out), at most {bound:.1f}% "
              f"(CORE_UTILIZATION {target:g} x CELL_AREA_GROWTH {growth:g})")
    report.result("utilization", pct <= bound, figure, "above the target and its growth allowance")


def check_vt(report, design, masters):
    shares = Counter()
    unknown = []
    for component in design["components"].values():
        name = component["master"]
        if kind_of(masters[name]) != "logic":
            continue
        for suffix, vt in VT_SUFFIXES:
            if name.endswith(suffix):
                shares[vt] += 1
                break
        else:
            unknown.append(name)
    total = sum(shares.values()) + len(unknown)
    if not total or unknown:
        report.result("vt_mix", False, f"{len(unknown)} of {total} cells", "of no known Vt"
                      + (f", first {unknown[0]}" if unknown else ""))
        return
    pct = {vt: 100.0 * shares[vt] / total for _, vt in VT_SUFFIXES}
    figure = (f"SLVT {pct['SLVT']:.1f}% ({shares['SLVT']} of {total} cells), LVT {pct['LVT']:.1f}%, "
              f"RVT {pct['RVT']:.1f}%, SLVT at most {SLVT_MAX_PCT:g}%")
    report.result("vt_mix", pct["SLVT"] <= SLVT_MAX_PCT, figure, "too many SLVT cells")


def check_pin_sides(report, design, table):
    die = design["die"]
    sides = {row["pin"]: row["edge"] for row in table}
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    wrong = []
    for name, pin in sorted(signal.items()):
        wanted = sides.get(name)
        if wanted is None:
            wrong.append(f"{name} has no side")
            continue
        if pin["x"] is None:
            wrong.append(f"{name} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_TOLERANCE_UM:
            wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) is on no edge")
        elif side != wanted:
            wrong.append(f"{name} on the {side} edge, not {wanted}")
    counts = Counter(sides.values())
    edges = ", ".join(f"{counts[edge]} {edge}" for edge in ("west", "east", "north", "south"))
    report.result("pin_sides", bool(signal) and not wrong,
                  f"{len(signal) - len(wrong)} of {len(signal)} signal pins on their edge ({edges})",
                  f"{len(wrong)} off, first {wrong[0]}" if wrong else "no signal pins")


def check_pin_order(report, design, table):
    placed = {name: (pin["x"], pin["y"]) for name, pin in design["pins"].items() if not pin["supply"]}
    faults = pin_order.order_faults(table, placed, design["die"], EDGE_TOLERANCE_UM)
    report.result("pin_order", bool(placed) and not faults,
                  f"{len(table)} pins against the pin order table, {len(faults)} out of place",
                  f"first {faults[0]}" if faults else "no signal pins")


def pin_geometry(master):
    """Side of the signal pins and the end of the read-data pins along it, at R0."""
    width, height = master["size"]
    rects = [r for pin, shapes in master["pins"].items() if pin not in master["supply"] for r in shapes]
    if not rects:
        raise Unreadable("macro LEF has no signal pins")
    reach = {"west": max(r[0] for r in rects), "east": width - min(r[2] for r in rects),
             "south": max(r[1] for r in rects), "north": height - min(r[3] for r in rects)}
    edges = [side for side, distance in reach.items() if distance <= 0.1]
    if len(edges) != 1:
        raise Unreadable("macro signal pins do not lie on one edge")
    side = edges[0]
    read_rects = [r for pin, shapes in master["pins"].items() if pin in READ_PINS.values() for r in shapes]
    if not read_rects:
        raise Unreadable("macro LEF has no read-data pins")
    if side in ("west", "east"):
        centre = sum(r[1] + r[3] for r in read_rects) / (2 * len(read_rects))
        end = "south" if centre < height / 2 else "north"
    else:
        centre = sum(r[0] + r[2] for r in read_rects) / (2 * len(read_rects))
        end = "west" if centre < width / 2 else "east"
    return side, end


def oriented(direction, orient):
    flips_x = orient in ("S", "FN")
    flips_y = orient in ("S", "FS")
    if (direction in ("west", "east") and flips_x) or (direction in ("north", "south") and flips_y):
        return OPPOSITE[direction]
    return direction


def wanted_orientation(master, pin_side, read_end):
    side, end = pin_geometry(master)
    found = [o for o in ORIENT_NAMES if oriented(side, o) == pin_side and oriented(end, o) == read_end]
    if len(found) != 1:
        raise Unreadable("no single orientation turns the pins toward their channel "
                         "and the read data toward the central channel")
    return found[0]


def check_macros(report, design, masters):
    macros = {n: c for n, c in design["components"].items() if c["master"] in (BANK, STORE_DATA)}
    counts = Counter(c["master"] for c in macros.values())
    count_figure = f"{counts[BANK]} banks and {counts[STORE_DATA]} store-data macros"
    others = sorted({c["master"] for c in design["components"].values()
                     if kind_of(masters[c["master"]]) == "macro" and c["master"] not in (BANK, STORE_DATA)})
    if counts[BANK] != BANKS or counts[STORE_DATA] != STORE_DATA_MACROS or others:
        report.result("macro_orientation", False, count_figure,
                      f"expected {BANKS} and {STORE_DATA_MACROS}" + (f", and found {others[0]}" if others else ""))
        return

    # Words 0 and 1 of a way sit in the north row and 2 and 3 in the south
    # row, with the even word on the left of its pin channel. Pins face the
    # channel and the read data faces the central channel, so the way and
    # word in the name fix the orientation. The store-data pins face the
    # queue to the east.
    middle = (design["die"][1] + design["die"][3]) / 2
    wrong = []
    used = Counter()
    for name, component in sorted(macros.items()):
        if component["orient"] is None:
            wrong.append(f"{name} is not placed")
            continue
        master = masters[component["master"]]
        if component["master"] == BANK:
            numbers = [int(n) for n in re.findall(r"\d+", name)]
            if len(numbers) >= 2:
                way, word = numbers[0], numbers[1]
            elif len(numbers) == 1:
                way, word = divmod(numbers[0], 4)
            else:
                wrong.append(f"{name} carries no way and word")
                continue
            if way > 3 or word > 3:
                wrong.append(f"{name} decodes to way {way} word {word}")
                continue
            pin_side = "east" if word % 2 == 0 else "west"
            read_end = "south" if word < 2 else "north"
        else:
            height = master["size"][1]
            north = component["y"] + height / 2 > middle
            pin_side = "east"
            read_end = "south" if north else "north"
        wanted = wanted_orientation(master, pin_side, read_end)
        used[(component["master"], ORIENT_NAMES.get(component["orient"], component["orient"]))] += 1
        if component["orient"] != wanted:
            wrong.append(f"{name} is {ORIENT_NAMES.get(component['orient'], component['orient'])}, "
                         f"not {ORIENT_NAMES[wanted]}")
    spread = ", ".join(f"{count} {'bank' if master == BANK else 'store-data'} {orient}"
                       for (master, orient), count in sorted(used.items()))
    report.result("macro_orientation", not wrong,
                  f"{count_figure}, pins toward their channels and the queue ({spread})",
                  f"{len(wrong)} turned, first {wrong[0]}" if wrong else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=["flow/flow.mk"], nargs="+", help="make includes, later ones holding over earlier ones")
    parser.add_argument("--floorplan", help="floorplan script, with the pin order table beside it "
                                            "(default: beside the settings)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()
    floorplan = args.floorplan or os.path.join(os.path.dirname(os.path.abspath(args.settings[0])), "floorplan.tcl")

    lefs = [os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in (BANK, STORE_DATA)]
    report = Report()
    try:
        masters, sites = read_lef(lefs)
        settings = read_settings(args.settings)
        table = read_pin_table(os.path.join(os.path.dirname(os.path.abspath(floorplan)), "pin_order.tsv"))
        design = read_def(args.def_file, sites)
        if not design["components"]:
            raise Unreadable("DEF has no components")
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            raise Unreadable(f"{len(unknown)} cell masters have no LEF, first {unknown[0]}")

        check_utilization(report, design, masters, settings)
        check_vt(report, design, masters)
        check_pin_sides(report, design, table)
        check_pin_order(report, design, table)
        check_macros(report, design, masters)
    except (Unreadable, OSError, ValueError) as error:
        report.result("input", False, args.def_file, str(error))

    print(f"check_layout: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
