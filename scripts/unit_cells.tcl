# Placed cell counts by unit

read_db $::env(ODB)
set block [ord::get_db_block]

# Sort every instance into its unit and kind; ties and the resizer's buffers are counted apart from the units
set counts [dict create]
set kinds {logic flops ties repair clock fill macros}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  set leaf [lindex [split $name /] end]
  if {[[$inst getMaster] isBlock]} {
    set kind macros
  } elseif {[regexp {^sg13g2_(fill|decap)} $master]} {
    set kind fill
  } elseif {[string match sg13g2_tie* $master]} {
    set kind ties
    set unit "(apart)"
  } elseif {[regexp {^(clkbuf|clkload|clkinv)} $leaf]} {
    set kind clock
    set unit "(apart)"
  } elseif {[regexp {^(fanout|wire|split|rebuffer|input|output|place|clone|hold|load_slew|max_length|gate_clone)\d+$} $leaf]} {
    set kind repair
    set unit "(apart)"
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    set kind flops
  } else {
    set kind logic
  }
  dict incr counts "$unit,$kind"
  dict incr counts "total,$kind"
}

# Print the table
set units {}
foreach key [dict keys $counts] {
  lappend units [lindex [split $key ,] 0]
}
puts [format "%-12s %7s %7s %7s %7s %7s %7s %7s %7s" unit placed logic flops ties repair clock fill macros]
foreach unit [lsort -unique $units] {
  set row {}
  set placed 0
  foreach kind $kinds {
    set count [expr {[dict exists $counts "$unit,$kind"] ? [dict get $counts "$unit,$kind"] : 0}]
    lappend row $count
    if {$kind ne "fill"} {
      incr placed $count
    }
  }
  puts [format "%-12s %7d %7d %7d %7d %7d %7d %7d %7d" $unit $placed {*}$row]
}
