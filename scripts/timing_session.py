#!/usr/bin/env python3
# ============================================================================
# timing_session.py
# Timing session on the sign-off's parasitics, one corner
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "timing_session.tcl"


def signoff_inputs(script):
    """Liberty files, SPEF and SDC that the sign-off's session of this corner read."""
    text = Path(script).read_text()
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    constraints = re.search(r"^set ::so::sdc \[list (.*)\]$", text, re.M)
    if not libraries or not spef or not constraints:
        raise SystemExit(f"{script}: no Liberty list, SPEF or SDC")
    sdc_files = re.findall(r'"([^"]+)"', constraints.group(1))
    if not sdc_files:
        raise SystemExit(f"{script}: empty SDC list")
    return re.findall(r'"([^"]+)"', libraries.group(1)), spef.group(1), sdc_files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_layout(signoff, def_file):
    """The sign-off must have judged this very layout, or its SPEF belongs to another."""
    report = Path(signoff) / "report.json"
    if not report.is_file():
        raise SystemExit(f"no {report}: the sign-off run is missing or unfinished")
    inputs = json.loads(report.read_text()).get("inputs", {})
    judged = [digest for name, digest in inputs.items() if name.endswith("final.def")]
    # An ECO's run also names its base's DEF, the start of its frozen check
    if len(judged) > 1:
        judged = [digest for name, digest in inputs.items()
                  if name.endswith("final.def") and Path(name).resolve() == Path(def_file).resolve()]
    if len(judged) != 1:
        raise SystemExit(f"{report} names {len(judged)} final DEFs as {def_file}, so the layout it judged is unknown")
    if sha256(def_file) != judged[0]:
        raise SystemExit(f"{def_file} is not the layout that {signoff} judged: run sign-off on it first")


def main():
    parser = argparse.ArgumentParser(description="Own timing session on the sign-off's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", help="routed DEF; default: final.def beside the netlist")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--worst", type=int, default=0,
                        help="also write the N worst setup and hold paths beside the table")
    parser.add_argument("--through", help="with --worst, only paths through the nets of this pattern")
    args = parser.parse_args()

    start = time.monotonic()
    def_file = args.def_file or str(Path(args.netlist).with_name("final.def"))
    check_layout(args.signoff, def_file)
    script = Path(args.signoff) / "timing" / args.mode / args.corner / "sta.tcl"
    if not script.is_file():
        raise SystemExit(f"no sign-off session for {args.mode} at {args.corner} ({script})")
    libraries, spef, sdc_files = signoff_inputs(script)

    # a table from the same netlist, sign-off run and session script is kept
    out = Path(args.out)
    inputs = "\t".join(["inputs", args.mode, args.corner, sha256(args.netlist),
                        sha256(Path(args.signoff) / "report.json"), sha256(SESSION)])
    if args.worst:
        inputs += f"\tworst {args.worst}"
    if args.through:
        inputs += f"\tthrough {args.through}"
    if out.is_file():
        with open(out) as handle:
            if handle.readline().rstrip("\n") == inputs:
                print(f"{args.mode} {args.corner}: {out} is up to date")
                return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_suffix(".part")
    environment = dict(os.environ, SESSION_ROOT=str(ROOT), SESSION_NETLIST=str(Path(args.netlist).resolve()),
                       SESSION_LIBS="\n".join(libraries), SESSION_SPEF=spef,
                       SESSION_SDC="\n".join(sdc_files), SESSION_MODE=args.mode,
                       SESSION_OUT=str(partial.resolve()),
                       SESSION_PATHS=str(out.with_suffix(".paths.rpt").resolve()))
    if args.worst:
        environment.update(SESSION_WORST=str(args.worst),
                           SESSION_WORST_SETUP=str(out.with_suffix(".setup.rpt").resolve()),
                           SESSION_WORST_HOLD=str(out.with_suffix(".hold.rpt").resolve()))
    if args.through:
        environment.update(SESSION_THROUGH=args.through)
    # The session runs in the table's folder, so a relative settings variant
    # is named from the project's root
    variant = environment.get("FLOW_SETTINGS_VARIANT", "")
    if variant and not Path(variant).is_absolute():
        environment["FLOW_SETTINGS_VARIANT"] = str(ROOT / variant)
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads),
                                 "-exit", str(SESSION)], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment, cwd=out.parent).returncode
    lines = partial.read_text().splitlines() if partial.is_file() else []
    if status != 0 or not lines or lines[-1] != "end":
        print("\n".join(log.read_text().splitlines()[-15:]))
        raise SystemExit(f"timing session for {args.corner} failed (status {status}, log {log})")
    out.write_text(inputs + "\n" + "\n".join(lines) + "\n")
    partial.unlink()
    print(f"{args.mode} {args.corner}: {spef} on {args.netlist}, {time.monotonic() - start:.0f} s, log {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
