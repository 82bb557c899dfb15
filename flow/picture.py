import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x28.lef")]

# cell outlines only, so the placement reads at a glance
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_regions = False
config.produce_via_geometry = False
config.produce_routing = os.environ.get("ROUTING", "0") == "1"
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_blockages = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1400, 1000)
