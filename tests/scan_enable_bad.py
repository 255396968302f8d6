"""The scan enable check must fail on netlists with a broken scan enable or scan port.

Run inside OpenROAD: openroad -python -no_init -exit tests/scan_enable_bad.py [DATABASE] [WORK_FOLDER]
"""
import pathlib
import re
import subprocess
import sys

import odb

root = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "flow"))
from check_scan_enable import scan_enable_results  # noqa: E402

database = sys.argv[1] if len(sys.argv) > 1 else "build/seg/final.odb"
work = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "build/tests/scan_enable")
work.mkdir(parents=True, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
insts = list(block.getInsts())
# Functional flops only: a spare flop's D is on its cluster's tie net, which is dont_touch, and the database
# refuses to connect another pin to it.
flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF") and not inst.getName().startswith("spare_")]
flop = flops[0]
other_flop = flops[1]
gate = next(inst for inst in insts if inst.getMaster().getName().startswith("ICG"))
logic = next(inst for inst in insts if re.match(r"(N?AND|N?OR|XN?OR|AO|OA)\d", inst.getMaster().getName())
             and inst.findITerm("Y") is not None and inst.findITerm("Y").getNet() is not None)
scan_in_net = block.findBTerm("scan_in[0]").getNet()
scan_out_buffer = next(iterm for iterm in block.findBTerm("scan_out[0]").getNet().getITerms()
                       if iterm.isOutputSignal()).getInst()
enable_buffer = next(iterm.getInst() for iterm in block.findBTerm("scan_en").getNet().getITerms()
                     if iterm.getInst().getMaster().getName().startswith("BUF"))
inverter = next(master for lib in db.getLibs() for master in lib.getMasters()
                if re.fullmatch(r"INVx2_ASAP7_75t_\w+", master.getName()))


def move(iterm, net):
    """Reconnect a pin and return the undo."""
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(net)
    return lambda: (iterm.disconnect(), iterm.connect(old))


def swap(inst, master):
    old = inst.getMaster()
    inst.swapMaster(master)
    return lambda: inst.swapMaster(old)


cases = [
    ("scan flop SE on its own data net", "scan flop SE pins",
     lambda: move(flop.findITerm("SE"), flop.findITerm("D").getNet())),
    ("clock gate SE on its enable", "clock gate SE pins",
     lambda: move(gate.findITerm("SE"), gate.findITerm("ENA").getNet())),
    ("scan_en tree into a data pin", "scan_en fan-out",
     lambda: move(other_flop.findITerm("D"), flop.findITerm("SE").getNet())),
    ("inverter in the scan_en tree", "scan_en polarity",
     lambda: swap(enable_buffer, inverter)),
    ("scan_in[0] into a data pin", "scan_in[0]",
     lambda: move(other_flop.findITerm("D"), scan_in_net)),
    ("scan_out[0] from logic", "scan_out[0]",
     lambda: move(next(t for t in scan_out_buffer.getITerms() if t.isInputSignal()), logic.findITerm("Y").getNet())),
]

failures = 0
results = scan_enable_results(block)
if not all(passed for passed, _, _ in results):
    print(f"FAIL the check fails on {database} before any change, so the cases below prove nothing")
    failures += 1

# Each fault in memory, then undone
for name, item, apply in cases:
    undo = apply()
    failed = {result_item for passed, result_item, _ in scan_enable_results(block) if not passed}
    undo()
    caught = item in failed
    failures += not caught
    print(f"{'PASS' if caught else 'FAIL'} {name}: {'caught by' if caught else 'missed by'} {item}"
          + (f", also failed {sorted(failed - {item})}" if failed - {item} else ""))

# One fault written out and checked as the flow checks a database
undo = cases[0][2]()
bad = work / "scan_enable_bad.odb"
odb.write_db(db, str(bad))
undo()
for path in (bad, work / "missing.odb"):
    run = subprocess.run(["openroad", "-threads", "1", "-python", "-no_init", "-exit",
                          str(root / "flow/check_scan_enable.py"), str(path)], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    caught = run.returncode != 0 and bool(lines) and lines[-1] == "SCAN ENABLE FAIL"
    failures += not caught
    print(f"{'PASS' if caught else 'FAIL'} check_scan_enable.py on {path.name}: exit {run.returncode}, "
          f"last line {lines[-1] if lines else 'none'}")
    for line in lines[:-1]:
        if line.startswith("FAIL"):
            print(f"  {line}")
bad.unlink()

print("SCAN ENABLE TEST PASS" if failures == 0 else "SCAN ENABLE TEST FAIL")
sys.exit(1 if failures else 0)
