# Bad floorplan for the floorplan check: one SRAM turned R180, rx_valid moved
# to the west edge and one scan chain cut. Run it with make check-floorplan-case,
# which passes only when scripts/check_floorplan.tcl fails the macros, pin_sides
# and scan_chains items.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_sram_check_prbs* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation R180 -exact -allow_overlap \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

place_pin -pin_name rx_valid -layer met3 -location {1.0 600.34} -pin_size {2.0 0.3}

# The first flop whose scan input comes from another flop loses that link.
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set from_flop 0
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set from_flop 1 }
  }
  if {$from_flop} {
    $data disconnect
    break
  }
}

write_db $::env(CASE_DB)
