#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift", "capture")
TEST_MODES = ("shift", "capture")
CELL_GROUPS = ("AO_{flavor}_{code}_nldm_211120.lib.gz", "INVBUF_{flavor}_{code}_nldm_220122.lib.gz",
               "OA_{flavor}_{code}_nldm_211120.lib.gz", "SEQ_{flavor}_{code}_nldm_220123.lib",
               "SIMPLE_{flavor}_{code}_nldm_211120.lib.gz")
MACROS = ("fakeram7_64x256", "fakeram_256x64")
TIMER_SECONDS = 1800


class CheckError(Exception):
    pass


class Report:
    def __init__(self, label):
        self.label = label
        self.failures = []

    def passed(self, what):
        print(f"  pass  {what}")

    def failed(self, what):
        print(f"  FAIL  {what}")
        self.failures.append(what)

    def close(self):
        if self.failures:
            print(f"HANDOFF FAIL {self.label}: {len(self.failures)} of the checks failed")
            return 1
        print(f"HANDOFF PASS {self.label}")
        return 0


# ABSTRACT
def lef_pins(path):
    """Returns the macro's name, size and pins, each pin as direction (signal) or use (supply)."""
    macro = size = None
    pins = {}
    pin = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path}:{number}: a second macro, {words[1]}")
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words == ["END", pin]:
                pin = None
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if None in signals.values():
        raise CheckError(f"{path}: a pin without a direction")
    return macro, size, signals, supplies


# TIMING VIEW
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(path):
    with open(path) as text:
        source = text.read()
    position = 0
    while position < len(source):
        match = TOKEN.match(source, position)
        if not match:
            raise CheckError(f"{path}: cannot read near '{source[position:position + 40]}'")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def liberty_pins(path, cell):
    """Returns the cell's signal pins with their direction and its supply pins with their type."""
    tokens = list(liberty_tokens(path))
    types = {}
    stack = []
    pending = []
    found = False
    signals = {}
    supplies = {}
    buses = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group["kind"] == "bus":
                buses.append(group)
            elif group["kind"] == "pin" and len(stack) and stack[-1]["kind"] in ("cell", "bus") and stack[-1].get("ours"):
                signals[group["name"]] = group.get("direction") or stack[-1].get("direction")
            elif group["kind"] == "pg_pin" and stack and stack[-1].get("ours"):
                supplies[group["name"]] = group.get("pg_type")
            elif group["kind"] == "type":
                types[group["name"]] = group
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index) if ";" in tokens[index:index + 12] else index + 3
            value = " ".join(tokens[index + 2:end]).strip('"')
            if stack:
                stack[-1][token] = value
            index = end + 1 if tokens[end:end + 1] == [";"] else end
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = {"kind": token, "name": arguments[0] if arguments else ""}
                if token == "cell" and group["name"] == cell:
                    group["ours"] = True
                    found = True
                if token in ("pin", "bus", "pg_pin") and stack and stack[-1].get("ours"):
                    group["ours"] = True
                stack.append(group)
                index = close + 2
            else:
                index = close + (2 if after == ";" else 1)
            continue
        raise CheckError(f"{path}: unexpected '{token}'")
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")
    if not found:
        raise CheckError(f"{path}: no cell {cell}")
    for bus in buses:
        if not bus.get("ours"):
            continue
        kind = types.get(bus.get("bus_type"))
        if kind is None:
            raise CheckError(f"{path}: bus {bus['name']} has no type")
        low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
        for bit in range(low, high + 1):
            signals.setdefault(f"{bus['name']}[{bit}]", bus.get("direction"))
    return signals, supplies


