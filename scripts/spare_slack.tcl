# Setup slack by unit

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/queries.tcl
load_design 6_final.odb 6_final.sdc
read_corner_spef $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_slack
puts "Slack: parasitics from $::env(RESULTS_DIR)/6_final.spef, capacitance times 1.12 at the slow corner"

# Collect the slow corner's setup slack at every register data input, by unit
set slacks [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == input && !is_clock"] {
  set name [get_full_name $pin]
  if {![string match */D $name]} {
    continue
  }
  set unit [lindex [split $name /] 0]
  if {[string match u_peak/u_pair/* $name]} {
    set unit u_pair
  }
  set slack [get_property $pin slack_max]
  if {abs($slack) < 1e6} {
    dict lappend slacks $unit $slack
  }
}

# Report the worst, the 5th percentile and the median of each unit, and the inputs with less slack
# than a fix at the clusters' reach needs
set needed $::env(SLACK_NEEDED)
puts [format "%-12s %6s %8s %8s %8s %8s" unit inputs worst 5th median "< $needed"]
set changed {}
set short 0
set total 0
foreach unit [lsort [dict keys $slacks]] {
  set values [lsort -real [dict get $slacks $unit]]
  set count [llength $values]
  set below 0
  foreach value $values {
    if {$value < $needed} {
      incr below
    }
  }
  puts [format "%-12s %6d %8.3f %8.3f %8.3f %8d" $unit $count [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] $below]
  if {$unit in {u_peak u_pair u_regfile}} {
    lappend changed [lindex $values 0]
    incr short $below
    incr total $count
  }
}
if {[llength $changed] == 0} {
  puts "SLACK FAIL: no register input in the peak, pairing or register units"
  exit 1
}
set worst [tcl::mathfunc::min {*}$changed]
puts [format "Slack: worst of the peak, pairing and register units %.3f ns, %d of their %d register inputs below %s ns" $worst $short $total $needed]
set stream [open $::env(RESULTS_DIR)/6_final_unit_slack.txt w]
puts $stream $worst
close $stream
