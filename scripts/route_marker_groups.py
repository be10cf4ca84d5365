"""Router markers grouped by rule, layer, cell pin and region

    python3 scripts/route_marker_groups.py MARKERS.tsv [REGION_UM]

MARKERS.tsv is the table of scripts/route_markers.tcl. The checker reports an
end-of-line keep-out three times (the violating area and its two edges), so
markers are also counted as places: one rule, layer, x extent and net list
within one M2 pitch in y.
"""

import collections
import math
import sys

SUPPLIES = {"VDD", "VSS"}


def read(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("x_min", "y_min", "x_max", "y_max"):
                fields[key] = float(fields[key])
            fields["nets"] = [net for net in fields.get("nets", "").split(",") if net]
            fields["pins"] = [pin for pin in fields.get("pins", "").split(",") if pin]
            yield fields


def place_key(marker):
    return (marker["type"], marker["layer"], marker["x_min"], marker["x_max"],
            tuple(marker["nets"]), math.floor(marker["y_min"] / 0.036))


def show(title, rows, header):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def main():
    markers = list(read(sys.argv[1]))
    region = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    places = {}
    for marker in markers:
        places.setdefault(place_key(marker), marker)
    print(f"Groups: {len(markers)} markers in {len(places)} places")

    # Rule and layer
    by_rule = collections.Counter((m["type"], m["layer"]) for m in places.values())
    show("Places by rule and layer", [[rule, layer, count] for (rule, layer), count in by_rule.most_common(25)],
         ["rule", "layer", "places"])

    # Supply nets among the sources
    supply = collections.Counter(m["layer"] for m in places.values() if SUPPLIES & set(m["nets"]))
    show("Places with a supply net among the sources", [[layer, count] for layer, count in sorted(supply.items())],
         ["layer", "places"])

    # Cell master and pin, for places at a cell pin
    at_pin = [m for m in places.values() if m["pins"]]
    by_pin = collections.Counter()
    by_master = collections.Counter()
    by_pair = collections.Counter()
    for marker in at_pin:
        names = sorted({pin.split("/")[-1] for pin in marker["pins"]})
        masters = sorted({name.split(":")[1] for name in names})
        for master in masters:
            by_master[(marker["type"], marker["layer"], master)] += 1
        for name in names:
            by_pin[(marker["type"], marker["layer"], name)] += 1
        if len(names) > 1 and len(masters) == 1:
            by_pair[(marker["type"], marker["layer"], masters[0], "+".join(n.split(":")[0] for n in names))] += 1
    share = collections.Counter((m["type"], m["layer"]) for m in at_pin)
    show("Places within 0.1 um of a cell pin of their nets",
         [[rule, layer, count, by_rule[(rule, layer)], f"{100 * count / by_rule[(rule, layer)]:.0f}%"]
          for (rule, layer), count in share.most_common(12)],
         ["rule", "layer", "at a pin", "all", "share"])
    show("Cell masters at those places", [[r, l, master, c] for (r, l, master), c in by_master.most_common(20)],
         ["rule", "layer", "master", "places"])
    show("Cell pins at those places", [[r, l, pin, c] for (r, l, pin), c in by_pin.most_common(20)],
         ["rule", "layer", "pin", "places"])
    show("Pin pairs of one master at one place", [[r, l, master, pair, c] for (r, l, master, pair), c in by_pair.most_common(15)],
         ["rule", "layer", "master", "pins", "places"])

    # M2 end-of-line keep-out gaps
    gaps = collections.Counter(round(m["x_max"] - m["x_min"], 4) for m in places.values()
                               if m["type"] == "Lef58EolKeepOut" and m["layer"] == "M2")
    show("M2 end-of-line keep-out places by gap (um)", [[gap, count] for gap, count in gaps.most_common(8)],
         ["gap", "places"])

    # Regions
    by_region = collections.Counter()
    for marker in places.values():
        x = int((marker["x_min"] + marker["x_max"]) / 2 // region)
        y = int((marker["y_min"] + marker["y_max"]) / 2 // region)
        by_region[(x, y)] += 1
    show(f"Densest {region:.0f} um regions",
         [[f"({x * region:.0f} to {(x + 1) * region:.0f}, {y * region:.0f} to {(y + 1) * region:.0f})", count]
          for (x, y), count in by_region.most_common(12)],
         ["region (um)", "places"])
    counts = sorted(by_region.values())
    print(f"\n  {len(by_region)} regions hold a place; median {counts[len(counts) // 2]}, "
          f"least {counts[0]}, most {counts[-1]}")


if __name__ == "__main__":
    main()
