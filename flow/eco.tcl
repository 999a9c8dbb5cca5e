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
# Every cell of the routed design stays where it is. Only the cells that the
# repair adds or resizes are legalized, and only their nets are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/route_setup.tcl
global_route -start_incremental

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

# CHANGED NETS
# A net whose pins were added, resized or moved loses its detailed wires, so
# the detailed router builds them again from the incremental global route.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
  }
}
# The macros' side pins lie off the routing grid, and the detailed router
# refuses to read back the short diagonal joins that it made to them, so every
# net on a macro pin is routed again as well.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
  }
}
puts "ECO: [dict size $changed_nets] nets to route again"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# DETAILED ROUTING
# Antennas are only reported here. A repair round in this session left
# diagonal wires that the next detailed route refused (DRT-1010).
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
check_antennas

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
