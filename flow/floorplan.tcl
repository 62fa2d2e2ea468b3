# Keep-out and scan flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $micron)}]
set site_width [expr {round(0.48 * $micron)}]

# Size the fuse-bank keep-out, a fifth of the outline's width by a quarter of its height, rounded out to sites and rows
set keepout_x0 [expr {[$die xMax] - [$die dx] / 5}]
set keepout_x0 [expr {[$core xMin] + (($keepout_x0 - [$core xMin]) / $site_width) * $site_width}]
set keepout_y0 [expr {[$die yMax] - [$die dy] / 4}]
set keepout_y0 [expr {[$core yMin] + (($keepout_y0 - [$core yMin]) / $row_height) * $row_height}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]
puts "Keep-out: [expr {$keepout_x0 / double($micron)}] [expr {$keepout_y0 / double($micron)}] to the northeast corner"

# Block placement; the rows are cut later with the others
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# Block routing on every layer the block uses
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Replace every flop by its scan twin before the grid is built, since scan_replace fails once it exists
scan_replace
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
puts "Scan: $scan_count scan flops"
