#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan, scan and dont-use list
# ============================================================================
"""Hold a placed DEF and the level's layout settings to the floorplan targets.

Exits 1 on any miss, 2 when an input can't be read.
"""

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
# Utilization is cells, taps and macros over the core. The tolerance allows
# for the port buffers and repair of global placement.
UTILIZATION_TOLERANCE = 0.03
CLOCK_PIN_TOLERANCE_UM = 5.0
MAX_CHANNEL_UM = 12.0

# The middle band holds a logic row of 12 um above and below the directory,
# which carries the fill beat past it (specification, section 7.2), so the
# gap between bank 1 or bank 2 and the directory is a plain channel and a
# logic row.
LOGIC_ROW_UM = 12.0

TARGETS = {
    "csc_bank": {
        "utilization": 0.54,
        # Sized a little denser, so that the top's bank row fits its width
        # (specification, section 7.2)
        "outline_utilization": 0.55,
        "halo_um": 2.0,
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": 2,
        "sides": [("lk_*", "west"), ("rsp_*", "east"), ("*", "south")],
        "clock_edge": "south",
        "clock_middle": False,
        # Macros from west to east: the four data macros in a column with their
        # pins east, then the tag macro
        "macros": [
            ("fakeram_256x128", "FN"),
            ("fakeram_256x128", "FN"),
            ("fakeram_256x128", "FN"),
            ("fakeram_256x128", "FN"),
            ("fakeram_256x64", "FN"),
        ],
        "macro_order": "x",
        # Channels by position above; no two macros' pins face each other. The
        # last data macro's pins face the lookup port registers and the logic
        # beside the tag macro, a logic region and not a channel.
        "pin_channels": [],
        "plain_channels": [(0, 1), (1, 2), (2, 3)],
        "logic_regions": [(3, 4)],
    },
    "csc_dir": {
        "utilization": 0.54,
        "halo_um": 2.0,
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": 2,
        # Stages 0 and 1 of the bank interfaces face north, 2 and 3 south
        "sides": [("cfg_*", "north"), ("dupd_*", "north"), ("dreq_*", "north|south"),
                  ("dch_*", "north|south"), ("*", "south")],
        "clock_edge": "south",
        "clock_middle": True,
        # One macro at each end, pins facing the logic between them
        "macros": [
            ("fakeram_256x128", "FN"),
            ("fakeram_256x128", "N"),
        ],
        "macro_order": "x",
        "pin_channels": [],
        "plain_channels": [],
        "logic_regions": [(0, 1)],
    },
    "csc_top": {
        "utilization": None,
        "halo_um": 2.0,
        "max_layer": "M7",
        "supply_layer": None,
        "chains": 2,
        "sides": [("lk*", "west"), ("fill_*", "west"), ("mem_*", "east"), ("rsp*", "east"),
                  ("s_axi_aresetn", "south"), ("s_axi_*", "north"), ("csr_phase", "north"), ("*", "south")],
        "clock_edge": "south",
        "clock_middle": True,
        # Partitions and staging macros by instance; banks 2 and 3 mirrored
        # about the x axis
        "placed": [
            ("u_bank0", "csc_bank", "N"),
            ("u_bank1", "csc_bank", "N"),
            ("u_bank2", "csc_bank", "FS"),
            ("u_bank3", "csc_bank", "FS"),
            ("u_dir", "csc_dir", "N"),
        ],
        "staging": ("fakeram7_64x256", "N", 2),
        # Plain channels between the banks, and a plain channel with a logic
        # row between the directory and banks 1 and 2
        "channels": [("u_bank0", "u_bank1", "y"), ("u_bank2", "u_bank3", "y")],
        "band_channels": [("u_bank1", "u_dir", "y"), ("u_dir", "u_bank2", "y")],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def statements(section):
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, y / units + 0.27))

    sections = def_sections(text)

    components = {}
    for words in statements(sections["COMPONENTS"]):
        name, master = unescape(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)

    pins = {}
    for words in statements(sections["PINS"]):
        name = unescape(words[0])
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        special = "SPECIAL" in words
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        pins[name] = {"layers": layers, "direction": direction, "special": special, "place": place}

    nets = {}
    for words in statements(sections["NETS"]):
        name = unescape(words[0])
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[1:]))
        nets[name] = [(unescape(inst), pin) for inst, pin in connections]

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_dont_use(path):
    """The level's DONT_USE_CELLS patterns, and whether override sets them."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = re.findall(r"^[ \t]*(override[ \t]+)?(?:export[ \t]+)?DONT_USE_CELLS[ \t]*([?:+]?)=(.*)$", text, re.M)
    if len(found) != 1:
        raise ValueError("%d assignments of DONT_USE_CELLS in %s, expected one" % (len(found), path))
    override, operator, value = found[0]
    patterns = value.split("#")[0].split()
    if operator in ("+", "?") or not patterns or "$" in value:
        raise ValueError("DONT_USE_CELLS in %s is not a plain list of cell patterns" % path)
    return patterns, bool(override)


def read_rtl_cells(directory):
    """Library cells that the RTL instantiates by name, as (cell, instance)."""
    if not os.path.isdir(directory):
        raise OSError("no RTL folder %s" % directory)
    cells = set()
    for path in sorted(glob.glob(os.path.join(directory, "*.sv"))):
        with open(path) as handle:
            cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(", handle.read(), re.M))
    return cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print("%s  %s" % ("pass" if passed else "MISS", text))
        if not passed:
            self.misses += 1


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def check_settings(report, target, settings):
    report.check(settings.get("MAX_ROUTING_LAYER") == target["max_layer"],
                 "routing layers end at %s (MAX_ROUTING_LAYER = %s)"
                 % (target["max_layer"], settings.get("MAX_ROUTING_LAYER")))
    if target["utilization"]:
        sizing = target.get("outline_utilization", target["utilization"])
        utilization = float(settings.get("OUTLINE_UTILIZATION", "nan"))
        report.check(abs(utilization - sizing) < 1e-6,
                     "outline sized for %.1f%% utilization (OUTLINE_UTILIZATION = %s)"
                     % (100 * sizing, settings.get("OUTLINE_UTILIZATION")))
    for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(settings.get(key, "0"))
        report.check(value >= target["halo_um"], "macro keep-out %s = %s um, at least %.1f"
                     % (key, settings.get(key), target["halo_um"]))
    report.check(settings.get("SCAN_CHAINS") == str(target["chains"]),
                 "scan chains set to %d (SCAN_CHAINS = %s)" % (target["chains"], settings.get("SCAN_CHAINS")))


def check_utilization(report, target, design, sizes):
    if not target["utilization"]:
        return
    rows = design["rows"]
    # The core is the box of the rows and the macros, since rows stop at the
    # macros' keep-out where a macro stands at the core's edge
    extents = [tuple(r[:4]) for r in rows] + [box for _, _, _, box in macro_boxes(design, sizes)]
    rows_box = (min(e[0] for e in extents), min(e[1] for e in extents),
                max(e[2] for e in extents), max(e[3] for e in extents))
    core_box_area = (rows_box[2] - rows_box[0]) * (rows_box[3] - rows_box[1])
    used = 0.0
    for master, place in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        used += width * height
    utilization = used / core_box_area
    low = target["utilization"] - UTILIZATION_TOLERANCE
    high = target["utilization"] + UTILIZATION_TOLERANCE
    report.check(low <= utilization <= high,
                 "utilization %.1f%% within %.0f%% +/- %.0f points (cells, taps and macros over %.0f um2 of core)"
                 % (100 * utilization, 100 * target["utilization"], 100 * UTILIZATION_TOLERANCE, core_box_area))


def macro_boxes(design, sizes):
    boxes = []
    for name, (master, place) in design["components"].items():
        if master.startswith(("fakeram", "csc_")):
            width, height = sizes[master]
            x, y, orientation = place
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, master, orientation, (x, y, x + width, y + height)))
    return boxes


def check_top_macros(report, target, design, sizes):
    boxes = macro_boxes(design, sizes)
    by_name = {name: (master, orientation, box) for name, master, orientation, box in boxes}
    for name, master, orientation in target["placed"]:
        found = by_name.get(name)
        report.check(found is not None and found[0] == master and found[1] == orientation,
                     "%s is a %s at %s (found %s)" % (name, master, orientation, found[:2] if found else None))
    master, orientation, count = target["staging"]
    staging = [entry for entry in boxes if entry[1] == master]
    report.check(len(staging) == count and all(entry[2] == orientation for entry in staging),
                 "%d %s at %s, pins towards the staging logic" % (count, master, orientation))
    if len(staging) == count:
        staging.sort(key=lambda entry: entry[3][1])
        stacked = all(abs(staging[i][3][0] - staging[i + 1][3][0]) < 0.01 for i in range(count - 1))
        report.check(stacked, "staging macros stacked")
    channels = [(entry, MAX_CHANNEL_UM, "channel") for entry in target["channels"]]
    channels += [(entry, MAX_CHANNEL_UM + LOGIC_ROW_UM, "channel and logic row")
                 for entry in target.get("band_channels", [])]
    for (first, second, axis), bound, kind in channels:
        if first not in by_name or second not in by_name:
            report.check(False, "%s between %s and %s" % (kind, first, second))
            continue
        low, high = sorted([by_name[first][2], by_name[second][2]], key=lambda box: box[0 if axis == "x" else 1])
        gap = high[0] - low[2] if axis == "x" else high[1] - low[3]
        report.check(0 < gap <= bound + 1e-6,
                     "%s between %s and %s is %.2f um, at most %.0f" % (kind, first, second, gap, bound))
    die = design["die"]
    for name, master, orientation, box in boxes:
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.check(inside, "%s inside the die" % name)
    return boxes


def check_macros(report, target, design, sizes):
    if "placed" in target:
        return check_top_macros(report, target, design, sizes)
    boxes = macro_boxes(design, sizes)
    axis = 0 if target["macro_order"] == "x" else 1
    boxes.sort(key=lambda entry: entry[3][axis])
    found = [(master, orientation) for _, master, orientation, _ in boxes]
    report.check(found == target["macros"],
                 "macros and orientations in %s order: %s" % (target["macro_order"], found))
    die = design["die"]
    for name, master, orientation, box in boxes:
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.check(inside, "macro %s inside the die" % name)
    if found != target["macros"]:
        return boxes
    for first, second in target["pin_channels"] + target["plain_channels"]:
        gap = boxes[second][3][axis] - boxes[first][3][axis + 2]
        report.check(0 < gap <= MAX_CHANNEL_UM + 1e-6,
                     "channel between %s and %s is %.2f um, at most %.0f"
                     % (boxes[first][0], boxes[second][0], gap, MAX_CHANNEL_UM))
    for first, second in target.get("logic_regions", []):
        gap = boxes[second][3][axis] - boxes[first][3][axis + 2]
        report.check(gap > 0, "logic region between %s and %s is %.2f um, no bar"
                     % (boxes[first][0], boxes[second][0], gap))
    for first, second in target["pin_channels"]:
        facing = boxes[first][2] == "FN" and boxes[second][2] == "N"
        report.check(facing, "pins of %s and %s face their shared channel" % (boxes[first][0], boxes[second][0]))
    return boxes


def check_keepouts(report, target, design, sizes, boxes):
    halo = target["halo_um"]
    bad_rows = 0
    for x1, y1, x2, y2 in design["rows"]:
        for _, _, _, (mx1, my1, mx2, my2) in boxes:
            if x1 < mx2 + halo - 1e-3 and x2 > mx1 - halo + 1e-3 and y1 < my2 + halo - 1e-3 and y2 > my1 - halo + 1e-3:
                bad_rows += 1
    report.check(bad_rows == 0, "no placement row within the %.1f um keep-out of a macro (%d found)" % (halo, bad_rows))
    inside = 0
    for name, (master, place) in design["components"].items():
        if master.startswith(("fakeram", "csc_")) or place is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cx, cy = place[0] + width / 2, place[1] + height / 2
        for _, _, _, (mx1, my1, mx2, my2) in boxes:
            if mx1 < cx < mx2 and my1 < cy < my2:
                inside += 1
    report.check(inside == 0, "no cell centre on a macro (%d found)" % inside)


def check_pins(report, target, design):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"] or pin["place"] is None:
            continue
        x, y = pin["place"]
        side = "west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else \
               "south" if abs(y - die[1]) < 0.5 else "north"
        wanted = next((edge for pattern, edge in target["sides"] if matches(name, [pattern])), None)
        if wanted and side not in wanted.split("|"):
            wrong.append("%s on %s" % (name, side))
    report.check(not wrong, "pins on their edges (%d misplaced%s)"
                 % (len(wrong), ": " + ", ".join(wrong[:5]) if wrong else ""))

    clock = design["pins"].get("clk")
    if clock and clock["place"]:
        x, y = clock["place"]
        edge = target["clock_edge"]
        if edge in ("east", "west"):
            on_edge = abs(x - (die[2] if edge == "east" else die[0])) < 0.5
            off_middle = abs(y - (die[1] + die[3]) / 2)
        else:
            on_edge = abs(y - (die[3] if edge == "north" else die[1])) < 0.5
            off_middle = abs(x - (die[0] + die[2]) / 2)
        if target["clock_middle"]:
            report.check(on_edge and off_middle <= CLOCK_PIN_TOLERANCE_UM,
                         "clk at (%.2f, %.2f), on the %s edge within %.0f um of its middle"
                         % (x, y, edge, CLOCK_PIN_TOLERANCE_UM))
        else:
            report.check(on_edge, "clk at (%.2f, %.2f), on the %s edge" % (x, y, edge))
    else:
        report.check(False, "clk pin placed")

    top = LAYER_ORDER.index(target["max_layer"])
    high = [name for name, pin in design["pins"].items()
            if not pin["special"] and any(LAYER_ORDER.index(layer) > top for layer in pin["layers"])]
    report.check(not high, "signal pins at or below %s (%d above)" % (target["max_layer"], len(high)))

    if target["supply_layer"]:
        supplies = {name: pin for name, pin in design["pins"].items() if pin["special"]}
        supply_ok = bool(supplies) and all(set(pin["layers"]) == {target["supply_layer"]} for pin in supplies.values())
        report.check(supply_ok, "supply pins %s on %s only" % (sorted(supplies), target["supply_layer"]))


def cell_pattern(pattern):
    """A dont-use pattern as the router reads it, where * and ? are wildcards."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern))


