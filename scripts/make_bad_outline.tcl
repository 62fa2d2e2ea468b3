# Outline with a planted change

# Grow a copy of the routed design by one row to the north, a change the routed check must find
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $micron)}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Raise the north edges of the die and the core
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $row_height}]]
puts [format "Fault: die and core grown by %.2f um to the north" [expr {$row_height / double($micron)}]]

# Move the keep-out's placement blockage north with the corner
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] + $row_height}] [$box xMax] [expr {[$box yMax] + $row_height}]
    odb::dbBlockage_destroy $blockage
    puts "Fault: keep-out moved north by one row"
  }
}

# Move its routing obstructions with it
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $row_height}] [$box xMax] [expr {[$box yMax] + $row_height}]
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $::env(BAD_ODB)
