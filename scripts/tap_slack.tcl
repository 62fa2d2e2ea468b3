# Driver pins that a metal fix should not load

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/queries.tcl
load_design 6_final.odb 6_final.sdc
read_corner_spef $::env(RESULTS_DIR)/6_final.spef $::env(SLACK_PREFIX)
set block [ord::get_db_block]
set slack_needed $::env(SLACK_NEEDED)

# List every output pin that drives a signal net with less setup slack than a fix at the reach needs
set stream [open $::env(TAP_SLACK) w]
set count 0
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    incr checked
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack < $slack_needed} {
      puts $stream "[$inst getName] [[$iterm getMTerm] getName] [format %.3f $slack]"
      incr count
    }
  }
}
close $stream
if {$checked == 0} {
  error "Tap slack: no driver pin found"
}
puts "Tap slack: $count of $checked driver pins have less than $slack_needed ns of setup slack"
