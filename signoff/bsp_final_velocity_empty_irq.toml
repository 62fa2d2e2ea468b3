# KATAHDIN-BSP sign-off, final revision with the velocity ECO, spare cells and the EMPTY interrupt made in metal
include = "signoff/bsp_final.limits.toml"
design = "designs/bsp_final_velocity_empty_irq.json"
patience = 4

[files]
synth = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_empty_irq/1_2_yosys.v"
odb = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_empty_irq/6_final.odb"
gds = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_empty_irq/6_final.gds"

# the shipped spare layout of release 1.2 that the fix rewires. The netlist and logic items are left
# out, because the fix connects spare cells into the logic and so changes both on purpose; equiv
# proves the layout against the patched RTL instead.
[frozen]
start = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_spares/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_r03_c18_sdfrbpq_1_0"]
reason = "the spare flop taken for IRQ_STATUS bit 2 hung on a leaf of the peak unit's clock gate, which can be closed when the register file writes the bit, so the stage moved its clock pin in metal to a leaf of the register file's gate (specification, section EMPTY interrupt; runs R22 and R23); that pin is the clock tree's only change, and no cell moves, so placement and base_layers need no exception"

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
committed = "views/final_velocity_empty_irq/*.lef"
built = "build/final/empty_irq/views/*.lef"

[[rebuilt]]
committed = "views/final_velocity_empty_irq/*.lib"
built = "build/final/empty_irq/views/*.lib"

# size of the change: a metal-only fix adds, removes, moves and resizes no cell. The nets that it may
# route again are its own, 85 in run R23 as the metal-eco stage reports them: the new nets of its
# gates, buffers and flops, the nets it taps, the register inputs' old nets, the tie nets that gave up
# pins, the scan links it cut and the clock leaves that lost or gained a pin. No other net may move.
[[goal]]
figure = "cells_added"
max = 0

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
max = 85
