# LIBRARIES AND DESIGN
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_ODB)
read_sdc $::env(SDC)

# PARASITICS
# Without an extraction the wires are estimated from placement, and the clocks stay ideal because a
# placed database has no clock tree yet.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_RC)
  estimate_parasitics -placement
}

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation -report_unannotated > $::env(REPORT_DIR)/annotation.txt

set clock_pin_file [open $::env(REPORT_DIR)/clock_pins.txt w]
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  puts $clock_pin_file [get_full_name $pin]
}
close $clock_pin_file

# POWER
report_power > $::env(REPORT_DIR)/power.txt
report_power -digits 6 -format json > $::env(REPORT_DIR)/power.json
set sram_cells [get_cells -filter "ref_name == $::env(SRAM_NAME)"]
report_power -instances $sram_cells -digits 6 -format json > $::env(REPORT_DIR)/sram.json
