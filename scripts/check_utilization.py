"""Starting utilization of the floorplan"""

import argparse
import os
import subprocess
import sys

from own_checks import CheckError, FLOW_HOME, MACROS, main, need_file, result, say

TARGET_PCT = 48.0

# The die is sized at 2:1 in whole rows of 0.27 um. One row more or less moves
# the core by about 203 um2 on the current 376.38 x 187.11 um core, or 0.14
# points, so a die sized for 48% lands within 0.1 point. The tolerance of one
# point leaves room for about 520 um2 of cell growth between die sizings.
TOLERANCE_PCT = 1.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")


def load(odb, path):
    """The block of a database, or of a DEF on the kit's and the macros' LEF."""
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef_folder = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
        odb.read_lef(database, os.path.join(lef_folder, "asap7_tech_1x_201209.lef"))
        for name in ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a", *MACROS):
            odb.read_lef(database, os.path.join(lef_folder, f"{name}.lef"))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock() if database.getChip() else None


def areas(odb, path):
    block = load(odb, path)
    if block is None:
        raise CheckError(f"{path} holds no design")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cell_area, macro_area, taps, scan_flops, plain_flops = 0.0, 0.0, 0, 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.getType().startswith(PHYSICAL_TYPES):
            taps += 1
        else:
            cell_area += area
            name = master.getName()
            scan_flops += name.startswith("SDF")
            plain_flops += name.startswith("DFF")
    return core_area, cell_area, macro_area, taps, scan_flops, plain_flops


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="floorplan database (or DEF), after the scan swap")
    arguments = parser.parse_args()
    need_file(arguments.database, "floorplan database")
    import odb

    say(f"Reading {arguments.database}")
    core_area, cell_area, macro_area, taps, scan_flops, plain_flops = areas(odb, arguments.database)
    if core_area <= 0:
        raise CheckError("the core has no area")
    say(f"Core {core_area:.0f} um2, standard cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, {taps} taps left out")
    say(f"{scan_flops} scan flops, {plain_flops} flops without scan")
    if scan_flops == 0:
        raise CheckError("the database holds no scan flop, so it comes from before the scan swap")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    return result("starting_utilization", abs(utilization - TARGET_PCT) <= TOLERANCE_PCT,
                  f"{utilization:.1f}% (cells {cell_area:.0f} + macros {macro_area:.0f} of {core_area:.0f} um2), "
                  f"target {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f}%")


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        sys.exit(subprocess.run(["openroad", "-exit", "-no_init", "-python", os.path.abspath(__file__), *sys.argv[1:]]).returncode)
    main(check, "starting_utilization")
