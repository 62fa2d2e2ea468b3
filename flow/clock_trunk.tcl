# Clock trunk from the clk pin

# The tree builder roots the clk tree at the middle of its sinks and leaves the wire from the west
# pin to there, about 1.8 mm, to the chip's driver, with at most one repeater. Put a root buffer beside
# the pin, so that the chip drives one buffer input, and a repeater wherever a trunk wire runs
# farther than the reach, so that the root's input slew stays inside the limit.
source $::env(PROJECT_FLOW)/queries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_reach [expr {600 * $dbu}]
set trunk_master sg13g2_buf_16

# Place the root buffer just inside the core, level with the pin
set port [$block findBTerm clk]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + 2 * $dbu) / double($dbu)}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $trunk_master -net [get_nets [[$port getNet] getName]] -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_root
set root [[lindex [[$port getNet] getITerms] 0] getInst]

# Follow the trunk to the tree builder's root buffer, the first with more than one load, and give
# each load beyond the reach repeaters at even steps along its L-shaped path
set net [[$root findITerm X] getNet]
set repeaters 0
while {$net ne "NULL"} {
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set steps [expr {int(ceil($length / double($trunk_reach))) - 1}]
    # Insert from the load backwards, each new buffer then driving the one after it
    set target $iterm
    for {set step $steps} {$step >= 1} {incr step -1} {
      set along [expr {$step * $length / double($steps + 1)}]
      set run_x [expr {abs($load_x - $driver_x)}]
      if {$along <= $run_x} {
        set x [expr {$driver_x + ($load_x > $driver_x ? 1 : -1) * $along}]
        set y $driver_y
      } else {
        set x $load_x
        set y [expr {$driver_y + ($load_y > $driver_y ? 1 : -1) * ($along - $run_x)}]
      }
      set pin [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
      insert_buffer -buffer_cell $trunk_master -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_trunk_$repeaters -net_name clk_trunk_$repeaters
      set target [[[net_driver [$target getNet]] getInst] findITerm A]
      incr repeaters
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set next [[lindex $loads 0] getInst]
  if {![is_buffer $next]} {
    break
  }
  set net [[$next findITerm X] getNet]
}
puts "Clock trunk: root buffer beside the clk pin and $repeaters repeaters"
