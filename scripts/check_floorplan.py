"""Floorplan and scan check of the placed atomic engine

Run from the project's root, after the place target, or after global placement
with its database named:

    python3 scripts/check_floorplan.py [RESULTS_DIR [DATABASE]]

The script runs itself again inside OpenROAD's Python, which has odb.
"""

import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "atomic_engine", "base")
DATABASE = "3_place.odb"
KEEPOUT_UM = 20.0
TARGET_PCT = 48.0
TOLERANCE_PCT = 2.0
MINIMUM_ROW_UM = 14.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
PIN_SIDES = [
    (r"^da_", "north"),
    (r"^mesh_", "south"),
    (r"^(clk|rst_n)$", "south"),
    (r"^tag_", "west"),
    (r"^apb_", "east"),
    (r"^test_", "east"),
    (r"^(pclk|presetn)$", "east"),
]
CHAIN_CLOCKS = ["clk"] * 16 + ["pclk"]
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
MACRO_ROLES = [
    ("line buffer half 0", "fakeram7_64x256", r"line_buffer.*u_low_half", "east"),
    ("line buffer half 1", "fakeram7_64x256", r"line_buffer.*u_high_half", "west"),
]

failures = []


def report(item, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {item}" + (f": {detail}" if detail else ""), flush=True)
    if not passed:
        failures.append(item)


def flow_setting(name):
    output = subprocess.run(
        ["make", "-s", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
         f"DESIGN_CONFIG={os.path.join(ROOT, 'flow', 'config.mk')}", f"print-{name}"],
        capture_output=True, text=True, check=True, cwd=ROOT).stdout
    match = re.search(rf"^{name}: (.*)$", output, re.M)
    if not match:
        raise RuntimeError(f"the flow does not print {name}")
    return match.group(1).strip()


def load(odb, path):
    if not os.path.exists(path):
        raise RuntimeError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def wire_boxes(net):
    """Layer and box of each routed segment of a signal net, none before routing."""
    import odb
    wire = net.getWire()
    if wire is None:
        return
    shapes = odb.dbWireShapeItr()
    shapes.begin(wire)
    shape = odb.dbShape()
    while shapes.next(shape):
        if not shape.isVia():
            yield shape.getTechLayer().getName(), shape.getBox()


def driving_port(net, through_gates):
    """Port that drives a net through buffers (and clock gates), and whether it is inverted."""
    inverted = False
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None, inverted
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if through_gates and master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|HB)", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"^(INV|CKINV)", master):
            net = inst.findITerm("A").getNet()
            inverted = not inverted
        else:
            return None, inverted
    return None, inverted


def loads_through_buffers(net):
    """Sink pins of a net, looking through the buffers that repair added."""
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or iterm.getSigType() != "SIGNAL":
                continue
            inst = iterm.getInst()
            if re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                sinks.append(iterm)
        sinks.extend(current.getBTerms())
    return sinks


def check_utilization(odb):
    block = load(odb, os.path.join(RESULTS, "2_floorplan.odb"))
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getType().startswith("CORE_SPACER"):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    percent = 100.0 * area / core_area
    report("starting utilization", abs(percent - TARGET_PCT) <= TOLERANCE_PCT,
           f"{percent:.1f}% of {core_area:.0f} um2 (target {TARGET_PCT:.0f}%)")


