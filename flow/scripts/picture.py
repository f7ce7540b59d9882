# ============================================================================
# picture.py : PNG of a placed or routed level from its DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
MACROS = {
    "gsu_channel": [],
    "gsu_top": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256"],
}


def main():
    design = sys.argv[1]
    stage = sys.argv[2] if len(sys.argv) > 2 else "placed"
    results = os.path.join(ROOT, "build", design)
    source = {"placed": "8_detail_place.def", "final": "final.def"}[stage]
    lefs = [
        os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
        os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    ]
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACROS[design]]
    if design == "gsu_top":
        lefs.append(os.path.join(ROOT, "build", "gsu_channel", "abstract.lef"))

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = False
    config.produce_placement_blockages = True
    config.produce_labels = False
    config.produce_lef_labels = False

    view = lay.LayoutView()
    view.load_layout(os.path.join(results, source), options, True)
    view.load_layer_props(os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
    view.max_hier()

    # The kit's layer colours are pale at this scale
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.fill_brightness = -80
        properties.frame_brightness = -80
        view.set_layer_properties(layer, properties)
        layer.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    output = os.path.join(results, stage + ".png")
    view.save_image(output, 1600, int(1600 * box.height() / box.width()))
    print(output)


if __name__ == "__main__":
    main()
