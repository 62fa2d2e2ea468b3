# Clock fanout

# The tree builder buffers a level only where its segments reach the buffer distance, so a compact
# tree hangs every cluster on its root (run R27: clkbuf_0_aclk of the final drove 32 cluster
# buffers, with the kit's fanout limit at 8). Split each clock net over the limit by place into
# groups of at most 8 loads, each behind a buffer at its centre, until the driver is within it too.
source $::env(PROJECT_FLOW)/queries.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# Halve the loads across their longer side until each part is within the limit
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

set over {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "" && [llength [clock_loads $net]] > $fanout_limit} {
    lappend over $net
  }
}

set index 0
foreach net $over {
  set name [$net getName]
  set count [llength [clock_loads $net]]
  while {[llength [clock_loads $net]] > $fanout_limit} {
    foreach group [split_loads [clock_loads $net] $fanout_limit] {
      set pins [lmap load $group {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_fanout_$index -net_name clock_fanout_$index]
      [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
      incr index
    }
  }
  puts "Clock fanout: $name drove $count loads, now [llength [clock_loads $net]]"
}
puts "Clock fanout: $index buffers on [llength $over] clock nets over $fanout_limit loads"
