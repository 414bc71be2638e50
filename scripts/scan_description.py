#!/usr/bin/env python3
# Generator of a level's scan chain hand-off views (ScanDEF and chain table) from the flow's chain file.
import argparse
import os
import re
import sys

INVERTING = "Each flop's QN drives the next scan input, so a bit is inverted once at every flop."
ORDER = "Flops are listed from scan input to scan output."
HEADING = ["chain", "length", "scan_in", "scan_out", "clock"]
SCAN_PINS = ("SI", "QN")
SLICES = 4
SLICE_CHAINS = 8
LEVELS = ("zvc_slice", "zvc_top")


class DescriptionError(Exception):
    pass


# CHAIN FILE
# Every line must be read, and an unknown line stops the generator, so that a change of the flow's
# format cannot drop flops from the hand-off silently.
def read_chains(path):
    rows = {}
    orders = {}
    current = None
    seen_heading = False
    with open(path) as text:
        lines = text.read().splitlines()
    if len(lines) < 2 or lines[0] != INVERTING or lines[1] != ORDER:
        raise DescriptionError(f"{path}: the first two lines do not state the inversion and the order")
    for number, line in enumerate(lines[2:], 3):
        if not line.strip():
            continue
        if line.split() == HEADING:
            seen_heading = True
            continue
        row = re.fullmatch(r"(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S.*)", line)
        if row and current is None and seen_heading:
            chain, length = int(row.group(1)), int(row.group(2))
            if chain in rows:
                raise DescriptionError(f"{path}:{number}: chain {chain} is in the table twice")
            rows[chain] = {"length": length, "scan_in": row.group(3), "scan_out": row.group(4), "clock": row.group(5)}
            continue
        heading = re.fullmatch(r"chain (\d+)", line)
        if heading:
            current = int(heading.group(1))
            if current in orders:
                raise DescriptionError(f"{path}:{number}: chain {current} is listed twice")
            orders[current] = []
            continue
        flop = re.fullmatch(r"  (\S+)", line)
        if flop and current is not None:
            orders[current].append(flop.group(1))
            continue
        raise DescriptionError(f"{path}:{number}: cannot read '{line}'")

    if not rows:
        raise DescriptionError(f"{path}: no chain table")
    if sorted(rows) != list(range(len(rows))):
        raise DescriptionError(f"{path}: chains are not numbered 0 to {len(rows) - 1}")
    if sorted(orders) != sorted(rows):
        raise DescriptionError(f"{path}: the table holds chains {sorted(rows)}, the lists {sorted(orders)}")
    owners = {}
    for chain, row in rows.items():
        if row["scan_in"] != f"scan_in[{chain}]" or row["scan_out"] != f"scan_out[{chain}]":
            raise DescriptionError(f"{path}: chain {chain} runs from {row['scan_in']} to {row['scan_out']}")
        if len(orders[chain]) != row["length"]:
            raise DescriptionError(f"{path}: chain {chain}: the table gives {row['length']} flops, the list holds {len(orders[chain])}")
        if row["clock"] != rows[0]["clock"]:
            raise DescriptionError(f"{path}: chain {chain} is on another clock than chain 0")
        for name in orders[chain]:
            if name in owners:
                raise DescriptionError(f"{path}: {name} is in chain {owners[name]} and chain {chain}")
            owners[name] = chain
    return rows, orders


# CLOCKS
# Each create_clock of an SDC gives its port's period and rising edge. Without -waveform the
# clock rises at 0.
def read_clocks(path):
    clocks = {}
    with open(path) as text:
        for line in text:
            if not line.startswith("create_clock"):
                continue
            clock = re.search(r"-name\s+(\S+)\s+-period\s+([\d.]+)(?:\s+-waveform\s+\{([\d.]+)\s+([\d.]+)\})?\s+\[get_ports\s+(\S+)\]", line)
            if not clock:
                raise DescriptionError(f"{path}: cannot read '{line.strip()}'")
            name, period, rise, _, port = clock.groups()
            clocks[port] = {"name": name, "period": float(period), "rise": float(rise or 0.0)}
    if not clocks:
        raise DescriptionError(f"{path}: no clock")
    return clocks


