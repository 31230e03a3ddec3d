#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py
# Hand-off constraints timed against the sign-off
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

MODES = ["func", "mbist", "capture", "shift"]
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
TOLERANCE_PS = 1.0

# The kit's own Liberty files give some cells a timing group from an output
# pin; the timer drops it with this message, as it does at sign-off.
LIBERTY_WARNINGS = {"1212"}

SESSION = r"""
foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SDC CHECK_SPEF CHECK_CORNER CHECK_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}

foreach lib [split $::env(CHECK_LIBS) \n] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design ardrossan
set ::corner $::env(CHECK_CORNER)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(CHECK_OUT) w]
proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        puts $out [join [list slack $side [$end check_role] [ns [$end slack]] \
            [get_full_name [$end pin]] [get_full_name $start]] \t]
    }
    puts $out [join [list worst $side [ns [sta::worst_slack_cmd $side]]] \t]
}
report_checks -path_delay max -format full_clock_expanded -digits 3 > $::env(CHECK_OUT).setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $::env(CHECK_OUT).hold.rpt
puts $out end
close $out
"""


def read_table(path):
    """Worst slack and every endpoint's slack (ns) from a session table."""
    worst = {}
    ends = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack":
                side, role = fields[1], fields[2]
                slack = fields[-3]
                endpoint = fields[-2]
                ends[(side, role, endpoint)] = float(slack)
            elif fields[0] == "end":
                complete = True
    return worst, ends, complete


def signoff_figures(report):
    """Every figure of the sign-off report, by name."""
    figures = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, (int, float)) and not isinstance(value, bool):
                    figures.setdefault(key, value)
                else:
                    walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(json.loads(Path(report).read_text()).get("figures", {}))
    return figures


def sdc_faults(path):
    """Lines that tie the file to this machine or to another file."""
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\s;\[])source\s", code):
            faults.append(f"{path}:{number}: sources another file")
        if re.search(r"(^|[\s{\"'])/(opt|work|var|home|tmp|usr)/", line):
            faults.append(f"{path}:{number}: names a path of this machine")
    return faults


def log_faults(log, libraries):
    """Every warning and error of the session, but the kit's Liberty notes."""
    faults = []
    for line in Path(log).read_text().splitlines():
        match = re.match(r"(Warning|Error)( (\d+))?:\s*(.*)", line)
        if not match:
            continue
        number, text = match.group(3), match.group(4)
        if number in LIBERTY_WARNINGS and any(text.startswith(lib) for lib in libraries):
            continue
        faults.append(line.strip())
    return faults


def run_session(args, mode, corner, sdc, libraries):
    work = Path(args.work) / mode / corner
    work.mkdir(parents=True, exist_ok=True)
    table = work / "slack.tsv"
    table.unlink(missing_ok=True)
    script = work / "session.tcl"
    script.write_text(SESSION)
    environment = dict(os.environ, CHECK_LIBS="\n".join(libraries), CHECK_NETLIST=str(Path(args.netlist).resolve()),
                       CHECK_SDC=str(Path(sdc).resolve()), CHECK_OUT=str(table.resolve()), CHECK_CORNER=corner,
                       CHECK_SPEF=str((Path(args.handoff) / f"ardrossan_{CORNERS[corner]}.spef").resolve()))
    log = work / "session.log"
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     str(script.resolve())], stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=work, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return status, table, log, time.monotonic() - start


def stated_arrivals(sdc):
    """Mean register arrival (ps) at each corner, from the SDC's table."""
    found = {}
    for match in re.finditer(r"^#\s+(SS|TT|FF)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\S+$", Path(sdc).read_text(), re.M):
        found[match.group(1)] = float(match.group(2))
    return found


