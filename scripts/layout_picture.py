# Draws a placed DEF small: outline, standard cells, macros, M7 blockages and pins.
import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "asap7_tech_1x_201209.lef"] + \
    [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [platform + "fakeregfile_64x64.lef", platform + "fakeram7_64x256.lef"]
config.read_lef_with_def = False
config.macro_resolution_mode = 1

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

cells = layout.layer(100, 0, "CELLS")
macros = layout.layer(101, 0, "MACROS")
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    target = macros if name.startswith("fake") else cells
    top.shapes(target).insert(instance.bbox())

view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.clear_layers()


def show(source, fill, frame, width=1, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show("31/0@1", 0xffffff, 0x000000)
show("24/4@1", 0xe0a000, 0xe0a000, 1, 5)
show("100/0@1", 0x9db4e0, 0x9db4e0)
show("101/0@1", 0x808080, 0x303030, 2)
for source, colour in (("18/2@1", 0xd00000), ("20/2@1", 0x00a000), ("22/2@1", 0x0000d0), ("24/2@1", 0xc000c0)):
    show(source, colour, colour, 3)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, 600, 780)
