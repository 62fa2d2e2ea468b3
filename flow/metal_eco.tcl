# Metal-only ECO on a spare layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_START).odb $::env(METAL_START).sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_FLOW)/set_rc.tcl
source $::env(PROJECT_FLOW)/queries.tcl
source $::env(PROJECT_FLOW)/spare_plan.tcl
package require json
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tag $::env(METAL_TAG)

# Read the spare layout's extracted parasitics, for the slack of the nets that the fix taps
read_corner_spef $::env(METAL_SPEF) $::env(RESULTS_DIR)/6_1_metal
set slack_needed $::env(SLACK_NEEDED)

# Read the edits that scripts/metal_cones.py wrote
set stream [open $::env(METAL_EDITS)]
set edits [json::json2dict [read $stream]]
close $stream
set gates [dict get $edits gates]
set flops [dict get $edits flops]
set moves [dict get $edits moves]
puts "Metal ECO: [llength $gates] gates, [llength $flops] flops, [llength $moves] register inputs to move"

# Note every cell's master, place and orientation, and every net's wire
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# List the free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![string match *_tie* [$inst getName]] && ![spare_in_use $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  puts [format "Metal ECO:   %-20s %4d free" $master [llength $insts]]
}

# Note every net's wire as its opcodes and data, to show at the end that only the fix's nets changed
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return NULL
  }
  set code {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}
set wires [dict create]
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_code $net]
}

# Leave out the free spares with a pin that the router cannot reach without moving another net,
# and the spares refused by an earlier attempt of this stage
set covered [covered_spares $block $free]
set refused_file $::env(METAL_REFUSED)
set refused 0
if {[file exists $refused_file]} {
  set stream [open $refused_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne ""} {
      dict set covered $name 1
      incr refused
    }
  }
  close $stream
}
puts "Metal ECO: [dict size $covered] free spares left out, $refused of them refused by an earlier attempt and the others with a pin\
  whose every Metal2 track is taken"

