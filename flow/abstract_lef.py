"""Abstract for the top: supply pins at the bump landings, keep-out left open

    python3 flow/abstract_lef.py ABSTRACT SHAPES POWER_SOURCES OUTPUT

ABSTRACT is write_abstract_lef's view with every occupied layer blocked,
SHAPES the keep-out and M9 straps that flow/views_layout.tcl lists, and
POWER_SOURCES the flow's power_sources.toml, whose comments give the landings.
"""

import re
import sys

# Layers left to the top inside the keep-out: everything up to M7. The M8 and
# M9 grid passes over it.
OPEN_LAYERS = re.compile(r"^(M[1-7]|V[0-7]|[A-Z]*VT[NP])$")


def read_shapes(path):
    keepout = None
    straps = {"VDD": [], "VSS": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "keepout":
                keepout = [float(value) for value in fields[1:]]
            elif fields[0] == "strap":
                straps[fields[1]].append([float(value) for value in fields[2:]])
    return keepout, straps


def read_landings(path):
    landings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# (\w+) landings, ([0-9.]+) um squares centred at (.*)", line)
            if match:
                centres = re.findall(r"\(([0-9.]+), ([0-9.]+)\)", match.group(3))
                landings[match.group(1)] = (float(match.group(2)), [(float(x), float(y)) for x, y in centres])
    return landings


def landing_rectangles(straps, size, centres, die):
    """Pieces of the rail's M9 straps that lie fully across a landing"""
    rectangles = []
    for x, y in centres:
        left, right = x - size / 2, x + size / 2
        bottom, top = max(0.0, y - size / 2), min(die[1], y + size / 2)
        for x1, y1, x2, y2 in straps:
            if x1 >= left and x2 <= right and y1 <= bottom and y2 >= top:
                rectangles.append((x1, bottom, x2, top))
    return sorted(set(rectangles))


def main():
    abstract, shapes, sources, output = sys.argv[1:5]
    text = open(abstract).read()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    die = (float(size.group(1)), float(size.group(2)))
    keepout, straps = read_shapes(shapes)
    if keepout is None:
        sys.exit(f"abstract_lef: {shapes} gives no keep-out")
    landings = read_landings(sources)
    for rail in ("VDD", "VSS"):
        if rail not in landings:
            sys.exit(f"abstract_lef: {sources} names no {rail} landings")

    # Put each supply pin on M9 where the bumps land
    for rail in ("VDD", "VSS"):
        landing_size, centres = landings[rail]
        rectangles = landing_rectangles(straps[rail], landing_size, centres, die)
        if not rectangles:
            sys.exit(f"abstract_lef: no {rail} strap lies across a landing")
        port = "    PORT\n      LAYER M9 ;\n" + "".join(
            f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n" for x1, y1, x2, y2 in rectangles) + "    END\n"
        pattern = re.compile(rf"(  PIN {rail}\n(?:    (?!PORT).*\n)*)(?:    PORT\n(?:      .*\n)*    END\n)+")
        text, count = pattern.subn(lambda match: match.group(1) + port, text)
        if count != 1:
            sys.exit(f"abstract_lef: the abstract has {count} pins {rail}")
        print(f"Views: {rail} on M9 at {len(centres)} landings, {len(rectangles)} strap pieces")

    # Open the keep-out on every layer up to M7
    x1, y1, x2, y2 = keepout
    open_rectangles = (f"     RECT  0 0 {die[0]:.3f} {y1:.3f} ;\n"
                       f"     RECT  0 {y1:.3f} {x1:.3f} {die[1]:.3f} ;\n")

    def open_keepout(match):
        if not OPEN_LAYERS.match(match.group(1)):
            return match.group(0)
        return f"    LAYER {match.group(1)} ;\n" + open_rectangles

    whole = rf"    LAYER (\S+) ;\n     RECT  0 0 {die[0]:g} {die[1]:g} ;\n"
    text, count = re.subn(whole, open_keepout, text)
    print(f"Views: keep-out {x2 - x1:g} x {y2 - y1:g} um at ({x1:g}, {y1:g}) opened on the layers to M7 "
          f"({count} obstruction layers)")
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