def check_keepout(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    size = int(KEEPOUT_UM * dbu)
    area = (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    # Global placement leaves cells off their rows, so only a legal placement
    # can show the keep-out free of cells.
    if DATABASE == "3_3_place_gp.odb":
        print("SKIP keep-out has no cells: not judged on the global placement, whose cells are not yet legal; "
              "make check-floorplan-placed judges it on 3_place.odb", flush=True)
    else:
        cells = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), area)]
        report("keep-out has no cells", not cells, ", ".join(cells[:5]))
    pins = [bterm.getName() for bterm in block.getBTerms()
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getName() in SIGNAL_LAYERS + ["M1"] and overlaps(box, area)]
    report("keep-out has no pins", not pins, ", ".join(pins[:5]))
    metal = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in SIGNAL_LAYERS + ["M1"] and overlaps(box, area):
                    metal.add(f"{net.getName()} on {layer.getName()}")
        for layer, box in wire_boxes(net):
            if layer in SIGNAL_LAYERS + ["M1"] and overlaps(box, area):
                metal.add(f"{net.getName()} on {layer}")
    report("keep-out has no M1 to M7 metal", not metal, ", ".join(sorted(metal)[:5]))
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and obstruction.getBBox().xMin() <= area[0] and obstruction.getBBox().yMin() <= area[1]}
    missing = [layer for layer in ["M1"] + SIGNAL_LAYERS if layer not in blocked]
    report("keep-out blocks routing on M1 to M7", not missing, "missing " + " ".join(missing) if missing else "")


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(sides, key=sides.get)
        expected = next((edge for pattern, edge in PIN_SIDES if re.search(pattern, name)), None)
        if expected != side:
            wrong.append(f"{name} {side}")
    report("every pin placed", not unplaced, ", ".join(unplaced[:5]))
    report("pin sides per interface", not wrong, f"{len(wrong)} wrong: " + ", ".join(wrong[:5]) if wrong else "")
    centre = (die.xMin() + die.xMax()) / 2
    far = []
    for name in ("clk", "rst_n"):
        box = block.findBTerm(name).getBPins()[0].getBoxes()[0]
        if abs((box.xMin() + box.xMax()) / 2 - centre) > 5 * dbu:
            far.append(name)
    report("clk and rst_n at the south-edge centre", not far, ", ".join(far))


def pin_side_box(inst, edge, depth):
    box = inst.getBBox()
    if edge == "west":
        return (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax())
    return (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("ten macros", len(macros) == 10, f"{len(macros)} found")
    for role, master, pattern, edge in MACRO_ROLES:
        found = [inst for inst in macros if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
        if len(found) != 1:
            report(f"{role} found", False, f"{len(found)} match {pattern}")
            continue
        orientation = found[0].getOrient()
        report(f"{role} pins face {edge}", PIN_EDGE.get(orientation) == edge, f"{found[0].getName()} {orientation}")
    lines = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(lines) == 2:
        channel = (lines[1].getBBox().xMin() - lines[0].getBBox().xMax()) / dbu
        report("pipeline channel between the line macros", channel >= 109.0, f"{channel:.1f} um")
    blocked = []
    outside = []
    off_grid = []
    for inst in macros:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(inst.getName())
        x, y = inst.getLocation()
        if x % 1 or y % 1:
            off_grid.append(inst.getName())
        edge = PIN_EDGE.get(inst.getOrient())
        if edge is None:
            blocked.append(f"{inst.getName()} turned {inst.getOrient()}")
            continue
        front = pin_side_box(inst, edge, int(MINIMUM_ROW_UM * dbu))
        if front[0] < core.xMin() or front[2] > core.xMax():
            blocked.append(f"{inst.getName()} faces the die edge")
        for other in macros:
            if other is not inst and overlaps(other.getBBox(), front):
                blocked.append(f"{inst.getName()} faces {other.getName()}")
    report("macros inside the core and on the grid", not outside and not off_grid, ", ".join(outside + off_grid))
    report("macro pin edges face open core", not blocked, "; ".join(blocked[:4]))
    overlapping = [f"{a.getName()} and {b.getName()}" for index, a in enumerate(macros) for b in macros[index + 1:]
                   if overlaps(a.getBBox(), (b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax()))]
    report("macros do not overlap", not overlapping, "; ".join(overlapping[:3]))
    short = [row.getName() for row in block.getRows() if row.getBBox().dx() < MINIMUM_ROW_UM * dbu]
    report(f"no row under {MINIMUM_ROW_UM:.0f} um", not short, f"{len(short)} short rows")


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if re.match(r"^SDF[HL]x", inst.getMaster().getName())}
    others = [inst.getName() for inst in block.getInsts()
              if re.match(r"^(DFF|ASYNC)", inst.getMaster().getName()) and "sync_stage" not in inst.getName()]
    report("every flop but the synchronizer stages is a scan flop", not others, ", ".join(others[:5]))
    bad_enable = [name for name, inst in flops.items()
                  if driving_port(inst.findITerm("SE").getNet(), False) != ("test_scan_en", False)]
    report("test_scan_en on every SE", not bad_enable, f"{len(bad_enable)} missing")
    seen = set()
    lengths = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = block.findBTerm(f"test_scan_in[{chain}]").getNet()
        count = 0
        problem = ""
        last = None
        while True:
            sinks = loads_through_buffers(net) if net is not None else []
            scan_sinks = [sink for sink in sinks if hasattr(sink, "getInst") and sink.getMTerm().getName() == "SI"]
            port_sinks = [sink for sink in sinks if not hasattr(sink, "getInst")]
            if any(port.getName() == f"test_scan_out[{chain}]" for port in port_sinks) and not scan_sinks:
                break
            if len(scan_sinks) != 1:
                problem = f"{len(scan_sinks)} scan inputs after {count} flops"
                break
            flop = scan_sinks[0].getInst()
            if flop.getName() in seen:
                problem = f"{flop.getName()} is in two chains"
                break
            seen.add(flop.getName())
            port, _ = driving_port(flop.findITerm("CLK").getNet(), True)
            if port != clock:
                problem = f"{flop.getName()} is clocked by {port}"
                break
            count += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        if not problem and last is not None and "sync_stage" in last.getName():
            problem = f"ends on {last.getName()}"
        report(f"chain {chain} on {clock}", not problem and count > 0, problem or f"{count} flops")
        lengths.append(count)
    report("every scan flop in a chain", len(seen) == len(flops), f"{len(seen)} of {len(flops)}")
    listed = os.path.join(RESULTS, "scan_chains.csv")
    with open(listed) as handle:
        rows = list(csv.DictReader(handle))
    report("chain list file agrees", len(rows) == len(seen), f"{len(rows)} rows in {os.path.relpath(listed, ROOT)}")


def read_sources(path):
    sources = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"sources\.(\w+) = (\[.*\])$", line.strip())
            if match:
                sources[match.group(1)] = json.loads(match.group(2))
    return sources


