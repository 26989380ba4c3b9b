#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : flat timing figures against the specification
# ============================================================================
# Usage: flat_summary.py SLOW_LOG FAST_LOG [--latency-clk PS] [--latency-reg PS]
#                        [--skew PS]
#
# Setup is judged at SS, hold at both corners, insertion delay and skew at SS
# on the arrivals without derates at every flip-flop and SRAM clock pin
# ("FLAT sinks" lines of the timing script; the divider's flip-flop is no
# sink). The port budgets' reference register of each clock must be one of
# the top's own ("FLAT reference" lines), as in the route stages and
# sign-off. A missing log, a missing figure or a line that cannot be read
# fails the check (exit 2); a figure past its bar or a reference register
# inside a partition fails it too (exit 1).

import argparse
import re
import sys


class InputError(Exception):
    pass


def parse(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if f"FLAT corner {corner}" not in lines or "FLAT end" not in lines:
        raise InputError(f"{path}: no complete {corner} report")

    figures = {"latency": {}, "sinks": {}, "reference": {}}
    clock = None
    edge = None
    for line in lines:
        words = line.split()
        if line.startswith("worst slack max"):
            figures["setup"] = float(words[3])
        elif line.startswith("worst slack min"):
            figures["hold"] = float(words[3])
        elif line.startswith("tns max"):
            figures["tns"] = float(words[2])
        elif line.startswith("FLAT sinks "):
            try:
                figures["sinks"][words[2]] = (int(words[3]), float(words[4]), float(words[5]),
                                              words[6], words[7])
            except (ValueError, IndexError):
                raise InputError(f"{path}: unreadable sinks line: {line}")
        elif line.startswith("FLAT reference "):
            if len(words) != 4:
                raise InputError(f"{path}: unreadable reference line: {line}")
            figures["reference"][words[2]] = words[3]
        elif line.startswith("Clock ") and len(words) == 2:
            clock = words[1]
            edge = None
        elif line in ("rise -> rise", "fall -> fall"):
            edge = line.split()[0]
        elif clock and edge and len(words) == 3 and words[2] == "latency":
            try:
                low, high = float(words[0]), float(words[1])
            except ValueError:
                raise InputError(f"{path}: unreadable latency line: {line}")
            entry = figures["latency"].setdefault(clock, [low, high])
            entry[0] = min(entry[0], low)
            entry[1] = max(entry[1], high)
    for key in ("setup", "hold", "tns"):
        if key not in figures:
            raise InputError(f"{path}: no '{key}' figure")
    for clock in ("clk", "clk_reg"):
        if clock not in figures["sinks"]:
            raise InputError(f"{path}: no sinks line of {clock}")
        if clock not in figures["reference"]:
            raise InputError(f"{path}: no reference line of {clock}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--latency-clk", type=float, default=595.0)
    parser.add_argument("--latency-reg", type=float, default=714.0)
    parser.add_argument("--skew", type=float, default=100.0)
    arguments = parser.parse_args()

    try:
        slow = parse(arguments.slow, "slow")
        fast = parse(arguments.fast, "fast")
    except InputError as error:
        print(f"FLAT ERROR {error}")
        return 2

    checks = []
    checks.append(("setup WNS at SS", slow["setup"], ">=", 0.0))
    checks.append(("hold WNS at SS", slow["hold"], ">=", 0.0))
    checks.append(("hold WNS at FF", fast["hold"], ">=", 0.0))
    count, low, high, low_pin, high_pin = slow["sinks"]["clk"]
    checks.append(("clk insertion delay at SS (latest)", high, "<=", arguments.latency_clk))
    checks.append(("clk skew at SS (latest - earliest)", high - low, "<=", arguments.skew))
    checks.append(("clk_reg insertion delay at SS (latest)", slow["sinks"]["clk_reg"][2], "<=",
                   arguments.latency_reg))
    # A partition's flip-flop sits one level down, behind its instance name
    references = []
    for corner, figures in (("SS", slow), ("FF", fast)):
        for clock, pin in sorted(figures["reference"].items()):
            instance = pin.rsplit("/", 1)[0]
            references.append((f"{clock} port reference at {corner}", pin, "/" not in instance))

    failed = 0
    print(f"setup TNS at SS {slow['tns']:.1f} ps; clk at SS: {count} sinks, {low:.1f} ps ({low_pin}) "
          f"to {high:.1f} ps ({high_pin})")
    for name, value, relation, bar in checks:
        good = value >= bar if relation == ">=" else value <= bar
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:40s} {value:9.1f} ps  ({relation} {bar:.1f})")
    for name, pin, good in references:
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:40s} {pin} ({'top' if good else 'inside a partition'})")
    total = len(checks) + len(references)
    print(f"FLAT {'PASS' if failed == 0 else 'FAIL'}: {total - failed} of {total} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
