#!/usr/bin/env python3
"""Slack, wire and tap tables of a fix plan from plan_timing.tcl's reports.

usage: plan_table.py TIMING_FUNC TIMING_SHIFT
"""
import re
import sys


def read(path):
    figures = {}
    wires = []
    taps = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in ("routed", "estimated_before", "estimated_after") and len(fields) == 5:
            figures[(fields[0], fields[1], fields[2])] = (fields[3], fields[4])
        elif fields and fields[0] == "wire":
            wires.append(line.strip())
        elif fields and fields[0] == "tap":
            taps.append(line.strip())
    return figures, wires, taps


def number(text):
    return None if text == "-" else float(text)


def after(figures, kind, name, index):
    routed = figures.get(("routed", kind, name))
    before = figures.get(("estimated_before", kind, name))
    later = figures.get(("estimated_after", kind, name))
    if later is None:
        return None
    estimate_after = number(later[index])
    if routed is None or number(routed[index]) is None:
        return ("-", "-", f"{estimate_after:+.1f} (estimated)" if estimate_after is not None else "-")
    change = estimate_after - number(before[index])
    return (f"{number(routed[index]):+.1f}", f"{change:+.1f}", f"{number(routed[index]) + change:+.1f}")


# An x1 spare driver: 17 ps with no wire and about 0.85 ps more a micrometre, plus the wire's own delay
def wire_delay(length):
    resistance = 32.0 * length
    capacitance = 0.173 * length
    return 17.0 + 0.85 * length + 0.5 * resistance * capacitance * 1e-3


def main(func, shift):
    figures, wires, taps = read(func)
    shift_figures, _, _ = read(shift)
    print("object\tsetup SS routed\tchange\tafter\thold FF routed\tchange\tafter")
    names = sorted({(kind, name) for (label, kind, name) in figures if label == "estimated_after"})
    for kind, name in names:
        setup = after(figures, kind, name, 0)
        hold = after(figures, kind, name, 1)
        print(f"{kind} {name}\t" + "\t".join(setup) + "\t" + "\t".join(hold))
    print()
    print("shift mode")
    for kind, name in sorted({(kind, name) for (label, kind, name) in shift_figures if label == "estimated_after"}):
        if kind == "pin":
            setup = after(shift_figures, kind, name, 0)
            hold = after(shift_figures, kind, name, 1)
            print(f"{kind} {name}\t" + "\t".join(setup) + "\t" + "\t".join(hold))
    print()
    for line in wires:
        length = float(re.search(r"([0-9.]+) um$", line).group(1))
        print(f"{line}\t{wire_delay(length):.0f} ps")
    for line in taps:
        length = float(re.search(r"([0-9.]+) um$", line).group(1))
        print(f"{line}\t{0.9 * length:.0f} ps on the base's driver")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
