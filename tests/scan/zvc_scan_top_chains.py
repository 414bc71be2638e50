#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from zvc_scan_chains import read_description  # noqa: E402
from zvc_scan_reference import compare_names, hierarchical, read_module, write_reference  # noqa: E402

SLICES = 4
SLICE_CHAINS = 8
LEVEL_CLOCKS = ["scan_clk_top"] + [f"scan_clk_s{slice}" for slice in range(SLICES)]

# Ports that the testbench drives itself. Every other input takes a slice of functional_in. The
# reference is never clocked.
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
REFERENCE_INPUTS = {**FIXED_INPUTS, "scan_clk_top": "1'b0", **{f"scan_clk_s{slice}": "1'b0" for slice in range(SLICES)}}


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


def path_of(parts):
    """The path below the top of a netlist name, whose instances above it have plain names."""
    return ".".join(list(parts[:-1]) + [hierarchical("", parts[-1])])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the top")
    parser.add_argument("--slice-chains", help="chains of the slice netlist; the stand-in is assumed without it")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-reference", help="synthesized netlist of the slice, with --slice-netlist")
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()
    if bool(args.slice_chains) != bool(args.slice_netlist) or bool(args.slice_netlist) != bool(args.slice_reference):
        sys.exit("--slice-chains, --slice-netlist and --slice-reference go together")

    # CHAINS OF BOTH LEVELS
    # A flop is known by the tuple of instance names down to it, and by its path in the testbench.
    top = checked_chains(args.top_chains)
    slice_chains = checked_chains(args.slice_chains) if args.slice_chains else None

    flops = []
    levels = []
    for chain in range(SLICE_CHAINS):
        flops.append([((name,), path_of((name,))) for name in top[chain]])
        levels.append(0)
    for slice in range(SLICES):
        for chain in range(SLICE_CHAINS):
            if slice_chains:
                flops.append([((f"u_slice{slice}", name), path_of((f"u_slice{slice}", name)))
                              for name in slice_chains[chain]])
            else:
                # Chain c of the stand-in holds c + 2 flops.
                flops.append([(None, f"u_slice{slice}.g_chain[{chain}].g_flop[{index}].u_flop")
                              for index in range(chain + 2)])
            levels.append(slice + 1)

    # REFERENCE NETLIST
    # The stand-in has no synthesized netlist, so both sides instantiate the same model, and the
    # expected capture of its flops is read off their D pins in the reference.
    os.makedirs(args.output_dir, exist_ok=True)
    sources = [args.reference] + ([args.slice_reference] if args.slice_reference else [])
    layouts = write_reference(sources, os.path.join(args.output_dir, "zvc_scan_reference.v"))
    for level in ["zvc_top"] + (["zvc_slice"] if slice_chains else []):
        if level not in layouts:
            sys.exit(f"no module {level} in {' or '.join(sources)}")
    layout = layouts["zvc_top"]
    held = {path: bit for bit, path in enumerate(layout.flops)}
    compare_names("zvc_top", [name for chain in top.values() for name in chain],
                  [path[0] for path in layout.flops if len(path) == 1])
    if slice_chains:
        compare_names("zvc_slice", [name for chain in slice_chains.values() for name in chain],
                      [path[0] for path in layouts["zvc_slice"].flops])

    # PORTS AND MACROS
    ports, macros = read_module(args.netlist, "zvc_top")
    names = {name for _, name, _ in ports}
    for name in list(FIXED_INPUTS) + ["scan_out"]:
        if name not in names:
            sys.exit(f"{args.netlist}: zvc_top has no port {name}")
    widths = {name: width for _, name, width in ports}
    if widths["scan_in"] != len(flops) or widths["scan_out"] != len(flops):
        sys.exit(f"{args.netlist}: scan_in and scan_out must be {len(flops)} bits wide")
    macro_paths = [(name,) for name in macros]
    if args.slice_netlist:
        _, slice_macros = read_module(args.slice_netlist, "zvc_slice")
        macro_paths += [(f"u_slice{slice}", name) for slice in range(SLICES) for name in slice_macros]
    reference_macros = [path for path, _, _ in layout.macros]
    if sorted(macro_paths) != sorted(reference_macros):
        sys.exit(f"macros differ: {sorted(set(macro_paths) ^ set(reference_macros))[:3]}")

    connections = []
    offsets = {}
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f".{name} ({'scan_out' if name == 'scan_out' else ''})")
        elif name in FIXED_INPUTS:
            connections.append(f".{name} ({FIXED_INPUTS[name]})")
        else:
            offsets[name] = (sum(width for _, width in offsets.values()), width)
            connections.append(f".{name} (functional_in[{offsets[name][0]} +: {width}])")
    input_width = sum(width for _, width in offsets.values())

    reference_ports, _ = read_module(args.reference, "zvc_top")
    reference_connections = [".reference_state (held_state)", ".reference_d (held_d)", ".reference_rd (held_rd)"]
    for direction, name, width in reference_ports:
        if direction == "output":
            reference_connections.append(f".{name} ()")
        elif name in REFERENCE_INPUTS:
            reference_connections.append(f".{name} ({REFERENCE_INPUTS[name]})")
        elif offsets.get(name, (0, None))[1] == width:
            reference_connections.append(f".{name} (functional_in[{offsets[name][0]} +: {width}])")
        else:
            sys.exit(f"{args.reference}: input {name} of {width} bits has no match in {args.netlist}")

    # DESCRIPTION FOR THE TESTBENCH
    count = len(flops)
    longest = max(len(chain) for chain in flops)
    with open(os.path.join(args.output_dir, "zvc_scan_top.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int LEVELS = {len(LEVEL_CLOCKS)};\n")
        out.write(f"localparam int MAX_LENGTH = {longest};\n")
        out.write(f"localparam int INPUT_WIDTH = {input_width};\n")
        out.write(f"localparam int MACROS = {len(macro_paths)};\n")
        out.write(f"localparam string SLICE_MODEL = \"{'netlist' if slice_chains else 'stand-in'}\";\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in flops) + "};\n")
        out.write("localparam int CHAIN_LEVEL [CHAINS] = '{" + ", ".join(map(str, levels)) + "};\n")
        out.write("localparam string LEVEL_CLOCK [LEVELS] = '{" + ", ".join(f'"{clock}"' for clock in LEVEL_CLOCKS) + "};\n\n")
        out.write("logic chain_qn [CHAINS][MAX_LENGTH];\n")
        out.write("logic reference_d [CHAINS][MAX_LENGTH];\n")
        out.write(f"logic [{len(layout.flops) - 1}:0] held_state;\n")
        out.write(f"wire  [{len(layout.flops) - 1}:0] held_d;\n")
        out.write(f"logic [{max(layout.rd_width, 1) - 1}:0] held_rd;\n\n")
        for chain, paths in enumerate(flops):
            for index, (key, path) in enumerate(paths):
                out.write(f"assign chain_qn[{chain}][{index}] = dut.{path}.QN;\n")
                if key in held:
                    out.write(f"assign reference_d[{chain}][{index}] = held_d[{held[key]}];\n")
                else:
                    out.write(f"assign reference_d[{chain}][{index}] = reference.{path}.D;\n")
            for index in range(len(paths), longest):
                out.write(f"assign chain_qn[{chain}][{index}] = 1'b0;\n")
                out.write(f"assign reference_d[{chain}][{index}] = 1'b0;\n")

        out.write("\ntask automatic load_reference();\n")
        for chain, paths in enumerate(flops):
            for index, (key, _) in enumerate(paths):
                if key in held:
                    out.write(f"  held_state[{held[key]}] = chain_qn[{chain}][{index}];\n")
        offset = 0
        for path, width, _ in layout.macros:
            out.write(f"  held_rd[{offset} +: {width}] = dut.{path_of(path)}.rd_out;\n")
            offset += width
        out.write("endtask\n")

        out.write("\ntask automatic fill_macros();\n")
        for path in macro_paths:
            dut_path = f"dut.{path_of(path)}"
            out.write(f"  foreach ({dut_path}.mem[word]) {dut_path}.mem[word] = random_word();\n")
            out.write(f"  {dut_path}.rd_out = random_word();\n")
        out.write("endtask\n")
    with open(os.path.join(args.output_dir, "zvc_scan_top_ports.svh"), "w") as out:
        out.write(",\n".join(connections) + "\n")
    with open(os.path.join(args.output_dir, "zvc_scan_top_reference_ports.svh"), "w") as out:
        out.write(",\n".join(reference_connections) + "\n")


if __name__ == "__main__":
    main()
