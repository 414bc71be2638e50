#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--remove", action="append", default=[])
parser.add_argument("--hold", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=3600)
parser.add_argument("--findings")
parser.add_argument("libraries", nargs="+")
args = parser.parse_args()

folder = pathlib.Path(args.folder).resolve()
text = pathlib.Path(args.netlist).read_text()

# NETLIST WITHOUT THE SCAN OUTPUTS
# An output that the reference lacks becomes an inner wire of the top module.
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    raise SystemExit(f"module {args.top} not found in {args.netlist}")
ports = header.group(1)
for port in args.remove:
    before = ports
    ports = re.sub(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?",
                   lambda match: "," if match.group(1) and match.group(2) else "", ports, count=1)
    if ports == before:
        raise SystemExit(f"port {port} not in the port list of {args.top}")
body_start = header.end()
body_end = text.find("endmodule", body_start)
body = text[body_start:body_end]
for port in args.remove:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\b",
                          r"wire\1" + port, body, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port} in {args.netlist}")
netlist = text[:header.start(1)] + ports + text[header.end(1):body_start] + body + text[body_end:]
(folder / "in" / "net.v").write_text(netlist)

# JOB
# Where the reference leaves bits open (x, undriven, full_case, parallel_case), any value of the
# netlist may pass there. Such findings are printed so that a weaker job is never silent.
open_kinds = {"x", "undriven", "full_case", "parallel_case"}
open_findings = []
if args.findings:
    for line in pathlib.Path(args.findings).read_text().splitlines():
        words = line.split()
        if words and words[0] in open_kinds:
            open_findings.append(line)
for line in open_findings:
    print(f"open in the reference: {line}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

constants = ", ".join(hold.replace("=", ": ") for hold in args.hold)
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(str(pathlib.Path(lib).resolve()) for lib in args.libraries)}",
    "mode: replace",
    f"golden_x: {'dont_care' if open_findings else 'free'}",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
    f"constants: {{{constants}}}",
    "hints: ['in/stages']",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    "report_json: report.json",
]
(folder / "job.yaml").write_text("\n".join(lines) + "\n")
