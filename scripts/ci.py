#!/usr/bin/env python3
"""Runs the landing checks in order and prints one closing count."""
import argparse
import pathlib
import subprocess
import sys
import time

STEPS = [
    ("tools", "make tools-present"),
    ("function", "make signoff-function"),
    ("place", "make place"),
    ("equivalence", "make equiv EQUIV_NETLIST=build/flow/place.v"),
    ("early", "make signoff-early"),
    ("floorplan", "make check-floorplan"),
    ("floorplan-cases", "make check-floorplan-cases"),
]


def verdict_failed(log_text):
    lines = [line for line in log_text.splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return False
    return lines[-1].split()[1] in ("FAIL", "ERROR")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="step names to run")
    args = parser.parse_args()

    logs = pathlib.Path("build/ci")
    logs.mkdir(parents=True, exist_ok=True)
    passed, failed = [], []
    for name, command in STEPS:
        if args.only and name not in args.only:
            continue
        start = time.time()
        log = logs / f"{name}.log"
        with log.open("w") as out:
            status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
        text = log.read_text(errors="replace")
        ok = status == 0 and not verdict_failed(text)
        seconds = time.time() - start
        print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s): {command}", flush=True)
        if not ok:
            print("\n".join("    " + line for line in text.splitlines()[-40:]), flush=True)
            failed.append(name)
        else:
            passed.append(name)
    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
