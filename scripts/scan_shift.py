#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

TOP = "ardrossan"
BENCH_TOP = "scan_shift_tb"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"
CHAIN_SPREAD = 0.05
SCAN_CELL = re.compile(r"^\s*(SDF\w+)\s+\\?(\S+)\s*\(")


# ---------------------------------------------------------------- chain list

def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            if line.startswith("chain"):
                fields = line.split()
                current = int(fields[1])
                chains[current] = {"in": fields[2], "out": fields[3],
                                   "declared": int(fields[4]), "flops": []}
            elif current is None:
                raise SystemExit(f"{path}:{number}: flop before the first chain line")
            else:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
    return chains


def read_scan_flops(netlist):
    flops = {}
    with open(netlist, errors="replace") as text:
        for line in text:
            match = SCAN_CELL.match(line)
            if match:
                flops[match.group(2)] = match.group(1)
    return flops


# ---------------------------------------------------------------- faults

def cut_chain(netlist, chains, chain, position, target):
    """Copy the netlist with the scan input of one flop tied low."""
    name = chains[chain]["flops"][position - 1]
    text = Path(netlist).read_text()
    start = text.find(f"\\{name} ")
    if start < 0:
        raise SystemExit(f"flop {name} not found in {netlist}")
    end = text.find(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        raise SystemExit(f"flop {name} has no single SI pin")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + cut + text[end:])
    return name


# ---------------------------------------------------------------- pattern

def chain_pattern(chain, cycles):
    """0011 four times, a marker naming the chain, then a pseudo-random tail.

    The tail keeps the pattern aperiodic, so a chain one flop longer or
    shorter than listed cannot match by a shift of the period."""
    bits = [0, 0, 1, 1] * 4
    marker = [1, 1, 1, 0] + [(chain >> i) & 1 for i in range(3, -1, -1)]
    bits += marker + [1 - bit for bit in marker]
    state = 0xACE1 ^ (chain * 0x1F3)
    while len(bits) < cycles + 1:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:cycles + 1]


def write_pattern(patterns, count, path):
    with open(path, "w") as words:
        for cycle in range(len(patterns[0])):
            words.write("".join(str(patterns[chain][cycle])
                                for chain in range(count - 1, -1, -1)) + "\n")


def expected_bit(pattern, length, cycle):
    """scan_out sampled after edge `cycle` of an n-flop chain; None before it fills."""
    source = cycle - length + 1
    if source < 0:
        return None
    return pattern[source] ^ (length & 1)


