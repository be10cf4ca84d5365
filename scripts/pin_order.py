"""Pin order of the block for the top

    python3 scripts/pin_order.py RESULTS --source TEXT [--def 6_final.def] [--output doc/pin_order.csv]

Reads the pins of the final database (RESULTS/6_final.def, or the DEF named), checks each
against the placement that flow/pins.tcl recorded (RESULTS/pin_order.csv), and
adds the bump landings of each rail (RESULTS/power_sources.toml) and the
north-east keep-out. TEXT names the run and commit of the database, for the
file's header.
"""

import argparse
import csv
import io
import os
import re
import sys
import textwrap

INTERFACES = [
    ("data_array", re.compile(r"^da_")),
    ("mesh_stop", re.compile(r"^mesh_")),
    ("tag_pipeline", re.compile(r"^tag_")),
    ("apb", re.compile(r"^apb_")),
    ("test", re.compile(r"^test_")),
    ("clock_reset", re.compile(r"^(clk|rst_n|pclk|presetn)$")),
]
EDGES = ["north", "east", "south", "west"]
KEEPOUT_LAYERS = "M1 to M7"


def interface_of(name):
    for interface, pattern in INTERFACES:
        if pattern.match(name):
            return interface
    sys.exit(f"pin_order: pin {name} belongs to no interface")


def read_def(path):
    """Die, signal pins and placement blockages of a DEF, in um"""
    die = None
    units = None
    pins = {}
    blockages = []
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("BLOCKAGES "):
                section = "blockages"
            elif line.startswith("END PINS") or line.startswith("END BLOCKAGES"):
                if section == "blockages":
                    break
                section = None
            elif section:
                entry += line
                if line.rstrip().endswith(";"):
                    if section == "pins":
                        read_pin(entry, units, pins)
                    else:
                        read_blockage(entry, units, blockages)
                    entry = ""
    if die is None or not pins:
        sys.exit(f"pin_order: {path} has no die area or no pins")
    return die, pins, blockages


def read_pin(entry, units, pins):
    name = re.match(r"\s*- (\S+)", entry).group(1).replace("\\", "")
    if "USE POWER" in entry or "USE GROUND" in entry:
        return
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if placed.group(3) != "N":
        sys.exit(f"pin_order: pin {name} has orientation {placed.group(3)}")
    x1, y1, x2, y2 = (float(layer.group(index)) for index in range(2, 6))
    x = (float(placed.group(1)) + (x1 + x2) / 2) / units
    y = (float(placed.group(2)) + (y1 + y2) / 2) / units
    pins[name] = {"direction": direction, "layer": layer.group(1), "x": x, "y": y,
                  "width": (x2 - x1) / units, "height": (y2 - y1) / units}


