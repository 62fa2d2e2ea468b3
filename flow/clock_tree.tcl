# Clock tree preparation

# Estimate wires with the layer parasitics of the extracted layout
source $::env(PROJECT_FLOW)/set_rc.tcl

# Take the SRAM clock pins off the tree before it is built. The tree builder would otherwise balance
# them with the registers by chains of delay buffers, which the SRAM clock step undoes by feeding
# each macro from an earlier point of the tree, so the chains only burn power.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr count
    }
  }
}
puts "Clock tree: $count SRAM clock pins left open for the SRAM clock step"
