#!/usr/bin/env python3

import argparse
import collections
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_plan import Netlist, compile_function, read_functions  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}
SUPPLIES = {"VDD", "VSS"}
# A function with no free spare in reach can be built from the spare of its complement and an inverter.
PAIRS = [("AND2", "NAND2"), ("OR2", "NOR2"), ("AND3", "NAND3"), ("OR3", "NOR3"), ("AND4", "NAND4"), ("OR4", "NOR4"),
         ("AO21", "AOI21"), ("OA21", "OAI21"), ("AO22", "AOI22"), ("OA22", "OAI22"), ("AO211", "AOI211"),
         ("OA211", "OAI211"), ("AO31", "AOI31"), ("OA31", "OAI31"), ("AO32", "AOI32"), ("AO221", "AOI221"),
         ("XOR2", "XNOR2"), ("BUF", "INV")]
COMPLEMENT = dict(PAIRS + [(b, a) for a, b in PAIRS])
SERIES = {"AND2": lambda a, b: a & b, "OR2": lambda a, b: a | b}


class Failure(Exception):
    pass


# DECOMPOSITION
# An AND-OR or OR-AND gate, or a wide AND, OR, NAND or NOR, with no spare of its function or complement in
# reach is built from two levels of spares: the inner gates of its terms and an outer gate.
def structure(function):
    match = re.match(r"^(AOI|OAI|AO|OA)(\d+)$", function)
    if match:
        kind, digits = match.groups()
        inner = "AND" if kind.startswith("AO") else "OR"
        outer = {"AO": "OR", "OA": "AND", "AOI": "NOR", "OAI": "NAND"}[kind]
        terms = [[f"{'ABCDE'[group]}{bit + 1}" for bit in range(int(size))] if int(size) > 1 else ["ABCDE"[group]]
                 for group, size in enumerate(digits)]
        return inner, outer, terms
    match = re.match(r"^(AND|OR|NAND|NOR)([34])$", function)
    if match:
        kind, count = match.groups()
        inner = "AND" if kind in ("AND", "NAND") else "OR"
        pins = list("ABCD"[:int(count)])
        return inner, kind, [pins[:2]] + [[pin] for pin in pins[2:]]
    return None


