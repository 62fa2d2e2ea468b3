# KATAHDIN-BSP flow settings

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_FLOW = $(PROJECT)/flow

# Release 2.0 layouts (REV_v2 and their ECO rounds) differ from release 1.3 in spares, clock tree and margins
V2_LAYOUT := $(filter %_v2 %_v2_eco,$(FLOW_VARIANT))

# Design and revision
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = katahdin_bsp
export DESIGN_NICKNAME = katahdin_bsp
export REV ?= base
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
ifeq ($(REV),final)
export VERILOG_DEFINES = -D BSP_FINAL
endif
export SDC_FILE = $(PROJECT)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT)/constraints

# SRAM views, kept outside the platform folder
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners, macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Floorplan: the outline is 1.6:1, wide east-west, and follows from the core height alone.
# The height gives 51% utilization with the base netlist. The routed base holds 0.934 mm2 of cells
# (run R4), so it needs 0.934 / 0.51 = 1.831 mm2 of free core. With the SRAMs' 1.419 mm2 and the
# keep-out taking 4.89% of the core, the core is 3.418 mm2, which is 2,346 x 1,459 um.
# The core height is rounded down to whole rows (3.78 um) and the width to whole sites (0.48 um).
# The floorplan then snaps the core's corner to rows counted from the die's origin, which keeps the
# cells on the 0.48 by 0.42 um tracks.
export CORE_HEIGHT = 1460
export CORE_MARGIN = 10.08
OUTLINE := $(shell awk -v height=$(CORE_HEIGHT) -v margin=$(CORE_MARGIN) 'BEGIN { \
	core_height = int(height / 3.78) * 3.78; \
	die_height = core_height + 2 * margin; \
	core_width = int((1.6 * die_height - 2 * margin) / 0.48) * 0.48; \
	printf "%.2f %.2f %.2f %.2f", core_width + 2 * margin, die_height, core_width + margin, core_height + margin }')
export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/pins.tcl
export PIN_ORDER = $(PROJECT)/flow/pin_order.txt
export TAPCELL_TCL = $(PROJECT)/flow/rows.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl

# Wire parasitics for every estimate, fitted to the extracted layout. The platform's Metal5 value is
# half the extracted one, which hid 1.4 ns of setup on the long wires between the streets.
export PRE_RESIZE_TCL = $(PROJECT)/flow/set_rc.tcl
export PRE_CTS_TCL = $(PROJECT)/flow/set_rc.tcl

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven global placement pulls the SRAM read paths and the lane registers together. On the
# base, it gave +0.70 ns of placed setup slack against +0.09 ns without, and 0.019 mm2 less area
# after repair, for 2.5 minutes of global placement against 0.8 (run P5).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_chains.tcl
# Spare clusters go in fixed before global placement, so that the tree builder and the router see them
ifneq ($(V2_LAYOUT),)
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/place_spares.tcl
endif
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_repair.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# No non-default rule on the upper tree levels. Placement and global-route estimates can't see the
# rule's double width and spacing, so they put the 1.85 mm clk input wire 0.35 ns slower than
# extraction did, and aclk was balanced that much late at the crossing registers (run R4).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
# The tree of release 2.0: leaf buffers sized by their load (sg13g2_buf_4 drives a leaf's eight sinks
# and short wire within the slew limit), sg13g2_buf_16 in the trunk and branches, no dummy loads, and
# the SRAMs off the tree while it is built. After it the trunk from the clk pin is buffered, and clock
# gates far from their branch get a buffer of their own. A repeater every 200 um rather than 100: at
# 600 um the builder fanned the roots of the aclk and register file trees out to 32 (run R25), over
# the kit's limit of 8. A compact tree can still do so at 200 um (the final's aclk in run R27), so
# clock nets over the limit are split after the tree.
ifneq ($(V2_LAYOUT),)
export PRE_CTS_TCL = $(PROJECT)/flow/clock_tree.tcl
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none -dont_use_dummy_load \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_buffer_max_cap_derate 1.0 \
	-root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16
export CLOCK_LEAF_GATES = 1
export CLOCK_TRUNK = 1
export CLOCK_FANOUT_SPLIT = 1
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
# Repair margins. The routed base missed setup by 0.86 ns at sign-off where global routing showed
# +0.03 ns, hold by 0.12 ns at the fast corner, and the slew limit on 183 pins (run R2).
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.08
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing, signals on Metal1 to Metal5 only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route.tcl

# Finishing, fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Repair after routing: the rounds may buffer the nets into earlier rounds' antenna buffers
ifneq ($(V2_LAYOUT),)
export ECO_FREE_ANTENNA_BUFFERS = 1
endif

# A diode beside every SRAM input and every gate on an SRAM output, from global routing on, since
# check_antennas does not see the SRAMs' own wire (flow/macro_diodes.tcl)
ifneq ($(V2_LAYOUT),)
export MACRO_DIODES = 1
endif
