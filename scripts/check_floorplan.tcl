# Floorplan and scan check

source [file join [file dirname [file normalize [info script]]] .. flow queries.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow spare_plan.tcl]

set failures 0

# Find the scan inputs and output ports that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $iterm
      } elseif {$pin eq "A" && [is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Read the design and the flow's settings
foreach name {ODB PIN_ORDER FLOW_CONFIG REV} {
  if {![info exists ::env($name)]} {
    puts "FAIL: setting: $name is not given"
    exit 1
  }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  puts "FAIL: setting: STAGE is $stage, not placed or routed"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
puts "check: reading $::env(ODB), revision $::env(REV)"

# Check the outline: 1.6 to 1, wide east-west
set ratio [expr {[$die dx] / double([$die dy])}]
report [expr {abs($ratio - 1.6) <= 0.005}] outline [format "%.2f x %.2f um, %.4f to 1" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $ratio]

# Find the keep-out, the hard placement blockage in the northeast corner
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  report 0 keep-out "no placement blockage in the northeast corner"
  set keepout [odb::new_Rect 0 0 0 0]
} else {
  set wide [expr {[$keepout dx] >= [$die dx] / 5 && [$keepout dx] < [$die dx] / 5 + round(0.48 * $micron)}]
  set tall [expr {[$keepout dy] >= [$die dy] / 4 && [$keepout dy] < [$die dy] / 4 + round(3.78 * $micron)}]
  report [expr {$wide && $tall}] keep-out [format "%.2f x %.2f um, the outline's fifth by quarter is %.2f x %.2f um" \
    [expr {[$keepout dx] / $micron}] [expr {[$keepout dy] / $micron}] [expr {[$die dx] / 5 / $micron}] [expr {[$die dy] / 4 / $micron}]]
}

# Hold a routed revision to the frozen outline, exactly in database units
if {$stage eq "routed"} {
  # Outline fixed at RTL freeze (run R5), in um
  set frozen [dict create \
    die {0.00 0.00 2366.40 1479.24} \
    core {10.08 11.34 2356.32 1466.64} \
    keep-out {1893.12 1107.54 2366.40 1479.24}]

  foreach {name box} [list die $die core $core keep-out $keepout] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set expected [lmap value [dict get $frozen $name] {expr {round($value * $micron)}}]
    report [expr {$corners eq $expected}] outline [format "%s (%.2f, %.2f) to (%.2f, %.2f) um, frozen (%.2f, %.2f) to (%.2f, %.2f) um" \
      $name {*}[lmap value $corners {expr {$value / $micron}}] {*}[dict get $frozen $name]]
  }
}

# Check that the keep-out holds no cell, row, pin, wire or supply shape, and blocks routing on every layer
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
report [expr {[llength $intruders] == 0}] keep-out "[llength $intruders] cells inside [lrange $intruders 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout]} {
    incr rows
  }
}
report [expr {$rows == 0}] keep-out "$rows rows inside"
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout]} {
        lappend pins [$bterm getName]
      }
    }
  }
}
report [expr {[llength $pins] == 0}] keep-out "[llength $pins] pins inside [lrange $pins 0 4]"
set supply_shapes 0
set wire_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout]} {
        incr supply_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach_wire_shape $wire shape {
      if {[overlaps [$shape getBox] $keepout]} {
        incr wire_shapes
      }
    }
  }
}
report [expr {$supply_shapes == 0}] keep-out "$supply_shapes supply shapes inside"
report [expr {$wire_shapes == 0}] keep-out "$wire_shapes signal wire shapes inside"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $blocked} {
    lappend unblocked $layer
  }
}
report [expr {[llength $unblocked] == 0}] keep-out "routing blocked on [lsort -unique $blocked], open on {$unblocked}"

