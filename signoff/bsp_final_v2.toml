# KATAHDIN-BSP sign-off, final revision of release 2.0: the RTL of release 1.3 with the pairing and AXI reset fixes, laid out again
include = "signoff/bsp_final.limits.toml"
design = "designs/bsp_final_v2.json"
patience = 4

[files]
synth = "build/final/results/ihp-sg13g2/katahdin_bsp/final_v2/1_2_yosys.v"
odb = "build/final/results/ihp-sg13g2/katahdin_bsp/final_v2_eco/6_final.odb"
gds = "build/final/results/ihp-sg13g2/katahdin_bsp/final_v2_eco/6_final.gds"

# the kit's density rules, which the block must pass by itself, since its obstructions keep the chip's
# fill out
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are done in placement; the RTL declares the scan ports with outputs tied low"

# byte addresses of 32-bit registers and table entries
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and table entry is a 32-bit word, so address bits 1:0 are ignored, as the interface states"

# power over the workload's steady records, between the window marks that the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# hand-off views kept in the repository, compared with the ones make views has just built
[[rebuilt]]
committed = "views/final_v2/*.lef"
built = "build/final/v2/views/*.lef"

[[rebuilt]]
committed = "views/final_v2/*.lib"
built = "build/final/v2/views/*.lib"

# the abstract of release 1.3 for this revision, kept in the repository. The chip takes the new views
# without a change of its floorplan, so the size, pin shapes, pin order and obstructions must stay
# byte for byte. Release 1.3's layouts are no longer built, so no [frozen] start database is at hand.
[[rebuilt]]
committed = "views/final_velocity_empty_irq/katahdin_bsp.lef"
built = "build/final/v2/views/katahdin_bsp.lef"

# clock power at most 75% of release 1.3's, 30.676 mW in run R24
[[goal]]
figure = "clock_power_mw"
max = 23.007

# block power at least 7.5 mW below release 1.3's, 104.927 mW in run R24, so that no saving in
# the clock is spent elsewhere
[[goal]]
figure = "power_mw"
max = 97.427
