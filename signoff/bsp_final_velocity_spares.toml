# KATAHDIN-BSP sign-off, final revision with the velocity ECO and spare cells
include = "signoff/bsp_final.limits.toml"
design = "designs/bsp_final_velocity.json"
patience = 4

[files]
synth = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity/1_2_yosys.v"
odb = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_spares/6_final.odb"
gds = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_spares/6_final.gds"

# the shipped signed layout that the spares are added to
[frozen]
start = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_eco/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare clusters and their tie cells are new cells, and each spare flop is a new sink on a clock-tree leaf net, because a flop whose clock pin is tied is an unclocked register that the constrained check refuses (specification, section Spare cells); the diodes that the stage gives to nets that its route moved into an antenna violation (spares_antenna_*) are not counted as changed cells; the spare outputs are unconnected, and the structure check reports none of them as a constant output, so no allow entry is needed"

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
committed = "views/final_velocity_spares/*.lef"
built = "build/final/velocity/spares/views/*.lef"

[[rebuilt]]
committed = "views/final_velocity_spares/*.lib"
built = "build/final/velocity/spares/views/*.lib"

# size of the change: 152 clusters of 15 spares and 5 tie cells, and no cell of the signed layout
# removed, resized or moved (fill and the stage's antenna diodes are not counted). The 760 tie nets
# and the 74 to 80 clock leaf nets that took a spare flop are routed anew, and the detailed router
# moved about 1,100 neighbouring nets as it made room for them (1,913 and 1,947 rerouted in all,
# run R19).
[[goal]]
figure = "cells_added"
min = 3040
max = 3040

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
