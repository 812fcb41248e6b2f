#!/usr/bin/env python3
"""Scan chain shift simulation"""

import argparse
import fnmatch
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/psi/base")
REPORTS = os.path.join(ROOT, "build/flow/reports/ihp-sg13g2/psi/base")
HAND_MODELS = os.path.join(ROOT, "tests/scan_shift_cells.v")
CASES = os.path.join(ROOT, "tests/cases")

CHAIN_CLOCKS = ["clk_smp"] * 7 + ["clk_host"]
FIRST_STAGE = "*stage1*"
SHIFT_PINS = {"scan_en": 1, "scan_mode": 1, "rst_smp_n": 1, "rst_host_n": 1}
MARGIN = 16
VERILATOR_TIMEOUT = 1500
SIMULATION_TIMEOUT = 600
FAILED = 1
BROKEN = 2

WRITE_NETLIST_TCL = r"""
read_db $::env(SCAN_SHIFT_ODB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *decap* [$master getName]]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(SCAN_SHIFT_NETLIST)
"""

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def log(message):
    print(f"scan_shift: {message}", flush=True)


def plain_name(name):
    """Instance or net name without Verilog or Tcl escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Problems:
    def __init__(self):
        self.items = []

    def add(self, chain, message):
        self.items.append((chain, message))
        where = "block" if chain is None else f"chain {chain}"
        log(f"FAILED {where}: {message}")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kinds = set()
        self.clock_pin = None
        self.clock_inverted = False
        self.gate_clock = None
        self.gate_output = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_pins(self, inverting):
        """Input and output pin of a buffer or an inverter, else None"""
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.kinds:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        wanted = {f"!{inputs[0]}", f"{inputs[0]}'"} if inverting else {inputs[0]}
        return (inputs[0], outputs[0]) if function in wanted else None

    def is_scan_flop(self):
        return "ff" in self.kinds and {"SCD", "SCE", "Q"} <= set(self.directions)


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as file:
        for line in file:
            opens, closes = line.count("{"), line.count("}")
            group = GROUP.match(line)
            if group and opens:
                kind, name = group.group(1), group.group(2).strip()
                stack.append(kind)
                opens -= 1
                if stack == ["library", "cell"]:
                    cell = cells.setdefault(name, Cell(name))
                elif stack == ["library", "cell", "pin"]:
                    pin = name
                elif len(stack) == 3 and stack[1] == "cell" and kind in ("ff", "latch", "statetable"):
                    cell.kinds.add(kind)
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack == ["library", "cell", "pin"]:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock = pin
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_output = pin
                    elif stack == ["library", "cell", "ff"] and key == "clocked_on":
                        cell.clock_inverted = value.startswith("!")
                        cell.clock_pin = value.lstrip("!").strip()
            stack.extend(["?"] * opens)
            for _ in range(closes):
                if stack:
                    stack.pop()
    return cells


# Netlist

class Instance:
    def __init__(self, cell, token):
        self.cell = cell
        self.token = token
        self.name = plain_name(token)
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def parse(self):
        tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group().startswith(("//", "/*"))]
        count = len(tokens)
        index = 0

        def expression(start):
            """Tokens up to the closing parenthesis, as text and span"""
            depth = 0
            position = start
            while position < count:
                text = tokens[position][0]
                if text == "(":
                    depth += 1
                elif text == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            else:
                raise ValueError("unbalanced parentheses")
            if position == start:
                span = (tokens[start][1], tokens[start][1])
            else:
                span = (tokens[start][1], tokens[position - 1][2])
            return "".join(token[0] for token in tokens[start:position]), span, position

        while index < count:
            text = tokens[index][0]
            if text == "module" and self.module is None:
                self.module = tokens[index + 1][0]
                while tokens[index][0] != ";":
                    index += 1
                index += 1
            elif text in ("input", "output", "inout"):
                index += 1
                width = None
                if tokens[index][0] == "[":
                    msb, lsb = int(tokens[index + 1][0]), int(tokens[index + 3][0])
                    width = (msb, lsb)
                    index += 5
                while tokens[index][0] != ";":
                    if tokens[index][0] != ",":
                        self.ports[plain_name(tokens[index][0])] = (text, width)
                    index += 1
                index += 1
            elif text in ("wire", "tri", "supply0", "supply1"):
                while tokens[index][0] != ";":
                    index += 1
                index += 1
            elif text == "assign":
                equals = index + 1
                while tokens[equals][0] != "=":
                    equals += 1
                end = equals + 1
                while tokens[end][0] != ";":
                    end += 1
                left = "".join(token[0] for token in tokens[index + 1:equals])
                right = "".join(token[0] for token in tokens[equals + 1:end])
                self.assigns.append((left, right))
                index = end + 1
            elif text == "endmodule":
                if any(token[0] == "module" for token in tokens[index + 1:]):
                    raise ValueError(f"{self.path} holds more than one module, and only a flat netlist is read")
                break
            elif self.module is None:
                index += 1
            else:
                instance = Instance(text, tokens[index + 1][0])
                index += 2
                if tokens[index][0] == "#":
                    raise ValueError(f"parameterized instance {instance.name} is not supported")
                index += 1
                while tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    if tokens[index][0] != ".":
                        raise ValueError(f"instance {instance.name} has a connection by order")
                    pin = tokens[index + 1][0]
                    value, span, index = expression(index + 3)
                    instance.pins[pin] = (value, span)
                    index += 1
                index += 2
                self.instances[instance.name] = instance
        if self.module is None:
            raise ValueError("no module found")

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                step = 1 if width[1] >= width[0] else -1
                bits += [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
        return bits


def is_net(value):
    return bool(value) and not value.startswith("{") and not re.match(r"\d", value)


class Connectivity:
    """Drivers and loads of every scalar net"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for bit in netlist.port_bits("input"):
            self.drivers.setdefault(bit, []).append(("port", bit))
        for bit in netlist.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, (value, _) in instance.pins.items():
                if not is_net(value):
                    continue
                direction = cell.directions.get(pin)
                if direction == "output":
                    self.drivers.setdefault(value, []).append((instance, pin))
                elif direction == "input":
                    self.loads.setdefault(value, []).append((instance, pin))
        for left, right in netlist.assigns:
            if is_net(left) and is_net(right):
                self.drivers.setdefault(left, []).append(("assign", right))
                self.loads.setdefault(right, []).append(("assign", left))
        self.clock_roots = {}

    def chain_targets(self, net, entry=None, depth=0):
        """Scan inputs and ports that a net reaches through buffers, with the pin to rewire"""
        targets = []
        if depth > 64:
            return targets
        for instance, pin in self.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    targets.append(("port", pin, entry))
                continue
            if instance == "assign":
                targets += self.chain_targets(pin, entry, depth + 1)
                continue
            cell = self.cells[instance.cell]
            if cell.is_scan_flop() and pin == "SCD":
                targets.append(("flop", instance, (instance, "SCD")))
                continue
            buffer = cell.buffer_pins(False)
            if buffer and pin == buffer[0] and buffer[1] in instance.pins:
                output = instance.pins[buffer[1]][0]
                if is_net(output):
                    targets += self.chain_targets(output, (instance, pin), depth + 1)
        return targets

    def clock_root(self, net):
        """Port that clocks a net through buffers, inverters and clock gates, and its inversion"""
        if net in self.clock_roots:
            return self.clock_roots[net]
        path = []
        inverted = False
        root = None
        while True:
            if net in self.clock_roots:
                root, more = self.clock_roots[net][0], self.clock_roots[net][1]
                inverted ^= more
                break
            path.append((net, inverted))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                root = f"no single driver on {plain_name(net)}"
                break
            instance, pin = drivers[0]
            if instance == "port":
                root = pin
                break
            if instance == "assign":
                net = pin
                continue
            cell = self.cells[instance.cell]
            buffer = cell.buffer_pins(False)
            inverter = cell.buffer_pins(True)
            if buffer and pin == buffer[1]:
                net = instance.pins.get(buffer[0], ("",))[0]
            elif inverter and pin == inverter[1]:
                net = instance.pins.get(inverter[0], ("",))[0]
                inverted = not inverted
            elif cell.gate_output == pin and cell.gate_clock:
                net = instance.pins.get(cell.gate_clock, ("",))[0]
            else:
                root = f"{instance.cell} {instance.name}"
                break
            if not is_net(net):
                root = f"a constant behind {instance.name}"
                break
            if len(path) > 256:
                root = "a loop"
                break
        for step, step_inverted in path:
            self.clock_roots[step] = (root, inverted ^ step_inverted)
        return self.clock_roots[path[0][0]] if path else (root, inverted)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.targets = []
        self.end = None
        self.trouble = None


