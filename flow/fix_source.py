#!/usr/bin/env python3
"""Design JSON of the patched source copy (make fix-source), and the verdicts of its bench runs."""
import argparse
import json
import pathlib
import re
import shlex
import sys


def fail(message):
    sys.exit(f"fix_source: {message}")


def case_list(words):
    found = [word.split("=", 1)[1] for word in words if word.startswith("+case=")]
    return found[0].split(",") if found else []


# A run's name joins its plusargs with commas, so the case list is the first word and the words after it that
# hold no "=" (case=reset_core,status,ready=drops,...).
def run_cases(name):
    words = name.split(",")
    if not words[0].startswith("case="):
        return []
    found = [words[0][len("case="):]]
    for word in words[1:]:
        if "=" in word:
            break
        found.append(word)
    return found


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


# The copy's bench and cases on the frozen RTL: the runs that name the case, with that case alone
def frozen_design(copy, case, output):
    design = json.loads((copy / "design.json").read_text())
    design["files"] = json.loads(pathlib.Path("design.json").read_text())["files"]
    runs = []
    for run in design["bench"]["plusargs"]:
        words = shlex.split(run)
        if case in case_list(words):
            runs.append(" ".join(f"+case={case}" if word.startswith("+case=") else word for word in words))
    if not runs:
        fail(f"no run of {copy / 'design.json'} names the case {case}")
    design["bench"]["plusargs"] = runs
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{output}: the frozen RTL with {len(runs)} run(s) of the case {case}: {'; '.join(runs)}")


def bench_items(report):
    try:
        checks = json.loads((report / "report.json").read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no sign-off report in {report}: {error}")
    if "bench" not in checks:
        fail(f"{report / 'report.json'} has no bench check")
    return checks["bench"]


def run_seconds(report, name):
    log = report / "bench" / f"run.{name}.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    cpu = re.search(r"^- Verilator: cpu ([\d.]+) s", text, re.M)
    simulated = re.search(r"^- Verilator: \$finish at (\S+);", text, re.M)
    return (float(cpu[1]) if cpu else None), (simulated[1] if simulated else "?")


# The patched bench: each run's time and the workload's burst rate, which must stay within the locked goal
def bench_summary(report, most_cycles):
    bench = bench_items(report)
    runs = [item for item in bench["items"] if item["name"].startswith("run/")]
    total = 0.0
    print(f"{'run':64s} {'verdict':8s} {'cpu s':>6s} {'simulated':>10s}")
    for item in runs:
        name = item["name"][len("run/"):]
        seconds, simulated = run_seconds(report, name)
        total += seconds or 0.0
        shown = f"{seconds:.3f}" if seconds is not None else "?"
        print(f"{name:64s} {item['status']:8s} {shown:>6s} {simulated:>10s}")
    print(f"{len(runs)} runs, {total:.3f} s of simulation in all")
    cycles = bench.get("figures", {}).get("bench_burst_cycles", {}).get("value")
    if cycles is None:
        fail("sign-off gave no bench_burst_cycles, so the workload's burst rate was not measured")
    print(f"bench_burst_cycles {cycles:g} (at most {most_cycles})")
    if cycles > most_cycles:
        fail(f"the workload takes {cycles:g} cycles a burst, above {most_cycles}")


# The new case on the frozen RTL must fail every run, each on a record that differs from the expected one. A
# run that fails for any other reason (a case file missing or unread, a time-out) proves nothing, so it fails
# this check.
def frozen_verdict(report, case):
    bench = bench_items(report)
    runs = [item for item in bench["items"] if item["name"].startswith("run/")]
    if not runs:
        fail("sign-off ran no run of the case")
    status = 0
    for item in runs:
        name = item["name"][len("run/"):]
        if case not in run_cases(name):
            print(f"{name}: FAIL, this run is not of the case {case}")
            status = 1
            continue
        log = report / "bench" / f"run.{name}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        mismatches = re.findall(r"^ERROR at .*record \d+: expected .*", text, re.M)
        others = [line for line in re.findall(r"^ERROR at .*", text, re.M) if line not in mismatches]
        if item["status"] != "fail":
            print(f"{name}: FAIL, the case passes on the frozen RTL")
            status = 1
        elif not mismatches or others:
            print(f"{name}: FAIL, the run failed, but not on a record alone ({item['text'][:200]})")
            status = 1
        else:
            addresses = sorted(set(re.findall(r"expected \S+ \(config op \d addr (\w+)", "\n".join(mismatches))))
            print(f"{name}: fails as it must, {len(mismatches)} records differ (responses of addresses "
                  f"{', '.join(addresses) or 'none'}); first: {mismatches[0][:220]}")
    print(f"FIX CASE ON FROZEN RTL {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("design", help="rewrite the copy's design.json to name the copy's files")
command.add_argument("copy", type=pathlib.Path)
command = commands.add_parser("frozen", help="write a design JSON of the copy's bench and case on the frozen RTL")
command.add_argument("copy", type=pathlib.Path)
command.add_argument("case")
command.add_argument("output", type=pathlib.Path)
command = commands.add_parser("bench", help="per-run times and burst rate of a sign-off bench run")
command.add_argument("report", type=pathlib.Path)
command.add_argument("most_cycles", type=float)
command = commands.add_parser("frozen-verdict", help="require the case to fail on the frozen RTL, on records")
command.add_argument("report", type=pathlib.Path)
command.add_argument("case")
args = parser.parse_args()

if args.command == "design":
    copy_design(args.copy)
elif args.command == "frozen":
    frozen_design(args.copy, args.case, args.output)
elif args.command == "bench":
    bench_summary(args.report, args.most_cycles)
else:
    frozen_verdict(args.report, args.case)
