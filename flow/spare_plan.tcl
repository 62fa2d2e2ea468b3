# Spare-cell plan, shared by the spare stage and the routed check

# Cells of one cluster, by master and count, in the order they are placed nearest the grid point
# (see the plan's Spare cells section for each reason)
set ::spare_mix {
  sg13g2_buf_4 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_a22oi_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_nand2b_1 1
  sg13g2_nor2b_1 1
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_inv_1 2
  sg13g2_sdfrbpq_1 1
}

# Grid pitch, the window around a grid point that must be clear of the keep-out areas, and the
# windows, widened in turn, that a cluster's cells are placed in, in um
set ::spare_pitch 110.0
set ::spare_window 40.0
set ::spare_windows {40 60 80 100 120}

# Clearances in um: from an SRAM, and the strips inside the die edges that carry signal pins,
# where the port buffers stand
set ::spare_halo 10.0
set ::spare_strip 20.0

# Largest distance from a standard cell to the centre of its nearest complete cluster, in um
set ::spare_reach 140.0

# Pins that one tie cell may hold, the kit's fanout limit
set ::spare_tie_fanout 8

# Spare flops: reset pin tied high, data, scan data and scan enable tied low
set ::spare_flop_high {RESET_B}

# Leaf nets that a spare flop takes are chosen by distance, at most the leaf reach in um from the
# leaf's sinks, with these in um added by the leaf's clock. An AXI-clock leaf is taken only where
# no core-clock leaf is near. A penalty on gated leaves left a base flop with no leaf in reach.
set ::spare_leaf_reach 450.0
set ::spare_leaf_penalty {clk 0 {clk gated} 0 aclk 200 {aclk gated} 200}

# Registers whose data or scan input an input port drives, or that drive an output port, through
# buffers and inverters, whose clock arrival sets the block's port timing
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_sdf* $master]} {
            if {[[$iterm getMTerm] getName] in {D SCD}} {
              dict set registers [$inst getName] 1
            }
          } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
    } else {
      while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
          dict set registers [$inst getName] 1
          break
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return $registers
}

# Count the sinks of a clock leaf net, which a clock buffer drives and whose every load is a scan flop
# other than a port register, or give -1 for any other net
proc leaf_sinks {net port_flops} {
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return -1
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    return -1
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] || [dict exists $port_flops [[$iterm getInst] getName]]} {
      return -1
    }
    incr sinks
  }
  return $sinks
}

# Leaf nets of the clock trees that may take a spare flop: leaf nets with fewer sinks than the
# fanout limit. Each is given by name as {net x y room kind}, with the mean place of its sinks and
# the sinks it has room for.
proc spare_leaves {block port_flops} {
  set leaves [dict create]
  foreach net [$block getNets] {
    set sinks [leaf_sinks $net $port_flops]
    if {$sinks <= 0 || $sinks >= $::spare_tie_fanout} {
      continue
    }
    set kind [clock_leaf_kind $net]
    if {![dict exists $::spare_leaf_penalty $kind]} {
      continue
    }
    set driver [net_driver $net]
    set xs 0
    set ys 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr xs $sink_x
        incr ys $sink_y
      }
    }
    dict set leaves [$net getName] [list $net [expr {$xs / $sinks}] [expr {$ys / $sinks}] [expr {$::spare_tie_fanout - $sinks}] $kind]
  }
  return $leaves
}

