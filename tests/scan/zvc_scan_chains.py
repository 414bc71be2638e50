#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from zvc_scan_reference import compare_names, hierarchical, read_module, write_reference  # noqa: E402

INVERTING = "inverted once at every flop"

# Ports that the testbench drives itself. Every other input takes a slice of functional_in. The
# reference is never clocked.
FIXED_INPUTS = {"clk": "clk", "rst_n": "1'b1", "scan_en": "scan_en", "scan_in": "scan_in"}
REFERENCE_INPUTS = {**FIXED_INPUTS, "clk": "1'b0"}


def read_description(path):
    lengths = {}
    chains = {}
    inverting = False
    current = None
    with open(path) as text:
        for line in text:
            if INVERTING in line:
                inverting = True
            row = re.match(r"^(\d+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]", line)
            if row:
                chain, length, scan_in, scan_out = map(int, row.groups())
                if scan_in != chain or scan_out != chain:
                    sys.exit(f"chain {chain} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
                lengths[chain] = length
                continue
            heading = re.match(r"^chain (\d+)\s*$", line)
            if heading:
                current = int(heading.group(1))
                chains[current] = []
                continue
            if current is not None and line.startswith("  ") and line.strip():
                chains[current].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return lengths, chains, inverting


def connections(ports, fixed, offsets, scan_out):
    listed = []
    for direction, name, width in ports:
        if direction == "output":
            listed.append(f".{name} ({scan_out if name == 'scan_out' else ''})")
        elif name in fixed:
            listed.append(f".{name} ({fixed[name]})")
        else:
            listed.append(f".{name} (functional_in[{offsets[name]} +: {width}])")
    return ",\n".join(listed) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("output")
    parser.add_argument("--reference", default=os.environ.get("SCAN_REFERENCE"),
                        help="synthesized netlist of the slice (default: $SCAN_REFERENCE)")
    args = parser.parse_args()

    # CHAINS
    lengths, chains, inverting = read_description(args.description)
    if not inverting:
        sys.exit("the description does not say that every flop inverts")
    if not lengths or sorted(lengths) != list(range(len(lengths))) or sorted(chains) != sorted(lengths):
        sys.exit("chains of the table and of the lists differ")
    for chain, length in lengths.items():
        if len(chains[chain]) != length:
            sys.exit(f"chain {chain}: table gives {length} flops, list holds {len(chains[chain])}")

    # REFERENCE NETLIST
    if not args.reference or not os.path.isfile(args.reference):
        sys.exit(f"no reference netlist: {args.reference or 'neither --reference nor SCAN_REFERENCE is given'}")
    folder = os.path.dirname(os.path.abspath(args.output))
    layouts = write_reference([args.reference], os.path.join(folder, "zvc_scan_reference.v"))
    if "zvc_slice" not in layouts:
        sys.exit(f"{args.reference}: no module zvc_slice")
    layout = layouts["zvc_slice"]
    held = {path[0]: bit for bit, path in enumerate(layout.flops)}
    compare_names("zvc_slice", [name for chain in chains.values() for name in chain], held)
    ports, _ = read_module(args.reference, "zvc_slice")

    # PORTS
    offsets = {}
    width_in = 0
    for direction, name, width in ports:
        if direction == "input" and name not in FIXED_INPUTS:
            offsets[name] = width_in
            width_in += width
    with open(os.path.join(folder, "zvc_scan_ports.svh"), "w") as out:
        out.write(connections(ports, FIXED_INPUTS, offsets, "scan_out"))
    with open(os.path.join(folder, "zvc_scan_reference_ports.svh"), "w") as out:
        out.write(".reference_state (held_state),\n.reference_d (held_d),\n.reference_rd (held_rd),\n")
        out.write(connections(ports, REFERENCE_INPUTS, offsets, ""))

    # DESCRIPTION FOR THE TESTBENCH
    count = len(lengths)
    longest = max(lengths.values())
    with open(args.output, "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int MAX_LENGTH = {longest};\n")
        out.write(f"localparam int INPUT_WIDTH = {width_in};\n")
        out.write(f"localparam int MACROS = {len(layout.macros)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(lengths[c]) for c in range(count)) + "};\n\n")
        out.write("logic chain_qn [CHAINS][MAX_LENGTH];\n")
        out.write("logic reference_d [CHAINS][MAX_LENGTH];\n")
        out.write(f"logic [{len(layout.flops) - 1}:0] held_state;\n")
        out.write(f"wire  [{len(layout.flops) - 1}:0] held_d;\n")
        out.write(f"logic [{max(layout.rd_width, 1) - 1}:0] held_rd;\n\n")
        for chain in range(count):
            for index, name in enumerate(chains[chain]):
                out.write(f"assign chain_qn[{chain}][{index}] = {hierarchical('dut.', name)}.QN;\n")
                out.write(f"assign reference_d[{chain}][{index}] = held_d[{held[name]}];\n")
            for index in range(lengths[chain], longest):
                out.write(f"assign chain_qn[{chain}][{index}] = 1'b0;\n")
                out.write(f"assign reference_d[{chain}][{index}] = 1'b0;\n")

        out.write("\ntask automatic load_reference();\n")
        for chain in range(count):
            for index, name in enumerate(chains[chain]):
                out.write(f"  held_state[{held[name]}] = chain_qn[{chain}][{index}];\n")
        offset = 0
        for path, width, _ in layout.macros:
            out.write(f"  held_rd[{offset} +: {width}] = {hierarchical('dut.', path[0])}.rd_out;\n")
            offset += width
        out.write("endtask\n")

        out.write("\ntask automatic fill_macros();\n")
        for path, _, _ in layout.macros:
            dut_path = hierarchical("dut.", path[0])
            out.write(f"  foreach ({dut_path}.mem[word]) {dut_path}.mem[word] = random_word();\n")
            out.write(f"  {dut_path}.rd_out = random_word();\n")
        out.write("endtask\n")


if __name__ == "__main__":
    main()
