# Instances of a database

read_db $::env(ODB)
set stream [open $::env(INSTANCES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
puts "eco_instances: [llength [[ord::get_db_block] getInsts]] instances of $::env(ODB) in $::env(INSTANCES)"
