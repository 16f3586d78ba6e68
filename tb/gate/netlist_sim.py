# Gate-level simulation in Icarus

import os
import re
import subprocess
import sys
import threading
import time

TOP = os.environ.get("DESIGN", "balaton_sgm")
MACROS = {"balaton_sgm": 10, "balaton_sgm_w8": 8}
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
BENCH_DIR = os.path.dirname(os.path.abspath(__file__))

# Ports of the block as the interface specification gives them
PORTS = [
    ("pix_clk", "input", 1),
    ("pix_rst_n", "input", 1),
    ("s_pix_tdata", "input", 16),
    ("s_pix_tvalid", "input", 1),
    ("s_pix_tlast", "input", 1),
    ("s_pix_tuser", "input", 2),
    ("s_pred_tdata", "input", 8),
    ("s_pred_tvalid", "input", 1),
    ("s_pred_tuser", "input", 1),
    ("s_pred_tlast", "input", 1),
    ("s_pred_tready", "output", 1),
    ("m_dsp_tdata", "output", 16),
    ("m_dsp_tvalid", "output", 1),
    ("m_dsp_tlast", "output", 1),
    ("m_dsp_tuser", "output", 2),
    ("hclk", "input", 1),
    ("hresetn", "input", 1),
    ("hsel", "input", 1),
    ("haddr", "input", 12),
    ("htrans", "input", 2),
    ("hwrite", "input", 1),
    ("hsize", "input", 3),
    ("hwdata", "input", 32),
    ("hready", "input", 1),
    ("hreadyout", "output", 1),
    ("hrdata", "output", 32),
    ("hresp", "output", 1),
    ("scan_en", "input", 1),
    ("test_mode", "input", 1),
    ("scan_in", "input", 6),
    ("scan_out", "output", 6),
]


class GateError(Exception):
    pass


def progress(check, message):
    print(f"{time.strftime('%H:%M:%S')} {check}: {message}", flush=True)


def read_netlist(path):
    """Port bits, port style and SRAM instances of the netlist's top module"""
    if not os.path.isfile(path):
        raise GateError(f"no netlist at {path}")
    with open(path) as source:
        text = source.read()

    start = re.search(r"^\s*module\s+" + TOP + r"\b", text, re.M)
    if not start:
        raise GateError(f"{path} has no module {TOP}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    # Collect every declared port bit, whether written as a bus or bit by bit
    bits = {}
    blasted = set()
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(body):
        direction, high, low, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name.strip()
            escaped = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
            if escaped:
                blasted.add(escaped.group(1))
                bits.setdefault(escaped.group(1), {})[int(escaped.group(2))] = direction
            elif re.fullmatch(r"\w+", name):
                if high is None:
                    bits.setdefault(name, {})[None] = direction
                else:
                    first, last = sorted((int(high), int(low)))
                    for index in range(first, last + 1):
                        bits.setdefault(name, {})[index] = direction
            else:
                raise GateError(f"{path}: port {name!r} is neither a plain nor a bit name")

    # Hold the ports to the interface, so a power pin or a lost port stops the run
    problems = []
    for name, direction, width in PORTS:
        found = bits.pop(name, None)
        if found is None:
            problems.append(f"port {name} is missing")
            continue
        wanted = {None} if width == 1 else set(range(width))
        if width == 1 and set(found) == {0}:
            wanted = {0}
        if set(found) != wanted:
            problems.append(f"port {name} has bits {sorted(found, key=str)}, expected {width}")
        if any(seen != direction for seen in found.values()):
            problems.append(f"port {name} is not an {direction}")
    for name in bits:
        problems.append(f"port {name} is not in the interface")
    if problems:
        raise GateError(f"{path}: " + "; ".join(problems))

    srams = re.findall(r"^\s*" + SRAM_CELL + r"\s+(\\\S+|\w+)\s*\(", body, re.M)
    cells = len(re.findall(r"^\s*sky130_fd_sc_hd__\w+\s", body, re.M))
    return {"blasted": blasted, "srams": srams, "cells": cells}


def write_wrapper(path, netlist):
    """A top with bus ports around the netlist"""
    lines = ["`timescale 1ns/1ps", "", "module gate_top ("]
    ports = []
    for name, direction, width in PORTS:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  {direction} wire {vector}{name}")
    lines.append(",\n".join(ports))
    lines += [");", "", f"  {TOP} u_netlist ("]
    connections = []
    for name, _, width in PORTS:
        if name in netlist["blasted"]:
            for index in range(width):
                connections.append(f"    .\\{name}[{index}] ({name}[{index}])")
        else:
            connections.append(f"    .{name} ({name})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as target:
        target.write("\n".join(lines))


def cell_models(work):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    sram = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "verilog", SRAM_CELL + ".v")
    models = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), sram]
    for model in models:
        if not os.path.isfile(model):
            raise GateError(f"cell model {model} is missing")
    models[2] = sram_copy(sram, work)
    return models