# Give each spare flop's clock pin a leaf net within the leaf reach. The flop with the fewest leaves
# left in reach goes first and takes its cheapest one, so that flops far from any free leaf are not
# left without one, and ungated core-clock leaves are preferred by their lower cost. The result is
# {nets taken distance}: the leaf nets by name, the count taken of each kind, and the farthest
# distance from a flop to its leaf's sinks in database units.
proc assign_spare_leaves {clock_pins leaves micron} {
  set candidates [dict create]
  foreach iterm $clock_pins {
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    set options {}
    dict for {name leaf} $leaves {
      lassign $leaf net leaf_x leaf_y room kind
      set distance [expr {abs($leaf_x - $flop_x) + abs($leaf_y - $flop_y)}]
      if {$distance <= $::spare_leaf_reach * $micron} {
        lappend options [list [expr {$distance + round([dict get $::spare_leaf_penalty $kind] * $micron)}] $distance $name]
      }
    }
    dict set candidates $iterm [lsort -integer -index 0 $options]
  }
  set assigned [dict create]
  set clock_nets [dict create]
  set taken [dict create]
  set clock_distance 0
  while {[dict size $candidates] > 0} {
    set pick ""
    set fewest 1e9
    dict for {iterm options} $candidates {
      set open 0
      foreach option $options {
        if {[lindex [dict get $leaves [lindex $option 2]] 3] > 0} {
          incr open
        }
      }
      if {$open < $fewest} {
        set fewest $open
        set pick $iterm
      }
    }
    set options [dict get $candidates $pick]
    dict unset candidates $pick
    foreach option $options {
      lassign $option cost distance name
      lassign [dict get $leaves $name] net leaf_x leaf_y room kind
      if {$room == 0} {
        continue
      }
      $pick connect $net
      dict set assigned $pick $name
      dict set leaves $name [list $net $leaf_x $leaf_y [expr {$room - 1}] $kind]
      dict set clock_nets $name $net
      dict incr taken $kind
      set clock_distance [expr {max($clock_distance, $distance)}]
      break
    }
  }
  if {[dict size $assigned] != [llength $clock_pins]} {
    error "Spares: [expr {[llength $clock_pins] - [dict size $assigned]}] spare flops found no clock leaf net with room within $::spare_leaf_reach um"
  }
  return [list $clock_nets $taken $clock_distance]
}

# Name the clock port of a clock net and whether a clock gate stands between them
proc clock_leaf_kind {net} {
  lassign [clock_source $net] port gate
  if {$port eq ""} {
    return "none"
  }
  if {$gate ne ""} {
    return "$port gated"
  }
  return $port
}

# Inputs of one cluster's spares held low and high, each with the tie cells that hold them, as
# {low low_ties high high_ties}
proc spare_ties {} {
  set low 0
  set high 0
  foreach {master_name count} $::spare_mix {
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        if {[$mterm getName] in $::spare_flop_high} {
          incr high $count
        } else {
          incr low $count
        }
      }
    }
  }
  set fanout $::spare_tie_fanout
  return [list $low [expr {($low + $fanout - 1) / $fanout}] $high [expr {($high + $fanout - 1) / $fanout}]]
}

# Masters of one cluster in the plan's order, its tie cells last
proc spare_masters {} {
  set db [ord::get_db]
  set masters {}
  foreach {master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spares: no cell $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  lassign [spare_ties] low_pins tie_low high_pins tie_high
  for {set i 0} {$i < $tie_low} {incr i} {
    lappend masters [$db findMaster sg13g2_tielo]
  }
  for {set i 0} {$i < $tie_high} {incr i} {
    lappend masters [$db findMaster sg13g2_tiehi]
  }
  return $masters
}

# Create one cell of a cluster, named for the cluster, the cell's kind and its count of that kind
# so far, and add it to the cluster's cells or tie cells. The caller's variables index, counts,
# cells and tie_cells hold the counts by kind and by master and the two lists.
proc create_spare_cell {block name master x y orient status} {
  upvar index index counts counts cells cells tie_cells tie_cells
  set kind [regsub {^sg13g2_} [$master getName] {}]
  dict incr index $kind
  set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $index $kind] - 1}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict incr counts [$master getName]
  if {[string match sg13g2_tie* [$master getName]]} {
    lappend tie_cells $inst
  } else {
    lappend cells $inst
  }
}

