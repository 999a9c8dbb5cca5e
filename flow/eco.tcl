set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(SRAM_LIB)

# DESIGN AND TIMING
# The routed database is extracted with the kit's maximum and minimum rules
# for the slow and fast corners, as sign-off extracts it, so the repair sees
# the slack and slew that sign-off reports.
read_db $::env(ECO_INPUT)
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner extreme} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$extreme.calibre
  write_spef $::env(ECO_DIR)/eco_$extreme.spef
}
foreach {corner extreme} {slow max fast min} {
  read_spef -corner $corner $::env(ECO_DIR)/eco_$extreme.spef
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# KEPT CELLS
# Every cell of the routed design stays where it is, and only the cells that
# the repair adds or resizes are legalized.
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/route_setup.tcl

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ROUTED AGAIN
# Every signal net loses its detailed wires and is routed again, globally and
# in detail. Routing only the changed nets and those on macro pins stopped
# the detailed router on diagonal joins that it had written itself and could
# not read back (DRT-1010, runs/eco_first.rst).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -congestion_iterations 30

# DETAILED ROUTING
# Antennas are only reported here. A repair round in this session left
# diagonal wires that the next detailed route refused (DRT-1010).
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
check_antennas

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
