# Timing model against the routed netlist

set corner $::env(CORNER)
set tolerance [dict create constraint [expr {$::env(CONSTRAINT_TOLERANCE_PS) * 1e-3}] output [expr {$::env(OUTPUT_TOLERANCE_PS) * 1e-3}]]
set failures 0
proc report {ok message} {
  if {$ok} {
    puts "check: liberty $::corner: $message"
  } else {
    puts "FAIL: liberty $::corner: $message"
    incr ::failures
  }
}

# Read the model's port arcs: setup and hold constraints, and clock to output at each load
set arcs {}
set stream [open $::env(MODEL)]
set pin ""
set pin_capacitance [dict create]
set arc ""
set table ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance]} {
    dict set pin_capacitance $pin $capacitance
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    if {$arc ne ""} {
      lappend arcs $arc
    }
    set arc [dict create pin $pin]
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set arc related $related
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set arc type $type
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    continue
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index] && $table ne ""} {
    dict set arc $table index [lmap value [split $index ,] {string trim $value}]
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $table ne ""} {
    dict set arc $table values [lmap value [split $values ,] {string trim $value}]
    set table ""
  }
}
if {$arc ne ""} {
  lappend arcs $arc
}
close $stream
puts "check: liberty $corner: [llength $arcs] arcs in $::env(MODEL)"

# Time the routed netlist with this corner's parasitics
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Read the hand-off constraints without port delays, drivers, loads and derates.
# The model is written without on-chip variation or uncertainty, and zero delays at the ports give its arcs as slack.
set text ""
set input [open $::env(SDC)]
foreach line [split [read $input] \n] {
  if {![regexp {^(set_driving_cell|set_load|set_input_delay|set_output_delay|set_timing_derate) } $line]} {
    append text $line \n
  }
}
close $input
eval $text
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
read_spef $::env(SPEF)

set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact {clk aclk} [get_name $port]] < 0} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

proc slack_of {args} {
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Compare a model value with its timed path and keep the widest gap of each kind.
# Clock to output may lie below the timed path by the output tolerance, but above it only by the constraint tolerance.
set worst [dict create constraint {0.0 ""} output {0.0 ""} above {0.0 ""}]
set compared 0
proc compare {kind label value timed} {
  if {$timed eq ""} {
    report 0 "$label: no timed path for a model value of $value ns"
    return
  }
  set below [expr {$timed - $value}]
  if {$kind eq "output" && $below < 0} {
    set kind above
  }
  set difference [expr {abs($below)}]
  set limit [dict get $::tolerance [expr {$kind eq "output" ? "output" : "constraint"}]]
  incr ::compared
  if {$difference > $limit} {
    report 0 [format "%s: model %.4f ns, timed %.4f ns, %.1f ps apart" $label $value $timed [expr {$difference * 1e3}]]
  }
  if {$difference > [lindex [dict get $::worst $kind] 0]} {
    dict set ::worst $kind [list $difference $label]
  }
}

# Compare setup and hold of each input with its timed paths, rise and fall
set found [dict create]
foreach clock {clk aclk} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $inputs
  foreach arc $arcs {
    if {![dict exists $arc related] || [dict get $arc related] ne $clock || [dict get $arc type] ni {setup_rising hold_rising}} {
      continue
    }
    set name [dict get $arc pin]
    set type [dict get $arc type]
    dict set found $name 1
    foreach {table edge} {rise_constraint rise fall_constraint fall} {
      if {![dict exists $arc $table values]} {
        report 0 "$name $type $clock has no $table"
        continue
      }
      if {$type eq "setup_rising"} {
        set slack [slack_of -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay max]
        set timed [expr {$slack eq "" ? "" : $period - $slack}]
      } else {
        set slack [slack_of -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay min]
        set timed [expr {$slack eq "" ? "" : -$slack}]
      }
      compare constraint "$name $type $clock $edge" [lindex [dict get $arc $table values] 0] $timed
    }
  }
}

# Read a table at a load between its first and last points
proc interpolate {index values load} {
  foreach low [lrange $index 0 end-1] high [lrange $index 1 end] low_value [lrange $values 0 end-1] high_value [lrange $values 1 end] {
    if {$load >= $low && $load <= $high} {
      return [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
    }
  }
  return ""
}

# Compare clock to output at loads of 5, 20 and 80 fF. The model's pin capacitance holds the wire from
# the output's driver to its pin, and the chip adds it to the load, so the table is read at their sum.
# Read the parasitics again after each load, because a load set after them is timed wrongly until then.
foreach load {0.005 0.02 0.08} {
  set_load $load $outputs
  read_spef $::env(SPEF)
  puts "check: liberty $corner: clock to output at $load pF"
  foreach clock {clk aclk} {
    set period [get_property [get_clocks $clock] period]
    set_output_delay 0 -clock $clock $outputs
    foreach arc $arcs {
      if {![dict exists $arc related] || [dict get $arc related] ne $clock || [dict get $arc type] ne "rising_edge"} {
        continue
      }
      set name [dict get $arc pin]
      dict set found $name 1
      foreach {table edge} {cell_rise rise cell_fall fall} {
        if {![dict exists $arc $table index]} {
          report 0 "$name rising_edge $clock has no $table"
          continue
        }
        set total [expr {$load + [dict get $pin_capacitance $name]}]
        set value [interpolate [dict get $arc $table index] [dict get $arc $table values] $total]
        if {$value eq ""} {
          continue
        }
        set slack [slack_of -from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay max]
        set timed [expr {$slack eq "" ? "" : $period - $slack}]
        compare output "$name rising_edge $clock $edge at $load pF" $value $timed
      }
    }
  }
}
report [expr {$compared > 0}] "$compared values compared"
foreach {kind title tolerance_kind} {constraint "setup and hold" constraint output "clock to output below" output above "clock to output above" constraint} {
  lassign [dict get $worst $kind] difference label
  report 1 [format "%s: worst %.1f ps apart (%s), tolerance %.1f ps" $title [expr {$difference * 1e3}] $label \
    [expr {[dict get $tolerance $tolerance_kind] * 1e3}]]
}

# Find ports with timed paths but no arc in the model
set missing {}
foreach clock {clk aclk} {
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port [concat $inputs $outputs] {
    set name [get_name $port]
    if {[dict exists $found $name]} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    if {[slack_of $direction $port -path_delay max] ne ""} {
      lappend missing $name
      dict set found $name 1
    }
  }
}
report [expr {[llength $missing] == 0}] "[dict size $found] ports with arcs, [llength $missing] timed ports without one [lrange $missing 0 4]"

if {$failures} {
  puts "FAIL: liberty $corner: $failures failures"
  exit 1
}
puts "check: liberty $corner: passed"
