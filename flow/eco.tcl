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
# router stopped on the SRAM and port pins' access wires (DRT-1010, run R1).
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
