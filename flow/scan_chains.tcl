# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8
set core_chains 7

source $::env(PROJECT_FLOW)/queries.tcl

# Sort the scan flops by clock, spares left out
set scan_enable [[$block findBTerm scan_en] getNet]
set flops(clk) {}
set flops(aclk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {$clock ni {clk aclk}} {
    error "Scan: [$inst getName] is clocked from '$clock', neither clk nor aclk"
  }
  lappend flops($clock) $inst
}
puts "Scan: [llength $flops(clk)] flops on clk, [llength $flops(aclk)] on aclk"

# Split the core clock's flops into vertical stripes of equal count, west to east
set ranked {}
foreach inst $flops(clk) {
  lassign [$inst getLocation] x y
  lappend ranked [list $x $y $inst]
}
set ranked [lsort -integer -index 0 $ranked]
set chains {}
set per_chain [expr {([llength $ranked] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $ranked [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
set ranked {}
foreach inst $flops(aclk) {
  lassign [$inst getLocation] x y
  lappend ranked [list $x $y $inst]
}
lappend chains [lsort -integer -index 0 $ranked]

# Order each stripe north along its west half and back south along its east half, since both ends are on the south edge
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set middle [lindex $members [expr {[llength $members] / 2}] 0]
  set north {}
  set south {}
  foreach member $members {
    if {[lindex $member 0] < $middle} {
      lappend north $member
    } else {
      lappend south $member
    }
  }
  set order [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 1 $south]]

  # Buffer the chain's input port and feed the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  [$in_buffer findITerm X] connect $in_net
  set pin [$scan_in getBBox]
  $in_buffer setLocation [$pin xMin] [$pin yMin]
  $in_buffer setPlacementStatus PLACED

  # Link each flop's output to the next flop's scan input, and enable all from scan_en
  set previous $in_net
  foreach member $order {
    set inst [lindex $member 2]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # Drive the chain's output port from the last flop through a buffer, and drop the tie cell that held it low
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $scan_out connect $out_net
  set net $tie_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_(tie|buf)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  set pin [$scan_out getBBox]
  $out_buffer setLocation [$pin xMin] [$pin yMin]
  $out_buffer setPlacementStatus PLACED
  puts "Scan: chain $chain holds [llength $order] flops"
}
