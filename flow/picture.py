"""Layout picture of a placed design"""

import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py DEF PNG")
    def_path, png_path = sys.argv[1:]
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Read the technology and every view that the flow used
    query = "source build/tech/tech.tcl; puts [join [concat $tech(tech_lef) $tech(cell_lefs) $tech(macro_lefs)] \\n]"
    lefs = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split()
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options.dup()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.dbu = 0.001
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE (500/0)"

    print(f"picture: reading {def_path}")
    view = lay.LayoutView()
    view.load_layout(def_path, options, technology.name)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Draw cell and macro outlines and the M9 supply straps only
    view.clear_layers()
    layout = view.cellview(0).layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == "OUTLINE" or (info.layer, info.datatype) == (500, 0):
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = 0x3060c0
            props.frame_color = 0x3060c0
            props.dither_pattern = 1
            view.insert_layer(view.end_layers(), props)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == "M9" or (info.layer, info.datatype) == (89, 0):
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = 0xc0a040
            props.frame_color = 0xc0a040
            props.dither_pattern = 5
            view.insert_layer(view.end_layers(), props)

    view.save_image(png_path, 800, 420)
    print(f"picture: wrote {png_path}")


if __name__ == "__main__":
    main()
