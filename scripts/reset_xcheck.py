#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

import gate_netlist as gates
from gate_netlist import CheckError, say

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
TESTBENCH = os.path.join(SCRIPTS, "reset_xcheck_tb.sv")


def simulate(name, sources, work, libraries=()):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, f"{name}.vvp")
    started = time.time()
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb", TESTBENCH] + sources
    for library in libraries:
        command += ["-l", library]
    gates.run(command, os.path.join(work, f"{name}_build.log"), f"iverilog build of the {name}")
    built = time.time()
    log = os.path.join(work, f"{name}.log")
    gates.run(["vvp", "-n", image], log, f"reset simulation of the {name}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("RESET XCHECK ")]
    if len(verdicts) != 1:
        raise CheckError(f"reset simulation of the {name} gave no verdict, see {log}")
    for line in lines:
        if line.startswith(("X: ", "output ", "RESET XCHECK")) or re.match(r"(qm_|lg\d|reg_ack)", line):
            say(f"  {line}")
    passed = verdicts[0].startswith("RESET XCHECK PASS")
    say(f"reset-xcheck {name}: {'PASS' if passed else 'FAIL'} (build {built - started:.0f} s, "
        f"run {time.time() - built:.0f} s)")
    return passed, lines


def netlist_sources(top_netlist, partition_netlist, work):
    netlists = [top_netlist, partition_netlist]
    for path in netlists:
        gates.need_file(path, "synthesised netlist")
    cells = os.path.join(work, "liberty_cells.v")
    libraries = gates.liberty_models(netlists, cells, os.path.join(work, "liberty_cells.log"))
    say(f"cell models from {len(libraries)} Liberty files and {os.path.basename(gates.HAND_MODELS)}")
    return netlists + [cells, gates.HAND_MODELS]


# Icarus cannot elaborate variable indices into the RTL's multi-dimensional packed arrays, so the
# simulation reads a plain Verilog translation from Yosys: processes lowered by proc, hierarchy,
# ports and register names kept, nothing optimised or mapped. Power-up X, X from out-of-range
# reads and the immediate assertions with their labels survive. An if on an unknown condition
# becomes a ?: that merges both branches, which is more pessimistic than the RTL's else branch,
# while a case on an unknown selector still takes its default. A bit variable starts at 0 but can
# then hold X, which touches only the assertion flags.
def rtl_files():
    with open(os.path.join(ROOT, "designs", "rtx_top.json")) as handle:
        files = json.load(handle)["files"]
    return [os.path.join(ROOT, path) for path in files]


# write_verilog leaves bit-wise muxes as $bwmux cells, whose model comes from Yosys's own library
def yosys_library():
    try:
        result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"yosys-config could not start: {error}")
    simlib = os.path.join(result.stdout.strip(), "simlib.v")
    gates.need_file(simlib, "Yosys cell library")
    return simlib


def rtl_sources(work, files=None):
    os.makedirs(work, exist_ok=True)
    translated = os.path.join(work, "rtl_translated.v")
    if os.path.exists(translated):
        os.remove(translated)
    script = os.path.join(work, "rtl_translate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {gates.HAND_MODELS}\n")
        handle.write("read_slang --compat=vcs --no-synthesis-define --keep-hierarchy --top rtx_top "
                     + " ".join(files or rtl_files()) + "\n")
        handle.write("hierarchy -check -top rtx_top\n")
        handle.write("proc\n")
        handle.write(f"write_verilog -noattr {translated}\n")
    started = time.time()
    log = os.path.join(work, "rtl_translate.log")
    gates.run(["yosys", "-q", "-l", log, "-s", script], log + ".out", "yosys translation of the RTL")
    gates.need_file(translated, "translated RTL")
    say(f"translated the RTL with yosys in {time.time() - started:.0f} s: {translated}")
    return [translated, gates.HAND_MODELS]


