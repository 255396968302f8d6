#!/usr/bin/env python3
"""Write a Liberty file with only the spare gate masters, for mapping a fix's logic.

usage: spare_liberty.py OUTPUT LIBERTY...
"""
import gzip
import re
import sys

MASTERS = ["INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "AOI21x1", "OAI21x1", "XOR2x1", "XNOR2x1", "AO22x1"]


def cells(text):
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        yield match.group(1), text[match.start():position]


def main(output, sources):
    header = None
    found = {}
    for source in sources:
        opener = gzip.open if source.endswith(".gz") else open
        text = opener(source, "rt").read()
        if header is None:
            header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
        for name, body in cells(text):
            master = name.split("_ASAP7")[0]
            if master in MASTERS and name.endswith("_ASAP7_75t_L"):
                found[master] = body
    missing = [master for master in MASTERS if master not in found]
    if missing:
        raise SystemExit(f"spare masters not found: {missing}")
    with open(output, "w") as handle:
        handle.write(header)
        for master in MASTERS:
            handle.write(found[master] + "\n")
        handle.write("\n}\n")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2:])
