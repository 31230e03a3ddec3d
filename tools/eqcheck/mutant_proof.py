#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# eqcheck proof of one RTL mutant against the RTL
# ============================================================================

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job refused",
    5: "checker could not run",
}


def fail(message):
    sys.exit(f"mutant_proof.py: {message}")


def run_logged(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd).returncode


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def build_copy(rtl, patch, copy_dir):
    """Copy the RTL files and apply the patch; return the files it changed."""
    os.makedirs(copy_dir)
    for path in rtl:
        target = os.path.join(copy_dir, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    if patch is None:
        return []

    # no fuzz, so a patch that no longer fits the RTL stops the check
    command = ["patch", "-p0", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "-d", copy_dir, "-i", os.path.abspath(patch)]
    if run_logged(command, os.path.join(copy_dir, "..", "patch.log")) != 0:
        fail(f"{patch} does not apply to the RTL, see patch.log")
    changed = [path for path in rtl if not filecmp.cmp(path, os.path.join(copy_dir, path), shallow=False)]
    if not changed:
        fail(f"{patch} changes no RTL file")
    return changed


def reference(gatesyn, top, libs, sources, output, threads, cwd):
    command = [gatesyn, "ref", "--top", top, "-o", output, "--findings", output + ".findings",
               "--threads", str(threads)]
    for lib in libs:
        command += ["--lib", lib]
    command += sources
    if run_logged(command, output + ".log", cwd=cwd) != 0:
        fail(f"reference failed, see {output}.log")
    kinds = set()
    with open(output + ".findings") as findings:
        for line in findings:
            if line.strip():
                kinds.add(line.split(maxsplit=1)[0])
    return kinds


def lower(yosys, libs, reference_path, top, output, log_path):
    """Write the mutant's reference as Yosys's gate cells for the candidate side.

    eqcheck reads word-level cells on the golden side alone and takes no x on
    the candidate side, so every x of the mutant is tied to 0 here. The golden
    keeps its x as a don't-care, so this value is one that the RTL allows.
    """
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        f"read_verilog -icells {reference_path}",
        f"hierarchy -top {top}",
        "techmap",
        "setundef -zero",
        "opt_clean",
        f"write_verilog -noexpr -noattr -simple-lhs {output}",
    ]
    if run_logged([yosys, "-q", "-p", "; ".join(script)], log_path) != 0:
        fail(f"lowering failed, see {log_path}")
    with open(output) as netlist:
        if re.search(r"'[bh][0-9a-f_]*[xz]", netlist.read(), re.I):
            fail(f"{output} still holds x or z")


def main():
    parser = argparse.ArgumentParser(description="Prove an RTL mutant equal to the RTL at the ports from reset.")
    parser.add_argument("patch", nargs="?", help="unified diff against rtl/, applied to a copy")
    parser.add_argument("work_dir")
    parser.add_argument("--control", action="store_true", help="no patch: the copy as it stands")
    parser.add_argument("--name", help="name in the result line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--harness", help="top-level harness around the block, in both designs")
    parser.add_argument("--harness-top", help="module name of the harness")
    parser.add_argument("--rtl", required=True, help="RTL files, package first, separated by blanks")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", required=True, help="reset input and its active level, as rst_n=0")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as scan_en=0")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="budget of the proof in seconds")
    parser.add_argument("--rss-gb", type=int, default=20)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    if args.control == (args.patch is not None):
        fail("give either a patch or --control")
    name = args.name or ("control" if args.control else os.path.splitext(os.path.basename(args.patch))[0])
    if args.patch and not os.path.isfile(args.patch):
        fail(f"no patch at {args.patch}")
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    rtl = args.rtl.split()
    for path in libs + rtl + ([args.harness] if args.harness else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if bool(args.harness) != bool(args.harness_top):
        fail("give --harness and --harness-top together")
    top = args.harness_top or args.top
    harness = [os.path.abspath(args.harness)] if args.harness else []

    # eqcheck refuses links in its paths and inputs in its own folder
    work = os.path.realpath(args.work_dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # mutant copy
    copy_dir = os.path.join(work, "copy")
    changed = build_copy(rtl, args.patch, copy_dir)
    for path in changed:
        print(f"mutant_proof.py: {name} changes {path}", flush=True)
        subprocess.run(["diff", path, os.path.join(copy_dir, path)])

    # references of both designs
    golden = os.path.join(inputs, "ref.v")
    golden_kinds = reference(args.gatesyn, top, libs, rtl + harness, golden, args.threads, os.getcwd())
    mutant = os.path.join(work, "mutant", "ref.v")
    os.makedirs(os.path.dirname(mutant))
    reference(args.gatesyn, top, libs, rtl + harness, mutant, args.threads, copy_dir)
    if not filecmp.cmp(golden + ".boxes", mutant + ".boxes", shallow=False):
        fail("the mutant's boxes differ from the RTL's")
    same = filecmp.cmp(golden, mutant, shallow=False)
    if args.control and not same:
        fail("the control copy gives another reference than the RTL")
    if not args.control and same:
        fail(f"{name} gives the same reference as the RTL")

    candidate = os.path.join(inputs, "mutant.v")
    lower(args.yosys, libs, mutant, top, candidate, os.path.join(work, "lower.log"))

    # An x of the RTL (a case default or a read past an array's end) may take
    # any value that serves on the golden side.
    loose = golden_kinds & {"x", "undriven", "full_case", "parallel_case"}
    reset_name, reset_level = args.reset.split("=")
    holds = dict(item.split("=") for item in args.hold)
    lines = [
        "input_paths:",
        "  - " + quoted(["in/ref.v", "in/ref.v.boxes"]),
        "  - " + quoted(["in/mutant.v", "in/ref.v.boxes"]),
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: " + quoted(libs),
        "mode: reset",
        "golden_x: " + ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: ['{args.clock}']",
        f"reset: {{{reset_name}: {reset_level}}}",
        f"reset_cycles: {args.reset_cycles}",
    ]
    if holds:
        lines.append("constants: {" + ", ".join(f"{key}: {value}" for key, value in holds.items()) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.rss_gb}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # The checker keeps its own budget; the outer limit catches a hang.
    start = time.monotonic()
    try:
        with open(os.path.join(work, "eqcheck.out"), "w") as log:
            status = subprocess.run([args.checker, "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - start

    verdict = ""
    difference = ""
    with open(os.path.join(work, "eqcheck.out")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
            match = re.search(r"Found difference for PO: (\S+)", line)
            if match and not difference:
                difference = match.group(1)

    if status is None:
        result = "timed out"
    elif status in VERDICTS:
        result = VERDICTS[status]
    else:
        result = "crashed"
    if status == 0 and not verdict.startswith("EQUIVALENT"):
        result = "unparsed verdict"
    if status == 1 and not verdict.startswith("NOT-EQUIVALENT"):
        result = "unparsed verdict"

    print(f"mutant_proof.py: verdict {verdict or 'none'}")
    line = f"MUTANT PROOF {name}: {result} (exit {status}) in {seconds:.0f} s"
    if difference:
        line += f", first difference at {difference}"
    with open(os.path.join(work, "result.txt"), "w") as summary:
        summary.write(line + "\n")
    print(line)
    sys.exit(0 if result == "equivalent" else 1)


if __name__ == "__main__":
    main()
