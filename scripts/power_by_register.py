"""Standard-cell power by clock-tree level and register group at full, quarter and idle load

    python3 scripts/power_by_register.py [COUNT]

Runs after scripts/check_power_ratios.py, whose power scripts and activity
files in build/own_checks/power_ratios it reuses. Prints the clock-tree levels,
the clock buffers of each level by what they drive, then the gates and the
register groups with the most quarter-load power (COUNT rows each, 40 unless
given).
"""

import collections
import concurrent.futures
import os
import re
import sys

import gate_netlist
from own_checks import FLOW_HOME, MACROS, THREADS, run, say, work_folder

RUNS = ("workload", "quarter", "idle")
TOGGLES = re.compile(r"\(TC \d+\)")
NUMBER = re.compile(r"^-?[\d.]+(e[-+]\d+)?$")

# Rows of the clock-tree table, in the order of the tree
LEVELS = {
    "trunk": "clk trunk, ungated",
    "port": "port gates and their trees",
    "block": "block gate and its tree",
    "unit": "unit gates and their trees",
    "enable": "enable gates and their trees",
    "pclk": "pclk tree",
    "pins trunk": "clock pins of ungated flops",
    "pins port": "clock pins behind port gates",
    "pins block": "clock pins behind the block gate alone",
    "pins unit": "clock pins behind unit gates",
    "pins enable": "clock pins behind enable gates",
    "pins pclk": "clock pins on pclk",
    "data": "data: logic, flop data and all flop leakage",
}
TREES = {"trunk": "clk trunk", "port": "port gate trees", "block": "block gate tree", "unit": "unit gate trees",
         "enable": "enable gate trees", "pclk": "pclk tree"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_instances(report):
    """{instance: (internal, switching, leakage) in W} from report_power -instances."""
    power = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and all(NUMBER.match(word) for word in words[:4]):
                power[unescape(words[4])] = tuple(float(word) for word in words[:3])
    if not power:
        raise SystemExit(f"{report} holds no instance")
    return power


def flop_clock_activity(folder, name, flops):
    """Writes the flops' pin activity of one run with every toggle but the clock's removed.

    Each data pin keeps its share of time high, so that the state-dependent
    clock-pin power of the cell is weighted as in the run. A data pin that the
    run left without activity is held low."""
    path = os.path.join(folder, f"{name}_flop_clock.saif")
    lines = []
    inside = False
    kept = None
    duration = None

    def close():
        clock, pins = flops[kept]
        lines.extend(f"({pin} (T0 {duration}) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))"
                     for pin in pins if pin not in written and pin != clock)
        lines.extend([")", ")"])

    with open(os.path.join(folder, f"{name}_pins.saif")) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if not inside:
                if text.startswith(("(SAIF", "(DIR", "(TIME", "(DURATION", "(DIVIDER", "(INSTANCE")):
                    lines.append(text)
                if text.startswith("(DURATION"):
                    duration = text.split()[1].rstrip(")")
                inside = text == "(INSTANCE dut"
                continue
            if text.startswith("(INSTANCE "):
                if kept:
                    close()
                instance = unescape(text[len("(INSTANCE "):])
                kept = instance if instance in flops else None
                written = set()
                if kept:
                    lines += [text, "(NET"]
            elif kept and text.startswith("(") and text != "(NET":
                pin = unescape(text[1:].split(" ", 1)[0])
                written.add(pin)
                lines.append(text if pin == flops[kept][0] else TOGGLES.sub("(TC 0)", text))
    if kept:
        close()
    with open(path, "w") as handle:
        handle.write("\n".join(lines + [")", ")", ")"]) + "\n")
    return path


def instance_power(folder, name, flops):
    """({instance: power}, {flop: power with data toggles removed}) of one run."""
    with open(os.path.join(folder, f"{name}_power.tcl")) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith(("report_power", "report_activity"))]
    scope = re.search(r"^read_saif -scope (\S+)", "\n".join(lines), re.M).group(1)
    report = os.path.join(folder, f"{name}_instances.rpt")
    clock_report = os.path.join(folder, f"{name}_flop_clock.rpt")
    lines += [f"report_power -instances [get_cells *] -digits 7 > {report}",
              f"read_saif -scope {scope} {flop_clock_activity(folder, name, flops)}",
              f"report_power -instances [get_cells *] -digits 7 > {clock_report}"]
    script = os.path.join(folder, f"{name}_instances.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"Computing the power of each instance in the {name} run")
    run(["sta", "-no_init", "-exit", script], os.path.join(folder, f"{name}_instances.log"), timeout=3600)
    clock = read_instances(clock_report)
    return read_instances(report), {flop: clock[flop] for flop in flops if flop in clock}


def net_toggles(folder, name):
    """{net: toggle count} of one run, and the run's clk toggles."""
    toggles = {}
    with open(os.path.join(folder, f"{name}.saif")) as handle:
        for line in handle:
            match = re.match(r"\s*\((\S+) \(T0 .*\(TC (\d+)\)", line)
            if match:
                toggles.setdefault(unescape(match.group(1)), int(match.group(2)))
    if not toggles.get("clk"):
        raise SystemExit(f"{name}.saif has no clk activity")
    return toggles


def group_name(instance):
    name = re.sub(r"\[\d+\]", "[]", ".".join(instance.split(".")[:3]))
    return re.sub(r"\$.*", "", name)


def gate_family(instance):
    return re.sub(r"\[\d+\]", "[]", re.sub(r"_split\d+$", "", instance))


def clock_tree(netlist, cells, loads):
    """Level and gate of each clock cell, and (level, gate) of each flop's clock."""
    def output_net(instance, pin):
        bits = netlist.cells[instance][1].get(pin)
        return netlist.resolve(bits[0]) if bits else None

    cell_level, cell_gate, flop_clock, gate_nets = {}, {}, {}, {}
    other = set()
    pending = [(netlist.resolve("clk"), "trunk", "clk trunk"), (netlist.resolve("pclk"), "pclk", "pclk tree")]
    seen = set()
    while pending:
        net, level, gate = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            cell = cells.get(netlist.cells[instance][0]) if instance else None
            if cell is None or netlist.cells[instance][0] in MACROS:
                continue
            if cell.kind == "clock_gate" and pin == "CLK":
                if instance.startswith("u_block_gate."):
                    below = "block"
                elif level in ("trunk", "port", "pclk"):
                    below = "pclk" if level == "pclk" else "port"
                else:
                    below = "unit" if ".u_icg" in instance else "enable"
                family = gate_family(instance)
                cell_level[instance], cell_gate[instance] = below, family
                gate_nets.setdefault(family, []).append(output_net(instance, "GCLK"))
                pending.append((output_net(instance, "GCLK"), below, family))
            elif cell.kind in ("flop", "latch") and pin == cell.clock:
                flop_clock[instance] = (level, gate)
            elif cell.follower():
                cell_level[instance], cell_gate[instance] = level, gate
                pending.append((output_net(instance, cell.outputs()[0]), level, gate))
            else:
                other.add(instance)
    if other:
        say(f"  {len(other)} cells take a clock on a data pin and count as data")
    return cell_level, cell_gate, flop_clock, gate_nets


def buffer_sinks(netlist, cells, loads, cell_level):
    """{clock buffer: what it drives through the buffers below it}, which is gates, flops, both or nothing."""
    sinks = {}

    def visit(instance):
        if instance in sinks:
            return sinks[instance]
        found = set()
        bits = netlist.cells[instance][1].get(cells[netlist.cells[instance][0]].outputs()[0])
        for load, pin in loads.get(netlist.resolve(bits[0]), []) if bits else []:
            cell = cells.get(netlist.cells[load][0]) if load else None
            if cell is None:
                continue
            if cell.kind == "clock_gate" and pin == "CLK":
                found.add("gates")
            elif netlist.cells[load][0] in MACROS or (cell.kind == "flop" and pin == cell.clock):
                found.add("flops")
            elif load in cell_level and cell.kind == "gate":
                found |= {"gates", "flops"} & set(visit(load).split(" and "))
        sinks[instance] = " and ".join(sorted(found)) or "nothing (dummy loads)"
        return sinks[instance]

    for instance, level in cell_level.items():
        if cells[netlist.cells[instance][0]].kind == "gate":
            visit(instance)
    return sinks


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
    drivers, loads = gate_netlist.drivers_and_loads(netlist, cells)

    # Trace the clock trees from the clock ports
    cell_level, cell_gate, flop_clock, gate_nets = clock_tree(netlist, cells, loads)
    sinks = buffer_sinks(netlist, cells, loads, cell_level)
    for level in ("trunk", "port", "block", "unit", "enable", "pclk"):
        members = [instance for instance, found in cell_level.items() if found == level]
        buffers = sum(1 for instance in members if instance in sinks)
        dummies = sum(1 for instance in members if sinks.get(instance, "").startswith("nothing"))
        flops = sum(1 for found, _ in flop_clock.values() if found == level)
        say(f"  {LEVELS[level]}: {len(members) - buffers} gates, {buffers} buffers ({dummies} of them dummy loads), "
            f"{flops} flops clocked from it")

    # Give each logic cell to the first storage element that it feeds, through data pins only
    def storage(instance):
        cell = cells.get(netlist.cells[instance][0])
        return cell is None or cell.kind != "gate"

    def data_inputs(instance):
        cell = cells.get(netlist.cells[instance][0])
        for pin, bits in netlist.cells[instance][1].items():
            if cell is None or (cell.directions.get(pin, "input") == "input" and pin != cell.clock and pin != "CLK"):
                yield from (netlist.resolve(bit) for bit in bits)

    owner = {}
    for instance in netlist.cells:
        if not storage(instance) or instance in cell_level:
            continue
        group = group_name(instance)
        pending = list(data_inputs(instance))
        while pending:
            driver = drivers.get(pending.pop())
            if driver is None or not driver[0] or driver[0] in owner or driver[0] in cell_level or storage(driver[0]):
                continue
            owner[driver[0]] = group
            pending.extend(data_inputs(driver[0]))

    # Compute every run's instance power, the flops' clock-pin share and the gates' clocked cycles
    flops = {instance: (cells[cell_name].clock, [pin for pin in pins if cells[cell_name].directions.get(pin)])
             for instance, (cell_name, pins) in netlist.cells.items()
             if cells.get(cell_name) and cells[cell_name].kind == "flop"}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, THREADS)) as pool:
        jobs = {name: pool.submit(instance_power, folder, name, flops) for name in RUNS}
        powers = {name: job.result() for name, job in jobs.items()}
    on_share = {}
    for name in RUNS:
        toggles = net_toggles(folder, name)
        for family, nets in gate_nets.items():
            on_share.setdefault(family, {})[name] = (sum(toggles.get(net, 0) for net in nets)
                                                     / (len(nets) * toggles["clk"]))

    # Sum each run's power by level, by gate and by register group, without the macros
    def blank():
        return {run_name: [0.0, 0.0, 0.0] for run_name in RUNS}

    levels = {level: blank() for level in LEVELS}
    gates, groups, feeds = {}, {}, {}
    totals, macros = blank(), dict.fromkeys(RUNS, 0.0)
    for name in RUNS:
        power, clock_power = powers[name]
        for instance, parts in power.items():
            if instance not in netlist.cells:
                raise SystemExit(f"{name}: instance {instance} is not in the netlist")
            if netlist.cells[instance][0] in MACROS:
                macros[name] += sum(parts)
                continue
            if instance in cell_level:
                gate = gates.setdefault(cell_gate[instance], {"tree": blank(), "pins": blank()})
                rows = [(levels[cell_level[instance]], parts), (gate["tree"], parts)]
                if instance in sinks:
                    rows.append((feeds.setdefault((cell_level[instance], sinks[instance]), blank()), parts))
            elif instance in flop_clock and instance in clock_power:
                level, family = flop_clock[instance]
                clock = (clock_power[instance][0], 0.0, 0.0)
                data = tuple(value - clocked for value, clocked in zip(parts, clock))
                gate = gates.setdefault(family, {"tree": blank(), "pins": blank()})
                group = groups.setdefault(group_name(instance), {"data": blank(), "pins": blank()})
                rows = [(levels[f"pins {level}"], clock), (levels["data"], data), (gate["pins"], clock),
                        (group["pins"], clock), (group["data"], data)]
            else:
                group = group_name(instance) if storage(instance) else owner.get(instance, "(logic feeding only ports)")
                entry = groups.setdefault(group, {"data": blank(), "pins": blank()})
                rows = [(levels["data"], parts), (entry["data"], parts)]
            rows.append((totals, parts))
            for table, values in rows:
                for index, value in enumerate(values):
                    table[name][index] += value

    def total(table, name):
        return sum(table[name])

    def share(table):
        full = total(table, "workload")
        return 100 * total(table, "quarter") / full if full else 0.0

    full, quarter, idle = (total(totals, name) for name in RUNS)
    print(f"standard cells: full {full * 1e3:.3f} mW, quarter {quarter * 1e3:.3f} mW ({100 * quarter / full:.1f}%), "
          f"idle {idle * 1e3:.3f} mW ({100 * idle / full:.1f}%); macros full {macros['workload'] * 1e3:.3f} mW, "
          f"quarter {macros['quarter'] * 1e3:.3f} mW, idle {macros['idle'] * 1e3:.3f} mW")

    # Clock-tree levels
    print()
    print(f"{'level':46} {'full mW':>8} {'quarter':>8} {'share':>6} {'idle':>7}   "
          f"{'full int/sw/leak':>20}   {'quarter int/sw/leak':>20}")
    for level, title in LEVELS.items():
        table = levels[level]
        print(f"{title:46} {total(table, 'workload') * 1e3:8.3f} {total(table, 'quarter') * 1e3:8.3f} {share(table):5.0f}% "
              f"{total(table, 'idle') * 1e3:7.3f}   "
              + "/".join(f"{value * 1e3:.3f}" for value in table["workload"]).rjust(20) + "   "
              + "/".join(f"{value * 1e3:.3f}" for value in table["quarter"]).rjust(20))

    # Buffers of each level by what they drive
    print()
    counts = collections.Counter((cell_level[instance], sink) for instance, sink in sinks.items())
    print(f"{'tree, buffers driving':58} {'count':>6} {'full mW':>8} {'quarter':>8} {'share':>6}")
    for (level, sink), table in sorted(feeds.items(), key=lambda item: (list(TREES).index(item[0][0]),
                                                                         -total(item[1], "workload"))):
        print(f"{TREES[level] + ', ' + sink:58} {counts[(level, sink)]:6} "
              f"{total(table, 'workload') * 1e3:8.3f} {total(table, 'quarter') * 1e3:8.3f} {share(table):5.0f}%")

    # Gates, with the share of clk cycles in which each passes the clock
    print()
    print(f"{'gate':58} {'copies':>6} {'on full':>8} {'quarter':>8} {'idle':>8} "
          f"{'tree mW':>8} {'quarter':>8} {'pins mW':>8} {'quarter':>8} {'share':>6}")
    rows = []
    for family, entry in gates.items():
        full_power = total(entry["tree"], "workload") + total(entry["pins"], "workload")
        quarter_power = total(entry["tree"], "quarter") + total(entry["pins"], "quarter")
        rows.append((quarter_power, full_power, family, entry))
    members = {}
    for flop, (_, family) in flop_clock.items():
        members.setdefault(family, collections.Counter())[group_name(flop)] += 1
    for quarter_power, full_power, family, entry in sorted(rows, key=lambda row: -row[0])[:count]:
        if family.startswith("_") and family in members:
            family_shown = f"{family} {members[family].most_common(1)[0][0]}"[:58]
        else:
            family_shown = family
        on = on_share.get(family)
        shown = " ".join(f"{100 * on[name]:7.0f}%" if on else "       -" for name in RUNS)
        print(f"{family_shown:58} {len(gate_nets.get(family, [])):6} {shown} "
              f"{total(entry['tree'], 'workload') * 1e3:8.3f} {total(entry['tree'], 'quarter') * 1e3:8.3f} "
              f"{total(entry['pins'], 'workload') * 1e3:8.3f} {total(entry['pins'], 'quarter') * 1e3:8.3f} "
              f"{100 * quarter_power / full_power if full_power else 0:5.0f}%")

    # Register groups, each with its input logic, and its flops' clock pins apart
    print()
    print(f"{'group':58} {'full mW':>8} {'quarter':>8} {'share':>6} {'idle':>7} {'pins full':>9} {'quarter':>8}")
    ordered = sorted(groups.items(),
                     key=lambda item: -(total(item[1]["data"], "quarter") + total(item[1]["pins"], "quarter")))
    for group, entry in ordered[:count]:
        full_power = total(entry["data"], "workload") + total(entry["pins"], "workload")
        quarter_power = total(entry["data"], "quarter") + total(entry["pins"], "quarter")
        idle_power = total(entry["data"], "idle") + total(entry["pins"], "idle")
        print(f"{group:58} {full_power * 1e3:8.3f} {quarter_power * 1e3:8.3f} "
              f"{100 * quarter_power / full_power if full_power else 0:5.0f}% {idle_power * 1e3:7.3f} "
              f"{total(entry['pins'], 'workload') * 1e3:9.3f} {total(entry['pins'], 'quarter') * 1e3:8.3f}")


if __name__ == "__main__":
    main()
