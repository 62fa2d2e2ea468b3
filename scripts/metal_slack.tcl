# Slack of the paths that a metal fix touches

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/queries.tcl
package require json
load_design 6_final.odb 6_final.sdc
read_corner_spef $::env(RESULTS_DIR)/6_final.spef $::env(SLACK_PREFIX)
set block [ord::get_db_block]

# Read the pins that the fix joins: the drivers of the nets it taps and the register inputs it moves
set stream [open $::env(METAL_EDITS)]
set edits [json::json2dict [read $stream]]
close $stream
set pins [dict create]
foreach gate [dict get $edits gates] {
  foreach reference [dict values [dict get $gate inputs]] {
    lassign $reference kind name pin
    if {$kind eq "pin"} {
      dict set pins "$name/$pin" "tapped net's driver"
    }
  }
}
foreach flop [dict get $edits flops] {
  foreach reference [dict values [dict get $flop inputs]] {
    lassign $reference kind name pin
    if {$kind eq "pin"} {
      dict set pins "$name/$pin" "tapped net's driver"
    }
  }
}
foreach move [dict get $edits moves] {
  dict set pins "[dict get $move instance]/[dict get $move pin]" "changed register input"
}

# Add the pins of the spares in use, which drive the nets named for the fix
foreach net [$block getNets] {
  if {![string match $::env(METAL_TAG)_* [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]" "spare output"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
      dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" "register input on a fix net"
    }
  }
}

# Give the worst setup slack at the slow corner and the worst hold slack at the fast corner of the
# paths through each pin
proc path_slack {pin corner delay} {
  set worst ""
  foreach path [find_timing_paths -through [get_pins $pin] -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  format "%+.3f" $worst
}
puts [format "Metal slack: %-48s %-28s %9s %9s" pin role "setup slow" "hold fast"]
foreach pin [lsort [dict keys $pins]] {
  if {[get_pins -quiet $pin] eq ""} {
    puts [format "Metal slack: %-48s %-28s %9s %9s" $pin [dict get $pins $pin] "no pin" "no pin"]
    continue
  }
  puts [format "Metal slack: %-48s %-28s %9s %9s" $pin [dict get $pins $pin] \
    [path_slack $pin slow max] [path_slack $pin fast min]]
}
puts "Metal slack: [dict size $pins] pins, design worst setup [format %+.3f [sta::worst_slack -corner slow -max]] ns (slow),\
  hold [format %+.3f [sta::worst_slack -corner fast -min]] ns (fast)"
