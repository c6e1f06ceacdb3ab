# ============================================================================
# layout_image.py : layout picture from a placed DEF or a routed GDS
# ============================================================================

import os

import pya

# klayout -zz -r scripts/layout_image.py -rd def=DEF -rd png=PNG [-rd width=900]
# klayout -zz -r scripts/layout_image.py -rd gds=GDS -rd png=PNG [-rd width=900]
def_file = globals().get("def")
gds_file = globals().get("gds")
png_file = globals()["png"]
width = int(globals().get("width", "900"))

view = pya.LayoutView()

if gds_file:
    index = view.load_layout(gds_file, True)

    # Signal routing layers Metal2 to Metal5 by stream number, and the
    # SRAM bodies. Metal1 rails and the TopMetal straps would hide the rest.
    shown = {
        "10/0": 0xd04040,
        "30/0": 0x40a040,
        "50/0": 0xc0a020,
        "67/0": 0x6050d0,
        "13/3": 0xb43c8c,
    }
else:
    lef_dir = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = [
        lef_dir + "/sg13g2_tech.lef",
        lef_dir + "/sg13g2_stdcell.lef",
        lef_dir + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
        lef_dir + "/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    ]
    index = view.load_layout(def_file, options, True)

    # Cell outlines, SRAM bodies and the gap's blockage
    shown = {"20/0": 0x78c850, "13/3": 0xb43c8c, "21/0": 0xe08c28}

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = f"{node.source_layer}/{node.source_datatype}"
    node.visible = key in shown
    if key in shown:
        node.frame_color = shown[key]
        node.fill_color = shown[key]
        if gds_file:
            node.dither_pattern = 0
    layers.next()

view.max_hier()
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
view.save_image(png_file, width, int(width * box.height() / box.width()))
