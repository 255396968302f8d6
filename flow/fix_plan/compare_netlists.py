#!/usr/bin/env python3
"""Compare two synthesis netlists register by register.

Both netlists are cut at their registers, clock gates and macros
(cut_registers.py) and written as AIGER by Yosys with the kit's cell
functions. pair_registers.py pairs the registers by function, since synthesis
keeps different names for merged registers. The second netlist is cut again
with its registers renamed to their partners. A point (a register's D or
clock, an output, a macro or clock gate input) whose values differ on a
shared random input differs, with that input as its witness. ABC then proves
every other point equal on a miter of the two netlists (iprove), with the
paired registers' outputs as shared free inputs. A register of the second
netlist with no partner is new, and its points are left out.

With --layout the first netlist is a layout's (a planned fix's, written by
OpenROAD): its physical-only cells are dropped, Yosys writes it again in the
form of a synthesis netlist, and both are cut with --functional; its scan
outputs are left out. --map FILE
renames the second netlist's registers that the first builds differently
(cut_registers.py). Registers of the first netlist with no partner, such as
unused spare flops, are left out like new ones.

usage: compare_netlists.py [--layout] [--map FILE] FOLDER BASE_NETLIST FIX_NETLIST LIBERTY...
"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LANES = 16384


# A literal name in a Yosys selection, where brackets form a character class
def pattern(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"{' '.join(command[:3])} failed, see {log}")


def yosys(folder, name, liberty, body):
    script = os.path.join(folder, name + ".ys")
    with open(script, "w") as handle:
        # Macros are cut, and their bus pins read only as black boxes
        for library in liberty:
            if not os.path.basename(library).startswith("fake"):
                handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(body)
    run(["yosys", "-q", "-l", os.path.join(folder, name + ".log"), script], os.path.join(folder, name + ".out"))


def main(folder, base, fix, liberty, layout=False, mapping=None):
    cut = [sys.executable, os.path.join(HERE, "cut_registers.py")] + (["--functional"] if layout else [])
    cut_fix = cut + (["--map", mapping] if mapping else [])
    if layout:
        with open(f"{folder}/layout_cells.v", "w") as handle:
            for line in open(base):
                if not re.match(r"^\s*\S+ \S+ \(\);\s*$", line):
                    handle.write(line)
        script = "".join(f"read_liberty -lib {library}\n" for library in liberty)
        with open(f"{folder}/layout.ys", "w") as handle:
            handle.write(f"{script}read_verilog {folder}/layout_cells.v\nhierarchy -top seg_top\n"
                         f"write_verilog -noattr {folder}/layout.v\n")
        run(["yosys", "-q", "-l", f"{folder}/layout.log", f"{folder}/layout.ys"], f"{folder}/layout.out")
        base = f"{folder}/layout.v"
    for side, netlist, command in (("base", base, cut), ("fix", fix, cut_fix)):
        run(command + [netlist, f"{folder}/{side}_cut.v", f"{folder}/{side}_cut.txt"], f"{folder}/{side}_cut.out")
        yosys(folder, f"aig_{side}", liberty,
              f"read_verilog {folder}/{side}_cut.v\nhierarchy -top seg_top\nflatten\ntechmap\nopt_clean\naigmap\n"
              f"opt_clean\nwrite_aiger -ascii -map {folder}/{side}.map {folder}/{side}.aag\n")
    run([sys.executable, os.path.join(HERE, "pair_registers.py"),
         f"{folder}/base.aag", f"{folder}/base.map", f"{folder}/base_cut.txt",
         f"{folder}/fix.aag", f"{folder}/fix.map", f"{folder}/fix_cut.txt", f"{folder}/pairs.tsv"], f"{folder}/pairs.log")
    run(cut_fix + [fix, f"{folder}/fix_paired.v", f"{folder}/fix_paired.txt", f"{folder}/pairs.tsv"],
        f"{folder}/fix_paired.out")

    # Registers of the second netlist with no partner: their outputs are left out, and their QN is a free input
    # of the first that nothing reads
    alone = [line.split("\t")[0] for line in open(f"{folder}/pairs.tsv") if line.rstrip("\n").endswith("\t-")]
    base_registers = {line.split("\t")[1] for line in open(f"{folder}/base_cut.txt") if line.startswith("register")}
    new = [name for name in alone if name not in base_registers]
    partners = {line.rstrip("\n").split("\t")[1] for line in open(f"{folder}/pairs.tsv")}
    unpaired = sorted(base_registers - partners - set(alone))
    new_ports = {prefix + name for name in new + unpaired for prefix in ("d:", "c:")}

    # A layout's scan outputs come from its chains, which synthesis has not stitched yet
    if layout:
        new_ports |= {f"scan_out[{bit}]" for bit in range(64)} | {"scan_out"}

    # Points that differ: a shared random input on which the two netlists give different values is a witness.
    # Two runs of 16,384 inputs each miss a difference that needs eleven given input bits with odds of about 1 in
    # 9,000,000; a difference that they miss fails the proof below.
    yosys(folder, "aig_paired", liberty,
          f"read_verilog {folder}/fix_paired.v\nhierarchy -top seg_top\nflatten\ntechmap\nopt_clean\naigmap\n"
          f"opt_clean\nwrite_aiger -ascii -map {folder}/fix_paired.map {folder}/fix_paired.aag\n")
    sys.path.insert(0, HERE)
    from pair_registers import Aiger
    import random
    gold = Aiger(f"{folder}/base.aag", f"{folder}/base.map", f"{folder}/base_cut.txt")
    gate = Aiger(f"{folder}/fix_paired.aag", f"{folder}/fix_paired.map", f"{folder}/fix_paired.txt")
    generator = random.Random(2)
    differing = set()
    for _ in range(2):
        shared = {name: generator.getrandbits(LANES) for name in set(gold.input_names) | set(gate.input_names)}
        gold_values = gold.evaluate({name: shared[name] for name in gold.input_names}, LANES)
        gate_values = gate.evaluate({name: shared[name] for name in gate.input_names}, LANES)
        points = (set(gold_values) | set(gate_values)) - new_ports
        missing = sorted(point for point in points if point not in gold_values or point not in gate_values)
        if missing:
            raise SystemExit(f"points on one side only: {missing[:5]}")
        differing |= {point for point in points if gold_values[point] != gate_values[point]}
    differing = sorted(differing)

    # The rest are proven equal by ABC on a miter of both netlists without the differing points
    removed = "".join(f"delete -output gold/o:{pattern(point)} gate/o:{pattern(point)}\n" for point in differing)
    ports = "".join(f"delete -output gate/o:{pattern('d:' + name)} gate/o:{pattern('c:' + name)}\n"
                    f"add -input q:{name} 1 gold\n" for name in new)
    ports += "".join(f"delete -output gold/o:{pattern('d:' + name)} gold/o:{pattern('c:' + name)}\n"
                     f"add -input q:{name} 1 gate\n" for name in unpaired)
    if layout:
        ports += "delete -output gold/o:scan_out gate/o:scan_out\n"
    yosys(folder, "miter", liberty,
          f"read_verilog {folder}/base_cut.v\nrename seg_top gold\nread_verilog {folder}/fix_paired.v\n"
          f"rename seg_top gate\nhierarchy -check\nflatten gold gate\ntechmap gold gate\nopt_clean gold gate\n"
          f"{ports}{removed}miter -equiv -flatten gold gate miter\nhierarchy -top miter\ntechmap\nopt_clean\n"
          f"aigmap\nwrite_aiger {folder}/miter.aig\n")
    run(["yosys-abc", "-c", f"read_aiger {folder}/miter.aig; print_stats; iprove"], f"{folder}/miter_abc.log")
    verdict = open(f"{folder}/miter_abc.log").read()
    # iprove prints UNSATISFIABLE when the miter's output can never be 1
    if not re.search(r"^UNSATISFIABLE", verdict, re.M):
        raise SystemExit(f"ABC did not prove the remaining points equal, see {folder}/miter_abc.log")

    renamed = sum(1 for line in open(f"{folder}/pairs.tsv") if len(set(line.rstrip("\n").split("\t"))) == 2
                  and not line.rstrip("\n").endswith("\t-"))
    with open(f"{folder}/compare.txt", "w") as handle:
        handle.write(f"registers paired under another name: {renamed}\n")
        handle.write(f"new registers: {' '.join(new) or 'none'}\n")
        handle.write(f"registers of the first netlist with no partner: {len(unpaired)}"
                     f"{': ' + ' '.join(unpaired[:5]) if unpaired else ''}{' ...' if len(unpaired) > 5 else ''}\n")
        handle.write(f"points compared: {len(points)}, differing with a witness {len(differing)}, "
                     f"the other {len(points) - len(differing)} proven equal by ABC\n")
        for point in differing:
            handle.write(f"differs: {point}\n")
    print(open(f"{folder}/compare.txt").read(), end="")


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[-1].removeprefix("usage: "))
    parser.add_argument("--layout", action="store_true")
    parser.add_argument("--map", dest="mapping")
    parser.add_argument("folder")
    parser.add_argument("base")
    parser.add_argument("fix")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()
    main(options.folder, options.base, options.fix, options.liberty, layout=options.layout, mapping=options.mapping)
