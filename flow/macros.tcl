# SRAM rows

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $micron)}]
set site_width [expr {round(0.48 * $micron)}]
# Rows B and C stand between the streets, so their gaps and a channel at their west end carry the
# wires from the engine street to the working banks of rows C and D. With 40 um gaps and no channel,
# global routing took those wires across the 2P macros. Rows A and D lie on the core's edges.
set street_gap [expr {round(60.0 * $micron)}]
set edge_gap [expr {round(40.0 * $micron)}]
set west_channel [expr {round(100.0 * $micron)}]
set supply_gap [expr {4 * $row_height}]

# Find each SRAM by its wrapper's instance path
source $::env(PROJECT_FLOW)/queries.tcl
set macros [find_srams $block]
puts "Macros: found [dict size $macros]"

# List the rows from south to north, west to east.
# The SRAM pins lie on the south edge of the unrotated macro, so MX turns them north.
set rows {
  A MX {u_engine.u_bank0 u_engine.u_tables.u_twiddle0 u_engine.u_tables.u_corr0 u_engine.u_tables.u_corr1}
  B R0 {u_engine.u_bank1 u_engine.u_tables.u_twiddle1 u_engine.u_tables.u_corr2 u_recbuf.u_bank3}
  C MX {u_engine.u_bank2 u_recbuf.u_bank0 u_recbuf.u_bank1 u_phasor.u_table0}
  D R0 {u_engine.u_bank3 u_recbuf.u_bank2 u_phasor.u_table1}
}

# Check that every SRAM has a place and every place an SRAM
set listed {}
foreach {row orient paths} $rows {
  lappend listed {*}$paths
}
foreach path $listed {
  if {![dict exists $macros $path]} {
    error "Macros: no SRAM at $path"
  }
}
foreach path [dict keys $macros] {
  if {$path ni $listed} {
    error "Macros: SRAM $path has no place in the rows"
  }
}

# Size the streets: four rows as tall as a working bank, two equal streets, and the supply gap between B and C
set row_depth [[[dict get $macros u_engine.u_bank0] getMaster] getHeight]
set street [expr {([$core dy] - 4 * $row_depth - $supply_gap) / 2}]
set street [expr {($street / $row_height) * $row_height}]
set back_b [expr {[$core yMin] + 2 * $row_depth + $street}]
set back_b [expr {[$core yMin] + (($back_b - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set back_c [expr {$back_b + $supply_gap}]
puts "Macros: streets [expr {$street / double($micron)}] um, rows B and C back to back at [expr {$back_b / double($micron)}] um"

# Place each row against its back edge: A on the core's south edge, D on its north edge
foreach {row orient paths} $rows {
  set x [$core xMin]
  set gap $edge_gap
  if {$row in {B C}} {
    set x [expr {$x + $west_channel}]
    set gap $street_gap
  }
  foreach path $paths {
    set inst [dict get $macros $path]
    set master [$inst getMaster]
    switch $row {
      A {
        set y [$core yMin]
      }
      B {
        set y [expr {$back_b - [$master getHeight]}]
      }
      C {
        set y $back_c
      }
      D {
        set y [expr {[$core yMax] - [$master getHeight]}]
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    puts [format "Macros: row %s %-30s %-32s %s at %.2f %.2f" $row $path [$master getName] $orient \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    set x [expr {$x + [$master getWidth] + $gap}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  }
  set east [expr {$x - $gap}]
  if {$east > [$core xMax]} {
    error "Macros: row $row ends at [expr {$east / double($micron)}] um, beyond the core"
  }
}

# Check that no SRAM enters the keep-out
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach {path inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      error "Macros: $path overlaps the keep-out"
    }
  }
}

# Keep cells out of the supply gap between rows B and C, and out of the gaps between SRAMs over the
# row's full depth, which are for wires and would otherwise hold short rows that no TopMetal1 strap crosses
odb::dbBlockage_create $block [$core xMin] $back_b [$core xMax] $back_c
foreach {row orient paths} $rows {
  set south [$core yMax]
  set north [$core yMin]
  foreach path $paths {
    set box [[dict get $macros $path] getBBox]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
  }
  for {set index 1} {$index < [llength $paths]} {incr index} {
    set west [[dict get $macros [lindex $paths [expr {$index - 1}]]] getBBox]
    set east [[dict get $macros [lindex $paths $index]] getBBox]
    odb::dbBlockage_create $block [$west xMax] $south [$east xMin] $north
  }
  set first [[dict get $macros [lindex $paths 0]] getBBox]
  if {[$first xMin] > [$core xMin]} {
    odb::dbBlockage_create $block [$core xMin] $south [$first xMin] $north
  }
}

# Fix the SRAMs, so that the macro placer leaves them
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}