def compare(mode, corner, table, signoff_table, figures, stated):
    """Result lines and the number of failures for one mode and corner."""
    lines = []
    failures = 0
    ours, our_ends, complete = read_table(table)
    theirs, their_ends, their_complete = read_table(signoff_table)
    if not complete:
        return [f"FAIL {mode:8s} {corner}  the session table {table} is incomplete"], 1
    if not their_complete:
        return [f"FAIL {mode:8s} {corner}  the sign-off table {signoff_table} is incomplete"], 1

    # the mean register arrival that the SDC states, against sign-off's
    figure = f"clock_arrival_clk_{mode}_{corner}_ns"
    if figure not in figures or corner not in stated:
        lines.append(f"FAIL {mode:8s} {corner}  clock no mean arrival to compare ({figure})")
        failures += 1
    else:
        difference = stated[corner] - figures[figure] * 1000
        result = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
        failures += result == "FAIL"
        lines.append(f"{result:4s} {mode:8s} {corner}  clock mean arrival {stated[corner]:9.3f} ps  "
                     f"sign-off {figures[figure] * 1000:9.3f} ps (report)  {difference:+7.3f} ps")

    for side, check in (("max", "setup"), ("min", "hold")):
        figure = f"{check}_slack_{mode}_{corner}_ns"
        reference = figures.get(figure, theirs.get(side))
        source = "report" if figure in figures else "table"
        if reference is None or side not in ours:
            lines.append(f"FAIL {mode:8s} {corner}  {check:5s} no worst slack ({figure} missing)")
            failures += 1
            continue
        if figure in figures and side in theirs and abs(figures[figure] - theirs[side]) * 1000 > TOLERANCE_PS:
            lines.append(f"FAIL {mode:8s} {corner}  {check:5s} the sign-off report and its table disagree")
            failures += 1
        difference = (ours[side] - reference) * 1000
        result = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
        failures += result == "FAIL"
        lines.append(f"{result:4s} {mode:8s} {corner}  {check:5s} worst {ours[side] * 1000:+9.3f} ps  "
                     f"sign-off {reference * 1000:+9.3f} ps ({source})  {difference:+7.3f} ps")

        keys = {key for key in their_ends if key[0] == side} | {key for key in our_ends if key[0] == side}
        missing = sorted(key[2] for key in keys if key not in our_ends)
        extra = sorted(key[2] for key in keys if key not in their_ends)
        apart = sorted(((our_ends[key] - their_ends[key]) * 1000, key[2]) for key in keys
                       if key in our_ends and key in their_ends
                       and abs(our_ends[key] - their_ends[key]) * 1000 > TOLERANCE_PS)
        if missing or extra or apart:
            failures += 1
            worst = max(apart, key=lambda item: abs(item[0])) if apart else None
            detail = [f"{len(apart)} differ by more than {TOLERANCE_PS:g} ps"]
            if worst:
                detail.append(f"worst {worst[1]} {worst[0]:+.3f} ps")
                detail.append("first " + ", ".join(name for _, name in sorted(apart, key=lambda item: item[1])[:4]))
            if missing:
                detail.append(f"{len(missing)} untimed here (first {missing[0]})")
            if extra:
                detail.append(f"{len(extra)} not timed at sign-off (first {extra[0]})")
            lines.append(f"FAIL {mode:8s} {corner}  {check:5s} endpoints of {len(keys)}: " + ", ".join(detail))
        else:
            largest = max(((abs(our_ends[key] - their_ends[key]) * 1000, key[2]) for key in keys), default=(0.0, "-"))
            at = f" at {largest[1]}" if largest[0] > 0 else ""
            lines.append(f"pass {mode:8s} {corner}  {check:5s} endpoints {len(keys)} all within {TOLERANCE_PS:g} ps "
                         f"(largest {largest[0]:.3f} ps{at})")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Time each mode's hand-off SDC and compare with the sign-off")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", help="hand-off netlist; default ardrossan.v in the hand-off folder")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILES",
                        help="Liberty files of a corner, separated by spaces")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="SDC of a mode in place of the hand-off's")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    args = parser.parse_args()
    args.netlist = args.netlist or str(Path(args.handoff) / "ardrossan.v")

    failures = 0
    notes = []

    # inputs
    libraries = {}
    for entry in args.liberty:
        corner, _, files = entry.partition("=")
        libraries[corner] = [str(Path(lib).resolve()) for lib in files.split()]
    overrides = dict(entry.split("=", 1) for entry in args.sdc)
    report = Path(args.signoff) / "report.json"
    needed = [Path(args.netlist), report]
    for corner in args.corners:
        if corner not in CORNERS:
            notes.append(f"FAIL unknown corner {corner}")
            failures += 1
            continue
        if not libraries.get(corner):
            notes.append(f"FAIL no Liberty files given for {corner}")
            failures += 1
        needed += [Path(lib) for lib in libraries.get(corner, [])]
        needed.append(Path(args.handoff) / f"ardrossan_{CORNERS[corner]}.spef")
    sdcs = {mode: Path(overrides.get(mode, Path(args.handoff) / f"ardrossan_{mode}.sdc")) for mode in args.modes}
    needed += list(sdcs.values())
    for path in needed:
        if not path.is_file():
            notes.append(f"FAIL missing {path}")
            failures += 1
    if failures:
        print("\n".join(notes))
        print("HANDOFF SDC CHECK FAILED")
        return 1
    figures = signoff_figures(report)

    for mode, sdc in sdcs.items():
        for fault in sdc_faults(sdc):
            notes.append(f"FAIL {fault}")
            failures += 1

    # sessions
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            signoff_table = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
            if not signoff_table.is_file():
                notes.append(f"FAIL {mode:8s} {corner}  sign-off has no timing table ({signoff_table})")
                failures += 1
                continue
            jobs.append((mode, corner, signoff_table))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(run_session, args, mode, corner, sdcs[mode], libraries[corner]): (mode, corner)
                   for mode, corner, _ in jobs}
        for future in concurrent.futures.as_completed(running):
            results[running[future]] = future.result()

    lines = []
    for mode, corner, signoff_table in jobs:
        status, table, log, seconds = results[(mode, corner)]
        faults = log_faults(log, libraries[corner])
        if status != 0:
            lines.append(f"FAIL {mode:8s} {corner}  session ended with status {status} (log {log})")
            failures += 1
        for fault in faults[:10]:
            lines.append(f"FAIL {mode:8s} {corner}  {fault}")
        if len(faults) > 10:
            lines.append(f"FAIL {mode:8s} {corner}  {len(faults) - 10} more warnings in {log}")
        failures += len(faults)
        if status != 0 or not table.is_file():
            continue
        compared, count = compare(mode, corner, table, signoff_table, figures, stated_arrivals(sdcs[mode]))
        lines += compared
        failures += count
        lines.append(f"     {mode:8s} {corner}  session {seconds:.0f} s, log {log}")

    print("\n".join(notes + lines))
    if failures:
        print(f"HANDOFF SDC CHECK FAILED ({failures} failures)")
        return 1
    print(f"HANDOFF SDC CHECK PASSED ({len(jobs)} sessions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
