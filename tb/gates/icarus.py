"""Icarus compile and run of a netlist bench with the kit's cell models."""
import os
import subprocess
import sys
import time

import sram_models

CELLS = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")


def simulate(bench, top, netlist, out, plusargs=(), timeout=600):
    """Compiles and runs the bench; returns the log text, or exits when a tool fails or times out."""
    os.makedirs(out, exist_ok=True)
    models = os.path.join(out, "models")
    sram_models.write(models)
    cells = [os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v")]
    for path in cells + [netlist, bench]:
        if not os.path.isfile(path):
            sys.exit(f"icarus: {path} not found")
    image = os.path.join(out, top + ".vvp")
    log = os.path.join(out, top + ".log")

    # Functional cell models with a unit delay in each flop, so that a flop's new value reaches
    # the next flop after the clock edge even though the clock tree has no delay
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", image,
                       *cells, *sram_models.paths(models), netlist, bench]
    start = time.time()
    run_tool(compile_command, os.path.join(out, top + "_compile.log"), timeout)
    compiled = time.time() - start

    run_tool(["vvp", "-n", image, *plusargs], log, timeout)
    ran = time.time() - start - compiled
    print(f"icarus: {top} compiled in {compiled:.0f} s, ran in {ran:.0f} s, log {log}")
    with open(log) as handle:
        return handle.read()


def run_tool(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"icarus: {command[0]} ran past {timeout} s, log {log}")
    if result.returncode:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail))
        sys.exit(f"icarus: {command[0]} failed with status {result.returncode}, log {log}")
