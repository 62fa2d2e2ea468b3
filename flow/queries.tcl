# Procs shared by the flow hooks and the checks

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
  set number 0
  set order [open $path]
  while {[gets $order line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set edge [lindex $line 0]
    if {$edge ni {west east south north}} {
      close $order
      error "Pin order: line $number of $path names no edge: $edge"
    }
    lappend entries $line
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

# Follow a clock net back through gates and buffers to its clock port, as {port gate}, where gate
# names the clock gate nearest the net, if any. The port is empty where none is found.
proc clock_source {net} {
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set output [net_driver $net]
    if {$output eq ""} {
      break
    }
    set driver [$output getInst]
    if {$gate eq "" && [string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return [list "" $gate]
}

# Name the clock port behind a clock pin, or "" where there is none
proc clock_port_of {iterm} {
  lindex [clock_source [$iterm getNet]] 0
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

# Print one result of a check, and count it when it fails
proc report {ok item message} {
  if {$ok} {
    puts "check: $item: $message"
  } else {
    puts "FAIL: $item: $message"
    incr ::failures
  }
}

# Corners of a box, given as a list {x0 y0 x1 y1} or as a database box or rectangle
proc box_corners {box} {
  if {[llength $box] == 4} {
    return $box
  }
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tell whether two boxes share area (boxes that only touch do not)
proc overlaps {a b} {
  lassign [box_corners $a] ax0 ay0 ax1 ay1
  lassign [box_corners $b] bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# Run a script on each shape of a routed wire, with the shape in the named variable
proc foreach_wire_shape {wire name script} {
  upvar 1 $name shape
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      uplevel 1 $script
    }
  }
}

# Take the routed wires off nets that are to be routed again
proc remove_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route in detail and count the violations in the router's report. Messages begin with the
# caller's prefix, and a missing report is an error.
proc route_violations {drc_report prefix} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  if {![file exists $drc_report]} {
    error "$prefix: the detailed router wrote no $drc_report"
  }
  set violations 0
  set stream [open $drc_report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $stream
  return $violations
}

# Route in detail and stop with an error on any violation
proc route_clean {drc_report prefix} {
  set violations [route_violations $drc_report $prefix]
  if {$violations > 0} {
    error "$prefix: $violations routing violations in $drc_report"
  }
  puts "$prefix: detailed route clean"
}