# Find the SRAMs and check that they lie legally in the core
set macros [find_srams $block]
report [expr {[dict size $macros] == 15}] macros "[dict size $macros] SRAMs"
dict for {path inst} $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set clear 1
  dict for {other other_inst} $macros {
    if {$other ne $path && [overlaps $box [$other_inst getBBox]]} {
      set clear 0
    }
  }
  if {[overlaps $box $keepout]} {
    set clear 0
  }
  report [expr {$inside && $on_grid && $clear && [$inst isFixed]}] macros "$path [$inst getPlacementStatus], inside the core $inside, on the grid $on_grid, clear of others and the keep-out $clear"
}

# Check that each SRAM keeps its supply bars upright and faces its signal pins onto a street,
# which means at least 100 um of core in front of them, clear of other SRAMs and the keep-out
set depth [expr {round(100 * $micron)}]
dict for {path inst} $macros {
  set box [$inst getBBox]
  set pin_y 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2}]
      incr pin_count
    }
  }
  set north [expr {$pin_y / max($pin_count, 1) > ([$box yMin] + [$box yMax]) / 2}]
  if {$north} {
    set front [odb::new_Rect [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    set front [odb::new_Rect [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  }
  set open [expr {[$front yMin] >= [$core yMin] && [$front yMax] <= [$core yMax] && ![overlaps $front $keepout]}]
  dict for {other other_inst} $macros {
    if {$other ne $path && [overlaps $front [$other_inst getBBox]]} {
      set open 0
    }
  }
  set upright [expr {[$inst getOrient] in {R0 MX MY R180}}]
  report [expr {$open && $upright}] orientation "$path [$inst getOrient], pins [expr {$north ? "north" : "south"}], street in front $open"
}

# Check that every cell and rail reaches the grid of its net.
# The tool's warnings name each unconnected shape, hundreds for one floating rail, so they are
# silenced here and read back from its error file instead.
puts "check: supply: tracing VDD and VSS"
suppress_message PSM 38
suppress_message PSM 39
close [file tempfile errors_file]
foreach net_name {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net_name -error_file $errors_file} result]}]
  set cells {}
  set shapes 0
  if {[file exists $errors_file]} {
    set errors [open $errors_file]
    while {[gets $errors line] >= 0} {
      if {[regexp {srcs: inst:(\S+)} $line -> name]} {
        lappend cells $name
      } elseif {[string match "violation type: Unconnected shape*" $line]} {
        incr shapes
      }
    }
    close $errors
    file delete $errors_file
  }

  # Name the SRAMs, and the rows and span of the cells, that are off the grid
  set srams {}
  set rows {}
  set row_cells {}
  set west [$die xMax]
  set east [$die xMin]
  foreach name $cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      dict for {path sram} $macros {
        if {$sram eq $inst} {
          lappend srams $path
        }
      }
      continue
    }
    lappend row_cells $name
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax] && [overlaps $box $row_box]} {
        lappend rows [format "%s (y %.2f um)" [$row getName] [expr {[$row_box yMin] / $micron}]]
      }
    }
  }
  set rows [lsort -unique $rows]
  if {$connected} {
    report 1 supply "$net_name grid reaches every cell, rail and SRAM"
  } else {
    set message "$net_name: [llength $cells] cells and $shapes shapes off the grid ($result)"
    if {[llength $srams]} {
      append message ", SRAMs $srams"
    }
    if {[llength $row_cells]} {
      set where [expr {[llength $rows] ? [join [lrange $rows 0 4] ", "] : "no row"}]
      append message [format ", cells in %s from x %.2f to %.2f um, %s" $where \
        [expr {$west / $micron}] [expr {$east / $micron}] [lrange $row_cells 0 4]]
    }
    report 0 supply $message
  }
}

# Collect the Metal4 to Metal5 vias of each net
set grid_vias [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal4"} {
        dict lappend grid_vias $net_name $box
      }
    }
  }
}

