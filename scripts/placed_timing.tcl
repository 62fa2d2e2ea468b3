# Placed timing by path class

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Summarize setup and hold over both corners
puts "Timing: summary"
report_worst_slack -max
report_tns
report_worst_slack -min

# Report the worst path of each class
set macros [get_cells -hierarchical *u_macro]
set lanes [get_cells -hierarchical u_engine/u_lane*]
puts "\nTiming: SRAM read, from the macro clocks"
report_checks -path_delay max -corner slow -from $macros -fields {fanout cap slew} -digits 3
puts "\nTiming: SRAM inputs"
report_checks -path_delay max -corner slow -to $macros -fields {fanout cap slew} -digits 3
puts "\nTiming: butterfly lanes"
report_checks -path_delay max -corner slow -through $lanes -fields {fanout cap slew} -digits 3
puts "\nTiming: input ports"
report_checks -path_delay max -corner slow -from [all_inputs] -digits 3
puts "\nTiming: output ports"
report_checks -path_delay max -corner slow -to [all_outputs] -digits 3
puts "\nTiming: AXI clock to core clock"
report_checks -path_delay max -corner slow -from [get_clocks aclk] -to [get_clocks clk] -digits 3
puts "\nTiming: core clock to AXI clock"
report_checks -path_delay max -corner slow -from [get_clocks clk] -to [get_clocks aclk] -digits 3

# List the worst endpoints
puts "\nTiming: worst endpoints"
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end
