import pya

# Arguments come from klayout -rd: def_path, lefs (space separated), png, width, height.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
