#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift testbench of a placed netlist
# ============================================================================
"""Write a self-checking scan shift testbench for a placed netlist.

The testbench, cell models and file list go to the output folder; the
simulator runs them. Exits 2 when an input can't be read.
"""

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SCAN_CELL = re.compile(r"SDFH")
PASS_CELL = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERT_CELL = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+$")

# The 64x256 staging SRAM model carries the kit's name for it
SRAM_MODELS = {
    "fakeram_256x64": "tb/models/fakeram_256x64.sv",
    "fakeram_256x128": "tb/models/fakeram_256x128.sv",
    "fakeram7_64x256": "tb/models/fakeram7_64x256.sv",
}

SHIFT_PERIOD_NS = 10
WALKING_FIELD = 32
TAIL_REPEATS = 8


class InputError(Exception):
    pass


# ============================================================================
# Structural netlist
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith(("//", "/*")):
            continue
        yield word


def net_name(word):
    return word[1:] if word.startswith("\\") else word


class Netlist:
    """Ports and cell instances of one flat module written by the router."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = {}
        words = list(tokens(self.text))
        index = 0
        while index < len(words):
            if words[index] != "module":
                raise InputError("%s: unparsed text before a module: %s" % (path, " ".join(words[index:index + 6])))
            index = self._module(words, index + 1)
        if not self.modules:
            raise InputError("%s: no module" % path)

    def _module(self, words, index):
        name = net_name(words[index])
        module = {"ports": {}, "instances": [], "assigns": []}
        self.modules[name] = module
        end = words.index(";", index)
        index = end + 1
        statement = []
        while index < len(words):
            word = words[index]
            index += 1
            if word == "endmodule" and not statement:
                return index
            if word != ";":
                statement.append(word)
                continue
            self._statement(module, statement)
            statement = []
        raise InputError("%s: module %s has no endmodule" % (self.path, name))

    def _statement(self, module, words):
        head = words[0]
        if head in ("input", "output", "inout"):
            width = (1, 0, 0)
            rest = words[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]) - int(rest[3]) + 1, int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word != ",":
                    module["ports"][net_name(word)] = (head, width)
        elif head == "wire":
            return
        elif head == "assign":
            equals = words.index("=")
            module["assigns"].append((self._bits(words[1:equals]), self._bits(words[equals + 1:])))
        elif len(words) >= 3 and words[2] == "(":
            connections = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise InputError("%s: unparsed connection in %s: %s"
                                     % (self.path, words[1], " ".join(words[index:index + 6])))
                depth = 0
                stop = index + 2
                while True:
                    if words[stop] == "(":
                        depth += 1
                    elif words[stop] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    stop += 1
                connections[words[index + 1]] = self._bits(words[index + 3:stop])
                index = stop + 1
            module["instances"].append((head, net_name(words[1]), connections))
        else:
            raise InputError("%s: unparsed statement: %s" % (self.path, " ".join(words[:8])))

    @staticmethod
    def _bits(words):
        """Bit names of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            for word in words[1:-1]:
                if word != ",":
                    bits.append(net_name(word))
            return bits
        if len(words) == 4 and words[1] == "[":
            return ["%s[%s]" % (net_name(words[0]), words[2])]
        if len(words) == 1:
            return [net_name(words[0])]
        raise InputError("unparsed expression: %s" % " ".join(words))


# ============================================================================
# Cell models from the kit's Liberty
# ============================================================================
def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS.values():
            found = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lib", "NLDM",
                                                  "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, threshold))))
            if not found:
                raise InputError("no Liberty for %s %s in %s" % (group, threshold, PLATFORM_DIR))
            files.append(found[-1])
    return files