# the port register of lg1_ready keeps its own value instead of loading, so it never leaves its
# power-up X
def hold_ready_register(work):
    files = rtl_files()
    top = next((path for path in files if os.path.basename(path) == "rtx_top.sv"), None)
    if top is None:
        raise CheckError("rtx_top.sv is not in the RTL file list")
    with open(top) as handle:
        text = handle.read()
    port = re.search(r"^\s*assign lg1_ready = (\w+)\[(\d+)\];", text, re.M)
    if port is None:
        raise CheckError(f"no register bit assigned to lg1_ready in {top}")
    register, bit = port.groups()
    loads = list(re.finditer(r"^(\s*)" + register + r" <= [^;]+;\n", text, re.M))
    if len(loads) != 1:
        raise CheckError(f"expected one load of {register} in {top}, found {len(loads)}")
    load = loads[0]
    hold = f"{load.group(1)}{register}[{bit}] <= {register}[{bit}];\n"
    os.makedirs(work, exist_ok=True)
    broken = os.path.join(work, "rtx_top.sv")
    with open(broken, "w") as handle:
        handle.write(text[:load.end()] + hold + text[load.end():])
    say(f"{register}[{bit}], the port register of lg1_ready, holds its value in {broken}")
    return [broken if path == top else path for path in files]


# the port register of lg1_ready loses its D input, so that it never takes its reset value.
def open_ready_register(top_netlist, partition_netlist, work):
    modules = gates.read_netlist(top_netlist)
    modules.update(gates.read_netlist(partition_netlist))
    if "rtx_top" not in modules:
        raise CheckError(f"no module rtx_top in {top_netlist}")
    module = modules["rtx_top"]
    cells = os.path.join(work, "liberty_cells.v")
    models = gates.model_pins([cells, gates.HAND_MODELS])
    submodules = {name: other for name, other in modules.items() if name != "rtx_top"}
    connect = gates.Connectivity(module, models, submodules)

    net = "lg1_ready"
    register = None
    for _ in range(8):
        driver = connect.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell = module.instances[driver[1]][0]
        if models.get(cell, {}).get("sequential"):
            register = driver[1]
            break
        if not (gates.is_buffer(cell) or gates.is_inverter(cell)):
            break
        net = connect.net_of(driver[1], "A")
    if register is None:
        raise CheckError("no port register found behind lg1_ready")

    with open(top_netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape("\\" + register + " ") + r"\s*\(", text)
    if start is None:
        start = re.search(r"\s" + re.escape(register) + r"\s*\(", text)
    if start is None:
        raise CheckError(f"instance {register} not found in {top_netlist}")
    end = text.index(";", start.end())
    block, count = re.subn(r"\.D\([^()]*\)", ".D(reset_xcheck_open)", text[start.start():end])
    if count != 1:
        raise CheckError(f"D input of {register} not found")
    broken = os.path.join(work, "rtx_top_open_ready.v")
    with open(broken, "w") as handle:
        handle.write(text[:start.start()] + block + text[end:])
    say(f"left the D input of {register}, the port register of lg1_ready, open in {broken}")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        sources = netlist_sources(arguments.top_netlist, arguments.partition_netlist, arguments.out)
        if arguments.selftest:
            broken = open_ready_register(arguments.top_netlist, arguments.partition_netlist, arguments.out)
            passed, lines = simulate("netlist", [broken] + sources[1:], arguments.out)
            caught = not passed and any(line.startswith("X: lg1_ready ") for line in lines)
            say(f"reset-xcheck self-test: {'PASS' if caught else 'FAIL'} "
                f"(the check {'failed' if not passed else 'passed'} with lg1_ready's register open)")
            if arguments.rtl:
                work = os.path.join(arguments.out, "rtl_held_ready")
                rtl = rtl_sources(work, hold_ready_register(work))
                rtl_passed, lines = simulate("rtl", rtl, work, [yosys_library()])
                rtl_caught = not rtl_passed and any(line.startswith("X: lg1_ready ") for line in lines)
                say(f"reset-xcheck rtl self-test: {'PASS' if rtl_caught else 'FAIL'} "
                    f"(the check {'failed' if not rtl_passed else 'passed'} with lg1_ready's register held)")
                caught = caught and rtl_caught
            return 0 if caught else 1
        passed, _ = simulate("netlist", sources, arguments.out)
        if arguments.rtl:
            rtl_passed, _ = simulate("rtl", rtl_sources(arguments.out), arguments.out, [yosys_library()])
            passed = passed and rtl_passed
        return 0 if passed else 1
    except CheckError as error:
        gates.fail(str(error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
