#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from zvc_scan_chains import read_description  # noqa: E402

# Each action takes two words: numbers, or for swap-gate a flop name and a cell function.
NUMBERED = {"swap-flops", "cut-link", "tie-scan-enable", "swap-pass-through", "swap-slice-clocks"}
NAMED = {"swap-gate"}


def read_case(path):
    actions = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            numbered = words[0] in NUMBERED and all(word.isdigit() for word in words[1:])
            if len(words) != 3 or not (numbered or words[0] in NAMED):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            actions.append((words[0], *(map(int, words[1:]) if numbered else words[1:])))
    if not actions:
        sys.exit(f"{path}: no action")
    return actions


def flop_name(chains, chain, position):
    if chain not in chains or position >= len(chains[chain]):
        sys.exit(f"chain {chain} has no flop {position}")
    return chains[chain][position]


# NETLIST EDITS
def instance_span(lines, pattern, what):
    for start, line in enumerate(lines):
        if re.match(pattern, line):
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    sys.exit(f"no {what} in the netlist")


def flop_span(lines, name):
    return instance_span(lines, r"^\s*SDFH\w+\s+(" + re.escape("\\" + name + " ") + "|" + re.escape(name) + r"\s)",
                         f"scan flop {name}")


def slice_span(lines, slice):
    return instance_span(lines, rf"^\s*zvc_slice\s+u_slice{slice}\s", f"instance u_slice{slice}")


def pin_net(lines, span, pin):
    for index in range(span[0], span[1] + 1):
        match = re.search(rf"\.{pin}\(([^(){{}}]*)\)", lines[index])
        if match:
            return index, match
    sys.exit(f"no pin {pin} at line {span[0] + 1}")


def set_pin(lines, span, pin, value):
    index, match = pin_net(lines, span, pin)
    lines[index] = lines[index][:match.start(1)] + value + lines[index][match.end(1):]
    return match.group(1)


def tie_flop_pin(lines, chains, chain, position, pin, value):
    name = flop_name(chains, chain, position)
    set_pin(lines, flop_span(lines, name), pin, value)
    print(f"{name}: {pin} tied to {value}")


def swap_gate(lines, flop, function):
    # The gate that drives the flop's D pin takes another function of the same pins, drive and
    # threshold voltage, such as AND2x2 to OR2x2.
    net = pin_net(lines, flop_span(lines, flop), "D")[1].group(1).strip()
    for index, line in enumerate(lines):
        if re.search(r"\.Y\(" + re.escape(net) + r"\)", line):
            start = index
            while not re.match(r"^\s*\w+\s+\S", lines[start]) or lines[start].lstrip().startswith("."):
                start -= 1
            cell = re.match(r"^\s*([A-Z]+\d*)(x\w+_ASAP7_75t_\w+)\s", lines[start])
            if not cell or re.match(r"(BUF|HB|INV)", cell.group(1)):
                sys.exit(f"{flop}: the D pin is driven by '{lines[start].split('(')[0].strip()}', not a logic gate")
            lines[start] = lines[start].replace(cell.group(1) + cell.group(2), function + cell.group(2), 1)
            print(f"{flop}: the {cell.group(1)} gate that drives its D pin is now {function}{cell.group(2)}")
            return
    sys.exit(f"{flop}: no cell drives the D net {net}")


def swap_pass_through(lines, slice, first, second):
    # The slice's scan_in bus is listed from bit 7 down to bit 0.
    start, end = slice_span(lines, slice)
    text = "".join(lines[start:end + 1])
    match = re.search(r"\.scan_in\(\{([^}]*)\}\)", text)
    if not match:
        sys.exit(f"u_slice{slice} has no scan_in bus")
    nets = [net.strip() for net in match.group(1).split(",")]
    width = len(nets)
    nets[width - 1 - first], nets[width - 1 - second] = nets[width - 1 - second], nets[width - 1 - first]
    text = text[:match.start(1)] + ",\n    ".join(nets) + text[match.end(1):]
    lines[start:end + 1] = text.splitlines(keepends=True)
    print(f"u_slice{slice}: scan_in[{first}] and scan_in[{second}] swapped")


def swap_slice_clocks(lines, first, second):
    first_span = slice_span(lines, first)
    second_span = slice_span(lines, second)
    first_net = pin_net(lines, first_span, "clk")[1].group(1)
    second_net = pin_net(lines, second_span, "clk")[1].group(1)
    set_pin(lines, first_span, "clk", second_net)
    set_pin(lines, second_span, "clk", first_net)
    print(f"u_slice{first} and u_slice{second} take each other's clock")


# CHAIN FILE EDITS
def swap_flops(chain_lines, chains, chain, position):
    first = flop_name(chains, chain, position)
    flop_name(chains, chain, position + 1)
    escaped = first.replace("[", "\\[").replace("]", "\\]")
    heading = chain_lines.index(f"chain {chain}\n")
    for index in range(heading + 1, len(chain_lines)):
        if chain_lines[index].strip() == escaped:
            chain_lines[index], chain_lines[index + 1] = chain_lines[index + 1], chain_lines[index]
            print(f"chain {chain}: flops {position} and {position + 1} swapped in the description")
            return
    sys.exit(f"chain {chain}: {first} not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    actions = read_case(args.case)
    _, chains, _ = read_description(args.chains)
    with open(args.netlist) as text:
        lines = text.readlines()
    with open(args.chains) as text:
        chain_lines = text.readlines()

    for action, first, second in actions:
        if action == "swap-flops":
            swap_flops(chain_lines, chains, first, second)
        elif action == "cut-link":
            tie_flop_pin(lines, chains, first, second, "SI", "1'b0")
        elif action == "tie-scan-enable":
            tie_flop_pin(lines, chains, first, second, "SE", "1'b1")
        elif action == "swap-pass-through":
            if first < 8 or first // 8 != second // 8 or first // 8 > 4:
                sys.exit(f"scan ports {first} and {second} do not belong to one slice")
            swap_pass_through(lines, first // 8 - 1, first % 8, second % 8)
        elif action == "swap-slice-clocks":
            swap_slice_clocks(lines, first, second)
        elif action == "swap-gate":
            swap_gate(lines, first, second)

    os.makedirs(args.output_dir, exist_ok=True)
    with open(os.path.join(args.output_dir, "netlist.v"), "w") as out:
        out.writelines(lines)
    with open(os.path.join(args.output_dir, "scan_chains.txt"), "w") as out:
        out.writelines(chain_lines)


if __name__ == "__main__":
    main()
