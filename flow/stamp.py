#!/usr/bin/env python3
"""Content stamp of a stage: the sha256 of each input, compared with the last run's."""
import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--write", action="store_true", help="record the inputs after a run")
parser.add_argument("stamp", type=pathlib.Path)
parser.add_argument("outputs", help="comma-separated files that the stage writes")
parser.add_argument("inputs", nargs="+")
args = parser.parse_args()

lines = [f"{digest(name)}  {name}" for name in args.inputs]
if args.write:
    args.stamp.write_text("\n".join(lines) + "\n")
    sys.exit(0)

outputs = [pathlib.Path(name) for name in args.outputs.split(",") if name]
current = args.stamp.exists() and args.stamp.read_text().splitlines() == lines
sys.exit(0 if current and all(path.exists() for path in outputs) else 1)
