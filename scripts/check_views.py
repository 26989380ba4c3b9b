#!/usr/bin/env python3
# ============================================================================
# check_views.py : every hand-off view present, whole and of its level
# ============================================================================

"""Check that each level's hand-off views exist, are not empty and hold their level."""

import argparse
import os
import re
import sys

CORNERS = ('slow', 'typical', 'fast')
MODES = ('func', 'shift')

# Layers that a level's abstract obstructs
OBSTRUCTED = {
    'csc_top': [f'M{index}' for index in range(1, 8)],
    'csc_bank': [f'M{index}' for index in range(1, 7)],
    'csc_dir': [f'M{index}' for index in range(1, 7)],
}


def head(path, size=1 << 16):
    with open(path, 'rb') as handle:
        return handle.read(size).decode('utf-8', 'replace')


def tail(path, size=1 << 16):
    with open(path, 'rb') as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode('utf-8', 'replace')


def check_gds(level, path):
    data = open(path, 'rb').read(4)
    # A stream begins with its HEADER record (length 6, type 0x00 0x02)
    if data != b'\x00\x06\x00\x02':
        return 'no GDS header'
    return None


def check_lef(level, path):
    text = open(path).read()
    if not re.search(rf'^MACRO {level}\s*$', text, re.M):
        return f'no MACRO {level}'
    if not re.search(r'^\s+SIZE [\d.]+ BY [\d.]+ ;', text, re.M):
        return 'no SIZE'
    signals = re.findall(r'^\s+USE SIGNAL ;', text, re.M)
    if not signals:
        return 'no signal pin'
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = re.search(rf'^\s+PIN {net}\n(.*?)^\s+END {net}', text, re.M | re.S)
        if not pin or f'USE {use} ;' not in pin.group(1) or 'RECT' not in pin.group(1):
            return f'no supply pin {net}'
    obstruction = re.search(r'^\s+OBS\n(.*?)^\s+END\s*$', text, re.M | re.S)
    if not obstruction:
        return 'no obstructions'
    metals = sorted(set(re.findall(r'LAYER (M\d) ;', obstruction.group(1))))
    if metals != sorted(OBSTRUCTED[level]):
        return f'obstructions on {" ".join(metals)}, expected {" ".join(OBSTRUCTED[level])}'
    return None


def check_lib(level, path, corner):
    text = head(path)
    if not re.search(rf'library\s*\(\s*"?{level}_{corner}"?\s*\)', text):
        return f'no library {level}_{corner}'
    if not re.search(rf'cell\s*\(\s*"?{level}"?\s*\)', open(path).read()):
        return f'no cell {level}'
    return None


def check_netlist(level, path):
    if not re.search(rf'^module {level}\b', open(path).read(), re.M):
        return f'no module {level}'
    return None


def check_spef(level, path):
    text = head(path)
    if not text.startswith('*SPEF'):
        return 'no SPEF header'
    if not re.search(rf'^\*DESIGN "?{level}"?', text, re.M):
        return f'not the parasitics of {level}'
    if '*D_NET' not in tail(path):
        return 'no net'
    return None


def check_sdc(level, path, mode):
    text = open(path).read()
    period = re.search(r'create_clock -name clk -period ([\d.]+)', text)
    if not period:
        return 'no clock clk'
    shift = float(period.group(1)) == 10000
    if shift != (mode == 'shift'):
        return f'clk period {period.group(1)} is not the {mode} mode period'
    return None


def views(level):
    """(file name, checker) of each view of a level"""
    yield f'{level}.gds', check_gds
    yield f'{level}.lef', check_lef
    yield f'{level}.v', check_netlist
    for corner in CORNERS:
        yield f'{level}_{corner}.lib', lambda level, path, corner=corner: check_lib(level, path, corner)
        yield f'{level}_{corner}.spef', check_spef
    for mode in MODES:
        yield f'{level}_{mode}.sdc', lambda level, path, mode=mode: check_sdc(level, path, mode)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('views', help='the folder that holds a folder for each level')
    parser.add_argument('levels', nargs='+')
    arguments = parser.parse_args()

    faults = 0
    for level in arguments.levels:
        for name, checker in views(level):
            path = os.path.join(arguments.views, level, name)
            if not os.path.exists(path):
                fault = 'missing'
            elif os.path.getsize(path) == 0:
                fault = 'empty'
            else:
                try:
                    fault = checker(level, path)
                except (OSError, UnicodeDecodeError) as error:
                    fault = f'unreadable ({error})'
            if fault:
                faults += 1
                print(f'FAIL {level}/{name}: {fault}')
            else:
                print(f'ok   {level}/{name} ({os.path.getsize(path):,} bytes)')

    total = sum(len(list(views(level))) for level in arguments.levels)
    print(f'views: {total - faults} of {total} whole')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
