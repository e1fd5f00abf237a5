"""Simulation models of the kit's cells, from their Liberty files."""
import glob
import os
import re
import subprocess

LIBERTY_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = ("RVT", "LVT", "SLVT")


def clock_gate(name):
    return f"""
module {name}(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_clock_gates(path, names):
    with open(path, "w") as handle:
        for name in sorted(names):
            handle.write(clock_gate(name))
    return path


def write_cells(liberty_dir, work, masters, command):
    """Write models of every master in masters with COMMAND OUT LIBERTY..., or stop naming the ones without."""
    models = os.path.join(work, "cells.v")
    libraries = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"cell models: expected one {group} {flavour} TT library in {liberty_dir}, found {len(found)}")
            libraries.append(found[0])
    if os.path.exists(models):
        os.remove(models)
    result = subprocess.run([command, models, *libraries], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(models):
        raise SystemExit(f"cell models: the model writer failed\n{(result.stdout + result.stderr)[-2000:]}")

    # Liberty describes the clock gates by a state table, which the model writer skips
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    gates = {master for master in masters if master.startswith("ICG") and master not in defined}
    with open(models, "a") as handle:
        for gate in sorted(gates):
            handle.write(clock_gate(gate))
    missing = sorted(masters - defined - gates)
    if missing:
        raise SystemExit(f"cell models: none for {len(missing)} cells, such as {missing[:5]}")
    return models
