#!/usr/bin/env python3
import argparse
import re
import sys

INVERTING = "inverted once at every flop"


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("output")
    args = parser.parse_args()

    lengths, chains, inverting = read_description(args.description)
    if not inverting:
        sys.exit("the description does not say that every flop inverts")
    if not lengths or sorted(lengths) != list(range(len(lengths))) or sorted(chains) != sorted(lengths):
        sys.exit("chains of the table and of the lists differ")
    for chain, length in lengths.items():
        if len(chains[chain]) != length:
            sys.exit(f"chain {chain}: table gives {length} flops, list holds {len(chains[chain])}")

    count = len(lengths)
    longest = max(lengths.values())
    with open(args.output, "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int MAX_LENGTH = {longest};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(lengths[c]) for c in range(count)) + "};\n\n")
        out.write("logic chain_qn [CHAINS][MAX_LENGTH];\n\n")
        for chain in range(count):
            for index, name in enumerate(chains[chain]):
                out.write(f"assign chain_qn[{chain}][{index}] = dut.\\{name} .QN;\n")
            for index in range(lengths[chain], longest):
                out.write(f"assign chain_qn[{chain}][{index}] = 1'b0;\n")


if __name__ == "__main__":
    main()
