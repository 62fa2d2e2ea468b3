# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/queries.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts"}]
load_design $stage.odb $stage.sdc

# Use extracted parasitics where the stage has them, scaled to each corner as the sign-off does
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_corner_spef $spef $::env(RESULTS_DIR)/${stage}_clock
  puts "Clock: parasitics from $spef, capacitance times 1.12 at the slow corner and 0.88 at the fast corner"
} elseif {$stage eq "4_cts"} {
  estimate_parasitics -placement
  puts "Clock: parasitics estimated from placement"
} else {
  estimate_parasitics -global_routing
  puts "Clock: parasitics estimated from global routing"
}

# Arrivals are the late arrival at the slow corner and the early one at the fast corner
set corners {slow arrival_max_rise fast arrival_min_rise}

proc spread_line {label pins property} {
  lassign [arrival_spread $pins $property] mean least largest count
  return [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $mean $least $largest [expr {$largest - $least}]]
}

# Insertion delay and skew by clock
puts "\nClock: insertion delay at register clock pins (ns)"
puts [format "%-34s %6s %8s %8s %8s %8s" clock/corner pins mean least largest spread]
foreach clock {clk aclk} {
  set pins [register_clock_pins $clock]
  foreach {corner property} $corners {
    puts [spread_line "$clock $corner" $pins $property]
    set mean($clock,$corner) [lindex [arrival_spread $pins $property] 0]
  }
}

# Balance at the crossing registers
set crossing [crossing_clock_pins]
puts "\nClock: crossing registers between clk and aclk (ns)"
foreach {corner property} $corners {
  foreach clock {clk aclk} {
    puts [spread_line "$clock crossing $corner" [dict get $crossing $clock] $property]
  }
  set difference [expr {[lindex [arrival_spread [dict get $crossing aclk] $property] 0] - [lindex [arrival_spread [dict get $crossing clk] $property] 0]}]
  puts [format "Clock: aclk minus clk at the crossing, %s corner: %+.3f ns" $corner $difference]
}

# Port registers against their clock's mean arrival
puts "\nClock: port registers, largest distance from the clock's mean arrival (ns)"
set groups {
  west_inputs clk {rst_n smp_valid smp_first smp_down smp_i* smp_q*} {}
  east_ports clk {pk_ready} {pk_valid pk_last pk_data*}
  axi_ports aclk {aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}
    {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}
  scan_chains_clk clk {scan_in*} {scan_out*}
  scan_chain_aclk aclk {scan_in*} {scan_out*}
}
foreach {group clock inputs outputs} $groups {
  set objects {}
  if {[llength $inputs]} {
    set objects [concat $objects [get_fanout -from [get_ports $inputs] -endpoints_only -flat]]
  }
  if {[llength $outputs]} {
    set objects [concat $objects [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  }
  set pins [clock_pins_on $objects $clock]
  foreach {corner property} $corners {
    lassign [arrival_spread $pins $property] group_mean least largest count
    set distance [expr {max($largest - $mean($clock,$corner), $mean($clock,$corner) - $least)}]
    puts [format "%-34s %6d registers, %.3f to %.3f, mean %.3f, distance %.3f" "$group $corner" $count $least $largest $mean($clock,$corner) $distance]
  }
}

# SRAM clock pins against the registers around each macro
puts "\nClock: SRAM clock pins against the registers that feed and take their data (ns, negative is early)"
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set neighbours [clock_pins_on [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] clk]
  set line [format "%-40s" $name]
  foreach {corner property} $corners {
    set around [lindex [arrival_spread $neighbours $property] 0]
    set own [lindex [arrival_spread [get_pins -of_objects $macro -filter "is_clock"] $property] 0]
    append line [format "  %s %+.3f" $corner [expr {$own - $around}]]
  }
  puts $line
}

# Hold on the SRAM inputs at both corners
set sram_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && !is_clock"]
foreach corner {slow fast} {
  puts "\nClock: worst hold at SRAM inputs, $corner corner"
  report_checks -path_delay min -corner $corner -to $sram_inputs -group_path_count 5 -endpoint_path_count 1 -format end
}