def trace_chains(connectivity, count):
    chains = []
    for index in range(count):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            found = connectivity.chain_targets(net)
            last = f"position {len(chain.flops) - 1} ({chain.flops[-1].name})" if chain.flops else "scan_in"
            if not found:
                chain.trouble = f"stops after {last}, whose output reaches no scan input and no scan_out"
                break
            if len(found) > 1:
                names = [target[1] if target[0] == "port" else target[1].name for target in found]
                chain.trouble = f"branches after {last} to {len(found)} targets ({', '.join(names[:4])})"
                break
            kind, target, pin = found[0]
            chain.targets.append(pin)
            if kind == "port":
                chain.end = target
                break
            if target.name in seen:
                chain.trouble = f"loops back to {target.name}"
                break
            seen.add(target.name)
            chain.flops.append(target)
            net = target.pins.get("Q", ("",))[0]
            if not is_net(net):
                chain.trouble = f"stops at position {len(chain.flops) - 1} ({target.name}), whose Q is open"
                break
        chains.append(chain)
    return chains


def read_stitch_order(path):
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            fields = line.split()
            if line.startswith("chain") and len(fields) == 4:
                chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                               "flops": []})
            elif line.startswith(" ") and len(fields) == 1 and chains:
                chains[-1]["flops"].append(plain_name(fields[0]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                             f"its header says {chain['length']}")
    return chains


# Defects

def read_defects(path):
    defects = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            kind = fields[0]
            shapes = {"swap": 3, "cut": 3, "clock": 4, "last": 3}
            if kind not in shapes or len(fields) != shapes[kind]:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            defects.append(fields)
    if not defects:
        raise ValueError(f"{path} holds no defect")
    return defects


def rewire(chain, order):
    """Connections that stitch a chain's flops in a new order"""
    position = {flop.name: index for index, flop in enumerate(chain.flops)}
    source = [target[0].pins[target[1]][0] if target else None for target in chain.targets]
    edits = []
    previous = 0
    for flop in order:
        edits.append(((flop, "SCD"), source[previous]))
        previous = position[flop.name] + 1
    sink = chain.targets[len(chain.flops)]
    if sink is None:
        raise ValueError(f"chain {chain.index} drives scan_out with no buffer, so its end cannot be moved")
    edits.append((sink, source[previous]))
    return [(target, value) for target, value in edits if target[0].pins[target[1]][0] != value]


def defect_edits(defects, chains, connectivity):
    edits = []
    for fields in defects:
        kind, index = fields[0], int(fields[1])
        if index >= len(chains) or chains[index].trouble or chains[index].end is None:
            raise ValueError(f"chain {index} is not whole in the netlist, so '{' '.join(fields)}' "
                             f"cannot be applied")
        chain = chains[index]
        length = len(chain.flops)
        if kind in ("swap", "cut", "clock"):
            position = int(fields[2])
            if not 0 <= position < length - (kind == "swap"):
                raise ValueError(f"position {position} is outside chain {index} ({length} flops)")
            flop = chain.flops[position]
        if kind == "swap":
            order = list(chain.flops)
            order[position], order[position + 1] = order[position + 1], order[position]
            edits += rewire(chain, order)
            log(f"defect: chain {index} positions {position} and {position + 1} swapped "
                f"({flop.name}, {chain.flops[position + 1].name})")
        elif kind == "cut":
            edits.append(((flop, "SCD"), "1'b0"))
            log(f"defect: chain {index} cut ahead of position {position} ({flop.name})")
        elif kind == "clock":
            port = fields[3]
            if port not in connectivity.drivers or connectivity.drivers[port][0][0] != "port":
                raise ValueError(f"no input port {port}")
            clock_pin = connectivity.cells[flop.cell].clock_pin
            edits.append(((flop, clock_pin), port))
            log(f"defect: chain {index} position {position} ({flop.name}) clocked from {port}")
        elif kind == "last":
            matches = [flop for flop in chain.flops if fnmatch.fnmatchcase(flop.name, fields[2])]
            if not matches:
                raise ValueError(f"no flop of chain {index} matches {fields[2]}")
            order = [flop for flop in chain.flops if flop is not matches[0]] + [matches[0]]
            edits += rewire(chain, order)
            log(f"defect: chain {index} position {chain.flops.index(matches[0])} ({matches[0].name}) "
                f"moved to the chain end")
    pins = [(target[0].name, target[1]) for target, _ in edits]
    if len(pins) != len(set(pins)):
        raise ValueError("two defects change the same pin")
    return edits


def write_with_edits(netlist, edits, path):
    spans = []
    for (instance, pin), value in edits:
        start, end = instance.pins[pin][1]
        spans.append((start, end, value + " " if value.startswith("\\") else value))
    spans.sort()
    pieces = []
    cursor = 0
    for start, end, value in spans:
        pieces.append(netlist.text[cursor:start])
        pieces.append(value)
        cursor = end
    pieces.append(netlist.text[cursor:])
    with open(path, "w") as file:
        file.write("".join(pieces))


# Structure

def scan_flop(netlist, cells, name):
    instance = netlist.instances.get(name)
    if instance is None or instance.cell not in cells or not cells[instance.cell].is_scan_flop():
        return None
    return instance


def check_structure(netlist, connectivity, chains, stitch, problems):
    for chain in chains:
        expected_clock = CHAIN_CLOCKS[chain.index]
        if chain.trouble:
            problems.add(chain.index, chain.trouble)
        elif chain.end != f"scan_out[{chain.index}]":
            problems.add(chain.index, f"reaches {chain.end} instead of scan_out[{chain.index}]")
        clocks = {}
        for position, flop in enumerate(chain.flops):
            cell = connectivity.cells[flop.cell]
            root, inverted = connectivity.clock_root(flop.pins.get(cell.clock_pin, ("",))[0])
            if inverted ^ cell.clock_inverted:
                root = f"{root} falling"
            clocks.setdefault(root, []).append(position)
        summary = ", ".join(f"{len(positions)} on {root}" for root, positions in clocks.items())
        if list(clocks) != [expected_clock]:
            stray = sorted((positions[0], root) for root, positions in clocks.items() if root != expected_clock)
            where = ""
            if stray:
                position, root = stray[0]
                where = f", first at position {position} ({chain.flops[position].name}) on {root}"
            problems.add(chain.index, f"mixes clocks or is not on {expected_clock}: {summary or 'no flops'}"
                                      f"{where}")
        if chain.flops and not chain.trouble:
            last = chain.flops[-1]
            q_net = plain_name(last.pins.get("Q", ("",))[0])
            if fnmatch.fnmatchcase(last.name, FIRST_STAGE) or fnmatch.fnmatchcase(q_net, FIRST_STAGE):
                problems.add(chain.index, f"ends on a synchronizer first stage, {last.name}")
        log(f"chain {chain.index}: {len(chain.flops)} flops traced from scan_in[{chain.index}] to "
            f"{chain.end or 'nowhere'}, {summary or 'no flops'}")

    scan_flops = [instance for instance in netlist.instances.values()
                  if scan_flop(netlist, connectivity.cells, instance.name)]
    chained = {flop.name for chain in chains for flop in chain.flops}
    loose = [instance.name for instance in scan_flops if instance.name not in chained]
    if loose:
        problems.add(None, f"{len(loose)} of {len(scan_flops)} scan flops are on no chain: "
                           f"{', '.join(loose[:3])}")
    log(f"{len(chained)} of {len(scan_flops)} scan flops are on a chain")

    if len(stitch) != len(chains):
        problems.add(None, f"the stitch order has {len(stitch)} chains, the netlist {len(chains)}")
    for chain, order in zip(chains, stitch):
        if order["index"] != chain.index:
            problems.add(chain.index, f"is listed as chain {order['index']} in the stitch order")
        if order["clock"] != CHAIN_CLOCKS[chain.index]:
            problems.add(chain.index, f"is stitched on {order['clock']}, not {CHAIN_CLOCKS[chain.index]}")
        traced = [flop.name for flop in chain.flops]
        missing = [name for name in order["flops"] if scan_flop(netlist, connectivity.cells, name) is None]
        if missing:
            problems.add(chain.index, f"{len(missing)} flops of the stitch order are not scan flops of the "
                                      f"netlist: {', '.join(missing[:3])}")
        if traced == order["flops"]:
            log(f"chain {chain.index}: netlist order matches the stitch order, {len(traced)} flops")
            continue
        differ = [position for position in range(max(len(traced), len(order["flops"])))
                  if position >= len(traced) or position >= len(order["flops"])
                  or traced[position] != order["flops"][position]]
        first = differ[0]
        netlist_name = traced[first] if first < len(traced) else "nothing"
        stitch_name = order["flops"][first] if first < len(order["flops"]) else "nothing"
        problems.add(chain.index, f"netlist order ({len(traced)} flops) differs from the stitch order "
                                  f"({len(order['flops'])} flops) at {len(differ)} positions, first at "
                                  f"position {first}: netlist {netlist_name}, stitch order {stitch_name}")


# Simulation

def build_models(netlist, cells, liberty, out):
    """Cell models from the kit's Liberty, with the hand-written ones taking precedence"""
    with open(HAND_MODELS) as file:
        hand = set(re.findall(r"^module\s+(\w+)", file.read(), re.M))
    used = sorted({instance.cell for instance in netlist.instances.values()})
    macros = [name for name in used if name not in cells]
    sram_dirs = [os.path.dirname(liberty)]
    if os.environ.get("PDK_ROOT"):
        sram_dirs.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    macro_libs = []
    stubs = []
    for name in macros:
        candidates = sorted(path for folder in sram_dirs
                            for path in glob.glob(os.path.join(folder, f"{name}_typ_*.lib")))
        if candidates:
            macro_libs.append(candidates[0])
        elif any(is_net(value) for instance in netlist.instances.values() if instance.cell == name
                 for value, _ in instance.pins.values()):
            raise ValueError(f"no model for cell {name}")
        else:
            stubs.append(name)

    # Write the stdcells and the SRAM stubs apart, since -blackboxes writes nothing else
    script = [f"read_liberty -ignore_miss_func {liberty}"]
    script += [f"read_liberty -lib {path}" for path in macro_libs]
    script += [f"delete {' '.join(sorted(hand))}",
               f"write_verilog -noattr {out}/cells_liberty.v",
               f"write_verilog -noattr -blackboxes {out}/cells_sram.v"]
    with open(f"{out}/cells.ys", "w") as file:
        file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", f"{out}/cells.ys"], capture_output=True, text=True,
                            timeout=300)
    with open(f"{out}/cells.log", "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed on the Liberty models, see {out}/cells.log")
    with open(f"{out}/cells_stub.v", "w") as file:
        file.write("// Generated by tests/scan_shift.py: cells without signal pins\n")
        for name in stubs:
            file.write(f"module {name}; endmodule\n")

    written = set()
    for path in (f"{out}/cells_liberty.v", f"{out}/cells_sram.v"):
        with open(path) as file:
            written |= set(re.findall(r"^module\s+(\S+?)\s*\(", file.read(), re.M))
    absent = sorted(set(used) - written - hand - set(stubs))
    if absent:
        raise RuntimeError(f"no model for {', '.join(absent)}")
    log(f"cell models: {len(set(used) & written - set(macros))} from {os.path.basename(liberty)}, "
        f"{len(hand & set(used))} by hand, {len(macro_libs)} SRAM stubs, {len(stubs)} cells without pins")
    return [f"{out}/cells_liberty.v", f"{out}/cells_sram.v", HAND_MODELS, f"{out}/cells_stub.v"]


