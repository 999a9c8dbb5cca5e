kind = "block"
kit = "sky130hd"
cells = 35000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[timing.clock]]
name = ["ring_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.24
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 10.238
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["core_clk", "rx_clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["tx_req*"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["ring_*", "scan_*", "test_mode"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 18.0]
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_rx_gbps"
min = 24.97

[[goal]]
figure = "bench_tx_gbps"
min = 24.97

[[goal]]
figure = "bench_tx_latency_cycles"
max = 7

# Outline frozen with the RTL: the bounding box of the L at 46% utilization.
[[goal]]
figure = "die_area_um2"
min = 7000000
max = 7082000