proc cluster_of {inst} {
  regexp {^(spare_r[0-9]+_c[0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "Metal ECO: instance $name is not in the database"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "Metal ECO: $name has no pin $pin"
  }
  return $iterm
}

# Resolve the nets that the edits name on the signed layout before anything changes: a driver's
# output net ("pin") and the net now on a register input that moves ("dnet")
set existing [dict create]
foreach gate $gates {
  foreach reference [dict values [dict get $gate inputs]] {
    lappend references $reference
  }
}
foreach flop $flops {
  foreach reference [dict values [dict get $flop inputs]] {
    lappend references $reference
  }
}
foreach move $moves {
  lappend references [dict get $move source] [list dnet [dict get $move instance] [dict get $move pin]]
}
foreach reference $references {
  lassign $reference kind name pin
  if {$kind ni {pin dnet} || [dict exists $existing $reference]} {
    continue
  }
  set net [[find_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "Metal ECO: $name/$pin has no net"
  }
  dict set existing $reference $net
}

# Weigh a tapped net by its slack: a net with less setup slack than a fix at the clusters' reach
# needs pulls the gate that taps it four times as hard, to keep its stub short
proc anchor_weight {reference} {
  lassign $reference kind name pin
  if {$kind ne "pin"} {
    return 1
  }
  set slack [get_property [get_pins "$name/$pin"] slack_max]
  expr {$slack < $::slack_needed ? 4 : 1}
}

# Places that each new net connects to, known so far: its driver and its loads
set net_places [dict create]
proc reference_place {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin - dnet {
      return [list [center [find_inst $name]] [anchor_weight $reference]]
    }
    flop - net {
      # Spares of the same cone pull three times as hard as the nets they tap, to keep a cone together
      set key [list $kind $name]
      if {[dict exists $::net_places $key]} {
        return [list [dict get $::net_places $key] 3]
      }
    }
  }
  return {}
}

# Take the free spare of a master nearest a weighted mean of places. With a limit in database units,
# take none where the nearest stands at the limit or farther.
proc take_spare {master places {limit ""}} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach place $places {
    lassign $place point weight
    lassign $point x y
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set total [expr {$total + $weight}]
  }
  if {$total == 0} {
    error "Metal ECO: a $master has no known place to go near"
  }
  set x [expr {$sum_x / $total}]
  set y [expr {$sum_y / $total}]
  set best ""
  set best_distance 0
  set index 0
  foreach inst [dict get $::free $master] {
    if {[dict exists $::covered [$inst getName]]} {
      incr index
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  if {$limit ne "" && ($best eq "" || $best_distance >= $limit)} {
    return {}
  }
  if {$best eq ""} {
    error "Metal ECO: no free $master is left"
  }
  dict set ::free $master [lreplace [dict get $::free $master] $best_index $best_index]
  return [list $best [expr {$best_distance / double($::micron)}]]
}

# Place each flop first, near the nets that its data cone taps and the register inputs that the
# gates reading it reach
set gate_of [dict create]
foreach gate $gates {
  dict for {pin name} [dict get $gate outputs] {
    dict set gate_of [list net $name] $gate
  }
}
proc cone_places {reference seen} {
  upvar $seen visited
  if {[dict exists $visited $reference]} {
    return {}
  }
  dict set visited $reference 1
  if {[lindex $reference 0] in {pin dnet}} {
    return [list [reference_place $reference]]
  }
  if {![dict exists $::gate_of $reference]} {
    return {}
  }
  set places {}
  foreach input [dict values [dict get [dict get $::gate_of $reference] inputs]] {
    lappend places {*}[cone_places $input visited]
  }
  return $places
}
set spare_of [dict create]
foreach flop $flops {
  set register [dict get $flop register]
  set visited [dict create]
  set places {}
  foreach reference [dict values [dict get $flop inputs]] {
    lappend places {*}[cone_places $reference visited]
  }
  foreach gate $gates {
    if {[list flop $register Q] ni [dict values [dict get $gate inputs]]} {
      continue
    }
    foreach move $moves {
      if {[dict get $move source] in [lmap name [dict values [dict get $gate outputs]] {list net $name}]} {
        lappend places [list [center [find_inst [dict get $move instance]]] 1]
      }
    }
  }
  lassign [take_spare sg13g2_sdfrbpq_1 $places] inst distance
  dict set spare_of [list flop $register] $inst
  dict set net_places [list flop $register] [center $inst]
  puts [format "Metal ECO: %s takes %s, %.1f um from its mean" $register [$inst getName] $distance]
}

# Then each gate, once its inputs are placed, near its inputs and any register input it drives
set waiting $gates
while {[llength $waiting] > 0} {
  set next {}
  set progress 0
  foreach gate $waiting {
    set places {}
    set ready 1
    foreach reference [dict values [dict get $gate inputs]] {
      if {[lindex $reference 0] eq "const"} {
        continue
      }
      set place [reference_place $reference]
      if {$place eq ""} {
        set ready 0
        break
      }
      lappend places $place
    }
    if {!$ready} {
      lappend next $gate
      continue
    }
    dict for {pin name} [dict get $gate outputs] {
      foreach move $moves {
        if {[dict get $move source] eq [list net $name]} {
          lappend places [list [center [find_inst [dict get $move instance]]] 1]
        }
      }
      foreach flop $flops {
        if {[list net $name] in [dict values [dict get $flop inputs]]} {
          lappend places [list [dict get $net_places [list flop [dict get $flop register]]] 1]
        }
      }
    }
    lassign [take_spare [dict get $gate master] $places] inst distance
    dict set spare_of [list gate [dict get $gate id]] $inst
    dict for {pin name} [dict get $gate outputs] {
      dict set net_places [list net $name] [center $inst]
    }
    puts [format "Metal ECO: %s %s takes %s, %.1f um from its mean" [dict get $gate id] [dict get $gate master] [$inst getName] $distance]
    set progress 1
  }
  if {!$progress} {
    error "Metal ECO: [llength $next] gates wait for inputs that nothing drives"
  }
  set waiting $next
}

# Drive each long new net through a spare buffer of its driver's cluster: a spare gate or flop of
# drive 1 took 3 to 4 ns on nets of 0.8 to 1.3 mm in a first layout. The buffer takes over every
# load, and the driver keeps only the short net to the buffer.
set long_net [expr {250 * $micron}]
set buffered [dict create]
proc net_loads {key} {
  set places {}
  foreach gate $::gates {
    if {$key in [lmap reference [dict values [dict get $gate inputs]] {lrange $reference 0 1}]} {
      lappend places [center [dict get $::spare_of [list gate [dict get $gate id]]]]
    }
  }
  foreach flop $::flops {
    if {$key in [lmap reference [dict values [dict get $flop inputs]] {lrange $reference 0 1}]} {
      lappend places [center [dict get $::spare_of [list flop [dict get $flop register]]]]
    }
  }
  foreach move $::moves {
    if {[lrange [dict get $move source] 0 1] eq $key} {
      lappend places [center [find_inst [dict get $move instance]]]
    }
  }
  return $places
}
set drivers [dict create]
foreach gate $gates {
  dict for {pin name} [dict get $gate outputs] {
    dict set drivers [list net $name] [dict get $spare_of [list gate [dict get $gate id]]]
  }
}
foreach flop $flops {
  dict set drivers [list flop [dict get $flop register]] [dict get $spare_of [list flop [dict get $flop register]]]
}
dict for {key driver} $drivers {
  set places [list [center $driver] {*}[net_loads $key]]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $long_net} {
    continue
  }
  set buffer ""
  foreach inst [dict get $free sg13g2_buf_4] {
    if {[cluster_of $inst] eq [cluster_of $driver] && ![dict exists $covered [$inst getName]]} {
      set buffer $inst
      break
    }
  }
  if {$buffer eq ""} {
    puts [format "Metal ECO: %s spans %.1f um, and its cluster has no free buffer" $key [expr {$span / double($micron)}]]
    continue
  }
  dict set free sg13g2_buf_4 [lsearch -all -inline -not -exact [dict get $free sg13g2_buf_4] $buffer]
  dict set buffered $key $buffer
  dict set spare_of [list buffer $key] $buffer
  puts [format "Metal ECO: %s spans %.1f um, driven through %s" $key [expr {$span / double($micron)}] [$buffer getName]]
}

# Tap a signed net through a spare buffer near it where a spare that reads it stands farther than
# the reach from the net's nearest pin, or where the net has less setup slack than a fix at the reach
# needs, and a free buffer stands within half that distance. The net then carries the buffer's input
# and a short stub, and its own paths and the block's timing models change less.
set tapped [dict create]
foreach gate $gates {
  dict for {pin reference} [dict get $gate inputs] {
    if {[lindex $reference 0] eq "pin"} {
      dict lappend tapped $reference [dict get $spare_of [list gate [dict get $gate id]]]
    }
  }
}
foreach flop $flops {
  dict for {pin reference} [dict get $flop inputs] {
    if {[lindex $reference 0] eq "pin"} {
      dict lappend tapped $reference [dict get $spare_of [list flop [dict get $flop register]]]
    }
  }
}
dict for {reference readers} $tapped {
  lassign $reference kind name pin
  set net [dict get $existing $reference]
  set slack [get_property [get_pins "$name/$pin"] slack_max]
  set stub 0
  set sum_x 0.0
  set sum_y 0.0
  foreach reader $readers {
    lassign [center $reader] reader_x reader_y
    set sum_x [expr {$sum_x + $reader_x}]
    set sum_y [expr {$sum_y + $reader_y}]
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $reader_x) + abs($y - $reader_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set stub [expr {max($stub, $nearest)}]
  }
  if {$slack >= $slack_needed && $stub <= $::spare_reach * $micron} {
    continue
  }

  # Find the free buffer nearest the net's pin that is nearest the spares reading it
  set mean_x [expr {$sum_x / [llength $readers]}]
  set mean_y [expr {$sum_y / [llength $readers]}]
  set tap ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap [list $x $y]
      set tap_distance $distance
    }
  }
  set taken [take_spare sg13g2_buf_4 [list [list $tap 1]] [expr {$stub / 2}]]
  set line [format "Metal ECO: %s/%s has %.3f ns of setup slack and a stub of %.1f um" $name $pin $slack [expr {$stub / double($micron)}]]
  if {$taken eq ""} {
    puts "$line, and no free buffer within half of it"
    continue
  }
  lassign $taken buffer buffer_distance
  dict set buffered $reference $buffer
  dict set spare_of [list buffer $reference] $buffer
  puts [format "%s, tapped through %s %.1f um from the net" $line [$buffer getName] $buffer_distance]
}