def read_liberty(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            group = None
            pending = ""
            for line in handle:
                if pending:
                    line = pending + line
                    pending = ""
                if line.rstrip().endswith("\\"):
                    pending = line.rstrip()[:-1]
                    continue
                stripped = line.strip()
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
                if match and depth == 1 and match.group(1) == "cell":
                    name = match.group(2).strip().strip('"')
                    cell = {"pins": [], "state": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif match and depth == 2 and cell is not None:
                    kind, arguments = match.group(1), match.group(2)
                    if kind == "pin":
                        group = {"name": arguments.strip().strip('"'), "kind": "pin"}
                        cell["pins"].append(group)
                    elif kind in ("ff", "latch", "statetable"):
                        group = {"kind": kind, "variables": [word.strip().strip('"') for word in arguments.split(",")]}
                        cell["state"] = group
                        table = re.search(r'table\s*:\s*"([^"]*)"', stripped)
                        if table:
                            group["table"] = " ".join(table.group(1).split())
                    else:
                        group = None
                elif depth == 3 and group is not None and cell is not None:
                    attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
                    if attribute:
                        group[attribute.group(1)] = attribute.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    group = None
                if depth <= 1:
                    cell = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise InputError("no Liberty cell for %s" % ", ".join(missing))
    return cells


LIBERTY_TOKEN = re.compile(r"\s*(\w+|[!()*+&|^])")


def verilog_expression(function):
    """A Liberty function in Verilog; juxtaposition and postfix ' are refused."""
    out = []
    position = 0
    previous = None
    while position < len(function):
        match = LIBERTY_TOKEN.match(function, position)
        if not match:
            if function[position:].strip() == "":
                break
            raise InputError("unparsed Liberty function: %s" % function)
        word = match.group(1)
        position = match.end()
        if re.match(r"\w", word) and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            raise InputError("implicit AND in Liberty function: %s" % function)
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(word, word))
        previous = word
    return " ".join(out)


ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def cell_model(name, cell):
    pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (name, ", ".join(pin["name"] for pin in pins))]
    for pin in pins:
        lines.append("  %s %s;" % (pin["direction"], pin["name"]))
    state = cell["state"]

    if state and state["kind"] == "ff":
        first, second = state["variables"]
        clear = state.get("clear")
        preset = state.get("preset")
        lines.append("  reg %s;" % first)
        lines.append("  wire %s = ~%s;" % (second, first))
        if clear or preset:
            lines.append("  wire clear_level = %s;" % verilog_expression(clear or "0"))
            lines.append("  wire preset_level = %s;" % verilog_expression(preset or "0"))
            lines.append("  always @(posedge %s or posedge clear_level or posedge preset_level)"
                         % state["clocked_on"])
            both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1", "L"), "1'bx")
            lines.append("    if (clear_level && preset_level) %s <= %s;" % (first, both))
            lines.append("    else if (clear_level) %s <= 1'b0;" % first)
            lines.append("    else if (preset_level) %s <= 1'b1;" % first)
            lines.append("    else %s <= %s;" % (first, verilog_expression(state["next_state"])))
        else:
            lines.append("  always @(posedge %s) %s <= %s;"
                         % (state["clocked_on"], first, verilog_expression(state["next_state"])))
    elif state and state["kind"] == "latch":
        first, second = state["variables"]
        lines.append("  reg %s;" % first)
        lines.append("  wire %s = ~%s;" % (second, first))
        lines.append("  always @* if (%s) %s = %s;"
                     % (verilog_expression(state["enable"]), first, verilog_expression(state["data_in"])))
    elif state and state["kind"] == "statetable":
        if state["variables"] != ["CLK ENA SE", "IQ"] or state.get("table") != ICG_TABLE:
            raise InputError("%s: statetable not modelled: %s %s" % (name, state["variables"], state.get("table")))
        lines.append("  reg IQ;")
        lines.append("  always @* if (!CLK) IQ = ENA | SE;")
    elif state:
        raise InputError("%s: state group %s not modelled" % (name, state["kind"]))

    for pin in pins:
        if pin["direction"] != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise InputError("%s: output %s has no function" % (name, pin["name"]))
        lines.append("  assign %s = %s;" % (pin["name"], verilog_expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


# ============================================================================
# Chains
# ============================================================================
def chain_lengths(count, chains):
    """Lengths of the chains that the stitch cuts from a number of flip-flops."""
    return [(chain + 1) * count // chains - chain * count // chains for chain in range(chains)]


def drivers_and_loads(module, netlists):
    """Loads of every net; a bus pin of a block is named by its bit."""
    loads = {}
    for cell, name, connections in module["instances"]:
        for pin, bits in connections.items():
            if cell in netlists and len(bits) > 1:
                _, (width, high, low) = netlists[cell]["ports"][pin]
                for offset, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((cell, name, "%s[%d]" % (pin, high - offset)))
            else:
                for bit in bits:
                    loads.setdefault(bit, []).append((cell, name, pin))
    for left, right in module["assigns"]:
        for target, source in zip(left, right):
            loads.setdefault(source, []).append(("assign", target, ""))
    return loads


def follow(module, loads, start):
    """Walk from a net through buffers, inverters and assigns.

    Returns the loads that end the walk as (cell, instance, pin, inversions),
    and every net passed with its inversions.
    """
    outputs = {name: connections for _, name, connections in module["instances"]}
    ends = []
    nets = {}
    todo = [(start, 0)]
    while todo:
        net, inversions = todo.pop()
        if net in nets:
            continue
        nets[net] = inversions
        for cell, name, pin in loads.get(net, []):
            if cell == "assign":
                todo.append((name, inversions))
            elif PASS_CELL.match(cell) and pin == "A":
                todo.extend((bit, inversions) for bit in outputs[name].get("Y", []))
            elif INVERT_CELL.match(cell) and pin == "A":
                todo.extend((bit, inversions + 1) for bit in outputs[name].get("Y", []))
            else:
                ends.append((cell, name, pin, inversions))
    return ends, nets


def port_bits(module, name):
    direction, (width, high, low) = module["ports"][name]
    if width == 1 and high == 0 and low == 0 and not name.endswith("]"):
        return [name]
    return ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]


CHAINS_OF = {}


def level_chains(netlists, top):
    """Every chain from a scan_in bit of the top: its length and inversion.

    A chain inside the top is cut by the stitch rule from the top's own scan
    flip-flops. A chain that enters a block is the block's chain of that
    scan_in bit, found by following the top's wires to the block's pins.
    """
    if top in CHAINS_OF:
        return CHAINS_OF[top]
    module = netlists[top]
    own = sum(1 for cell, _, _ in module["instances"] if SCAN_CELL.match(cell))
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    loads = drivers_and_loads(module, netlists)

    own_lengths = chain_lengths(own, 2) if own else []
    chains = []
    for index, bit in enumerate(scan_in):
        ends, _ = follow(module, loads, bit)
        blocks = [end for end in ends if end[0] in netlists and end[2].startswith("scan_in")]
        scans = [end for end in ends if SCAN_CELL.match(end[0]) and end[2] == "SI"]
        if scans and not blocks and index < len(own_lengths):
            chains.append({"in": index, "out": index, "length": own_lengths[index], "inverted": 0,
                           "where": top})
        elif len(blocks) == 1 and not scans:
            cell, instance, pin, inversions = blocks[0]
            block_bit = int(re.search(r"\[(\d+)\]$", pin).group(1))
            inner = level_chains(netlists, cell)[block_bit]
            connections = next(c for k, n, c in module["instances"] if n == instance)
            _, (width, high, low) = netlists[cell]["ports"]["scan_out"]
            out_net = connections["scan_out"][high - inner["out"]]
            _, passed = follow(module, loads, out_net)
            targets = [name for name in scan_out if name in passed]
            if len(targets) != 1:
                raise InputError("%s: %s/scan_out[%d] reaches %s" % (top, instance, inner["out"],
                                                                      targets or "no scan_out"))
            chains.append({"in": index, "out": scan_out.index(targets[0]), "length": inner["length"],
                           "inverted": (inner["inverted"] + inversions + passed[targets[0]]) % 2,
                           "where": "%s/%s" % (instance, inner["where"])})
        else:
            chains.append(None)
    CHAINS_OF[top] = chains
    return chains


# ============================================================================
# Testbench
# ============================================================================
def testbench(top, module, chains):
    ports = module["ports"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  localparam int CHAINS = %d;" % len(chains))
    lengths = ", ".join(str(chain["length"] if chain else 0) for chain in chains)
    inverted = ", ".join(str(chain["inverted"] if chain else 0) for chain in chains)
    outputs = ", ".join(str(chain["out"] if chain else 0) for chain in chains)
    longest = max(chain["length"] for chain in chains if chain)
    stimulus = 4 * ((longest + 3) // 4) + WALKING_FIELD + 4 * TAIL_REPEATS
    lines.append("  localparam int LENGTH [CHAINS] = '{%s};" % lengths)
    lines.append("  localparam bit INVERTED [CHAINS] = '{%s};" % inverted)
    lines.append("  localparam int OUTPUT [CHAINS] = '{%s};" % outputs)
    lines.append("  localparam int PATTERN = %d;" % (4 * ((longest + 3) // 4)))
    lines.append("  localparam int STIMULUS = %d;" % stimulus)
    lines.append("")

    lines.append("  // Ports")
    for name, (direction, (width, high, low)) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        vector = "[%d:%d] " % (high, low) if width > 1 or high or low else ""
        lines.append("  %s %s%s;" % (kind, vector, name))
    lines.append("")
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports)))
    lines.append("  );")
    lines.append("")

    lines.append("  // Shift clock")
    lines.append("  initial clk = 1'b0;")
    lines.append("  always #%g clk = ~clk;" % (SHIFT_PERIOD_NS / 2))
    lines.append("")

    lines.append("  // 0011 over a whole chain, then a walking one, then 0011 again.")
    lines.append("  // Odd chains take the complement, so that two chains shorted together differ.")
    lines.append("  function automatic bit stimulus_bit(int chain, int step);")
    lines.append("    bit value;")
    lines.append("    if (step < PATTERN) value = step[1];")
    lines.append("    else if (step < PATTERN + %d) value = (step == PATTERN);" % WALKING_FIELD)
    lines.append("    else value = step[1];")
    lines.append("    return value ^ chain[0];")
    lines.append("  endfunction")
    lines.append("")

    held = []
    for name, (direction, (width, high, low)) in sorted(ports.items()):
        if direction != "input" or name in ("clk", "scan_in"):
            continue
        value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
        held.append("    %s = %s;" % (name, value))
    lines.append("  int errors [CHAINS];")
    lines.append("  int compared [CHAINS];")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    // Shift mode: test mode and scan_en asserted, every other input low")
    lines.extend(held)
    lines.append("    scan_in = '0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      errors[chain] = 0;")
    lines.append("      compared[chain] = 0;")
    lines.append("    end")
    lines.append("")
    lines.append("    // Scan_in changes after the falling edge; scan_out is read before the")
    lines.append("    // next rising edge, so edge t has shifted bit t - LENGTH + 1 out.")
    lines.append("    for (int step = 0; step < STIMULUS + LENGTH.max()[0]; step++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        int sent;")
    lines.append("        bit expected;")
    lines.append("        if (LENGTH[chain] == 0) continue;")
    lines.append("        sent = step - LENGTH[chain];")
    lines.append("        if (sent >= 0 && sent < STIMULUS) begin")
    lines.append("          expected = stimulus_bit(chain, sent) ^ INVERTED[chain] ^ LENGTH[chain][0];")
    lines.append("          compared[chain]++;")
    lines.append("          if (scan_out[OUTPUT[chain]] !== expected) begin")
    lines.append("            if (errors[chain] < 5)")
    lines.append("              $display(\"MISMATCH chain %0d bit %0d: scan_out[%0d] = %b, expected %b\",")
    lines.append("                       chain, sent, OUTPUT[chain], scan_out[OUTPUT[chain]], expected);")
    lines.append("            errors[chain]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("        scan_in[chain] = (step < STIMULUS) ? stimulus_bit(chain, step) : 1'b0;")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (LENGTH[chain] == 0) continue;")
    lines.append("      $display(\"chain %0d: %0d flip-flops, %0d bits compared, %0d wrong\",")
    lines.append("               chain, LENGTH[chain], compared[chain], errors[chain]);")
    lines.append("      if (errors[chain] != 0 || compared[chain] != STIMULUS)")
    lines.append("        $error(\"chain %0d failed\", chain);")
    lines.append("    end")
    lines.append("    if (errors.sum() == 0 && compared.sum() == STIMULUS * %d)"
                 % sum(1 for chain in chains if chain))
    lines.append("      $display(\"SCAN SHIFT PASS\");")
    lines.append("    else")
    lines.append("      $display(\"SCAN SHIFT FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ============================================================================
# Cut chain
# ============================================================================
def cut_copy(netlist, out_path):
    """A copy of the netlist with the scan input of one flip-flop tied low."""
    module = netlist.modules[next(iter(netlist.modules))]
    scan = [(name, connections) for cell, name, connections in module["instances"] if SCAN_CELL.match(cell)]
    name, connections = scan[len(scan) // 2]
    escaped = re.escape("\\" + name) if re.search(r"[^\w]", name) else re.escape(name)
    pattern = re.compile(r"(%s\s*\((?:[^;]*?))\.SI\(([^)]*)\)" % escaped, re.S)
    text, count = pattern.subn(r"\1.SI(1'b0)", netlist.text, count=1)
    if count != 1:
        raise InputError("can't cut the scan input of %s" % name)
    with open(out_path, "w") as handle:
        handle.write(text)
    return name, connections["SI"][0]


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="placed netlist of a block the level holds")
    parser.add_argument("--out", required=True, help="folder for the testbench, models and file list")
    parser.add_argument("--cut", action="store_true", help="simulate a copy with one scan input tied low")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        netlists = {}
        level = Netlist(args.netlist)
        if args.top not in level.modules:
            raise InputError("%s has no module %s" % (args.netlist, args.top))
        netlist_files = [args.netlist]
        if args.cut:
            cut_path = os.path.join(args.out, os.path.basename(args.netlist).replace(".v", "_cut.v"))
            flop, net = cut_copy(level, cut_path)
            print("cut: %s.SI (was %s) tied low in %s" % (flop, net, cut_path))
            netlist_files = [cut_path]
        netlists.update(level.modules)
        for path in args.block:
            block = Netlist(path)
            netlists.update(block.modules)
            netlist_files.append(path)

        module = netlists[args.top]
        chains = level_chains(netlists, args.top)
        for index, chain in enumerate(chains):
            if chain is None:
                raise InputError("scan_in[%d] of %s reaches no chain" % (index, args.top))
            print("chain %d: %s, %d flip-flops, scan_out[%d], %s"
                  % (index, chain["where"], chain["length"], chain["out"],
                     "inverted" if (chain["inverted"] + chain["length"]) % 2 else "not inverted"))

        used = set()
        connected = set()
        for name, body in netlists.items():
            used.update(cell for cell, _, _ in body["instances"])
            connected.update(cell for cell, _, connections in body["instances"] if connections)
        used -= set(netlists)
        srams = sorted(cell for cell in used if cell in SRAM_MODELS)
        physical = sorted(used - connected)
        kit = sorted(used - set(srams) - set(physical))
        cells = read_liberty(liberty_files(), kit)

        models_path = os.path.join(args.out, "cells.v")
        with open(models_path, "w") as handle:
            handle.write("// Generated by scripts/scan_shift.py from the kit's Liberty (%s)\n\n" % PLATFORM_DIR)
            handle.write("`timescale 1ns/1ps\n\n")
            for name in kit:
                handle.write(cell_model(name, cells[name]) + "\n\n")
            for name in physical:
                handle.write("module %s;\nendmodule\n\n" % name)

        bench_path = os.path.join(args.out, "scan_shift_tb.sv")
        with open(bench_path, "w") as handle:
            handle.write("// Generated by scripts/scan_shift.py for %s\n" % args.netlist)
            handle.write(testbench(args.top, module, chains))

        list_path = os.path.join(args.out, "files.f")
        with open(list_path, "w") as handle:
            for path in [models_path] + [SRAM_MODELS[name] for name in srams] + netlist_files + [bench_path]:
                handle.write(os.path.abspath(path) + "\n")
        print("wrote %s, %s and %s (%d kit cells, %d SRAM models)"
              % (bench_path, models_path, list_path, len(kit), len(srams)))
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print("ERROR %s" % error)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
