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
            ("function", "make signoff-function", [], "partial"),
        ],
        [
            ("place", "make place", []),
            ("flow-checks", "make check-flow", ["place"]),
            ("equivalence", "make equiv EQUIV_NETLIST=build/flow/place.v", ["place"]),
            ("early", "make signoff-early", ["place"], "partial"),
            ("verdict-cases", "make ci-verdict-cases", []),
            ("power-classes-case", "make report-power-classes-case", []),
            ("reserve-case", "make check-reserve-case", []),
            ("floorplan", "make check-floorplan", ["place"]),
            ("floorplan-cases", "make check-floorplan-cases", ["place"]),
            ("spares", "make check-spares LAYOUT_DEF=build/flow/place.def", ["place"]),
            ("spares-case", "make check-spares-case LAYOUT_DEF=build/flow/place.def", ["place"]),
            ("xcheck-cases", "make xcheck-cases", ["place"]),
            ("xcheck-netlist", "make xcheck-netlist", ["place"]),
        ],
        [
            ("xcheck-rtl", "make xcheck-rtl", []),
            ("pin-order", "python3 scripts/pin_order.py --check", []),
            ("bench-seeds", "make bench-seeds", []),
            ("bench-seeds-case", "make bench-seeds-case", []),
        ],
        [
            ("grade-place", "make grade-place", []),
            ("grade-flow-checks", "make grade-check-flow", ["grade-place"]),
            ("grade-floorplan", "make grade-check-floorplan", ["grade-place"]),
            ("grade-spares", "make grade-check-spares LAYOUT_DEF=build/grade_1ghz/flow/place.def", ["grade-place"]),
            ("grade-port-buffers-case", "make grade-check-port-buffers-case", ["grade-place"]),
            ("grade-equivalence", "make grade-equiv EQUIV_NETLIST=build/grade_1ghz/flow/place.v", ["grade-place"]),
            ("grade-early", "make grade-signoff-early", ["grade-place"], "partial"),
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
            ("spares", "make check-spares", ["layout"]),
            ("spares-case", "make check-spares-case", ["layout"]),
            ("signoff", "make signoff-run", ["layout"], "full"),
        ],
        [
            ("bench-seeds", "make bench-seeds", []),
            ("bench-seeds-case", "make bench-seeds-case", []),
            ("revision-b-source", "make eco-src", []),
            ("revision-b-bench", "make bench-b", ["revision-b-source"]),
            ("revision-b-layout", "make eco-views", ["layout", "revision-b-source"]),
            ("revision-b-count", "make eco-count", ["revision-b-layout"]),
            ("revision-b-count-cases", "make eco-count-cases", ["revision-b-layout"]),
            ("revision-b-spares", "make eco-check-spares", ["revision-b-layout"]),
            ("revision-b-grid", "make eco-check-grid", ["revision-b-layout"]),
            ("revision-b-metal", "make eco-metal", ["layout", "revision-b-source"]),
            ("revision-b-metal-count", "make eco-metal-count", ["revision-b-metal"]),
            ("revision-b-metal-spares", "make eco-metal-check-spares", ["revision-b-metal"]),
            ("revision-b-metal-grid", "make eco-metal-check-grid", ["revision-b-metal"]),
            ("revision-b-metal-masks", "make eco-metal-masks", ["revision-b-metal"]),
            ("revision-b-metal-masks-case", "make eco-metal-masks-case", ["layout"]),
            ("revision-b-equivalence", "make eco-equiv", ["revision-b-layout"]),
            ("revision-b-scan-shift", "make eco-scan-shift", ["revision-b-layout"]),
            ("revision-b-xcheck-netlist", "make xcheck-netlist XCHECK_NETLIST=build/eco/flow/final/swiftlet_stb.v "
             "XCHECK_DIR=build/eco/xcheck", ["revision-b-layout"]),
            ("revision-b-layout-checks", "make check-layout LAYOUT_DEF=build/eco/flow/final/swiftlet_stb.def",
             ["revision-b-layout"]),
            ("revision-b-clock-checks", "make check-clock CLOCK_DB=build/eco/flow/final.odb "
             "LAYOUT_CHECK_DIR=build/eco/layoutcheck", ["revision-b-layout"]),
            ("revision-b-signoff", "make signoff-run-b", ["revision-b-layout", "layout"], "full"),
        ],
        [
            ("grade-layout", "make grade-views", []),
            ("grade-floorplan", "make grade-check-floorplan", ["grade-layout"]),
            ("grade-scan-shift", "make grade-scan-shift SCAN_NETLIST=build/grade_1ghz/flow/final/swiftlet_stb.v",
             ["grade-layout"]),
            ("grade-xcheck-netlist", "make grade-xcheck-netlist XCHECK_NETLIST=build/grade_1ghz/flow/final/swiftlet_stb.v",
             ["grade-layout"]),
            ("grade-equivalence", "make grade-equiv EQUIV_NETLIST=build/grade_1ghz/flow/final/swiftlet_stb.v",
             ["grade-layout"]),
            ("grade-layout-checks", "make grade-check-layout", ["grade-layout"]),
            ("grade-clock-checks", "make grade-check-clock", ["grade-layout"]),
            ("grade-supply-points", "make grade-check-supply-points", ["grade-layout"]),
            ("grade-spares", "make grade-check-spares", ["grade-layout"]),
            ("grade-port-buffers-case",
             "make grade-check-port-buffers-case PORT_BUFFER_DB=build/grade_1ghz/flow/route.odb", ["grade-layout"]),
            ("grade-signoff", "make grade-signoff-run", ["grade-layout"], "full"),
        ],
    ],
}

