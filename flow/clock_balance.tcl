# AXI clock balance

# The aclk tree is three buffers deep and the clk tree about twelve, so aclk reaches its registers
# about 3 ns before clk reaches the registers it exchanges data with. Add buffers at the aclk root
# until aclk's mean arrival at the crossing registers meets clk's, on the sum of the slow corner's
# late and the fast corner's early gap.
source $::env(PROJECT_FLOW)/queries.tcl

set crossing [crossing_clock_pins]
puts "Balance: [llength [dict get $crossing clk]] clk and [llength [dict get $crossing aclk]] aclk registers at the crossing"

# Place the added buffers beside the aclk pin, just inside the core
set port_box [[[ord::get_db_block] findBTerm aclk] getBBox]
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$core_box yMin] / $dbu + 5.0}]]

# Balance the sum of the slow and fast gaps, so that the two corners miss by about as much either way
set root_net [get_nets [[[[ord::get_db_block] findBTerm aclk] getNet] getName]]
set stage 0
set step 0.0
while {1} {
  lassign [crossing_gaps $crossing] slow_gap fast_gap
  set gap [expr {$slow_gap + $fast_gap}]
  puts [format "Balance: stage %d, clk minus aclk %.3f ns slow, %.3f ns fast" $stage $slow_gap $fast_gap]
  if {$gap <= 0.0 || ($step > 0.0 && $gap < $step / 2.0) || $stage >= 80} {
    break
  }

  # Insert half the buffers that the last step predicts, one to sixteen, between the aclk port and the tree
  set count 1
  if {$step > 0.0} {
    set count [expr {min(16, max(1, int($gap / $step / 2.0)))}]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net $root_net -location $location \
      -buffer_name aclk_balance_$stage -net_name aclk_balance_$stage
    incr stage
  }

  # Legalize before measuring, because the stacked buffers spread over the nearby rows and
  # their longer wires added 0.085 ns over 30 buffers after this step had finished (run R7)
  detailed_placement
  estimate_parasitics -placement

  # Measure the step from the second buffer on, because the first one mainly takes the port's
  # long net off the input drive and added 0.02 ns where each later one adds about 0.1 ns
  lassign [crossing_gaps $crossing] new_slow new_fast
  if {$stage > 1} {
    set step [expr {($gap - $new_slow - $new_fast) / $count}]
  }
}

puts "Balance: $stage buffers added at the aclk root"
