import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF/DEF READER
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x34.lef", "fakeram7_256x32.lef")]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# LAYERS
layout = view.cellview(0).layout()
styles = {"OUTLINE": (0x7f8fa6, 0x2f3640, 1), "PLACEMENT_BLK": (0xfbc531, 0xe1b12c, 2), "M4": (0xc23616, 0xc23616, 0)}
# A routed database shows its signal layers too, and the M8/M9 grid as outlines.
routed = globals().get("routed", "0") == "1"
wires = {"M2": 0x00a8ff, "M3": 0x4cd137, "M4": 0xe84118, "M5": 0x9c88ff, "M6": 0xfbc531, "M7": 0x00cec9}
if routed:
    styles = {"OUTLINE": (0x7f8fa6, 0x2f3640, 1)}
    styles.update({layer: (color, color, 1) for layer, color in wires.items()})
    styles.update({"M8": (0xffffff, 0x718093, 1), "M9": (0xffffff, 0x2f3640, 1)})
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or str(info.layer)
    for key, (fill, frame, pattern) in styles.items():
        if routed and key.startswith("M") and name.split(".")[0] != key:
            continue
        if name.startswith(key) and (routed or key != "M4" or "PIN" in name):
            props = pya.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1600)
