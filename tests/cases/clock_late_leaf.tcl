read_db $::env(SOURCE_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAF
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_checker.* [get_full_name $pin]]} {
    lappend leaves [list [get_full_name $pin] $pin]
  }
}
if {![llength $leaves]} {
  error "no checker flop to delay"
}
lassign [lindex [lsort -dictionary -index 0 $leaves] 0] leaf_name load

# DELAY CHAIN
# Three delay cells add about 2.3 ns at ss, which makes this flop the latest
# core_clk sink and takes skew well past 0.6 ns on any tree that meets it.
set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
for {set stage 0} {$stage < 3} {incr stage} {
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $load -location $location \
    -buffer_name late_leaf_delay -net_name late_leaf_clock]
  set load [$buffer find_pin A]
}

write_db $::env(CASE_DB)
set channel [open $::env(LEAF_FILE) w]
puts $channel $leaf_name
close $channel
puts "Delayed the clock of $leaf_name by three sky130_fd_sc_hd__clkdlybuf4s50_1"
