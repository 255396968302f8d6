#!/usr/bin/env python3
"""Compare two synthesis netlists register by register.

Both netlists are cut at their registers, clock gates and macros
(cut_registers.py) and written as AIGER by Yosys with the kit's cell
functions. pair_registers.py pairs the registers by function, since synthesis
keeps different names for merged registers. The second netlist is cut again
with its registers renamed to their partners, and Yosys proves every pair's D
and clock and every output equal with equiv_make, equiv_simple and
equiv_status. A register of the second netlist with no partner is new; its
outputs are left out of the proof. The summary lists the unproven points,
which are the differences.

usage: compare_netlists.py FOLDER BASE_NETLIST FIX_NETLIST LIBERTY...
"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"{' '.join(command[:3])} failed, see {log}")


def yosys(folder, name, liberty, body):
    script = os.path.join(folder, name + ".ys")
    with open(script, "w") as handle:
        for library in liberty:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(body)
    run(["yosys", "-q", "-l", os.path.join(folder, name + ".log"), script], os.path.join(folder, name + ".out"))


def main(folder, base, fix, liberty):
    cut = os.path.join(HERE, "cut_registers.py")
    for side, netlist in (("base", base), ("fix", fix)):
        run([sys.executable, cut, netlist, f"{folder}/{side}_cut.v", f"{folder}/{side}_cut.txt"], f"{folder}/{side}_cut.out")
        yosys(folder, f"aig_{side}", liberty,
              f"read_verilog {folder}/{side}_cut.v\nhierarchy -top seg_top\nflatten\ntechmap\nopt_clean\naigmap\n"
              f"opt_clean\nwrite_aiger -ascii -map {folder}/{side}.map {folder}/{side}.aag\n")
    run([sys.executable, os.path.join(HERE, "pair_registers.py"),
         f"{folder}/base.aag", f"{folder}/base.map", f"{folder}/base_cut.txt",
         f"{folder}/fix.aag", f"{folder}/fix.map", f"{folder}/fix_cut.txt", f"{folder}/pairs.tsv"], f"{folder}/pairs.log")
    run([sys.executable, cut, fix, f"{folder}/fix_paired.v", f"{folder}/fix_paired.txt", f"{folder}/pairs.tsv"],
        f"{folder}/fix_paired.out")

    # Registers of the second netlist with no partner: their outputs are left out, and their QN is a free input
    # of the first that nothing reads
    alone = [line.split("\t")[0] for line in open(f"{folder}/pairs.tsv") if line.rstrip("\n").endswith("\t-")]
    base_registers = {line.split("\t")[1] for line in open(f"{folder}/base_cut.txt") if line.startswith("register")}
    new = [name for name in alone if name not in base_registers]
    ports = "".join(f"delete -output gate/o:d:{name} gate/o:c:{name}\nadd -input q:{name} 1 gold\n" for name in new)
    yosys(folder, "equiv", liberty,
          f"read_verilog {folder}/base_cut.v\nrename seg_top gold\nread_verilog {folder}/fix_paired.v\n"
          f"rename seg_top gate\nhierarchy -check\nflatten gold gate\ntechmap gold gate\nopt_clean gold gate\n"
          f"rename -hide gold/w:* gate/w:*\n{ports}equiv_make gold gate equiv\nhierarchy -top equiv\n"
          f"equiv_simple\nequiv_status\n")

    text = open(f"{folder}/equiv.log").read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found:
        raise SystemExit(f"no equiv_status summary in {folder}/equiv.log")
    unproven = re.findall(r"^\s+Unproven \$equiv \S+: \\(\S+)_gold \\\S+_gate", text, re.M)
    renamed = sum(1 for line in open(f"{folder}/pairs.tsv") if len(set(line.rstrip("\n").split("\t"))) == 2
                  and not line.rstrip("\n").endswith("\t-"))
    with open(f"{folder}/compare.txt", "w") as handle:
        handle.write(f"registers paired under another name: {renamed}\n")
        handle.write(f"new registers: {' '.join(new) or 'none'}\n")
        handle.write(f"points: {found.group(1)}, proven equal {found.group(2)}, not proven {found.group(3)}\n")
        for point in unproven:
            handle.write(f"not proven: {point}\n")
    print(open(f"{folder}/compare.txt").read(), end="")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