def level_clock(rows, clocks, path):
    words = rows[0]["clock"].replace(",", " ").replace(";", " ").split()
    if len(words) < 2 or words[1] != "rising":
        raise DescriptionError(f"{path}: the clock column does not name a rising edge: {rows[0]['clock']}")
    if words[0] not in clocks:
        raise DescriptionError(f"{path}: clock port {words[0]} has no clock in the shift constraints")
    return words[0]


# VALUES HELD IN EACH MODE
# Each set_case_analysis of an SDC holds a port at 0 or 1 in that mode.
def read_cases(paths):
    cases = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                if not line.startswith("set_case_analysis"):
                    continue
                case = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]", line.strip())
                if not case:
                    raise DescriptionError(f"{path}: cannot read '{line.strip()}'")
                cases[case.group(2)] = case.group(1)
    return cases


def mode_values(level, constraints):
    """Returns the value of each held port in func, shift and capture, and checks the test protocol's own."""
    values = {}
    for mode in ("func", "shift", "capture"):
        files = [os.path.join(constraints, f"{level}_{mode}.sdc")]
        if mode == "func":
            files.append(os.path.join(constraints, f"{level}_func_signoff.sdc"))
        values[mode] = read_cases(files)
    required = {"shift": {"scan_en": "1"}, "capture": {"scan_en": "0"}}
    if level == "zvc_top":
        required["shift"]["scan_mode"] = "1"
        required["capture"]["scan_mode"] = "1"
    for mode, ports in required.items():
        for port, value in ports.items():
            if values[mode].get(port) != value:
                raise DescriptionError(f"{level}_{mode}.sdc: {port} is held at {values[mode].get(port, 'no value')},"
                                       f" where the test protocol holds it at {value}")
    return values


# SCANDEF
def write_scandef(path, level, source, rows, orders, partition, through):
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/scan_description.py from {source}\n")
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write(f"DESIGN {level} ;\n\n")
        out.write(f"SCANCHAINS {len(rows) + len(through)} ;\n")
        for chain in sorted(rows):
            out.write(f"  - chain{chain}\n")
            out.write(f"    + PARTITION {partition}\n")
            out.write(f"    + COMMONSCANPINS ( IN {SCAN_PINS[0]} ) ( OUT {SCAN_PINS[1]} )\n")
            out.write(f"    + START PIN {rows[chain]['scan_in']}\n")
            out.write("    + ORDERED\n")
            for name in orders[chain]:
                out.write(f"      {name}\n")
            out.write(f"    + STOP PIN {rows[chain]['scan_out']} ;\n")

        # A slice's chain passes the top as one element of as many bits as the chain has flops.
        for chain in through:
            out.write(f"  - chain{chain['number']}\n")
            out.write(f"    + PARTITION {chain['clock']}_rising\n")
            out.write(f"    + START PIN scan_in[{chain['number']}]\n")
            out.write("    + ORDERED\n")
            out.write(f"      {chain['instance']} ( IN scan_in[{chain['chain']}] ) ( OUT scan_out[{chain['chain']}] )"
                      f" ( BITS {chain['length']} )\n")
            out.write(f"    + STOP PIN scan_out[{chain['number']}] ;\n")
        out.write("END SCANCHAINS\n\nEND DESIGN\n")


def pass_through(slice_rows):
    chains = []
    for slice in range(SLICES):
        for chain in sorted(slice_rows):
            chains.append({"number": SLICE_CHAINS * (slice + 1) + chain, "instance": f"u_slice{slice}",
                           "chain": chain, "length": slice_rows[chain]["length"], "clock": f"scan_clk_s{slice}"})
    return chains


# CHAIN TABLE
def table(lines, heading, body):
    widths = [max(len(str(row[column])) for row in [heading] + body) for column in range(len(heading))]
    for row in [heading] + body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")


