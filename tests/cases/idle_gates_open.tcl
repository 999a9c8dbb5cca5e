# The four regional clock gates get their test enable tied high, so the idle run clocks every region.
# The FIFO's entry gates are left alone because they are its write enables, and opening them would
# corrupt the received data and fail the testbench instead of the power check.
set block [ord::get_db_block]
set tie_cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] gates_open_tie]
set tie_net [odb::dbNet_create $block gates_open_high]
[$tie_cell findITerm HI] connect $tie_net

set gates 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
      && [string match u_gate_* [$inst getName]]} {
    set test_enable [$inst findITerm SCE]
    $test_enable disconnect
    $test_enable connect $tie_net
    incr gates
  }
}
if {$gates != 4} {
  error "expected the four regional clock gates, found $gates"
}
puts "idle_gates_open: $gates regional clock gates tied open"
