# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/set_rc.tcl
set block [ord::get_db_block]

# Connect the supplies of new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Read the final report's extracted parasitics, scaled to each corner as the sign-off does.
# The design is not extracted again here: after an extraction in the same session the detailed
# router stopped on the SRAM and port pins' access wires (DRT-1010, runs R1 and R5).
proc read_corners {spef} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(ECO_RESULTS)/6_2_eco_$corner.spef
    set stream [open $scaled w]
    puts -nonewline $stream [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $scaled
  }
}

proc report_eco {label} {
  puts "ECO: $label"
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "ECO:   %s corner: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  }
  puts "ECO:   [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

read_corners $::env(RESULTS_DIR)/6_final.spef
report_eco "routed design as read"

# End each scan chain on a register near its clock's mean arrival
# Chains end on their southernmost flop, wherever the tree puts its clock, and the last flop is a
# port register, held to 0.5 ns from the mean. In the base, chain 0 ended 0.516 ns late behind a
# long branch of the register tree (run R6). Move the flop of the chain's last 16 that is nearest
# the mean to the end when the last one is more than 0.3 ns away.
source $::env(PROJECT_FLOW)/queries.tcl

# Follow a net back through buffers to the flop or port that drives it
proc scan_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

set rewired [dict create]
foreach clock {clk aclk} {
  set means($clock) [lindex [arrival_spread [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] arrival_max_rise] 0]
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }

  # Collect the chain's last flops, the last one first, and the buffer pin that leads to the port
  set out_pin ""
  set net [$bterm getNet]
  while {1} {
    set inst [[net_driver $net] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set out_pin [$inst findITerm A]
    set net [$out_pin getNet]
  }
  set tail [list $inst]
  while {[llength $tail] < 16} {
    set previous [scan_source [[[lindex $tail end] findITerm SCD] getNet]]
    if {$previous eq "" || [$previous findITerm SCD] eq "NULL"} {
      break
    }
    lappend tail $previous
  }
  set last [lindex $tail 0]
  set mean $means([clock_port_of [$last findITerm CLK]])
  if {abs([clock_arrival $last] - $mean) <= 0.3} {
    continue
  }
  set best 0
  for {set index 1} {$index < [llength $tail]} {incr index} {
    if {abs([clock_arrival [lindex $tail $index]] - $mean) < abs([clock_arrival [lindex $tail $best]] - $mean)} {
      set best $index
    }
  }
  if {$best == 0 || abs([clock_arrival [lindex $tail $best]] - $mean) > 0.3} {
    puts "ECO: [$bterm getName] ends on [$last getName], [format %+.3f [expr {[clock_arrival $last] - $mean}]] ns from the mean,\
      with no flop within 0.3 ns near the end"
    continue
  }

  # Take the chosen flop out of its place, feeding its successor from its own scan input, and put it last
  set chosen [lindex $tail $best]
  set successor [lindex $tail [expr {$best - 1}]]
  set chosen_in [[$chosen findITerm SCD] getNet]
  set chosen_out [[$chosen findITerm Q] getNet]
  set last_out [[$last findITerm Q] getNet]
  set successor_in [[$successor findITerm SCD] getNet]
  [$successor findITerm SCD] disconnect
  [$successor findITerm SCD] connect $chosen_in
  [$chosen findITerm SCD] disconnect
  [$chosen findITerm SCD] connect $last_out
  $out_pin disconnect
  $out_pin connect $chosen_out
  foreach net [list $chosen_in $chosen_out $last_out $successor_in] {
    dict set rewired [$net getName] $net
  }

  # Remove the hold buffers that fed the successor and now feed nothing
  set net $successor_in
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set upper [[$inst findITerm A] getNet]
    dict unset rewired [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
  puts "ECO: [$bterm getName] ends on [$chosen getName], [format %+.3f [expr {[clock_arrival $chosen] - $mean}]] ns\
    from the mean, where [$last getName] was [format %+.3f [expr {[clock_arrival $last] - $mean}]] ns"
}

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, electrical rules first
remove_fillers
global_route -start_incremental

# List the pins over a slew or capacitance limit on the extracted layout
proc electrical_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set found [dict create slew {} capacitance {}]
  set kind ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} $line -> heading]} {
      set kind $heading
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> pin]} {
      if {$kind eq ""} {
        error "ECO: pin $pin in $report under no heading"
      }
      if {$pin ni [dict get $found $kind]} {
        dict lappend found $kind $pin
      }
    }
  }
  close $stream
  return $found
}
set violators [electrical_violators $::env(ECO_REPORTS)/6_2_eco_electrical.rpt]

# Repair them by hand where the resizer's estimate of the new nets, which have no extracted wires,
# would call them mended. An SRAM input over its slew limit gets a buffer beside it, and a driver
# over its capacitance limit a buffer beside it that takes its loads.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set index 0
foreach name [dict get $violators slew] {
  set pin [get_pins $name]
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [pin_location $pin] \
    -buffer_name eco_slew_$index -net_name eco_slew_$index
  puts "ECO: $name, over its slew limit, buffered beside the pin"
  incr index
}
foreach name [dict get $violators capacitance] {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location [pin_location $pin] \
    -buffer_name eco_load_$index -net_name eco_load_$index
  puts "ECO: $name, over its capacitance limit, given a buffer for its loads"
  incr index
}

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose

# Legalize the new and resized cells only
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    dict set changed $name $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [dict size $changed] new or resized cells"

# Take the wires off every net of a changed or moved cell, and route those nets again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $rewired] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(ECO_REPORTS)/6_2_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas

# Fill the rows again and write the database that the final report reads
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
report_eco "after the ECO, new wires not extracted"
