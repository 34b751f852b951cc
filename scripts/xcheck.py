#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import cell_models  # noqa: E402

TOP = "xcheck_tb"
OPEN_NET = "xcheck_open"


def read_case(path):
    # A case names the output that its fault must leave unknown in a line "# expect: PORT".
    for line in open(path):
        found = re.match(r"#\s*expect:\s*(\w+)", line)
        if found:
            return found.group(1)
    sys.exit(f"{path}: no '# expect: PORT' line")


def list_files(path):
    files = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            files.append(line)
    return files


def edited_rtl(files, case, work):
    # Copies of the RTL with the case's sed script applied to each; at least one copy must change.
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    copies = []
    changed = []
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            subprocess.run(["sed", "-f", case, path], stdout=handle, check=True)
        if open(copy).read() != open(path).read():
            changed.append(path)
        copies.append(copy)
    if not changed:
        sys.exit(f"{case}: the edit changes no RTL file")
    print(f"test case: {case} edits {', '.join(changed)}")
    return copies


def open_driver(netlist, case):
    # The cell that drives the port gets its first input on a net that nothing drives.
    port = read_case(case)
    cell = re.search(r"^\s*\w+\s+(\\\S+|\w+)\s*\((?:(?!;).)*?\.(?:Y|QN?|GCLK)\(\s*" + re.escape(port) + r"\s*\)[^;]*;",
                     netlist, flags=re.M | re.S)
    if not cell:
        sys.exit(f"{case}: no cell drives {port} in the netlist")
    statement = cell.group(0)
    edited, count = re.subn(r"\.(A|A1|A2|B|D|CLK)\(([^()]*)\)", rf".\1({OPEN_NET})", statement, count=1)
    if not count:
        sys.exit(f"{case}: the driver of {port} has no input to open")
    print(f"test case: driver {cell.group(1)} of {port} has its first input on the undriven net {OPEN_NET}")
    start, end = cell.span()
    return netlist[:start] + f"\n wire {OPEN_NET};" + edited + netlist[end:]


def design_files(options, work, case):
    os.makedirs(work, exist_ok=True)
    if options.rtl:
        design = list_files(options.rtl)
        if case:
            design = edited_rtl(design, case, work)
        files = options.models + options.cells + design
    else:
        netlist = open(options.netlist).read()
        if case:
            netlist = open_driver(netlist, case)
        design = os.path.join(work, "netlist.v")
        with open(design, "w") as handle:
            handle.write("`timescale 1ns/10ps\n" + netlist)
        cells = os.path.join(work, "cells.v")
        cell_models(cells)
        files = [cells] + options.models + [design]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files + [options.bench]) + "\n")
    return file_list


def simulate(options, file_list, work):
    command = shlex.split(options.sim.format(files=file_list, top=TOP))
    run = subprocess.run(command, capture_output=True, text=True)
    output = run.stdout + run.stderr
    log = os.path.join(work, "xcheck.log")
    with open(log, "w") as handle:
        handle.write(output)
    passed = run.returncode == 0 and "XCHECK PASS" in run.stdout and "XCHECK FAIL" not in output
    return passed, output, f"simulator exit {run.returncode}, log {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top} in it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="file list of the RTL")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models that the RTL instantiates")
    parser.add_argument("--netlist", help="gate netlist, run on the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--case", help="bad input: a sed script for the RTL, or a port whose driver is opened")
    options = parser.parse_args()

    if bool(options.rtl) == bool(options.netlist):
        sys.exit("give either --rtl or --netlist")

    if not options.case:
        passed, output, where = simulate(options, design_files(options, options.work, None), options.work)
        for line in output.splitlines():
            if "XCHECK" in line:
                print(line.strip())
        print("xcheck: " + ("PASS" if passed else f"FAIL ({where})"))
        return 0 if passed else 1

    # A bad input passes only when its run leaves the named output unknown and the same run without the edit
    # does not.
    port = read_case(options.case)
    unknown = re.compile(rf"XCHECK ERROR: {port} is [xz]")
    work = os.path.join(options.work, "baseline")
    passed, output, where = simulate(options, design_files(options, work, None), work)
    if unknown.search(output) or not re.search(r"XCHECK (PASS|FAIL)", output):
        print(f"xcheck: the run without the edit does not judge {port} known ({where})")
        return 1
    work = os.path.join(options.work, "case")
    passed, output, where = simulate(options, design_files(options, work, options.case), work)
    for line in output.splitlines():
        if "XCHECK" in line:
            print(line.strip())
    if not passed and unknown.search(output):
        print(f"xcheck: the bad input fails as it must, with {port} unknown")
        return 0
    print(f"xcheck: the bad input {options.case} was not caught ({where})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