def compare_pins(lef, library, cell, report):
    macro, _, lef_signals, lef_supplies = lef_pins(lef)
    if macro != cell:
        report.failed(f"{lef}: macro {macro}, not {cell}")
        return
    signals, supplies = liberty_pins(library, cell)
    problems = []
    for name in sorted(set(lef_signals) | set(signals)):
        if name not in signals:
            problems.append(f"{name} is in the abstract only")
        elif name not in lef_signals:
            problems.append(f"{name} is in the timing view only")
        elif signals[name] != lef_signals[name]:
            problems.append(f"{name} is {lef_signals[name]} in the abstract and {signals[name]} in the timing view")
    expected_supplies = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[use] for name, use in lef_supplies.items()}
    if supplies != expected_supplies:
        problems.append(f"supply pins {sorted(expected_supplies.items())} in the abstract, {sorted(supplies.items())} in the timing view")
    what = f"{os.path.basename(library)}: {len(signals)} pins and {len(supplies)} supply pins against {os.path.basename(lef)}"
    if problems:
        report.failed(f"{what}: {len(problems)} differences, first {'; '.join(problems[:3])}")
    else:
        report.passed(f"{what}, same names and directions")


# TIMER
def run_timer(script, work, name):
    os.makedirs(work, exist_ok=True)
    script_path = os.path.join(work, f"{name}.tcl")
    log_path = os.path.join(work, f"{name}.log")
    with open(script_path, "w") as out:
        out.write(script + 'puts "CHECK END"\n')
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(["sta", "-no_splash", "-exit", script_path], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMER_SECONDS).returncode
    except FileNotFoundError:
        raise CheckError("the timer (sta) is not on the path") from None
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran past {TIMER_SECONDS} s, see {log_path}") from None
    with open(log_path) as log:
        output = log.read()
    if status != 0 or "CHECK END" not in output:
        last = [line for line in output.splitlines() if line.strip()][-3:]
        raise CheckError(f"the timer stopped with code {status}, see {log_path}: {' | '.join(last)}")
    return output, log_path


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def load_libraries(libraries, cell, work, report):
    # One session a view: with several views of one cell loaded, the timer pairs them as corners
    # and warns about every arc that one mode has and another lacks.
    for library in libraries:
        name = os.path.basename(library)
        script = (f"if {{[catch {{read_liberty {{{library}}}}} message]}} {{ puts \"CHECK LOAD FAIL $message\" }}"
                  f" else {{ puts \"CHECK LOAD [llength [get_lib_cells -quiet */{cell}]]\" }}\n")
        try:
            output, log = run_timer(script, work, "load_" + re.sub(r"\W", "_", name))
        except CheckError as error:
            report.failed(f"{name} does not load in the timer: {error}")
            continue
        warnings = [line for line in output.splitlines() if line.startswith(("Warning", "Error"))]
        failed = re.search(r"^CHECK LOAD FAIL (.*)$", output, re.M)
        loaded = re.search(r"^CHECK LOAD (\d+)$", output, re.M)
        if failed or not loaded:
            report.failed(f"{name} does not load in the timer: {failed.group(1) if failed else 'no answer'}")
        elif loaded.group(1) != "1":
            report.failed(f"{name} loads with {loaded.group(1)} cells named {cell}")
        elif warnings:
            report.failed(f"{name} loads with {len(warnings)} warnings, first: {warnings[0]} ({log})")
        else:
            report.passed(f"{name} loads in the timer with cell {cell}, without a warning")


