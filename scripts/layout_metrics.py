#!/usr/bin/env python3
# ============================================================================
# layout_metrics.py : utilization, channels, hold buffers, SLVT share, outline
# ============================================================================
"""Measure a placed or routed DEF against the specification's layout targets.

Exits 0 when every figure meets its bar, 1 on a miss, and 2 when an input
can't be read completely.
"""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_TARGET    = 0.54
UTILIZATION_TOLERANCE = 0.03
MAX_CHANNEL_UM        = 12.0
MAX_HOLD_AREA_SHARE   = 0.10
MAX_SLVT_SHARE        = 0.32
OUTLINE_RATIO         = 1.5
OUTLINE_TOLERANCE     = 0.01

# Hold buffers of the flow's repair (holdN) and of the top's routed ECO in
# shift mode (shift_holdN)
HOLD_BUFFER_NAME = re.compile(r"(shift_)?hold\d+$")

# Plain sides of a macro (no pins) that face a logic region of the
# floorplan rather than a channel: instance pattern, side and region.
LOGIC_REGIONS = {
    "csc_bank": [
        ("u_tag*", "north", "lookup logic beside the half-height tag macro"),
        ("u_tag*", "south", "lookup logic beside the half-height tag macro"),
        ("u_data0*", "west", "the lookup pins' buffer strip"),
        ("u_data3*", "east", "lookup port registers and logic"),
    ],
    "csc_dir": [],
    "csc_top": [
        ("u_bank*", "east", "east strip, response registers"),
        ("u_dir", "west", "middle band, fill port and register logic"),
        ("u_dir", "east", "middle band, staging logic"),
        ("u_staging*", "north", "middle band's north logic row"),
        ("u_staging*", "south", "middle band's south logic row"),
        ("u_staging*", "east", "east strip, memory link registers"),
    ],
}

