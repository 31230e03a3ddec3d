#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state reset check of the RTL or a netlist
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

TOP = "ardrossan"
BENCH_TOP = "xcheck_tb"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "xcheck" / "xcheck_tb.sv"

# The logic is in reset from edge E3 and leaves it at R3 (three register
# stages from the pin).
RESET_LATENCY = 3
FIELDS = ["rst_n", "in_ready", "cand_valid", "dec_valid", "mbist_done", "mbist_fail", "scan_out"]
CONTROL = ["in_ready", "cand_valid", "dec_valid", "mbist_done", "mbist_fail"]
LOW_IN_RESET = ["in_ready", "cand_valid", "dec_valid"]


def main():
    parser = argparse.ArgumentParser(description="Reset from X and look for unknown control outputs")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL folder")
    source.add_argument("--netlist", help="netlist of the block")
    parser.add_argument("--sim", required=True, help="simulator command template")
    parser.add_argument("--cell-models", help="kit cell model folder, for a netlist")
    parser.add_argument("--models", default="tb/models", help="project macro and cell models")
    parser.add_argument("--reset-cycles", type=int, default=6)
    parser.add_argument("--run-cycles", type=int, default=50)
    parser.add_argument("--work", default="build/checks/xcheck")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    project_models = sorted(Path(args.models).glob("*.v"))

    # sources
    if args.rtl:
        rtl = Path(args.rtl).resolve()
        if not (rtl / f"{TOP}.sv").is_file():
            print(f"no {TOP}.sv in {rtl}")
            print("XCHECK FAILED")
            return 1
        lines = [str(rtl / "ardrossan_pkg.sv"), f"-y {rtl}", f"-y {Path(args.models).resolve()}",
                 "+libext+.sv+.v"]
        subject = f"RTL in {args.rtl}"
    else:
        netlist = Path(args.netlist)
        if not netlist.is_file() or not args.cell_models:
            print(f"missing netlist {netlist} or cell model folder")
            print("XCHECK FAILED")
            return 1
        models = gate_sim.cell_model_files(args.cell_models, project_models, work / "cells")
        missing = gate_sim.missing_models(netlist, models + project_models, TOP)
        if missing:
            print(f"no simulation model for {', '.join(missing)}")
            print("XCHECK FAILED")
            return 1
        lines = [str(Path(path).resolve()) for path in [*models, *project_models, netlist]]
        subject = f"netlist {netlist}"
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines + [str(BENCH)]) + "\n")

    # simulation
    status, output, seconds = gate_sim.run(
        args.sim, BENCH_TOP, file_list.resolve(),
        [f"+reset_cycles={args.reset_cycles}", f"+run_cycles={args.run_cycles}"], work / "sim.log")
    samples = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == len(FIELDS) + 2 and fields[0] == "xcheck" and fields[1].isdigit():
            samples[int(fields[1])] = dict(zip(FIELDS, fields[2:]))
    edges = args.reset_cycles + args.run_cycles
    print(f"Four-state reset of the {subject}")
    print(f"  rst_n low for {args.reset_cycles} cycles, then {args.run_cycles} cycles, "
          f"simulated in {seconds:.1f} s (log {work / 'sim.log'})")
    if status != 0 or "xcheck end" not in output or len(samples) != edges:
        print(f"  simulation failed: status {status}, {len(samples)} of {edges} samples")
        print("\n".join(output.splitlines()[-20:]))
        print("XCHECK FAILED")
        return 1

    # checks from E3 on
    reset_start = RESET_LATENCY
    reset_end = args.reset_cycles + RESET_LATENCY
    checked = CONTROL + (["scan_out"] if args.netlist else [])
    failures = []
    print(f"  checked after edges {reset_start} to {edges - 1} (E3 is edge {reset_start}, "
          f"R3 is edge {reset_end})")
    print(f"  {'output':11}  {'known from':>10}  {'unknown samples':>15}  {'low in reset':12}  result")
    for name in checked:
        unknown = [edge for edge in range(reset_start, edges)
                   if any(bit not in "01" for bit in samples[edge][name])]
        known_from = next((edge for edge in range(edges)
                           if all(bit in "01" for bit in samples[edge][name])
                           and all(all(bit in "01" for bit in samples[later][name])
                                   for later in range(edge, edges))), None)
        low = "-"
        if name in LOW_IN_RESET:
            high = [edge for edge in range(reset_start, reset_end) if samples[edge][name] != "0"]
            low = "yes" if not high else f"no, edge {high[0]}"
            if high:
                failures.append(f"{name} not low in reset at edge {high[0]}")
        if unknown:
            last = samples[edges - 1][name]
            bits = [str(len(last) - 1 - i) for i, bit in enumerate(last) if bit not in "01"]
            where = f", bits {' '.join(reversed(bits))} at the end" if len(last) > 1 and bits else ""
            failures.append(f"{name} unknown at {len(unknown)} samples, "
                            f"first after edge {unknown[0]}{where}")
        result = "pass" if not unknown and low in ("-", "yes") else "FAIL"
        print(f"  {name:11}  {'never' if known_from is None else known_from:>10}  "
              f"{len(unknown):>15}  {low:12}  {result}")
    if not args.netlist:
        print("  scan_out is not checked on RTL, which has no chains")

    print(f"Run time {time.monotonic() - start:.1f} s")
    for failure in failures:
        print(f"  FAIL  {failure}")
    print("XCHECK PASS" if not failures else "XCHECK FAILED")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
