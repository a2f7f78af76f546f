#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Verilator, held to its chain file."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PATTERN_BITS = 64


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
                fail(f"{path}:{number} is not 'chain length inversions first last'")
            chain, length, inversions = (int(field) for field in fields[:3])
            if length < 1 or chain in chains:
                fail(f"{path}:{number} repeats chain {chain} or gives it no flops")
            chains[chain] = (length, inversions % 2)
    if not chains:
        fail(f"{path} lists no chains")
    return chains


# The kit ships models under RVT names only. The other thresholds have the
# same functions, so each module is repeated under their suffixes.
def write_models(path, kit_dir, own_models):
    module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
    copies = ["`timescale 1ns / 10ps"]
    for source in [os.path.join(kit_dir, name) for name in KIT_MODELS] + [own_models]:
        if not os.path.isfile(source):
            fail(f"cannot read {source}")
        with open(source) as handle:
            text = handle.read()
        for match in module.finditer(text):
            block = match.group(0)
            for tag in ("L", "SL"):
                copies.append(block.replace(f"{match.group(1)}_ASAP7_75t_R", f"{match.group(1)}_ASAP7_75t_{tag}", 1))
    with open(path, "w") as handle:
        handle.write("\n".join(copies) + "\n")


# A database is written out as a netlist by OpenROAD first
def write_netlist(database, netlist):
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not write {netlist}: {error}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"openroad did not write {netlist}: {result.stdout[-500:]}{result.stderr[-500:]}")
    return netlist


def read_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)(?=^\s*\S+\s+\S+\s*\()", text, re.S | re.M)
    if not header:
        fail(f"no module header in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", header.group(3), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    return header.group(1), ports


def write_harness(path, top, ports, clock):
    widths = {name: width for _, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", clock):
        if name not in widths:
            fail(f"{top} has no port {name}")
    if widths["scan_in"] != widths["scan_out"]:
        fail("scan_in and scan_out differ in width")
    fixed = {clock: "clk", "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for direction, name, width in ports:
        if name in fixed:
            lines.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            lines.append(f"    .{name}({width}'d0)")
        else:
            lines.append(f"    .{name}()")
    with open(path, "w") as handle:
        handle.write(f"  {top} dut (\n" + ",\n".join(lines) + "\n  );\n")
    return widths["scan_in"]


def write_setup(path, width, chains):
    longest = max(length for length, _ in chains.values())
    parity = "".join(str(chains[chain][1]) for chain in reversed(range(width)))
    lines = [
        f"localparam int WIDTH = {width};",
        f"localparam int SHIFTS = {longest + PATTERN_BITS - 1};",
        f"localparam logic [WIDTH-1:0] PARITY = {width}'b{parity};",
        "function automatic int chain_length(input int chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain}: return {chains[chain][0]};" for chain in range(width)]
    lines += ["    default: return 0;", "  endcase", "endfunction"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist or database of the stitched level")
    parser.add_argument("--chains", required=True, help="chain file of that level")
    parser.add_argument("--partition-netlist", help="netlist or database that supplies bsi_partition, for the top")
    parser.add_argument("--partition-chains", help="chain file of the partition, for the top")
    parser.add_argument("--work", required=True, help="folder for the generated files and the run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    netlists = []
    for index, source in enumerate(filter(None, [args.netlist, args.partition_netlist])):
        if not os.path.isfile(source):
            fail(f"cannot read {source}")
        if source.endswith(".odb"):
            source = write_netlist(source, os.path.join(args.work, f"netlist_{index}.v"))
        netlists.append(source)

    top, ports = read_ports(netlists[0])
    width = write_harness(os.path.join(args.work, "shift_dut.svh"), top, ports, args.clock)

    # Chain 8p+c at the top is chain c of partition p
    if args.partition_chains:
        inner = read_chains(args.partition_chains)
        for chain in range(width):
            if chain not in chains and chain // len(inner) < 8:
                chains[chain] = inner[chain % len(inner)]
    missing = [chain for chain in range(width) if chain not in chains]
    extra = [chain for chain in chains if chain >= width]
    if missing or extra:
        fail(f"chain file does not match the {width} scan ports (missing {missing}, extra {extra})")
    write_setup(os.path.join(args.work, "shift_setup.svh"), width, chains)

    kit_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    models = os.path.join(args.work, "cells_other_vt.v")
    write_models(models, kit_dir, os.path.join(HERE, "sequential_cells.v"))

    build = os.path.join(args.work, "obj")
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                       "--top-module", "scan_shift_tb", "--Mdir", build, "--build-jobs", str(args.jobs),
                       "-O1", "-I" + args.work,
                       os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, "sequential_cells.v"),
                       os.path.join(ROOT, "tb", "fakeram_256x64.sv"), models]
    compile_command += [os.path.join(kit_dir, name) for name in KIT_MODELS] + netlists
    run_command = [os.path.join(build, "Vscan_shift_tb"), f"+seed={args.seed}"]
    log_path = os.path.join(args.work, "shift.log")
    with open(log_path, "w") as log:
        for command in (compile_command, run_command):
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"{command[0]} did not finish: {error}")
            if result.returncode != 0:
                fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")

    with open(log_path) as log:
        lines = [line.rstrip() for line in log if re.match(r"(ok   |MISS |SCAN SHIFT |\s+it shifts as)", line)]
    for line in lines:
        print(line)
    if not lines or not lines[-1].startswith("SCAN SHIFT PASS"):
        if not lines or not lines[-1].startswith("SCAN SHIFT FAIL"):
            print(f"SCAN SHIFT FAIL: no verdict in {log_path}")
        sys.exit(1)


if __name__ == "__main__":
    main()
