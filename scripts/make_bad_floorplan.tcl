# Floorplan with known faults

# Plant four faults in a copy of the placed design, each of which the floorplan check must find
read_db $::env(ODB)
set block [ord::get_db_block]

# Turn the first working bank's pins away from the engine street, onto the core's south edge
set bank [$block findInst u_engine/u_bank0/u_macro]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "Fault: u_engine.u_bank0 turned to R0"

# Move one cell into the keep-out
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    puts "Fault: [$inst getName] moved into the keep-out"
    break
  }
}

# Move the peak stream's valid pin to the north edge
set bterm [$block findBTerm pk_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] $x [expr {[$die yMax] - 1000}] [expr {$x + 200}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "Fault: pk_valid moved to the north edge"

# Cut the grid's vias onto one phasor table's VDD! bars, leaving its Metal5 straps in place
set table [$block findInst u_phasor/u_table1/u_macro]
set bars {}
foreach geometry [[$table findITerm VDD!] getGeometries] {
  lassign $geometry layer bar
  if {[$layer getName] eq "Metal4"} {
    lappend bars $bar
  }
}
set vias {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "Metal4"} {
      continue
    }
    foreach bar $bars {
      if {[$box xMin] < [$bar xMax] && [$box xMax] > [$bar xMin] && [$box yMin] < [$bar yMax] && [$box yMax] > [$bar yMin]} {
        lappend vias $box
        break
      }
    }
  }
}
foreach via $vias {
  odb::dbSBox_destroy $via
}
puts "Fault: [llength $vias] Metal5 to Metal4 vias cut over the [llength $bars] VDD! bars of u_phasor.u_table1"

write_db $::env(BAD_ODB)
