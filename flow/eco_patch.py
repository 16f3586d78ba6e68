#!/usr/bin/env python3
# Netlist patch of an ECO

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time

SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
WIDTH = 8192
# Share of ones in each eighth of the random patterns. The skewed eighths
# reach decodes of mostly-zero or mostly-one constants, such as a register
# address, which even patterns almost never hit.
BIASES = [0.5, 0.5, 0.25, 0.125, 0.0625, 0.75, 0.875, 0.9375]
MASK = (1 << WIDTH) - 1
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df\w+_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
FLOP_INPUTS = ("D", "RESET_B", "SET_B")
# Scan chains are stitched after synthesis, so these ports differ by design
INSERTED_PORTS = ("scan_in", "scan_out")
# Spare cells are placed after synthesis and are in no patched netlist
SPARE_PREFIX = "spare_"


def progress(message):
    print(time.strftime("%H:%M:%S"), "eco_patch:", message, flush=True)


def fail(message):
    print("eco_patch: error:", message, file=sys.stderr, flush=True)
    sys.exit(1)


def kind_of(cell_type):
    if cell_type == SRAM_CELL:
        return "macro"
    if FLOP.match(cell_type):
        return "flop"
    if GATE.match(cell_type):
        return "gate"
    if cell_type == TIE:
        return "tie"
    return "logic"


# A cell's function without its drive strength or scan, so that a sized
# gate or a flip-flop of the database matches that of a synthesized netlist
def family(cell_type):
    return re.sub(r"__sdf", "__df", re.sub(r"_\d+$", "", cell_type))


# Read the output functions of the kit's cells
def read_functions(path):
    with open(path) as channel:
        text = channel.read()
    functions = {}
    for block in re.split(r'\n\s*cell \("', text)[1:]:
        name = block[:block.index('"')]
        outputs = {}
        for pin, body in re.findall(r'pin \("(\w+)"\) \{(.*?)\n\s{8}\}', block, re.S):
            found = re.search(r'function : "([^"]*)"', body)
            if found and re.search(r"direction : \"?output", body):
                outputs[pin] = found.group(1)
        functions[name] = outputs
    return functions


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Z]\w*)\b", r"v.get('\1', 0)", code)
    return eval("lambda v: (" + code + ") & MASK", {"MASK": MASK})