# Make the fix's nets, then wire the spares to them. A spare input keeps its tie where the edit asks
# for the constant that the tie gives, and takes its cluster's tie-high net for a constant 1.
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc fix_net {reference} {
  lassign $reference kind name
  switch $kind {
    pin - dnet {
      return [dict get $::existing $reference]
    }
    flop {
      set q [[dict get $::spare_of [list flop $name]] findITerm Q]
      if {[$q getNet] ne "NULL"} {
        return [$q getNet]
      }
      set net [odb::dbNet_create [ord::get_db_block] ${::tag}_q_[llength [dict keys $::touched]]]
      $q connect $net
      return $net
    }
    net {
      set net [[ord::get_db_block] findNet ${::tag}_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${::tag}_$name]
      }
      return $net
    }
  }
  error "Metal ECO: no rule for the reference $reference"
}
proc cluster_tie {inst value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  foreach tie [[ord::get_db_block] getInsts] {
    if {[string match "[cluster_of $inst]_tie*" [$tie getName]] && [[$tie getMaster] getName] eq $master} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "Metal ECO: cluster [cluster_of $inst] has no $master"
}
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}
proc load_net {reference} {
  set key [expr {[lindex $reference 0] eq "pin" ? $reference : [lrange $reference 0 1]}]
  if {[dict exists $::buffered $key]} {
    set buffer [dict get $::buffered $key]
    set output [$buffer findITerm X]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] ${::tag}_buffered_[dict size $::touched]]
      $output connect $net
      touch $net
      rewire [$buffer findITerm A] [fix_net $reference]
    }
    return [$output getNet]
  }
  return [fix_net $reference]
}
proc wire_input {inst pin reference} {
  if {[lindex $reference 0] eq "const"} {
    set net [cluster_tie $inst [lindex $reference 1]]
  } else {
    set net [load_net $reference]
  }
  rewire [$inst findITerm $pin] $net
}
foreach gate $gates {
  set inst [dict get $spare_of [list gate [dict get $gate id]]]
  dict for {pin name} [dict get $gate outputs] {
    set net [fix_net [list net $name]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
foreach gate $gates {
  set inst [dict get $spare_of [list gate [dict get $gate id]]]
  dict for {pin reference} [dict get $gate inputs] {
    wire_input $inst $pin $reference
  }
}
foreach flop $flops {
  set inst [dict get $spare_of [list flop [dict get $flop register]]]
  touch [fix_net [list flop [dict get $flop register]]]
  dict for {pin reference} [dict get $flop inputs] {
    wire_input $inst $pin $reference
  }
}
foreach move $moves {
  set iterm [find_iterm [dict get $move instance] [dict get $move pin]]
  set old [$iterm getNet]
  set source [dict get $move source]
  if {[lindex $source 0] eq "const"} {
    error "Metal ECO: [dict get $move instance]/[dict get $move pin] would take a constant, which no spare gives there"
  }
  set net [load_net $source]
  rewire $iterm $net
  puts "Metal ECO: [dict get $move instance]/[dict get $move pin] moved from [$old getName] to [$net getName]"
}

# Give each used flop a leaf that carries the clock its register needs: a leaf of the register's
# own clock gate, or an ungated core-clock leaf where metal_cones.py has shown that the register
# keeps its value while the gate is closed. A flop on any other leaf moves its clock pin to the
# nearest leaf that the spare plan allows for a spare flop and that carries the right clock.
proc leaf_allowed {net flop} {
  lassign [clock_source $net] port gate
  if {$port ne "clk"} {
    return 0
  }
  if {$gate eq [dict get $flop clock_gate]} {
    return 1
  }
  expr {$gate eq "" && [dict get $flop ungated_allowed]}
}
set leaves [spare_leaves $block [port_registers $block]]
set moved_clocks {}
foreach flop $flops {
  set spare [dict get $spare_of [list flop [dict get $flop register]]]
  set clock [$spare findITerm CLK]
  set leaf [$clock getNet]
  if {[leaf_allowed $leaf $flop]} {
    puts "Metal ECO: [$spare getName] stays on leaf [$leaf getName] ([clock_source $leaf])"
    continue
  }
  lassign [center $spare] spare_x spare_y
  set best ""
  dict for {name candidate} $leaves {
    lassign $candidate net leaf_x leaf_y room kind
    if {$net eq $leaf || $room < 1 || ![leaf_allowed $net $flop]} {
      continue
    }
    set distance [expr {abs($leaf_x - $spare_x) + abs($leaf_y - $spare_y)}]
    if {$distance <= $::spare_leaf_reach * $micron && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Metal ECO: no allowed clock leaf within $::spare_leaf_reach um of [$spare getName]"
  }
  rewire $clock $best
  lappend moved_clocks [list [$spare getName] [$leaf getName] [$best getName]]
  puts [format "Metal ECO: %s clock pin moved from %s (%s) to %s (%s), %.1f um from its sinks" [$spare getName] \
    [$leaf getName] [clock_source $leaf] [$best getName] [clock_source $best] [expr {$best_distance / double($micron)}]]
}

# Stitch each used flop into a scan chain of the core clock, ahead of a chain flop whose scan input
# another flop drives, and put its scan enable on that flop's. A chain flop on the spare's own leaf
# goes first, nearest first, so that the new link from the spare shares its clock. In a first layout
# the nearest flop hung on another leaf, 0.22 ns earlier at the fast corner, and the link into the
# spare kept only 0.017 ns of hold.
set stitched {}
foreach flop $flops {
  set spare [dict get $spare_of [list flop [dict get $flop register]]]
  lassign [center $spare] spare_x spare_y
  set best ""
  foreach inst [$block getInsts] {
    if {[is_spare $inst] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set link [[$inst findITerm SCD] getNet]
    if {$link eq "NULL" || [llength [$link getBTerms]] > 0 || [clock_port_of [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    set cost $distance
    if {[[$inst findITerm CLK] getNet] ne [[$spare findITerm CLK] getNet]} {
      incr cost [expr {1000 * $micron}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Metal ECO: no core-clock chain flop to stitch [$spare getName] ahead of"
  }
  set link [[$best findITerm SCD] getNet]
  set enable [[$best findITerm SCE] getNet]
  set output [fix_net [list flop [dict get $flop register]]]
  rewire [$spare findITerm SCD] $link
  rewire [$best findITerm SCD] $output
  rewire [$spare findITerm SCE] $enable
  lappend stitched [list [$spare getName] [$best getName]]
  puts [format "Metal ECO: %s stitched ahead of %s, %.1f um away, scan enable on %s" [$spare getName] [$best getName] \
    [expr {$best_distance / double($micron)}] [$enable getName]]
}

# Check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "Metal ECO: $changed cells changed, [expr {[llength [$block getInsts]] - [dict size $before]}] added"
}

# Route only the fix's nets, with the wires of every other net held. The detailed router runs in
# steps whose ripup mode 3 reroutes only nets that had no wire when it started, which are the fix's
# own. Its usual schedule also rips up every net at a violation: on a test fix in a copy of the base's
# spare layout it moved a neighbour's 176 um Metal3 wire, and in the final's first fix it moved a
# sequencer net into an antenna violation (339 against 200).
remove_wires [dict values $touched]
puts "Metal ECO: [dict size $touched] nets to route"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_1_metal_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -single_step_dr
foreach {offset marker_cost maze_iterations follow_guide} {
  0 0 8 1  -2 32 8 1  -5 64 8 1  0 128 8 1  -3 256 8 1
  0 256 16 0  -2 512 16 0  -5 512 16 0  -1 1024 16 0
} {
  drt::step_dr 7 $offset $maze_iterations 8 $marker_cost 32 0.95 3 $follow_guide
}
drt::step_end
set violations [drt::detailed_route_num_drvs]

# Add spares to the list that the next attempt leaves out, and give their number
proc refuse {names} {
  set stream [open $::refused_file a]
  foreach name [lsort -unique $names] {
    puts $stream $name
  }
  close $stream
  llength [lsort -unique $names]
}

# A violation left by the held route is a fix net that cannot reach a spare pin past another net's
# wire. Repair steps would clear it by moving that net (2 and 6 nets in run R22), so instead the
# spares within 2 um of each violation are refused and the next attempt routes to others.
if {$violations > 0} {
  set near {}
  set apart 0
  set stream [open $drc_report]
  while {[gets $stream line] >= 0} {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set found 0
    dict for {key inst} $spare_of {
      set box [$inst getBBox]
      set margin [expr {2 * $micron}]
      if {[$box xMin] - $margin < $x1 * $micron && [$box xMax] + $margin > $x0 * $micron &&
          [$box yMin] - $margin < $y1 * $micron && [$box yMax] + $margin > $y0 * $micron} {
        lappend near [$inst getName]
        set found 1
      }
    }
    if {!$found} {
      incr apart
    }
  }
  close $stream
  error "Metal ECO: the held route left $violations violations, see $drc_report; [refuse $near] spares near them refused in\
    $refused_file, $apart violations with no spare in use near"
}
puts "Metal ECO: detailed route clean"

# Show that no other net's wire changed
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
  if {![dict exists $wires $name] || [dict get $wires $name] ne [wire_code $net]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "Metal ECO: [llength $moved] nets outside the fix's [dict size $touched] moved their wires: [join $moved {, }]"
}
puts "Metal ECO: every wire outside the fix's [dict size $touched] nets is held"

# An antenna violation is fixed by routing alone, because a diode would change the base layers.
# The spares on a violating net are refused, so that the next attempt routes the net another way.
set antenna_report $::env(REPORTS_DIR)/6_1_metal_antenna.rpt
if {[check_antennas -report_violating_nets -report_file $antenna_report]} {
  set near {}
  set stream [open $antenna_report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $touched $name]} {
        error "Metal ECO: $antenna_report names net $name, which is not one of the fix's nets"
      }
      foreach iterm [$net getITerms] {
        if {[is_spare [$iterm getInst]] && ![string match *_tie* [[$iterm getInst] getName]]} {
          lappend near [[$iterm getInst] getName]
        }
      }
    }
  }
  close $stream
  error "Metal ECO: nets break an antenna rule, see $antenna_report; [refuse $near] spares on them refused in $refused_file"
}

# Sum a routed wire's segments along their length, vias left out
proc wire_length {wire} {
  set length 0
  foreach_wire_shape $wire shape {
    if {![$shape isVia]} {
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  return $length
}

# Report each spare taken into use, with the register inputs that it serves
set gate_serves [dict create]
foreach gate $gates {
  dict set gate_serves [dict get $gate id] [dict get $gate serves]
}
puts "Metal ECO: spares in use"
dict for {key inst} $spare_of {
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  set length 0.0
  if {$net ne "" && [$net getWire] ne "NULL"} {
    set length [expr {[wire_length [$net getWire]] / double($micron)}]
  }
  if {[lindex $key 0] eq "flop"} {
    set function "register [lindex $key 1]"
  } elseif {[lindex $key 0] eq "buffer"} {
    set function "buffer of [join [lindex $key 1] { }]"
  } else {
    set function "[lindex $key 1] for [join [dict get $gate_serves [lindex $key 1]] {, }]"
  }
  puts [format "Metal ECO:   %-28s %-14s output %-28s %7.1f um  %s" [$inst getName] [cluster_of $inst] \
    [expr {$net eq "" ? "-" : [$net getName]}] $length $function]
}
foreach moved $moved_clocks {
  puts "Metal ECO: clock pin moved: [join $moved { }]"
}
foreach pair $stitched {
  puts "Metal ECO: scan stitch: [join $pair { ahead of }]"
}

global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Metal ECO: [llength $gates] gates and [llength $flops] flops of spares in use, [dict size $touched] nets routed"
