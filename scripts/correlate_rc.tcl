# Wire parasitics against routed length

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_rc.spef
write_spef $spef
read_spef $spef

# Write each routed net's wire capacitance and resistance with its length on every routing layer
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [$layer getNumber] [$layer getName]
  }
}
set stream [open $::env(RC_CSV) w]
puts $stream "net,type,pins,wire_cap_pf,wire_res_kohm,[join [dict values $layers] ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] $type [llength [$db_net getITerms]] \
    [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]] \
    [sta::resistance_sta_ui [rsz::sum_parasitic_network_resist $net]]]
  dict for {number name} $layers {
    lappend row [ord::dbu_to_microns [lindex $lengths $number]]
  }
  puts $stream [join $row ,]
  incr count
}
close $stream
puts "RC: $count routed nets written to $::env(RC_CSV)"
