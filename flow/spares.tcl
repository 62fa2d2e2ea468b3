# Spare-cell clusters on a signed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_START).odb $::env(SPARE_START).sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/set_rc.tcl
source $::env(PROJECT_FLOW)/queries.tcl
source $::env(PROJECT_FLOW)/spare_plan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Note every cell's place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Collect the fill of each row, since only fill sites may take a spare
set row_fill [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend row_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set rows [dict create]
set ::row_height [[[lindex [$block getRows] 0] getBBox] dy]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}

# Free spans of fill within a window and clear of the keep-out areas, each {y x0 x1}, merged where
# fill cells abut
proc free_spans {window} {
  lassign $window wx0 wy0 wx1 wy1
  set spans {}
  dict for {y fills} $::row_fill {
    if {$y < $wy0 || $y + $::row_height > $wy1} {
      continue
    }
    set pieces {}
    foreach fill $fills {
      lassign $fill x0 x1
      set clear 1
      foreach area $::keepouts {
        if {[overlaps [list $x0 $y $x1 [expr {$y + $::row_height}]] $area]} {
          set clear 0
          break
        }
      }
      if {$clear && $x1 > $wx0 && $x0 < $wx1} {
        lappend pieces [list [expr {max($x0, $wx0)}] [expr {min($x1, $wx1)}]]
      }
    }
    set pieces [lsort -integer -index 0 $pieces]
    set open ""
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$open ne "" && $x0 == [lindex $open 1]} {
        lset open 1 $x1
        continue
      }
      if {$open ne ""} {
        lappend spans [list $y {*}$open]
      }
      set open [list $x0 $x1]
    }
    if {$open ne ""} {
      lappend spans [list $y {*}$open]
    }
  }
  return $spans
}

