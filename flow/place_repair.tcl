# Setup repair at placement

# Estimate wires with the layer parasitics of the extracted layout
source $::env(PROJECT_FLOW)/set_rc.tcl

# Share tie cells before repair
source $::env(PROJECT_FLOW)/share_ties.tcl

# Place each output's buffer at its pin, as a sg13g2_buf_4 at least, and leave tied outputs alone
# A timing model lumps the wire from an output's buffer to its pin into the pin's capacitance and
# leaves out its resistance. Placement had put the buffers up to 214 um from their pins, and the slow
# model's clock to output on s_axi_rresp[0] came 115 ps under the routed netlist's (run R8). With the
# buffer at the pin, the long wire lies inside the block, where the model times it.
source $::env(PROJECT_FLOW)/queries.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    error "Outputs: [$bterm getName] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  if {[[$buffer getMaster] getWidth] < [$output_master getWidth]} {
    $buffer swapMaster $output_master
  }
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "Outputs: $moved output buffers placed at their pins"
detailed_placement
estimate_parasitics -placement
repair_design

# Name every buffer in a run of four or more rebuffers, each the only load of the one before.
# repair_timing strings such runs (49 long were seen) on a side path and then fails on that path.
proc rebuffer_runs {} {
  set next [dict create]
  set fed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [string match rebuffer* [lindex [split [$load getName] /] end]]} {
      dict set next $inst $load
      dict set fed $load 1
    }
  }
  set names {}
  foreach head [dict keys $next] {
    if {[dict exists $fed $head]} {
      continue
    }
    set run [list $head]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= 4} {
      foreach inst $run {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# Repair setup before the clock tree, so that placed timing is judged on a repaired netlist; hold waits for the tree.
# Each pass works on the worst fifth of the failing endpoints, which gains most of the slack at a third of the time.
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 20 -match_cell_footprint

  # Take out the rebuffer runs, then legalize
  set names [rebuffer_runs]
  puts "Repair: pass $pass removes [llength $names] buffers in rebuffer runs"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  detailed_placement
}
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
