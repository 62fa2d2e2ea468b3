# SRAM clocks ahead of their registers

# The SRAMs' clock-to-output takes most of the read cycle, and their inputs need about 1 ns of hold.
# Clocking each macro about 0.8 ns before the registers around it gains the read path as much and
# saves most of the hold buffers on its inputs. Each macro gets its own buffer, fed from the tree
# net that arrives early enough, and placed beside the macro's clock pins.
source $::env(PROJECT_FLOW)/queries.tcl
set sram_lead 0.8
set buffer_allowance 0.15

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Find a net of the register tree of clk for a macro whose clock pins are open: driven by a buffer
# between a window before a time and that time, and with a pin nearest the macro's clock pin. The
# nets that lead to a clock gate and other SRAMs' own buffers are left out, since added load there
# slows whole gated branches. Where no net arrives in the window, the latest one before it is taken.
set ::tap_window 0.3
set ::gate_feeds [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![dict exists $::gate_feeds [$net getName]]} {
    dict set ::gate_feeds [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc early_tree_net {pin_box latest {tried {}}} {
  set best "NULL"
  set best_distance 1e18
  set fallback "NULL"
  set fallback_arrival -1e18
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $::gate_feeds [$net getName]] || [clock_source $net] ne {clk {}}} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] ||
        [string match *_clock_lead [[$driver getInst] getName]] || $net in $tried} {
      continue
    }
    # Keep within the kit's fanout limit of 8
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival > $latest} {
      continue
    }
    if {$arrival > $fallback_arrival} {
      set fallback $net
      set fallback_arrival $arrival
    }
    if {$arrival < $latest - $::tap_window} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    set best $fallback
  }
  if {$best eq "NULL"} {
    error "SRAM clock: no net of the clk tree is driven by [format %.3f $latest] ns"
  }
  return $best
}

foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  set inst [$block findInst $name]

  # Aim at the registers that feed the macro and take its data
  set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set neighbours [clock_pins_on [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] clk]
  set target [expr {[lindex [arrival_spread $neighbours arrival_max_rise] 0] - $sram_lead}]

  # Take the port clocks only: the BIST clocks are CLOCK pins too, but stay tied off
  set clock_iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend clock_iterms $iterm
    }
  }

  # Climb the tree from the macro's clock net to the first net driven early enough. A macro whose
  # clock pins were left open through the tree build takes the nearest net of the ungated core
  # clock tree that is driven early enough.
  set net [[lindex $clock_iterms 0] getNet]
  set open_pins [expr {$net eq "NULL"}]
  if {$open_pins} {
    set latest [expr {$target - $buffer_allowance}]
    set net [early_tree_net [[lindex $clock_iterms 0] getBBox] $latest]
  }
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin arrival_max_rise] + $buffer_allowance <= $target} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
      break
    }
    set net $upper
  }

  # Feed the macro's clock pins from their own buffer on that net
  # Name them without '/', which parasitics readers take for hierarchy and then miss the buffer,
  # and give the net a name of its own, since a Verilog netlist can't hold a wire and a cell of one name
  set pin_box [[lindex $clock_iterms 0] getBBox]
  set lead_name "[string map {/ _} $name]_clock_lead"
  set buffer [odb::dbInst_create $block $buffer_master $lead_name]
  set lead_net [odb::dbNet_create $block "${lead_name}_net"]
  $lead_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $lead_net
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $lead_net
  }
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED

  # Move the buffer's input to another net while the macro's clock pin lands more than 0.15 ns
  # from its lead, by the miss, since the tap's wire and load and the buffer itself add to the net's arrival
  if {$open_pins} {
    set tried [list $net]
    set clock_pin [get_pins $name/[[[lindex $clock_iterms 0] getMTerm] getName]]
    set best_net $net
    set best_miss 1e9
    for {set attempt 0} {$attempt < 5} {incr attempt} {
      estimate_parasitics -placement
      set around [lindex [arrival_spread $neighbours arrival_max_rise] 0]
      set miss [expr {[get_property $clock_pin arrival_max_rise] - $around + $sram_lead}]
      if {abs($miss) < abs($best_miss)} {
        set best_net $net
        set best_miss $miss
      }
      if {abs($miss) <= 0.15 || $attempt == 4} {
        break
      }
      set latest [expr {$latest - $miss}]
      set net [early_tree_net $pin_box $latest $tried]
      lappend tried $net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
    if {$net ne $best_net} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best_net
      set net $best_net
    }
  }
  puts [format "SRAM clock: %s fed from %s, target %.3f ns" $name [$net getName] $target]
}

# Report how far ahead each macro is now clocked
estimate_parasitics -placement
foreach macro [get_cells -hierarchical *u_macro] {
  set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set neighbours [clock_pins_on [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] clk]
  set around [lindex [arrival_spread $neighbours arrival_max_rise] 0]
  set own [lindex [arrival_spread [get_pins -of_objects $macro -filter "is_clock"] arrival_max_rise] 0]
  puts [format "SRAM clock: %s %+.3f ns against its registers" [get_full_name $macro] [expr {$own - $around}]]
}