def matching_lengths(pattern, seen, cycles, limit):
    matches = []
    for length in range(1, limit + 1):
        compared = 0
        for cycle in range(length - 1, cycles):
            if seen[cycle] not in "01":
                break
            if int(seen[cycle]) != expected_bit(pattern, length, cycle):
                break
            compared += 1
        else:
            if compared >= 16:
                matches.append(length)
    return matches


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("netlist", nargs="?", default="build/flow/5_stitch.v")
    parser.add_argument("--chains", help="chain list (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--count", type=int, default=12, help="number of chains")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--sim", required=True, help="simulator command template")
    parser.add_argument("--cell-models", required=True, help="kit cell model folder")
    parser.add_argument("--models", default="tb/models", help="project macro and cell models")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--cut", metavar="CHAIN:POSITION",
                        help="tie low the scan input of one flop in a copy of the netlist")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    chain_file = Path(args.chains) if args.chains else netlist.parent / "scan_chains.txt"
    for path in (netlist, chain_file):
        if not path.is_file():
            print(f"missing input {path}")
            print("SCAN SHIFT FAILED")
            return 1
    failures = []

    # chain list against itself and the netlist
    chains = read_chains(chain_file)
    print(f"Chain list {chain_file}")
    if sorted(chains) != list(range(args.count)):
        failures.append(f"chain list holds chains {sorted(chains)}, not 0 to {args.count - 1}")
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["declared"]:
            failures.append(f"chain {index} declares {chain['declared']} flops "
                            f"and lists {len(chain['flops'])}")
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            failures.append(f"chain {index} runs from {chain['in']} to {chain['out']}")
    lengths = {index: len(chain["flops"]) for index, chain in chains.items()}
    if not lengths:
        print("no chains listed")
        print("SCAN SHIFT FAILED")
        return 1
    spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
    print(f"  lengths {min(lengths.values())} to {max(lengths.values())}, "
          f"spread {100 * spread:.2f} % (limit {100 * CHAIN_SPREAD:.0f} %)")
    if spread > CHAIN_SPREAD:
        failures.append(f"chain length spread {100 * spread:.2f} % above {100 * CHAIN_SPREAD:.0f} %")

    scan_flops = read_scan_flops(netlist)
    listed = [name for chain in chains.values() for name in chain["flops"]]
    unknown = [name for name in listed if name not in scan_flops]
    repeated = len(listed) - len(set(listed))
    unchained = len(set(scan_flops) - set(listed))
    print(f"  {len(scan_flops)} scan flops in the netlist, {len(listed)} listed, "
          f"{len(unknown)} listed but absent, {repeated} listed twice, {unchained} in no chain")
    if unknown or repeated or unchained:
        failures.append("chain list and netlist scan flops differ")

    # optional fault
    if args.cut:
        chain, position = (int(field) for field in args.cut.split(":"))
        cut_netlist = work / f"{netlist.stem}_cut.v"
        name = cut_chain(netlist, chains, chain, position, cut_netlist)
        print(f"  fault: scan input of flop {position} of chain {chain} ({name}) tied low")
        netlist = cut_netlist

    # bench, pattern and models
    cycles = max(lengths.values()) + args.margin
    patterns = [chain_pattern(index, cycles) for index in range(args.count)]
    pattern_file = work / "pattern.mem"
    write_pattern(patterns, args.count, pattern_file)

    project_models = sorted(Path(args.models).glob("*.v"))
    models = gate_sim.cell_model_files(args.cell_models, project_models, work / "cells")
    missing = gate_sim.missing_models(netlist, models + project_models, TOP)
    if missing:
        print(f"no simulation model for {', '.join(missing)}")
        print("SCAN SHIFT FAILED")
        return 1
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in
                                   [*models, *project_models, netlist, BENCH]) + "\n")

    # simulation
    status, output, seconds = gate_sim.run(
        args.sim, BENCH_TOP, file_list.resolve(),
        [f"+pattern={pattern_file.resolve()}", f"+cycles={cycles}"], work / "sim.log")
    samples = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "scan" and fields[1].isdigit():
            samples[int(fields[1])] = fields[2]
    print(f"Shift of {cycles} cycles at 5 ns, simulated in {seconds:.1f} s (log {work / 'sim.log'})")
    if status != 0 or "scan end" not in output or len(samples) != cycles:
        print(f"  simulation failed: status {status}, {len(samples)} of {cycles} cycles")
        print("\n".join(output.splitlines()[-20:]))
        print("SCAN SHIFT FAILED")
        return 1

    # per chain
    print(f"  {'chain':5}  {'flops':>5}  {'inverts':7}  {'checked':>7}  {'first known':>11}  result")
    for index in range(args.count):
        length = lengths.get(index, 0)
        seen = "".join(samples[cycle][args.count - 1 - index] for cycle in range(cycles))
        errors = []
        checked = 0
        for cycle in range(cycles):
            expected = expected_bit(patterns[index], length, cycle)
            if expected is None:
                continue
            checked += 1
            if seen[cycle] != str(expected):
                errors.append(cycle)
        known = next((cycle for cycle, bit in enumerate(seen) if bit in "01"), None)
        result = "pass" if not errors and checked else "FAIL"
        print(f"  {index:5}  {length:5}  {'yes' if length & 1 else 'no':7}  {checked:7}  "
              f"{'never' if known is None else known:>11}  {result}")
        if errors:
            first = errors[0]
            print(f"         {len(errors)} of {checked} bits wrong, first at cycle {first} "
                  f"(seen {seen[first]}, expected {expected_bit(patterns[index], length, first)})")
            matches = matching_lengths(patterns[index], seen, cycles, cycles)
            print("         " + (f"output matches a chain of {', '.join(map(str, matches))} flops"
                                  if matches else "output matches no chain length"))
            failures.append(f"chain {index} shifts wrong data")
        elif not checked:
            failures.append(f"chain {index} was not observed")

    print(f"Run time {time.monotonic() - start:.1f} s")
    for failure in failures:
        print(f"  FAIL  {failure}")
    print("SCAN SHIFT PASS" if not failures else "SCAN SHIFT FAILED")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
