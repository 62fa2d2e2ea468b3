# Abstract, netlists and parasitics

read_db $::env(ODB)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}

# Write the abstract
# Block every layer in use whole, because above the block only TopMetal2 belongs to the chip
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "views: wrote $::env(LEF)"

# Find the cells without signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlists, for timing without those cells and for LVS with all cells and supplies
write_verilog -remove_cells $physical $::env(NETLIST)
puts "views: wrote $::env(NETLIST) without [llength $physical] cells: [lsort $physical]"
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)
puts "views: wrote $::env(LVS_NETLIST)"

# Extract the parasitics when none are given
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$::env(SPEF) eq "" && $routed} {
  puts "views: extracting $routed routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  puts "views: wrote $::env(SPEF_OUT)"
} elseif {$::env(SPEF) eq ""} {
  # Estimate from placement, because the design has no routing to extract
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  puts "views: wrote $::env(SPEF_OUT) from placement"
}
