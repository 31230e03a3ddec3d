#!/usr/bin/env python3
# ============================================================================
# check_clock.py
# Clock insertion, skew and macro clock pins by corner
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

MACROS = 17

# A macro and the registers around it must see the same clock latency, so the
# macro clock pins are held within 50 ps of the mean register arrival. This is
# the project's own limit. The register skew at port registers is judged by
# sign-off.
MACRO_OFFSET_LIMIT = 0.050

# Agreement of the mean register arrival with the sign-off's figure, in ns
AGREEMENT = 0.0005


def read_arrivals(path):
    """Midway arrival between early and late at each clock pin, by kind; stopped pins apart."""
    arrivals = {"register": {}, "macro": {}}
    stopped = {"register": [], "macro": []}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival":
                kind, pin, early, late = fields[1:5]
                if "none" in (early, late):
                    stopped[kind].append(pin)
                else:
                    arrivals[kind][pin] = (float(early) + float(late)) / 2
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise SystemExit(f"{path} is incomplete")
    return arrivals, stopped


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of clk at every corner")
    parser.add_argument("sessions", nargs="+", metavar="CORNER=TABLE", help="own session table of each corner")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--signoff-report", help="sign-off report.json, for its mean register arrival")
    args = parser.parse_args()

    signoff = {}
    if args.signoff_report:
        signoff = json.loads(Path(args.signoff_report).read_text()).get("figures", {})
    failures = []
    rows = []
    offsets = {}
    for item in args.sessions:
        corner, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"{item}: give CORNER=TABLE")
        arrivals, stopped = read_arrivals(path)
        registers = arrivals["register"]
        macros = arrivals["macro"]
        if not registers:
            failures.append(f"{corner}: no register clock arrival")
            continue
        if len(macros) != MACROS:
            failures.append(f"{corner}: {len(macros)} macro clock pins with an arrival, {MACROS} expected")
        sinks = list(registers.values()) + list(macros.values())
        mean_register = sum(registers.values()) / len(registers)
        figure = signoff.get(f"clock_arrival_clk_{args.mode}_{corner}_ns")
        if figure is not None and abs(figure - mean_register) > AGREEMENT:
            failures.append(f"{corner}: mean register arrival {mean_register:.4f} ns, sign-off {figure:.4f} ns")
        offsets[corner] = {pin: time - mean_register for pin, time in macros.items()}
        macro_offsets = list(offsets[corner].values()) or [float("nan")]
        rows.append((corner, len(registers), len(stopped["register"]), len(macros), mean_register,
                     sum(sinks) / len(sinks), min(sinks), max(sinks), max(sinks) - min(sinks),
                     max(registers.values()) - min(registers.values()), min(macro_offsets), max(macro_offsets),
                     figure))

    # figures by corner
    print(f"Clock clk in mode {args.mode}: arrival midway between early and late, in ns")
    print()
    print(f"  {'corner':6} {'registers':>9} {'stopped':>7} {'macros':>6} {'mean reg':>8} {'mean all':>8} "
          f"{'min':>7} {'max':>7} {'skew all':>8} {'skew reg':>8} {'macro vs mean reg':>19} {'sign-off mean':>13}")
    for (corner, count, stopped_count, macro_count, mean_register, mean_all, low, high, skew, register_skew,
         offset_low, offset_high, figure) in rows:
        signoff_text = f"{figure:.4f}" if figure is not None else "-"
        print(f"  {corner:6} {count:>9} {stopped_count:>7} {macro_count:>6} {mean_register:>8.4f} {mean_all:>8.4f} "
              f"{low:>7.4f} {high:>7.4f} {skew:>8.4f} {register_skew:>8.4f} "
              f"{offset_low:>+9.4f} to {offset_high:>+7.4f} {signoff_text:>13}")
    if any(row[2] for row in rows):
        print("  (stopped: register clock pins that the mode's constants hold still, left out)")

    # macro clock pins against the mean register arrival
    print()
    corners = [row[0] for row in rows]
    print(f"  {'macro clock pin':40}" + "".join(f" {corner:>8}" for corner in corners))
    pins = sorted({pin for corner in corners for pin in offsets[corner]})
    for pin in pins:
        print(f"  {pin:40}" + "".join(f" {offsets[corner].get(pin, float('nan')):>+8.4f}" for corner in corners))
    far = [(corner, pin, offset) for corner in corners for pin, offset in offsets[corner].items()
           if abs(offset) > MACRO_OFFSET_LIMIT]
    print(f"  macro clock pins more than {1000 * MACRO_OFFSET_LIMIT:.0f} ps from the mean register arrival: {len(far)}")
    for corner, pin, offset in far:
        failures.append(f"{corner}: {pin} {1000 * offset:+.1f} ps from the mean register arrival")

    print()
    for failure in failures:
        print(f"  FAIL  {failure}")
    print("CLOCK CHECK PASSED" if not failures else "CLOCK CHECK FAILED")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
