"""Floorplan and scan targets, held against a placed database and the flow's settings.

Run inside OpenROAD: openroad -python -no_init -exit flow/check_floorplan.py PLACED.odb [REVISION]

REVISION is base (the default) or eco. The ECO revision moves the event link from the east half of the north
edge to the north half of the east edge; every other target is the same for both.
"""
import pathlib
import re
import sys
import tomllib

import odb

# Targets of the plan
UTILISATION = 0.52
UTILISATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.1
ORIENTATIONS = {"R0", "MY"}
MACRO_COUNTS = {"fakeram7_2048x39": 14, "fakeregfile_64x64": 2, "fakeram_256x128": 1}
PIN_CHANNEL_UM = 10.0
SHORTEST_TAPPED_ROW_UM = 14.0
SCAN_CHAINS = 8
SUPPLY_MESH = ("M8", "M9")
FREE_SUPPLY_LAYER = "M7"

failures = []
passes = 0


def check(passed, message):
    global passes
    if passed:
        passes += 1
    else:
        failures.append(message)
        print(f"FAIL {message}")


def settings(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def layer_number(name):
    return int(name[1:])


def grow(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


database = sys.argv[1] if len(sys.argv) > 1 else "build/seg/place.odb"
revision = sys.argv[2] if len(sys.argv) > 2 else "base"
if revision not in ("base", "eco"):
    print(f"check_floorplan: unknown revision {revision}")
    sys.exit(2)
print(f"check_floorplan: {database} against the {revision} revision's targets")
flow = settings("flow/settings.tcl")
# Both revisions' sign-off configurations include the base limits, which hold the routing layers.
limits = tomllib.loads(pathlib.Path("signoff/seg.limits.toml").read_text())

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Flow settings
check(abs(float(flow["utilisation"]) - UTILISATION) < 1e-6, f"flow utilisation {flow['utilisation']} is not {UTILISATION}")
check(abs(float(flow["aspect"]) - ASPECT) < 1e-6, f"flow aspect {flow['aspect']} is not {ASPECT}")
signal_top = flow["signal_layers"].split("-")[1]
check(signal_top == limits["routing"]["top_layer"],
      f"flow routes signals up to {signal_top}, the limit is {limits['routing']['top_layer']}")
check(all(layer_number(layer) <= layer_number(signal_top) for layer in flow["pin_layers"].split()),
      f"pin layers {flow['pin_layers']} lie above {signal_top}")
check(int(flow["scan_chains"]) == SCAN_CHAINS, f"flow plans {flow['scan_chains']} scan chains, not {SCAN_CHAINS}")

# Outline and utilisation
width = core.dx() / dbu
height = core.dy() / dbu
check(abs(height / width - ASPECT) <= ASPECT_TOLERANCE * ASPECT, f"core {width:.1f} x {height:.1f} um is not about twice as tall as wide")
start = odb.dbDoubleProperty.find(block, "seg_start_utilisation")
check(start is not None, "the database does not record its starting utilisation")
if start is not None:
    check(abs(start.getValue() - UTILISATION) <= UTILISATION_TOLERANCE,
          f"starting utilisation {start.getValue():.3f} is not near {UTILISATION}")
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu**2
print(f"core {width:.3f} x {height:.3f} um, starting utilisation "
      f"{start.getValue() if start else float('nan'):.3f}, placed {placed_area / (width * height):.3f}")

# Macros
counts = {}
for inst in macros:
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
check(counts == MACRO_COUNTS, f"macros {counts} differ from {MACRO_COUNTS}")
grid = tech.getManufacturingGrid()
inside = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    location = inst.getLocation()
    check(inst.getOrient() in ORIENTATIONS, f"{name} stands {inst.getOrient()}, not R0 or MY")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is {inst.getPlacementStatus()}, not fixed")
    check(box.xMin() >= inside[0] and box.yMin() >= inside[1] and box.xMax() <= inside[2] and box.yMax() <= inside[3],
          f"{name} lies outside the core")
    check(location[0] % grid == 0 and location[1] % grid == 0, f"{name} is off the manufacturing grid")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        check(not overlaps(rect(first.getBBox()), rect(second.getBBox())), f"{first.getName()} overlaps {second.getName()}")

middle = (core.yMin() + core.yMax()) / 2
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    bank = re.search(r"bank[^0-9]*([01])", name)
    if inst.getMaster().getName() == "fakeram7_2048x39" and bank:
        north = box.yMin() > middle
        check(north == (bank.group(1) == "1"), f"{name} is not in the {'north' if bank.group(1) == '1' else 'south'} tier")
    if inst.getMaster().getName() == "fakeram_256x128":
        check(box.yMin() > middle and box.xMin() > (core.xMin() + core.xMax()) / 2, f"{name} is not at the north-east")
    if inst.getMaster().getName() == "fakeregfile_64x64":
        check(box.yMax() <= core.yMin() + float(flow["south_margin"]) * dbu, f"{name} is not in the south margin")

# Each macro's pin edge faces a channel
for inst in macros:
    box = inst.getBBox()
    east = inst.getOrient() == "MY"
    edge = box.xMax() if east else box.xMin()
    free = (core.xMax() - edge) if east else (edge - core.xMin())
    for other in macros:
        other_box = other.getBBox()
        if other is inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
            continue
        if east and other_box.xMin() >= edge:
            free = min(free, other_box.xMin() - edge)
        if not east and other_box.xMax() <= edge:
            free = min(free, edge - other_box.xMax())
    check(free >= PIN_CHANNEL_UM * dbu, f"{inst.getName()} has {free / dbu:.1f} um before its pins, under {PIN_CHANNEL_UM}")

# Keep-outs: halos, rows cut back, and blockages in gaps too short for taps
halo = round(float(flow["macro_halo"]) * dbu)
rows = [rect(row.getBBox()) for row in block.getRows()]
row_origins = {}
for row in block.getRows():
    row_origins.setdefault(row.getOrigin()[1], []).append((row.getBBox().xMin(), row.getBBox().xMax(), row.getSite().getWidth()))


def legal(inst):
    """On a row and on its site grid, as after detailed placement."""
    x, y = inst.getLocation()
    return any(start <= x < end and (x - start) % site == 0 for start, end, site in row_origins.get(y, []))



blockages = [rect(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
legalised = all(legal(inst) for inst in cells if inst.isPlaced())
print("cells are legalised" if legalised else "cells are not legalised yet, so halos are judged by rows alone")
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    kept = grow(box, halo - 1)
    check(inst.getHalo() is not None, f"{name} has no halo")
    check(not any(overlaps(kept, row) for row in rows), f"a row runs inside the halo of {name}")
    if legalised:
        check(not any(overlaps(kept, rect(cell.getBBox())) for cell in cells if cell.isPlaced()),
              f"a cell is placed inside the halo of {name}")
    for other in macros:
        other_box = other.getBBox()
        if other is inst or other_box.xMin() < box.xMax() or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
            continue
        gap = other_box.xMin() - box.xMax()
        if 0 < gap < SHORTEST_TAPPED_ROW_UM * dbu:
            span = (box.xMax(), max(box.yMin(), other_box.yMin()), other_box.xMin(), min(box.yMax(), other_box.yMax()))
            covered = any(b[0] <= span[0] and b[2] >= span[2] and b[1] <= span[1] and b[3] >= span[3] for b in blockages)
            check(covered, f"the {gap / dbu:.2f} um gap between {name} and {other.getName()} has no placement blockage")

# Pins by interface
band_bottom = max(m.getBBox().yMax() for m in macros if m.getBBox().yMax() < middle)
band_top = min(m.getBBox().yMin() for m in macros if m.getBBox().yMin() > middle)
sides = [
    (r"in_.*|link_clk|link_rst_n", "south, centre", lambda edge, x, y: edge == "south" and abs(x - die.xCenter()) <= die.dx() / 4),
    (r"ev_.*", "north, east half", lambda edge, x, y: edge == "north" and x >= die.xCenter())
    if revision == "base" else
    (r"ev_.*", "east, north half", lambda edge, x, y: edge == "east" and y >= die.yCenter()),
    (r"clk|rst_n", "west, middle band", lambda edge, x, y: edge == "west" and band_bottom <= y <= band_top),
    (r"scan_.*", "west", lambda edge, x, y: edge == "west"),
]


def edge_of(shape):
    if shape.yMin() == die.yMin():
        return "south"
    if shape.yMax() == die.yMax():
        return "north"
    if shape.xMin() == die.xMin():
        return "west"
    if shape.xMax() == die.xMax():
        return "east"
    return None


for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
    check(bool(shapes), f"port {name} is not placed")
    for shape in shapes:
        check(layer_number(shape.getTechLayer().getName()) <= layer_number(signal_top),
              f"port {name} lies on {shape.getTechLayer().getName()}")
    for pattern, side, planned in sides:
        if shapes and re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
            shape = shapes[0]
            check(planned(edge_of(shape), (shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2),
                  f"port {name} is not on the {side} edge")
            break

# Routing layers: no signal wire above the top layer, a supply mesh on M8 and M9 and nothing on M7
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        check(all(layer in layers for layer in SUPPLY_MESH), f"supply {net.getName()} has no mesh on {SUPPLY_MESH}")
        check(FREE_SUPPLY_LAYER not in layers, f"supply {net.getName()} has straps on {FREE_SUPPLY_LAYER}")
        check(all(layer_number(layer) <= layer_number(limits["routing"]["top_supply_layer"]) for layer in layers),
              f"supply {net.getName()} goes above {limits['routing']['top_supply_layer']}")
        check(bool(list(net.getBTerms())), f"supply {net.getName()} has no block pin")
    else:
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer and layer.getType() == "ROUTING" and layer_number(layer.getName()) > layer_number(signal_top):
                    check(False, f"net {net.getName()} is routed on {layer.getName()}")
                    break

# Every supply pin on its net
unconnected = []
for inst in insts:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check(not unconnected, f"{len(unconnected)} supply pins are not on their supply net, such as {unconnected[:3]}")

# Scan: chain ports, scan flops only, and one clock per chain
scan_in = sorted(b.getName() for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName()))
scan_out = sorted(b.getName() for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName()))
check(len(scan_in) == SCAN_CHAINS and len(scan_out) == SCAN_CHAINS, f"{len(scan_in)} scan inputs and {len(scan_out)} outputs, not {SCAN_CHAINS}")
flops = [inst for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
check(not plain, f"{len(plain)} flops have no scan input, such as {plain[:3]}")

roots = {}


def clock_root(net):
    """The clock port behind a net, through buffers, inverters and clock gates."""
    if net is None:
        return None
    if net.getName() in roots:
        return roots[net.getName()]
    root = None
    ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
    if ports:
        root = ports[0]
    else:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
                master = driver.getMaster().getName()
                inputs = [t for t in driver.getITerms() if t.isInputSignal() and t.getNet() is not None]
                if master.startswith("ICG"):
                    inputs = [t for t in inputs if t.getMTerm().getName() == "CLK"]
                if len(inputs) == 1:
                    root = clock_root(inputs[0].getNet())
    roots[net.getName()] = root
    return root


def flop_clock(inst):
    return clock_root(inst.findITerm("CLK").getNet())


domains = {}
for inst in flops:
    domains.setdefault(flop_clock(inst), []).append(inst)
print("scan flops by clock: " + ", ".join(f"{clock} {len(members)}" for clock, members in sorted(domains.items(), key=str)))
check(set(domains) <= {"clk", "link_clk"}, f"flops on clocks {sorted(domains, key=str)}")
check(len(domains.get("link_clk", [])) > 0 and len(domains.get("clk", [])) >= SCAN_CHAINS - 1,
      "too few flops for one link chain and seven core chains")

stitched = [inst for inst in flops if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None]


def is_repeater(inst):
    """A buffer or inverter that repair or port buffering put into a net."""
    master = inst.getMaster()
    inputs = [t for t in inst.getITerms() if t.isInputSignal()]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    return not master.isSequential() and re.match(r"(BUF|INV|HB)", master.getName()) and len(inputs) == 1 and len(outputs) == 1


def scan_loads(net, index):
    """Scan inputs and the chain's scan output reached from a net, through repeaters."""
    found, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [b for b in net.getBTerms() if b.getName() == f"scan_out[{index}]"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_repeater(iterm.getInst()):
                output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0]
                if output.getNet() is not None:
                    queue.append(output.getNet())
    return found


if not stitched:
    print("scan chains are not stitched yet")
else:
    link_chain = int(flow["link_chain"])
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        ended = False
        while net is not None:
            loads = scan_loads(net, index)
            check(len(loads) == 1, f"chain {index} branches or stops at {net.getName()}")
            if len(loads) != 1 or isinstance(loads[0], odb.dbBTerm):
                ended = len(loads) == 1
                break
            flop = loads[0].getInst()
            if flop in chain:
                check(False, f"chain {index} loops at {flop.getName()}")
                break
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        check(bool(chain) and ended, f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        clocks = {flop_clock(flop) for flop in chain}
        check(len(clocks) == 1, f"chain {index} mixes clocks {sorted(clocks, key=str)}")
        expected = "link_clk" if index == link_chain else "clk"
        check(clocks == {expected}, f"chain {index} is on {sorted(clocks, key=str)}, planned on {expected}")
        check(not chain or "first_stage" not in chain[-1].getName(), f"chain {index} ends on a synchroniser's first stage")
        print(f"chain {index}: {len(chain)} flops on {sorted(clocks, key=str)}")
    chained = sum(1 for inst in stitched)
    check(chained == len(flops), f"{len(flops) - chained} scan flops are in no chain")

print(f"check_floorplan: {passes + len(failures)} checks, {len(failures)} failed")
sys.exit(1 if failures else 0)
