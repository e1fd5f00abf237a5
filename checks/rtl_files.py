"""File list of a level's RTL for the simulator, with its defines, macro models and clock gate models."""
import json
import os
import re

import cell_models


def write_filelist(design_path, work, benches, files=None, check="rtl"):
    """Write WORK/files.f with the level's defines, the clock gates that the RTL instantiates, the RTL
    (or FILES in its place, macro models included) and BENCHES, and return its path and the design."""
    with open(design_path) as handle:
        design = json.load(handle)
    defines = design.get("defines") or {}
    if not files:
        files = [macro["model"] for macro in design["macros"]] + design["files"]
    cells = set()
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"{check}: no file {path}")
        with open(path) as handle:
            cells |= set(re.findall(r"\b(ICG\w+_ASAP7_75t_\w+)\b", handle.read()))
    gates = cell_models.write_clock_gates(os.path.join(work, "clock_gates.v"), cells)

    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        for name, value in defines.items():
            handle.write(f"+define+{name}={value}\n")
        for path in [gates, *files, *benches]:
            if not os.path.isfile(path):
                raise SystemExit(f"{check}: no file {path}")
            handle.write(os.path.abspath(path) + "\n")
    return filelist, design