def write_table(path, level, source, rows, orders, port, level_clocks, top_shift, top_capture, through, values):
    shift = level_clocks[port]
    lines = [f"Scan chains of {level}",
             f"Generated by scripts/scan_description.py from {source}.",
             "",
             f"Every scan flop's {SCAN_PINS[1]} drives the next flop's {SCAN_PINS[0]}, so a bit is inverted at every flop,",
             "and a chain of odd length delivers the complement of its scan input. scan_en is 1 in shift and 0",
             f"in capture. The scan period is {shift['period'] / 1000:.3f} ns. A capture pulses one level's scan clock alone,",
             "with a scan period without edges before and after it, and scan_en changes only in those periods.",
             ""]
    if level == "zvc_top":
        lines[-1:-1] = ["scan_mode is held at 1 for the whole test, so each clock mux passes its level's scan clock."]

    # Ports and the values that the constraints of each mode hold.
    chains = len(rows) + len(through)
    held = sorted({name for mode in values.values() for name in mode})
    clocks = sorted(level_clocks.items(), key=lambda item: (item[1]["rise"], item[0]))
    ports = [[clock, "input", f"scan clock, {waveform['period'] / 1000:.3f} ns"] for clock, waveform in clocks]
    ports += [[name, "input", "held, see below"] for name in held]
    ports += [[f"scan_in[{chains - 1}:0]", "input", "chain inputs"], [f"scan_out[{chains - 1}:0]", "output", "chain outputs"]]
    lines += ["Test ports:", ""]
    table(lines, ["port", "direction", "use"], ports)
    lines += ["Values held in each mode (- where the mode holds none):", ""]
    table(lines, ["port", "func", "shift", "capture"],
          [[name] + [values[mode].get(name, "-") for mode in ("func", "shift", "capture")] for name in held])

    # One pattern, at the ports of zvc_top, where all five scan clocks reach the chains.
    longest = max([row["length"] for row in rows.values()] + [chain["length"] for chain in through])
    phases = sorted(top_shift.items(), key=lambda item: item[1]["rise"])
    edges = ", ".join(f"{clock} {waveform['rise'] / 1000:.1f}" for clock, waveform in phases)
    capture_edges = sorted({f"{waveform['rise'] / 1000:.1f}" for waveform in top_capture.values()})
    if level == "zvc_slice":
        lines += ["At the top the slice's clk is scan_clk_sS of slice S, and a load takes as many periods as the",
                  f"design's longest chain. The slice's longest chain holds {longest} flops.", ""]
    lines += ["Protocol of one pattern at the ports of zvc_top, in scan periods:", ""]
    load = f"{longest} (longest chain)" if level == "zvc_top" else "longest chain"
    table(lines, ["step", "periods", "scan_en", "scan clocks that pulse", "rising edge (ns)"],
          [["load and unload", load, "1", "all five, once a period", edges],
           ["dead period", "1", "1 to 0", "none", "-"],
           ["capture", "1", "0", "one level's clock alone (scan_clk_top or one scan_clk_sS)", " or ".join(capture_edges)],
           ["dead period", "1", "0 to 1", "none", "-"]])

    body = []
    for chain in sorted(rows):
        row = rows[chain]
        body.append([chain, row["scan_in"], row["scan_out"], row["length"], "yes" if row["length"] % 2 else "no",
                     f"{port} rising", orders[chain][0], orders[chain][-1]])
    for chain in through:
        body.append([chain["number"], f"scan_in[{chain['number']}]", f"scan_out[{chain['number']}]", chain["length"],
                     "yes" if chain["length"] % 2 else "no", f"{chain['clock']} rising",
                     f"{chain['instance']} scan_in[{chain['chain']}]", f"{chain['instance']} scan_out[{chain['chain']}]"])
    table(lines, ["chain", "scan_in", "scan_out", "length", "inverts", "clock", "first element (at scan_in)", "last element (at scan_out)"], body)

    # Phases at the top, where every chain of the design is reached.
    placements = []
    if level == "zvc_top":
        clock = "scan_clk_top"
        for chain in sorted(rows):
            placements.append(["-", chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clock,
                               f"{top_shift[clock]['rise'] / 1000:.1f}", f"{top_capture[clock]['rise'] / 1000:.1f}"])
        for chain in through:
            clock = chain["clock"]
            placements.append([chain["instance"], chain["chain"], f"scan_in[{chain['number']}]", f"scan_out[{chain['number']}]",
                               clock, f"{top_shift[clock]['rise'] / 1000:.1f}", f"{top_capture[clock]['rise'] / 1000:.1f}"])
    else:
        for slice in range(SLICES):
            clock = f"scan_clk_s{slice}"
            for chain in sorted(rows):
                top_chain = SLICE_CHAINS + SLICE_CHAINS * slice + chain
                placements.append([f"u_slice{slice}", chain, f"scan_in[{top_chain}]", f"scan_out[{top_chain}]", clock,
                                   f"{top_shift[clock]['rise'] / 1000:.1f}", f"{top_capture[clock]['rise'] / 1000:.1f}"])
    lines.append("At the ports of zvc_top:")
    lines.append("")
    table(lines, ["instance", "chain", "scan_in", "scan_out", "clock", "shift edge (ns)", "capture edge (ns)"], placements)

    lines.append("Order, from scan input (position 0) to scan output, with names as in the DEF:")
    lines.append("")
    order = [[chain, position, name] for chain in sorted(rows) for position, name in enumerate(orders[chain])]
    order += [[chain["number"], f"0 to {chain['length'] - 1}", f"{chain['instance']}, in the order of the slice's chain {chain['chain']}"]
              for chain in through]
    table(lines, ["chain", "position", "flop"], order)
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--chains", required=True, help="chain file that the flow writes")
    parser.add_argument("--slice-chains", help="the slice's chain file, for the chains that pass the top")
    parser.add_argument("--constraints", default="constraints", help="folder of the shift and capture SDC")
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    try:
        if (args.level == "zvc_top") != (args.slice_chains is not None):
            raise DescriptionError("the slice's chain file must be given for the top, and only there")
        for path in [args.chains] + ([args.slice_chains] if args.slice_chains else []) + [
                os.path.join(args.constraints, name) for name in
                (f"{args.level}_shift.sdc", f"{args.level}_capture.sdc", f"{args.level}_func.sdc",
                 f"{args.level}_func_signoff.sdc", "zvc_top_shift.sdc", "zvc_top_capture.sdc")]:
            if not os.path.isfile(path):
                raise DescriptionError(f"{path} is missing; the chain file is written by the placement stage")
        rows, orders = read_chains(args.chains)
        level_clocks = read_clocks(os.path.join(args.constraints, f"{args.level}_shift.sdc"))
        top_shift = read_clocks(os.path.join(args.constraints, "zvc_top_shift.sdc"))
        top_capture = read_clocks(os.path.join(args.constraints, "zvc_top_capture.sdc"))
        port = level_clock(rows, level_clocks, args.chains)
        values = mode_values(args.level, args.constraints)
        counts = [(rows, args.chains)]
        through = []
        if args.slice_chains:
            slice_rows, _ = read_chains(args.slice_chains)
            through = pass_through(slice_rows)
            counts.append((slice_rows, args.slice_chains))
        for chains, path in counts:
            if len(chains) != SLICE_CHAINS:
                raise DescriptionError(f"{path}: {len(chains)} chains, where each level has {SLICE_CHAINS}")
        expected_clocks = ["scan_clk_top"] + [f"scan_clk_s{slice}" for slice in range(SLICES)]
        for clocks, path in ((top_shift, "zvc_top_shift.sdc"), (top_capture, "zvc_top_capture.sdc")):
            missing = [clock for clock in expected_clocks if clock not in clocks]
            if missing:
                raise DescriptionError(f"{path}: no clock on {', '.join(missing)}")
    except DescriptionError as error:
        sys.exit(f"scan description: {error}")

    os.makedirs(args.output_dir, exist_ok=True)
    scandef = os.path.join(args.output_dir, f"{args.level}_scan.def")
    chain_table = os.path.join(args.output_dir, f"{args.level}_scan_chains.txt")
    source = " and ".join(path for path in (args.chains, args.slice_chains) if path)
    write_scandef(scandef, args.level, source, rows, orders, f"{level_clocks[port]['name']}_rising", through)
    write_table(chain_table, args.level, source, rows, orders, port, level_clocks, top_shift, top_capture, through, values)
    flops = sum(len(order) for order in orders.values())
    print(f"{args.level}: {len(rows)} chains of {flops} flops and {len(through)} through the slices, in {scandef} and {chain_table}")


if __name__ == "__main__":
    main()