# Check that each SRAM supply pin is on its net and every Metal4 bar of it carries a via of that net
set supply_faults 0
dict for {path inst} $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set local_vias($net_name) {}
    foreach via [dict get $grid_vias $net_name] {
      if {[overlaps $via $box]} {
        lappend local_vias($net_name) $via
      }
    }
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    lappend pins $pin
    set expected [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      report 0 supply "$expected: $path $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      incr supply_faults
      continue
    }
    set bars 0
    set open 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer bar
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      incr bars
      set touched 0
      foreach via $local_vias($expected) {
        if {[overlaps $via $bar]} {
          set touched 1
          break
        }
      }
      if {!$touched} {
        incr open
      }
    }
    if {$bars == 0 || $open > 0} {
      report 0 supply "$expected: $path $pin has $open of $bars Metal4 bars off the grid"
      incr supply_faults
    }
  }
  if {[lsort $pins] ne {VDD! VDDARRAY! VSS!}} {
    report 0 supply "$path has supply pins {[lsort $pins]}, not VDD! VDDARRAY! VSS!"
    incr supply_faults
  }
}
if {$supply_faults == 0} {
  report 1 supply "[dict size $macros] SRAMs with VDD!, VDDARRAY! and VSS! on their nets, every Metal4 bar under a grid via"
}

# Measure utilization: cells without fill or decap over the core less the SRAMs and the keep-out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set macro_area 0.0
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
set keepout_in_core [expr {max(0, [$core xMax] - max([$keepout xMin], [$core xMin])) * double(max(0, [$core yMax] - max([$keepout yMin], [$core yMin])))}]
if {[$keepout dx] == 0} {
  set keepout_in_core 0.0
}
set free_area [expr {[$core dx] * double([$core dy]) - $macro_area - $keepout_in_core}]
set utilization [expr {100.0 * $cell_area / $free_area}]

set measured [format "%.1f%% (cells %.0f um2 over %.0f um2 of core less %.0f um2 of SRAMs and %.0f um2 of keep-out)" \
  $utilization [expr {$cell_area / $micron / $micron}] [expr {[$core dx] * double([$core dy]) / $micron / $micron}] \
  [expr {$macro_area / $micron / $micron}] [expr {$keepout_in_core / $micron / $micron}]]

# Hold a routed revision to a ceiling and no floor. The 51% with the base netlist fixed the outline
# at RTL freeze, and a smaller netlist of the same RTL in that outline is an outcome, not a miss.
# The ceiling of 56% leaves the final revision its 8% of growth.
if {$stage eq "routed"} {
  report [expr {$utilization <= 56.0}] utilization "$measured, 51% at freeze (50.9% routed, run R5), ceiling 56%"
}

# A placed design has no clock tree, hold buffers or timing repairs yet, which add 15 to 20% of the area.
# Its window runs from 50% less that growth and 2 points, up to 1 point below the routed figure
# that each revision was planned for (52% for the base, 56% for the final).
if {$stage eq "placed"} {
  set low [expr {50.0 / 1.2 - 2.0}]
  set high [expr {($::env(REV) eq "final" ? 56.0 : 52.0) - 1.0}]
  report [expr {$utilization >= $low && $utilization <= $high}] utilization [format "%s, placed window %.1f to %.1f%%" $measured $low $high]
}

# Check that global routing ended without overflow
if {$stage eq "routed"} {
  set overflow ""
  if {[info exists ::env(GRT_LOG)] && [file exists $::env(GRT_LOG)]} {
    set log [open $::env(GRT_LOG)]
    while {[gets $log line] >= 0} {
      regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)$} $line -> overflow
    }
    close $log
  }
  if {$overflow eq ""} {
    report 0 overflow "no global-route congestion total in [expr {[info exists ::env(GRT_LOG)] ? $::env(GRT_LOG) : {GRT_LOG, which is not set}}]"
  } else {
    report [expr {$overflow == 0}] overflow "$overflow global-route overflow after the last iteration"
  }
}

