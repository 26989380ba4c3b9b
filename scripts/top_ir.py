#!/usr/bin/env python3
# ============================================================================
# top_ir.py : inputs and verdict of the top's drop check
# ============================================================================
# Usage: top_ir.py inputs --bumps TOML --limits TOML --partition LEVEL=REPORT...
#                         --cell-power TSV --out DIR
#        top_ir.py summary --out DIR
#
# A missing or unreadable input, or a voltage line that cannot be read, fails
# the check (exit 2); a drop past its limit fails it too (exit 1).

import argparse
import csv
import json
import os
import sys
import tomllib

NETS = ("VDD", "VSS")

# Drop check at the typical corner (specification, section 11)
SUPPLY_V = 0.7

# Side of the square source at each bump point, the width of an M9 strap
SOURCE_UM = 1.6


class InputError(Exception):
    pass


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")


def figure(report, path, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no figure {name}")


# ============================================================================
# Inputs
# ============================================================================
def write_inputs(arguments):
    os.makedirs(arguments.out, exist_ok=True)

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

    top_limits = load_toml(arguments.limits)
    try:
        top_limit = float(top_limits["limits"]["ir_drop_pct"])
        macro_mw = dict(top_limits["power"]["macro_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{arguments.limits}: no [limits] ir_drop_pct or [power] macro_mw")

    partitions = {}
    for entry in arguments.partition:
        level, _, path = entry.partition("=")
        if not os.path.isfile(path):
            raise InputError(f"{path}: no sign-off report of {level}")
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            raise InputError(f"{path}: {error}")
        level_limits = load_toml(os.path.join(os.path.dirname(arguments.limits), f"{level}.limits.toml"))
        try:
            level_limit = float(level_limits["limits"]["ir_drop_pct"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{level}.limits.toml: no [limits] ir_drop_pct")
        partitions[level] = {"power_w": figure(report, path, "power_mw") / 1000.0,
                             "own_mv": figure(report, path, "ir_drop_mv"),
                             "own_pct": figure(report, path, "ir_drop_pct"),
                             "limit_pct": level_limit,
                             "verdict": report.get("verdict", "none")}

    if not os.path.isfile(arguments.cell_power):
        raise InputError(f"{arguments.cell_power}: no power run of the top")

    settings = {"supply_v": SUPPLY_V, "limit_pct": top_limit, "partitions": partitions}
    with open(os.path.join(arguments.out, "inputs.json"), "w") as handle:
        json.dump(settings, handle, indent=2)

    power = " ".join(f"{level} {values['power_w']:.9g}" for level, values in partitions.items())
    macros = " ".join(f"{name} {float(value) / 1000.0:.9g}" for name, value in macro_mw.items())
    with open(os.path.join(arguments.out, "inputs.tcl"), "w") as handle:
        handle.write(f"# Written by scripts/top_ir.py\n"
                     f"set supply_voltage {SUPPLY_V}\n"
                     f"set partition_power {{{power}}}\n"
                     f"set macro_power {{{macros}}}\n"
                     f"set cell_power_file {os.path.abspath(arguments.cell_power)}\n")
    for level, values in partitions.items():
        print(f"top-ir partition {level}: {values['power_w'] * 1000:.2f} mW, own drop "
              f"{values['own_mv']:.2f} mV ({values['own_pct']:.2f} %), sign-off {values['verdict']}")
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

    misses = 0
    for net in NETS:
        rows = read_voltages(os.path.join(arguments.out, f"{net}.voltage.csv"), net, supply)
        drop, name, x, y = max(rows)
        percent = 100.0 * drop / supply
        status = "met" if percent <= limit else "MISSED"
        misses += status != "met"
        print(f"top-ir {net} worst {drop * 1000:.2f} mV ({percent:.2f} %, limit {limit:g} %) "
              f"at {name} ({x:.3f}, {y:.3f}) {status}")

        for (instance, rail), load in sorted(loads.items()):
            if rail != net:
                continue
            prefix = f"top_ir_load_{instance}_{net}_"
            found = [row for row in rows if row[1].startswith(prefix)]
            if len(found) != load["count"]:
                raise InputError(f"{net}: {len(found)} voltages for {load['count']} loads of {instance}")
            # The sum bounds the drop at the partition's cells, whose worst
            # point need not lie under the top's. Each level is judged on its
            # own share, so the sum is shown against the hierarchy's limit
            # and not judged here.
            partition = settings["partitions"][load["level"]]
            drop, name, x, y = max(found)
            stack_mv = drop * 1000 + partition["own_mv"]
            stack_pct = 100.0 * stack_mv / 1000 / supply
            print(f"top-ir {net} {instance} at its pins {drop * 1000:.2f} mV ({100 * drop / supply:.2f} %) "
                  f"at ({x:.3f}, {y:.3f}), own {partition['own_mv']:.2f} mV, sum {stack_mv:.2f} mV "
                  f"({stack_pct:.2f} %, hierarchy {limit + partition['limit_pct']:g} %)")

    print("TOP IR FAIL" if misses else "TOP IR PASS")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--bumps", required=True)
    inputs.add_argument("--limits", required=True)
    inputs.add_argument("--partition", action="append", required=True)
    inputs.add_argument("--cell-power", required=True)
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
