# Mode constraints for hand-off

read_db $::env(ODB)

# Load every corner, so that the reference registers suit all of them
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# Read the parasitics before the constraints, because the clock arrival is measured while they are read
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# Read the constraints with propagated clocks
set clock_tree_built 1
puts "views: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL: $::env(SDC) does not read: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# Read the parasitics again, because a load set after them is timed wrongly until then
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# Report the worst slack of each corner
foreach corner {slow fast typ} {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  puts [format "slack: %s %s setup %.4f hold %.4f" $::env(MODE) $corner $setup $hold]
}

# Write the constraints with every value resolved
if {$::env(SDC_OUT) ne ""} {
  write_sdc -no_timestamp $::env(SDC_OUT)
  puts "views: wrote $::env(SDC_OUT)"
}