def sram_copy(kit_model, work):
    """Run-time copy of the kit's SRAM model that Icarus can elaborate"""
    with open(kit_model) as source:
        text = source.read()

    # Declare the array ahead of the blocks that index it. Icarus reads a
    # reference to an undeclared mem[addr] as a scope and stops.
    memory = re.search(r"^\s*reg\s+\[DATA_WIDTH-1:0\]\s+mem\s+\[0:RAM_DEPTH-1\];\s*$", text, re.M)
    first_block = re.search(r"^\s*always\b", text, re.M)
    if not memory or not first_block:
        raise GateError(f"{kit_model}: the memory array or its first always block is not where expected")
    declaration = memory.group(0).strip()
    text = text[:memory.start()] + text[memory.end():]
    first_block = re.search(r"^\s*always\b", text, re.M)
    text = text[:first_block.start()] + "  " + declaration + "\n\n" + text[first_block.start():]

    # Drop the access log, a line for every read and write
    text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1\s*;", "parameter VERBOSE = 0 ;", text)
    if count != 1:
        raise GateError(f"{kit_model}: no VERBOSE parameter to clear")

    path = os.path.join(work, SRAM_CELL + ".v")
    with open(path, "w") as target:
        target.write(text)
    return path


def build(check, bench, netlist_path, work):
    """Compile a bench of tb/gate against a netlist, and return the simulation image"""
    os.makedirs(work, exist_ok=True)
    netlist = read_netlist(netlist_path)
    style = "bit-blasted" if netlist["blasted"] else "bus"
    progress(check, f"netlist {netlist_path}: {netlist['cells']} cells, "
                    f"{len(netlist['srams'])} SRAM macros, {style} ports")
    if TOP not in MACROS:
        raise GateError(f"no macro count for the design {TOP}")
    if len(netlist["srams"]) != MACROS[TOP]:
        raise GateError(f"{netlist_path} holds {len(netlist['srams'])} SRAM macros, expected {MACROS[TOP]}")

    wrapper = os.path.join(work, "gate_top.v")
    write_wrapper(wrapper, netlist)

    # Put the timescale ahead of the files that have none, the SRAM model and the netlist
    timescale = os.path.join(work, "timescale.v")
    with open(timescale, "w") as target:
        target.write("`timescale 1ns/1ps\n")

    image = os.path.join(work, bench + ".vvp")
    models = cell_models(work)
    command = ["iverilog", "-g2012", "-o", image, "-s", bench, "-I", BENCH_DIR,
               "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
               os.path.join(BENCH_DIR, bench + ".sv"), wrapper,
               models[0], models[1], timescale, models[2], netlist_path]
    progress(check, "compiling")
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = os.path.join(work, "compile.log")
    with open(log, "w") as target:
        target.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        raise GateError(f"iverilog failed, see {log}")
    progress(check, f"compiled in {time.time() - started:.0f} s")
    return image


def simulate(check, image, work, plusargs, timeout_s=900):
    """Run a compiled bench, echo its lines, and return them"""
    command = ["vvp", "-n", image] + plusargs
    log = os.path.join(work, "sim.log")
    progress(check, "simulating")
    started = time.time()
    lines = []
    with open(log, "w") as target:
        target.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
        timer = threading.Timer(timeout_s, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                target.write(line)
                lines.append(line.rstrip("\n"))
                print("    " + line, end="", flush=True)
        finally:
            process.wait()
            timer.cancel()
    elapsed = time.time() - started
    if elapsed >= timeout_s:
        raise GateError(f"simulation stopped after {timeout_s} s, see {log}")
    progress(check, f"simulated in {elapsed:.0f} s")
    if process.returncode != 0:
        raise GateError(f"vvp exited with {process.returncode}, see {log}")
    verdicts = [line.strip() for line in lines if line.strip() in ("GATE PASS", "GATE FAIL")]
    if len(verdicts) != 1:
        raise GateError(f"the bench gave {len(verdicts)} verdicts, expected one, see {log}")
    return lines


def work_folder(check, given):
    if given:
        return os.path.abspath(given)
    build = os.environ.get("BUILD_DIR", "build")
    return os.path.abspath(os.path.join(build, "gate", check))


def finish(check, lines):
    passed = "GATE PASS" in (line.strip() for line in lines)
    progress(check, "PASS" if passed else "FAIL")
    return 0 if passed else 1
