"""Standard-cell power of each register group at full, quarter and idle load

    python3 scripts/power_by_register.py [COUNT]

Runs after scripts/check_power_ratios.py, whose power scripts and activity
files in build/own_checks/power_ratios it reuses. OpenSTA reports the power of
every instance for the three runs. Each logic cell is counted with the first
register, clock gate or macro that it feeds, found by walking back from their
inputs, so a group is a register with its input logic. Prints the groups in
order of quarter-load power, with each group's quarter share of its full-load
power.
"""

import os
import re
import sys

import gate_netlist
from own_checks import FLOW_HOME, MACROS, run, say, work_folder

RUNS = ("workload", "quarter", "idle")


def instance_power(folder, name):
    """{instance: total power in W} of one run."""
    script = os.path.join(folder, f"{name}_power.tcl")
    with open(script) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith(("report_power", "report_activity"))]
    report = os.path.join(folder, f"{name}_instances.rpt")
    lines.append(f"report_power -instances [get_cells *] -digits 7 > {report}")
    instances_script = os.path.join(folder, f"{name}_instances.tcl")
    with open(instances_script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"Computing the power of each instance in the {name} run")
    run(["sta", "-no_init", "-exit", instances_script], os.path.join(folder, f"{name}_instances.log"), timeout=3600)
    power = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and re.match(r"^-?[\d.]+e[-+]\d+$", words[3]):
                power[re.sub(r"\\(.)", r"\1", words[4])] = float(words[3])
    if not power:
        raise SystemExit(f"{report} holds no instance")
    return power


def group_name(instance):
    name = re.sub(r"\[\d+\]", "[]", ".".join(instance.split(".")[:3]))
    return re.sub(r"\$.*", "", name)


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 40
    folder = work_folder("power_ratios")
    with open(os.path.join(folder, "workload_power.tcl")) as handle:
        netlist_path = re.search(r"^read_verilog (\S+)", handle.read(), re.M).group(1)
    say(f"Reading {netlist_path}")
    netlist = gate_netlist.read(netlist_path)
    cells, missing = gate_netlist.cells_for(netlist, FLOW_HOME, MACROS)
    if missing:
        raise SystemExit(f"no Liberty cell for {', '.join(missing)}")
    drivers, _ = gate_netlist.drivers_and_loads(netlist, cells)

    # Give each logic cell to the first storage element that it feeds
    def storage(instance):
        cell = cells.get(netlist.cells[instance][0])
        return cell is None or cell.kind != "gate"

    owner = {}
    for instance, (cell_name, pins) in netlist.cells.items():
        if not storage(instance):
            continue
        group = group_name(instance)
        cell = cells.get(cell_name)
        pending = [netlist.resolve(bit) for pin, bits in pins.items()
                   if cell is None or cell.directions.get(pin, "input") == "input" for bit in bits]
        while pending:
            driver = drivers.get(pending.pop())
            if driver is None or not driver[0] or driver[0] in owner or storage(driver[0]):
                continue
            owner[driver[0]] = group
            for pin, bits in netlist.cells[driver[0]][1].items():
                if cells[netlist.cells[driver[0]][0]].directions.get(pin, "input") == "input":
                    pending.extend(netlist.resolve(bit) for bit in bits)

    # Sum each run's power by group, without the macros
    totals = {}
    for run_name in RUNS:
        for instance, watts in instance_power(folder, run_name).items():
            if instance not in netlist.cells:
                raise SystemExit(f"{run_name}: instance {instance} is not in the netlist")
            if netlist.cells[instance][0] in MACROS:
                continue
            group = group_name(instance) if storage(instance) else owner.get(instance, "(logic feeding only ports)")
            totals.setdefault(group, dict.fromkeys(RUNS, 0.0))[run_name] += watts
    full = sum(figures["workload"] for figures in totals.values())
    quarter = sum(figures["quarter"] for figures in totals.values())
    idle = sum(figures["idle"] for figures in totals.values())
    print(f"standard cells: full {full * 1e3:.3f} mW, quarter {quarter * 1e3:.3f} mW, idle {idle * 1e3:.3f} mW")
    print(f"{'group':58} {'full mW':>8} {'quarter':>8} {'share':>6} {'idle':>7}")
    for group, figures in sorted(totals.items(), key=lambda item: -item[1]["quarter"])[:count]:
        share = 100 * figures["quarter"] / figures["workload"] if figures["workload"] else 0.0
        print(f"{group:58} {figures['workload'] * 1e3:8.3f} {figures['quarter'] * 1e3:8.3f} {share:5.0f}% {figures['idle'] * 1e3:7.3f}")


main()