def cell_libraries(platform, corner):
    code = CORNERS[corner]
    folder = os.path.join(platform, "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + group.format(flavor=flavor, code=code))
             for flavor in ("RVT", "LVT", "SLVT") for group in CELL_GROUPS]
    files += [os.path.join(folder, f"{macro}.lib") for macro in MACROS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing cell libraries: {' '.join(missing)}")
    return files


# Each driver that the timer lists as unannotated is sorted into an output without a net or a net
# without a load (an input port that nothing reads among them), which have no wire to annotate,
# and a net that the SPEF misses.
ANNOTATION = """with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
foreach line [split $annotation "\\n"] {
  if {![regexp {^ (\\S+)$} $line -> name]} { continue }
  set pin [get_pins -quiet $name]
  set state missed
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} {
      set state unconnected
    } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
      set state unloaded
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] == 0} {
      set state unloaded
    }
  }
  puts "CHECK DRIVER $state $name"
}
puts "CHECK ANNOTATION DONE"
"""


def annotate(netlist, spef, top, libraries, sdc_files, work, name, report):
    script = "".join(f"read_liberty {{{library}}}\n" for library in libraries)
    script += f"read_verilog {{{netlist}}}\nlink_design -no_black_boxes {top}\nputs \"CHECK LINKED\"\n"
    script += f"read_spef {{{spef}}}\nputs \"CHECK SPEF READ\"\n" + ANNOTATION
    for sdc in sdc_files:
        script += f"puts \"CHECK SDC {sdc}\"\nread_sdc {{{sdc}}}\n"
    try:
        output, log = run_timer(script, work, name)
    except CheckError as error:
        report.failed(f"{os.path.basename(spef)} on {os.path.basename(netlist)}: {error}")
        return
    spef_part = output.split("CHECK LINKED", 1)[-1].split("CHECK SPEF READ", 1)
    spef_warnings = [line for line in spef_part[0].splitlines() if line.startswith(("Warning", "Error"))]
    drivers = re.search(r"^Found (\d+) unannotated drivers\.$", output, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", output, re.M)
    open_pins = re.findall(r"^CHECK DRIVER (?:unconnected|unloaded) (.*)$", output, re.M)
    missed = re.findall(r"^CHECK DRIVER missed (.*)$", output, re.M)
    what = f"{os.path.basename(spef)} on {os.path.basename(netlist)}"
    if not drivers or not partial or "CHECK ANNOTATION DONE" not in output:
        report.failed(f"{what}: no annotation report in {log}")
    elif len(open_pins) + len(missed) != int(drivers.group(1)):
        report.failed(f"{what}: {drivers.group(1)} unannotated drivers, {len(open_pins) + len(missed)} sorted ({log})")
    elif missed or int(partial.group(1)) or spef_warnings:
        report.failed(f"{what}: nets not annotated {len(missed)} (first {', '.join(missed[:3]) or '-'}),"
                      f" partly annotated {partial.group(1)}, warnings {len(spef_warnings)} ({log})")
    else:
        unconnected = len(re.findall(r"^CHECK DRIVER unconnected ", output, re.M))
        note = (f" (no wire to annotate at {unconnected} outputs without a net and {len(open_pins) - unconnected}"
                f" nets without a load)") if open_pins else ""
        report.passed(f"{what}: every net annotated{note}")
    for sdc in sdc_files:
        part = output.split(f"CHECK SDC {sdc}\n", 1)
        if len(part) < 2:
            report.failed(f"{os.path.basename(sdc)} was not read ({log})")
            continue
        lines = part[1].split("CHECK ", 1)[0].splitlines()
        complaints = [line for line in lines if line.startswith(("Warning", "Error"))]
        if complaints:
            report.failed(f"{os.path.basename(sdc)}: {len(complaints)} warnings in the timer, first: {complaints[0]}")
        else:
            report.passed(f"{os.path.basename(sdc)} reads on {os.path.basename(netlist)} without a warning")


# LAYOUT
def check_gds(path, cell, size, report):
    try:
        import klayout.db
    except ImportError:
        report.failed(f"{os.path.basename(path)}: the klayout module is missing, so the layout cannot be read")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report.failed(f"{os.path.basename(path)} does not read: {error}")
        return
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        report.failed(f"{os.path.basename(path)}: top cells {tops}, not {cell} alone")
        return
    box = layout.top_cell().dbbox()
    outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    if outline != (0, 0, size[0], size[1]):
        report.failed(f"{os.path.basename(path)}: outline {outline}, the abstract is 0 0 {size[0]} {size[1]}")
    else:
        report.passed(f"{os.path.basename(path)}: top cell {cell}, outline equal to the abstract")


# ONE LEVEL
def check_level(args):
    level = args.level
    report = Report(level)
    views = args.views
    print(f"hand-off views of {level} in {views}")
    timing = [os.path.join(views, f"{level}_{corner}.lib") for corner in CORNERS]
    timing += [os.path.join(views, f"{level}_{mode}_{corner}.lib") for mode in TEST_MODES for corner in CORNERS]
    spefs = {corner: os.path.join(views, f"{level}_{corner}.spef") for corner in CORNERS}
    sdc_files = [os.path.join(views, f"{level}_{mode}.sdc") for mode in MODES]
    lef, gds, netlist = (os.path.join(views, level + suffix) for suffix in (".lef", ".gds", ".v"))
    expected = [gds, lef, netlist, os.path.join(views, f"{level}.spef")] + timing + list(spefs.values()) + sdc_files + [
        os.path.join(views, f"{level}_scan.def"), os.path.join(views, f"{level}_scan_chains.txt")]
    missing = [path for path in expected if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        report.failed(f"{os.path.basename(path)} is missing or empty")
    if not missing:
        report.passed(f"all {len(expected)} views are present")

    try:
        _, size, _, _ = lef_pins(lef) if lef not in missing else (None, None, None, None)
        for library in timing:
            if lef not in missing and library not in missing:
                compare_pins(lef, library, level, report)
        present = [library for library in timing if library not in missing]
        if present:
            load_libraries(present, level, os.path.join(args.work, level), report)
        if gds not in missing and size:
            check_gds(gds, level, size, report)
        for corner, spef in spefs.items():
            if spef in missing or netlist in missing:
                continue
            libraries = cell_libraries(args.platform, corner)
            if level == "zvc_top":
                slice_view = os.path.join(args.slice_views, f"zvc_slice_{corner}.lib")
                if not os.path.isfile(slice_view):
                    report.failed(f"{slice_view}, which links the top's netlist, is missing")
                    continue
                libraries.append(slice_view)
            modes = [sdc for sdc in sdc_files if sdc not in missing] if corner == "slow" else []
            annotate(netlist, spef, level, libraries, modes, os.path.join(args.work, level), f"spef_{corner}", report)
    except CheckError as error:
        report.failed(str(error))
    return report.close()


# SINGLE CHECKS
def check_pins(args):
    report = Report(f"pins of {args.cell}")
    try:
        for library in args.lib:
            compare_pins(args.lef, library, args.cell, report)
    except CheckError as error:
        report.failed(str(error))
    return report.close()


def check_load(args):
    report = Report(f"loading {args.cell}")
    load_libraries(args.lib, args.cell, args.work, report)
    return report.close()


def check_spef(args):
    report = Report(f"parasitics of {args.top}")
    annotate(args.netlist, args.spef, args.top, args.lib, [], args.work, "spef", report)
    return report.close()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="every view of one level")
    level.add_argument("level", choices=("zvc_slice", "zvc_top"))
    level.add_argument("--views", required=True, help="the level's hand-off folder")
    level.add_argument("--slice-views", help="the slice's hand-off folder, for the top")
    level.add_argument("--platform", required=True)
    level.add_argument("--work", required=True)
    level.set_defaults(run=check_level)

    pins = commands.add_parser("pins", help="an abstract against timing views")
    pins.add_argument("--cell", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", required=True, nargs="+")
    pins.set_defaults(run=check_pins)

    load = commands.add_parser("load", help="timing views in the timer")
    load.add_argument("--cell", required=True)
    load.add_argument("--lib", required=True, nargs="+")
    load.add_argument("--work", required=True)
    load.set_defaults(run=check_load)

    spef = commands.add_parser("spef", help="a netlist annotated by a SPEF")
    spef.add_argument("--top", required=True)
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--spef", required=True)
    spef.add_argument("--lib", required=True, nargs="+")
    spef.add_argument("--work", required=True)
    spef.set_defaults(run=check_spef)

    args = parser.parse_args()
    if args.command == "level" and args.level == "zvc_top" and not args.slice_views:
        parser.error("the top needs --slice-views")
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
