#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from zvc_scan_chains import read_description  # noqa: E402

SLICES = 4
SLICE_CHAINS = 8
LEVEL_CLOCKS = ["scan_clk_top"] + [f"scan_clk_s{slice}" for slice in range(SLICES)]
MACRO_MODELS = ("fakeram_256x64", "fakeram7_64x256")

# Ports that the testbench drives itself. Every other input takes a slice of functional_in.
FIXED_INPUTS = {
    "clk_core": "1'b0",
    "clk_cfg": "1'b0",
    "rst_core_n": "1'b1",
    "rst_cfg_n": "1'b1",
    "scan_mode": "1'b1",
    "scan_en": "scan_en",
    "scan_in": "scan_in",
    "scan_clk_top": "scan_clk[0]",
    **{f"scan_clk_s{slice}": f"scan_clk[{slice + 1}]" for slice in range(SLICES)},
}


def checked_chains(path):
    lengths, chains, inverting = read_description(path)
    if not inverting:
        sys.exit(f"{path}: the description does not say that every flop inverts")
    if sorted(lengths) != list(range(SLICE_CHAINS)) or sorted(chains) != sorted(lengths):
        sys.exit(f"{path}: expected chains 0 to {SLICE_CHAINS - 1} in the table and in the lists")
    for chain, length in lengths.items():
        if len(chains[chain]) != length:
            sys.exit(f"{path}: chain {chain}: table gives {length} flops, list holds {len(chains[chain])}")
    names = [name for chain in chains.values() for name in chain]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a flop is listed twice")
    return chains


def read_module(path, module):
    ports = []
    macros = []
    inside = False
    with open(path) as text:
        for line in text:
            if re.match(rf"^module\s+{module}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            port = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if port:
                direction, high, low, name = port.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports.append((direction, name, width))
                continue
            macro = re.match(r"^\s*(" + "|".join(MACRO_MODELS) + r")\s+(\\\S+|\w+)\s", line)
            if macro:
                macros.append(macro.group(2))
    if not inside:
        sys.exit(f"{path}: no module {module}")
    return ports, macros


def reference(instance, name):
    if name.startswith("\\"):
        return f"{instance}{name} "
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"{instance}{name}"
    return f"{instance}\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-chains", help="chains of the slice netlist; the stand-in is assumed without it")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    # CHAINS OF BOTH LEVELS
    top = checked_chains(args.top_chains)
    slice_chains = checked_chains(args.slice_chains) if args.slice_chains else None

    flops = []
    levels = []
    for chain in range(SLICE_CHAINS):
        flops.append([reference("dut.", name) for name in top[chain]])
        levels.append(0)
    for slice in range(SLICES):
        for chain in range(SLICE_CHAINS):
            instance = f"dut.u_slice{slice}."
            if slice_chains:
                flops.append([reference(instance, name) for name in slice_chains[chain]])
            else:
                # Chain c of the stand-in holds c + 2 flops.
                flops.append([f"{instance}g_chain[{chain}].g_flop[{index}].u_flop" for index in range(chain + 2)])
            levels.append(slice + 1)

    # PORTS AND MACROS
    ports, macros = read_module(args.netlist, "zvc_top")
    names = {name for _, name, _ in ports}
    for name in list(FIXED_INPUTS) + ["scan_out"]:
        if name not in names:
            sys.exit(f"{args.netlist}: zvc_top has no port {name}")
    widths = {name: width for _, name, width in ports}
    if widths["scan_in"] != len(flops) or widths["scan_out"] != len(flops):
        sys.exit(f"{args.netlist}: scan_in and scan_out must be {len(flops)} bits wide")
    macro_paths = [reference("dut.", name) for name in macros]
    if args.slice_netlist:
        _, slice_macros = read_module(args.slice_netlist, "zvc_slice")
        macro_paths += [reference(f"dut.u_slice{slice}.", name) for slice in range(SLICES) for name in slice_macros]

    connections = []
    offset = 0
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f".{name} ({'scan_out' if name == 'scan_out' else ''})")
        elif name in FIXED_INPUTS:
            connections.append(f".{name} ({FIXED_INPUTS[name]})")
        else:
            connections.append(f".{name} (functional_in[{offset} +: {width}])")
            offset += width

    # DESCRIPTION FOR THE TESTBENCH
    count = len(flops)
    longest = max(len(chain) for chain in flops)
    os.makedirs(args.output_dir, exist_ok=True)
    with open(os.path.join(args.output_dir, "zvc_scan_top.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int LEVELS = {len(LEVEL_CLOCKS)};\n")
        out.write(f"localparam int MAX_LENGTH = {longest};\n")
        out.write(f"localparam int INPUT_WIDTH = {offset};\n")
        out.write(f"localparam string SLICE_MODEL = \"{'netlist' if slice_chains else 'stand-in'}\";\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in flops) + "};\n")
        out.write("localparam int CHAIN_LEVEL [CHAINS] = '{" + ", ".join(map(str, levels)) + "};\n")
        out.write("localparam string LEVEL_CLOCK [LEVELS] = '{" + ", ".join(f'"{clock}"' for clock in LEVEL_CLOCKS) + "};\n\n")
        out.write("logic chain_qn [CHAINS][MAX_LENGTH];\n")
        out.write("logic chain_d [CHAINS][MAX_LENGTH];\n\n")
        for chain, names in enumerate(flops):
            for index, path in enumerate(names):
                out.write(f"assign chain_qn[{chain}][{index}] = {path}.QN;\n")
                out.write(f"assign chain_d[{chain}][{index}] = {path}.D;\n")
            for index in range(len(names), longest):
                out.write(f"assign chain_qn[{chain}][{index}] = 1'b0;\n")
                out.write(f"assign chain_d[{chain}][{index}] = 1'b0;\n")
        out.write("\ntask automatic fill_macros();\n")
        for path in macro_paths:
            out.write(f"  foreach ({path}.mem[word]) {path}.mem[word] = random_word();\n")
            out.write(f"  {path}.rd_out = random_word();\n")
        out.write("endtask\n")
        out.write(f"localparam int MACROS = {len(macro_paths)};\n")
    with open(os.path.join(args.output_dir, "zvc_scan_top_ports.svh"), "w") as out:
        out.write(",\n".join(connections) + "\n")


if __name__ == "__main__":
    main()
