"""Scan enable and scan ports, held against a database before the functional constraints cut them.

Run inside OpenROAD: openroad -python -no_init -exit flow/check_scan_enable.py [DATABASE]
"""
import pathlib
import re
import sys

import odb

MAX_LISTED = 5


def is_buffer(inst):
    master = inst.getMaster()
    return not master.isSequential() and re.match(r"(BUF|HB)", master.getName()) is not None


def is_inverter(inst):
    master = inst.getMaster()
    return not master.isSequential() and re.match(r"(INV|CKINV)", master.getName()) is not None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def signal_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + \
           [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def describe_driver(net):
    if net is None:
        return "nothing (unconnected)"
    found = drivers(net)
    if len(found) != 1:
        return f"{len(found)} drivers on {net.getName()}"
    driver = found[0]
    if isinstance(driver, odb.dbBTerm):
        return f"port {driver.getName()}"
    return f"{pin_name(driver)} ({driver.getInst().getMaster().getName()}) on {net.getName()}"


def fan_out(net, through_inverters):
    """Loads reached from a net through repeaters as (pin or port, inverters passed), and faults in the tree."""
    loads, faults, seen = [], [], set()
    queue = [(net, 0)]
    while queue:
        net, inversions = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if len(drivers(net)) != 1:
            faults.append(f"net {net.getName()} has {len(drivers(net))} drivers")
        loads += [(bterm, inversions) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            repeater = is_buffer(inst) or (through_inverters and is_inverter(inst))
            output = signal_output(inst) if repeater and len(signal_inputs(inst)) == 1 else None
            if output is None:
                loads.append((iterm, inversions))
            elif output.getNet() is None:
                faults.append(f"{inst.getName()} drives nothing")
            else:
                queue.append((output.getNet(), inversions + is_inverter(inst)))
    return loads, faults


def source(net):
    """The pin or port behind a net through buffers, with the buffers passed, or the first other driver."""
    passed = []
    while net is not None:
        found = drivers(net)
        if len(found) != 1:
            return None, passed
        driver = found[0]
        if isinstance(driver, odb.dbBTerm) or not is_buffer(driver.getInst()):
            return driver, passed
        inst = driver.getInst()
        inputs = signal_inputs(inst)
        if len(inputs) != 1 or len(passed) > 1000:
            return driver, passed
        passed.append(inst)
        net = inputs[0].getNet()
    return None, passed


def listed(items):
    shown = ", ".join(items[:MAX_LISTED])
    return shown + (f" and {len(items) - MAX_LISTED} more" if len(items) > MAX_LISTED else "")


def scan_enable_results(block):
    """One (passed, item, detail) for each claim."""
    results = []
    insts = list(block.getInsts())
    scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
    clock_gates = [inst for inst in insts if inst.getMaster().getName().startswith("ICG")]

    # Scan enable tree
    port = block.findBTerm("scan_en")
    net = port.getNet() if port else None
    if net is None:
        results.append((False, "scan_en", "no scan_en port with a net"))
        return results
    loads, faults = fan_out(net, through_inverters=True)
    enables = {}
    strays = []
    for load, inversions in loads:
        if isinstance(load, odb.dbBTerm):
            strays.append(f"port {load.getName()}")
            continue
        master = load.getInst().getMaster().getName()
        if load.getMTerm().getName() == "SE" and (master.startswith("SDF") or master.startswith("ICG")):
            enables[pin_name(load)] = inversions
        else:
            strays.append(f"{pin_name(load)} ({master})")
    inverted = [name for name, inversions in enables.items() if inversions % 2]
    results.append((not strays and not faults, "scan_en fan-out",
                    f"{len(enables)} SE pins and no other load" if not strays and not faults else
                    f"also reaches {listed(strays + faults)}"))
    results.append((not inverted, "scan_en polarity",
                    "every SE pin sees an even number of inverters" if not inverted else
                    f"inverted at {listed(inverted)}"))

    # Every scan enable pin from scan_en
    for kind, cells in (("scan flop", scan_flops), ("clock gate", clock_gates)):
        foreign = []
        for inst in cells:
            pin = inst.findITerm("SE")
            name = f"{inst.getName()}/SE"
            if pin is None or name not in enables:
                foreign.append(f"{name} from {describe_driver(pin.getNet() if pin else None)}")
        results.append((bool(cells) and not foreign, f"{kind} SE pins",
                        f"no {kind} in the database" if not cells else
                        f"{len(cells)} driven from scan_en alone" if not foreign else
                        f"{len(foreign)} of {len(cells)} not from scan_en: {listed(foreign)}"))

    # Scan inputs and outputs
    scan_ins = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())),
                      key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    scan_outs = sorted((b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())),
                       key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    if not scan_ins or not scan_outs:
        results.append((False, "scan ports", f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports"))
    for bterm in scan_ins:
        if bterm.getNet() is None:
            results.append((False, bterm.getName(), "unconnected"))
            continue
        loads, faults = fan_out(bterm.getNet(), through_inverters=False)
        names = [f"port {load.getName()}" if isinstance(load, odb.dbBTerm) else
                 f"{pin_name(load)} ({load.getInst().getMaster().getName()})" for load, _ in loads]
        good = len(loads) == 1 and not faults and not isinstance(loads[0][0], odb.dbBTerm) and \
            loads[0][0].getMTerm().getName() == "SI"
        results.append((good, bterm.getName(), f"reaches {listed(names + faults) or 'nothing'}"))
    for bterm in scan_outs:
        driver, passed = source(bterm.getNet()) if bterm.getNet() else (None, [])
        good = driver is not None and not isinstance(driver, odb.dbBTerm) and \
            driver.getInst().getMaster().isSequential() and driver.getMTerm().getName() in ("Q", "QN") and \
            driver.getInst().getMaster().getName().startswith("SDF")
        origin = "no single driver" if driver is None else f"port {driver.getName()}" \
            if isinstance(driver, odb.dbBTerm) else f"{pin_name(driver)} ({driver.getInst().getMaster().getName()})"
        count = f"{len(passed)} buffer" + ("" if len(passed) == 1 else "s")
        results.append((good, bterm.getName(), f"driven from {origin} through {count}"))
    return results


def main():
    database = sys.argv[1] if len(sys.argv) > 1 else "build/seg/final.odb"
    if not pathlib.Path(database).is_file():
        print(f"FAIL database: {database} not found")
        print("SCAN ENABLE FAIL")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL database: {database} holds no block")
        print("SCAN ENABLE FAIL")
        sys.exit(1)
    results = scan_enable_results(chip.getBlock())
    for passed, item, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    passed = bool(results) and all(result[0] for result in results)
    print("SCAN ENABLE PASS" if passed else "SCAN ENABLE FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
