# Timing model of one corner

read_db $::env(ODB)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}

# Read the hand-off constraints without drivers and loads.
# Both would be counted into every arc of the model on top of its own slew and load tables.
set text ""
set input [open $::env(SDC)]
foreach line [split [read $input] \n] {
  if {![regexp {^(set_driving_cell|set_load) } $line]} {
    append text $line \n
  }
}
close $input
puts "views: reading $::env(SDC) without drivers and loads"
eval $text

# Read the parasitics
read_spef $::env(SPEF)

# Write the model
write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(MODEL)
puts "views: wrote $::env(MODEL)"
