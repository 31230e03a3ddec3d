#!/usr/bin/env python3
# ============================================================================
# check_handoff_views.py
# Hand-off timing views read back in a wrapper
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

SESSION = r"""
read_liberty $::env(VIEW_DRIVER)
read_liberty $::env(VIEW_LIBERTY)
read_verilog $::env(VIEW_WRAPPER)
link_design wrapper
read_sdc $::env(VIEW_SDC)

set out [open $::env(VIEW_OUT) w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        puts $out [join [list slack $side [format %.3f [expr {[$end slack] * 1e12}]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
}
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2 >> $::env(VIEW_OUT).rpt
}
puts $out end
close $out
"""


def view_ports(text):
    """Ports of the view's cell: (name, direction, msb, lsb) with None bounds for bits."""
    cell = text[text.index('cell ("ardrossan")'):]
    widths = {}
    for match in re.finditer(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);[^}]*?bit_to : (\d+);', text):
        widths[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    ports = []
    for match in re.finditer(r'bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);', cell):
        ports.append((match.group(1), match.group(3), *widths[match.group(2)]))
    buses = {port[0] for port in ports}
    for match in re.finditer(r'pin\("(\w+)"\) \{\s*direction : (\w+);', cell):
        if match.group(1) not in buses:
            ports.append((match.group(1), match.group(2), None, None))
    return ports


def wrapper(ports):
    lines = ["module wrapper (" + ", ".join(port[0] for port in ports) + ");"]
    for name, direction, msb, lsb in ports:
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    lines.append("  ardrossan u_block (" + ", ".join(f".{port[0]}({port[0]})" for port in ports) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def arrivals(sdc_text):
    """Early and late clock arrival (ps) of each corner, from the SDC's table."""
    found = {}
    for match in re.finditer(r"^#\s+(SS|TT|FF)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+$", sdc_text, re.M):
        found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def wrapper_sdc(sdc_text, early, late):
    """The hand-off SDC for the wrapper: budgets as numbers from the clock
    edge, and no derates, which the view's arcs already hold."""
    lines = []
    skip = 0
    for line in sdc_text.splitlines():
        if skip or line.startswith("set reference_pins {"):
            skip = 0 if line == "}" else 1
            continue
        if line.startswith(("set_timing_derate", "set reference ", "if {", "    error", "}")):
            continue
        match = re.match(r"set_(input|output)_delay -clock (\S+) -reference_pin \$reference -(max|min) (\S+) (.*)$", line)
        if match:
            kind, clock, side, budget, ports = match.groups()
            budget = float(budget)
            if kind == "input":
                delay = budget + (late if side == "max" else early)
            else:
                delay = budget - (early if side == "max" else late)
            line = f"set_{kind}_delay -clock {clock} -{side} {delay:.3f} {ports}"
        elif "$reference" in line:
            raise SystemExit(f"unexpected use of the reference register: {line}")
        lines.append(line)
    return "\n".join(lines) + "\n"


def signoff_ports(table, ports):
    """Worst setup and hold slack (ps) of each port in the sign-off table."""
    worst = {}
    names = set(ports)
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, slack, endpoint, start = fields[1], float(fields[-3]) * 1000, fields[-2], fields[-1]
            for name in (endpoint, start):
                if name in names:
                    key = (side, name)
                    worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off timing view in a wrapper")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sdc", help="constraints of the views; default the hand-off func SDC")
    parser.add_argument("--driver-liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty file with the SDC's driving cell")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--show", type=int, default=3, help="worst ports listed per corner and check")
    args = parser.parse_args()

    drivers = dict(entry.split("=", 1) for entry in args.driver_liberty)
    sdc = Path(args.sdc or Path(args.handoff) / "ardrossan_func.sdc")
    failures = 0
    lines = []
    if not sdc.is_file():
        print(f"FAIL missing {sdc}\nHANDOFF VIEW CHECK FAILED")
        return 1
    sdc_text = sdc.read_text()
    table = arrivals(sdc_text)

    for corner in args.corners:
        view = Path(args.handoff) / f"ardrossan_{CORNERS[corner]}.lib"
        signoff_table = Path(args.signoff) / "timing" / "func" / corner / "sta.tsv"
        missing = [str(path) for path in (view, signoff_table, Path(drivers.get(corner, "")))
                   if not path.is_file()]
        if corner not in table:
            missing.append(f"the {corner} clock arrival in {sdc}")
        if missing:
            lines.append(f"FAIL {corner}  missing " + ", ".join(missing))
            failures += 1
            continue

        work = Path(args.work) / corner
        work.mkdir(parents=True, exist_ok=True)
        ports = view_ports(view.read_text())
        (work / "wrapper.v").write_text(wrapper(ports))
        early, late = table[corner]
        (work / "wrapper.sdc").write_text(wrapper_sdc(sdc_text, early, late))
        (work / "session.tcl").write_text(SESSION)
        out = work / "slack.tsv"
        out.unlink(missing_ok=True)
        Path(f"{out}.rpt").unlink(missing_ok=True)
        environment = dict(os.environ, VIEW_DRIVER=str(Path(drivers[corner]).resolve()),
                           VIEW_LIBERTY=str(view.resolve()), VIEW_WRAPPER="wrapper.v", VIEW_SDC="wrapper.sdc",
                           VIEW_OUT="slack.tsv")
        log = work / "session.log"
        with open(log, "w") as handle:
            status = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", "session.tcl"], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, cwd=work).returncode
        warnings = [line for line in log.read_text().splitlines() if re.match(r"(Warning|Error)", line)]
        rows = out.read_text().splitlines() if out.is_file() else []
        if status != 0 or not rows or rows[-1] != "end" or warnings:
            lines.append(f"FAIL {corner}  wrapper session failed (status {status}, log {log})")
            lines += [f"FAIL {corner}  {warning}" for warning in warnings[:10]]
            failures += 1
            continue

        # Each port's worst slack at the wrapper, against sign-off's
        names = []
        for name, _, msb, lsb in ports:
            if msb is None:
                names.append(name)
            else:
                names += [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        theirs = signoff_ports(signoff_table, names)
        ours = {}
        for row in rows[:-1]:
            _, side, slack, endpoint, start = row.split("\t")
            port = endpoint.split("/", 1)[1] if endpoint.startswith("u_block/") else endpoint
            key = (side, port)
            ours[key] = min(ours.get(key, float(slack)), float(slack))
        for side, check in (("max", "setup"), ("min", "hold")):
            ranked = sorted((slack, port) for (each, port), slack in ours.items() if each == side)
            violations = [item for item in ranked if item[0] < 0]
            result = "FAIL" if violations else "pass"
            failures += bool(violations)
            lines.append(f"{result} {corner}  {check:5s} {len(ranked)} ports, {len(violations)} below 0 ps")
            apart = [(slack - theirs[(side, port)], port) for slack, port in ranked if (side, port) in theirs]
            if apart:
                lowest, highest = min(apart), max(apart)
                lines.append(f"     {corner}  {check:5s} against sign-off at {len(apart)} ports: from {lowest[0]:+.2f} ps "
                             f"({lowest[1]}) to {highest[0]:+.2f} ps ({highest[1]})")
            for slack, port in ranked[:args.show]:
                reference = theirs.get((side, port))
                against = "not in the sign-off table" if reference is None else \
                    f"sign-off {reference:+8.2f} ps ({slack - reference:+6.2f})"
                lines.append(f"     {corner}  {check:5s} {port:16s} {slack:+8.2f} ps  {against}")
        lines.append(f"     {corner}  clock arrival early {early:.3f} late {late:.3f} ps, log {log}")

    print("\n".join(lines))
    if failures:
        print(f"HANDOFF VIEW CHECK FAILED ({failures} failures)")
        return 1
    print("HANDOFF VIEW CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
