#!/usr/bin/env python3
"""Runs the landing checks in lanes side by side and prints one closing count."""
import argparse
import pathlib
import subprocess
import sys
import threading
import time

# LANES
# The function checks need only the sources, so they run beside the layout lane.
# The four-state reset check of the RTL has a lane of its own, because no later step reads what it builds.
# Its bad inputs and the netlist run follow the placement.
LANES = [
    [
        ("function", "make signoff-function"),
    ],
    [
        ("place", "make place"),
        ("flow-checks", "make check-flow"),
        ("equivalence", "make equiv EQUIV_NETLIST=build/flow/place.v"),
        ("early", "make signoff-early"),
        ("floorplan", "make check-floorplan"),
        ("floorplan-cases", "make check-floorplan-cases"),
        ("xcheck-cases", "make xcheck-cases"),
        ("xcheck-netlist", "make xcheck-netlist"),
    ],
    [
        ("xcheck-rtl", "make xcheck-rtl"),
    ],
]

LOGS = pathlib.Path("build/ci")


def verdict_failed(log_text):
    lines = [line for line in log_text.splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return False
    return lines[-1].split()[1] in ("FAIL", "ERROR")


def run_step(name, command, results, lock):
    start = time.time()
    log = LOGS / f"{name}.log"
    with log.open("w") as out:
        status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    ok = status == 0 and not verdict_failed(text)
    with lock:
        print(f"{'PASS' if ok else 'FAIL'} {name} ({time.time() - start:.0f} s): {command}", flush=True)
        if not ok:
            print("\n".join("    " + line for line in text.splitlines()[-40:]), flush=True)
        results[name] = ok
    return ok


def run_lane(steps, only, results, lock):
    for name, command in steps:
        if only and name not in only:
            continue
        if not run_step(name, command, results, lock):
            # Later steps of a lane read what the failed one should have built.
            for later, _ in steps[steps.index((name, command)) + 1:]:
                if not only or later in only:
                    results[later] = False
                    with lock:
                        print(f"FAIL {later}: not run, because {name} failed", flush=True)
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="step names to run")
    args = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    results, lock = {}, threading.Lock()
    if not run_step("tools", "make tools-present", results, lock):
        print("ci: 0 passed, 1 failed")
        sys.exit(1)
    lanes = [threading.Thread(target=run_lane, args=(steps, args.only, results, lock)) for steps in LANES]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    passed = sum(1 for ok in results.values() if ok)
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
