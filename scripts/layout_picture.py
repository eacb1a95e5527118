# Renders a DEF of the block to a PNG with KLayout, for the README and runs/.
# Environment: PIC_DEF, PIC_OUT, PIC_KIT (folder of the run-time SRAM LEFs),
# PIC_W and PIC_H (pixels).
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
kit = os.path.abspath(os.environ["PIC_KIT"])
lefs = [platform + "sky130_fd_sc_hd.tlef", platform + "sky130_fd_sc_hd_merged.lef"]
lefs += [os.path.join(kit, name) for name in sorted(os.listdir(kit)) if name.endswith(".lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs

view = pya.LayoutView()
view.load_layout(os.path.abspath(os.environ["PIC_DEF"]), options, "")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PIC_OUT"], int(os.environ.get("PIC_W", "900")), int(os.environ.get("PIC_H", "612")))
