import re
import sys

# Synthesis maps every register to these flops. Any other sequential cell in the reference stops
# the check, because the testbench sets the state of these alone.
HELD_FLOP = re.compile(r"DFFHQNx\d+_ASAP7_75t_\w+")
OTHER_SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_\w+")
MACRO_WIDTHS = {"fakeram_256x64": 64, "fakeram7_64x256": 256}

MODULE = re.compile(r"^(\s*module\s+)(\w+)(\s*\()(.*)$")
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*)\((.*)", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def hierarchical(instance, name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"{instance}{name}"
    return f"{instance}\\{name} "


# PORTS AND MACROS OF ONE MODULE
def read_module(path, module):
    ports = []
    macros = []
    inside = False
    with open(path) as text:
        for line in text:
            if re.match(rf"^\s*module\s+{module}\b", line):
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
            macro = re.match(r"^\s*(" + "|".join(MACRO_WIDTHS) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s", line)
            if macro:
                macros.append(plain(macro.group(2)))
    if not inside:
        sys.exit(f"{path}: no module {module}")
    return ports, macros


# Named connections of an instance, from the text after its opening parenthesis.
def pins(text):
    found = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return found
        depth = 1
        end = match.end()
        while depth:
            if end >= len(text):
                sys.exit(f"unbalanced connection of pin {match.group(1)}")
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        found[match.group(1)] = text[match.end():end - 1].strip()
        position = end


# PARSING
# A module is a header, then statements. An instance runs from its cell and name to the line that
# ends in ');'.
class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.header = []
        self.statements = []


def read_netlist(path):
    modules = []
    current = None
    in_header = False
    pending = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = MODULE.match(line)
            if match:
                current = Module(match.group(2), f"{path}:{number}")
                modules.append(current)
                in_header = True
            if current is None:
                continue
            if in_header:
                current.header.append(line)
                in_header = not line.rstrip().endswith(";")
                continue
            if pending is not None:
                pending[1].append(line)
                if line.rstrip().endswith(");"):
                    current.statements.append(("instance", pending[0], "".join(pending[1])))
                    pending = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(2) not in DECLARATION:
                pending = (number, [line])
                if line.rstrip().endswith(");"):
                    current.statements.append(("instance", number, line))
                    pending = None
                continue
            current.statements.append(("text", number, line))
            if line.startswith("endmodule"):
                current = None
    if not modules:
        sys.exit(f"{path}: no module")
    return modules


# HELD REFERENCE
# Every flop of the reference becomes two assignments: its QN net takes a bit of the module's
# reference_state input, and its D net drives the same bit of the reference_d output. A macro's
# rd_out takes bits of reference_rd. A child module that holds flops gets its share of the three
# buses, after the parent's own.
class Layout:
    def __init__(self):
        self.flops = []     # paths of held flops, by bit of reference_state
        self.macros = []    # paths and widths of macros, by their order in reference_rd
        self.rd_width = 0


def rewrite_module(module, renamed, layouts, out):
    layout = Layout()
    body = []
    children = []
    for kind, number, text in module.statements:
        if kind == "text":
            body.append(text)
            continue
        match = INSTANCE.match(text)
        indent, cell, name = match.group(1), match.group(2), plain(match.group(4))
        connections = pins(match.group(6))
        where = f"{module.source.split(':')[0]}:{number}"
        if HELD_FLOP.fullmatch(cell):
            if not connections.get("D") or "QN" not in connections:
                sys.exit(f"{where}: {name} lacks a D or QN connection")
            bit = len(layout.flops)
            layout.flops.append((name,))
            if connections["QN"]:
                body.append(f"{indent}assign {connections['QN']} = reference_state[{bit}];\n")
            body.append(f"{indent}assign reference_d[{bit}] = {connections['D']};\n")
        elif OTHER_SEQUENTIAL.fullmatch(cell):
            sys.exit(f"{where}: {cell} {name} is a sequential cell that the reference cannot hold")
        elif cell in MACRO_WIDTHS:
            width = MACRO_WIDTHS[cell]
            read = connections.get("rd_out", "")
            if read.startswith("{") and len(read.split(",")) != width:
                sys.exit(f"{where}: {name} connects {len(read.split(','))} bits to rd_out, not {width}")
            if read:
                body.append(f"{indent}assign {read} = reference_rd[{layout.rd_width} +: {width}];\n")
            layout.macros.append(((name,), width, cell))
            layout.rd_width += width
        elif cell in renamed:
            body.append(len(children))
            children.append((name, cell, indent, match, text))
        else:
            body.append(text)

    # Children take their bits after the module's own flops and macros, and their instances stay
    # where they stood.
    for number, (name, cell, indent, match, text) in enumerate(children):
        child = layouts[cell]
        extra = []
        if child.flops:
            extra.append(f".reference_state(reference_state[{len(layout.flops)} +: {len(child.flops)}])")
            extra.append(f".reference_d(reference_d[{len(layout.flops)} +: {len(child.flops)}])")
        if child.rd_width:
            extra.append(f".reference_rd(reference_rd[{layout.rd_width} +: {child.rd_width}])")
        text = text.replace(f"{cell}{match.group(3)}", f"{renamed[cell]}{match.group(3)}", 1)
        closing = text.rstrip()
        if extra:
            closing = closing[:-2].rstrip()
            separator = ",\n" if not closing.endswith("(") else "\n"
            closing = closing + separator + ",\n".join(f"{indent}  {pin}" for pin in extra) + f"\n{indent});"
        body[body.index(number)] = closing + "\n"
        layout.flops += [(name,) + path for path in child.flops]
        layout.macros += [((name,) + path, width, cell) for path, width, cell in child.macros]
        layout.rd_width += child.rd_width

    # HEADER
    buses = []
    declarations = []
    if layout.flops:
        buses += ["reference_state", "reference_d"]
        declarations += [f"  input [{len(layout.flops) - 1}:0] reference_state;\n",
                         f"  output [{len(layout.flops) - 1}:0] reference_d;\n"]
    if layout.rd_width:
        buses.append("reference_rd")
        declarations.append(f"  input [{layout.rd_width - 1}:0] reference_rd;\n")
    first = MODULE.match(module.header[0])
    rest = first.group(4)
    joined = ", ".join(buses) + (", " if buses and rest.strip() and not rest.strip().startswith(")") else "")
    out.write(f"{first.group(1)}{renamed[module.name]}{first.group(3)}{joined}{rest}\n")
    out.writelines(module.header[1:])
    out.writelines(declarations)
    out.writelines(body)
    return layout


# The synthesized netlists go into one file, each module renamed NAME_reference. A module is
# written after the modules it instantiates, whose bus widths it needs.
def write_reference(sources, output):
    modules = {}
    for source in sources:
        for module in read_netlist(source):
            if module.name in modules:
                sys.exit(f"module {module.name} is defined twice, in {modules[module.name].source} and {module.source}")
            modules[module.name] = module
    renamed = {name: f"{name}_reference" for name in modules}

    layouts = {}

    def place(name, seen):
        if name in layouts:
            return
        if name in seen:
            sys.exit(f"module {name} instantiates itself")
        for kind, _, text in modules[name].statements:
            if kind == "instance":
                cell = INSTANCE.match(text).group(2)
                if cell in modules:
                    place(cell, seen | {name})
        layouts[name] = rewrite_module(modules[name], renamed, layouts, out)

    with open(output, "w") as out:
        for name in modules:
            place(name, set())
    return layouts


# Every chain flop must be a register of the reference, and every register a chain flop.
def compare_names(what, chained, held):
    missing = sorted(set(chained) - set(held))
    extra = sorted(set(held) - set(chained))
    if missing or extra:
        sys.exit(f"{what}: {len(missing)} chain flops have no register in the reference, such as {missing[:3]}; "
                 f"{len(extra)} registers of the reference are on no chain, such as {extra[:3]}")
