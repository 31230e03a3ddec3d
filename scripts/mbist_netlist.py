#!/usr/bin/env python3
# ============================================================================
# mbist_netlist.py
# Memory self-test runs on the routed netlist
# ============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

TOP = "ardrossan"
BENCH_TOP = "ardrossan_tb"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "ardrossan_tb.sv"
PACKAGE = ROOT / "rtl" / "ardrossan_pkg.sv"
CYCLE_LIMIT = 16000
WORDS = 256

# Bit of mbist_fail for each macro, as the bench maps them, and the word width
MACROS = [
    ("u_front.u_current.u_buffer0.u_ram", 128),
    ("u_front.u_current.u_buffer1.u_ram", 128),
    ("u_tree.u_grid.u_bank_s0_q0.u_ram", 64),
    ("u_tree.u_grid.u_bank_s0_q1.u_ram", 64),
    ("u_tree.u_grid.u_bank_s0_q2.u_ram", 64),
    ("u_tree.u_grid.u_bank_s0_q3.u_ram", 64),
    ("u_tree.u_grid.u_bank_s1_q0.u_ram", 64),
    ("u_tree.u_grid.u_bank_s1_q1.u_ram", 64),
    ("u_tree.u_grid.u_bank_s1_q2.u_ram", 64),
    ("u_tree.u_grid.u_bank_s1_q3.u_ram", 64),
    ("u_tree.u_selector.u_best0.u_ram", 32),
    ("u_tree.u_selector.u_best1.u_ram", 32),
    ("u_context.u_rate.u_table.u_ram", 32),
    ("u_context.u_mvlist.u_above0.u_ram", 64),
    ("u_context.u_mvlist.u_above1.u_ram", 64),
    ("u_context.u_mvlist.u_above2.u_ram", 64),
    ("u_context.u_mvlist.u_above3.u_ram", 64),
]
NAMES = [name for name, _ in MACROS]

DONE = re.compile(r"^MBIST done (\d+) cycles after the reset release, mbist_fail=(\S+)$", re.M)
FIGURE = re.compile(r"^FIGURE mbist_cycles (\d+)$", re.M)
PLANTED = re.compile(r"^(\S+): stuck-at-(\d) planted on bit (\d+) of word (\d+)$", re.M)
BENCH_FAIL = re.compile(r"^BENCH FAIL (.*)$", re.M)
UNKNOWN = re.compile(r"unknown MBIST output|[xXzZ]")


def planned_fault(index):
    """Stuck-at fault of the macro at this fail bit.

    Kinds alternate, words step from 0 to 255 across the macros and bits step
    from the top bit down to bit 0, so that low words meet high bits and the
    reverse, and every address and data edge is hit once."""
    width = MACROS[index][1]
    last = len(MACROS) - 1
    return {
        "kind": 1 - index % 2,
        "word": index * (WORDS - 1) // last,
        "bit": (last - index) * (width - 1) // last,
    }


def fault_plusargs(name, fault):
    return [f"+mbist_fault={name}", f"+mbist_fault_kind={fault['kind']}",
            f"+mbist_fault_word={fault['word']}", f"+mbist_fault_bit={fault['bit']}"]


def fault_text(fault):
    return f"SA{fault['kind']} w{fault['word']} b{fault['bit']}"


def read_bit_map(path):
    """Fail bit of each macro from lines of BIT MACRO; None and a reason if malformed."""
    bits = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or fields[1] not in NAMES or fields[1] in bits:
            return None, f"{path} line {number} is no new BIT MACRO pair: {line}"
        bits[fields[1]] = int(fields[0])
    if sorted(bits) != sorted(NAMES) or sorted(bits.values()) != list(range(len(MACROS))):
        return None, f"{path} does not give each of the {len(MACROS)} macros its own bit 0 to {len(MACROS) - 1}"
    return bits, None


# The simulator runs in its own process group, so that a run past the time-out
# is stopped with every process that the shell started.
def run_sim(template, file_list, plusargs, log_path, timeout):
    command = template.format(top=BENCH_TOP, files=shlex.quote(str(file_list)),
                              plusargs=" ".join(shlex.quote(p) for p in plusargs))
    start = time.monotonic()
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, start_new_session=True)
    timed_out = False
    try:
        output, errors = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        timed_out = True
        os.killpg(process.pid, signal.SIGTERM)
        try:
            output, errors = process.communicate(timeout=10)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, errors = process.communicate()
    seconds = time.monotonic() - start
    Path(log_path).write_text(f"# {command}\n" + output + errors)
    return {"status": process.returncode, "timed_out": timed_out, "output": output, "seconds": seconds}


