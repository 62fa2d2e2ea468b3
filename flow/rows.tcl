# Rows around the SRAMs and blockages

# Cut the rows 5 um clear of every SRAM, so that its pin edge stays open to the router
cut_rows -halo_width_x 5 -halo_width_y 5

# Replace a row by the parts of it west and east of an area
proc cut_row {block row area} {
  set box [$row getBBox]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set west_count [expr {([$area xMin] - $row_x) / $spacing}]
  set east_x [expr {$row_x + (([$area xMax] - $row_x + $spacing - 1) / $spacing) * $spacing}]
  set east_count [expr {([$box xMax] - $east_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$west_count > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_count $spacing
  }
  if {$east_count > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_count $spacing
  }
}

# Cut the rows under every hard placement blockage: the keep-out, the supply gap and the gaps between SRAMs
set block [ord::get_db_block]
set cut_count 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} {
      continue
    }
    cut_row $block $row $area
    incr cut_count
  }
}
puts "Rows: cut $cut_count rows at placement blockages, [llength [$block getRows]] rows left"

# Cut the row under the keep-out as well, over the keep-out's width. Its upper rail lies on the
# keep-out's edge, where the grid trims it, so cells there would reach VSS only through each other.
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {[$blockage isSoft] || [$area xMax] != [$die xMax] || [$area yMax] != [$die yMax]} {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == [$area yMin] && [$box xMax] > [$area xMin]} {
      puts "Rows: cut [$row getName] under the keep-out"
      cut_row $block $row $area
    }
  }
}