PARTITIONS = ("csc_bank", "csc_dir")
SIDES      = ("west", "east", "south", "north")
OPPOSITE   = {"west": "east", "east": "west", "south": "north", "north": "south"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    """Size, class and signal pin sides of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_is_signal = True
        definitions = False
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ;").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) >= 2:
                    master = {"class": "", "size": None, "pins": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError("%s: unparsed SIZE line: %s" % (path, line.strip()))
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pin_is_signal = True
                elif words[0] == "USE" and pin is not None:
                    pin_is_signal = words[1] not in ("POWER", "GROUND")
                elif words[0] == "RECT" and pin is not None and pin_is_signal:
                    try:
                        master["pins"].append(tuple(float(value) for value in words[1:5]))
                    except ValueError:
                        raise InputError("%s: unparsed RECT line: %s" % (path, line.strip()))
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError("LEF macro %s has no SIZE" % name)
    return masters


def pin_sides(master):
    """Edges of an unrotated macro that carry signal pins, each pin on the edge nearest to it."""
    width, height = master["size"]
    sides = set()
    for x1, y1, x2, y2 in master["pins"]:
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        sides.add(min(distances, key=distances.get))
    return sides


def orient_side(side, orientation):
    """Where an edge of the unrotated macro lies after placement."""
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"south": "north", "north": "south"}
    rotate_90 = {"west": "south", "south": "east", "east": "north", "north": "west"}
    if orientation == "N":
        return side
    if orientation == "FN":
        return mirror_x.get(side, side)
    if orientation == "FS":
        return mirror_y.get(side, side)
    if orientation == "S":
        return OPPOSITE[side]
    if orientation == "W":
        return rotate_90[side]
    if orientation == "E":
        return OPPOSITE[rotate_90[side]]
    if orientation == "FW":
        return mirror_x.get(rotate_90[side], rotate_90[side])
    if orientation == "FE":
        return mirror_y.get(rotate_90[side], rotate_90[side])
    raise InputError("unknown orientation %s" % orientation)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED  = re.compile(r"\+\s+UNPLACED\b")


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError("%s: no UNITS DISTANCE MICRONS line" % path)
    units = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise InputError("%s: no DIEAREA" % path)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) != 2:
        raise InputError("%s: DIEAREA is not a rectangle of two points: %s" % (path, die.group(0).strip()))
    (x1, y1), (x2, y2) = points
    die = (int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units)

    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        match = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
        if not match:
            raise InputError("%s: unparsed ROW line: %s" % (path, line.strip()))
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x, step_x / units))
    if not rows:
        raise InputError("%s: no ROW lines" % path)

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("%s: no COMPONENTS section" % path)
    expected = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise InputError("%s: unparsed component: %s" % (path, statement[:120]))
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            what = "unplaced" if UNPLACED.search(rest) else "unparsed"
            raise InputError("%s: %s component: %s" % (path, what, statement[:120]))
        status, x, y, orientation = place.groups()
        components.append({"name": name.replace("\\", ""), "master": master,
                           "x": int(x) / units, "y": int(y) / units, "orientation": orientation})
    if len(components) != expected:
        raise InputError("%s: COMPONENTS says %d, read %d" % (path, expected, len(components)))
    return {"die": die, "rows": rows, "components": components}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, text):
        print("%-5s %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.failures += 1

    def note(self, text):
        print("      %s" % text)


def core_box(design, masters):
    """The bounding box of the rows and the macros, which is the core: rows
    stop at a macro's keep-out where the macro stands at the core's edge."""
    site_height = 0.27
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + site_height
    for component in design["components"]:
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            box = macro_box(component, masters)
            x1, y1 = min(x1, box[0]), min(y1, box[1])
            x2, y2 = max(x2, box[2]), max(y2, box[3])
    return (x1, y1, x2, y2)


def classify(design, masters):
    """Split the components into macros, taps, fill and standard cells."""
    groups = {"macro": [], "tap": [], "fill": [], "cell": []}
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise InputError("no LEF macro for master %s (instance %s)"
                             % (component["master"], component["name"]))
        kind = master["class"]
        if kind.startswith(("BLOCK", "RING", "PAD")):
            groups["macro"].append(component)
        elif kind == "CORE WELLTAP":
            groups["tap"].append(component)
        elif kind == "CORE SPACER":
            groups["fill"].append(component)
        else:
            groups["cell"].append(component)
    return groups


def area(components, masters):
    return sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components)


def check_utilization(report, level, design, masters, groups):
    core = core_box(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = area(groups["cell"], masters) + area(groups["tap"], masters)
    macros = area(groups["macro"], masters)
    utilization = (cells + macros) / core_area
    if level in PARTITIONS:
        low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
        high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
        report.judge(low <= utilization <= high,
                     "utilization %.1f%% ((%.0f um2 of cells and taps + %.0f um2 of macros) / %.0f um2 of core),"
                     " bar %.0f%% +/- %.0f points" % (100 * utilization, cells, macros, core_area,
                                                      100 * UTILIZATION_TARGET, 100 * UTILIZATION_TOLERANCE))
    else:
        report.note("utilization %.1f%% (the partitions count as macros), no bar at the top" % (100 * utilization))
    report.note("cell density outside the macros %.1f%% (%.0f um2 over %.0f um2)"
                % (100 * cells / (core_area - macros), cells, core_area - macros))


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def nearest(box, side, others, core):
    """Distance from one side of a box to the next macro or the core edge."""
    x1, y1, x2, y2 = box
    best = None
    for name, (ox1, oy1, ox2, oy2) in others:
        if side in ("west", "east"):
            if min(y2, oy2) - max(y1, oy1) <= 0:
                continue
            gap = x1 - ox2 if side == "west" else ox1 - x2
        else:
            if min(x2, ox2) - max(x1, ox1) <= 0:
                continue
            gap = y1 - oy2 if side == "south" else oy1 - y2
        if gap >= -1e-6 and (best is None or gap < best[1]):
            best = (name, gap)
    edge = {"west": x1 - core[0], "east": core[2] - x2, "south": y1 - core[1], "north": core[3] - y2}[side]
    if best is None or edge < best[1]:
        best = ("core edge", edge)
    return best


def region_of(level, name, side):
    for pattern, region_side, region in LOGIC_REGIONS.get(level, []):
        if region_side == side and fnmatch.fnmatchcase(name, pattern):
            return region
    return None


def check_channels(report, level, design, masters, groups):
    core = core_box(design, masters)
    macros = [(c["name"], c, macro_box(c, masters)) for c in groups["macro"]]
    if not macros:
        report.note("no macros, so no channels")
        return
    boxes = [(name, box) for name, _, box in macros]
    seen = set()
    for name, component, box in macros:
        master = masters[component["master"]]
        own_pins = {orient_side(side, component["orientation"]) for side in pin_sides(master)}
        others = [entry for entry in boxes if entry[0] != name]
        for side in SIDES:
            neighbour, gap = nearest(box, side, others, core)
            key = tuple(sorted([(name, side), (neighbour, OPPOSITE[side])]))
            if key in seen:
                continue
            seen.add(key)

            facing = side in own_pins
            if neighbour != "core edge":
                other = next(c for n, c, _ in macros if n == neighbour)
                other_pins = {orient_side(s, other["orientation"]) for s in pin_sides(masters[other["master"]])}
                facing = facing or OPPOSITE[side] in other_pins
            text = "%s %s to %s: %.2f um" % (name, side, neighbour, gap)
            if facing:
                report.note("%s, pin channel (pins face it), no bar" % text)
                continue
            region = region_of(level, name, side) or (
                neighbour != "core edge" and region_of(level, neighbour, OPPOSITE[side]))
            if region:
                report.note("%s, %s (a logic region, not a channel)" % (text, region))
            else:
                report.judge(gap <= MAX_CHANNEL_UM + 1e-6, "%s, plain channel, bar %.0f um" % (text, MAX_CHANNEL_UM))


def check_hold_buffers(report, masters, groups):
    cells = groups["cell"]
    holds = [c for c in cells if HOLD_BUFFER_NAME.match(c["name"])]
    cell_area = area(cells, masters)
    hold_area = area(holds, masters)
    share = hold_area / cell_area if cell_area else 0.0
    report.judge(share < MAX_HOLD_AREA_SHARE,
                 "hold buffers %.2f%% of cell area (%.2f of %.2f um2 in %d buffers), bar under %.0f%%"
                 % (100 * share, hold_area, cell_area, len(holds), 100 * MAX_HOLD_AREA_SHARE))


def check_slvt(report, masters, groups):
    cells = groups["cell"]
    slvt = [c for c in cells if c["master"].endswith("_SL")]
    share = len(slvt) / len(cells) if cells else 0.0
    report.judge(share <= MAX_SLVT_SHARE,
                 "SLVT share %.1f%% of cells (%d of %d, taps, fill and macros left out), bar %.0f%%"
                 % (100 * share, len(slvt), len(cells), 100 * MAX_SLVT_SHARE))
    report.note("SLVT share of cell area %.1f%%" % (100 * area(slvt, masters) / area(cells, masters)
                                                     if cells else 0.0))


def check_outline(report, design):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    ratio = height / width
    report.judge(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE,
                 "outline %.1f x %.1f um, height over width %.3f, bar %.1f +/- %.2f with the long side north-south"
                 % (width, height, ratio, OUTLINE_RATIO, OUTLINE_TOLERANCE))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LOGIC_REGIONS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as partition views")
    args = parser.parse_args()

    print("Layout metrics of %s: %s" % (args.level, args.def_file))
    try:
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef
        if not glob.glob(os.path.join(args.lef_dir, "*.lef")):
            raise InputError("no LEF files in %s" % args.lef_dir)
        for path in args.lef:
            if not os.path.isfile(path):
                raise InputError("no LEF file %s" % path)
        if not os.path.isfile(args.def_file):
            raise InputError("no DEF file %s" % args.def_file)
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        groups = classify(design, masters)
    except (InputError, OSError, ValueError) as error:
        print("ERROR %s" % error)
        print("LAYOUT METRICS ERROR")
        return 2

    report = Report()
    if not groups["cell"]:
        report.judge(False, "standard cells placed (none found)")
    else:
        check_utilization(report, args.level, design, masters, groups)
        check_channels(report, args.level, design, masters, groups)
        check_hold_buffers(report, masters, groups)
        check_slvt(report, masters, groups)
    if args.level == "csc_top":
        check_outline(report, design)

    print("LAYOUT METRICS %s: %d failed" % ("PASS" if report.failures == 0 else "FAIL", report.failures))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
