`verilator_config

// Only the block's own pins are needed for power, so the testbench's signals stay out of the VCD.
tracing_off -scope "idle_power_harness.bench"
tracing_on -scope "idle_power_harness.bench.dut*"