# Read a flat netlist through Yosys into its JSON form
def read_netlist(path, liberty_files):
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "netlist.json")
        commands = [f"read_liberty -lib {lib}" for lib in liberty_files]
        commands += [f"read_verilog {path}", f"write_json {json_path}"]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode:
            fail(f"yosys could not read {path}:\n{result.stderr[-2000:]}")
        with open(json_path) as channel:
            modules = json.load(channel)["modules"]
    tops = [name for name, module in modules.items() if module.get("cells") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        fail(f"{path} should hold one design, not {tops}")
    return Netlist(modules[tops[0]])


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))

    def kind(self, name):
        return kind_of(self.cells[name]["type"])

    def bit(self, name, pin, index=0):
        return self.cells[name]["connections"][pin][index]

    # Follow buffers back to the bit that carries the same value
    def through_buffers(self, bit):
        while bit in self.driver and self.driver[bit][0] != "port":
            name = self.driver[bit][0]
            if not BUFFER.match(self.cells[name]["type"]) or "A" not in self.cells[name]["connections"]:
                break
            bit = self.bit(name, "A")
        return bit

    # The name of a boundary point, the same in both netlists
    def source(self, bit):
        if bit in ("0", "1"):
            return ("constant", bit)
        if bit in ("x", "z") or bit not in self.driver:
            return ("constant", "0")
        name, pin, index = self.driver[bit]
        if name == "port":
            return ("port", pin, index)
        kind = self.kind(name)
        if kind == "tie":
            return ("constant", "1" if pin == "HI" else "0")
        if kind in ("flop", "gate", "macro"):
            return (kind, name, pin, index)
        return None

    # Structural keys and random values of every bit, in topological order
    def evaluate(self, functions):
        compiled = {}
        order = []
        pending = {}
        waiting = {}
        ready = []
        for name, cell in self.cells.items():
            if self.kind(name) != "logic":
                continue
            inputs = [bit for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for bit in bits]
            unresolved = {bit for bit in inputs if self.source(bit) is None}
            pending[name] = len(unresolved)
            for bit in unresolved:
                waiting.setdefault(bit, []).append(name)
            if not unresolved:
                ready.append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            for bits in self.cells[name]["connections"].values():
                for bit in bits:
                    if self.driver.get(bit, (None,))[0] == name:
                        for load in waiting.pop(bit, []):
                            pending[load] -= 1
                            if pending[load] == 0:
                                ready.append(load)
        if len(order) != len(pending):
            fail("the netlist has a combinational loop")

        self.key = {}
        self.value = {}

        def lookup(bit):
            if bit not in self.key:
                origin = self.source(bit)
                self.key[bit] = hashlib.sha1(repr(origin).encode()).hexdigest()
                self.value[bit] = source_value(origin)
            return self.key[bit], self.value[bit]

        for name in order:
            cell = self.cells[name]
            cell_type = cell["type"]
            inputs = {pin: bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"}
            values = {pin: lookup(bit)[1] for pin, bit in inputs.items()}
            if BUFFER.match(cell_type):
                if "X" not in cell["connections"] or "A" not in inputs:
                    continue
                key, value = lookup(inputs["A"])
                self.key[cell["connections"]["X"][0]] = key
                self.value[cell["connections"]["X"][0]] = value
                continue
            if cell_type not in functions:
                fail(f"{cell_type} of {name} has no function in the Liberty file")
            cell_family = family(cell_type)
            for pin, expression in functions[cell_type].items():
                if pin not in cell["connections"]:
                    continue
                if (cell_type, pin) not in compiled:
                    compiled[(cell_type, pin)] = compile_function(expression)
                inputs_key = ",".join(f"{input_pin}={lookup(bit)[0]}" for input_pin, bit in sorted(inputs.items()))
                out_bit = cell["connections"][pin][0]
                self.key[out_bit] = hashlib.sha1(f"{cell_family}.{pin}({inputs_key})".encode()).hexdigest()
                self.value[out_bit] = compiled[(cell_type, pin)](values)
        self.lookup = lookup


def source_value(origin):
    if origin[0] == "constant":
        return MASK if origin[1] == "1" else 0
    generator = random.Random(hashlib.sha256(repr(origin).encode()).digest())
    segment = WIDTH // len(BIASES)
    value = 0
    for number, bias in enumerate(BIASES):
        word = 0
        for position in range(segment):
            if generator.random() < bias:
                word |= 1 << position
        value |= word << (number * segment)
    return value


# Every input pin that a patch may have to drive: register data, clock gate
# enables, macro inputs and outputs of the block
def sinks(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            if kind == "flop" and pin not in FLOP_INPUTS:
                continue
            if kind == "gate" and pin != "GATE":
                continue
            if kind not in ("flop", "gate", "macro"):
                continue
            if kind == "macro" and pin in ("clk0", "clk1"):
                continue
            for index, bit in enumerate(bits):
                found[(name, pin, index)] = bit
    for name, port in netlist.ports.items():
        if port["direction"] == "output" and name not in INSERTED_PORTS:
            for index, bit in enumerate(port["bits"]):
                found[("port", name, index)] = bit
    return found


# The clock tree stage clones each clock gate to its branch groups as
# NAME_clone_N, on the gate's own clock, enable and scan enable nets, so a
# clone stands for its gate
# The tree stage names a clone GATE_clone_N and a port-register clone
# GATE_port_clone_N, and may clone a clone
CLONE = re.compile(r"^(.*?)(?:(?:_port)?_clone_\d+)+$")


def original_gate(netlist, name):
    match = CLONE.match(name)
    if match and match.group(1) in netlist.cells and netlist.kind(match.group(1)) == "gate":
        return match.group(1)
    return name


def clock_source(netlist, name):
    pin = {"flop": "CLK", "gate": "CLK", "macro": "clk0"}[netlist.kind(name)]
    origin = netlist.source(netlist.through_buffers(netlist.bit(name, pin)))
    if origin is not None and origin[0] == "gate":
        origin = (origin[0], original_gate(netlist, origin[1])) + tuple(origin[2:])
    return origin


def main():
    parser = argparse.ArgumentParser(description="List the edits that turn the start database's netlist into the patched one")
    parser.add_argument("base", help="netlist of the start database, physical cells left out")
    parser.add_argument("patched")
    parser.add_argument("edits")
    parser.add_argument("--prefix", required=True, help="name of the new cells and nets, such as eco1")
    parser.add_argument("--structural", action="store_true", help="reuse base nets only where their gates match, not where their values do")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    cell_lib = os.path.join(kit, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")
    sram_lib = os.path.join(kit, "sky130_sram_macros", "lib", SRAM_CELL + "_TT_1p8V_25C.lib")

    # Read both netlists
    functions = read_functions(cell_lib)
    base = read_netlist(args.base, [cell_lib, sram_lib])
    patched = read_netlist(args.patched, [cell_lib, sram_lib])
    progress(f"base {len(base.cells)} cells, patched {len(patched.cells)} cells")

    # Evaluate both on the same random patterns
    base.evaluate(functions)
    patched.evaluate(functions)
    progress(f"both netlists evaluated on {WIDTH} patterns")

    # Check that the boundary is the same
    if base.ports.keys() != patched.ports.keys():
        fail("the ports differ between the netlists")
    for name, cell in base.cells.items():
        if name.startswith(SPARE_PREFIX):
            continue
        kind = base.kind(name)
        if kind == "gate" and original_gate(base, name) != name:
            gate = original_gate(base, name)
            for pin in ("CLK", "GATE", "SCE"):
                if base.through_buffers(base.bit(name, pin)) != base.through_buffers(base.bit(gate, pin)):
                    fail(f"{name} is named as a clone of {gate} but its {pin} differs")
            continue
        if kind in ("flop", "gate", "macro"):
            if name not in patched.cells:
                fail(f"{name} is gone from the patched netlist, which this flow does not remove")
            if kind_of(patched.cells[name]["type"]) != kind or family(patched.cells[name]["type"]) != family(cell["type"]):
                fail(f"{name} changes from {cell['type']} to {patched.cells[name]['type']}")
            if clock_source(base, name) != clock_source(patched, name):
                fail(f"{name} changes its clock")

    # Compare every sink of the patched netlist with the base
    base_sinks = sinks(base)
    changed = []
    new_cells = []
    same_values = 0
    for sink, bit in sorted(sinks(patched).items()):
        if sink[0] != "port" and sink[0] not in base.cells:
            new_cells.append(sink[0])
            changed.append(sink)
            continue
        key, value = patched.lookup(patched.through_buffers(bit))
        base_key, base_value = base.lookup(base.through_buffers(base_sinks[sink]))
        if key == base_key:
            continue
        if value == base_value:
            same_values += 1
            continue
        changed.append(sink)
    new_cells = sorted(set(new_cells))
    for name in new_cells:
        if patched.kind(name) not in ("flop", "gate"):
            fail(f"{name} is a new {patched.cells[name]['type']}, which this flow does not place")
    progress(f"{len(changed)} sink pins changed, {len(new_cells)} new registers and clock gates, "
             f"{same_values} rebuilt with the same values")

    # Index the base nets that a patch may reuse: outputs of logic cells other
    # than buffers. A net is taken by its gates or by its random values, which
    # simulation does not prove equal, so a revision holds only once the
    # equivalence check has passed on it. Values of nearly constant nets are
    # not matched at all.
    reusable_keys = {}
    reusable_values = {}
    for bit, (name, pin, index) in base.driver.items():
        if name == "port":
            continue
        kind = base.kind(name)
        if kind == "logic" and BUFFER.match(base.cells[name]["type"]):
            continue
        if kind in ("flop", "macro", "gate", "tie") or bit not in base.key:
            continue
        reusable_keys.setdefault(base.key[bit], (name, pin))
        value = base.value[bit]
        ones = bin(value).count("1")
        if 64 < ones < WIDTH - 64:
            reusable_values.setdefault(value, (name, pin))

    # Copy the changed cones back to points that the base has
    lines = []
    net_names = {}
    copied = {}
    counter = [0]
    reused = {"structure": 0, "value": 0}

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def reference(bit):
        bit = patched.through_buffers(bit)
        origin = patched.source(bit)
        if origin is not None:
            if origin[0] == "constant":
                tie = new_name("tie")
                net = new_name("net")
                lines.append(f"add {tie} {TIE}")
                lines.append(f"connect {tie} {'HI' if origin[1] == '1' else 'LO'} net {net}")
                return f"net {net}"
            if origin[0] == "port":
                return f"port {origin[1]}[{origin[2]}]" if len(patched.ports[origin[1]]["bits"]) > 1 else f"port {origin[1]}"
            kind, name, pin, index = origin
            if name in new_cells:
                if name not in net_names:
                    net_names[name] = new_name("net")
                return f"net {net_names[name]}"
            if kind == "macro":
                return f"pin {name} {pin}[{index}]"
            return f"pin {name} {pin}"
        key = patched.key[bit]
        if key in reusable_keys:
            reused["structure"] += 1
            return "pin {} {}".format(*reusable_keys[key])
        if not args.structural and patched.value[bit] in reusable_values:
            reused["value"] += 1
            return "pin {} {}".format(*reusable_values[patched.value[bit]])
        if bit not in copied:
            name, pin, index = patched.driver[bit]
            cell = patched.cells[name]
            instance = new_name("gate")
            net = new_name("net")
            copied[bit] = net
            lines.append(f"add {instance} {cell['type']}")
            lines.append(f"connect {instance} {pin} net {net}")
            for input_pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][input_pin] == "input":
                    lines.append(f"connect {instance} {input_pin} {reference(bits[0])}")
        return f"net {copied[bit]}"

    sys.setrecursionlimit(100000)

    # New registers and clock gates first, so that their outputs have names
    for name in new_cells:
        if name not in net_names:
            net_names[name] = new_name("net")
    for name in new_cells:
        cell = patched.cells[name]
        kind = patched.kind(name)
        clock = clock_source(patched, name)
        if clock[0] == "port":
            clock_text = f"port {clock[1]}"
        elif clock[1] in new_cells:
            clock_text = f"new {clock[1]}"
        else:
            clock_text = f"gate {clock[1]}"
        root = clock
        while root[0] == "gate":
            root = clock_source(patched, root[1])
        if kind == "flop":
            twin = re.sub(r"__df", "__sdf", cell["type"])
            lines.append(f"flop {name} {twin} {root[1]}")
            lines.append(f"connect {name} Q net {net_names[name]}")
        else:
            lines.append(f"add {name} {cell['type']}")
            lines.append(f"connect {name} GCLK net {net_names[name]}")
            lines.append(f"connect {name} SCE port scan_en")
        lines.append(f"clock {name} {clock_text}")

    # Cones of the changed sinks
    for sink in changed:
        name, pin, index = sink
        bit = patched.ports[pin]["bits"][index] if name == "port" else patched.bit(name, pin, index)
        target = reference(bit)
        if name == "port":
            port = f"{pin}[{index}]" if len(patched.ports[pin]["bits"]) > 1 else pin
            lines.append(f"output {port} {target}")
        elif name in new_cells:
            lines.append(f"connect {name} {pin} {target}")
        else:
            pin_text = f"{pin}[{index}]" if patched.kind(name) == "macro" else pin
            lines.append(f"reconnect {name} {pin_text} {target}")

    with open(args.edits, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    added = sum(1 for line in lines if line.startswith(("add ", "flop ")))
    progress(f"{added} cells to add ({len(copied)} gates copied), {reused['structure']} base nets reused by structure, "
             f"{reused['value']} by value, {sum(1 for line in lines if line.startswith(('reconnect', 'output')))} pins reconnected")
    for sink in changed:
        progress("changed " + " ".join(str(part) for part in sink))


if __name__ == "__main__":
    main()
