# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/set_rc.tcl
set block [ord::get_db_block]

# Connect the supplies of new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc report_eco {label} {
  puts "ECO: $label"
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "ECO:   %s corner: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  }
  puts "ECO:   [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Read the final report's extracted parasitics, scaled to each corner as the sign-off does.
# The design is not extracted again here: after an extraction in the same session the detailed
# router stopped on the SRAM and port pins' access wires (DRT-1010, runs R1 and R5). The step
# therefore runs twice, and the second round reads the extraction of the first round's result.
# In run R8 the first round saw +0.050 ns of hold on wires that it then routed again, and the
# sign-off found -0.041 ns on the new wires.
set step $::env(ECO_STEP)
source $::env(PROJECT_FLOW)/queries.tcl
source $::env(PROJECT_FLOW)/spare_plan.tcl
read_corner_spef $::env(RESULTS_DIR)/6_final.spef $::env(ECO_RESULTS)/$step
report_eco "routed design as read"

# Start and end each scan chain on a register near its clock's mean arrival
# A chain's first and last flops are port registers, held to 0.5 ns from the mean, and stitching by
# location puts them wherever the tree puts their clocks. In the base, chain 0 ended 0.516 ns late
# (run R6) and started 0.495 ns late (run R7) behind a long branch of the register tree. When an end
# flop is more than 0.45 ns away, one of the 64 flops at that end that is nearer the mean takes its place.
# Each move gives the new end flop's net the long wire to the port, and the step's route can fail on it:
# in run R9 it left such a net shorted to an SRAM's straps in both revisions, after moves of ends at
# 0.38 and 0.42 ns. Ends within 0.45 ns therefore stay.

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

proc offset {inst} {
  format %+.3f [expr {[clock_arrival $inst] - $::chain_mean}]
}

