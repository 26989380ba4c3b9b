#!/usr/bin/env python3
# ============================================================================
# top_ir.py : inputs and verdict of the top's drop check
# ============================================================================
# Usage: top_ir.py inputs --bumps TOML --limits TOML --partition LEVEL=DIR...
#                         --layout LEVEL=DEF... --view LEVEL=LEF... --lef LEF...
#                         [--figures TOML] --cell-power TSV --out DIR
#        top_ir.py summary --out DIR
#
# A missing or unreadable input fails the check (exit 2), and so does a drop
# past its limit under either solver (exit 1).

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
SOLVERS = ("router", "openroad")

# Drop check at the typical corner (specification, section 11)
SUPPLY_V = 0.7

# Side of the square source at each bump point, the width of an M9 strap
SOURCE_UM = 1.6

# Spacing of the points that spread an SRAM's power over its outline
SRAM_STEP_UM = 1.0


class InputError(Exception):
    pass


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no {what}")
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error}")


def figure(report, path, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no figure {name}")


def pairs(entries, option):
    found = {}
    for entry in entries or []:
        level, _, value = entry.partition("=")
        if not level or not value:
            raise InputError(f"{option} {entry}: expected LEVEL=PATH")
        found[level] = value
    return found


def plain_name(name):
    """An instance name as the power run writes it, without the DEF's escapes."""
    return name.replace("\\", "")


# ============================================================================
# Layout files
# ============================================================================
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def view_straps(path, level):
    """Supply pin rectangles of a partition's LEF view, in its own microns."""
    text = read_text(path, f"LEF view of {level}")
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path}: no MACRO {level}")
    straps = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", macro.group(1), re.M | re.S)
        if not pin:
            raise InputError(f"{path}: {level} has no pin {net}")
        layer = None
        for words in (line.split() for line in pin.group(1).splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                straps.setdefault(net, []).append((layer, x0, y0, x1, y1))
        if not straps.get(net):
            raise InputError(f"{path}: pin {net} of {level} has no rectangle")
    return straps


def placements(path, level):
    """Master, lower left corner and orientation of every placed instance."""
    text = read_text(path, f"routed DEF of {level}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path}: no units or COMPONENTS")
    scale = float(units.group(1))
    found = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for match in pattern.finditer(section.group(1)):
        name, master, x, y, orientation = match.groups()
        found[plain_name(name)] = (master, int(x) / scale, int(y) / scale, orientation)
    if not found:
        raise InputError(f"{path}: no placed component")
    return found


def instance_power(path, what):
    """Master and total power in watts of each instance of a power run."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no power run of {what}")
    found = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if not header or header[0] != "instance" or len(header) < 6 or header[5] != "total_w":
            raise InputError(f"{path}: no instance and total_w columns")
        for row in rows:
            try:
                found[row[0]] = (row[1], float(row[5]))
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable line: {' '.join(row)}")
    if not found:
        raise InputError(f"{path}: no instance")
    return found


# ============================================================================
# Partition loads
# ============================================================================
class Rail:
    """The pin straps of one rail, cut into pieces of about the load pitch."""

    def __init__(self, rectangles, pitch):
        self.pieces = []
        for layer, x0, y0, x1, y1 in rectangles:
            along_x = x1 - x0 >= y1 - y0
            span = (x1 - x0) if along_x else (y1 - y0)
            count = max(1, round(span / pitch))
            for piece in range(count):
                middle = (piece + 0.5) * span / count
                if along_x:
                    centre = (x0 + middle, (y0 + y1) / 2)
                else:
                    centre = ((x0 + x1) / 2, y0 + middle)
                self.pieces.append({"layer": layer, "x": centre[0], "y": centre[1],
                                    "box": (x0, y0, x1, y1), "along_x": along_x,
                                    "start": x0 if along_x else y0, "span": span, "count": count,
                                    "index": piece, "watts": 0.0})
        self.straps = sorted({piece["box"]: piece for piece in self.pieces}.values(),
                             key=lambda piece: piece["box"])
        self.first = {}
        for position, piece in enumerate(self.pieces):
            self.first.setdefault(piece["box"], position)

    def nearest(self, x, y):
        """The piece of the nearest strap that lies across or along (x, y)."""
        best = None
        for strap in self.straps:
            x0, y0, x1, y1 = strap["box"]
            distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
            if best is None or distance < best[0]:
                best = (distance, strap)
        strap = best[1]
        along = x if strap["along_x"] else y
        index = int((along - strap["start"]) / strap["span"] * strap["count"])
        index = min(max(index, 0), strap["count"] - 1)
        return self.pieces[self.first[strap["box"]] + index]


def partition_loads(level, straps, layout, cells, sizes, macro_w, power_w, pitch):
    """Loads on the pin straps, each with the power of the cells nearest it.

    Each cell's power from the partition's power run stands at the cell's
    middle and goes to the nearest piece of each rail. An SRAM's power, with
    the figure that sign-off adds for it, is spread evenly over its outline,
    because the macro's M4 supply rails cover it and reach every pin strap
    that crosses it. The total is then scaled to the partition's power
    figure.
    """
    rails = {net: Rail(straps[net], pitch) for net in NETS}
    missing = [name for name, (_, watts) in cells.items() if watts > 0 and name not in layout]
    if missing:
        raise InputError(f"{level}: {len(missing)} instances of the power run are not placed, "
                         f"such as {missing[0]}")

    points = []
    sram_w = 0.0
    for name, (master, watts) in cells.items():
        if name not in layout:
            continue
        placed_master, x, y, orientation = layout[name]
        watts += macro_w.get(placed_master, 0.0)
        if watts <= 0:
            continue
        if placed_master not in sizes:
            raise InputError(f"{level}: no LEF size of {placed_master}")
        width, height = sizes[placed_master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if placed_master in macro_w:
            sram_w += watts
            columns = max(1, round(width / SRAM_STEP_UM))
            rows = max(1, round(height / SRAM_STEP_UM))
            share = watts / (columns * rows)
            for column in range(columns):
                for row in range(rows):
                    points.append((x + (column + 0.5) * width / columns,
                                   y + (row + 0.5) * height / rows, share))
        else:
            points.append((x + width / 2, y + height / 2, watts))

    total = sum(watts for _, _, watts in points)
    if total <= 0:
        raise InputError(f"{level}: the power run gives no power")
    scale = power_w / total
    for net, rail in rails.items():
        for x, y, watts in points:
            rail.nearest(x, y)["watts"] += watts * scale
    return rails, total, sram_w * scale


# ============================================================================
# Inputs
# ============================================================================
def write_sources(arguments):
    bumps = load_toml(arguments.bumps)
    for net, volts in zip(NETS, (SUPPLY_V, 0.0)):
        try:
            points = bumps["power"]["sources"][net]
        except KeyError:
            raise InputError(f"{arguments.bumps}: no sources.{net}")
        if not points:
            raise InputError(f"{arguments.bumps}: sources.{net} is empty")
        lines = []
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise InputError(f"{arguments.bumps}: unreadable source {point} of {net}")
            lines.append(f"{float(point[1]):.3f}, {float(point[2]):.3f}, {SOURCE_UM}, {volts}")
        with open(os.path.join(arguments.out, f"{net}.vsrc"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"top-ir sources {net}: {len(points)} points")


def partition_figures(level, folder, figures, figures_path):
    """Power and own drop of a partition, from its sign-off or the figures file."""
    if figures is not None:
        try:
            values = figures[level]
            own_pct = float(values["ir_drop_pct"])
            return {"power_w": float(values["power_mw"]) / 1000.0,
                    "own_mv": own_pct / 100.0 * SUPPLY_V * 1000.0, "own_pct": own_pct,
                    "source": f"{os.path.basename(figures_path)} ({values.get('run', 'no run named')})"}
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{figures_path}: no power_mw and ir_drop_pct of {level}")
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path}: no sign-off report of {level}")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    return {"power_w": figure(report, path, "power_mw") / 1000.0,
            "own_mv": figure(report, path, "ir_drop_mv"),
            "own_pct": figure(report, path, "ir_drop_pct"),
            "source": f"sign-off {report.get('verdict', 'no verdict')}"}


def write_inputs(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    write_sources(arguments)

    top_limits = load_toml(arguments.limits)
    try:
        top_limit = float(top_limits["limits"]["ir_drop_pct"])
        top_macro_mw = dict(top_limits["power"]["macro_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{arguments.limits}: no [limits] ir_drop_pct or [power] macro_mw")

    folders = pairs(arguments.partition, "--partition")
    layouts = pairs(arguments.layout, "--layout")
    views = pairs(arguments.view, "--view")
    figures = load_toml(arguments.figures) if arguments.figures else None
    sizes = lef_sizes(arguments.lef)

    partitions = {}
    load_lines = []
    for level, folder in folders.items():
        if level not in layouts or level not in views:
            raise InputError(f"{level}: no --layout or --view")
        level_limits = load_toml(os.path.join(os.path.dirname(arguments.limits), f"{level}.limits.toml"))
        try:
            level_limit = float(level_limits["limits"]["ir_drop_pct"])
            macro_w = {name: float(value) / 1000.0
                       for name, value in level_limits.get("power", {}).get("macro_mw", {}).items()}
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{level}.limits.toml: no [limits] ir_drop_pct")

        values = partition_figures(level, folder, figures, arguments.figures)
        cells = instance_power(os.path.join(folder, "power", "instances.tsv"), level)
        rails, run_w, sram_w = partition_loads(level, view_straps(views[level], level),
                                               placements(layouts[level], level), cells, sizes,
                                               macro_w, values["power_w"], arguments.load_pitch)
        for net, rail in rails.items():
            for piece in rail.pieces:
                if piece["watts"] > 0:
                    load_lines.append(f"{level} {net} {piece['layer']} {piece['x']:.4f} {piece['y']:.4f} "
                                      f"{piece['watts']:.6e}")
        values.update({"limit_pct": level_limit, "run_w": run_w, "sram_w": sram_w})
        partitions[level] = values
        print(f"top-ir partition {level}: {values['power_w'] * 1000:.2f} mW from {values['source']} "
              f"(power run {run_w * 1000:.2f} mW with its SRAMs' added figure), SRAMs "
              f"{sram_w * 1000:.2f} mW, own drop {values['own_mv']:.2f} mV ({values['own_pct']:.2f} %)")

    if not os.path.isfile(arguments.cell_power):
        raise InputError(f"{arguments.cell_power}: no power run of the top")

    with open(os.path.join(arguments.out, "partition_loads.txt"), "w") as handle:
        handle.write("\n".join(load_lines) + "\n")
    settings = {"supply_v": SUPPLY_V, "limit_pct": top_limit, "partitions": partitions}
    with open(os.path.join(arguments.out, "inputs.json"), "w") as handle:
        json.dump(settings, handle, indent=2)

    power = " ".join(f"{level} {values['power_w']:.9g}" for level, values in partitions.items())
    macros = " ".join(f"{name} {float(value) / 1000.0:.9g}" for name, value in top_macro_mw.items())
    with open(os.path.join(arguments.out, "inputs.tcl"), "w") as handle:
        handle.write(f"# Written by scripts/top_ir.py\n"
                     f"set supply_voltage {SUPPLY_V}\n"
                     f"set partition_power {{{power}}}\n"
                     f"set macro_power {{{macros}}}\n"
                     f"set cell_power_file {os.path.abspath(arguments.cell_power)}\n"
                     f"set partition_loads_file {os.path.abspath(os.path.join(arguments.out, 'partition_loads.txt'))}\n")
    return 0


# ============================================================================
# Verdict
# ============================================================================
def read_loads(path):
    """Partition instance, level and rail of every load the layout script placed."""
    loads = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 5 or words[0] != "load" or not words[4].isdigit():
            raise InputError(f"{path}: unreadable line: {line}")
        loads[(words[1], words[3])] = {"level": words[2], "count": int(words[4])}
    if not loads:
        raise InputError(f"{path}: no partition loads")
    return loads


def read_voltages(path, net, supply):
    """Drop in volts and place of every instance pin of one net."""
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise InputError(f"{path}: no voltage header")
        for row in reader:
            if len(row) != 6 or row[1] != net:
                raise InputError(f"{path}: unreadable line: {','.join(row)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path}: unreadable line: {','.join(row)}")
            drop = supply - volts if net == "VDD" else volts
            rows.append((drop, row[0], x, y))
    if not rows:
        raise InputError(f"{path}: no instance pins")
    return rows


def summarize(arguments):
    try:
        settings = json.load(open(os.path.join(arguments.out, "inputs.json")))
    except (OSError, ValueError) as error:
        raise InputError(f"inputs.json: {error}")
    supply = settings["supply_v"]
    limit = settings["limit_pct"]
    loads = read_loads(os.path.join(arguments.out, "loads.txt"))

    # Every file is read before any verdict, so that a missing one stops the
    # summary with exit 2 rather than with a partial verdict.
    voltages = {(solver, net): read_voltages(os.path.join(arguments.out, solver, f"{net}.voltage.csv"),
                                             net, supply)
                for solver in SOLVERS for net in NETS}

    misses = 0
    for solver in SOLVERS:
        for net in NETS:
            rows = voltages[(solver, net)]
            drop, name, x, y = max(rows)
            percent = 100.0 * drop / supply
            status = "met" if percent <= limit else "MISSED"
            misses += status != "met"
            print(f"top-ir {solver} {net} worst {drop * 1000:.2f} mV ({percent:.2f} %, limit {limit:g} %) "
                  f"at {name} ({x:.3f}, {y:.3f}) {status}")

            for (instance, rail), load in sorted(loads.items()):
                if rail != net:
                    continue
                prefix = f"top_ir_load_{instance}_{net}_"
                found = [row for row in rows if row[1].startswith(prefix)]
                if len(found) != load["count"]:
                    raise InputError(f"{solver} {net}: {len(found)} voltages for {load['count']} "
                                     f"loads of {instance}")
                # The sum bounds the drop at the partition's cells, whose
                # worst point need not lie under the top's worst load.
                partition = settings["partitions"][load["level"]]
                drop, name, x, y = max(found)
                stack_mv = drop * 1000 + partition["own_mv"]
                stack_pct = 100.0 * stack_mv / 1000 / supply
                stack_limit = limit + partition["limit_pct"]
                status = "met" if stack_pct <= stack_limit else "MISSED"
                misses += status != "met"
                print(f"top-ir {solver} {net} {instance} at its pins {drop * 1000:.2f} mV "
                      f"({100 * drop / supply:.2f} %) at ({x:.3f}, {y:.3f}), own {partition['own_mv']:.2f} mV, "
                      f"sum {stack_mv:.2f} mV ({stack_pct:.2f} %, limit {stack_limit:g} %) {status}")

    print("TOP IR FAIL" if misses else "TOP IR PASS")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--bumps", required=True)
    inputs.add_argument("--limits", required=True)
    inputs.add_argument("--partition", action="append", required=True)
    inputs.add_argument("--layout", action="append", required=True)
    inputs.add_argument("--view", action="append", required=True)
    inputs.add_argument("--lef", action="append", required=True)
    inputs.add_argument("--figures")
    inputs.add_argument("--cell-power", required=True)
    inputs.add_argument("--load-pitch", type=float, default=5.0)
    inputs.add_argument("--out", required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "inputs":
            return write_inputs(arguments)
        return summarize(arguments)
    except InputError as error:
        print(f"top-ir: {error}")
        print("TOP IR FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
