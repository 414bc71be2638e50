#!/usr/bin/env python3
import argparse
import csv
import io
import os
import re
import sys
import tomllib

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy
    from matplotlib.patches import Rectangle
    from PIL import Image
    from PIL.PngImagePlugin import PngInfo
except ImportError as error:
    sys.exit(f"ir map: {error}; the pictures need matplotlib, NumPy and Pillow (Debian: python3-matplotlib)")

NETS = ("VDD", "VSS")
CSV_HEADING = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = {"zvc_slice": 1.0, "zvc_top": 2.0}


class MapError(Exception):
    pass


# SIGN-OFF OUTPUTS
def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    xs, ys, volts = [], [], []
    with open(path, newline="") as text:
        rows = csv.reader(text)
        if next(rows, None) != CSV_HEADING:
            raise MapError(f"{path}: unexpected heading")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(CSV_HEADING):
                    raise ValueError
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                raise MapError(f"{path}:{number}: cannot read {','.join(row)}") from None
    if not volts:
        raise MapError(f"{path}: no voltages")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_report(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    with open(path) as text:
        report = text.read()
    values = {}
    for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop"):
        found = re.search(rf"^{key}\s*:\s*([-+0-9.eE]+)", report, re.M)
        if not found:
            raise MapError(f"{path}: no '{key}' line")
        values[key] = float(found.group(1))
    return values


# LAYOUT
def read_def(path):
    """Returns the die box, the placed hard blocks and the M6 pin rectangles of each supply net, in um."""
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    units = die = None
    blocks = []
    rects = {net: [] for net in NETS}
    section = None
    pin = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "FIXED" in words and words[2].startswith("zvc_"):
                at = words.index("FIXED")
                blocks.append((words[1], words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = words
                else:
                    pin += words
                if pin and pin[-1] == ";":
                    net = pin[pin.index("NET") + 1] if "NET" in pin else None
                    if net in rects:
                        rects[net] += pin_rects(pin, path)
                    pin = []
    if units is None or die is None or len(die) != 4:
        raise MapError(f"{path}: no units or die area")
    scale = 1.0 / units
    return ([value * scale for value in die], [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in blocks],
            {net: [[value * scale for value in rect] for rect in net_rects] for net, net_rects in rects.items()})


def pin_rects(words, path):
    rects = []
    pending = []
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            numbers = [float(word) for word in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", word)]
            pending.append((words[index + 1], numbers[:4]))
            index += 1
        elif words[index] in ("FIXED", "PLACED"):
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            if orient != "N":
                raise MapError(f"{path}: pin {words[1]} is placed {orient}, only N is drawn")
            for layer, (x1, y1, x2, y2) in pending:
                rects.append([x + x1, y + y1, x + x2, y + y2, layer])
            pending = []
        index += 1
    return [rect[:4] for rect in rects if rect[4] == "M6"]


def read_lef_size(path, macro):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    with open(path) as text:
        found = re.search(rf"MACRO {macro}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text.read(), re.S)
    if not found:
        raise MapError(f"{path}: no size for {macro}")
    return float(found.group(1)), float(found.group(2))


def read_bumps(path, net):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    with open(path, "rb") as text:
        sources = tomllib.load(text).get("power", {}).get("sources", {}).get(net)
    if not sources:
        raise MapError(f"{path}: no sources for {net}")
    return [(float(x), float(y)) for _, x, y in sources]


# PICTURE
def drop_grid(xs, ys, drops, die, step):
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip(((xs - die[0]) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die[1]) / step).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    grid[row[order], column[order]] = drops[order]
    return grid


def draw(args):
    die, blocks, pins = read_def(os.path.join(args.run_dir, "layout", "final.def"))
    block_size = read_lef_size(args.block_lef, "zvc_slice") if args.block_lef else None
    panels = []
    for net in NETS:
        xs, ys, volts = read_voltages(os.path.join(args.run_dir, "ir", f"{net}.voltage.csv"))
        report = read_report(os.path.join(args.run_dir, "ir", f"{net}.log"))
        drops = numpy.abs(report["Supply voltage"] - volts) * 1000.0
        worst = int(numpy.argmax(drops))
        reported = report["Worstcase IR drop"] * 1000.0
        if abs(drops[worst] - reported) > max(0.005 * reported, 0.01):
            raise MapError(f"{net}: worst drop {drops[worst]:.3f} mV in the voltages, {reported:.3f} mV in the report")
        if args.bumps:
            sources = read_bumps(args.bumps, net)
        else:
            sources = sorted({round((rect[1] + rect[3]) / 2, 3) for rect in pins[net]})
            if not sources:
                raise MapError(f"{args.run_dir}: no M6 pin of {net} in the layout")
        panels.append((net, xs, ys, drops, worst, report["Percentage drop"], sources))

    wide = (die[2] - die[0]) > 2 * (die[3] - die[1])
    figure, axes = plt.subplots(2 if wide else 1, 1 if wide else 2, figsize=(7.0, 5.6 if wide else 3.9), dpi=100)
    top = max(panel[3][panel[4]] for panel in panels)
    for axis, (net, xs, ys, drops, worst, percent, sources) in zip(axes, panels):
        grid = drop_grid(xs, ys, drops, die, BIN_UM[args.level])
        image = axis.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap="inferno_r",
                            vmin=0.0, vmax=top, interpolation="nearest")
        axis.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, linewidth=0.6))
        for name, _, x, y, orient in blocks:
            if block_size is None:
                continue
            width, height = block_size if orient in ("N", "S", "FN", "FS") else block_size[::-1]
            axis.add_patch(Rectangle((x, y), width, height, fill=False, hatch="//", linewidth=0.5, color="0.55"))
            axis.text(x + width / 2, y + height / 2, name, ha="center", va="center", fontsize=6, color="0.35")
        if args.bumps:
            axis.plot([x for x, _ in sources], [y for _, y in sources], "o", markersize=2.2, markerfacecolor="none",
                      markeredgecolor="tab:blue", markeredgewidth=0.8, label=f"{net} bump feeds")
        else:
            margin = 0.025 * (die[2] - die[0])
            for y in sources:
                axis.plot([die[0] - margin, die[0]], [y, y], color="tab:blue", linewidth=1.2)
                axis.plot([die[2], die[2] + margin], [y, y], color="tab:blue", linewidth=1.2)
            axis.plot([], [], color="tab:blue", linewidth=1.2, label=f"{net} M6 pins (full width)")
        axis.plot(xs[worst], ys[worst], "X", markerfacecolor="tab:cyan", markeredgecolor="black", markersize=8,
                  markeredgewidth=0.8, linestyle="none", label="worst point")
        axis.set_title(f"{net}: worst {drops[worst]:.2f} mV ({percent:.2f}%) at ({xs[worst]:.1f}, {ys[worst]:.1f}) um",
                       fontsize=8)
        axis.tick_params(labelsize=6)
        axis.set_xlabel("x (um)", fontsize=6, labelpad=1)
        axis.set_ylabel("y (um)", fontsize=6, labelpad=1)
        axis.set_xlim(die[0] - 0.04 * (die[2] - die[0]), die[2] + 0.04 * (die[2] - die[0]))
        axis.legend(fontsize=6, loc="upper center", bbox_to_anchor=(0.5, -0.16 if wide else -0.13), ncol=2,
                    frameon=False)
        bar = figure.colorbar(image, ax=axis, fraction=0.035 if wide else 0.046, pad=0.02)
        bar.set_label("static drop (mV)", fontsize=7)
        bar.ax.tick_params(labelsize=6)
    figure.suptitle(f"{args.level} {args.mode}: static IR drop, sign-off run {args.run_name}", fontsize=9)
    figure.tight_layout()

    # A palette of 64 colours keeps the picture to a few tens of kB.
    buffer = io.BytesIO()
    figure.savefig(buffer, format="png")
    plt.close(figure)
    buffer.seek(0)
    picture = Image.open(buffer).convert("RGB").quantize(colors=64)
    notes = PngInfo()
    notes.add_text("Comment", f"Generated by scripts/ir_map.py from sign-off run {args.run_name}")
    picture.save(args.output, optimize=True, pnginfo=notes)
    for net, xs, ys, drops, worst, percent, _ in panels:
        print(f"{args.output}: {net} worst {drops[worst]:.2f} mV ({percent:.2f}%) at ({xs[worst]:.1f}, {ys[worst]:.1f}) um,"
              f" run {args.run_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True, help="sign-off run folder with ir/ and layout/")
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--level", required=True, choices=sorted(BIN_UM))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--bumps", help="bump sources of the top; without it the level's M6 pins are drawn")
    parser.add_argument("--block-lef", help="abstract of the slice, to outline the slices at the top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        draw(args)
    except MapError as error:
        sys.exit(f"ir map: {error}")


if __name__ == "__main__":
    main()
