# Pin placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

source $::env(PROJECT_FLOW)/queries.tcl
set macros [find_srams $block]

# Place the ports of each pin order line along its span
set placed [dict create]
foreach line [read_pin_order $::env(PIN_ORDER)] {
  set ports [lassign $line edge first last]
  set vertical [expr {$edge in {west east}}]

  set names [expand_ports $ports]
  lassign [pin_span $block $macros $edge $first $last] low high

  # Spread the ports evenly, at least two tracks apart
  set pitch [expr {($high - $low) / ([llength $names] + 1)}]
  if {$pitch < round(0.96 * $micron)} {
    error "Pins: [llength $names] ports on the $edge edge need more than the [expr {($high - $low) / double($micron)}] um from $first to $last"
  }
  set layer [expr {$vertical ? "Metal3" : "Metal2"}]
  set size [expr {$vertical ? {1.0 0.2} : {0.2 1.0}}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "Pins: the $edge edge from $first to $last names no port $name"
    }
    if {[dict exists $placed $name]} {
      error "Pins: $name is listed twice"
    }
    incr index
    set position [expr {($low + $index * $pitch) / double($micron)}]
    switch $edge {
      west {
        set location [list 0 $position]
      }
      east {
        set location [list [expr {[$die xMax] / double($micron)}] $position]
      }
      south {
        set location [list $position 0]
      }
      north {
        set location [list $position [expr {[$die yMax] / double($micron)}]]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $name $edge
  }
  puts [format "Pins: %3d on the %-5s edge from %8.2f to %8.2f um, %.2f um apart" [llength $names] $edge \
    [expr {$low / double($micron)}] [expr {$high / double($micron)}] [expr {$pitch / double($micron)}]]
}

# Check that every port has a place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$term getName]]} {
    error "Pins: [$term getName] is missing from the pin order"
  }
}
