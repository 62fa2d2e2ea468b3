# Far clock sinks

# The tree builder hangs some registers straight on upper branches, whose wires run over 1 mm
# (run R2: 20 clock pins over the 150 ps slew limit, up to 387 ps). Give each clock pin that lies
# more than 150 um from its driver a buffer of its own beside it.
source $::env(PROJECT_FLOW)/queries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {150 * $dbu}]
set far {}

# Take the clock gates too where the flow asks for it. The tree of release 2.0 hangs them on long
# branches of the tree that the builder makes for its non-register sinks.
set skipped {^sg13g2_(buf|inv|slgcp)}
if {[info exists ::env(CLOCK_LEAF_GATES)] && $::env(CLOCK_LEAF_GATES)} {
  set skipped {^sg13g2_(buf|inv)}
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp $skipped [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
}

set index 0
foreach entry $far {
  lassign $entry iterm x y
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_leaf_$index -net_name clock_leaf_$index
  incr index
}
puts "Clock leaves: $index clock pins more than 150 um from their driver, each given a buffer"