# Check each port's edge and span against the pin order
set listed [dict create]
foreach line [read_pin_order $::env(PIN_ORDER)] {
  set ports [lassign $line edge first last]
  set vertical [expr {$edge in {west east}}]
  lassign [pin_span $block $macros $edge $first $last] low high
  set wrong {}
  set count 0
  foreach name [expand_ports $ports] {
    dict set listed $name 1
    incr count
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend wrong $name
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      west {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
      }
      east {
        set on_edge [expr {[$box xMax] == [$die xMax] && [$box yMax] <= [$keepout yMin]}]
      }
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
      }
      north {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
      }
    }
    set position [expr {$vertical ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {!$on_edge || $position < $low || $position > $high} {
      lappend wrong $name
    }
  }
  report [expr {[llength $wrong] == 0}] pins "$count ports on the $edge edge between $first and $last, [llength $wrong] astray [lrange $wrong 0 4]"
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
report [expr {[llength $missing] == 0}] pins "[llength $missing] ports missing from the pin order [lrange $missing 0 4]"

# Check the routing layers: the flow's limit, pins and wires below it, supply pins on TopMetal1, nothing on TopMetal2
set top_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "(unset)"}]
report [expr {$top_layer eq "Metal5"}] layers "MAX_ROUTING_LAYER is $top_layer"
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report [expr {[llength $high_pins] == 0}] layers "[llength $high_pins] signal pins above Metal5"
report [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] layers "supply pins on [lsort -unique $supply_layers]"
set high_wires 0
set top_metal2 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach_wire_shape $wire shape {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
report [expr {$high_wires == 0}] layers "$high_wires signal wire shapes above Metal5"
report [expr {$top_metal2 == 0}] layers "$top_metal2 supply shapes on TopMetal2"

# Check that every flop is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    continue
  }
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain [$inst getName]
  }
}
report [expr {[llength $plain] == 0}] scan "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# Trace the chains from scan_in to scan_out: eight, each on one clock, chain 7 on aclk, every flop once
set scan_enable [[$block findBTerm scan_en] getNet]
set chained [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set clocks {}
  set length 0
  set ending ""
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names [expr {[string match *dbBTerm* $load] ? [$load getName] : [[$load getInst] getName]}]
      }
      set ending "[llength $loads] scan loads after $length flops ([lrange $names 0 3])"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ending [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained [$inst getName]]} {
      set ending "a loop at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    lappend clocks [clock_port_of [$inst findITerm CLK]]
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == 7 ? "aclk" : "clk"}]
  report [expr {$ending eq "scan_out\[$chain\]" && $clocks eq $expected}] scan "chain $chain: $length flops on {$clocks}, ends at $ending"
}
set unchained 0
set unenabled 0
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  set enable [[$inst findITerm SCE] getNet]
  while {$enable ne "NULL" && $enable ne $scan_enable} {
    set driver "NULL"
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    set enable [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
  }
  if {$enable eq "NULL"} {
    incr unenabled
  }
}
report [expr {$unchained == 0}] scan "$unchained scan flops in no chain"
report [expr {$unenabled == 0}] scan "$unenabled scan flops not enabled from scan_en"

