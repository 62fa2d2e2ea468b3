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

# Remove the first cluster whole
set removed [lindex [lsort [dict keys $clusters]] 0]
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
set floating [lindex [lsort [dict keys $clusters]] end]_inv_1_0
set iterm [[$block findInst $floating] findITerm A]
$iterm disconnect
puts "Fault: $floating/A left floating"

write_db $::env(BAD_ODB)
