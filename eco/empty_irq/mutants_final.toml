# KATAHDIN-BSP mutants of the EMPTY ECO: the draw kept to the register file and the top level, where the change lies
include = "signoff/bsp_final.limits.toml"
design = "designs/bsp_final_velocity_empty_irq.json"
name = "regfile_mutants_final"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are done in placement; the RTL declares the scan ports with outputs tied low"

[[mutants.keep]]
module = "bsp_axi_slave"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"

[[mutants.keep]]
module = "bsp_clock_gate"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"

[[mutants.keep]]
module = "bsp_deramp"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"

[[mutants.keep]]
module = "bsp_engine"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"

[[mutants.keep]]
module = "bsp_peak"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"

[[mutants.keep]]
module = "bsp_phasor_tables"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"

[[mutants.keep]]
module = "bsp_recbuf"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"

[[mutants.keep]]
module = "bsp_reset"
reason = "keeps the draw in the register file, where the EMPTY interrupt is"
