"""Idle and quarter-load power as shares of full load"""

import argparse
import os
import re

import gate_netlist
import own_bench
from own_checks import (CheckError, FLOW_HOME, MACROS, ROOT, main, need_file, netlist_file, replace_if_changed, result,
                        run, say, work_folder)

RUNS = {"workload": "+test=workload", "quarter": "+test=quarter", "idle": "+test=idle"}
WINDOWS = {"workload": "full_load", "quarter": "quarter", "idle": "idle"}
STATES = ("T0", "T1", "TZ", "TX", "TB", "TC")
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}
ANNOTATED_MIN_PCT = 95.0
TRACE_HELPER = os.path.join(ROOT, "tests", "power_trace.sv")
SDC = os.path.join(ROOT, "constraints", "atomic_engine.sdc")


def power_script(path, netlist, saif, scope, spef, built_tree, flavours, report):
    libraries = gate_netlist.kit_libraries(FLOW_HOME, "TT", flavours) + gate_netlist.macro_libraries(FLOW_HOME, MACROS)
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist}", "link_design atomic_engine"]
    if built_tree:
        lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {SDC}")
    if spef:
        lines.append(f"read_spef {spef}")
    lines += [f"read_saif -scope {scope} {saif}",
              f"report_activity_annotation > {report}.annotation",
              f"report_power -digits 6 > {report}"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_report(report):
    """(total, macro) power in W, and the share of annotated pins."""
    with open(need_file(report, "power report")) as file:
        text = file.read()
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[words[0]] = float(words[4])
    if "Total" not in rows:
        raise CheckError(f"{report} has no Total row")
    annotated = None
    if os.path.isfile(report + ".annotation"):
        with open(report + ".annotation") as file:
            counts = {words[0]: int(words[1]) for words in map(str.split, file) if len(words) == 2 and words[1].isdigit()}
        if sum(counts.values()):
            annotated = 100.0 * (1 - counts.get("unannotated", 0) / sum(counts.values()))
    return rows["Total"], rows.get("Macro", 0.0) + rows.get("Pad", 0.0), annotated


def net_activity(saif):
    """Header lines and the state records of each net of the engine in a SAIF file from Verilator."""
    records, header, depth, inside = {}, [], 0, False
    with open(need_file(saif, "activity file")) as file:
        for line in file:
            text = line.strip()
            if not inside and depth == 0 and text.startswith(("(DURATION", "(TIMESCALE", "(DIVIDER")):
                header.append(text)
            if text == "(INSTANCE dut":
                inside, depth = True, 0
                continue
            if inside:
                if text.startswith("(INSTANCE") or (depth == 0 and text == ")"):
                    break
                if text == "(NET":
                    depth = 1
                elif depth == 1 and text.startswith("("):
                    name, _, values = text[1:].partition(" ")
                    states = dict((key, int(value)) for key, value in re.findall(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)", values))
                    if set(states) != set(STATES):
                        raise CheckError(f"{saif}: net {name} has no complete state record: {text}")
                    records[re.sub(r"\\(.)", r"\1", name)] = states
    if not records:
        raise CheckError(f"{saif} holds no net of the engine")
    durations = [int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION")]
    if len(durations) != 1:
        raise CheckError(f"{saif} has no DURATION")
    return [line for line in header if not line.startswith("(DURATION")], durations[0], records


def window_activity(at_start, at_end):
    """Activity between the stop times of two traces of one run, as the difference of their records."""
    header, start_duration, start_records = net_activity(at_start)
    _, end_duration, end_records = net_activity(at_end)
    duration = end_duration - start_duration
    if duration <= 0:
        raise CheckError(f"{at_end} does not end after {at_start}")
    records = {}
    for name, states in end_records.items():
        if name not in start_records:
            raise CheckError(f"net {name} is in {at_end} but not in {at_start}")
        difference = {key: states[key] - start_records[name][key] for key in STATES}
        if min(difference.values()) < 0 or sum(difference[key] for key in ("T0", "T1", "TZ", "TX")) != duration:
            raise CheckError(f"the traces of net {name} differ before the window starts: {start_records[name]} and {states}")
        records[name] = difference
    return header + [f"(DURATION {duration})"], records


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def state_values(states):
    return " ".join(f"({key} {states[key]})" for key in STATES) + ")"


def net_file(header, records, path):
    """Writes the window's activity of each net, which scripts/power_by_register.py reads."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', *header, "(INSTANCE atomic_engine_tb", "(INSTANCE dut", "(NET"]
    lines += [f"({escaped(name)} {state_values(states)}" for name, states in records.items()]
    lines += [")", ")", ")", ")"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def pin_activity(header, records, netlist, path):
    """Writes the net activity of the engine as the pin activity that read_saif takes.

    Verilator writes each net of the netlist module once, while read_saif looks
    each name up as a pin of its instance, so every cell pin gets its net's record."""

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', *header, "(INSTANCE atomic_engine_tb", "(INSTANCE dut", "(NET"]
    for direction in ("input", "output"):
        for bit in netlist.port_bits(direction):
            if bit in records:
                lines.append(f"({escaped(bit)} {state_values(records[bit])}")
    lines.append(")")
    by_net = {}
    for name, states in records.items():
        by_net.setdefault(netlist.resolve(name), states)
    annotated = 0
    for instance, (_, pins) in netlist.cells.items():
        entries = []
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                states = by_net.get(netlist.resolve(bit))
                if states:
                    entries.append(f"({escaped(pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]')} {state_values(states)}")
        if entries:
            annotated += len(entries)
            lines += [f"(INSTANCE {escaped(instance)}", "(NET", *entries, ")", ")"]
    lines += [")", ")", ")"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    say(f"  {len(records)} nets give activity to {annotated} cell pins")


def window_of(lines, name, log):
    """Start and end in ns of a steady window that a run printed as FIGURE lines."""
    bounds = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in (f"{name}_start_ns", f"{name}_end_ns"):
            bounds.setdefault(words[1], int(words[2]))
    if len(bounds) != 2:
        raise CheckError(f"{log} prints no FIGURE {name}_start_ns and {name}_end_ns")
    start, end = bounds[f"{name}_start_ns"], bounds[f"{name}_end_ns"]
    if end <= start:
        raise CheckError(f"window {name} of {log} ends at {end} ns, before its start at {start} ns")
    return start, end


def trace_until(program, plusarg, saif, stop_ns, log):
    """Runs the bench traced from time 0 until stop_ns."""
    say(f"Tracing {plusarg} up to {stop_ns} ns")
    run([program, plusarg, f"+saif={saif}", f"+saif_stop_ns={stop_ns}", "+period_ns=1.111"], log, timeout=3600)
    with open(log) as file:
        text = file.read()
    if f"POWER TRACE stopped at {stop_ns} ns" not in text:
        raise CheckError(f"the traced run {plusarg} did not reach {stop_ns} ns, see {log}")


def window_traces(path, netlist, folder, failing_runs):
    """Two traces of each run on the netlist, stopped at the start and at the end of its window."""

    # Trace the netlist's nets only. A file that tracing_off names loses its
    # whole subtree, so only leaf modules and the bench's agents are named.
    models = own_bench.cell_models(netlist, folder)
    top, bench = own_bench.bench_files()
    leaves = [*models, TRACE_HELPER, *(path for path in bench if os.path.basename(path) != f"{top}.sv")]
    control = os.path.join(folder, "trace.vlt")
    with open(control + ".new", "w") as file:
        file.write("`verilator_config\n" + "".join(f'tracing_off -file "{os.path.abspath(leaf)}"\n' for leaf in leaves))
    replace_if_changed(control + ".new", control)
    program = own_bench.build("netlist", [*models, path], folder, extra=[TRACE_HELPER], control=control, trace=True)

    # Take each run's window from a whole run, then trace the run again up to each end of it
    for name, plusarg in RUNS.items():
        log = os.path.join(folder, f"{name}.log")
        lines = own_bench.simulate(program, [plusarg], log, any_verdict=failing_runs)
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), "BENCH PASS")
        start, end = window_of(lines, WINDOWS[name], log)
        say(f"  window {WINDOWS[name]} from {start} to {end} ns ({verdict})")
        for edge, stop in (("start", start), ("end", end)):
            trace_until(program, plusarg, os.path.join(folder, f"{name}_{edge}.saif"), stop, os.path.join(folder, f"{name}_{edge}.log"))
    return folder


def window_reports(arguments, folder):
    """Power reports of the three windows on the netlist."""
    path = netlist_file(arguments.netlist, folder)
    traces = arguments.traces
    if not traces:
        say(f"Reading {path}")
        traces = window_traces(path, gate_netlist.read(path), folder, arguments.failing_runs)

    # Check every window's activity before the netlist is read for the power runs
    activity = {name: window_activity(os.path.join(traces, f"{name}_start.saif"), os.path.join(traces, f"{name}_end.saif"))
                for name in RUNS}
    say(f"Reading {path}")
    netlist = gate_netlist.read(path)
    flavours = sorted({gate_netlist.FLAVOUR_NAMES[gate_netlist.vt_flavour(cell)]
                       for cell, _ in netlist.cells.values() if gate_netlist.vt_flavour(cell)}) or ["RVT"]
    top, _ = own_bench.bench_files()
    reports = {}
    for name, (header, records) in activity.items():
        net_file(header, records, os.path.join(folder, f"{name}.saif"))
        pins = os.path.join(folder, f"{name}_pins.saif")
        pin_activity(header, records, netlist, pins)
        script = os.path.join(folder, f"{name}_power.tcl")
        reports[name] = os.path.join(folder, f"{name}_power.rpt")
        power_script(script, path, pins, f"{top}/dut", arguments.spef, arguments.spef is not None, flavours, reports[name])
        say(f"Computing {name} power with OpenSTA")
        run(["sta", "-no_init", "-exit", script], os.path.join(folder, f"{name}_power.log"), timeout=3600)
    return reports


def extract(database, folder):
    """Parasitics of a routed database, extracted with the kit's rules at nominal RC."""
    need_file(database, "routed database")
    spef = os.path.join(folder, os.path.basename(database).replace(".odb", ".spef"))
    script = os.path.join(folder, "extract.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {database}\n")
        file.write("define_process_corner -ext_model_index 0 X\n")
        file.write(f"extract_parasitics -ext_model_file {FLOW_HOME}/platforms/asap7/rcx_patterns.rules\n")
        file.write(f"write_spef {spef}\n")
    say(f"Extracting the parasitics of {database}")
    run(["openroad", "-no_init", "-exit", script], os.path.join(folder, "extract.log"), timeout=3600)
    return spef


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="Verilog netlist, or a database to write one from")
    parser.add_argument("--spef", help="parasitics of the netlist (the final one must have them)")
    parser.add_argument("--extract", help="extract the parasitics from this routed database instead")
    parser.add_argument("--reports", help="judge the three power reports in this folder instead of simulating")
    parser.add_argument("--traces", help="take the traces of the window ends from this folder instead of simulating")
    parser.add_argument("--failing-runs", action="store_true",
                        help="take the windows of runs that end in BENCH FAIL, for a trial; the result says so")
    arguments = parser.parse_args()
    folder = work_folder("power_ratios")
    if arguments.extract and not arguments.reports:
        arguments.spef = extract(arguments.extract, folder)
    if arguments.spef:
        need_file(arguments.spef, "parasitics")

    if arguments.reports:
        reports = {name: os.path.join(arguments.reports, f"{name}_power.rpt") for name in RUNS}
    elif arguments.netlist:
        reports = window_reports(arguments, folder)
    else:
        raise CheckError("give a netlist or --reports")

    # Take the total less the macros, which leaves the standard cells
    cell_power = {}
    for name, report in reports.items():
        total, macro, annotated = read_report(report)
        cell_power[name] = total - macro
        shown = f", {annotated:.1f}% of pins annotated" if annotated is not None else ""
        say(f"{name:8} cells {1000 * cell_power[name]:.3f} mW, macros {1000 * macro:.3f} mW{shown}")
        if annotated is not None and annotated < ANNOTATED_MIN_PCT:
            raise CheckError(f"only {annotated:.1f}% of pins have activity from the {name} run")
    if cell_power["workload"] <= 0:
        raise CheckError("full-load cell power is not above zero")

    corner = "TT, nominal RC" + (" with SPEF" if arguments.spef else ", no parasitics")
    corner += ", activity of the full-load, quarter and idle windows"
    if arguments.failing_runs:
        corner += ", windows taken from runs that may have failed"
    if arguments.traces:
        corner += f", traces saved in {arguments.traces}"
    if arguments.reports:
        corner = f"reports in {arguments.reports}"
    passed = True
    for name, limit in LIMITS_PCT.items():
        share = 100.0 * cell_power[name] / cell_power["workload"]
        passed &= result(f"power_ratio_{name}", share <= limit,
                         f"{share:.1f}% of full load ({1000 * cell_power[name]:.3f} of {1000 * cell_power['workload']:.3f} mW "
                         f"standard cells, {corner}), limit {limit:.0f}%")
    return passed


if __name__ == "__main__":
    main(check, "power_ratio")
