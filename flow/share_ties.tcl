# Tie sharing

# The floorplan gives every tied pin a tie cell of its own (about 8,000 here). Share one tie cell
# among up to eight tied pins in each 40 um square, eight being the kit's fanout limit.
set block [ord::get_db_block]
set bin [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set tie_fanout 8
set kept 0
set removed 0

foreach master_name {sg13g2_tiehi sg13g2_tielo} {

  # Group the tie cells by square, spare clusters' own ties left out
  set squares [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }

  # Move the loads of each square onto as few tie cells as the fanout allows
  dict for {square insts} $squares {
    set keeper_net ""
    set keeper_loads 0
    foreach inst $insts {
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$keeper_net ne "" && [llength [$net getBTerms]] == 0 && $keeper_loads + [llength $loads] <= $tie_fanout} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $keeper_net
        }
        incr keeper_loads [llength $loads]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keeper_net $net
        set keeper_loads [llength $loads]
        incr kept
      }
    }
  }
}
puts "Ties: $kept tie cells kept, $removed removed"