def judge(run, expected, planted_macro, fault, reference_cycles):
    """Fills in the run's seen bits and cycles and returns its failures."""
    output = run["output"]
    problems = []
    done = DONE.findall(output)
    figure = FIGURE.findall(output)
    planted = PLANTED.findall(output)
    bench_fails = BENCH_FAIL.findall(output)
    run["seen"] = None
    run["cycles"] = None

    if run["timed_out"]:
        problems.append(f"timed out after {run['seconds']:.0f} s")
    elif run["status"] != 0:
        problems.append(f"simulator exit status {run['status']}")
    for reason in bench_fails:
        problems.append(("X on an MBIST output: " if "unknown MBIST output" in reason else "bench: ") + reason)
    if "BENCH PASS" not in output and not bench_fails and not run["timed_out"]:
        problems.append("no BENCH PASS or BENCH FAIL line")

    if len(done) == 1:
        cycles, bits = done[0]
        run["cycles"] = int(cycles)
        if UNKNOWN.search(bits):
            problems.append(f"X on mbist_fail: {bits}")
        elif not re.fullmatch(r"[0-9a-fA-F]+", bits):
            problems.append(f"unparsed mbist_fail {bits}")
        else:
            run["seen"] = int(bits, 16)
        if figure != [cycles]:
            problems.append(f"cycle figure {figure} differs from the done line {cycles}")
    elif done:
        problems.append(f"{len(done)} MBIST done lines")
    elif not bench_fails:
        problems.append("no MBIST done line")

    if run["seen"] is not None and run["seen"] != expected:
        problems.append(f"mbist_fail {run['seen']:05x}, expected {expected:05x}")
    if run["cycles"] is not None:
        if run["cycles"] > CYCLE_LIMIT:
            problems.append(f"mbist_done after {run['cycles']} cycles, over {CYCLE_LIMIT}")
        if reference_cycles is not None and run["cycles"] != reference_cycles:
            problems.append(f"mbist_done after {run['cycles']} cycles, the clean run took {reference_cycles}")

    # exactly the planned fault in exactly the named macro
    if planted_macro is None:
        if planted:
            problems.append(f"{len(planted)} faults planted in a run that should have none")
    elif len(planted) != 1:
        problems.append(f"{len(planted)} faults planted, expected one in {planted_macro}")
    else:
        path, kind, bit, word = planted[0]
        if not path.endswith("." + planted_macro) and not path.endswith("_" + planted_macro):
            problems.append(f"fault planted in {path}, not in {planted_macro}")
        if (int(kind), int(word), int(bit)) != (fault["kind"], fault["word"], fault["bit"]):
            problems.append(f"model planted stuck-at-{kind} on bit {bit} of word {word}, "
                            f"asked for {fault_text(fault)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="MBIST runs of the testbench on a netlist")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--sim", help="simulator command template")
    parser.add_argument("--cell-models", help="kit cell model folder")
    parser.add_argument("--models", default="tb/models", help="project macro and cell models")
    parser.add_argument("--fault", default="u_tree.u_grid.u_bank_s1_q2.u_ram",
                        help="macro whose planned fault --plant-in-clean puts into the clean run")
    parser.add_argument("--plant-in-clean", action="store_true",
                        help="plant a fault in the clean run too, which must then fail")
    parser.add_argument("--bit-map", help="expected fail bits, lines of BIT MACRO (default: the script's own)")
    parser.add_argument("--write-bit-map", help="write the script's own fail bit map to this file and stop")
    parser.add_argument("--jobs", type=int, default=4, help="simulator runs at a time")
    parser.add_argument("--timeout", type=float, default=600, help="seconds allowed for each run")
    parser.add_argument("--work", default="build/checks/mbist_netlist")
    args = parser.parse_args()

    if args.write_bit_map:
        Path(args.write_bit_map).write_text("".join(f"{bit} {name}\n" for bit, name in enumerate(NAMES)))
        return 0

    start = time.monotonic()

    def give_up(reason):
        print(reason)
        print("MBIST NETLIST CHECK FAILED")
        return 1

    if not args.netlist or not args.sim or not args.cell_models:
        return give_up("a netlist, --sim and --cell-models are needed")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        return give_up(f"no netlist {netlist}")
    if args.fault not in NAMES:
        return give_up(f"{args.fault} is none of the {len(MACROS)} macros")
    if args.jobs < 1:
        return give_up(f"--jobs {args.jobs} runs nothing")
    bit_map = {name: bit for bit, name in enumerate(NAMES)}
    if args.bit_map:
        if not Path(args.bit_map).is_file():
            return give_up(f"no bit map {args.bit_map}")
        bit_map, reason = read_bit_map(args.bit_map)
        if bit_map is None:
            return give_up(reason)

    # sources, prepared as for the other netlist checks
    project_models = sorted(Path(args.models).glob("*.v"))
    models = gate_sim.cell_model_files(args.cell_models, project_models, work / "cells")
    missing = gate_sim.missing_models(netlist, models + project_models, TOP)
    if missing:
        return give_up(f"no simulation model for {', '.join(missing)}")
    lines = [str(Path(path).resolve()) for path in [*models, *project_models, netlist]]
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines + [str(PACKAGE), str(BENCH)]) + "\n")

    # clean run and one fault run per macro
    faults = {name: planned_fault(index) for index, name in enumerate(NAMES)}
    clean_plusargs = ["+test=mbist"]
    if args.plant_in_clean:
        clean_plusargs += fault_plusargs(args.fault, faults[args.fault])
    cases = [("clean", None, clean_plusargs)]
    for name in NAMES:
        cases.append((name, name, ["+test=mbist_fault"] + fault_plusargs(name, faults[name])))
    labels = {None: "clean"} | {name: f"fault_{index:02d}" for index, name in enumerate(NAMES)}

    print(f"MBIST runs of the testbench on {netlist}, {len(cases)} runs, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {macro: pool.submit(run_sim, args.sim, file_list.resolve(), plusargs,
                                      work / f"{labels[macro]}.log", args.timeout)
                   for _, macro, plusargs in cases}
        runs = {macro: future.result() for macro, future in futures.items()}
    wall = time.monotonic() - start

    # judge the clean run first, since its cycle count is the reference
    failures = []
    clean_fault = faults[args.fault] if args.plant_in_clean else None
    problems = judge(runs[None], 0, args.fault if args.plant_in_clean else None, clean_fault, None)
    failures += [f"clean run: {problem}" for problem in problems]
    reference = runs[None]["cycles"] if not problems else None
    rows = [("(clean run)", "-", fault_text(clean_fault) if clean_fault else "none", 0, runs[None], problems)]
    for name in NAMES:
        expected = 1 << bit_map[name]
        problems = judge(runs[name], expected, name, faults[name], reference)
        failures += [f"{name}: {problem}" for problem in problems]
        rows.append((name, str(bit_map[name]), fault_text(faults[name]), expected, runs[name], problems))

    # without a clean count the fault runs must at least agree with each other
    counts = {run["cycles"] for run in runs.values() if run["cycles"] is not None}
    if reference is None and len(counts) > 1:
        failures.append(f"mbist_done cycle counts differ between runs: {sorted(counts)}")

    print()
    print(f"  {'macro':35}  {'bit':>3}  {'fault':14}  {'expected':8}  {'seen':5}  {'cycles':>6}  "
          f"{'time':>5}  result")
    for name, bit, fault, expected, run, problems in rows:
        seen = "?" if run["seen"] is None else f"{run['seen']:05x}"
        cycles = "?" if run["cycles"] is None else str(run["cycles"])
        print(f"  {name:35}  {bit:>3}  {fault:14}  {expected:05x}     {seen:5}  {cycles:>6}  "
              f"{run['seconds']:4.0f}s  {'pass' if not problems else 'FAIL'}")
    print(f"  logs in {work}")
    print()
    for failure in failures:
        print(f"  FAIL  {failure}")

    faulted = sum(1 for row in rows[1:] if not row[5])
    if reference is not None:
        clean_text = f"mbist_done {reference} cycles after the reset release (limit {CYCLE_LIMIT})"
    else:
        clean_text = "no clean cycle count"
    verdict = "PASSED" if not failures else "FAILED"
    print(f"MBIST NETLIST CHECK {verdict}: clean run {'pass' if not rows[0][5] else 'FAIL'}, "
          f"{faulted} of {len(NAMES)} faults on their own bit only, {clean_text}, "
          f"{len(cases)} runs in {wall:.0f} s wall time, {args.jobs} at a time")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