# Sign-off's IR sources must be the landings that the grid script gave this die
def check_power_sources():
    flow = read_sources(os.path.join(RESULTS, "power_sources.toml"))
    signoff = read_sources(os.path.join(ROOT, "signoff", "atomic_engine.toml"))
    for rail in ("VDD", "VSS"):
        points = signoff.get(rail, [])
        report(f"sign-off {rail} sources are the floorplan's landings", bool(points) and points == flow.get(rail),
               f"{len(points)} points against {len(flow.get(rail, []))}")


def check_layers(block):
    minimum = flow_setting("MIN_ROUTING_LAYER")
    maximum = flow_setting("MAX_ROUTING_LAYER")
    report("signal routing layers M2 to M7", (minimum, maximum) == ("M2", "M7"), f"{minimum} to {maximum}")
    wrong = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in POWER_ONLY_LAYERS and not supply:
                    wrong.add(f"{net.getName()} on {layer.getName()}")
        if not supply:
            for layer, box in wire_boxes(net):
                if layer not in SIGNAL_LAYERS:
                    wrong.add(f"{net.getName()} on {layer}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    wrong.add(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    report("signals and pins on M2 to M7, M8 and M9 power only", not wrong, ", ".join(sorted(wrong)[:5]))
    supply_top = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                  for swire in net.getSWires() for box in swire.getWires() if box.getTechLayer() is not None}
    report("power mesh on M8 and M9", {"M8", "M9"} <= supply_top, " ".join(sorted(supply_top)))


def main():
    global RESULTS, DATABASE
    if len(sys.argv) > 1:
        RESULTS = os.path.abspath(sys.argv[1])
    if len(sys.argv) > 2:
        DATABASE = sys.argv[2]
    try:
        import odb
    except ImportError:
        sys.exit(subprocess.run(["openroad", "-exit", "-no_init", "-python", __file__] + sys.argv[1:]).returncode)
    print(f"Checking {os.path.relpath(os.path.join(RESULTS, DATABASE), ROOT)}", flush=True)
    try:
        check_utilization(odb)
        check_power_sources()
        block = load(odb, os.path.join(RESULTS, DATABASE))
        check_keepout(block)
        check_pins(block)
        check_macros(block)
        check_chains(block)
        check_layers(block)
    except Exception as error:
        report("read the design and settings", False, f"{type(error).__name__}: {error}")
    print(f"{len(failures)} failed" if failures else "all passed", flush=True)
    sys.exit(1 if failures else 0)


main()
