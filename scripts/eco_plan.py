#!/usr/bin/env python3

import argparse
import collections
import glob
import gzip
import itertools
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DLL", "fake")
PASS_CELLS = ("BUF", "HB")


class Failure(Exception):
    pass


# LIBRARY
def read_functions(lib_dir):
    functions = {}
    paths = glob.glob(os.path.join(lib_dir, "*_SS_*.lib*")) + glob.glob(os.path.join(lib_dir, "NLDM", "*_SS_*.lib*"))
    if not paths:
        raise Failure(f"no SS Liberty file under {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = function.group(1) if function else None
            functions[cell.group(1)] = pins
    return functions


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()
        for port in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;", text, re.M):
            if port.group(2) is None:
                self.ports.add(port.group(4))
            else:
                for bit in range(int(port.group(3)), int(port.group(2)) + 1):
                    self.ports.add(f"{port.group(4)}[{bit}]")
        for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = cell.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
                value = pin.group(2).strip()
                nets = [net.strip() for net in value[1:-1].split(",")] if value.startswith("{") else [value]
                pins[pin.group(1)] = nets
            self.cells[name] = [master, pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in OUTPUT_PINS or (master.startswith("fake") and pin == "rd_out"):
                        self.driver[net] = (name, pin)
                    elif net:
                        self.loads[net].append((name, pin, bit))

    def output(self, name):
        master, pins = self.cells[name]
        return [pins[pin][0] for pin in pins if pin in OUTPUT_PINS][0]


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', expression)
    return compile(expression, "<function>", "eval")


# WIDER GATES
# A gate whose input takes one more term (an AND or an OR with it) is replaced in place by a library
# cell of one more input with that function, found by truth table over every pin order.
class Library:
    def __init__(self, functions, vt="L", most_inputs=6):
        self.functions = functions
        self.table = {}
        for master, pins in functions.items():
            if not master.endswith(f"_ASAP7_75t_{vt}") or master.startswith(SEQUENTIAL):
                continue
            outputs = [pin for pin, function in pins.items() if function is not None]
            inputs = sorted(pin for pin, function in pins.items() if function is None and pin not in ("VDD", "VSS"))
            if outputs != ["Y"] or not inputs or len(inputs) > most_inputs:
                continue
            rank = self.rank(master)
            for order in itertools.permutations(inputs):
                key = (len(order), self.truth(master, order))
                if key not in self.table or rank < self.table[key][0]:
                    self.table[key] = (rank, master, order)

    @staticmethod
    def rank(master):
        drive = re.search(r"x(p?)(\d+)(?:p(\d+))?_ASAP7", master)
        if not drive:
            return 9.0
        value = float(drive.group(2)) / 100 if drive.group(1) else float(drive.group(2) + "." + (drive.group(3) or "0"))
        return abs(value - 1.5)

    @staticmethod
    def columns(count):
        size = 1 << count
        mask = (1 << size) - 1
        variables = []
        for index in range(count):
            value = 0
            for row in range(size):
                if (row >> index) & 1:
                    value |= 1 << row
            variables.append(value)
        return variables, mask

    def truth(self, master, order, substitute=None):
        count = len(order) + (1 if substitute else 0)
        variables, mask = self.columns(count)
        env = {pin: variables[index] for index, pin in enumerate(order)}
        if substitute:
            pin, form = substitute
            extra = variables[len(order)]
            env[pin] = (env[pin] & extra) if form == "and" else (env[pin] | extra)
        function = compile_function(self.functions[master]["Y"])
        return eval(function, {}, {"v": env}) & mask

    def widen(self, master, pins, pin, form):
        """A master and pin map for the gate with pin P taking P&X (form and) or P|X (form or); X is the
        pin named None in the map."""
        if master not in self.functions or "Y" not in self.functions[master]:
            return None
        order = sorted(p for p in pins if p not in OUTPUT_PINS)
        if len(order) + 1 > max(count for count, _ in self.table):
            return None
        key = (len(order) + 1, self.truth(master, order, (pin, form)))
        if key not in self.table:
            return None
        _, wider, new_order = self.table[key]
        mapping = {old: new for old, new in zip(order, new_order)}
        mapping[None] = new_order[len(order)]
        return wider, mapping


class Simulation:
    """Bit-parallel values of every net; registers, macros and ports are free inputs."""

    def __init__(self, netlist, functions, width, seed, registers=None):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.registers = registers if registers is not None else {}
        self.values = {}
        self.compiled = {}

    def register(self, name):
        if name not in self.registers:
            self.registers[name] = self.random.getrandbits(self.width)
        return self.registers[name]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions and not master.startswith(SEQUENTIAL):
                raise Failure(f"no Liberty function for {master}")
            function = self.functions.get(master, {}).get(pin)
            sequential = master.startswith(SEQUENTIAL)
            self.compiled[key] = None if (function is None or sequential) else compile_function(function)
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
            elif current == "1'b1":
                self.values[current] = self.mask
            elif current not in self.netlist.driver:
                self.values[current] = self.register(("port", current))
            else:
                name, pin = self.netlist.driver[current]
                master, pins = self.netlist.cells[name]
                function = self.function(master, pin)
                if function is None:
                    if not master.startswith(SEQUENTIAL):
                        raise Failure(f"{master} ({name}) has no function for {pin}")
                    state = self.register(("cell", name, pin if master.startswith("fake") else "", 0))
                    if master.startswith("fake"):
                        bit = pins[pin].index(current)
                        state = self.register(("cell", name, pin, bit))
                    self.values[current] = (self.mask ^ state) if pin == "QN" else state
                else:
                    inputs = [pins[p][0] for p in pins if p not in OUTPUT_PINS]
                    missing = [n for n in inputs if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    env = {p: self.values[pins[p][0]] for p in pins if p not in OUTPUT_PINS}
                    self.values[current] = eval(function, {}, {"v": env}) & self.mask
            stack.pop()
        return self.values[net]

    def state(self, name):
        """The register's own value (Q sense), whichever output the cell has."""
        return self.register(("cell", name, "", 0))


# PLANNER
class Planner:
    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.sims = [Simulation(netlist, functions, width, seed), Simulation(netlist, functions, width, seed + 1)]
        for sim in self.sims:
            for net in list(netlist.driver):
                sim.value(net)
        self.by_value = [collections.defaultdict(list) for _ in self.sims]
        for index, sim in enumerate(self.sims):
            for net in netlist.driver:
                master = netlist.cells[netlist.driver[net][0]][0]
                if master.startswith(PASS_CELLS):
                    continue
                self.by_value[index][sim.values[net]].append(net)
        self.cells = []      # (name, master, group, {pin: net})
        self.moves = []      # (cell, pin, net)
        self.swaps = []      # (cell, master, group, {old pin: new pin}, new pin, net)
        self.swapped = set()
        self.fallbacks = {}
        self.library = Library(functions)
        self.count = 0
        self.log = []

    # Values of an expression over located signals, on both pattern sets.
    def find(self, values, what):
        """The base net with the given values on both pattern sets, and its polarity (1 inverted)."""
        for polarity in (0, 1):
            first = values[0] ^ (self.sims[0].mask if polarity else 0)
            for net in self.by_value[0].get(first, []):
                second = values[1] ^ (self.sims[1].mask if polarity else 0)
                if self.sims[1].values[net] == second:
                    self.log.append(f"located {what}: {'~' if polarity else ''}{net}")
                    return net, polarity
        return None, None

    def find_tree(self, values):
        """Nets with the given values, by polarity, each with its depth below the logic that drives it:
        {polarity: (net, depth)} for the shallowest net of each polarity."""
        found = {}
        for polarity in (0, 1):
            for net in self.by_value[0].get(values[0] ^ (self.sims[0].mask if polarity else 0), []):
                if self.sims[1].values[net] == values[1] ^ (self.sims[1].mask if polarity else 0):
                    found[net] = polarity
        best = {}
        for net, polarity in found.items():
            depth, current = 0, net
            while True:
                name, _ = self.netlist.driver[current]
                master, pins = self.netlist.cells[name]
                if not master.startswith(("INV",) + PASS_CELLS) or pins["A"][0] not in found:
                    break
                current = pins["A"][0]
                depth += 1
            if polarity not in best or depth < best[polarity][1]:
                best[polarity] = (net, depth)
        return best

    def register(self, name):
        if name not in self.netlist.cells:
            raise Failure(f"register {name} is not in the base netlist")
        return [sim.state(name) for sim in self.sims]

    def register_pin(self, name):
        """The register's output net and whether it carries the inverted value."""
        master, pins = self.netlist.cells[name]
        if "QN" in pins:
            return pins["QN"][0], 1
        return pins["Q"][0], 0

    def new_net(self, hint):
        self.count += 1
        return f"eco_{hint}_{self.count}"

    def add(self, group, master, pins, hint):
        output = self.new_net(hint)
        name = f"eco_{group}_{hint}_{self.count}"
        connections = dict(pins)
        connections["QN" if master.startswith("SDF") else "Y"] = output
        self.cells.append((name, master, group, connections))
        return output

    def substitute(self, group, name, pin, net, extra, form):
        """The gate's pin takes net AND extra (or OR): the gate is replaced in place by a wider cell, or,
        where the library has none, the pin moves to a new two-input gate."""
        master, pins = self.netlist.cells[name]
        widened = None if name in self.swapped else self.library.widen(master, pins, pin, form)
        if widened:
            wider, mapping = widened
            self.swaps.append((name, wider, group, mapping, mapping[None], extra))
            self.swapped.add(name)
            self.log.append(f"{group}: {name} ({master}) becomes {wider}, {extra} at {mapping[None]}")
            return
        key = (net, extra, form)
        if key not in self.fallbacks:
            self.fallbacks[key] = self.add(group, cell_master("AND2x2" if form == "and" else "OR2x2"),
                                           {"A": net, "B": extra}, "sel" if form == "and" else "sel_n")
        self.moves.append((name, pin, self.fallbacks[key]))

    def structural_reach(self):
        """For each net, the classes of endpoint that it reaches through logic."""
        netlist = self.netlist
        memo = {}

        def endpoint(name, pin):
            master = netlist.cells[name][0]
            if master.startswith("fake"):
                bank = re.search(r"g_bank\[(\d+)\]", name)
                kind = {"addr_in": "A", "ce_in": "E", "we_in": "W"}.get(pin, "M")
                return {f"{kind}{bank.group(1) if bank else ''}"}
            if master.startswith(SEQUENTIAL):
                if pin in ("SI", "SE", "CLK"):
                    return set()
                bank = re.search(r"g_bank\[(\d+)\]\.u_bank_slice\.load_read_q", name)
                if bank:
                    return {f"LQ{bank.group(1)}"}
                if re.search(r"u_load_pipe|u_load_order|u_acquire", name):
                    return {"L"}
                return {"T"}
            return None

        sys.setrecursionlimit(1000000)

        def reach(net):
            if net in memo:
                return memo[net]
            memo[net] = set()
            found = set()
            if net in netlist.ports:
                found.add("T")
            for name, pin, _ in netlist.loads.get(net, []):
                kind = endpoint(name, pin)
                found |= kind if kind is not None else reach(netlist.output(name))
            memo[net] = found
            return found

        return reach, endpoint


def cell_master(kind, vt="L"):
    return f"{kind}_ASAP7_75t_{vt}"


def plan(options):
    functions = read_functions(options.lib_dir)
    netlist = Netlist(options.netlist)
    planner = Planner(netlist, functions, options.width, options.seed)
    sims = planner.sims
    masks = [sim.mask for sim in sims]

    def NOT(values):
        return [m ^ v for m, v in zip(masks, values)]

    def AND(*terms):
        result = list(masks)
        for term in terms:
            result = [r & t for r, t in zip(result, term)]
        return result

    def OR(*terms):
        result = [0, 0]
        for term in terms:
            result = [r | t for r, t in zip(result, term)]
        return result

    def decode(bits, value):
        return AND(*[bits[i] if (value >> i) & 1 else NOT(bits[i]) for i in range(len(bits))])

    # REGISTERS OF THE BASE
    read_valid = planner.register(r"\u_commit_ctrl.read_valid$_DFF_P_")
    read_bank = [planner.register(rf"\u_commit_ctrl.read_bank[{i}]$_DFF_P_") for i in range(4)]
    core_reset_name = r"\u_core_reset.rst_out_n$_DFF_P_"
    core_rst_n = planner.register(core_reset_name)
    load_bank = []
    load_valid_parts = []
    for port in range(2):
        pipe = rf"\u_load_pipe_{port}"
        bits = [planner.register(f"{pipe}.candidate_addr[{4 + i}]$_DFF_P_") for i in range(2)]
        bits += [planner.register(f"{pipe}.candidate_way[{i}]$_DFF_P_") for i in range(2)]
        load_bank.append(bits)
        load_valid_parts.append((planner.register(f"{pipe}.candidate_valid$_DFF_P_"),
                                 planner.register(f"{pipe}.blocked$_DFF_P_"),
                                 planner.register(f"{pipe}.candidate_acq$_DFF_P_")))

    # LOAD PORTS' BANK VALID
    # bank_valid = candidate_valid && !blocked && (!candidate_acq || acquire_allowed), where
    # acquire_allowed is logic of the acquire table: the net that completes the term is searched for.
    load_valid = []
    load_valid_net = []
    for port in range(2):
        valid, blocked, acq = load_valid_parts[port]
        base = AND(valid, NOT(blocked))
        found = None
        for net, value in sims[0].values.items():
            if net not in netlist.driver:
                continue
            first = base[0] & ((masks[0] ^ acq[0]) | value)
            hits = planner.by_value[0].get(first) or planner.by_value[0].get(masks[0] ^ first)
            if not hits:
                continue
            allowed = [value, sims[1].values[net]]
            candidate = AND(base, OR(NOT(acq), allowed))
            net_found, polarity = planner.find(candidate, f"load port {port} bank valid")
            if net_found:
                found = (candidate, net_found, polarity)
                break
        if not found:
            raise Failure(f"load port {port}: no net carries its bank valid")
        load_valid.append(found[0])
        load_valid_net.append((found[1], found[2]))

    # A net with the given values in the given polarity: located, or built from located parts.
    inverters = {}

    def net_for(values, what, polarity=0):
        net, found = planner.find(values, what)
        if net is None:
            return None
        if found == polarity:
            return net
        key = net
        if key not in inverters:
            inverters[key] = planner.add(current_group[0], cell_master("INVx1"), {"A": net}, "inv")
        return inverters[key]

    current_group = ["yield"]

    # REGISTER OUTPUTS
    def reg_net(name, polarity):
        """Output net of a register in the asked polarity (0 true, 1 inverted)."""
        net, inverted = planner.register_pin(name)
        if inverted == polarity:
            return net
        if net not in inverters:
            inverters[net] = planner.add(current_group[0], cell_master("INVx1"), {"A": net}, "inv")
        return inverters[net]

    # COUNTER FLOPS
    # Named as synthesis names the patched RTL's registers, so that equivalence pairs them.
    counter = [[f"commit_lost[{2 * way + bit}]$_DFFE_PP_" for bit in range(2)] for way in range(4)]
    counter_q = {}
    for way in range(4):
        for bit in range(2):
            name = counter[way][bit]
            if name in netlist.cells:
                raise Failure(f"{name} exists in the base netlist")
            counter_q[(way, bit)] = planner.new_net(f"lost{way}{bit}_qn")

    # YIELD
    # yield = !commit_first[read way] && (load 0 at the read bank || load 1 at the read bank)
    current_group[0] = "yield"
    read_bank_n = [reg_net(rf"\u_commit_ctrl.read_bank[{i}]$_DFF_P_", 1) for i in range(4)]
    same = []
    for port in range(2):
        pipe = rf"\u_load_pipe_{port}"
        names = [f"{pipe}.candidate_addr[4]$_DFF_P_", f"{pipe}.candidate_addr[5]$_DFF_P_",
                 f"{pipe}.candidate_way[0]$_DFF_P_", f"{pipe}.candidate_way[1]$_DFF_P_"]
        xnors = [planner.add("yield", cell_master("XNOR2x1"), {"A": read_bank_n[i], "B": reg_net(names[i], 1)}, f"eq{port}")
                 for i in range(4)]
        same.append(planner.add("yield", cell_master("AND4x1"), dict(zip("ABCD", xnors)), f"same{port}"))
    lv0 = load_valid_net[0][0] if load_valid_net[0][1] == 0 else None
    lv1 = load_valid_net[1][0] if load_valid_net[1][1] == 0 else None
    if lv0 is None or lv1 is None:
        raise Failure("a load port's bank valid is found only inverted")
    hit = planner.add("yield", cell_master("AO22x1"), {"A1": load_valid_net[0][0], "A2": same[0],
                                                       "B1": load_valid_net[1][0], "B2": same[1]}, "hit")
    # commit_first of the read's way, inverted: the counter flops' QN, selected by read_bank[3:2].
    way_select = []
    for way in range(4):
        values = decode(read_bank[2:4], way)
        net = net_for(values, f"read way {way}")
        if net is None:
            b2 = reg_net(r"\u_commit_ctrl.read_bank[2]$_DFF_P_", 0 if way & 1 else 1)
            b3 = reg_net(r"\u_commit_ctrl.read_bank[3]$_DFF_P_", 0 if way & 2 else 1)
            net = planner.add("yield", cell_master("AND2x2"), {"A": b2, "B": b3}, f"way{way}")
        way_select.append(net)
    first_n_low = planner.add("yield", cell_master("AO22x1"), {"A1": way_select[0], "A2": counter_q[(0, 1)],
                                                               "B1": way_select[1], "B2": counter_q[(1, 1)]}, "cfn01")
    first_n_high = planner.add("yield", cell_master("AO22x1"), {"A1": way_select[2], "A2": counter_q[(2, 1)],
                                                                "B1": way_select[3], "B2": counter_q[(3, 1)]}, "cfn23")
    first_n = planner.add("yield", cell_master("OR2x2"), {"A": first_n_low, "B": first_n_high}, "cfn")
    # The yield carries the read's valid, so that the cancel takes it without the grant OR.
    valid_net = net_for(read_valid, "read valid") or reg_net(r"\u_commit_ctrl.read_valid$_DFF_P_", 0)
    yield_net = planner.add("yield", cell_master("AND3x1"), {"A": hit, "B": first_n, "C": valid_net}, "yield")
    yield_n = planner.add("yield", cell_master("NAND3xp33"), {"A": hit, "B": first_n, "C": valid_net}, "yield_n")

    # GRANT
    # The base's grant OR (every bank's commit read grant) feeds the commit control. Every load of it
    # takes the grant masked by the yield.
    reach, endpoint = planner.structural_reach()
    commit_read_here = [AND(read_valid, decode(read_bank, bank)) for bank in range(16)]
    write_valid_d = netlist.cells[r"\u_commit_ctrl.write_valid$_DFF_P_"][1]["D"][0]
    d_values = [sim.values[write_valid_d] for sim in sims]
    grant_net = None
    cone = [write_valid_d]
    seen = set()
    while cone:
        net = cone.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if master.startswith(SEQUENTIAL):
            continue
        values = [sim.values[net] for sim in sims]
        implies_valid = all(v & (m ^ rv) == 0 for v, m, rv in zip(values, masks, read_valid))
        if implies_valid and AND(values, core_rst_n) == d_values and net != write_valid_d:
            if not master.startswith(PASS_CELLS + ("INV",)):
                grant_net = net
                break
        cone.extend(pins[p][0] for p in pins if p not in OUTPUT_PINS)
    if grant_net is None:
        raise Failure("the base's commit read grant OR is not in the cone of the write stage's valid")
    planner.log.append(f"located commit read grant OR: {grant_net}")
    base_grant = [sim.values[grant_net] for sim in sims]
    grant_cone = set()
    cone = [grant_net]
    while cone:
        net = cone.pop()
        if net in grant_cone or net not in netlist.driver:
            continue
        grant_cone.add(net)
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if not master.startswith(SEQUENTIAL):
            cone.extend(pins[p][0] for p in pins if p not in OUTPUT_PINS)
    # Every root net that carries the grant or the cancel (a read without the grant), either polarity,
    # takes the new value; buffers and inverters below a root follow it. The new cancel is the base's or
    # the yield, which holds only with a read.
    cancel = AND(read_valid, NOT(base_grant))
    rooted = 0
    for values, what, forms in ((base_grant, "grant", (("AND2x2", yield_n), ("OR2x2", yield_net))),
                                (cancel, "cancel", (("OR2x2", yield_net), ("AND2x2", yield_n)))):
        matching = {}
        for polarity in (0, 1):
            for net in planner.by_value[0].get(values[0] ^ (masks[0] if polarity else 0), []):
                if sims[1].values[net] == values[1] ^ (masks[1] if polarity else 0):
                    matching[net] = polarity
        for polarity in (0, 1):
            for net in netlist.driver:
                master = netlist.cells[netlist.driver[net][0]][0]
                if master.startswith(PASS_CELLS) and sims[0].values[net] == values[0] ^ (masks[0] if polarity else 0):
                    matching.setdefault(net, polarity)
        for net, polarity in sorted(matching.items()):
            name, _ = netlist.driver[net]
            master, pins = netlist.cells[name]
            if master.startswith(PASS_CELLS + ("INV",)) and pins["A"][0] in matching:
                continue
            master_new, other = forms[polarity]
            moved = load_tree(netlist, net)
            if len(moved) == 1:
                load_name, load_pin = moved[0]
                planner.substitute("yield", load_name, load_pin, net, other, "and" if master_new.startswith("AND") else "or")
            else:
                replacement = planner.add("yield", cell_master(master_new), {"A": net, "B": other}, what)
                for load_name, load_pin in moved:
                    planner.moves.append((load_name, load_pin, replacement))
            planner.log.append(f"{what}: {'~' if polarity else ''}{net} takes the yield at {len(moved)} pins")
            rooted += what == "grant"
    if not rooted:
        raise Failure("no net carries the commit read grant")

    # COUNTER
    # lost[0]' = rst_n & (en ? yield & !lost[0] : lost[0]); lost[1]' = rst_n & (en ? yield & lost[0] : lost[1]),
    # with en = base grant & read way; a yield only counts while commit_first is clear, so at two the
    # count holds, and a won read (en without yield) clears it.
    current_group[0] = "counter"
    reset_n = reg_net(core_reset_name, 0)
    reset = reg_net(core_reset_name, 1)
    counter_true = {}
    for way in range(4):
        enable = planner.add("counter", cell_master("AND3x1"), {"A": grant_net, "B": way_select[way], "C": reset_n}, f"en{way}")
        keep = planner.add("counter", cell_master("AOI21x1"), {"A1": grant_net, "A2": way_select[way], "B": reset}, f"keep{way}")
        lost0 = planner.add("counter", cell_master("INVx1"), {"A": counter_q[(way, 0)]}, f"l{way}0")
        lost1 = planner.add("counter", cell_master("INVx1"), {"A": counter_q[(way, 1)]}, f"l{way}1")
        counter_true[way] = lost1
        next0 = planner.add("counter", cell_master("AO32x1"), {"A1": enable, "A2": yield_net, "A3": counter_q[(way, 0)],
                                                                "B1": keep, "B2": lost0}, f"d{way}0")
        next1 = planner.add("counter", cell_master("AO32x1"), {"A1": enable, "A2": yield_net, "A3": lost0,
                                                                "B1": keep, "B2": lost1}, f"d{way}1")
        for bit, next_net in ((0, next0), (1, next1)):
            planner.cells.append((counter[way][bit], cell_master("SDFHx1", "R"), "counter",
                                  {"D": next_net, "QN": counter_q[(way, bit)]}))
    commit_first = [planner.cells[[c[0] for c in planner.cells].index(counter[way][1])][3]["QN"] for way in range(4)]

    def build_load_here(port, bank, group):
        way = bank // 4
        high = net_for(AND(load_valid[port], decode(load_bank[port][2:4], way)), f"load {port} way {way}")
        low = net_for(decode(load_bank[port][0:2], bank % 4), f"load {port} word {bank % 4}")
        if high is None:
            high = load_valid_net[port][0]
            low = net_for(decode(load_bank[port], bank), f"load {port} bank {bank}")
        if low is None:
            pipe = rf"\u_load_pipe_{port}"
            names = [f"{pipe}.candidate_addr[4]$_DFF_P_", f"{pipe}.candidate_addr[5]$_DFF_P_",
                     f"{pipe}.candidate_way[0]$_DFF_P_", f"{pipe}.candidate_way[1]$_DFF_P_"]
            span = range(2) if high != load_valid_net[port][0] else range(4)
            bits = [reg_net(names[i], 0 if (bank >> i) & 1 else 1) for i in span]
            low = planner.add(group, cell_master("AND2x2" if len(bits) == 2 else "AND4x1"),
                              dict(zip("ABCD", bits)), f"word{port}")
        return planner.add(group, cell_master("AND2x2"), {"A": high, "B": low}, f"load{port}")

    # BANKS
    # A net of the bank that implies its commit read (or whose inverse does) and reaches only the
    # address select, the load grant or the macro enable takes the bank's term there: the load block
    # needs commit_first alone, the address select commit_first or no load at the bank.
    for bank in range(16):
        group = f"bank{bank:02d}"
        current_group[0] = group
        way = bank // 4
        here = commit_read_here[bank]
        # LOAD REQUESTS AT THE BANK
        # Both in one polarity where the base has it, from the copies nearest the logic that makes them.
        trees = []
        for port in range(2):
            values = AND(load_valid[port], decode(load_bank[port], bank))
            tree = planner.find_tree(values)
            if not tree:
                tree = {0: (build_load_here(port, bank, group), 0)}
            trees.append(tree)
        choices = [polarity for polarity in (0, 1) if all(polarity in tree for tree in trees)]
        if choices:
            polarity = min(choices, key=lambda p: sum(tree[p][1] for tree in trees))
            load_here_nets = [(tree[polarity][0], polarity) for tree in trees]
        else:
            load_here_nets = [min(((net, p) for p, (net, _) in tree.items()), key=lambda item: tree[item[1]][1])
                              for tree in trees]
        for port, (net, polarity) in enumerate(load_here_nets):
            planner.log.append(f"located bank {bank} load {port} here: {'~' if polarity else ''}{net}")
        terms = {}

        def first_true_net(way):
            return counter_true[way]

        def inverted(net):
            if net not in inverters:
                inverters[net] = planner.add(group, cell_master("INVx1"), {"A": net}, "inv")
            return inverters[net]

        def term(kind, polarity):
            key = (kind, polarity)
            if key in terms:
                return terms[key]
            if kind == "K":       # commit_first or no load here, from the earliest copies of the requests
                polarities = [p for _, p in load_here_nets]
                nets = [n for n, _ in load_here_nets]
                if polarities == [1, 1]:
                    master = "AO21x1" if polarity == 0 else "AOI21x1"
                    terms[key] = planner.add(group, cell_master(master), {"A1": nets[0], "A2": nets[1],
                                                                          "B": first_true_net(way)}, "keep" if polarity == 0 else "yields")
                else:
                    if polarities != [0, 0]:
                        nets = [n if p == 0 else inverted(n) for n, p in load_here_nets]
                    master = "OAI21x1" if polarity == 0 else "OA21x2"
                    terms[key] = planner.add(group, cell_master(master), {"A1": nets[0], "A2": nets[1],
                                                                          "B": commit_first[way]}, "keep" if polarity == 0 else "yields")
            else:                  # commit_first
                if polarity == 0:
                    terms[key] = first_true_net(way)
                else:
                    terms[key] = commit_first[way]
            return terms[key]

        edges = bank_edges(netlist, sims, here, reach, grant_cone, bank)
        # SPLIT GATES
        # A gate that feeds the address select and the load grant is copied: the copy takes the address
        # term and drives the address side, and the gate keeps the load grant with commit_first alone.
        def split(name, overrides, widen=None):
            master, pins = netlist.cells[name]
            inputs = {pin: overrides.get(pin, nets[0]) for pin, nets in pins.items() if pin not in OUTPUT_PINS}
            widened = planner.library.widen(master, pins, widen[0], widen[2]) if widen else None
            if widened:
                wider, mapping = widened
                inputs = {mapping[pin]: net for pin, net in inputs.items()}
                inputs[mapping[None]] = widen[1]
                copy = planner.add(group, wider, inputs, "copy")
            else:
                if widen:
                    pin, extra, form = widen
                    inputs[pin] = planner.add(group, cell_master("AND2x2" if form == "and" else "OR2x2"),
                                              {"A": inputs[pin], "B": extra}, "sel" if form == "and" else "sel_n")
                copy = planner.add(group, master, inputs, "copy")
            for load_name, load_pin, _ in list(netlist.loads.get(netlist.output(name), [])):
                tags_load = endpoint(load_name, load_pin)
                if tags_load is None:
                    tags_load = reach(netlist.output(load_name))
                to_address = f"A{bank}" in tags_load
                to_loads = bool(tags_load & {"L", f"LQ{bank}"})
                if to_address and to_loads:
                    split(load_name, {load_pin: copy})
                elif to_address:
                    planner.moves.append((load_name, load_pin, copy))
            return copy

        for net, polarity, kind, pins in edges:
            form = "and" if polarity == 0 else "or"
            for name, pin in pins:
                if kind == "S":
                    planner.substitute(group, name, pin, net, term("F", polarity), form)
                    split(name, {}, (pin, term("K", polarity), form))
                else:
                    planner.substitute(group, name, pin, net, term(kind, polarity), form)
            planner.log.append(f"bank {bank}: {'~' if polarity else ''}{net} -> {kind} at "
                               + ", ".join(f"{n}/{p}" for n, p in pins))
        if not edges:
            raise Failure(f"bank {bank}: the commit read reaches no address select or load grant")
    return planner, counter


def load_tree(netlist, net):
    """Load pins of a net through buffers (not inverters)."""
    found = []
    for name, pin, _ in netlist.loads.get(net, []):
        master = netlist.cells[name][0]
        if master.startswith(PASS_CELLS):
            found += load_tree(netlist, netlist.output(name))
        else:
            found.append((name, pin))
    return found


def bank_edges(netlist, sims, here, reach, grant_cone, bank):
    """Edges where the bank's commit read term is to be replaced.

    Walking forward from the nets that carry a function of the commit read bank and valid alone, a gate
    whose output reaches the commit control (T) as well as the address select or load grant is passed
    through; at the first gate whose output no longer reaches T, the input that carries the commit read
    is replaced. The input must imply the bank's commit read or be implied by its absence."""
    masks = [sim.mask for sim in sims]
    tags = {f"A{bank}", f"LQ{bank}"}
    address = f"A{bank}"
    edges = collections.OrderedDict()

    read_valid = [sim.state(r"\u_commit_ctrl.read_valid$_DFF_P_") for sim in sims]

    def implies(values, parts=True):
        """0: the commit read and more, or a part of its decode; 1: the inverse of either; else None.
        Without parts, only the commit read and more, or its inverse."""
        def holds(first, second):
            return all(f & (m ^ g) == 0 for f, g, m in zip(first, second, masks))
        inverse = [m ^ v for v, m in zip(values, masks)]
        if holds(values, here) or (parts and holds(here, values) and holds(values, read_valid)):
            return 0
        if holds(inverse, here) or (parts and holds(here, inverse) and holds(inverse, read_valid)):
            return 1
        return None

    # Start: gates that read the read stage's valid or bank registers, through logic that reads only them.
    start = []
    registers = [r"\u_commit_ctrl.read_valid$_DFF_P_"] + [rf"\u_commit_ctrl.read_bank[{i}]$_DFF_P_" for i in range(4)]
    frontier = []
    for name in registers:
        master, pins = netlist.cells[name]
        frontier.append(pins["QN"][0] if "QN" in pins else pins["Q"][0])
    pure = set()
    while frontier:
        net = frontier.pop()
        if net in pure:
            continue
        pure.add(net)
        for name, pin, _ in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if master.startswith(SEQUENTIAL):
                continue
            inputs = [pins[p][0] for p in pins if p not in OUTPUT_PINS]
            out = netlist.output(name)
            if all(i in pure or i in frontier or only_read_registers(netlist, i, registers) for i in inputs):
                frontier.append(out)
            else:
                start.append((net, name, pin))

    visited = set()
    unplaced = []
    queue = list(start)
    while queue:
        net, name, pin = queue.pop(0)
        if (net, name, pin) in visited:
            continue
        visited.add((net, name, pin))
        out = netlist.output(name)
        tags_out = reach(out)
        # A load pipe may read the bank's commit read through logic of its own, which reaches neither the
        # bank's address select nor its load register (repair can split such a gate off, run PW17): that
        # input is the load grant too, where it carries this bank's whole commit read. A part of the decode
        # that other banks share (a way, a word) is passed by there, as is another bank's read.
        bank_specific = bool(tags_out & tags)
        if not bank_specific and "L" not in tags_out:
            continue
        if out in grant_cone:
            for load_name, load_pin, _ in netlist.loads.get(out, []):
                master = netlist.cells[load_name][0]
                if master.startswith(SEQUENTIAL):
                    continue
                queue.append((out, load_name, load_pin))
            continue
        values = [sim.values[net] for sim in sims]
        polarity = implies(values, parts=bank_specific)
        if polarity is None:
            if not bank_specific:
                continue
            # A part of the decode without the read valid (the way or the word alone): another input of
            # the same gate must carry the rest, and be replaced.
            unplaced.append((net, name, pin))
            continue
        loads = bool(tags_out & {"L", f"LQ{bank}"})
        if address in tags_out:
            kind = "S" if loads else "K"
        else:
            kind = "K" if tags_out - {f"LQ{bank}", f"E{bank}", "L"} else "F"
        edges.setdefault((net, polarity, kind), []).append((name, pin))
    # One replacement a gate: a gate that takes two parts of the decode needs only one replaced.
    result = []
    taken = set()
    for (net, polarity, kind), pins in edges.items():
        kept = [(n, p) for n, p in pins if n not in taken]
        taken |= {n for n, _ in kept}
        if kept:
            result.append((net, polarity, kind, kept))
    for net, name, pin in unplaced:
        if name not in taken:
            raise Failure(f"bank {bank}: {net} into {name}/{pin} neither implies the commit read nor its absence,"
                          " and no other input of the gate carries it")
    return result


_only_memo = {}


def only_read_registers(netlist, net, registers):
    if net in _only_memo:
        return _only_memo[net]
    _only_memo[net] = False
    if net not in netlist.driver:
        return False
    name, pin = netlist.driver[net]
    master, pins = netlist.cells[name]
    if master.startswith(SEQUENTIAL):
        result = name in registers
    else:
        result = all(only_read_registers(netlist, pins[p][0], registers) for p in pins if p not in OUTPUT_PINS)
    _only_memo[net] = result
    return result


# APPLY AND COMPARE
def apply(netlist, planner):
    for name, master, group, pins in planner.cells:
        if re.search(r"[\[\]$]", name):
            name = "\\" + name
        netlist.cells[name] = [master, {pin: [net] for pin, net in pins.items()}]
    for name, pin, net in planner.moves:
        netlist.cells[name][1][pin] = [net]
    for name, master, group, mapping, pin, net in planner.swaps:
        old_master, pins = netlist.cells[name]
        new_pins = {("Y" if old == "Y" else mapping[old]): nets for old, nets in pins.items()}
        new_pins[pin] = [net]
        netlist.cells[name] = [master, new_pins]
    netlist.index()


def compare(patched, reference, functions, width, seed):
    endpoints = []
    for name, (master, pins) in reference.cells.items():
        if master.startswith(SEQUENTIAL):
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "SI", "SE", "clk") or (master.startswith("fake") and pin == "rd_out"):
                    continue
                for bit, net in enumerate(nets):
                    endpoints.append((name, pin, bit))
    shared = {}
    ours = Simulation(patched, functions, width, seed, shared)
    theirs = Simulation(reference, functions, width, seed, shared)
    wrong = []
    for name, pin, bit in endpoints:
        if name not in patched.cells:
            wrong.append(f"{name} missing")
            continue
        pins = patched.cells[name][1]
        if pin not in pins:
            continue
        if ours.value(pins[pin][bit]) != theirs.value(reference.cells[name][1][pin][bit]):
            wrong.append(f"{name}/{pin}[{bit}]")
    for port in reference.ports:
        if port in reference.driver and port in patched.driver:
            if ours.value(port) != theirs.value(port):
                wrong.append(f"port {port}")
    return len(endpoints), wrong


def main():
    parser = argparse.ArgumentParser(description="edit list of revision B's ECO on the base netlist")
    parser.add_argument("--netlist", required=True, help="the base layout's netlist")
    parser.add_argument("--lib-dir", required=True, help="the platform's Liberty folder")
    parser.add_argument("--out", required=True, help="edit list for the ECO stage")
    parser.add_argument("--reference", help="a netlist known to implement revision B (development)")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    try:
        planner, counter = plan(options)
    except Failure as failure:
        print(f"FAIL eco plan: {failure}")
        return 1
    groups = collections.Counter(group for _, _, group, _ in planner.cells)
    swapped = collections.Counter(group for _, _, group, _, _, _ in planner.swaps)
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    with open(options.out, "w") as out:
        out.write("# Generated by scripts/eco_plan.py from the base layout's netlist; do not edit.\n")
        for line in planner.log:
            out.write(f"# {line}\n")
        for name, master, group, pins in planner.cells:
            out.write("cell\t" + "\t".join([plain(name), master, group] + [f"{p}={plain(n)}" for p, n in pins.items()]) + "\n")
        for name, pin, net in planner.moves:
            out.write(f"move\t{plain(name)}\t{pin}\t{plain(net)}\n")
        for name, master, group, mapping, pin, net in planner.swaps:
            renamed = [f"{old}>{new}" for old, new in sorted(mapping.items(), key=str) if old is not None]
            out.write("swap\t" + "\t".join([plain(name), master, group, f"{pin}={plain(net)}"] + renamed) + "\n")
    print(f"eco plan: {len(planner.cells)} cells added, {len(planner.swaps)} replaced by wider ones, "
          f"{len(planner.moves)} pins moved")
    for group in sorted(set(groups) | set(swapped)):
        print(f"  {group:8} {groups[group]:3} added {swapped[group]:3} replaced")
    if options.reference:
        netlist = planner.netlist
        apply(netlist, planner)
        reference = Netlist(options.reference)
        count, wrong = compare(netlist, reference, read_functions(options.lib_dir), 2048, options.seed + 11)
        print(f"eco plan: {count} endpoints against the reference, {len(wrong)} differ")
        for line in wrong[:40]:
            print(f"  differs: {line}")
        if wrong:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
