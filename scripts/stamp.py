#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[],
                        help="setting NAME=VALUE that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest.update(str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for value in args.value:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
