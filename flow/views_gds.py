# Hand-off GDS read back
#
#   klayout -b -r flow/views_gds.py -rd gds=FILE -rd keepout="X1 Y1 X2 Y2"

import sys

import pya

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}

layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by -rd
top = layout.top_cell()
dbu = layout.dbu
print(f"Views: GDS top cell {top.name}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
failures = 0
if top.name != "atomic_engine":
    print(f"Views: FAIL the GDS top cell is {top.name}")
    failures += 1

# Measure each layer's drawn area inside the keep-out
x1, y1, x2, y2 = (float(value) for value in keepout.split())  # noqa: F821, set by -rd
box = pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
window = pya.Region(box)
for name, number in {**METALS, **VIAS}.items():
    index = layout.find_layer(number, 0)
    if index is None:
        inside = 0.0
    else:
        region = pya.Region(layout.begin_shapes_touching(top.cell_index(), index, box)) & window
        inside = region.area() * dbu * dbu
    share = 100.0 * inside / (window.area() * dbu * dbu)
    print(f"Views: keep-out {name} {inside:.2f} um2 ({share:.1f}%)")
    if name in ("M8", "M9"):
        if inside == 0:
            print(f"Views: FAIL no {name} grid over the keep-out")
            failures += 1
    elif inside > 0:
        print(f"Views: FAIL {name} drawn inside the keep-out")
        failures += 1

if failures:
    print(f"Views: {failures} failures in the GDS check")
    sys.exit(1)
print("Views: GDS check passed")
