# KATAHDIN-BSP sign-off, base revision with spare cells and the EMPTY interrupt made in metal
include = "signoff/bsp_base.limits.toml"
design = "designs/bsp_base_empty_irq.json"
patience = 4

[files]
synth = "build/base/results/ihp-sg13g2/katahdin_bsp/base_empty_irq/1_2_yosys.v"
odb = "build/base/results/ihp-sg13g2/katahdin_bsp/base_empty_irq/6_final.odb"
gds = "build/base/results/ihp-sg13g2/katahdin_bsp/base_empty_irq/6_final.gds"

# the shipped spare layout of release 1.2 that the fix rewires. The netlist and logic items are left
# out, because the fix connects spare cells into the logic and so changes both on purpose; equiv
# proves the layout against the patched RTL instead.
[frozen]
start = "build/base/results/ihp-sg13g2/katahdin_bsp/base_spares/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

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

# reserved bits of the peak word, zero in this revision
[[allow]]
what = "constant_output"
names = ["pk_data[48]", "pk_data[49]", "pk_data[50]", "pk_data[51]", "pk_data[52]", "pk_data[53]", "pk_data[54]", "pk_data[55]", "pk_data[56]", "pk_data[57]", "pk_data[58]", "pk_data[59]", "pk_data[60]", "pk_data[61]", "pk_data[62]", "pk_data[63]"]
reason = "bits 63:48 of the peak word are reserved and zero in the base revision; the final revision carries range and velocity there, as the interface states"

# power over the workload's steady records, between the window marks that the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# hand-off views kept in the repository, compared with the ones make views has just built
[[rebuilt]]
committed = "views/base_empty_irq/*.lef"
built = "build/base/empty_irq/views/*.lef"

[[rebuilt]]
committed = "views/base_empty_irq/*.lib"
built = "build/base/empty_irq/views/*.lib"

# size of the change: a metal-only fix adds, removes, moves and resizes no cell. The nets that it may
# route again are its own, 87 in run R23 as the metal-eco stage reports them: the new nets of its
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
max = 87
