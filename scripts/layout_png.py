# ----------------------------------------------------------------------
# layout_png.py    Draws a placement picture coloured by unit
# ----------------------------------------------------------------------

# klayout -zz -r scripts/layout_png.py -rd box_file=X.txt -rd png_file=Y.png
import pya

# Layer and colour of each unit, by instance name
units = [("u_comb", 0x3a6ea5), ("u_sci_track", 0xd08030), ("u_meas", 0x40a040),
         ("u_hist", 0x9050b0), ("u_ctrl", 0xc03030), ("", 0x909090)]
macro_colour = 0x303030

layout = pya.Layout()
top = layout.create_cell("pssch")
layers = [layout.layer(number, 0) for number in range(len(units))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)

with open(box_file) as lines:
    _, *die = next(lines).split()
    unit = 1.0 / float(die[4])
    layout.dbu = unit
    top.shapes(die_layer).insert(pya.Box(*map(int, die[:4])))
    for line in lines:
        name, kind, *box = line.split()
        shape = pya.Box(*map(int, box))
        if kind == "BLOCK":
            top.shapes(macro_layer).insert(shape)
            continue
        if kind.startswith("CORE_WELLTAP") or kind.startswith("CORE_SPACER"):
            continue
        index = next(k for k, (prefix, _) in enumerate(units) if name.startswith(prefix))
        top.shapes(layers[index]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
entries = [(layer, colour, 0) for layer, (_, colour) in zip(layers, units)]
entries += [(macro_layer, macro_colour, 1), (die_layer, 0x000000, 1)]
for layer, colour, hollow in entries:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 520)