# A step here starts only once the steps named have ended, whatever their result. Three whole sign-off runs
# at once would not fit the machine's memory, so the grade's waits for the base's.
AFTER = {"grade-signoff": ["signoff"]}

LOGS = pathlib.Path("build/ci")


# SIGN-OFF VERDICT
# A sign-off step passes on the command's own verdict line: PASS for a whole run, PARTIAL with nothing
# failed or open for a run of some checks. OPEN is not a pass, and the open items are those on the pending
# list. A log without a verdict line fails.
def judge(log_text, kind):
    lines = [line for line in log_text.splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return "FAIL", "no SIGNOFF verdict line in the log"
    line = lines[-1]
    word = line.split()[1]
    if word == "OPEN" or (word == "PARTIAL" and "; open:" in line):
        return "OPEN", line
    if kind == "full" and word == "PASS":
        return "PASS", line
    if kind == "partial" and word in ("PASS", "PARTIAL") and "; failed:" not in line:
        return "PASS", line
    return "FAIL", line


class Runner:
    def __init__(self, logs):
        self.logs = logs
        self.results = {}
        self.done = {}
        self.planned = set()
        self.lock = threading.Lock()

    def report(self, name, state, text):
        with self.lock:
            print(text, flush=True)
            self.results[name] = state
        self.done.setdefault(name, threading.Event()).set()

    def run_step(self, name, command, needs, kind=None):
        for need in needs + [step for step in AFTER.get(name, []) if step in self.planned]:
            self.done.setdefault(need, threading.Event()).wait()
        failed = [need for need in needs if self.results.get(need) != "PASS"]
        if failed:
            self.report(name, "FAIL", f"FAIL {name}: not run, because {', '.join(failed)} did not pass")
            return
        start = time.time()
        log = self.logs / f"{name}.log"
        with log.open("w") as out:
            status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        state, verdict = ("PASS" if status == 0 else "FAIL"), ""
        if kind:
            state, verdict = judge(text, kind)
            if state == "PASS" and status != 0:
                state = "FAIL"
        line = f"{state} {name} ({time.time() - start:.0f} s): {command}"
        if verdict:
            line += f"\n    {verdict}"
        if state == "OPEN":
            line += "\n    open items are listed in signoff/pending"
        if state == "FAIL":
            line += "\n" + "\n".join("    " + row for row in text.splitlines()[-40:])
        self.report(name, state, line)

    def run_lane(self, steps):
        for name, command, needs, *kind in steps:
            self.run_step(name, command, needs, *kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", choices=sorted(SUITES), default="ci")
    parser.add_argument("--only", nargs="*", help="step names to run")
    parser.add_argument("--judge", type=pathlib.Path, help="judge a sign-off log and exit")
    parser.add_argument("--kind", choices=("full", "partial"), default="full")
    args = parser.parse_args()

    if args.judge:
        state, verdict = judge(args.judge.read_text(errors="replace"), args.kind)
        print(f"{state} {args.judge.name}: {verdict}")
        sys.exit(0 if state == "PASS" else 1)

    logs = LOGS if args.suite == "ci" else LOGS.parent / args.suite
    logs.mkdir(parents=True, exist_ok=True)
    runner = Runner(logs)
    runner.run_step("tools", "make tools-present", [])
    if runner.results["tools"] != "PASS":
        print(f"{args.suite}: 0 passed, 1 failed")
        sys.exit(1)

    lanes = []
    for steps in SUITES[args.suite]:
        chosen = [(name, command, needs if not args.only else [need for need in needs if need in args.only], *kind)
                  for name, command, needs, *kind in steps if not args.only or name in args.only]
        runner.planned.update(step[0] for step in chosen)
        lanes.append(threading.Thread(target=runner.run_lane, args=(chosen,)))
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    states = list(runner.results.values())
    passed, opened = states.count("PASS"), states.count("OPEN")
    failed = len(states) - passed - opened
    print(f"{args.suite}: {passed} passed, {opened} open (pending), {failed} failed")
    sys.exit(1 if failed or opened else 0)


if __name__ == "__main__":
    main()
