# Setup repair at placement

# Repair setup before the clock tree, so that placed timing is judged on a repaired netlist; hold waits for the tree.
# Work on the worst fifth of the failing endpoints only, which brings the worst slack down at a third of the run time.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -match_cell_footprint -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
