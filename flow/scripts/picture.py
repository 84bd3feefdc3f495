import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += [f"{platform}/lef/RM_IHPSG13_1P_{m}_c2_bm_bist.lef" for m in ("512x64", "256x64", "256x48")]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 900, 720)
