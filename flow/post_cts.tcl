# Timing repair after the clock tree

# Estimate wires with the layer parasitics of the extracted layout
source $::env(PROJECT_FLOW)/set_rc.tcl

# Buffer the clk trunk from its pin where the flow asks for it
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $::env(PROJECT_FLOW)/clock_trunk.tcl
}

# Clock the SRAMs ahead of their registers
source $::env(PROJECT_FLOW)/sram_clocks.tcl

# Buffer the clock pins that hang far from their driver
source $::env(PROJECT_FLOW)/clock_leaves.tcl

# Split clock nets over the fanout limit where the flow asks for it
if {[info exists ::env(CLOCK_FANOUT_SPLIT)] && $::env(CLOCK_FANOUT_SPLIT)} {
  source $::env(PROJECT_FLOW)/clock_fanout.tcl
}

# Move the spare flops that the tree builder left off a leaf net, or put on a port register's leaf,
# to other leaves with room. The spares are placed before the tree, so the builder clusters their
# flops like any other. In run R26 the far-pin buffers left 35 of them on branch nets beside leaf
# buffers, and a port register's clock sets the block's port timing.
source $::env(PROJECT_FLOW)/spare_plan.tcl
set port_flops [port_registers [ord::get_db_block]]
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_spare $inst] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [leaf_sinks [[$inst findITerm CLK] getNet] $port_flops]
  if {$sinks < 0 || $sinks > $::spare_tie_fanout} {
    lappend spare_clocks [$inst findITerm CLK]
  }
}
if {[llength $spare_clocks]} {
  foreach iterm $spare_clocks {
    $iterm disconnect
  }
  set leaves [spare_leaves [ord::get_db_block] $port_flops]
  lassign [assign_spare_leaves $spare_clocks $leaves [[ord::get_db_block] getDbUnitsPerMicron]] spare_nets spare_kinds spare_distance
  puts [format "Spares: %d spare flops moved onto %d leaf nets (%s), the farthest %.1f um from the leaf's sinks" \
    [llength $spare_clocks] [dict size $spare_nets] [join [lmap {kind count} $spare_kinds {string cat $count " " $kind}] {, }] \
    [expr {$spare_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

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
