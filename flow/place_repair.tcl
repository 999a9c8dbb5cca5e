# The detailed placement step does not load the kit's don't-use list, and
# without it the repairs pick probe cells whose pins sit on met5.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# SCAN CHAINS
# Chains are stitched once the flops have their places. Their end nets run to
# the west pins, so slew and load are repaired before timing.
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design

# SCAN ENABLE
# scan_en reaches every scan flop and is held constant in both modes, so the
# repair above leaves it alone. It is buffered with the case lifted, because a
# constant net is still held to its driver's load and slew limits.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# The flow repairs setup only after the clock tree. Repairing here as well
# sizes the gates on the long context loops while moving them is still cheap,
# so the placed database is judged with the timing it will route with.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/place_checks.tcl
