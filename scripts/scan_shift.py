#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

if "FLOW_HOME" not in os.environ:
    sys.exit("scan shift: FLOW_HOME is not set")
CELL_MODELS = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
FLAVORS = ("R", "L", "SL")
TOP = "swiftlet_stb"
MARGIN = 40


def read_chains(path):
    chains = {}
    with open(path) as record:
        header = record.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            sys.exit(f"{path}: not a chain record")
        for line in record:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            flops = chains.setdefault(int(chain), {"clock": clock, "flops": []})["flops"]
            if int(position) != len(flops):
                sys.exit(f"{path}: chain {chain} skips position {position}")
            flops.append(instance.replace("\\", ""))
    return chains


def scan_cells(netlist):
    # Instance names as written, escaped or plain, of every scan flop.
    found = re.findall(r"^\s*(SDF[HL]x\w+)\s+(\\\S+|\w+)\s*\(", netlist, flags=re.M)
    return [name.lstrip("\\") for cell, name in found]


def cut_chain(netlist, chains, case_path):
    # The test case names a chain and a position; that flop's scan input is tied low.
    case = {}
    for line in open(case_path):
        words = line.split("#")[0].split()
        if len(words) == 2:
            case[words[0]] = int(words[1])
    flop = chains[case["chain"]]["flops"][case["position"]]
    escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"\w+", flop) else re.escape(flop) + r"\s"
    cell = re.search(r"(SDF[HL]x\w+\s+" + escaped + r".*?\);)", netlist, flags=re.S)
    if not cell:
        sys.exit(f"{case_path}: {flop} is not in the netlist")
    edited = re.sub(r"\.SI\((.*?)\)", ".SI(1'b0)", cell.group(1), count=1, flags=re.S)
    print(f"test case: scan input of {flop} (chain {case['chain']}, position {case['position']}) tied low")
    return netlist[:cell.start(1)] + edited + netlist[cell.end(1):]


def cell_models(path):
    # The kit gives RVT models only, with the same primitives in every file. Other flavors take copies under
    # their own names. Register outputs get 1 ns of delay so that flops behind clock buffers and gates,
    # which settle in zero time, still sample the old value of their neighbour.
    primitives = {}
    modules = []
    for name in sorted(os.listdir(CELL_MODELS)):
        if not re.match(r"(asap7sc7p5t_\w+_RVT_TT_\d+|empty)\.v$", name):
            continue
        text = open(os.path.join(CELL_MODELS, name)).read()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", text, flags=re.M | re.S):
            body = match.group(0)
            if re.match(r"(DFF|SDF|DHL|DLL)", match.group(1)):
                body = re.sub(r"\bbuf\s*\((QN?),", r"buf #1 (\1,", body)
            modules.append(body)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for flavor in FLAVORS:
            for body in modules:
                handle.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") + "\n")


def ports(netlist):
    module = re.search(rf"module\s+{TOP}\s*\(.*?\);(.*?)endmodule", netlist, flags=re.S).group(1)
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module, flags=re.M):
        for name in names.split(","):
            found.append((direction, width or "", name.strip()))
    return found


def bench(path, netlist, chains):
    cycles = max(len(chain["flops"]) for chain in chains.values()) + MARGIN
    draw = random.Random(2024)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports(netlist):
        kind = "reg" if direction == "input" else "wire"
        value = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} {width} {name}{value};")
        connections.append(f".{name}({name})")
    lines.append(f"  {TOP} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  integer errors = 0;")
    for chain, entry in sorted(chains.items()):
        bits = "".join(draw.choice("01") for _ in range(cycles))
        lines.append(f"  localparam bit [{cycles - 1}:0] pattern{chain} = {cycles}'b{bits[::-1]};")
    lines.append("  initial begin")
    lines.append("    scan_en = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = pattern{chain}[cycle];")
    lines.append("      #5 clk = 1'b1; reg_clk = 1'b1;")
    lines.append("      #5 clk = 1'b0; reg_clk = 1'b0;")
    for chain, entry in sorted(chains.items()):
        length = len(entry["flops"])
        # After the edge of this cycle the last flop holds the bit shifted in length - 1 cycles before,
        # inverted once for every stage.
        lines.append(f"      if (cycle >= {length - 1} && scan_out[{chain}] !== (pattern{chain}[cycle - {length - 1}] ^ 1'b{length % 2})) begin")
        lines.append(f"        if (errors < 20) $display(\"chain {chain}: cycle %0d got %b\", cycle, scan_out[{chain}]);")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $error(\"SCAN SHIFT FAIL: %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record written by the stitch step")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top} in it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", help="test case: a chain and position whose scan input is tied low")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    netlist = open(options.netlist).read()
    chains = read_chains(options.chains)
    if sorted(chains) != list(range(17)):
        sys.exit(f"chains {sorted(chains)} found, 0 to 16 expected")

    # Every scan flop of the netlist sits in exactly one chain, and nothing else does.
    recorded = [flop for chain in chains.values() for flop in chain["flops"]]
    cells = scan_cells(netlist)
    missing = sorted(set(cells) - set(recorded))
    extra = sorted(set(recorded) - set(cells))
    twice = len(recorded) - len(set(recorded))
    if missing or extra or twice:
        print(f"{len(missing)} scan flops in no chain, {len(extra)} chain entries not in the netlist, {twice} twice")
        for name in (missing + extra)[:20]:
            print(f"  {name}")
        return 1

    if options.cut:
        netlist = cut_chain(netlist, chains, options.cut)
    design = os.path.join(options.work, "netlist.v")
    with open(design, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + netlist)
    models = os.path.join(options.work, "cells.v")
    cell_models(models)
    testbench = os.path.join(options.work, "scan_shift_tb.sv")
    bench(testbench, netlist, chains)
    files = os.path.join(options.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([models] + [os.path.abspath(m) for m in options.models] + [design, testbench]) + "\n")

    lengths = " ".join(str(len(chains[chain]["flops"])) for chain in sorted(chains))
    print(f"{len(recorded)} scan flops in 17 chains of lengths {lengths}")
    command = shlex.split(options.sim.format(files=files, top="scan_shift_tb"))
    run = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(options.work, "scan_shift.log")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    passed = run.returncode == 0 and "SCAN SHIFT PASS" in run.stdout and "SCAN SHIFT FAIL" not in run.stdout
    for line in (run.stdout + run.stderr).splitlines():
        if line.startswith("chain ") or "SCAN SHIFT" in line:
            print(line)
    print("scan shift: " + ("PASS" if passed else f"FAIL (simulator exit {run.returncode}, log {log})"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