def check_dont_use(report, design, patterns, override, rtl_cells):
    report.check(override, "DONT_USE_CELLS set with override, so the platform's list does not replace it")
    compiled = [cell_pattern(pattern) for pattern in patterns]

    def listed(master):
        return any(pattern.fullmatch(master) for pattern in compiled)

    # Listed cells that the layout scripts and the RTL put in on purpose:
    # the list bars them so that synthesis and repair never choose one.
    # A scan flip-flop is allowed where the flip-flop it replaced is, so
    # an RVT or SLVT twin is still a miss. A port buffer is known by the
    # name that its hook gives it and must keep the cell that the hook names.
    port_cells = [(r"scan_out_buffer_\d+", "BUFx2_ASAP7_75t_L", "scan chain ends, inserted by the scan stitch"),
                  (r"input\d+", "BUFx2_ASAP7_75t_SL", "input port buffers, inserted by the top's placement hook")]

    def reason(name, master):
        twin = re.fullmatch(r"SDFHx([123])_ASAP7_75t_(\w+)", master)
        if twin and not listed("DFFHQNx%s_ASAP7_75t_%s" % twin.groups()):
            return "scan flip-flops swapped in for allowed flip-flops after the floorplan"
        for instance, cell, why in port_cells:
            if master == cell and re.fullmatch(instance, name):
                return why
        if any(master == cell and re.search(r"(^|[./])%s$" % re.escape(instance), name)
               for cell, instance in rtl_cells):
            return "cells instantiated by name in the RTL"
        return None

    barred = {}
    allowed = {}
    for name, (master, _) in design["components"].items():
        if not listed(master):
            continue
        why = reason(name, master)
        if why:
            allowed.setdefault((why, master), []).append(name)
        else:
            barred.setdefault(master, []).append(name)

    for (why, master), names in sorted(allowed.items()):
        print("      %d %s allowed: %s" % (len(names), master, why))
    count = sum(len(names) for names in barred.values())
    report.check(not barred, "no placed cell of the dont-use list %s (%d found)" % (" ".join(patterns), count))
    for master, names in sorted(barred.items()):
        print("      %6d %-28s %s%s" % (len(names), master, ", ".join(sorted(names)[:3]),
                                        ", ..." if len(names) > 3 else ""))


