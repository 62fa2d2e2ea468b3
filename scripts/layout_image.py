# Layout picture

import pya

# Read the DEF against the technology, cell and SRAM LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

# Show cell outlines, pins and the top supply straps only, so the placement stays readable
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(word in name for word in ("OUTLINE", "TopMetal1", "PIN", "BLOCKAGE"))
view.save_image(png_file, 2000, 1250)
print(f"Image: wrote {png_file}")
