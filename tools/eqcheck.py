#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
if "FLOW_HOME" not in os.environ:
    sys.exit("eqcheck: FLOW_HOME is not set")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def libraries():
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found.append(sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))[0])
    found += [f"{PLATFORM}/lib/NLDM/fakeram_256x128.lib", f"{PLATFORM}/lib/NLDM/fakeregfile_64x64.lib"]
    return found


def sources(file_list):
    base = os.path.dirname(os.path.abspath(file_list))
    found = []
    for line in open(file_list):
        line = line.strip()
        if not line or line.startswith(("#", "//")) or "/models/" in line:
            continue
        found.append(os.path.abspath(line if os.path.exists(line) else os.path.join(base, line)))
    return found


def without_scan_outputs(text):
    # Scan outputs are stitched after synthesis and the RTL ties them low, so neither side compares them.
    text = re.sub(r"^(\s*)output(\s*\[16:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    return text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]


def renamed(text, path):
    # Spare flops that take a register's function keep their own names in the layout, so the proof is given the
    # synthesized register's name for each, which the synthesis stages pair with the RTL.
    for line in open(path):
        if not line.strip():
            continue
        instance, register = line.rstrip("\n").split("\t")
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"eqcheck: {instance} found {count} times in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--stages", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="swiftlet_stb")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--rename", help="lines of 'instance<TAB>register': instances of the netlist to call as the synthesized registers")
    options = parser.parse_args()

    # The checker refuses links and inputs in its own folder, so it runs in the real folder with inputs below it.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for stale in ("report.json", "eqcheck.log", "job.yaml"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    with open(options.netlist) as source, open(os.path.join(inputs, "net.v"), "w") as copy:
        text = without_scan_outputs(source.read())
        if options.rename:
            text = renamed(text, options.rename)
        copy.write(text)
    hints = []
    if options.stages:
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    liberty = libraries()
    reference = shlex.split(options.synth) + ["ref", "--top", options.top, "--remove-port", "scan_out",
                                                "--findings", os.path.join(inputs, "ref.findings"),
                                                "-o", os.path.join(inputs, "ref.v")]
    for library in liberty:
        reference += ["--lib", library]
    status = subprocess.run(reference + sources(options.files)).returncode
    if status != 0:
        print(f"reference failed with exit code {status}", file=sys.stderr)
        return 4

    job = open(os.path.join(TOOLS, "eqcheck.yaml")).read()
    job = job.replace("@TOP@", options.top)
    job = job.replace("@LIBERTY@", "[" + ", ".join(f"'{path}'" for path in liberty) + "]")
    job = job.replace("@HINTS@", "[" + ", ".join(f"'{path}'" for path in hints) + "]")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    status = subprocess.run(shlex.split(options.equiv) + ["--config", "job.yaml"], cwd=work).returncode
    print(f"equivalence exit code {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
