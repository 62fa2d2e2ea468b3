# Layout picture, first step

# Write the placed design as DEF for KLayout
read_db $::env(ODB)
write_def $::env(DEF)
puts "Image: wrote $::env(DEF)"
