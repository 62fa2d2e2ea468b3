# KATAHDIN-BSP sign-off, final revision
include = "signoff/bsp_final.limits.toml"
design = "designs/bsp_final.json"
patience = 4

[files]
synth = "build/final/results/ihp-sg13g2/katahdin_bsp/final/1_2_yosys.v"
odb = "build/final/results/ihp-sg13g2/katahdin_bsp/final_eco/6_final.odb"
gds = "build/final/results/ihp-sg13g2/katahdin_bsp/final_eco/6_final.gds"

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
committed = "views/final/*.lef"
built = "build/final/views/*.lef"

[[rebuilt]]
committed = "views/final/*.lib"
built = "build/final/views/*.lib"
