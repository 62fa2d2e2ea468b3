# Spare-cell faults for the routed check

source [file join [file dirname [file normalize [info script]]] .. flow spare_plan.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]

# Collect the clusters by name
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] < 2} {
  puts "FAIL: fault: [dict size $clusters] spare clusters in $::env(ODB)"
  exit 1
}

# Free the spares and their nets from repair's do-not-touch mark, which a layout that places its
# spares before the tree keeps, since the database refuses to rewire such a cell or net
dict for {cluster insts} $clusters {
  foreach inst $insts {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

# Note the spares that a metal fix took into use
set used_clusters [dict create]
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {[spare_in_use $inst]} {
      dict lappend used_clusters $cluster $inst
    }
  }
}

# Remove the first cluster with no spare in use whole, so that no fix net loses its driver
set names [lsort [dict keys $clusters]]
set removed [lindex [lsearch -all -inline -not -regexp $names "^([join [dict keys $used_clusters] |])\$"] 0]
foreach inst [dict get $clusters $removed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "Fault: removed cluster $removed"

# Leave the A input of the first inverter of the last cluster floating
set floating [lindex $names end]_inv_1_0
set iterm [[$block findInst $floating] findITerm A]
$iterm disconnect
puts "Fault: $floating/A left floating"

# On a layout with a metal fix, tie an input of the first spare in use to another cluster's tie cell
set last [lindex $names end]
foreach cluster [lsort [dict keys $used_clusters]] {
  if {$cluster eq $last} {
    continue
  }
  set inst [lindex [dict get $used_clusters $cluster] 0]
  set other [lindex [lsearch -all -inline -not -regexp $names "^($cluster|$removed|$last)\$"] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      $iterm disconnect
      $iterm connect [[[$block findInst ${other}_tielo_0] findITerm L_LO] getNet]
      puts "Fault: [$inst getName]/[[$iterm getMTerm] getName] of a spare in use tied to ${other}_tielo_0"
      break
    }
  }
  break
}

write_db $::env(BAD_ODB)
