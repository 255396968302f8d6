#!/usr/bin/env python3
"""Cut a flat synthesis netlist at its registers, clock gates and macros.

Each register becomes an input q:NAME (the net on its QN) and outputs d:NAME
and c:NAME (the nets on its D and clock pin). A clock gate becomes an input
g:NAME on its gated clock and outputs for its other pins, and a macro an input
for each output bit and an output for each input bit. NAME is the instance name
up to the mapper's $ suffix, so two netlists of one RTL pair up by name. The list names every cut cell and
every output tied to a tie cell, which the AIGER writer leaves out of its map.

A pair list (from pair_registers.py) renames each register to its partner in
the other netlist, so that the ports of paired registers match.

With --functional, as for a layout's netlist against a synthesis netlist,
scan inputs and selects are left out (scan_en is low in functional mode) and
a clock gate is written as logic, GCLK = CLK & (ENA | SE), so that the gate
copies of the clock tree compare with the one gate of synthesis.

--map FILE names registers that a fix builds differently, a line each: the
register, the register of the other netlist that stands for it, and
"inverted" where that one holds the complement (a spare flop whose QN is the
value). The register takes the other's name, and an inverted one its
complements on D and QN.

usage: cut_registers.py [--functional] [--map FILE] NETLIST OUTPUT_VERILOG OUTPUT_LIST [PAIRS]
"""
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+) +\($")
ATTRIBUTE = re.compile(r"^\s*\(\*.*\*\)\s*$")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def bits(text):
    text = text.strip()
    items = [item.strip() for item in text[1:-1].split(",")] if text.startswith("{") else [text]
    # An escaped name ends at white space
    return [item + " " if item.startswith("\\") else item for item in items]


def register_name(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return name.split("$")[0]


def port(prefix, name):
    return "\\" + prefix + ":" + name.replace(" ", "") + " "


def main(source, target, listing, pairs=None, functional=False, mapping=None):
    mapped = {}
    inverted = set()
    if mapping:
        for line in open(mapping):
            fields = line.split()
            if len(fields) == 3 and not line.startswith("#"):
                mapped[fields[0]] = fields[1]
                if fields[2] == "inverted":
                    inverted.add(fields[0])
    partner = {}
    if pairs:
        for line in open(pairs):
            name, other = line.rstrip("\n").split("\t")
            if other != "-":
                partner[name] = other
    lines = open(source).read().split("\n")
    body = []
    ports = []
    kinds = []
    names = set()
    ties = {}
    constants = []
    for position, line in enumerate(lines):
        tie = re.match(r"^  TIE(LO|HI)x1_ASAP7_75t_\w+ ", line)
        if tie:
            net = PIN.match(lines[position + 1]).group(2).strip()
            ties[net] = 0 if tie.group(1) == "LO" else 1
    index = 0
    while index < len(lines):
        line = lines[index]
        match = INSTANCE.match(line)
        if not match:
            # Attributes would attach to the assigns that replace a cut cell
            if not ATTRIBUTE.match(line):
                body.append(line)
            index += 1
            continue
        cell, instance = match.groups()
        pins = []
        index += 1
        while not lines[index].startswith("  );"):
            pin = PIN.match(lines[index])
            if not pin:
                raise SystemExit(f"{source}: pin not understood: {lines[index][:120]}")
            pins.append(pin.groups())
            index += 1
        index += 1
        sequential = re.match(r"(DFF|SDF|DHL|DLL|ICG|fake)", cell)
        if functional and cell.startswith("ICG"):
            nets = dict(pins)
            body.append(f"  assign {nets['GCLK']} = {nets['CLK']} & ({nets['ENA']} | {nets['SE']});")
            continue
        if not sequential:
            body.append(line)
            for name, net in pins:
                body.append(f"    .{name}({net}),")
            if pins:
                body[-1] = body[-1].rstrip(",")
            body.append("  );")
            continue
        flipped = False
        if cell.startswith(("DFF", "SDF")):
            name = register_name(instance)
            flipped = name in inverted
            name = mapped.get(name, name)
            name = partner.get(name, name)
            kind = "register"
        elif cell.startswith("ICG"):
            name = register_name(instance)
            kind = "clock_gate"
        else:
            name = register_name(instance)
            kind = "macro"
        if name in names:
            raise SystemExit(f"{source}: two cut cells named {name}")
        names.add(name)
        kinds.append((kind, name, cell))
        for pin_name, net in pins:
            if functional and kind == "register" and pin_name in ("SI", "SE"):
                continue
            nets = bits(net)
            output = pin_name in ("QN", "Q", "GCLK") or pin_name.endswith("_out")
            for position, bit in enumerate(nets):
                suffix = "" if len(nets) == 1 else f"[{len(nets) - 1 - position}]"
                if kind == "register":
                    label = {"QN": "q", "Q": "qp", "D": "d", "CLK": "c", "SI": "si", "SE": "se"}[pin_name]
                    label = port(label, name)
                else:
                    label = port("p", f"{name}/{pin_name}{suffix}")
                flip = "~" if flipped and pin_name in ("QN", "D") else ""
                if output:
                    ports.append(("input", label))
                    body.append(f"  assign {bit} = {flip}{label};")
                elif flip:
                    ports.append(("output", label))
                    body.append(f"  assign {label} = ~{bit};")
                    continue
                else:
                    ports.append(("output", label))
                    if bit.strip() in ties:
                        constants.append((label.strip()[1:], ties[bit.strip()]))
                    body.append(f"  assign {label} = {bit};")
    # Module header gets the new ports
    text = "\n".join(body)
    header = re.search(r"module seg_top\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{source}: no module seg_top")
    names_list = ", ".join(label for _, label in ports)
    text = text[:header.end(1)] + ", " + names_list + text[header.end(1):]
    declarations = "\n".join(f"  {direction} {label};" for direction, label in ports)
    text = text.replace(");\n", ");\n" + declarations + "\n", 1)
    with open(target, "w") as handle:
        handle.write(text)
    with open(listing, "w") as handle:
        for kind, name, cell in kinds:
            handle.write(f"{kind}\t{name}\t{cell}\n")
        for label, value in constants:
            handle.write(f"constant\t{label}\t{value}\n")


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[-1].removeprefix("usage: "))
    parser.add_argument("--functional", action="store_true")
    parser.add_argument("--map", dest="mapping")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("listing")
    parser.add_argument("pairs", nargs="?")
    options = parser.parse_args()
    main(options.source, options.target, options.listing, options.pairs, functional=options.functional,
         mapping=options.mapping)