def make_patterns(lengths, seed):
    """Shift streams of every chain, with the bits that each load leaves in the flops"""
    generator = random.Random(seed)
    longest = max(lengths)
    block = longest + MARGIN
    code_bits = max(1, (longest - 1).bit_length())
    loads = 1 + code_bits
    cycles = (loads + 1) * block
    streams = []
    contents = []
    for length in lengths:
        stream = [generator.getrandbits(1) for _ in range(cycles)]
        base = [generator.getrandbits(1) for _ in range(length)]
        # Give every position its own code across the loads, so that any reordering shows
        loaded = [base] + [[base[position] ^ (position >> bit & 1) for position in range(length)]
                           for bit in range(code_bits)]
        for load, bits in enumerate(loaded):
            end = (load + 1) * block
            for position, value in enumerate(bits):
                stream[end - 1 - position] = value
        streams.append(stream)
        contents.append(loaded)
    return streams, contents, block, loads, cycles


def write_bench(netlist, orders, block, loads, cycles, path):
    lines = ["// Generated by tests/scan_shift.py: scan shift bench", "",
             "module scan_shift_bench;"]
    inputs = [name for name, (kind, _) in netlist.ports.items() if kind == "input"]
    for name in inputs:
        width = netlist.ports[name][1]
        if width:
            lines.append(f"  logic [{width[0]}:{width[1]}] {name} = '0;")
        else:
            lines.append(f"  logic {name} = {SHIFT_PINS.get(name, 0)};")
    lines.append("  wire [7:0] scan_out;")
    connections = [f".{name}({name})" for name in inputs] + [".scan_out(scan_out)"]
    connections += [f".{name}()" for name, (kind, _) in netlist.ports.items()
                    if kind == "output" and name != "scan_out"]
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Flop outputs in stitch order")
    for index, order in enumerate(orders):
        lines.append(f"  wire [{len(order) - 1}:0] chain_{index};")
        for position, instance in enumerate(order):
            if instance is None:
                source = "1'b0"
            elif instance.token.startswith("\\"):
                source = f"dut.{instance.token} .Q"
            else:
                source = f"dut.{instance.token}.Q"
            lines.append(f"  assign chain_{index}[{position}] = {source};")
    lines += ["",
              f"  logic [7:0] stimulus [0:{cycles - 1}];",
              "  integer strobes;",
              "  integer states;",
              "",
              "  // Shift at 25 MHz, clk_host a quarter period behind clk_smp",
              "  initial begin",
              "    $readmemh(\"stimulus.hex\", stimulus);",
              "    strobes = $fopen(\"scan_out.hex\", \"w\");",
              "    states = $fopen(\"states.txt\", \"w\");",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      scan_in = stimulus[cycle];",
              "      #15;",
              "      $fwrite(strobes, \"%h\\n\", scan_out);",
              f"      if (cycle > 0 && cycle % {block} == 0 && cycle <= {loads * block}) begin"]
    for index in range(len(orders)):
        lines.append(f"        $fwrite(states, \"%0d {index} %b\\n\", cycle / {block} - 1, chain_{index});")
    lines += ["      end",
              "      #5 clk_smp = 1;",
              "      #10 clk_host = 1;",
              "      #10 clk_smp = 0;",
              "      clk_host = 0;",
              "    end",
              "    $fclose(strobes);",
              "    $fclose(states);",
              "    $display(\"scan_shift_bench: done\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def run_logged(command, log_path, cwd, timeout):
    with open(log_path, "w") as file:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as file:
            tail = file.read()[-1500:]
        raise RuntimeError(f"{command[0]} failed, see {log_path}:\n{tail}")


def best_delay(stream, strobes, block):
    """Delay at which scan_out best matches the stream, and its share of differing bits"""
    cycles = len(stream)
    sent = int("".join(map(str, reversed(stream))), 2)
    seen = int("".join(map(str, reversed(strobes))), 2)
    best = (cycles + 1, None)
    for delay in range(cycles - block):
        span = cycles - delay
        differ = (((seen >> delay) ^ sent) & ((1 << span) - 1)).bit_count()
        best = min(best, (differ / span, delay))
    return best[1], best[0]


def check_simulation(bench, orders, streams, contents, block, loads, problems):
    with open(f"{bench}/scan_out.hex") as file:
        strobes = [int(line, 16) for line in file if line.strip()]
    if len(strobes) != len(streams[0]):
        problems.add(None, f"the bench strobed scan_out {len(strobes)} times, {len(streams[0])} expected")
        return
    states = {}
    with open(f"{bench}/states.txt") as file:
        for line in file:
            load, index, bits = line.split()
            states[int(load), int(index)] = [int(bit) for bit in reversed(bits)]
    for index, order in enumerate(orders):
        length = len(order)
        stream = streams[index]
        seen = [strobe >> index & 1 for strobe in strobes]
        errors = sum(seen[cycle] != stream[cycle - length] for cycle in range(length, len(stream)))
        if errors:
            delay, share = best_delay(stream, seen, block)
            if share < 0.02:
                found = f"it comes back after {delay} cycles"
            else:
                found = "and no delay gives it back"
            problems.add(index, f"scan_out[{index}] differs from the pattern in {errors} of "
                                f"{len(stream) - length} cycles at a delay of {length}, {found}")
        else:
            log(f"chain {index}: scan_out[{index}] gives back {len(stream) - length} bits "
                f"after exactly {length} cycles")

        codes = {tuple(loaded[position] for loaded in contents[index]): position for position in range(length)}
        wrong = []
        for position in range(length):
            held = tuple(states.get((load, index), [None] * length)[position] for load in range(loads))
            if held != tuple(loaded[position] for loaded in contents[index]):
                wrong.append((position, codes.get(held)))
        if wrong:
            details = []
            for position, source in wrong[:3]:
                name = order[position].name if order[position] is not None else "missing flop"
                if source is None:
                    details.append(f"position {position} ({name}) holds bits of no position")
                else:
                    details.append(f"position {position} ({name}) holds the bits loaded for position {source}")
            problems.add(index, f"{len(wrong)} of {length} flops hold the wrong bits after {loads} loads: "
                                + "; ".join(details))
        else:
            log(f"chain {index}: all {length} flops hold the loaded bits in stitch order after {loads} loads")


def simulate(netlist_path, netlist, cells, stitch, liberty, out, seed, problems):
    start = time.time()
    models = build_models(netlist, cells, liberty, out)
    orders = [[scan_flop(netlist, cells, name) for name in order["flops"]] for order in stitch]
    lengths = [len(order) for order in orders]
    streams, contents, block, loads, cycles = make_patterns(lengths, seed)
    bench = f"{out}/bench"
    os.makedirs(bench, exist_ok=True)
    write_bench(netlist, orders, block, loads, cycles, f"{bench}/scan_shift_bench.sv")
    with open(f"{bench}/stimulus.hex", "w") as file:
        for cycle in range(cycles):
            file.write(f"{sum(stream[cycle] << index for index, stream in enumerate(streams)):02x}\n")
    log(f"{loads} loads of {block} cycles each ({MARGIN} cycles of margin over the longest chain) and "
        f"one unload, {cycles} cycles, seed {seed}")

    log("verilating the netlist with the bench")
    shutil.rmtree(f"{out}/obj_dir", ignore_errors=True)
    command = ["verilator", "--binary", "-j", "4", "--top-module", "scan_shift_bench",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "fast", "--x-initial", "fast",
               "-Mdir", f"{out}/obj_dir", "-o", "scan_shift_bench",
               "-CFLAGS", "-O1", *models, netlist_path, f"{bench}/scan_shift_bench.sv"]
    run_logged(command, f"{out}/verilator.log", out, VERILATOR_TIMEOUT)
    built = time.time()
    log(f"verilated and compiled in {built - start:.0f} s")

    log(f"shifting {cycles} cycles")
    for name in ("scan_out.hex", "states.txt"):
        if os.path.exists(f"{bench}/{name}"):
            os.remove(f"{bench}/{name}")
    run_logged([f"{out}/obj_dir/scan_shift_bench"], f"{out}/simulation.log", bench, SIMULATION_TIMEOUT)
    with open(f"{out}/simulation.log") as file:
        if "scan_shift_bench: done" not in file.read():
            raise RuntimeError(f"the bench did not finish, see {out}/simulation.log")
    log(f"simulated in {time.time() - built:.0f} s")
    check_simulation(bench, orders, streams, contents, block, loads, problems)


# Runs

def netlist_from_database(odb, out):
    path = f"{out}/netlist.v"
    script = f"{out}/write_netlist.tcl"
    with open(script, "w") as file:
        file.write(WRITE_NETLIST_TCL)
    environment = dict(os.environ, SCAN_SHIFT_ODB=os.path.abspath(odb), SCAN_SHIFT_NETLIST=path)
    with open(f"{out}/write_netlist.log", "w") as file:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=600)
    if result.returncode != 0 or not os.path.isfile(path):
        raise RuntimeError(f"openroad could not write a netlist from {odb}, see {out}/write_netlist.log")
    return path


