#!/usr/bin/env python3
# ============================================================================
# check_macro_slack.py
# Setup slack to and from every macro pin
# ============================================================================

import argparse
import sys
from collections import defaultdict

MACROS = 17

# Agreement between the own session and the sign-off's, in ns
AGREEMENT = 0.0005


def read_session(path):
    pins = {}
    facts = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin":
                direction, name, slack = fields[1:4]
                pins[name] = (direction, None if slack == "none" else float(slack))
            elif fields[0] in ("worst_setup", "macros"):
                facts[fields[0]] = float(fields[1])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise SystemExit(f"{path} is incomplete")
    return pins, facts


def read_signoff(path):
    """Worst setup slack of each endpoint, and the design's worst, from the sign-off's table."""
    endpoints = {}
    worst = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("slack\tmax\t"):
                fields = line.rstrip("\n").split("\t")
                endpoints[fields[5]] = (float(fields[4]), fields[6])
            elif line.startswith("worst\tmax\t"):
                worst = float(line.split("\t")[2])
    if worst is None:
        raise SystemExit(f"{path} has no worst setup slack")
    return endpoints, worst


def macro_of(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Functional setup slack through macro pins at the slow corner")
    parser.add_argument("--session", required=True, help="own session table of the slow corner")
    parser.add_argument("--signoff-table", required=True, help="sign-off's table of the same mode and corner")
    parser.add_argument("--min-slack", type=float, default=0.050, help="least slack in ns (0.050)")
    args = parser.parse_args()

    pins, facts = read_session(args.session)
    endpoints, signoff_worst = read_signoff(args.signoff_table)
    failures = []

    # session against the sign-off
    print("Own session against the sign-off's")
    if abs(facts.get("worst_setup", 1e9) - signoff_worst) > AGREEMENT:
        failures.append(f"worst setup {facts.get('worst_setup')} ns, sign-off {signoff_worst} ns")
    print(f"  worst setup slack of the design  {facts.get('worst_setup', float('nan')):.4f} ns, "
          f"sign-off {signoff_worst:.4f} ns")
    macros = int(facts.get("macros", 0))
    if macros != MACROS:
        failures.append(f"{macros} macros in the netlist, {MACROS} planned")
    inputs = {name: slack for name, (direction, slack) in pins.items() if direction == "input"}
    outputs = {name: slack for name, (direction, slack) in pins.items() if direction == "output"}
    differ = [name for name, slack in inputs.items()
              if (slack is None) != (name not in endpoints)
              or (slack is not None and abs(slack - endpoints[name][0]) > AGREEMENT)]
    print(f"  macro input pins                 {len(inputs)}, {len(inputs) - len(differ)} agree with the "
          f"sign-off's endpoint slacks")
    if differ:
        failures.append(f"{len(differ)} macro input pins differ from the sign-off, first {differ[0]}")
    print(f"  macro output pins                {len(outputs)}, from the own session alone: the sign-off "
          f"lists the worst path of each endpoint, not of each macro output")

    # pins without a functional path
    unconstrained = sorted(name for name, slack in {**inputs, **outputs}.items() if slack is None)
    groups = defaultdict(int)
    for name in unconstrained:
        groups[name.split("[")[0]] += 1
    print(f"  pins without a functional path   {len(unconstrained)}"
          + "".join(f"\n    {name} ({count} bits)" for name, count in sorted(groups.items())))
    if len(unconstrained) == len(pins):
        failures.append("no macro pin has a path")

    # per macro
    print()
    print(f"  {'macro':36} {'worst in (ns)':>13} {'worst out (ns)':>14}")
    by_macro = defaultdict(lambda: {"input": [], "output": []})
    for name, (direction, slack) in pins.items():
        if slack is not None:
            by_macro[macro_of(name)][direction].append(slack)
    for macro in sorted(by_macro):
        worst_in = min(by_macro[macro]["input"], default=float("nan"))
        worst_out = min(by_macro[macro]["output"], default=float("nan"))
        print(f"  {macro:36} {worst_in:>13.4f} {worst_out:>14.4f}")

    # against the limit
    print()
    timed_in = {name: slack for name, slack in inputs.items() if slack is not None}
    timed_out = {name: slack for name, slack in outputs.items() if slack is not None}
    if not timed_in or not timed_out:
        failures.append("no timed macro input or output pin")
    else:
        worst_in = min(timed_in, key=timed_in.get)
        worst_out = min(timed_out, key=timed_out.get)
        start = endpoints.get(worst_in, (None, "?"))[1]
        print(f"  worst input pin   {timed_in[worst_in]:.4f} ns  {worst_in} (from {start})")
        print(f"  worst output pin  {timed_out[worst_out]:.4f} ns  {worst_out}")
    short = sorted((slack, name) for name, slack in {**timed_in, **timed_out}.items() if slack < args.min_slack)
    print(f"  pins under {1000 * args.min_slack:.0f} ps  {len(short)} of {len(timed_in) + len(timed_out)}")
    for slack, name in short[:10]:
        print(f"    {slack:.4f} ns  {name}")
    if short:
        failures.append(f"{len(short)} macro pins under {1000 * args.min_slack:.0f} ps")

    print()
    for failure in failures:
        print(f"  FAIL  {failure}")
    print("MACRO SLACK CHECK PASSED" if not failures else "MACRO SLACK CHECK FAILED")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
