"""Picture of the placed or routed atomic engine for the README

    $PYTHON_EXE scripts/layout_picture.py DATABASE.odb|LAYOUT.def PICTURE.png

An .odb is first written out as DEF by OpenROAD. KLayout then reads the DEF
with the kit's LEF views and draws it without a window.
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"]
WIDTH = 1200
HEIGHT = 640
# colour and KLayout stipple of each layer shown
SHOWN = {
    "OUTLINE": ("#a8a8a8", 1),
    "M4.OBS": ("#3a8a3a", 0),
    "M4.PIN": ("#c08000", 0),
    "M4.BLK": ("#3a8a3a", 0),
    "PLACEMENT_BLK": ("#d04040", 5),
    "M9": ("#6060ff", 1),
}


def lef_files():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    files = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(kit, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    files += [os.path.join(kit, f"{macro}.lef") for macro in MACROS]
    return files


def write_def(database, folder):
    target = os.path.join(folder, "layout.def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_def {target}\n")
    print(f"Picture: writing DEF from {database}", flush=True)
    subprocess.run(["openroad", "-exit", "-no_init", script], check=True, capture_output=True)
    return target


def main():
    source, picture = sys.argv[1], sys.argv[2]
    with tempfile.TemporaryDirectory() as folder:
        layout = write_def(source, folder) if source.endswith(".odb") else source
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = lef_files()
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.produce_cell_outlines = True
        options.lefdef_config.cell_outline_layer = "OUTLINE"
        options.lefdef_config.produce_placement_blockages = True
        options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
        print(f"Picture: reading {os.path.basename(layout)} in KLayout", flush=True)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("inst-color", "#a8a8a8")
        view.load_layout(layout, options, True)
        view.max_hier()

        # Show cells, macros with their pins, placement blockages and the top straps
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current()
            source = view.cellview(0).layout().get_info(properties.layer_index())
            key = source.name if source.name else ""
            properties.visible = key in SHOWN
            if key in SHOWN:
                colour, stipple = SHOWN[key]
                properties.fill_color = 0xff000000 | int(colour[1:], 16)
                properties.frame_color = 0xff000000 | int(colour[1:], 16)
                properties.dither_pattern = stipple
            view.set_layer_properties(layers, properties)
            layers.next()
        view.zoom_fit()
        view.save_image(picture, WIDTH, HEIGHT)
    print(f"Picture: {picture}", flush=True)


main()
