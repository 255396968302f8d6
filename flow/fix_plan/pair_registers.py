#!/usr/bin/env python3
"""Pair the registers of two synthesis netlists by their function.

Synthesis merges registers that share one D net and keeps one name of each
group, and the two runs do not always keep the same name, so a name can stand
for different registers in the two netlists. Both netlists, cut at their
registers and written as ASCII AIGER with a name map, are therefore refined
together from one class holding every register: in each round every class
gets one random value on the registers' outputs on both sides, the inputs,
clock gates and macros get shared random values by name, and a class is split
by the values of its registers' D and clock. The rounds end when no class
splits. Each register of the second netlist is then paired with a register of
its class in the first, by name where the name is in the class. The pairs are
candidates only; the equivalence run proves them.

usage: pair_registers.py BASE.aag BASE.map BASE.cut FIX.aag FIX.map FIX.cut PAIRS.tsv
"""
import random
import sys

WIDTH = 256


class Aiger:
    def __init__(self, aag, names, cut):
        lines = open(aag).read().split("\n")
        header = lines[0].split()
        inputs, latches, outputs, ands = (int(value) for value in header[2:6])
        if latches:
            raise SystemExit(f"{aag}: {latches} latches, the netlist was not cut")
        self.inputs = [int(line) for line in lines[1:1 + inputs]]
        self.outputs = [int(line) for line in lines[1 + inputs:1 + inputs + outputs]]
        self.ands = [tuple(int(value) for value in line.split())
                     for line in lines[1 + inputs + outputs:1 + inputs + outputs + ands]]
        self.input_names = {}
        self.output_names = {}
        for line in open(names):
            kind, index, bit, name = line.split(None, 3)
            name = name.strip() if int(bit) == 0 else f"{name.strip()}[{bit}]"
            if kind == "input":
                self.input_names[name] = self.inputs[int(index)]
            elif kind == "output":
                self.output_names[name] = self.outputs[int(index)]
        self.constants = {}
        for line in open(cut):
            fields = line.split("\t")
            if fields[0] == "constant":
                self.constants[fields[1]] = int(fields[2])
        self.registers = sorted(name[2:] for name in self.input_names if name.startswith("q:"))

    def evaluate(self, values, width=WIDTH):
        mask = (1 << width) - 1
        nodes = {0: 0}
        for name, literal in self.input_names.items():
            nodes[literal >> 1] = values[name]

        def literal_value(literal):
            value = nodes[literal >> 1]
            return value ^ mask if literal & 1 else value

        for target, left, right in self.ands:
            nodes[target >> 1] = literal_value(left) & literal_value(right)
        result = {name: literal_value(literal) for name, literal in self.output_names.items()}
        for name, value in self.constants.items():
            if name not in result:
                result[name] = mask if value else 0
        return result


def main(base_aag, base_map, base_cut, fix_aag, fix_map, fix_cut, output):
    sides = {"base": Aiger(base_aag, base_map, base_cut), "fix": Aiger(fix_aag, fix_map, fix_cut)}
    members = [(side, name) for side in sides for name in sides[side].registers]
    classes = {member: 0 for member in members}
    generator = random.Random(1)
    count = 1
    for round_number in range(1, 1000):
        class_values = {index: generator.getrandbits(WIDTH) for index in set(classes.values())}
        shared = {}
        keys = {}
        for side, aiger in sides.items():
            values = {}
            for name in aiger.input_names:
                if name.startswith("q:"):
                    values[name] = class_values[classes[(side, name[2:])]]
                else:
                    values[name] = shared.setdefault(name, generator.getrandbits(WIDTH))
            result = aiger.evaluate(values)
            for name in aiger.registers:
                keys[(side, name)] = (classes[(side, name)], result["d:" + name], result["c:" + name])
        numbering = {}
        classes = {member: numbering.setdefault(keys[member], len(numbering)) for member in members}
        print(f"round {round_number}: {len(numbering)} classes")
        if len(numbering) == count:
            break
        count = len(numbering)
    groups = {}
    for (side, name), index in classes.items():
        groups.setdefault(index, {"base": [], "fix": []})[side].append(name)
    renamed = 0
    with open(output, "w") as handle:
        for group in groups.values():
            if not group["base"]:
                for name in group["fix"]:
                    handle.write(f"{name}\t-\n")
                continue
            # Same names first, then the rest in order; a class with more
            # registers in the second netlist pairs the rest with its first
            same = sorted(set(group["fix"]) & set(group["base"]))
            fix_rest = sorted(set(group["fix"]) - set(same))
            base_rest = sorted(set(group["base"]) - set(same))
            partners = dict(zip(same, same))
            for position, name in enumerate(fix_rest):
                partners[name] = base_rest[position] if position < len(base_rest) else sorted(group["base"])[0]
            for name, partner in sorted(partners.items()):
                renamed += partner != name
                handle.write(f"{name}\t{partner}\n")
    fix_alone = sorted(name for group in groups.values() if not group["base"] for name in group["fix"])
    base_alone = sorted(name for group in groups.values() if not group["fix"] for name in group["base"])
    print(f"registers: {len(sides['base'].registers)} base, {len(sides['fix'].registers)} fix; "
          f"{renamed} fix registers paired with a base register of another name")
    for name in fix_alone:
        print(f"fix register with no base register of its function: {name}")
    for name in base_alone:
        print(f"base register with no fix register of its function: {name}")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
