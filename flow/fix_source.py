#!/usr/bin/env python3
"""Design JSON of the patched source copy (make fix-source)."""
import argparse
import json
import pathlib
import sys


def fail(message):
    sys.exit(f"fix_source: {message}")


def in_copy(copy, name):
    if not (copy / name).exists():
        fail(f"{copy / name} is missing from the copy")
    return f"{copy}/{name}"


# The copy's design JSON names the copy's RTL, bench, cases and model. The specification and flow settings
# stay the project's, since the copy holds none. Sign-off runs every bench from the project's root, so
# each run is given the copy's cases with +cases.
def copy_design(copy):
    path = copy / "design.json"
    design = json.loads(path.read_text())
    bench = design["bench"]
    design["files"] = [in_copy(copy, name) for name in design["files"]]
    design["inc"] = [in_copy(copy, name) for name in design["inc"]]
    design["model"] = in_copy(copy, design["model"])
    for key in ("files", "inc", "data"):
        bench[key] = [in_copy(copy, name) for name in bench[key]]
    bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{path}: {len(design['files'])} RTL files and {len(bench['plusargs'])} runs of the copy")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("design", help="rewrite the copy's design.json to name the copy's files")
command.add_argument("copy", type=pathlib.Path)
args = parser.parse_args()

copy_design(args.copy)