# Tie every signal input of a cluster's cells through the cluster's tie cells, at most the fanout
# limit on each. The clock pins stay open. The result is {tie_nets clock_pins}.
proc tie_spare_cluster {block name cells tie_cells} {
  set tie_nets [dict create lo {} hi {}]
  set new_nets {}
  foreach tie $tie_cells {
    set level [expr {[string match *tiehi* [[$tie getMaster] getName]] ? "hi" : "lo"}]
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    dict lappend tie_nets $level [list $net 0]
    lappend new_nets $net
  }
  set clock_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clock_pins $iterm
        continue
      }
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set level [expr {[$mterm getName] in $::spare_flop_high ? "hi" : "lo"}]
      set choices [dict get $tie_nets $level]
      set chosen -1
      for {set i 0} {$i < [llength $choices]} {incr i} {
        if {[lindex $choices $i 1] < $::spare_tie_fanout} {
          set chosen $i
          break
        }
      }
      if {$chosen < 0} {
        error "Spares: cluster $name has no tie cell left for [$inst getName]/[$mterm getName]"
      }
      lassign [lindex $choices $chosen] net used
      $iterm connect $net
      lset choices $chosen [list $net [expr {$used + 1}]]
      dict set tie_nets $level $choices
    }
  }
  return [list $new_nets $clock_pins]
}

# Areas that a cluster's window must stay out of: the keep-out and the other hard placement
# blockages, each SRAM grown by the halo, and the pin strips of the west, east and south edges
proc spare_keepouts {block} {
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set halo [expr {round($::spare_halo * $micron)}]
  set strip [expr {round($::spare_strip * $micron)}]
  set core [$block getCoreArea]
  set areas {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  lappend areas [list [$die xMin] [$die yMin] [expr {[$core xMin] + $strip}] [$die yMax]]
  lappend areas [list [expr {[$core xMax] - $strip}] [$die yMin] [$die xMax] [$die yMax]]
  lappend areas [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] + $strip}]]
  return $areas
}

# One cluster for each cell of the grid that holds standard-cell area: at the cell's centre, or
# where that is blocked, at the nearest place in the grid cell whose window lies in the core clear
# of every keep-out area. The result is a list of {name x y window} in database units.
proc spare_grid {block} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::spare_pitch * $micron)}]
  set half [expr {round($::spare_window * $micron / 2)}]
  set step [expr {round(4 * $micron)}]
  set keepouts [spare_keepouts $block]

  # Offsets within a grid cell, nearest first
  set offsets {}
  set reach [expr {($pitch / 2 - $half) / $step}]
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $step}] [expr {$j * $step}]]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  # Divide the core into equal grid cells no larger than the pitch
  set columns [expr {int(ceil([$core dx] / double($pitch)))}]
  set rows [expr {int(ceil([$core dy] / double($pitch)))}]
  set pitch_x [expr {[$core dx] / double($columns)}]
  set pitch_y [expr {[$core dy] / double($rows)}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      foreach offset $offsets {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x) + [lindex $offset 1]}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y) + [lindex $offset 2]}]
        set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        if {[lindex $window 0] < [$core xMin] || [lindex $window 1] < [$core yMin] ||
            [lindex $window 2] > [$core xMax] || [lindex $window 3] > [$core yMax]} {
          continue
        }
        set clear 1
        foreach area $keepouts {
          if {[overlaps $window $area]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend points [list [format "spare_r%02d_c%02d" $row $column] $x $y $window]
          break
        }
      }
    }
  }
  return $points
}

