"""Top-level testbench builds for the own checks"""

import glob
import json
import os
import re

import gate_netlist
from own_checks import CheckError, FLOW_HOME, MACROS, ROOT, THREADS, replace_if_changed, run, say, up_to_date

MACRO_MODELS = [os.path.join(ROOT, "models", f"{name}.sv") for name in MACROS]
CLOCK_GATE_MODEL = os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_R.v")

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MODDUP",
                   "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
                   "--output-split-cfuncs", "2000"]


def design():
    path = os.path.join(ROOT, "design.json")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as file:
        return json.load(file)


def bench_files():
    bench = design()["bench"]
    files = [path for pattern in bench["files"] for path in sorted(glob.glob(os.path.join(ROOT, pattern)))]
    if not files:
        raise CheckError("design.json names no bench file")
    return bench["top"], files


def rtl_files():
    return [os.path.join(ROOT, path) for path in design()["files"]]


def cell_models(netlist, folder):
    """Verilator models of the netlist's kit cells, written by Yosys from their Liberty functions."""
    flavours = sorted({gate_netlist.FLAVOUR_NAMES[gate_netlist.vt_flavour(cell)]
                       for cell, _ in netlist.cells.values() if gate_netlist.vt_flavour(cell)})
    libraries = gate_netlist.kit_libraries(FLOW_HOME, "TT", flavours or ["RVT"])
    used = {cell for cell, _ in netlist.cells.values()}
    gates = sorted(cell for cell in used if cell.startswith("ICG") and cell != "ICGx1_ASAP7_75t_R")
    models = os.path.join(folder, "cell_models.v")
    script = os.path.join(folder, "cell_models.ys")
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty -ignore_miss_func {library}\n")
        file.write("delete ICG*\n")
        file.write(f"write_verilog -noattr {models}.new\n")
    say("Writing cell models from Liberty")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "cell_models.log"))

    # Give every other clock gate the same latch model as the project's own
    with open(CLOCK_GATE_MODEL) as file:
        gate_text = file.read()
    with open(models + ".new", "a") as file:
        for gate in gates:
            file.write(re.sub(r"\bICGx1_ASAP7_75t_R\b", gate, gate_text))
        for cell in sorted(used):
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                file.write(f"module {cell};\nendmodule\n")
    replace_if_changed(models + ".new", models)
    return [models, CLOCK_GATE_MODEL, *MACRO_MODELS]


def build(name, dut_files, folder, extra=(), control=None, trace=False):
    """Builds the bench around the given design files, returning the program."""
    top, files = bench_files()
    objects = os.path.join(folder, f"{name}_obj")
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(THREADS), "--Mdir", objects, "--top-module", top,
               "-o", "bench", f"-I{os.path.join(ROOT, 'tb')}"]
    if trace:
        command += ["--trace-saif", "--trace-underscore"]
    if control:
        command.append(control)
    command += [*dut_files, *files, *extra]
    sources = list(dut_files) + files + list(extra) + ([control] if control else [])
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    # Reuse a build of the same sources and options, whatever its thread count
    program = os.path.join(objects, "bench")
    record = os.path.join(objects, "command.txt")
    options = " ".join(word for index, word in enumerate(command) if "-j" not in command[index - 1:index + 1])
    if up_to_date(program, sources) and os.path.isfile(record) and open(record).read() == options:
        say(f"Reusing the testbench built on the {name}")
        return program
    say(f"Building the testbench on the {name} with Verilator")
    run(command, os.path.join(folder, f"{name}_build.log"), timeout=5400)
    with open(record, "w") as file:
        file.write(options)
    return program


def simulate(program, plusargs, log, timeout=3600, any_verdict=False):
    """Runs one bench run from the project's root and requires BENCH PASS as its last word.

    With any_verdict, a run that ends in BENCH FAIL is returned as well, but one without a verdict is not."""
    say(f"Running {' '.join(plusargs)}")
    run([program, *plusargs, "+period_ns=1.111"], log, timeout=timeout)
    with open(log) as file:
        lines = [line.strip() for line in file if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if any_verdict and verdicts:
        return lines
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        failure = next((line for line in verdicts if line.startswith("BENCH FAIL")), "no BENCH PASS")
        raise CheckError(f"run {' '.join(plusargs)} failed: {failure}, see {log}")
    return lines