# Find the row that holds a y, and the site origin and width of its sites
proc row_at {y x} {
  foreach row [dict get $::rows $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Place one cluster's cells into fill spans in the plan's order, each as near the grid point as it
# fits, so that the gates and buffers stand closest and the flop and the ties around them
proc place_cluster {name x y window masters} {
  set spans [free_spans $window]
  set placed {}
  foreach master $masters {
    set width [$master getWidth]
    set best ""
    set best_distance 1e18
    set index 0
    foreach span $spans {
      lassign $span span_y span_x0 span_x1
      set row [row_at $span_y $span_x0]
      if {$row eq ""} {
        incr index
        continue
      }
      set site [$row getSpacing]
      set origin [lindex [$row getOrigin] 0]

      # Round the span inwards to whole sites
      set low [expr {$origin + (($span_x0 - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($span_x1 - $origin) / $site) * $site - $width}]
      if {$high < $low} {
        incr index
        continue
      }
      set want [expr {$x - $width / 2}]
      set cell_x [expr {$origin + (($want - $origin) / $site) * $site}]
      set cell_x [expr {min(max($cell_x, $low), $high)}]
      set distance [expr {abs($cell_x + $width / 2 - $x) + abs($span_y + $::row_height / 2 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $cell_x $span_y $row]
      }
      incr index
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best index cell_x cell_y row
    lassign [lindex $spans $index] span_y span_x0 span_x1
    set spans [lreplace $spans $index $index]
    if {$cell_x > $span_x0} {
      lappend spans [list $span_y $span_x0 $cell_x]
    }
    if {$cell_x + $width < $span_x1} {
      lappend spans [list $span_y [expr {$cell_x + $width}] $span_x1]
    }
    lappend placed [list $master $cell_x $cell_y [$row getOrient]]
  }
  return $placed
}

# Leaf nets of the clock trees that may take a spare flop: driven by a clock buffer, with only scan
# flops as loads and fewer than the fanout limit. A leaf that feeds an SRAM or a clock gate is left
# alone, since those branches are balanced apart, and so is one that clocks a port register. In
# run R19 six spare flops on the far leaf of the smp_down register made it 127 ps later.
set port_flops [port_registers $block]
set leaves [spare_leaves $block $port_flops]
set kinds [dict create]
dict for {name leaf} $leaves {
  dict incr kinds [lindex $leaf 4]
}
puts "Spares: [dict size $port_flops] port registers, [dict size $leaves] clock leaf nets without one and with room for a sink ([join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }])"

global_route -start_incremental

# Place the clusters
set masters [spare_masters]
lassign [spare_ties] low_pins tie_low high_pins tie_high
set cluster_area 0
foreach master $masters {
  incr cluster_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "Spares: %d cells a cluster, %.3f um2, %d inputs tied low by %d sg13g2_tielo and %d tied high by %d sg13g2_tiehi" \
  [llength $masters] [expr {$cluster_area / double($micron) / $micron}] $low_pins $tie_low $high_pins $tie_high]

set points [spare_grid $block]
set ::keepouts [spare_keepouts $block]
set window_sizes [dict create]
puts "Spares: [llength $points] grid points clear of the keep-out, the SRAM halos and the pin strips, pitch $::spare_pitch um"
set removed_fill 0
set new_nets {}
set clock_pins {}
set counts [dict create]
set failed {}
foreach point $points {
  lassign $point name x y window
  # Widen the window until the cluster fits in its fill
  set placed ""
  foreach size $::spare_windows {
    set half [expr {round($size * $micron / 2)}]
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set placed [place_cluster $name $x $y $window $masters]
    if {$placed ne ""} {
      dict incr window_sizes $size
      break
    }
  }
  if {$placed eq ""} {
    lappend failed $name
    puts "Spares: cluster $name at ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) um found no room"
    continue
  }

  # Take out the fill under each cell, then create the cell there
  set tie_cells {}
  set cells {}
  set index [dict create]
  foreach entry $placed {
    lassign $entry master cell_x cell_y orient
    set cell_x1 [expr {$cell_x + [$master getWidth]}]
    set kept {}
    foreach fill [dict get $row_fill $cell_y] {
      lassign $fill fill_x0 fill_x1 fill_inst
      if {$fill_x1 > $cell_x && $fill_x0 < $cell_x1} {
        odb::dbInst_destroy $fill_inst
        incr removed_fill
      } else {
        lappend kept $fill
      }
    }
    dict set row_fill $cell_y $kept
    create_spare_cell $block $name $master $cell_x $cell_y $orient PLACED
  }

  # Tie every input through the cluster's tie cells, at most the fanout limit on each
  lassign [tie_spare_cluster $block $name $cells $tie_cells] cluster_nets cluster_clocks
  lappend new_nets {*}$cluster_nets
  lappend clock_pins {*}$cluster_clocks
}
if {[llength $failed]} {
  error "Spares: [llength $failed] clusters found no room: $failed"
}

lassign [assign_spare_leaves $clock_pins $leaves $micron] clock_nets taken clock_distance
puts "Spares: [expr {[llength $points] - [llength $failed]}] clusters placed, $removed_fill fill cells taken out"
foreach size $::spare_windows {
  if {[dict exists $window_sizes $size]} {
    puts "Spares:   [dict get $window_sizes $size] clusters within a window of $size um"
  }
}
dict for {master count} $counts {
  puts [format "Spares:   %-20s %5d" $master $count]
}
puts [format "Spares: %d spare flops on %d clock leaf nets (%s), the farthest %.1f um from the leaf's sinks" \
  [dict get $counts sg13g2_sdfrbpq_1] [dict size $clock_nets] [join [lmap {kind count} $taken {string cat $count " " $kind}] {, }] \
  [expr {$clock_distance / double($micron)}]]

# Check that no cell of the signed layout moved, and that every new cell is legal
global_connect
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "Spares: $moved cells of the signed layout moved"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_placement

# Route the tie nets, and the leaf nets that gained a spare flop with their wires taken off first
remove_wires [dict values $clock_nets]
puts "Spares: [llength $new_nets] tie nets and [dict size $clock_nets] clock leaf nets to route"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_1_spares_drc.rpt
route_clean $drc_report Spares

# Give a diode to each net that the router moved into an antenna violation. In run R19 two
# neighbouring nets of the base and three of the final failed (ratios up to 410 against 200). The
# fill goes first so that the diodes find free sites. Each diode is named for this stage once the
# last route is done, because the router keeps the names of the cells it has seen.
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
set repairs 0
while {[check_antennas]} {
  if {[incr repairs] > 3} {
    error "Spares: nets still break an antenna rule after three rounds of diodes"
  }
  remove_fillers
  set after_fill [llength [$block getInsts]]
  repair_antennas
  set diodes [expr {[llength [$block getInsts]] - $after_fill}]
  puts "Spares: round $repairs of antenna repair, $diodes diodes"
  if {$diodes == 0} {
    error "Spares: repair_antennas added no diode for the nets that break an antenna rule"
  }
  route_clean $drc_report Spares
}
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    $inst rename spares_antenna_$diodes
    incr diodes
  }
}

# Fill the gaps left beside the spares and write the database that the final report reads
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Spares: [dict size $before] cells before, [llength [$block getInsts]] after, fill included"