def read_blockage(entry, units, blockages):
    match = re.search(r"- PLACEMENT (\+ SOFT )?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry)
    if match and not match.group(1):
        blockages.append(tuple(float(match.group(index)) / units for index in range(2, 6)))


def edge_of(pin, die):
    distances = {
        "west": pin["x"] - die[0],
        "east": die[2] - pin["x"],
        "south": pin["y"] - die[1],
        "north": die[3] - pin["y"],
    }
    return min(distances, key=distances.get)


def read_placement(path):
    """Centres that flow/pins.tcl gave each pin"""
    placed = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["pin"] != "spare":
                placed[row["pin"]] = (row["edge"], row["layer"], float(row["x_um"]), float(row["y_um"]))
    return placed


def read_landings(path):
    landings = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# (\w+) landings, ([0-9.]+) um squares centred at (.*)", line)
            if match:
                size = float(match.group(2))
                for x, y in re.findall(r"\(([0-9.]+), ([0-9.]+)\)", match.group(3)):
                    landings.append((match.group(1), float(x), float(y), size))
    return landings


def main():
    parser = argparse.ArgumentParser(description="pin order of the block for the top")
    parser.add_argument("results", help="flow results folder with 6_final.def")
    parser.add_argument("--source", required=True, help="run and commit of the database, for the header")
    parser.add_argument("--def", dest="def_name", default="6_final.def", help="DEF of the database in the results folder")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "doc", "pin_order.csv"))
    arguments = parser.parse_args()

    # Read the final pins and the placement that they came from
    print(f"Pin order: reading {arguments.results}/{arguments.def_name}")
    die, pins, blockages = read_def(os.path.join(arguments.results, arguments.def_name))
    placement = read_placement(os.path.join(arguments.results, "pin_order.csv"))
    print(f"Pin order: {len(pins)} signal pins in the database, {len(placement)} placed by flow/pins.tcl")

    # Check every pin against its placement
    misses = []
    for name in sorted(set(pins) | set(placement)):
        if name not in pins or name not in placement:
            misses.append(f"{name} is only in the {'placement' if name in placement else 'database'}")
            continue
        pin = pins[name]
        edge, layer, x, y = placement[name]
        pin["edge"] = edge_of(pin, die)
        if pin["edge"] != edge or pin["layer"] != layer or abs(pin["x"] - x) > 0.001 or abs(pin["y"] - y) > 0.001:
            misses.append(f"{name} is at {pin['edge']} {pin['layer']} ({pin['x']:.3f}, {pin['y']:.3f}), "
                          f"placed at {edge} {layer} ({x:.3f}, {y:.3f})")
    if misses:
        for miss in misses[:20]:
            print(f"Pin order: FAIL {miss}")
        sys.exit(f"pin_order: {len(misses)} pins differ from their placement")

    # Number each edge west to east or south to north
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        names = sorted((name for name in pins if pins[name]["edge"] == edge), key=lambda name: pins[name][along])
        for order, name in enumerate(names):
            pins[name]["order"] = order
        print(f"Pin order: {edge} {len(names)} pins")

    # Find the keep-out, the hard placement blockage in the north-east corner
    keepouts = [box for box in blockages if abs(box[2] - die[2]) < 0.001 and abs(box[3] - die[3]) < 0.001]
    if len(keepouts) != 1:
        sys.exit(f"pin_order: {len(keepouts)} hard blockages in the north-east corner")
    keepout = keepouts[0]
    landings = read_landings(os.path.join(arguments.results, "power_sources.toml"))
    if not landings:
        sys.exit("pin_order: power_sources.toml lists no landings")

    # Write pins by interface, then landings and the keep-out
    text = io.StringIO()
    header = (
        "Pin order of atomic_engine, generated by scripts/pin_order.py; do not edit. "
        f"Source: the database {arguments.def_name} of {arguments.source}. "
        "Every pin matches the placement of flow/pins.tcl, which sets it, and the landings are those of flow/pdn.tcl. "
        f"The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um with its origin at the south-west corner. "
        "Centres and sizes are in um. The order counts along the edge from west to east (north, south) "
        "or from south to north (east, west). A landing is a bump's square on the M9 straps of its rail. "
        f"The keep-out has no cells, pins or metal on {KEEPOUT_LAYERS}.")
    text = io.StringIO()
    text.writelines(f"# {line}\n" for line in textwrap.wrap(header, 88))
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["group", "name", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"])
    edge_rank = {edge: index for index, edge in enumerate(EDGES)}
    for interface, _ in INTERFACES:
        names = [name for name in pins if interface_of(name) == interface]
        for name in sorted(names, key=lambda name: (edge_rank[pins[name]["edge"]], pins[name]["order"])):
            pin = pins[name]
            writer.writerow([interface, name, pin["direction"], pin["edge"], pin["order"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}", f"{pin['width']:.3f}", f"{pin['height']:.3f}"])
        print(f"Pin order: {interface} {len(names)} pins")
    for rail in ("VDD", "VSS"):
        sites = sorted((landing for landing in landings if landing[0] == rail), key=lambda landing: (landing[2], landing[1]))
        for order, (_, x, y, size) in enumerate(sites):
            writer.writerow(["bump_landing", rail, "inout", "", order, "M9", f"{x:.3f}", f"{y:.3f}",
                             f"{size:.3f}", f"{size:.3f}"])
        print(f"Pin order: {rail} {len(sites)} landings")
    x1, y1, x2, y2 = keepout
    writer.writerow(["keepout", "thermal_sensor_process_monitor", "", "north-east", "", KEEPOUT_LAYERS,
                     f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}", f"{x2 - x1:.3f}", f"{y2 - y1:.3f}"])
    with open(arguments.output, "w") as handle:
        handle.write(text.getvalue())
    print(f"Pin order: wrote {os.path.normpath(arguments.output)}")


if __name__ == "__main__":
    main()
