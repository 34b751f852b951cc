#!/usr/bin/env python3
"""Reads the flow check's log and fails on each kind of problem that the flow must not carry."""
import re
import sys

# Messages that mean a constraint names nothing, an endpoint or clock is missing, or the layout is illegal.
PATTERNS = [
    (r"unconstrained endpoint", "unconstrained endpoints"),
    (r"not found", "a constraint that matches nothing"),
    (r"has no clock|no clock", "registers without a clock"),
    (r"combinational loop", "a combinational loop"),
    (r"\[ERROR ", "an error"),
    (r"^FLOW-CHECK (?!END)", "a flow check"),
]


def main():
    text = open(sys.argv[1], errors="replace").read()
    if "FLOW-CHECK-END" not in text:
        print("check-flow: the check did not finish")
        sys.exit(1)
    failed = 0
    for line in text.splitlines():
        for pattern, meaning in PATTERNS:
            if re.search(pattern, line, re.I):
                print(f"check-flow: {meaning}: {line.strip()}")
                failed += 1
                break
    print(f"check-flow: {failed} problems")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
