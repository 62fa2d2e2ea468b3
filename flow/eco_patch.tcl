# Functional ECO on a signed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/set_rc.tcl
source $::env(PROJECT_FLOW)/queries.tcl
set db [ord::get_db]
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Read the edits that scripts/eco_cones.py wrote
source $::env(ECO_EDITS)
puts "ECO patch: [llength $eco_cells] cells, [llength $eco_nets] nets, [llength $eco_reconnections] register inputs,\
  [llength $eco_removed_registers] registers to remove"

# Note every cell's place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Resolve every existing net before anything changes
proc existing_net {reference} {
  lassign $reference kind name pin
  if {$kind ne "pin"} {
    error "ECO patch: no rule for the net reference $reference"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch: instance $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO patch: $name/$pin has no net"
  }
  return [$iterm getNet]
}
set resolved [dict create]
foreach edit [concat $eco_connections $eco_reconnections] {
  set reference [lindex $edit 2]
  if {[lindex $reference 0] ne "net" && ![dict exists $resolved $reference]} {
    dict set resolved $reference [existing_net $reference]
  }
}

remove_fillers
global_route -start_incremental

# Create the new cells and nets
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO patch: no cell $master_name"
  }
  odb::dbInst_create $block $master $name
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
proc net_of {reference} {
  if {[lindex $reference 0] eq "net"} {
    return [[ord::get_db_block] findNet [lindex $reference 1]]
  }
  return [dict get $::resolved $reference]
}

# Wire the new cones, then move each changed register input onto its cone
set touched [dict create]
foreach edit $eco_connections {
  lassign $edit name pin reference
  set net [net_of $reference]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched [$net getName] $net
}
set orphans {}
foreach edit $eco_reconnections {
  lassign $edit name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  set net [net_of $reference]
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "ECO patch: $name/$pin moved to [$net getName]"
}

# Remove every cell left without a load, then its inputs' drivers in turn
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
# Nets go by name, since one net can come up twice and a destroyed net's handle is stale.
set removed_cells {}
proc sweep {nets} {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isSpecial] || [has_load $net]} {
      dict set ::touched [$net getName] $net
      continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL"} {
        error "ECO patch: [$inst getName] ([$master getName]) drives nothing now and is not a gate to remove"
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          $iterm disconnect
          lappend names [$input getName]
        }
      }
      lappend ::removed_cells "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}
sweep $orphans

# Close each removed register's scan chain around it, once nothing but the chain reads it.
# The flop's scan input then feeds the next flop, or the scan output, and the buffers between them go.
proc scan_successor {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      set found [concat $found [scan_successor [[$inst findITerm X] getNet]]]
    } else {
      error "ECO patch: [$inst getName]/[[$iterm getMTerm] getName] still reads a register to remove"
    }
  }
  return $found
}
foreach name $eco_removed_registers {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "ECO patch: register $name is not in the database"
  }
  set output [[$flop findITerm Q] getNet]
  set successor [scan_successor $output]
  if {[llength $successor] != 1} {
    error "ECO patch: $name feeds [llength $successor] scan inputs or outputs, not one"
  }
  set scan_in [[$flop findITerm SCD] getNet]
  $successor disconnect
  $successor connect $scan_in
  dict set touched [$scan_in getName] $scan_in
  set inputs {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial]} {
      lappend inputs $net
    }
  }
  lappend removed_cells "$name [[$flop getMaster] getName]"
  odb::dbInst_destroy $flop
  set fed [expr {[string match *dbBTerm* $successor] ? [$successor getName] : "[[$successor getInst] getName]/SCD"}]
  puts "ECO patch: $name removed, its scan input now feeds $fed"
  sweep [concat [list $output] $inputs]
}
puts "ECO patch: [llength $removed_cells] cells removed"
foreach entry $removed_cells {
  puts "ECO patch:   removed $entry"
}

# Place each new cell at the mean of the cells that it connects to, then legalize the new cells alone
proc mean_location {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed $before
set waiting {}
foreach cell $eco_cells {
  lappend waiting [$block findInst [lindex $cell 0]]
}
while {[llength $waiting] > 0} {
  set left {}
  foreach inst $waiting {
    set location [mean_location $inst $placed]
    if {$location eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] $location
  }
  if {[llength $left] == [llength $waiting]} {
    error "ECO patch: [llength $left] new cells connect to no placed cell"
  }
  set waiting $left
}
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "ECO patch: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "ECO patch: $moved cells of the signed database moved in legalization"
}
puts "ECO patch: [llength $eco_cells] new cells placed, no cell of the signed database moved"

# Route the nets whose pins changed, wires taken off first
remove_wires [dict values $touched]
puts "ECO patch: [dict size $touched] nets to route"
global_route -end_incremental

route_clean $::env(REPORTS_DIR)/6_1_eco_patch_drc.rpt "ECO patch"

# Fill the rows again and write the database that the final report reads
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO patch: [dict size $before] cells before, [llength [$block getInsts]] after, fill included"