def plain(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\", "")


def function_of(master):
    return re.sub(r"x[0-9p]+$", "", re.sub(r"_ASAP7_75t_.*$", "", master))


# PLACES
def read_places(path):
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        at = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if at:
            places[plain(name)] = (master, int(at.group(2)) / 1000.0, int(at.group(3)) / 1000.0)
    return places


# SPARES
# A spare's set and cluster follow from its name: spare_CLUSTER_FUNCTION_NUMBER.
def read_spares(places, netlist):
    spares = {}
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_") or "_tie_" in name:
            continue
        cluster = name.split("_")[1]
        cell = netlist.cells.get(name) or netlist.cells.get("\\" + name)
        if cell is None:
            raise Failure(f"spare {name} is in the layout but not in the netlist")
        spares[name] = {"master": master, "function": function_of(master), "x": x, "y": y,
                        "cluster": cluster, "pins": cell[1]}
    return spares


# SERIES GATE
# A base gate that took one more input in the directed ECO keeps its cell here, and a two-input spare in
# front of one of its inputs gives the same function: the pin's old net and the new term go into the spare,
# whose output takes the pin.
def series_gate(functions, old_master, new_master, extra_pin, renames):
    old_function = [f for pin, f in functions[old_master].items() if f][0]
    new_function = [f for pin, f in functions[new_master].items() if f][0]
    old_code = compile_function(old_function)
    new_code = compile_function(new_function)
    old_inputs = [pin for pin, f in functions[old_master].items() if f is None and pin in renames]
    if len(old_inputs) != len(renames):
        raise Failure(f"the pins of {old_master} do not match its renames {renames}")
    for pin, (kind, operation) in itertools.product(old_inputs, SERIES.items()):
        same = True
        for values in itertools.product([0, 1], repeat=len(old_inputs) + 1):
            old_values = dict(zip(old_inputs, values))
            term = values[-1]
            new_values = {renames[p]: v for p, v in old_values.items()}
            new_values[extra_pin] = term
            old_values[pin] = operation(old_values[pin], term)
            if eval(old_code, {}, {"v": old_values}) & 1 != eval(new_code, {}, {"v": new_values}) & 1:
                same = False
                break
        if same:
            return pin, kind
    raise Failure(f"no series gate turns {old_master} into {new_master} with {extra_pin}")


# EDITS
def read_edits(path):
    edits = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        edits.append(fields)
    return edits


# BROADCAST NETS
# A net whose buffer tree reaches more cells than this (the core reset, about 800) runs near every edit, and
# repair places its root and first buffers anywhere along it. Such a net gives an edit no place, and a spare
# takes it from the copy of its polarity whose driver is nearest. The arbitration's widest nets reach 180.
BROADCAST_LOADS = 256


def buffer_tree(netlist, functions, root):
    """The nets of the buffer and inverter tree below root, each with its polarity, and the cells it reaches."""
    copies = {root: 0}
    frontier = [root]
    reached = 0
    while frontier:
        net = frontier.pop()
        for cell, _, _ in netlist.loads.get(net, []):
            output_function = [f for f in functions.get(netlist.cells[cell][0], {}).values() if f]
            if output_function in (["A"], ["!A"]):
                output = netlist.output(cell)
                if output not in copies:
                    copies[output] = copies[net] ^ (output_function == ["!A"])
                    frontier.append(output)
            else:
                reached += 1
    return copies, reached


def broadcast_copies(netlist, functions):
    """For each broadcast net by plain name, the drivers of its copies of the same polarity."""
    raw = {plain(net): net for net in netlist.driver}
    found = {}

    def copies_of(name):
        if name not in found:
            net = raw.get(name)
            if net is None:
                found[name] = None
            else:
                copies, reached = buffer_tree(netlist, functions, net)
                found[name] = ([(plain(copy), plain(netlist.driver[copy][0])) for copy, polarity in copies.items()
                                if polarity == 0] if reached > BROADCAST_LOADS else None)
        return found[name]
    return copies_of


# NEEDS
# Each added cell of the edit list and each series gate needs a spare of its function near the base
# cells that it connects to. A cell that joins only other new cells takes their centre. The spare kits'
# placement (scripts/spare_kits.py) reads the same points.
def edit_needs(plan_path, netlist, places, functions):
    cells = {plain(name): value for name, value in netlist.cells.items()}
    net_pins = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if net:
                    net_pins[plain(net)].append(name)

    def centre(names):
        points = [places[name][1:] for name in names if name in places and not name.startswith("spare_")]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    needs = []
    for fields in read_edits(plan_path):
        kind = fields[0]
        if kind == "cell":
            name, master, group = fields[1:4]
            pins = dict(item.split("=", 1) for item in fields[4:])
            needs.append({"edit": "cell", "name": name, "group": group, "function": function_of(master),
                          "master": master, "pins": pins})
        elif kind == "swap":
            name, master, group, extra = fields[1:5]
            renames = dict(item.split(">", 1) for item in fields[5:])
            base = cells.get(name)
            if base is None:
                raise Failure(f"the base has no cell {name}")
            extra_pin, term = extra.split("=", 1)
            pin, function = series_gate(functions, base[0], master, extra_pin, renames)
            needs.append({"edit": "series", "name": name, "group": group, "function": function,
                          "master": master, "base_pin": pin, "base_net": plain(base[1][pin][0]), "term": term})
        elif kind == "move":
            needs.append({"edit": "move", "name": fields[1], "pin": fields[2], "net": fields[3]})
        else:
            raise Failure(f"unknown edit {kind}")

    new_nets = set()
    for need in needs:
        if need["edit"] == "cell":
            new_nets.update(net for pin, net in need["pins"].items() if pin in OUTPUTS)
    copies_of = broadcast_copies(netlist, functions)
    for need in needs:
        if need["edit"] == "cell":
            nets = [net for net in need["pins"].values() if net not in new_nets]
            local = [net for net in nets if copies_of(plain(net)) is None]
            need["at"] = centre([cell for net in (local or nets) for cell in net_pins.get(net, [])])
        elif need["edit"] == "series":
            need["at"] = centre([need["name"]])
    for sweep in range(4):
        for need in needs:
            if need["edit"] != "cell" or need["at"] is not None:
                continue
            neighbours = [other["at"] for other in needs if other["edit"] == "cell" and other["at"] is not None
                          and set(other["pins"].values()) & set(need["pins"].values())]
            if neighbours:
                need["at"] = (sum(p[0] for p in neighbours) / len(neighbours),
                              sum(p[1] for p in neighbours) / len(neighbours))
    placed = [need for need in needs if need["edit"] in ("cell", "series")]
    for need in placed:
        if need["at"] is None:
            raise Failure(f"{need['name']} connects to no placed cell")

    return placed, needs, cells


def main():
    parser = argparse.ArgumentParser(description="revision B's edit list mapped onto the base's spare cells")
    parser.add_argument("--plan", required=True, help="the edit list of the directed ECO")
    parser.add_argument("--netlist", required=True, help="the base layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the base layout's DEF")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--reach", type=float, default=40.0, help="largest distance from an edit to its spare, um")
    parser.add_argument("--out", required=True, help="connection list for the metal ECO stage")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        return run(options)
    except Failure as failure:
        print(f"FAIL spare map: {failure}")
        return 1


def run(options):
    functions = read_functions(options.lib_dir)
    netlist = Netlist(options.netlist)
    places = read_places(options.def_file)
    spares = read_spares(places, netlist)
    if not spares:
        raise Failure("the base layout has no spare cells")
    placed, needs, cells = edit_needs(options.plan, netlist, places, functions)
    renamed_nets = {}

    # CHOICE
    # Pairs are taken nearest first, so that no edit takes a spare that a closer edit needs more. An edit left
    # without a spare of its function in reach then takes the nearest pair of its complement and an inverter.
    def free_pairs(function_of_need, indexes):
        pairs = []
        for index in indexes:
            need = placed[index]
            for name, spare in spares.items():
                if name not in used and spare["function"] == function_of_need(need):
                    pairs.append((abs(spare["x"] - need["at"][0]) + abs(spare["y"] - need["at"][1]), index, name))
        return sorted(pairs)

    taken = {}
    used = set()
    for distance, index, name in free_pairs(lambda need: need["function"], range(len(placed))):
        if index in taken or name in used or distance > options.reach:
            continue
        taken[index] = ([name], distance)
        used.add(name)
    for distance, index, name in free_pairs(lambda need: COMPLEMENT.get(need["function"]),
                                            [i for i in range(len(placed)) if i not in taken]):
        if index in taken or name in used:
            continue
        need = placed[index]
        spare = spares[name]
        same_pins = set(functions[spare["master"]]) == set(functions[need["master"]]) if need["edit"] == "cell" else True
        inverters = sorted((abs(other["x"] - spare["x"]) + abs(other["y"] - spare["y"]), other_name)
                           for other_name, other in spares.items()
                           if other["function"] == "INV" and other_name not in used)
        if not same_pins or not inverters or distance + inverters[0][0] > options.reach:
            continue
        taken[index] = ([name, inverters[0][1]], distance + inverters[0][0])
        used.update([name, inverters[0][1]])
    decomposed = {}
    for index in [i for i in range(len(placed)) if i not in taken]:
        need = placed[index]
        plan = structure(need["function"])
        inputs = sorted(pin for pin, function in functions.get(need.get("master", ""), {}).items()
                        if function is None and pin not in SUPPLIES)
        if plan is None or need["edit"] != "cell" or sorted(pin for term in plan[2] for pin in term) != inputs:
            continue
        inner, outer, terms = plan
        parts = []
        chosen = []
        worst = 0.0
        for number, term in enumerate(terms + [None]):
            function = f"{inner}{len(term)}" if term else f"{outer}{len(terms)}"
            if term is not None and len(term) == 1:
                continue
            free = sorted((abs(spare["x"] - need["at"][0]) + abs(spare["y"] - need["at"][1]), name)
                          for name, spare in spares.items()
                          if spare["function"] == function and name not in used and name not in chosen)
            if not free or free[0][0] > options.reach:
                break
            chosen.append(free[0][1])
            worst = max(worst, free[0][0])
            parts.append((free[0][1], term, number))
        else:
            taken[index] = (chosen, worst)
            used.update(chosen)
            decomposed[index] = (parts, terms)
    for distance, index, name in free_pairs(lambda need: need["function"], [i for i in range(len(placed)) if i not in taken]):
        if index in taken or name in used:
            continue
        taken[index] = ([name], distance)
        used.add(name)
    missing = [need for index, need in enumerate(placed) if index not in taken]

    # CONNECTIONS
    # A spare flop keeps its output net, which already runs to the next scan input, so the edit list's
    # name for that net gives way to it.
    for index, need in enumerate(placed):
        if index not in taken or need["edit"] != "cell":
            continue
        spare = spares[taken[index][0][0]]
        for pin, net in need["pins"].items():
            if pin == "QN" and spare["function"] == "SDFH":
                renamed_nets[net] = plain(spare["pins"]["QN"][0])
    connections = []

    def net_name(net):
        return renamed_nets.get(net, net)

    def output_pin(master):
        return [pin for pin, function in functions[master].items() if function][0]

    def safe(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name)

    for index, (parts, terms) in decomposed.items():
        need = placed[index]
        pins = {pin: net_name(net) for pin, net in need["pins"].items()}
        inner_nets = {}
        outer = None
        for spare_name, term, number in parts:
            if term is None:
                outer = spare_name
                continue
            inner_nets[number] = f"eco_part_{safe(need['name'])}_{number}"
            for letter, pin in zip("ABCD", term):
                connections.append((spare_name, letter, pins[pin]))
            connections.append((spare_name, "Y", inner_nets[number]))
        outer_inputs = [inner_nets[number] if len(term) > 1 else pins[term[0]] for number, term in enumerate(terms)]
        for letter, net in zip("ABCD", outer_inputs):
            connections.append((outer, letter, net))
        connections.append((outer, "Y", pins[output_pin(need["master"])]))
    for index, need in enumerate(placed):
        if index not in taken or index in decomposed:
            continue
        chosen = taken[index][0]
        spare_name = chosen[0]
        spare = spares[spare_name]
        if need["edit"] == "cell":
            pins = {pin: net_name(net) for pin, net in need["pins"].items()}
        else:
            inputs = [pin for pin in functions[spare["master"]]
                      if functions[spare["master"]][pin] is None and pin not in SUPPLIES]
            series_net = f"eco_series_{safe(need['name'])}"
            pins = {inputs[0]: need["base_net"], inputs[1]: net_name(need["term"]), output_pin(spare["master"]): series_net}
            connections.append((need["name"], need["base_pin"], series_net))
        output = output_pin(spare["master"])
        if len(chosen) == 2:
            inverted = f"eco_inverted_{safe(need['name'])}"
            connections.append((chosen[1], "A", inverted))
            connections.append((chosen[1], "Y", pins[output]))
            pins[output] = inverted
        for pin, net in pins.items():
            if pin not in functions[spare["master"]]:
                raise Failure(f"spare {spare_name} has no pin {pin} for {need['name']}")
            if pin == "QN" and spare["function"] == "SDFH":
                continue
            connections.append((spare_name, pin, net))
    for need in needs:
        if need["edit"] == "move":
            connections.append((need["name"], need["pin"], net_name(need["net"])))

    copies_of = broadcast_copies(netlist, functions)
    tapped = 0
    for number, (inst, pin, net) in enumerate(connections):
        copies = copies_of(plain(net)) if inst in spares and pin not in OUTPUTS else None
        if copies:
            spare = spares[inst]
            nearest = min(copies, key=lambda copy: abs(places[copy[1]][1] - spare["x"]) + abs(places[copy[1]][2] - spare["y"])
                          if copy[1] in places else float("inf"))
            connections[number] = (inst, pin, nearest[0])
            tapped += 1

    with open(options.out, "w") as out:
        out.write("# Generated by scripts/spare_map.py from the edit list and the base layout; do not edit.\n")
        for inst, pin, net in connections:
            out.write(f"connect\t{inst}\t{pin}\t{net}\n")

    # REPORT
    far = [(need, taken[index]) for index, need in enumerate(placed)
           if index in taken and taken[index][1] > options.reach]
    by_group = collections.defaultdict(list)
    for index, need in enumerate(placed):
        if index in taken:
            by_group[re.sub(r"\d+$", "", need["group"])].append(taken[index][1])
    with open(options.report, "w") as report:
        report.write("edit\tname\tgroup\tfunction\tat_x\tat_y\tspare\tdistance_um\n")
        for index, need in enumerate(placed):
            chosen, distance = taken.get(index, (["none"], float("nan")))
            report.write(f"{need['edit']}\t{need['name']}\t{need['group']}\t{need['function']}\t"
                         f"{need['at'][0]:.1f}\t{need['at'][1]:.1f}\t{' '.join(chosen)}\t{distance:.1f}\n")
    clusters = collections.Counter(spares[name]["cluster"] for name in used)
    inverted = sum(1 for index, (chosen, distance) in taken.items() if len(chosen) == 2 and index not in decomposed)
    print(f"spare map: {len(placed)} edits need a spare ({sum(1 for n in placed if n['edit'] == 'series')} series gates), "
          f"{len(taken)} mapped on {len(used)} spares ({inverted} as complement and inverter, "
          f"{len(decomposed)} in two levels), "
          f"{len(missing)} without a spare of their function, "
          f"{len(far)} beyond {options.reach:.0f} um; {len(connections)} connections, "
          f"{tapped} of them on the nearest copy of a broadcast net")
    for group, distances in sorted(by_group.items()):
        print(f"  {group:8} {len(distances):3} spares, mean {sum(distances) / len(distances):5.1f} um, "
              f"largest {max(distances):5.1f} um")
    print("  clusters used: " + " ".join(f"{name}:{count}" for name, count in sorted(clusters.items())))
    for need in missing:
        print(f"FAIL no spare: {need['edit']} {need['name']} ({need['function']}) in {need['group']}")
    for need, (chosen, distance) in far:
        print(f"FAIL far: {need['edit']} {need['name']} ({need['function']}) on {' '.join(chosen)}, {distance:.1f} um")
    return 1 if missing or far else 0


if __name__ == "__main__":
    sys.exit(main())
