# CLOCKS
create_clock -name core_clk -period 10.24 [get_ports core_clk]
create_clock -name rx_clk -period 10.238 [get_ports rx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.3 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds test_mode low, so the clock gates follow their enables
# and the reset synchronizers are in circuit.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# receive bus
set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_valid rx_sof rx_eof rx_chan[*] rx_bytes[*] rx_data[*]}]
set_input_delay {*}$rx_outside -max 4.6 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs

# transmit requests and beats
set core_outside [at_mean_arrival core_clk]
set tx_requests [get_ports {tx_req tx_req_chan[*]}]
set tx_beats [get_ports {tx_valid tx_sof tx_eof tx_chan[*] tx_bytes[*] tx_data[*]}]
set_input_delay {*}$core_outside -max 4.1 $tx_requests
set_input_delay {*}$core_outside -min 0.0 $tx_requests
set_output_delay {*}$core_outside -max 4.6 $tx_beats
set_output_delay {*}$core_outside -min 0.0 $tx_beats

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_capture ring_shift ring_update ring_tdi}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_tdo]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_tdo]

# test controls and scan chains
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 20.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# core_rst_n asserts asynchronously and is released through synchronizers in
# the core_clk, rx_clk and ring_clk domains, so its paths keep only a bound of
# one rx_clk period, the shortest of the three.
set_max_delay 10.238 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to every clock, so it has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# rx_rst_n is asynchronous, but its only load is the first stage of a
# synchronizer on rx_clk, so it takes the receive bus's arrival and its path
# is timed like a receive input, hold included.
set_input_delay {*}$rx_outside -max 4.6 [get_ports rx_rst_n]
set_input_delay {*}$rx_outside -min 0.0 [get_ports rx_rst_n]
# ring_rst_n asserts asynchronously and is released through synchronizers in
# the ring_clk and core_clk domains, so its paths keep only a bound of one
# core_clk period.
set_max_delay 10.24 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous to every clock, so it has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# rx_clk to core_clk carries the FIFO write pointer in Gray code into two-flop
# synchronizers, beat_valid into the receive wake synchronizer, and FIFO words
# read at least two cycles after their pointer. One rx_clk period keeps the
# pointer bits within one write cycle of each other, and keeps the wake, which
# leaves a cycle ahead of the pointer, from reaching the core after it.
set_max_delay 10.238 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk and core_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# core_clk to rx_clk carries the FIFO read pointer in Gray code into two-flop
# synchronizers. One core_clk period keeps its bits within one read cycle.
set_max_delay 10.24 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# core_clk and rx_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# ring_clk to core_clk carries the request toggle into a two-flop synchronizer
# and the command word, which stays stable until the acknowledge returns. One
# core_clk period lets the word settle before the synchronized toggle samples it.
set_max_delay 10.24 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk and core_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core_clk to ring_clk carries the acknowledge toggle into a two-flop
# synchronizer and the read data, held until the next capture. One core_clk
# period bounds them well inside a ring_clk cycle.
set_max_delay 10.24 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk and ring_clk are asynchronous, so these paths have no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