# Hold the spare cells to the plan: clusters on the grid with the planned mix, clear of the
# keep-out areas, every input tied within the cluster, outputs free, flops out of the chains and
# clocked from a leaf net
set spare_expected [expr {[info exists ::env(SPARES)] && $::env(SPARES) ne ""}]
set metal_fix [expr {[info exists ::env(METAL_FIX)] && $::env(METAL_FIX) ne ""}]
set spares [dict create]
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    if {![regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> cluster]} {
      report 0 spares "[$inst getName] belongs to no cluster"
      continue
    }
    dict lappend spares $cluster $inst
  }
}
if {!$spare_expected} {
  report [expr {[dict size $spares] == 0}] spares "[dict size $spares] spare clusters in a layout planned without spares"
} else {
  # Expected mix, tie cells included
  set mix [dict create]
  foreach {master_name count} $::spare_mix {
    dict incr mix $master_name $count
  }
  lassign [spare_ties] low_pins tie_low high_pins tie_high
  dict set mix sg13g2_tielo $tie_low
  dict set mix sg13g2_tiehi $tie_high
  set mix_size [tcl::mathop::+ {*}[dict values $mix]]

  set grid [spare_grid $block]
  report [expr {[dict size $spares] == [llength $grid]}] spares "[dict size $spares] clusters, [llength $grid] grid points in the plan (pitch $::spare_pitch um)"

  set widest [expr {round([lindex $::spare_windows end] * $micron / 2)}]
  set keepouts [spare_keepouts $block]
  set complete {}
  set wrong_mix {}
  set astray {}
  set in_keepout {}
  foreach point $grid {
    lassign $point name x y
    if {![dict exists $spares $name]} {
      lappend wrong_mix "$name missing"
      continue
    }
    set found [dict create]
    set whole 1
    set extremes {1e18 -1e18 1e18 -1e18}
    foreach inst [dict get $spares $name] {
      dict incr found [[$inst getMaster] getName]
      set box [$inst getBBox]
      set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > $widest || abs(([$box yMin] + [$box yMax]) / 2 - $y) > $widest} {
        lappend astray [$inst getName]
        set whole 0
      }
      foreach area $keepouts {
        if {[overlaps $cell $area]} {
          lappend in_keepout [$inst getName]
          break
        }
      }

      # Track the extremes of x + y and x - y over the gates and buffers, which a fix wires to
      if {![regexp {^sg13g2_(sdf|tie)} [[$inst getMaster] getName]]} {
        set sum [expr {([$box xMin] + [$box xMax]) / 2 + ([$box yMin] + [$box yMax]) / 2}]
        set difference [expr {([$box xMin] + [$box xMax]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
        lassign $extremes sum_low sum_high difference_low difference_high
        set extremes [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
          [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
      }
    }
    set same 1
    foreach key [lsort -unique [concat [dict keys $found] [dict keys $mix]]] {
      if {![dict exists $found $key] || ![dict exists $mix $key] || [dict get $found $key] != [dict get $mix $key]} {
        set same 0
      }
    }
    if {!$same} {
      lappend wrong_mix $name
      set whole 0
    }
    if {$whole} {
      lappend complete [list $name {*}$extremes]
    }
  }
  report [expr {[llength $wrong_mix] == 0}] spares "[expr {[llength $grid] - [llength $wrong_mix]}] clusters of $mix_size cells with the planned mix, [llength $wrong_mix] without [join [lrange $wrong_mix 0 4] {, }]"
  report [expr {[llength $astray] == 0}] spares "[llength $astray] spare cells beyond [lindex $::spare_windows end] um windows around their grid points [lrange $astray 0 4]"
  report [expr {[llength $in_keepout] == 0}] spares "[llength $in_keepout] spare cells in the keep-out, a blockage, an SRAM halo of $::spare_halo um or a pin strip of $::spare_strip um [lrange $in_keepout 0 4]"

  # Largest distance from a standard cell to the farthest gate or buffer of its nearest complete
  # cluster, from the extremes of x + y and x - y of each cluster's gates and buffers
  set farthest 0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    set sum [expr {$cell_x + $cell_y}]
    set difference [expr {$cell_x - $cell_y}]
    foreach cluster $complete {
      lassign $cluster name sum_low sum_high difference_low difference_high
      set distance [expr {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  report [expr {[llength $complete] > 0 && $farthest <= $::spare_reach * $micron}] spares [format \
    "%d complete clusters, largest distance from a standard cell to the farthest gate or buffer of its nearest one %.1f um (%s), reach %.0f um" \
    [llength $complete] [expr {$farthest / $micron}] $farthest_cell $::spare_reach]

  # Inputs, outputs and clocks
  set untied {}
  set wrong_level {}
  set loaded {}
  set overloaded {}
  set off_leaf {}
  set port_leaf {}
  set port_flops [port_registers $block]
  set leaf_kinds [dict create]
  set flops 0
  set open_clocks 0
  set in_use {}
  dict for {name insts} $spares {
    foreach inst $insts {
      set master_name [[$inst getMaster] getName]
      # A spare that a metal fix took into use drives a load, and only its unused inputs stay tied
      set used [expr {$metal_fix && [spare_in_use $inst]}]
      if {$used} {
        lappend in_use "[$inst getName] ($master_name)"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$net eq "NULL"} {
            continue
          }
          set tie [string match sg13g2_tie* $master_name]
          set load_count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          if {!$tie && !$used && $load_count > 0} {
            lappend loaded [$inst getName]/$pin
          }
          if {$tie && $load_count > $::spare_tie_fanout} {
            lappend overloaded [$inst getName]
          }
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          incr flops
          # A layout that places its spares before the tree keeps their clock pins on the port's net
          # until then, and hangs them on leaves after it
          if {$stage eq "placed" && $net ne "NULL" && [lindex [clock_source $net] 0] eq "clk" && [net_driver $net] eq ""} {
            incr open_clocks
            continue
          }
          set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
          set leaf [expr {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] && [$net getSigType] eq "CLOCK"}]
          set sinks 0
          if {$leaf} {
            foreach other [$net getITerms] {
              if {$other eq $driver} {
                continue
              }
              incr sinks
              if {![string match sg13g2_sdf* [[[$other getInst] getMaster] getName]]} {
                set leaf 0
              }
              if {[dict exists $port_flops [[$other getInst] getName]]} {
                lappend port_leaf [$inst getName]
              }
            }
          }
          if {!$leaf || $sinks > $::spare_tie_fanout} {
            lappend off_leaf [$inst getName]
          } else {
            dict incr leaf_kinds [clock_leaf_kind $net]
          }
          continue
        }
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        # An input of a spare in use may take a fix net, or keep its own cluster's tie, never another's
        if {$used && $driver ne "" && ![string match spare_*_tie* [[$driver getInst] getName]]} {
          continue
        }
        if {$driver eq "" || ![string match ${name}_tie* [[$driver getInst] getName]]} {
          lappend untied [$inst getName]/$pin
          continue
        }
        set level [expr {[string match *tiehi* [[[$driver getInst] getMaster] getName]] ? "high" : "low"}]
        set planned [expr {$pin in $::spare_flop_high && [string match sg13g2_sdf* $master_name] ? "high" : "low"}]
        if {$level ne $planned && !$used} {
          lappend wrong_level [$inst getName]/$pin
        }
      }
    }
  }
  if {$metal_fix} {
    report [expr {[llength $in_use] > 0}] spares "[llength $in_use] spares in use by the metal fix: [join $in_use {, }]"
  }
  report [expr {[llength $untied] == 0}] spares "[llength $untied] spare inputs not tied by a tie cell of their cluster [lrange $untied 0 4]"
  report [expr {[llength $wrong_level] == 0}] spares "[llength $wrong_level] spare inputs tied to the wrong level [lrange $wrong_level 0 4] (flop $::spare_flop_high high, every other input low)"
  report [expr {[llength $overloaded] == 0}] spares "[llength $overloaded] tie cells over $::spare_tie_fanout pins [lrange $overloaded 0 4]"
  report [expr {[llength $loaded] == 0}] spares "[llength $loaded] spare outputs with a load [lrange $loaded 0 4]"
  report [expr {$flops > 0 && [llength $off_leaf] == 0}] spares "$flops spare flops, [llength $off_leaf] not on a clock-tree leaf net of at most $::spare_tie_fanout scan-flop sinks [lrange $off_leaf 0 4], $open_clocks on the clk port's net until the tree is built"
  report [expr {[llength $port_leaf] == 0}] spares "[llength $port_leaf] spare flops on a leaf net that clocks one of the [dict size $port_flops] port registers [lrange [lsort -unique $port_leaf] 0 4]"
  puts "check: spares: spare flops by leaf clock: [join [lmap {kind count} $leaf_kinds {string cat $count " " $kind}] {, }]"

  # Count the free spares that a metal fix could not wire without moving another net
  if {$stage eq "routed"} {
    set free [dict create]
    set free_count 0
    dict for {name insts} $spares {
      foreach inst $insts {
        if {![string match *_tie* [$inst getName]] && ![spare_in_use $inst]} {
          dict lappend free [[$inst getMaster] getName] $inst
          incr free_count
        }
      }
    }
    set covered [covered_spares $block $free]
    puts "check: spares: [dict size $covered] of $free_count free spares have a pin whose every Metal2 track is taken by another net"
  }
}

# Give the verdict
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
