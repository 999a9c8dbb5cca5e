include = "signoff/wadebridge_bert.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/wadebridge_bert/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/wadebridge_bert/eco/6_final.odb"
gds = "build/flow/results/sky130hd/wadebridge_bert/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with a copy of the macro's LEF that gives each input pin
# an antenna gate area (flow/config.mk).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The macro's view limits its address and mask inputs to 0.04 ns, which no
# sky130hd cell drives at ss. The macro registers these pins in its own input
# flops, and the SDC holds them, like every pin, to 1.5 ns.
[[timing.macro_pin]]
name = ["u_sram_*/addr0*", "u_sram_*/addr1*", "u_sram_*/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no sky130hd cell meets at ss; the SDC holds them to 1.5 ns"

# Scan flops replace plain flops after synthesis and are stitched after
# placement, with the chain ends gated by scan_en.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into chains after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo.write_gray", "u_elastic_fifo.read_gray", "u_elastic_fifo.drop_gray"]
reason = "FIFO pointers and the drop count cross in Gray code into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.beat_valid"]
reason = "the receive beat valid crosses into a two-flop synchronizer only as a wake hint for the checker and macro clock gates; it carries no data, since a FIFO word is read only after the synchronized write pointer shows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_config_registers.ready"]
reason = "ring handshake toggles and the core's ready level cross into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.done"]
reason = "the ring side's done level crosses into a two-flop synchronizer, read by the core only while it keeps the result of a read and clear or of a STATUS read that cleared the drop flag, when done rises once and holds for a ring_clk cycle unless a ring reset clears it"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_fifo.ENTRY[*].entry_word"]
to = ["u_checker.c1_bytes", "u_checker.c1_chan", "u_checker.c1_data", "u_checker.c1_eof", "u_checker.c1_sof"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written, and is not written again until the read pointer returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.posted_word", "u_ring_node.status_address"]
to = ["u_ring_node.command_word"]
reason = "the command word is taken three core cycles after the synchronized request toggle, and the ring side holds it until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.result_data", "u_ring_node.result_error"]
to = ["u_ring_node.result_data_copy", "u_ring_node.result_error_copy"]
reason = "the result is copied three ring cycles after the synchronized acknowledge toggle, and the core holds it until the next request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_reset_core.stage_first", "u_reset_core.stage_second", "u_reset_fifo_write.stage_first", "u_reset_fifo_write.stage_second", "u_sync_core_reset.stage_first", "u_sync_core_reset.stage_second"]
reason = "the core reset asserts at once and is released through synchronizers in the core and rx_clk domains, and is seen by the ring side through a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n"]
reason = "the receive reset crosses as a level into a two-flop synchronizer on rx_clk, whose output gates the capture of new beats; it clears no flop, so the FIFO write enable and pointers change only on rx_clk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_reset_ring.stage_first", "u_reset_ring.stage_second", "u_sync_ring_reset.stage_first", "u_sync_ring_reset.stage_second"]
reason = "the ring reset asserts at once and is released through its own synchronizer, and is seen by the core through another"

# FAULTS OF THE INSERTION LOGIC
# Each fault changes one operator, term, constant or stage of the transmit
# error insertion logic, as a mutant would, and the bench must fail on it.
# Three such changes are left out because no port can show them: the flags'
# reset value (a disabled channel clears its flag at the first edge after
# reset), the send term of beat_insert_4 (it changes tx_data only in replies
# with tx_valid at 0, whose data the interface leaves open), and the enable
# term of insert_request (the flag's own enable term gives the same result).
[[fault]]
name = "insert_flag_never_used"
build = "sed -i -f tests/cases/insert_faults/flag_never_used.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_flag_used_by_continue_only"
build = "sed -i -f tests/cases/insert_faults/flag_used_by_continue_only.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_flag_used_by_start_only"
build = "sed -i -f tests/cases/insert_faults/flag_used_by_start_only.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_flag_without_enable"
build = "sed -i -f tests/cases/insert_faults/flag_without_enable.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_flag_without_hold"
build = "sed -i -f tests/cases/insert_faults/flag_without_hold.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_flag_without_request"
build = "sed -i -f tests/cases/insert_faults/flag_without_request.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_identity_version"
build = "sed -i -f tests/cases/insert_faults/identity_version.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_mask_bit_71"
build = "sed -i -f tests/cases/insert_faults/mask_bit_71.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_mask_forces_one"
build = "sed -i -f tests/cases/insert_faults/mask_forces_one.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_mask_start_swapped"
build = "sed -i -f tests/cases/insert_faults/mask_start_swapped.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_mask_without_start_term"
build = "sed -i -f tests/cases/insert_faults/mask_without_start_term.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_output_stage_stuck"
build = "sed -i -f tests/cases/insert_faults/output_stage_stuck.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_page_constant"
build = "sed -i -f tests/cases/insert_faults/page_constant.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_read_any_channel"
build = "sed -i -f tests/cases/insert_faults/read_any_channel.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_read_page_constant"
build = "sed -i -f tests/cases/insert_faults/read_page_constant.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_read_stuck_zero"
build = "sed -i -f tests/cases/insert_faults/read_stuck_zero.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_request_without_channel"
build = "sed -i -f tests/cases/insert_faults/request_without_channel.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_request_without_data"
build = "sed -i -f tests/cases/insert_faults/request_without_data.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_request_without_page"
build = "sed -i -f tests/cases/insert_faults/request_without_page.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_request_without_write"
build = "sed -i -f tests/cases/insert_faults/request_without_write.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"

[[fault]]
name = "insert_selected_without_enable"
build = "sed -i -f tests/cases/insert_faults/selected_without_enable.sed rtl/config_registers.v rtl/generator.v"
fails = "bench"
