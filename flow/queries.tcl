# Design queries shared by the flow hooks and the checks

# Find each SRAM by its wrapper's instance path
proc find_srams {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set path [string map {/ .} [$inst getName]]
      regsub {\.u_macro$} $path {} path
      dict set macros $path $inst
    }
  }
  return $macros
}

# Span of an edge between two objects of the pin order, each a macro path or "core"
proc pin_span {block macros edge first last} {
  set core [$block getCoreArea]
  set vertical [expr {$edge in {west east}}]
  if {$first eq "core"} {
    set low [expr {$vertical ? [$core yMin] : [$core xMin]}]
  } else {
    set box [[dict get $macros $first] getBBox]
    set low [expr {$vertical ? [$box yMax] : [$box xMax]}]
  }
  if {$last eq "core"} {
    set high [expr {$vertical ? [$core yMax] : [$core xMax]}]
  } else {
    set box [[dict get $macros $last] getBBox]
    set high [expr {$vertical ? [$box yMin] : [$box xMin]}]
  }
  return [list $low $high]
}

# Read the pin order as a list of edge, first object, last object and ports
proc read_pin_order {path} {
  set entries {}
  set order [open $path]
  while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend entries $line
    }
  }
  close $order
  return $entries
}

# Expand the buses of a pin order line in the order written
proc expand_ports {ports} {
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  return $names
}

# Find the cell pin that drives a net, or "" where a port or nothing drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell buffers and hold-repair delay cells, which scan chains and the scan enable may pass
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Follow a clock pin back through gates and buffers to its clock port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set output [net_driver $net]
    if {$output eq ""} {
      return ""
    }
    set driver [$output getInst]
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Clock pins of the edge-triggered registers on one clock, SRAMs included
proc register_clock_pins {clock} {
  return [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
}

# Keep the clock pins of the registers, among the given pins and ports, that one clock drives
proc clock_pins_on {objects clock} {
  set result {}
  foreach object $objects {
    if {[llength [get_ports -quiet [get_full_name $object]]]} {
      continue
    }
    set cell [get_cells -of_objects $object]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      foreach found [get_property $clock_pin clocks] {
        if {[get_name $found] eq $clock} {
          lappend result $clock_pin
        }
      }
    }
  }
  return [lsort -unique $result]
}

# Registers that exchange data across clk and aclk, as a dict of clock pins by clock
proc crossing_clock_pins {} {
  set axi_registers [all_registers -clock aclk -edge_triggered]
  set axi_outputs [get_pins -of_objects $axi_registers -filter "direction == output"]
  set axi_inputs [get_pins -of_objects $axi_registers -filter "direction == input"]
  set core_ends [get_fanout -from $axi_outputs -endpoints_only -flat]
  set core_starts [get_fanin -to $axi_inputs -startpoints_only -flat]
  set core [clock_pins_on [concat $core_ends $core_starts] clk]

  # Keep the AXI registers that reach or are reached from the core clock
  set axi {}
  foreach register $axi_registers {
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    set inputs [get_pins -of_objects $register -filter "direction == input"]
    set near [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]]
    if {[llength [clock_pins_on $near clk]]} {
      lappend axi [get_pins -of_objects $register -filter "is_clock"]
    }
  }
  return [dict create clk $core aclk $axi]
}

# Mean, least and largest of a pin property over the pins that the clock reaches
proc arrival_spread {pins property} {
  set sum 0.0
  set least 1e9
  set largest -1e9
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {abs($arrival) > 1e6} {
      continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set largest [expr {max($largest, $arrival)}]
  }
  if {$count == 0} {
    error "Clock: no pins to average"
  }
  return [list [expr {$sum / $count}] $least $largest $count]
}

# Core clock's mean arrival less the AXI clock's at the crossing registers, late at the slow corner
# and early at the fast corner
proc crossing_gaps {crossing} {
  set gaps {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set core_mean [lindex [arrival_spread [dict get $crossing clk] $property] 0]
    set axi_mean [lindex [arrival_spread [dict get $crossing aclk] $property] 0]
    lappend gaps [expr {$core_mean - $axi_mean}]
  }
  return $gaps
}

# Read extracted parasitics scaled to each corner as the sign-off scales them, through copies
# named from a prefix
proc read_corner_spef {spef prefix} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled ${prefix}_$corner.spef
    set stream [open $scaled w]
    puts -nonewline $stream [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $scaled
  }
}
