# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.3 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds test_mode high: the clock gates pass the clock through their test
# pin and the raw resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# receive bus
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_valid rx_sof rx_eof rx_chan[*] rx_bytes[*] rx_data[*]}]
set_input_delay {*}$rx_outside -max 20.0 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs

# transmit requests and beats
set core_outside [at_mean_arrival core_clk]
set tx_requests [get_ports {tx_req tx_req_chan[*]}]
set tx_beats [get_ports {tx_valid tx_sof tx_eof tx_chan[*] tx_bytes[*] tx_data[*]}]
set_input_delay {*}$core_outside -max 20.0 $tx_requests
set_input_delay {*}$core_outside -min 0.0 $tx_requests
set_output_delay {*}$core_outside -max 18.0 $tx_beats
set_output_delay {*}$core_outside -min 0.0 $tx_beats

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_capture ring_shift ring_update ring_tdi}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_tdo]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_tdo]

# test controls
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 20.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# scan chains
# Chains 0 to 8 shift on core_clk, chains 9 and 10 on rx_clk and chain 11 on
# ring_clk.
set core_chains {0 1 2 3 4 5 6 7 8}
set rx_chains {9 10}
foreach {chains outside} [list $core_chains $core_outside $rx_chains $rx_outside 11 $ring_outside] {
  foreach chain $chains {
    set_input_delay {*}$outside -max 20.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 18.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# RESETS
# In shift the raw core_rst_n bypasses its synchronizers and reaches every
# register that it resets. It is held inactive while the chains shift, so its
# paths keep only a bound of half a shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to every clock, so it has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# rx_rst_n is asynchronous, but its only load is the first stage of a
# synchronizer on rx_clk, so it takes the receive bus's arrival and its path
# is timed like a receive input, hold included.
set_input_delay {*}$rx_outside -max 20.0 [get_ports rx_rst_n]
set_input_delay {*}$rx_outside -min 0.0 [get_ports rx_rst_n]
# In shift the raw ring_rst_n bypasses its synchronizers and reaches every
# register that it resets. It is held inactive while the chains shift, so its
# paths keep only a bound of half a shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous to every clock, so it has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Chains stay inside one clock domain, so in shift the only paths between
# clocks end on synchronizer first stages, which are not on chains. They keep
# the functional bounds because the same wires serve both modes.
set_max_delay 10.238 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk and core_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The FIFO read pointer into the rx_clk synchronizers keeps its functional bound.
set_max_delay 10.24 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core_clk and rx_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# The ring request toggle into its core_clk synchronizer keeps its functional bound.
set_max_delay 10.24 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle into its ring_clk synchronizer keeps its functional bound.
set_max_delay 10.24 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk and ring_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