def run(args):
    problems = Problems()
    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Check the inputs and tools
    pdk_root = os.environ.get("PDK_ROOT")
    liberty = args.liberty or (pdk_root and os.path.join(
        pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    for label, path in (("netlist", args.netlist), ("stitch order", args.stitch_order), ("Liberty", liberty)):
        if not path or not os.path.isfile(path):
            log(f"FAIL, no {label} at {path}{'' if pdk_root else ' (PDK_ROOT is not set)'}")
            return BROKEN
    tools = ["verilator", "yosys"] + (["openroad"] if args.netlist.endswith(".odb") else [])
    for tool in tools:
        if shutil.which(tool) is None:
            log(f"FAIL, {tool} is not installed")
            return BROKEN

    # Read the cells and the netlist
    log(f"reading {liberty}")
    cells = read_liberty(liberty)
    netlist_path = os.path.abspath(args.netlist)
    if netlist_path.endswith(".odb"):
        log(f"writing a netlist from {netlist_path}")
        netlist_path = netlist_from_database(netlist_path, out)
    log(f"reading {netlist_path}")
    netlist = Netlist(netlist_path)
    connectivity = Connectivity(netlist, cells)
    log(f"module {netlist.module}, {len(netlist.instances)} instances, {len(netlist.ports)} ports")
    chain_count = len(CHAIN_CLOCKS)
    for port in ["clk_smp", "clk_host", "scan_in", "scan_out", *SHIFT_PINS]:
        if port not in netlist.ports:
            log(f"FAIL, the netlist has no port {port}")
            return BROKEN
    for port in ("scan_in", "scan_out"):
        width = netlist.ports[port][1]
        if width is None or abs(width[0] - width[1]) + 1 != chain_count:
            log(f"FAIL, {port} is not {chain_count} bits wide")
            return BROKEN

    # Apply the defect and read the changed netlist again
    if args.defect:
        log(f"applying {args.defect}")
        chains = trace_chains(connectivity, chain_count)
        edits = defect_edits(read_defects(args.defect), chains, connectivity)
        netlist_path = f"{out}/netlist_defect.v"
        write_with_edits(netlist, edits, netlist_path)
        log(f"{len(edits)} connections changed, netlist written to {netlist_path}")
        netlist = Netlist(netlist_path)
        connectivity = Connectivity(netlist, cells)

    # Trace the chains and hold them to the stitch order
    log("tracing the chains from scan_in")
    chains = trace_chains(connectivity, chain_count)
    log(f"reading the stitch order {args.stitch_order}")
    stitch = read_stitch_order(args.stitch_order)
    check_structure(netlist, connectivity, chains, stitch, problems)

    # Shift the patterns through
    simulate(netlist_path, netlist, cells, stitch, liberty, out, args.seed, problems)

    lengths = ", ".join(str(len(order["flops"])) for order in stitch)
    elapsed = time.time() - started
    if problems.items:
        where = sorted({"block" if chain is None else str(chain) for chain, _ in problems.items})
        log(f"FAIL, {len(problems.items)} problems on chain(s) {', '.join(where)} after {elapsed:.0f} s")
        return FAILED
    log(f"PASS, {len(stitch)} chains of {lengths} flops shift in order, {elapsed:.0f} s")
    return 0


def selftest(args):
    """Pass on the netlist itself and fail on every committed defect"""
    runs = [(None, 0)] + [(path, FAILED) for path in sorted(glob.glob(os.path.join(CASES, "scan_chain_*.txt")))]
    wrong = []
    for defect, expected in runs:
        name = os.path.splitext(os.path.basename(defect))[0] if defect else "netlist"
        out = os.path.join(args.out, name)
        command = [sys.executable, os.path.abspath(__file__), "--netlist", args.netlist,
                   "--stitch-order", args.stitch_order, "--out", out, "--seed", str(args.seed)]
        if args.liberty:
            command += ["--liberty", args.liberty]
        if defect:
            command += ["--defect", defect]
        log(f"self-test {name}: {'must pass' if expected == 0 else 'must fail'}")
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "run.log"), "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
        with open(os.path.join(out, "run.log")) as file:
            lines = file.read().splitlines()
        for line in [line for line in lines if "FAILED" in line][:6] + lines[-1:]:
            print(f"    {line}", flush=True)

        # Count a run that could not apply its defect or finish as wrong, never as a failure
        last = lines[-1] if lines else ""
        verdict = "PASS" if expected == 0 else "FAIL"
        if result.returncode != expected or not last.startswith(f"scan_shift: {verdict}"):
            wrong.append(f"{name} ended with code {result.returncode}, {expected} expected")
        else:
            log(f"self-test {name}: {'passed' if expected == 0 else 'failed'}, as it must")
    if len(runs) < 2:
        wrong.append(f"no scan_chain_*.txt case in {CASES}")
    if wrong:
        log(f"FAIL, self-test: {'; '.join(wrong)}")
        return FAILED
    log(f"PASS, self-test: the netlist passed and {len(runs) - 1} defects failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"),
                        help="gate-level netlist, or an OpenROAD database to write one from")
    parser.add_argument("--stitch-order", default=os.path.join(REPORTS, "scan_chains.txt"),
                        help="chain order written by flow/scripts/scan_stitch.tcl")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/tests/scan_shift"))
    parser.add_argument("--liberty",
                        help="standard cell Liberty for the models, the kit's typical corner by default")
    parser.add_argument("--defect",
                        help="file of defects to apply to the netlist, one a line: swap CHAIN POSITION, "
                             "cut CHAIN POSITION, clock CHAIN POSITION PORT or last CHAIN PATTERN")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true",
                        help="run the netlist alone and with every tests/cases/scan_chain_*.txt defect")
    args = parser.parse_args()
    try:
        return selftest(args) if args.selftest else run(args)
    except (OSError, ValueError, RuntimeError, IndexError, subprocess.SubprocessError) as error:
        log(f"FAIL, {error}")
        return BROKEN


if __name__ == "__main__":
    sys.exit(main())
