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

# Leaf nets of the clock trees that may take a spare flop: driven by a clock buffer, with only scan
# flops as loads, none of them a port register, and fewer than the fanout limit. Each is given by
# name as {net x y room kind}, with the mean place of its sinks and the sinks it has room for.
proc spare_leaves {block port_flops} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    set xs 0
    set ys 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] || [dict exists $port_flops [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr sinks
      incr xs $sink_x
      incr ys $sink_y
    }
    if {$leaf && $sinks > 0 && $sinks < $::spare_tie_fanout} {
      set kind [clock_leaf_kind $net]
      if {![dict exists $::spare_leaf_penalty $kind]} {
        continue
      }
      dict set leaves [$net getName] [list $net [expr {$xs / $sinks}] [expr {$ys / $sinks}] [expr {$::spare_tie_fanout - $sinks}] $kind]
    }
  }
  return $leaves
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
