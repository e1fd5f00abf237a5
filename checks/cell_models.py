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


def write_cells(liberty_dir, work, masters):
    """Write models of every master in masters, or stop naming the ones without."""
    models = os.path.join(work, "cells.v")
    libraries = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise SystemExit(f"cell models: expected one {group} {flavour} TT library in {liberty_dir}, found {len(found)}")
            libraries.append(found[0])
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        handle.write("".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries))
        handle.write(f"write_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise SystemExit(f"cell models: the Liberty reader failed\n{result.stderr[-2000:]}")

    # Liberty describes the clock gates by a state table, which the reader skips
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
