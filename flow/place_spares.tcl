# Spare-cell clusters ahead of global placement

source $::env(PROJECT_FLOW)/queries.tcl
source $::env(PROJECT_FLOW)/spare_plan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# List one cluster's cells, ties last
set masters [spare_masters]

# Index the rows by their y, since the rows are cut at the SRAMs and the keep-out
set ::rows [dict create]
foreach row [$block getRows] {
  dict lappend ::rows [lindex [$row getOrigin] 1] $row
}
set ::row_height [[[lindex [$block getRows] 0] getBBox] dy]
set ::row_base [tcl::mathfunc::min {*}[dict keys $::rows]]
set ::keepouts [spare_keepouts $block]

# Find the row that holds a span, or nothing
proc row_holding {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach row [dict get $::rows $y] {
    set box [$row getBBox]
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Pack a cluster's cells in the four rows nearest its grid point, each cell beside those already
# in its row on the side nearer the point, so that the cluster stays about 20 um wide. The result
# is a list of {master x y orient}, or nothing where a cell found no legal place.
proc pack_cluster {x y masters} {
  set base [expr {(($y - $::row_base) / $::row_height) * $::row_height + $::row_base}]
  set lines {}
  foreach offset {0 1 -1 2} {
    set row_y [expr {$base + $offset * $::row_height}]
    lappend lines [list $row_y $x $x]
  }
  set placed {}
  foreach master $masters {
    set width [$master getWidth]
    set best ""
    set best_cost 1e18
    set index 0
    foreach line $lines {
      lassign $line row_y low high
      foreach side {east west} {
        set cell_x [expr {$side eq "east" ? $high : $low - $width}]
        set row [row_holding $row_y $cell_x [expr {$cell_x + $width}]]
        if {$row eq ""} {
          continue
        }
        set site [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        if {$side eq "east"} {
          set cell_x [expr {$origin + (($cell_x - $origin + $site - 1) / $site) * $site}]
        } else {
          set cell_x [expr {$origin + (($cell_x - $origin) / $site) * $site}]
        }
        set box [list $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $::row_height}]]
        if {[row_holding $row_y [lindex $box 0] [lindex $box 2]] eq ""} {
          continue
        }
        set clear 1
        foreach area $::keepouts {
          if {[overlaps $box $area]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set cost [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $side $cell_x $row_y [$row getOrient]]
        }
      }
      incr index
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best index side cell_x row_y orient
    lassign [lindex $lines $index] line_y low high
    if {$low == $high} {
      set low $cell_x
      set high [expr {$cell_x + $width}]
    } elseif {$side eq "east"} {
      set high [expr {$cell_x + $width}]
    } else {
      set low $cell_x
    }
    lset lines $index [list $line_y $low $high]
    lappend placed [list $master $cell_x $row_y $orient]
  }
  return $placed
}

# Place the clusters, fixed, so that global placement works around them
set clock_net [[$block findBTerm clk] getNet]
set points [spare_grid $block]
puts "Spares: [llength $points] grid points clear of the keep-out, the SRAM halos and the pin strips, pitch $::spare_pitch um"
set counts [dict create]
set failed {}
set flops 0
set untouched {}
foreach point $points {
  lassign $point name x y window
  set placed [pack_cluster $x $y $masters]
  if {$placed eq ""} {
    lappend failed $name
    continue
  }
  set tie_cells {}
  set cells {}
  set index [dict create]
  foreach entry $placed {
    lassign $entry master cell_x cell_y orient
    create_spare_cell $block $name $master $cell_x $cell_y $orient FIRM
  }

  # Tie every input through the cluster's tie cells, at most the fanout limit on each. The flop's
  # clock pin is on the clock port's net until the tree is built, and then takes a leaf net with room.
  lassign [tie_spare_cluster $block $name $cells $tie_cells] tie_nets clock_pins
  lappend untouched {*}$tie_nets
  foreach iterm $clock_pins {
    $iterm connect $clock_net
  }
  foreach inst [concat $cells $tie_cells] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    } else {
      lappend untouched $inst
    }
  }
}
if {[llength $failed]} {
  error "Spares: [llength $failed] clusters found no legal place: $failed"
}

# Keep the gates, ties and tie nets from repair once their supplies are connected, since
# global_connect skips a cell that repair may not touch. A flop stays free, because the tree
# builder stops on such a sink.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

puts "Spares: [llength $points] clusters placed and fixed, $flops spare flops on the clk port's net until the tree is built"
dict for {master count} $counts {
  puts [format "Spares:   %-20s %5d" $master $count]
}
