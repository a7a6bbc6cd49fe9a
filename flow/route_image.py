# Routing picture of a routed level, drawn by KLayout from the DEF and the
# LEFs: the top cell's signal and clock wires on M3 to M7, one colour a layer (M3 green, M4
# blue, M5 orange, M6 red, M7 purple), macros and partitions as grey boxes
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
# Signal and clock wires only: the power grid's straps would cover them
options.lefdef_config.produce_special_routing = False
routed = pya.Layout()
routed.read(def_file, options)
top = routed.top_cell()

colours = {"M3": 0x30a030, "M4": 0x3060c0, "M5": 0xe08020, "M6": 0xc03030, "M7": 0x8030a0}
picture = pya.Layout()
picture.dbu = routed.dbu
cell = picture.create_cell(top.name)
macros = picture.layer(100, 0)
outline = picture.layer(101, 0)
targets = {}
for index in routed.layer_indexes():
    info = routed.get_info(index)
    name = info.name.split(".")[0] if info.name else ""
    if name in colours and info.name == name:
        target = targets.setdefault(name, picture.layer(list(colours).index(name) + 1, 0))
        cell.shapes(target).insert(top.shapes(index))
macro_area = 20.0 / (routed.dbu * routed.dbu)
for instance in top.each_inst():
    box = instance.bbox()
    if box.area() > macro_area and not instance.cell.name.startswith("VIA"):
        cell.shapes(macros).insert(box)
cell.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()
layers = [(macros, 0xd0d0d0, 0)] + [(targets[name], colours[name], 0) for name in colours if name in targets] + [(outline, 0x000000, 1)]
for layer, colour, pattern in layers:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % picture.get_info(layer).layer
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.bbox()
view.save_image(image, int(width), int(int(width) * box.height() / box.width()))
