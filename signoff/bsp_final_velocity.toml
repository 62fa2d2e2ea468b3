# KATAHDIN-BSP sign-off, final revision with the velocity ECO
include = "signoff/bsp_final.limits.toml"
design = "designs/bsp_final_velocity.json"
patience = 4

[files]
synth = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity/1_2_yosys.v"
odb = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_eco/6_final.odb"
gds = "build/final/results/ihp-sg13g2/katahdin_bsp/final_velocity_eco/6_final.gds"

# the final revision's signed layout of release 1.0, which the ECO starts from
[frozen]
start = "build/final/results/ihp-sg13g2/katahdin_bsp/final_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  'u_peak/u_pair/_1365_',
  'u_peak/u_pair/_1366_',
  'u_peak/u_pair/_2189_',
  'u_peak/u_pair/_2190_',
  'u_peak/u_pair/_2191_',
  'u_peak/u_pair/_2192_',
  'u_peak/u_pair/_2194_',
  'u_peak/u_pair/_2196_',
  'u_peak/u_pair/_2197_',
  'u_peak/u_pair/_2198_',
  'u_peak/u_pair/_2199_',
  'u_peak/u_pair/_2200_',
  'u_peak/u_pair/_2202_',
  'u_peak/u_pair/_2203_',
  'u_peak/u_pair/_2204_',
  'u_peak/u_pair/_2205_',
  'u_peak/u_pair/_2206_',
  'u_peak/u_pair/_2207_',
  'u_peak/u_pair/_2208_',
  'u_peak/u_pair/_2209_',
  'u_peak/u_pair/_2211_',
  'u_peak/u_pair/_2212_',
  'u_peak/u_pair/_2213_',
  'u_peak/u_pair/_2214_',
  'u_peak/u_pair/_2215_',
  'u_peak/u_pair/_2216_',
  'u_peak/u_pair/_2217_',
  'u_peak/u_pair/_2218_',
  'u_peak/u_pair/_2219_',
  'u_peak/u_pair/_2220_',
  'u_peak/u_pair/_2221_',
  'u_peak/u_pair/_2222_',
  'u_peak/u_pair/_2223_',
  'u_peak/u_pair/_2224_',
  'u_peak/u_pair/_2225_',
  'u_peak/u_pair/_2226_',
  'u_peak/u_pair/_2227_',
  'u_peak/u_pair/_2228_',
  'u_peak/u_pair/_2229_',
  'u_peak/u_pair/_2265_',
  'u_peak/u_pair/_2266_',
  'u_peak/u_pair/_2267_',
  'u_peak/u_pair/_2268_',
  'u_peak/u_pair/_2269_',
  'u_peak/u_pair/_2270_',
  'u_peak/u_pair/_2271_',
  'u_peak/u_pair/_2273_',
  'u_peak/u_pair/_2275_',
  'u_peak/u_pair/_2276_',
  'u_peak/u_pair/_2278_',
  'u_peak/u_pair/_2279_',
  'u_peak/u_pair/_2280_',
  'u_peak/u_pair/_2281_',
  'u_peak/u_pair/_2282_',
  'u_peak/u_pair/_2283_',
  'u_peak/u_pair/_2284_',
  'u_peak/u_pair/_2285_',
  'u_peak/u_pair/_2286_',
  'u_peak/u_pair/_2320_',
  'u_peak/u_pair/_2321_',
  'u_peak/u_pair/_2322_',
  'u_peak/u_pair/_2323_',
  'u_peak/u_pair/_2324_',
  'u_peak/u_pair/_2325_',
  'u_peak/u_pair/_2326_',
  'u_peak/u_pair/_2327_',
  'u_peak/u_pair/_2328_',
  'u_peak/u_pair/_2329_',
  'u_peak/u_pair/_2330_',
  'u_peak/u_pair/_2331_',
  'u_peak/u_pair/_2332_',
  'u_peak/u_pair/_2333_',
  'u_peak/u_pair/_2334_',
  'u_peak/u_pair/_2335_',
  'u_peak/u_pair/_2336_',
  'u_peak/u_pair/_2337_',
  'u_peak/u_pair/_2338_',
  'u_peak/u_pair/_2362_',
  'u_peak/u_pair/_2363_',
  'u_peak/u_pair/_2364_',
  'u_peak/u_pair/_2365_',
  'u_peak/u_pair/_2366_',
  'u_peak/u_pair/_2367_',
  'u_peak/u_pair/_2368_',
  'u_peak/u_pair/_2369_',
  'u_peak/u_pair/_2370_',
  'u_peak/u_pair/_2371_',
  'u_peak/u_pair/_2372_',
  'u_peak/u_pair/_2373_',
  'u_peak/u_pair/place17907',
  'u_peak/u_pair/range_difference\[6\]$_DFF_P_',
  'u_regfile/_1097_',
  'u_regfile/_1098_',
]
reason = "the patch removes the gates of the old pairing-field and ID read cones, which nothing reads after the change, and the register range_difference[6], which the changed RTL no longer has (a clock-tree sink, closed out of its scan chain)"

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
committed = "views/final_velocity/*.lef"
built = "build/final/velocity/views/*.lef"

[[rebuilt]]
committed = "views/final_velocity/*.lib"
built = "build/final/velocity/views/*.lib"

# size of the change, from the patched synthesis (131 cells added, 93 gates and one register
# removed) with room for the repair rounds' buffers and resizing
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 125

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 500
