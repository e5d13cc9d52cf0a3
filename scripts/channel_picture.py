# ============================================================================
# channel_picture.py : picture of the top's supply straps about one channel
# between the partitions, from the top's GDS
# ============================================================================
# Run in KLayout: klayout -zz -r scripts/channel_picture.py
#     -rd gds=build/fayette_core/final/fayette_core.gds -rd out=PICTURE.png
#     [-rd centre=X,Y] [-rd half=W,H]
# Draws TopMetal1 (126/0) and TopMetal2 (134/0) of the top cell and of the
# partitions within the window, TopMetal2 in front.

import klayout.db as db
import klayout.lay as lay

centre_x, centre_y = (float(v) for v in globals().get("centre", "908.46,773.43").split(","))
half_w, half_h = (float(v) for v in globals().get("half", "120,40").split(","))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

for layer, datatype, colour in ((126, 0, 0x3060c0), (134, 0, 0xd04020)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 5 if layer == 126 else 0
    view.insert_layer(view.end_layers(), props)
view.update_content()

view.zoom_box(db.DBox(centre_x - half_w, centre_y - half_h, centre_x + half_w, centre_y + half_h))
view.save_image(out, 960, 320)
print(f"channel_picture: wrote {out}, window {centre_x - half_w:.2f},{centre_y - half_h:.2f} to {centre_x + half_w:.2f},{centre_y + half_h:.2f} um")
