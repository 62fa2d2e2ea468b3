# Routing layers for global routing

# Estimate wires with the layer parasitics of the extracted layout
source $::env(PROJECT_FLOW)/set_rc.tcl

# Derate the lower layers, which crowd first and slow the detailed router.
# Metal2 at 0.65 and Metal4 at 0.15 left 28,000 overflows on the vertical layers, so both give more.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Give the SRAM pins and the gates on SRAM outputs their diodes where the flow asks for it
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES)} {
  source $::env(PROJECT_FLOW)/macro_diodes.tcl
  set block [ord::get_db_block]
  set diodes [protect_macro_pins $block macro_diode 0]
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  detailed_placement
  check_placement
  puts "Diodes: [llength $diodes] added before global routing"
  if {[report_macro_diodes $block "before global routing"] > 0} {
    error "Diodes: SRAM pins or gates left without a diode"
  }
}
