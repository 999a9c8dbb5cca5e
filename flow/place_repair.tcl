# The detailed placement step does not load the kit's don't-use list, and
# without it the repairs pick probe cells whose pins sit on met5.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# SRAM PIN DRIVERS
# The macro's view is characterized up to 0.04 ns of input slew, far below
# what a long net gives. Every data, address and control input gets a buffer
# just outside the macro edge at its pin, so the long net ends at a cell and
# the pin sees only a short wire, which also keeps antenna ratios at the macro
# small. Every read-data output gets one too: the view limits its load to
# 27.56 fF, and a long read-data net reached 47 fF, which repair cannot mend
# at a pin that has no size to change. The buffers are kept from repair, which
# would otherwise remove them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_driver_master [$db findMaster sky130_fd_sc_hd__buf_4]
set pin_driver_gap [expr {round(7.0 * $dbu)}]
set pin_drivers {}
set output_drivers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked]} continue
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    set is_output [$iterm isOutputSignal]
    if {!$is_output && ![$iterm isInputSignal]} continue
    if {$is_output && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set driver_is_tie 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} { set driver_is_tie 1 }
    }
    if {$driver_is_tie} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box yMin] <= [$outline yMin]} {
      set y [expr {[$outline yMin] - $pin_driver_gap}]
    } elseif {[$pin_box yMax] >= [$outline yMax]} {
      set y [expr {[$outline yMax] + $pin_driver_gap}]
    } elseif {[$pin_box xMin] <= [$outline xMin]} {
      set x [expr {[$outline xMin] - $pin_driver_gap}]
    } else {
      set x [expr {[$outline xMax] + $pin_driver_gap}]
    }
    set name "[$macro getName]_[[$iterm getMTerm] getName]_driver"
    set name [string map {. _ [ _ ] _} $name]
    set driver [odb::dbInst_create $block $pin_driver_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    if {$is_output} {
      [$driver findITerm A] connect $pin_net
      [$driver findITerm X] connect $net
      incr output_drivers
    } else {
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $pin_net
    }
    $iterm connect $pin_net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend pin_drivers $driver
  }
}
global_connect
foreach driver $pin_drivers { $driver setDoNotTouch 1 }
puts "SRAM pin drivers: [expr {[llength $pin_drivers] - $output_drivers}] inputs, $output_drivers outputs"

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

# TEST MODE
# test_mode reaches the clock gates' test pins and the reset bypasses, and is
# constant in both modes as well, so it gets the same treatment.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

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
