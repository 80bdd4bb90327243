#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

import gate_netlist as gates
from gate_netlist import CheckError, say

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
TESTBENCH = os.path.join(SCRIPTS, "reset_xcheck_tb.sv")


def simulate(name, sources, work):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, f"{name}.vvp")
    started = time.time()
    gates.run(["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb", TESTBENCH] + sources,
              os.path.join(work, f"{name}_build.log"), f"iverilog build of the {name}")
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


# Icarus Verilog has no 'inside' operator, which one of the RTL's immediate assertions uses for a
# range. The simulation reads copies of the RTL in which 'EXPR inside {[LO:HI]}' as a whole
# assertion's argument becomes a pair of comparisons; any other use of 'inside' stops the check.
INSIDE_RANGE = re.compile(r"assert \((.*) inside \{\[(\w+):(\w+)\]\}\);")


def rtl_sources(work):
    with open(os.path.join(ROOT, "designs", "rtx_top.json")) as handle:
        files = json.load(handle)["files"]
    copies = os.path.join(work, "rtl")
    os.makedirs(copies, exist_ok=True)
    sources = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        text = INSIDE_RANGE.sub(r"assert (((\1) >= \2) && ((\1) <= \3));", text)
        if re.search(r"\binside\b", re.sub(r"//.*", "", text)):
            raise CheckError(f"{path} uses 'inside' in a form that the simulation copy does not rewrite")
        copy = os.path.join(copies, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        sources.append(copy)
    return sources + [gates.HAND_MODELS]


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
            return 0 if caught else 1
        passed, _ = simulate("netlist", sources, arguments.out)
        if arguments.rtl:
            rtl_passed, _ = simulate("rtl", rtl_sources(arguments.out), arguments.out)
            passed = passed and rtl_passed
        return 0 if passed else 1
    except CheckError as error:
        gates.fail(str(error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
