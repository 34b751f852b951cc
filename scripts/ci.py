#!/usr/bin/env python3
"""Runs the landing checks or the sign-off suite in lanes side by side and prints one closing count."""
import argparse
import pathlib
import subprocess
import sys
import threading
import time

# SUITES
# A suite is a list of lanes that run side by side. A step runs after the steps that it needs, and is
# failed without a run when one of them failed. Steps of one lane run in order.
SUITES = {
    # The function checks need only the sources, so they run beside the layout lane. The four-state
    # reset check of the RTL has a lane of its own, and its bad inputs follow the placement.
    "ci": [
        [
            ("function", "make signoff-function", []),
        ],
        [
            ("place", "make place", []),
            ("flow-checks", "make check-flow", ["place"]),
            ("equivalence", "make equiv EQUIV_NETLIST=build/flow/place.v", ["place"]),
            ("early", "make signoff-early", ["place"]),
            ("floorplan", "make check-floorplan", ["place"]),
            ("floorplan-cases", "make check-floorplan-cases", ["place"]),
            ("xcheck-cases", "make xcheck-cases", ["place"]),
            ("xcheck-netlist", "make xcheck-netlist", ["place"]),
        ],
        [
            ("xcheck-rtl", "make xcheck-rtl", []),
            ("pin-order", "python3 scripts/pin_order.py --check", []),
        ],
        [
            ("revision-b-source", "make eco-src eco-src-case", []),
            ("revision-b-bench", "make bench-b", ["revision-b-source"]),
            ("revision-b-bench-case", "make bench-b-case", ["revision-b-source"]),
            ("revision-b-xcheck", "make xcheck-rtl-b", ["revision-b-source"]),
        ],
    ],
    # The whole sign-off run comes last and alone, because it takes most of the machine's memory.
    "signoff": [
        [
            ("layout", "make views", []),
            ("scan-shift", "make scan-shift SCAN_NETLIST=build/flow/final/swiftlet_stb.v", ["layout"]),
            ("xcheck-rtl", "make xcheck-rtl", []),
            ("xcheck-netlist", "make xcheck-netlist XCHECK_NETLIST=build/flow/final/swiftlet_stb.v", ["layout"]),
            ("xcheck-cases", "make xcheck-cases XCHECK_NETLIST=build/flow/final/swiftlet_stb.v", ["layout"]),
            ("layout-checks", "make check-layout", ["layout"]),
            ("clock-checks", "make check-clock", ["layout"]),
            ("layout-cases", "make check-layout-cases", ["layout"]),
            ("supply-points", "make check-supply-points", ["layout"]),
            ("signoff", "make signoff-run", ["layout"]),
        ],
        [
            ("revision-b-source", "make eco-src", []),
            ("revision-b-bench", "make bench-b", ["revision-b-source"]),
            ("revision-b-layout", "make eco-views", ["layout", "revision-b-source"]),
            ("revision-b-count", "make eco-count", ["revision-b-layout"]),
            ("revision-b-count-cases", "make eco-count-cases", ["revision-b-layout"]),
            ("revision-b-equivalence", "make eco-equiv", ["revision-b-layout"]),
            ("revision-b-scan-shift", "make eco-scan-shift", ["revision-b-layout"]),
            ("revision-b-xcheck-netlist", "make xcheck-netlist XCHECK_NETLIST=build/eco/flow/final/swiftlet_stb.v "
             "XCHECK_DIR=build/eco/xcheck", ["revision-b-layout"]),
            ("revision-b-clock-checks", "make check-clock CLOCK_DB=build/eco/flow/final.odb "
             "LAYOUT_CHECK_DIR=build/eco/layoutcheck", ["revision-b-layout"]),
            ("revision-b-signoff", "make signoff-run-b", ["revision-b-layout", "layout"]),
        ],
    ],
}

LOGS = pathlib.Path("build/ci")


def verdict_failed(log_text):
    lines = [line for line in log_text.splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return False
    return lines[-1].split()[1] in ("FAIL", "ERROR")


class Runner:
    def __init__(self, logs):
        self.logs = logs
        self.results = {}
        self.done = {}
        self.lock = threading.Lock()

    def report(self, name, ok, text):
        with self.lock:
            print(text, flush=True)
            self.results[name] = ok
        self.done.setdefault(name, threading.Event()).set()

    def run_step(self, name, command, needs):
        for need in needs:
            self.done.setdefault(need, threading.Event()).wait()
        failed = [need for need in needs if not self.results.get(need)]
        if failed:
            self.report(name, False, f"FAIL {name}: not run, because {', '.join(failed)} failed")
            return
        start = time.time()
        log = self.logs / f"{name}.log"
        with log.open("w") as out:
            status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        ok = status == 0 and not verdict_failed(text)
        line = f"{'PASS' if ok else 'FAIL'} {name} ({time.time() - start:.0f} s): {command}"
        if not ok:
            line += "\n" + "\n".join("    " + row for row in text.splitlines()[-40:])
        self.report(name, ok, line)

    def run_lane(self, steps):
        for name, command, needs in steps:
            self.run_step(name, command, needs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", choices=sorted(SUITES), default="ci")
    parser.add_argument("--only", nargs="*", help="step names to run")
    args = parser.parse_args()

    logs = LOGS if args.suite == "ci" else LOGS.parent / args.suite
    logs.mkdir(parents=True, exist_ok=True)
    runner = Runner(logs)
    runner.run_step("tools", "make tools-present", [])
    if not runner.results["tools"]:
        print(f"{args.suite}: 0 passed, 1 failed")
        sys.exit(1)

    lanes = []
    for steps in SUITES[args.suite]:
        chosen = [(name, command, needs if not args.only else [need for need in needs if need in args.only])
                  for name, command, needs in steps if not args.only or name in args.only]
        lanes.append(threading.Thread(target=runner.run_lane, args=(chosen,)))
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    passed = sum(1 for ok in runner.results.values() if ok)
    failed = len(runner.results) - passed
    print(f"{args.suite}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
