#!/usr/bin/env python3
# ============================================================================
# mbist_netlist.py
# Memory self-test runs on the routed netlist
# ============================================================================

import argparse
import re
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

TOP = "ardrossan"
BENCH_TOP = "ardrossan_tb"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "ardrossan_tb.sv"
PACKAGE = ROOT / "rtl" / "ardrossan_pkg.sv"

# Bit of mbist_fail for each macro, as the bench maps them
MACROS = [
    "u_front.u_current.u_buffer0.u_ram",
    "u_front.u_current.u_buffer1.u_ram",
    "u_tree.u_grid.u_bank_s0_q0.u_ram",
    "u_tree.u_grid.u_bank_s0_q1.u_ram",
    "u_tree.u_grid.u_bank_s0_q2.u_ram",
    "u_tree.u_grid.u_bank_s0_q3.u_ram",
    "u_tree.u_grid.u_bank_s1_q0.u_ram",
    "u_tree.u_grid.u_bank_s1_q1.u_ram",
    "u_tree.u_grid.u_bank_s1_q2.u_ram",
    "u_tree.u_grid.u_bank_s1_q3.u_ram",
    "u_tree.u_selector.u_best0.u_ram",
    "u_tree.u_selector.u_best1.u_ram",
    "u_context.u_rate.u_table.u_ram",
    "u_context.u_mvlist.u_above0.u_ram",
    "u_context.u_mvlist.u_above1.u_ram",
    "u_context.u_mvlist.u_above2.u_ram",
    "u_context.u_mvlist.u_above3.u_ram",
]

DONE = re.compile(r"MBIST done (\d+) cycles after the reset release, mbist_fail=([0-9a-fA-FxXzZ]+)")
PLANTED = re.compile(r"^(\S+): stuck-at-(\d) planted on bit (\d+) of word (\d+)", re.M)


def run_case(args, file_list, work, name, plusargs, results):
    status, output, seconds = gate_sim.run(args.sim, BENCH_TOP, file_list.resolve(), plusargs,
                                           work / f"{name}.log")
    results[name] = (status, output, seconds)


def fail_bits(text):
    if any(digit not in "0123456789abcdefABCDEF" for digit in text):
        return None
    return int(text, 16)


def main():
    parser = argparse.ArgumentParser(description="MBIST runs of the testbench on a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--sim", required=True, help="simulator command template")
    parser.add_argument("--cell-models", required=True, help="kit cell model folder")
    parser.add_argument("--models", default="tb/models", help="project macro and cell models")
    parser.add_argument("--fault", default="u_tree.u_grid.u_bank_s1_q2.u_ram",
                        help="macro that gets a stuck-at bit in the fault run")
    parser.add_argument("--plant-in-clean", action="store_true",
                        help="plant the fault in the clean run too, which must then fail")
    parser.add_argument("--work", default="build/checks/mbist_netlist")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"no netlist {netlist}")
        print("MBIST NETLIST CHECK FAILED")
        return 1
    if args.fault not in MACROS:
        print(f"{args.fault} is none of the {len(MACROS)} macros")
        print("MBIST NETLIST CHECK FAILED")
        return 1

    # sources, prepared as for the other netlist checks
    project_models = sorted(Path(args.models).glob("*.v"))
    models = gate_sim.cell_model_files(args.cell_models, project_models, work / "cells")
    missing = gate_sim.missing_models(netlist, models + project_models, TOP)
    if missing:
        print(f"no simulation model for {', '.join(missing)}")
        print("MBIST NETLIST CHECK FAILED")
        return 1
    lines = [str(Path(path).resolve()) for path in [*models, *project_models, netlist]]
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines + [str(PACKAGE), str(BENCH)]) + "\n")

    # both runs side by side
    clean = ["+test=mbist"] + ([f"+mbist_fault={args.fault}"] if args.plant_in_clean else [])
    cases = {
        "mbist": clean,
        "mbist_fault": ["+test=mbist_fault", f"+mbist_fault={args.fault}"],
    }
    results = {}
    threads = [threading.Thread(target=run_case, args=(args, file_list, work, name, plusargs, results))
               for name, plusargs in cases.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    print(f"MBIST runs of the testbench on {netlist}")
    failures = []
    fault_bit = MACROS.index(args.fault)
    bits = {}
    for name, plusargs in cases.items():
        status, output, seconds = results[name]
        done = DONE.search(output)
        passed = status == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
        planted = PLANTED.findall(output)
        print(f"  {name:12} {' '.join(plusargs)}")
        print(f"  {'':12} status {status}, {seconds:.0f} s, "
              f"{'done after ' + done.group(1) + ' cycles' if done else 'no MBIST done line'}, "
              f"mbist_fail {done.group(2) if done else '?'}, log {work / (name + '.log')}")
        for path, kind, bit, word in planted:
            print(f"  {'':12} model {path} planted stuck-at-{kind} on bit {bit} of word {word}")
        for line in output.splitlines():
            if line.startswith("BENCH FAIL"):
                print(f"  {'':12} {line}")
        bits[name] = fail_bits(done.group(2)) if done else None
        if not passed:
            failures.append(f"{name} run did not pass")
        if name == "mbist_fault" and len(planted) != 1:
            failures.append(f"fault run planted {len(planted)} faults, expected one in {args.fault}")

    # per macro: clean run passes, fault run flags only the faulted macro
    print()
    print(f"  {'bit':>3}  {'macro':36}  {'clean run':9}  fault run")
    for bit, macro in enumerate(MACROS):
        clean_bit = None if bits["mbist"] is None else (bits["mbist"] >> bit) & 1
        fault_run = None if bits["mbist_fault"] is None else (bits["mbist_fault"] >> bit) & 1
        clean_text = "?" if clean_bit is None else ("pass" if clean_bit == 0 else "FAIL")
        expected = 1 if bit == fault_bit else 0
        if fault_run is None:
            fault_text = "?"
        elif fault_run == expected:
            fault_text = "fail, as planted" if expected else "pass"
        else:
            fault_text = "MISSED" if expected else "FAIL"
        print(f"  {bit:>3}  {macro:36}  {clean_text:9}  {fault_text}")
        if clean_bit == 1:
            failures.append(f"{macro} failed the clean run")
        if fault_run is not None and fault_run != expected:
            failures.append(f"{macro} fault run bit {fault_run}, expected {expected}")
    for name in cases:
        if bits[name] is None:
            failures.append(f"{name} run gave no result per macro")

    print(f"Run time {time.monotonic() - start:.0f} s")
    for failure in failures:
        print(f"  FAIL  {failure}")
    print("MBIST NETLIST CHECK PASSED" if not failures else "MBIST NETLIST CHECK FAILED")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
