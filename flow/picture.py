# ============================================================================
# picture.py : picture of a routed layout from its stream
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["GDS"])
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Metal M1 to M5 only, and M6 and M7 where the level routes there. Wells,
# implants and the outline cover the whole partition and would wash the
# wires out.
metals = {19: 0x4060c0, 20: 0xd04040, 30: 0x30a030, 40: 0xc08000, 50: 0x8040c0}
if os.environ.get("TOP_METAL") == "M7":
    metals.update({60: 0x00a0a0, 70: 0xa0a0a0})
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    info = view.cellview(props.cellview()).layout().get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and info.layer in metals and info.datatype == 0
    if props.visible:
        props.fill_color = props.frame_color = metals[info.layer]
        props.dither_pattern = 0
    view.set_layer_properties(layers, props)
    layers.next()

# About 0.1 um a pixel, so that single wires stay visible
box = view.active_cellview().cell.dbbox()
width = 2000
height = int(width * box.height() / box.width())
view.save_image(os.environ["PNG"], width, height)