# Tell a spare cell or one of its tie cells by name
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# Tell a spare that a metal fix took into use: an output drives another pin, ties aside
proc spare_in_use {inst} {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Shape of a pin on Metal1, placed
proc metal1_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend rects [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  return $rects
}

# Find the free spares with a pin that the router cannot reach without moving another net: every
# Metal2 track over one of the pin's Metal1 shapes is taken there by another net's Metal2 or Via1.
# The pins checked are the outputs and signal inputs of the gates and the flop's data, scan and
# output pins, and a pin's own net does not count against it. In release 1.2 the spare stage's route
# moved about 1,100 nets that ran over the pins of the cells it placed, and the metal-eco stage's held
# route does not move them. The free spares are given by master, as a dict of instance lists, and
# the covered ones are returned as a dict by name.
proc covered_spares {block free} {
  set micron [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set metal2 [$tech findLayer Metal2]
  # Metal2 runs north-south, so its tracks are columns
  if {[$metal2 getDirection] ne "VERTICAL"} {
    error "Metal ECO: the pin access test takes Metal2 to be vertical"
  }
  set track_xs [[$block findTrackGrid $metal2] getGridX]
  set clearance [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]
  set reach [expr {[$metal2 getPitch] / 2}]
  # A track counts as free where another net's Metal2 keeps its spacing from the pin. With 1.5 um
  # beyond the pin as well, 46% of the base's free spares were left out, and the cones spread over
  # clusters up to 770 um apart, so a spare that this test misses is refused after the held route.
  set stub $clearance
  # The router enters a pin at its preferred access point, which it puts at the same place in every
  # instance of a master in one orientation and track offset: on sg13g2_o21ai_1's output, the vertical
  # bar's track only, never the bar across the top. Learn those points from the signed layout's own
  # cells and test a spare pin there. A pin that no signed cell shows is tested on every track over
  # its Metal1 shapes. Run R22's held route left every violation of the base at two o21ai_1 outputs
  # whose vertical bar lay under another net's Metal2.
  set access_count [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst] || ![dict exists $free $master]} {
      continue
    }
    set offset [expr {[lindex [$inst getLocation] 0] % [$metal2 getPitch]}]
    foreach iterm [$inst getITerms] {
      foreach point [$iterm getPrefAccessPoints] {
        dict incr access_count [list $master [$inst getOrient] $offset [[$iterm getMTerm] getName] [$point getPoint]]
      }
    }
  }
  set access [dict create]
  dict for {key count} $access_count {
    set pattern [lrange $key 0 3]
    if {![dict exists $access $pattern] || $count > [lindex [dict get $access $pattern] 1]} {
      dict set access $pattern [list [lindex $key 4] $count]
    }
  }
  puts "Metal ECO: preferred access points of [dict size $access] pins of the spare masters, from the signed cells"

  set bin [expr {20 * $micron}]
  set pin_bins [dict create]
  set pin_rects [dict create]
  set pin_nets [dict create]
  dict for {master insts} $free {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || $name eq "RESET_B"} {
          continue
        }
        set key "[$inst getName] $name"
        lassign [$inst getLocation] x y
        set pattern [list [[$inst getMaster] getName] [$inst getOrient] [expr {$x % [$metal2 getPitch]}] $name]
        if {[dict exists $access $pattern]} {
          lassign [lindex [dict get $access $pattern] 0] point_x point_y
          set rects [list [list [expr {$x + $point_x}] [expr {$y + $point_y}] [expr {$x + $point_x}] [expr {$y + $point_y}]]]
        } else {
          set rects [metal1_rects $iterm]
        }
        dict set pin_rects $key $rects
        dict set pin_nets $key [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        foreach rect $rects {
          lassign $rect x0 y0 x1 y1
          for {set x [expr {($x0 - $clearance - $reach) / $bin}]} {$x <= ($x1 + $clearance + $reach) / $bin} {incr x} {
            for {set y [expr {($y0 - $stub) / $bin}]} {$y <= ($y1 + $stub) / $bin} {incr y} {
              dict lappend pin_bins "$x $y" $key
            }
          }
        }
      }
    }
  }
  set blocking [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    foreach_wire_shape $wire shape {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
        continue
      }
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lassign $rect x0 y0 x1 y1
      set keys {}
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
          if {[dict exists $pin_bins "$x $y"]} {
            lappend keys {*}[dict get $pin_bins "$x $y"]
          }
        }
      }
      foreach key [lsort -unique $keys] {
        if {[dict get $pin_nets $key] ne $net_name} {
          dict lappend blocking $key $rect
        }
      }
    }
  }
  set covered [dict create]
  dict for {key rects} $pin_rects {
    if {![dict exists $blocking $key]} {
      continue
    }
    set open 0
    foreach rect $rects {
      lassign $rect px0 py0 px1 py1
      foreach track $track_xs {
        if {$track < $px0 - $reach || $track > $px1 + $reach} {
          continue
        }
        set free_track 1
        foreach other [dict get $blocking $key] {
          lassign $other x0 y0 x1 y1
          if {$x0 < $track + $clearance && $x1 > $track - $clearance && $y0 < $py1 + $stub && $y1 > $py0 - $stub} {
            set free_track 0
            break
          }
        }
        if {$free_track} {
          set open 1
        }
      }
    }
    if {!$open} {
      dict set covered [lindex $key 0] 1
    }
  }
  return $covered
}
