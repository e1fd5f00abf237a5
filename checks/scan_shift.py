#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a gate netlist and compare each scan_out bit."""
import argparse
import os
import re
import subprocess
import sys

import cell_models

CHAINS = 12
CHAIN_SPREAD = 0.10
PERIOD_NS = 10


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4:
                current = {"index": int(words[1]), "in": words[2], "out": words[3], "flops": 0, "lockups": 0}
                chains[current["index"]] = current
            elif words[0] in ("flop", "lockup") and len(words) == 3 and current:
                current["flops" if words[0] == "flop" else "lockups"] += 1
            elif words[0] == "end" and len(words) == 3 and current and int(words[1]) == current["index"]:
                if int(words[2]) != current["flops"]:
                    raise SystemExit(f"scan_shift: {path}:{number}: chain {words[1]} ends after {current['flops']} flops, not {words[2]}")
                current["ended"] = True
                current = None
            else:
                raise SystemExit(f"scan_shift: {path}:{number}: cannot read '{line.strip()}'")
    for chain in chains.values():
        if not chain.get("ended"):
            raise SystemExit(f"scan_shift: chain {chain['index']} has no end line")
    return [chains[index] for index in sorted(chains)]


def top_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise SystemExit(f"scan_shift: no module {top} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports, set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", body.group(1), re.M))


def write_bench(path, top, ports, chains, cycles):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['flops']) for chain in chains)}}};",
        "  logic core_clk = 0;",
        "  logic cfg_clk = 0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic history [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int unknown [CHAINS];",
        "  logic [31:0] state [CHAINS];",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("core_clk", "cfg_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  // both clocks in phase, scan_in changed on the falling edge, scan_out read just before the rising one",
        f"  always #{PERIOD_NS / 2} core_clk = ~core_clk;",
        f"  always #{PERIOD_NS / 2} cfg_clk = ~cfg_clk;",
        "",
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      state[c] = 32'h1 + 32'h9e3779b9 * (c + 1);",
        "      compared[c] = 0;",
        "      wrong[c] = 0;",
        "      unknown[c] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        state[c] = {state[c][30:0], state[c][31] ^ state[c][21] ^ state[c][1] ^ state[c][0]};",
        "        history[c][cycle] = state[c][0];",
        "        scan_in[c] = state[c][0];",
        "      end",
        f"      #{PERIOD_NS / 2 - 1};",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle >= LENGTH[c]) begin",
        "          compared[c]++;",
        "          if ($isunknown(scan_out[c]))",
        "            unknown[c]++;",
        "          else if (scan_out[c] !== (history[c][cycle - LENGTH[c]] ^ LENGTH[c][0]))",
        "            wrong[c]++;",
        "        end",
        "      end",
        f"      #{PERIOD_NS / 2 + 1};",
        "    end",
        "    for (int c = 0; c < CHAINS; c++)",
        "      $display(\"CHAIN %0d length %0d compared %0d wrong %0d unknown %0d\", c, LENGTH[c], compared[c], wrong[c], unknown[c]);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gate netlist of the stitched layout")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--liberty-dir", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--cell-models", required=True, help="command that writes cell models: COMMAND OUT LIBERTY...")
    parser.add_argument("--simulate", required=True, help="command that runs a bench: SIMULATE TOP FILELIST")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="tdc")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # chain count and balance
    chains = read_chains(args.chains)
    lengths = [chain["flops"] for chain in chains]
    failed = []
    print(f"chains {len(chains)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
          f"lockup latches {sum(chain['lockups'] for chain in chains)}")
    if len(chains) != CHAINS:
        failed.append(f"{len(chains)} chains, not {CHAINS}")
    if not lengths or min(lengths) == 0:
        failed.append("a chain holds no flop")
    elif max(lengths) / min(lengths) - 1 > CHAIN_SPREAD:
        failed.append(f"lengths {min(lengths)} to {max(lengths)} are {100 * (max(lengths) / min(lengths) - 1):.1f}% apart, "
                      f"more than {100 * CHAIN_SPREAD:.0f}%")
    for index, chain in enumerate(chains):
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            failed.append(f"chain {chain['index']} runs from {chain['in']} to {chain['out']}")
    if failed:
        for reason in failed:
            print(f"FAIL scan_shift: {reason}")
        sys.exit(1)

    # bench and models
    ports, masters = top_ports(args.netlist, args.top)
    for name in ("core_clk", "cfg_clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise SystemExit(f"scan_shift: the netlist's {args.top} has no port {name}")
    models = cell_models.write_cells(args.liberty_dir, args.work, masters, args.cell_models)
    cycles = 2 * max(lengths) + 16
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, chains, cycles)
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as handle:
        for path in [models, *args.macro_model, args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")

    # shift
    log = os.path.join(args.work, "scan_shift.log")
    with open(log, "w") as handle:
        result = subprocess.run([*args.simulate.split(), "scan_shift_tb", filelist], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    results = {int(m.group(1)): tuple(map(int, m.group(2, 3, 4, 5)))
               for m in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+)$", text, re.M)}
    if result.returncode != 0 or "SHIFT DONE" not in text or len(results) != len(chains):
        print(text[-3000:])
        print(f"FAIL scan_shift: the shift simulation did not finish (exit {result.returncode}, {len(results)} chains reported), see {log}")
        sys.exit(1)
    for index in sorted(results):
        length, compared, wrong, unknown = results[index]
        ok = wrong == 0 and unknown == 0 and compared >= length
        if not ok:
            failed.append(f"chain {index}")
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {length} flops, {compared} bits compared, {wrong} wrong, {unknown} unknown")
    if failed:
        print(f"FAIL scan_shift: {', '.join(failed)} did not shift the pattern")
        sys.exit(1)
    print(f"PASS scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift {cycles} cycles at {PERIOD_NS} ns")


if __name__ == "__main__":
    main()