def check_chains(report, target, design):
    components = design["components"]
    plain = [name for name, (master, _) in components.items() if re.match(r"DFFHQN", master)]
    scan = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    report.check(not plain, "no plain flip-flop left out of scan (%d found)" % len(plain))

    loads = design["nets"]
    inst_nets = {}
    pin_net = {}
    for net, connections in loads.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                inst_nets[(inst, pin)] = net

    def reach(net):
        """Scan inputs and ports behind a net, through buffers and inverters."""
        flops, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in scan:
                    flops.append(inst)
                elif pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV", "HB")):
                    todo.append(inst_nets.get((inst, "Y")))
        return flops, ports

    covered = set()
    for chain in range(target["chains"]):
        net = pin_net.get("scan_in[%d]" % chain)
        length = 0
        visited = set()
        end_found = False
        while net is not None:
            flops, ports = reach(net)
            if "scan_out[%d]" % chain in ports:
                end_found = True
            if len(flops) != 1 or flops[0] in visited:
                break
            visited.add(flops[0])
            length += 1
            net = inst_nets.get((flops[0], "QN"))
        covered |= visited
        report.check(length > 0 and end_found,
                     "chain %d from scan_in[%d] through %d scan flip-flops to scan_out[%d]"
                     % (chain, chain, length, chain))
    report.check(covered == scan, "chains cover all %d scan flip-flops (%d covered)" % (len(scan), len(covered)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as partition views")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, for the cells it instantiates by name")
    args = parser.parse_args()

    try:
        lefs = glob.glob(os.path.join(args.lef_dir, "*.lef")) + args.lef
        if not lefs:
            raise OSError("no LEF files in %s" % args.lef_dir)
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        settings = read_config(args.config)
        dont_use, override = read_dont_use(args.config)
        rtl_cells = read_rtl_cells(args.rtl)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print("ERROR  can't read the inputs: %s" % error)
        return 2

    target = TARGETS[args.level]
    report = Report()
    print("Floorplan check of %s: %s" % (args.level, args.def_file))
    check_settings(report, target, settings)
    check_utilization(report, target, design, sizes)
    boxes = check_macros(report, target, design, sizes)
    check_keepouts(report, target, design, sizes, boxes)
    check_pins(report, target, design)
    check_chains(report, target, design)
    check_dont_use(report, design, dont_use, override, rtl_cells)

    print("FLOORPLAN %s: %d misses" % ("PASS" if report.misses == 0 else "FAIL", report.misses))
    return 0 if report.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
