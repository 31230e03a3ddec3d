# ============================================================================
# gate_sim.py
# Simulator runs and cell models for netlist checks
# ============================================================================

import os
import re
import shlex
import subprocess
import time
from pathlib import Path

MODULE_PATTERN = re.compile(r"^\s*module\s+(\w+)", re.M)

# dff.v redefines the kit's own flops
SKIPPED_KIT_FILES = {"dff.v"}


def module_names(path):
    return set(MODULE_PATTERN.findall(Path(path).read_text(errors="replace")))


def drop_modules(text, names):
    for name in names:
        text = re.sub(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b[^\n]*\n", "", text,
                      flags=re.M | re.S)
    return text


def cell_model_files(kit_dir, project_models, work_dir):
    """Kit models for RVT cells, with LVT and SLVT twins made by renaming.

    The kit ships models of RVT cells only. Each file is copied once with the
    _L suffix and once with _SL for the LVT and SLVT cells, which have the same
    function. Modules that the project models itself (the clock gate) are cut
    out of the copies."""
    kit_dir = Path(kit_dir)
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    kit_files = sorted(p for p in kit_dir.glob("*.v") if p.name not in SKIPPED_KIT_FILES)
    if not kit_files:
        raise SystemExit(f"no cell models in {kit_dir}")

    own = set()
    for path in project_models:
        own |= module_names(path)

    files = []
    for path in kit_files:
        original = path.read_text(errors="replace")
        for suffix in ("R", "L", "SL"):
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", original)
            overlap = set(MODULE_PATTERN.findall(text)) & own
            if suffix == "R" and not overlap:
                files.append(path)
                continue
            target = work_dir / f"{path.stem}_{suffix}.v"
            target.write_text(drop_modules(text, overlap))
            files.append(target)
    return files


def netlist_cells(path):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path, errors="replace") as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells.add(match.group(1))
    return cells


def missing_models(netlist, model_files, top):
    defined = set()
    for path in model_files:
        defined |= module_names(path)
    return sorted(netlist_cells(netlist) - defined - {top})


def run(template, top, file_list, plusargs, log_path):
    """Fill the simulator command template and run it; returns status, text, seconds."""
    if not template or not template.strip():
        raise SystemExit("no simulator command given")
    command = template.format(top=top, files=shlex.quote(str(file_list)),
                              plusargs=" ".join(shlex.quote(p) for p in plusargs))
    start = time.monotonic()
    result = subprocess.run(command, shell=True, capture_output=True, text=True,
                            env=dict(os.environ))
    seconds = time.monotonic() - start
    text = result.stdout + result.stderr
    Path(log_path).write_text(f"# {command}\n" + text)
    return result.returncode, result.stdout, seconds
