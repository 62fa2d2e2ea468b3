# Timing repair after the clock tree

# Estimate wires with the layer parasitics of the extracted layout
source $::env(PROJECT_FLOW)/set_rc.tcl

# Clock the SRAMs ahead of their registers
source $::env(PROJECT_FLOW)/sram_clocks.tcl

# Buffer the clock pins that hang far from their driver
source $::env(PROJECT_FLOW)/clock_leaves.tcl

# Balance the AXI clock's tree to the core clock's at the crossing registers
source $::env(PROJECT_FLOW)/clock_balance.tcl

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