# List a chain's flops from scan_in to scan_out
proc chain_flops {bterm} {
  set net [$bterm getNet]
  while {1} {
    set inst [[net_driver $net] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set flops [list $inst]
  while {1} {
    set previous [scan_source [[[lindex $flops 0] findITerm SCD] getNet]]
    if {$previous eq "" || [$previous findITerm SCD] eq "NULL"} {
      return $flops
    }
    set flops [linsert $flops 0 $previous]
  }
}

# Find the input pin on the last flop's output that leads to the port, or the port itself
proc scan_port_pin {bterm} {
  set pin bterm
  set net [$bterm getNet]
  while {1} {
    set inst [[net_driver $net] getInst]
    if {![is_buffer $inst]} {
      return $pin
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

# Move a pin to another net, and note both nets for routing
proc rewire {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::rewired [$old getName] $old
  dict set ::rewired [$net getName] $net
}

# Take a flop out of its chain, feeding its successor from the flop's own scan input, and remove
# the hold buffers that fed the successor and now feed nothing
proc cut_from_chain {chosen successor} {
  set successor_in [[$successor findITerm SCD] getNet]
  rewire [$successor findITerm SCD] [[$chosen findITerm SCD] getNet]
  set net $successor_in
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set upper [[$inst findITerm A] getNet]
    dict unset ::rewired [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set ::rewired [$upper getName] $upper
    set net $upper
  }
}

# Choose the first candidate within 0.15 ns of the mean, since it is nearest the end and needs the
# shortest scan wire, else the nearest within 0.3 ns. Give none when the end flop is within 0.45 ns.
# A flop whose leaf clocks a spare flop is passed over, since an end flop is a port register and
# spare flops keep off their leaves (in run R25 a move put one there).
# Candidates within 100 um of the end flop come first, so that the new wire to the port takes the old
# one's way. In run R8 a flop 200 um away was chosen, and its new wire crossed an SRAM on Metal5, where
# the router left it shorted to the straps.
proc manhattan {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc clocks_spare {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[is_spare [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
proc nearest_flop {candidates} {
  set distances {}
  foreach flop $candidates {
    lappend distances [expr {abs([clock_arrival $flop] - $::chain_mean)}]
  }
  if {[lindex $distances 0] <= 0.45} {
    return -1
  }
  foreach reach {100 1e9} {
    set best -1
    for {set index 1} {$index < [llength $candidates]} {incr index} {
      if {[manhattan [lindex $candidates 0] [lindex $candidates $index]] > $reach || [clocks_spare [lindex $candidates $index]]} {
        continue
      }
      if {[lindex $distances $index] <= 0.15} {
        return $index
      }
      if {$best < 0 || [lindex $distances $index] < [lindex $distances $best]} {
        set best $index
      }
    }
    if {$best >= 0 && [lindex $distances $best] <= 0.3} {
      return $best
    }
    if {$reach == 100} {
      puts "ECO:   no flop within 0.3 ns of the mean and 100 um of the end, looking further"
    }
  }
  puts "ECO:   no flop within 0.3 ns of the mean among the [llength $candidates] at this end"
  return -1
}

set ::rewired [dict create]
foreach clock {clk aclk} {
  set means($clock) [lindex [arrival_spread [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] arrival_max_rise] 0]
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set flops [chain_flops $bterm]
  set count [llength $flops]
  set ::chain_mean $means([clock_port_of [[lindex $flops 0] findITerm CLK]])
  puts "ECO: [$bterm getName]: $count flops, first [[lindex $flops 0] getName] [offset [lindex $flops 0]] ns,\
    last [[lindex $flops end] getName] [offset [lindex $flops end]] ns from the mean"

  # Move the chosen flop to the end, after the last one, and drive the port's path from it
  set last [lindex $flops end]
  set best [nearest_flop [lreverse [lrange $flops end-63 end]]]
  if {$best > 0} {
    set chosen [lindex $flops [expr {$count - 1 - $best}]]
    cut_from_chain $chosen [lindex $flops [expr {$count - $best}]]
    set last_out [[$last findITerm Q] getNet]
    set chosen_out [[$chosen findITerm Q] getNet]
    rewire [$chosen findITerm SCD] $last_out
    set port_pin [scan_port_pin $bterm]
    if {$port_pin eq "bterm"} {
      $bterm disconnect
      $bterm connect $chosen_out
      dict set ::rewired [$chosen_out getName] $chosen_out
      dict set ::rewired [$last_out getName] $last_out
    } else {
      rewire $port_pin $chosen_out
    }
    puts "ECO:   ends on [$chosen getName] now, [offset $chosen] ns from the mean"
    set flops [chain_flops $bterm]
  }

  # Move the chosen flop to the start, ahead of the first one
  set first [lindex $flops 0]
  set best [nearest_flop [lrange $flops 0 63]]
  if {$best > 0} {
    set chosen [lindex $flops $best]
    cut_from_chain $chosen [lindex $flops [expr {$best + 1}]]
    rewire [$chosen findITerm SCD] [[$first findITerm SCD] getNet]
    rewire [$first findITerm SCD] [[$chosen findITerm Q] getNet]
    puts "ECO:   starts on [$chosen getName] now, [offset $chosen] ns from the mean"
    set flops [chain_flops $bterm]
  }
  if {[llength $flops] != $count} {
    error "ECO: [$bterm getName] has [llength $flops] flops after the move, not $count"
  }
}
set rewired $::rewired

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Trim the AXI clock's balance on the extracted layout
# The balance after the clock tree works on placement estimates, which put the 2 mm wire from the
# clk pin to the tree's root about 0.15 ns slower than extraction does, so aclk came 0.25 ns late
# at the crossing registers in the routed base (run R7). Take buffers off the end of the balance
# chain, or add them at its start, by the count that brings the slow and fast gaps nearest zero.
# The chain starts with the trim buffers that an earlier round added.
set axi_net [[$block findBTerm aclk] getNet]
set balance {}
set net $axi_net
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[regexp {^aclk_(balance|trim)_} [[$iterm getInst] getName]] && [$iterm getIoType] eq "INPUT"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend balance $next
  set net [[$next findITerm X] getNet]
}
set crossing [crossing_clock_pins]
lassign [crossing_gaps $crossing] slow_gap fast_gap
puts [format "ECO: %d aclk balance buffers, clk minus aclk at the crossing %+.3f ns slow, %+.3f ns fast" \
  [llength $balance] $slow_gap $fast_gap]
if {[llength $balance] < 2} {
  error "ECO: no aclk balance chain to trim"
}

# Take each buffer's delay from the chain, at each corner
set chain_in [get_pins [[lindex $balance 0] getName]/A]
set chain_out [get_pins [[lindex $balance end] getName]/X]
set slow_step [expr {([get_property $chain_out arrival_max_rise] - [get_property $chain_in arrival_max_rise]) / [llength $balance]}]
set fast_step [expr {([get_property $chain_out arrival_min_rise] - [get_property $chain_in arrival_min_rise]) / [llength $balance]}]
set best 0
set best_miss [expr {max(abs($slow_gap), abs($fast_gap))}]
for {set count [expr {1 - [llength $balance]}]} {$count <= 8} {incr count} {
  set miss [expr {max(abs($slow_gap - $count * $slow_step), abs($fast_gap - $count * $fast_step))}]
  if {$miss < $best_miss} {
    set best $count
    set best_miss $miss
  }
}
puts [format "ECO: %+d aclk balance buffers of %.3f ns slow and %.3f ns fast each, for %+.3f and %+.3f ns" \
  $best $slow_step $fast_step [expr {$slow_gap - $best * $slow_step}] [expr {$fast_gap - $best * $fast_step}]]

# Remove a buffer by moving its loads onto its input net
for {set index 0} {$index < -$best} {incr index} {
  set buffer [lindex $balance end-$index]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  dict set rewired [$input_net getName] $input_net
  dict unset rewired [$output_net getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Note each cell's master and place, so that the buffers added below count as new cells, which are
# legalized and whose nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Add buffers between the aclk pin and the chain, beside its first buffer
set location [pin_location [get_pins [[lindex $balance 0] getName]/A]]
for {set index 0} {$index < $best} {incr index} {
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$axi_net getName]] -location $location \
    -buffer_name aclk_trim_$index -net_name aclk_trim_$index
}
lassign [crossing_gaps $crossing] slow_gap fast_gap
puts [format "ECO: clk minus aclk at the crossing now %+.3f ns slow, %+.3f ns fast, on the changed nets' old wires" \
  $slow_gap $fast_gap]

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
set violators [electrical_violators $::env(ECO_REPORTS)/${step}_electrical.rpt]

# Repair them by hand where the resizer's estimate of the new nets, which have no extracted wires,
# would call them mended. An SRAM input over its slew limit gets a buffer beside it, and a driver
# over its capacitance limit a buffer beside it that takes its loads.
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

# Let repair buffer the nets into the antenna buffers of an earlier round where the flow asks for it,
# since it can't insert a buffer ahead of a load that it may not touch (RSZ-3006 in the base of run R25)
set freed {}
if {[info exists ::env(ECO_FREE_ANTENNA_BUFFERS)] && $::env(ECO_FREE_ANTENNA_BUFFERS)} {
  foreach inst [$block getInsts] {
    if {[string match *eco_antenna_* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend freed $inst
    }
  }
}
# Size cells alone in the rounds that only settle earlier ones. A net that repair adds is timed
# without its wires until the next round reads its extraction (in runs R27 and R28 a buffering round
# left the base's clock-gate enable path 0.54 to 0.62 ns late).
if {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)} {
  repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose
} else {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
}
foreach inst $freed {
  $inst setDoNotTouch 1
}

# Give a diode to each SRAM pin or gate on an SRAM output whose net the repair split from its diode
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES)} {
  source $::env(PROJECT_FLOW)/macro_diodes.tcl
  set diodes [protect_macro_pins $block eco_diode_$step $::macro_diode_reach]
  puts "ECO: [llength $diodes] diodes added at SRAM pins and the gates on SRAM outputs"
}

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
remove_wires [dict values $touched]
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

# List the signal nets in the detailed router's violation report, and count its violations
proc drc_nets {report} {
  set nets [dict create]
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*bbox = } $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
          error "ECO: $report names net $name, which the design does not have"
        }
        if {![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    } else {
      error "ECO: unparsed line in $report: $line"
    }
  }
  close $stream
  return [list $count $nets]
}

# Route, then route again every signal net that the router left in a violation, up to twice.
# In run R8 the route left a rerouted scan net shorted to the Metal5 straps.
proc route_with_retries {report} {
  route_violations $report ECO
  for {set attempt 1} {1} {incr attempt} {
    lassign [drc_nets $report] count nets
    if {$count == 0} {
      puts "ECO: detailed route clean"
      return
    }
    set stream [open $report]
    puts [read $stream]
    close $stream
    if {$attempt > 2 || [dict size $nets] == 0} {
      error "ECO: $count routing violations left in $report"
    }
    puts "ECO: $count routing violations on [dict size $nets] signal nets, routing them again (attempt $attempt)"
    global_route -start_incremental
    remove_wires [dict values $nets]
    global_route -end_incremental
    route_violations $report ECO
  }
}
# Skip the route when the round changed nothing
set drc_report $::env(ECO_REPORTS)/${step}_drc.rpt
if {[dict size $touched] > 0} {
  route_with_retries $drc_report

  # Repair antennas on the new wires
  if {[repair_antennas]} {
    route_with_retries $drc_report
  }
}

# List the nets that break an antenna rule on the routed wires, with the gate pins that fail
proc antenna_failures {report} {
  check_antennas -report_violating_nets -report_file $report
  set failures [dict create]
  set net ""
  set pin ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
      if {[[ord::get_db_block] findNet $net] eq "NULL"} {
        error "ECO: $report names net $net, which the design does not have"
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin]} {
      continue
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "ECO: a violation in $report under no net or pin"
      }
      if {![dict exists $failures $net] || $pin ni [dict get $failures $net]} {
        dict lappend failures $net $pin
      }
    }
  }
  close $stream
  return $failures
}

# Give each gate pin that breaks an antenna rule an 8x buffer beside it, so that the net's long
# wire ends on the buffer's larger gate, and route the net and the new one again.
# The routing stage's repair adds diodes after the detailed route and routes only their stubs onto
# the net's old wire. In run R10 the stubs joined a 464 um Metal2 wire on Metal3, so the diodes gave
# the gate's Metal2 no credit (u_engine/net23725 at 415 against 200), and more rounds of
# repair_antennas added nothing (run R11). Routing each such net again from scratch here left every
# one of them failing in both revisions (run R12).
set antenna_report $::env(ECO_REPORTS)/${step}_antenna.rpt
set failures [antenna_failures $antenna_report]
if {[dict size $failures] > 0} {
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  set antenna_buffers 0
  global_route -start_incremental
  dict for {name pins} $failures {
    set net [$block findNet $name]
    puts "ECO: $name breaks an antenna rule at $pins"
    foreach pin $pins {
      set sta_pin [get_pins $pin]
      if {[llength $sta_pin] != 1} {
        error "ECO: antenna pin $pin is not one pin of the design"
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sta_pin -location [pin_location $sta_pin] \
        -buffer_name eco_antenna_$antenna_buffers -net_name eco_antenna_$antenna_buffers
      incr antenna_buffers
      puts "ECO:   $pin buffered beside the pin"
    }
    remove_wires [list $net]
  }

  # Legalize the new buffers only, and keep later repair rounds from resizing or removing them.
  # insert_buffer puts a buffer in the load's module and numbers its name, so take every cell
  # that was not there before.
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added] != [llength [concat {*}[dict values $failures]]]} {
    error "ECO: [llength $added] new cells for [llength [concat {*}[dict values $failures]]] antenna pins"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Join the buffers' supply pins before marking them, since global_connect skips a do-not-touch cell
  global_connect
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "ECO: supply pin [$inst getName]/[[$iterm getMTerm] getName] of an antenna buffer is not connected"
      }
    }
    $inst setDoNotTouch 1
    puts "ECO:   [$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
  route_with_retries $drc_report
}
set failures [antenna_failures $antenna_report]
if {[dict size $failures] > 0} {
  error "ECO: [dict size $failures] nets break an antenna rule: [dict keys $failures]"
}
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) && [report_macro_diodes $block "after the ECO"] > 0} {
  error "ECO: SRAM pins or gates left without a diode"
}

# Fill the rows again and write the database that the final report reads
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
report_eco "after the ECO, new wires not extracted"
