// PRBS31 frame generator and checker for one 25G port.
module wadebridge_bert #(
    parameter CHANNELS = 12
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire         rx_valid,
    input  wire         rx_sof,
    input  wire         rx_eof,
    input  wire [4:0]   rx_chan,
    input  wire [5:0]   rx_bytes,
    input  wire [255:0] rx_data,
    input  wire         tx_req,
    input  wire [4:0]   tx_req_chan,
    output wire         tx_valid,
    output wire         tx_sof,
    output wire         tx_eof,
    output wire [4:0]   tx_chan,
    output wire [5:0]   tx_bytes,
    output wire [255:0] tx_data,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_capture,
    input  wire         ring_shift,
    input  wire         ring_update,
    input  wire         ring_tdi,
    output wire         ring_tdo,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [11:0]  scan_out
);

    // Chains are stitched after synthesis.
    assign scan_out = 12'd0;

    // RESETS
    wire core_reset_n;
    wire rx_reset_n;
    wire ring_reset_n;
    wire fifo_write_reset_n;
    wire ring_reset_seen_n;
    wire core_reset_seen_n;

    reset_synchronizer u_reset_core (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );


    reset_synchronizer u_reset_ring (
        .clock       (ring_clk),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    reset_synchronizer u_reset_fifo_write (
        .clock       (rx_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (fifo_write_reset_n)
    );

    // The receive reset only stops the capture of new beats, so it crosses as a level into
    // rx_clk and never clears a flop of the write side.
    synchronizer u_sync_receive_reset (
        .clock    (rx_clk),
        .reset_n  (fifo_write_reset_n),
        .data_in  (rx_rst_n),
        .data_out (rx_reset_n)
    );

    // Each level is cleared by the other side's raw reset, so a reset shorter than a cycle of this clock is still seen.
    synchronizer u_sync_ring_reset (
        .clock    (core_clk),
        .reset_n  (ring_rst_n),
        .data_in  (1'b1),
        .data_out (ring_reset_seen_n)
    );

    synchronizer u_sync_core_reset (
        .clock    (ring_clk),
        .reset_n  (core_rst_n),
        .data_in  (1'b1),
        .data_out (core_reset_seen_n)
    );

    // CLOCK GATES
    wire checker_clock;
    wire generator_clock;
    wire macro_clock;
    wire config_clock;

    wire [CHANNELS-1:0]    rx_enable;
    wire [CHANNELS*24-1:0] tx_control;
    wire                   fifo_not_empty;
    wire                   checker_busy;
    wire                   counter_busy;
    wire                   generator_busy;
    wire                   config_busy;
    wire                   command_pending;
    wire                   clearing;

    reg  [CHANNELS-1:0]    tx_enable;
    integer c;

    always @(*) begin
        for (c = 0; c < CHANNELS; c = c + 1)
            tx_enable[c] = tx_control[c*24];
    end

    wire checker_wanted = (|rx_enable) || fifo_not_empty || checker_busy || counter_busy || command_pending || clearing;
    wire generator_wanted = (|tx_enable) || generator_busy;
    wire macro_wanted = checker_wanted || generator_wanted || clearing;
    wire config_wanted = command_pending || clearing || config_busy;

    // Enables are registered on the ungated clock a cycle ahead, and open after reset so the first edges pass.
    reg checker_gate_enable;
    reg generator_gate_enable;
    reg macro_gate_enable;
    reg config_gate_enable;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            checker_gate_enable <= 1'b1;
            generator_gate_enable <= 1'b1;
            macro_gate_enable <= 1'b1;
            config_gate_enable <= 1'b1;
        end else begin
            checker_gate_enable <= checker_wanted;
            generator_gate_enable <= generator_wanted;
            macro_gate_enable <= macro_wanted;
            config_gate_enable <= config_wanted;
        end
    end

    // A receive beat wakes the checker and macro regions through its own synchronizer, which is
    // never later than the write pointer's, so the first pop finds the gates open. The wake is
    // ORed in after the registers because a registered copy would lose that lead.
    wire receive_wake;

    clock_gate u_gate_checker (
        .clock       (core_clk),
        .enable      (checker_gate_enable || receive_wake),
        .test_enable (test_mode),
        .gated_clock (checker_clock)
    );

    clock_gate u_gate_generator (
        .clock       (core_clk),
        .enable      (generator_gate_enable),
        .test_enable (test_mode),
        .gated_clock (generator_clock)
    );

    clock_gate u_gate_macro (
        .clock       (core_clk),
        .enable      (macro_gate_enable || receive_wake),
        .test_enable (test_mode),
        .gated_clock (macro_clock)
    );

    clock_gate u_gate_config (
        .clock       (core_clk),
        .enable      (config_gate_enable),
        .test_enable (test_mode),
        .gated_clock (config_clock)
    );

    // RECEIVE PATH
    wire         beat_valid;
    wire         beat_sof;
    wire         beat_eof;
    wire [4:0]   beat_chan;
    wire [5:0]   beat_bytes;
    wire [255:0] beat_data;

    rx_capture u_rx_capture (
        .clock           (rx_clk),
        .reset_n         (fifo_write_reset_n),
        .receive_reset_n (rx_reset_n),
        .rx_valid        (rx_valid),
        .rx_sof          (rx_sof),
        .rx_eof          (rx_eof),
        .rx_chan         (rx_chan),
        .rx_bytes        (rx_bytes),
        .rx_data         (rx_data),
        .beat_valid      (beat_valid),
        .beat_sof        (beat_sof),
        .beat_eof        (beat_eof),
        .beat_chan       (beat_chan),
        .beat_bytes      (beat_bytes),
        .beat_data       (beat_data)
    );

    synchronizer u_sync_receive_wake (
        .clock    (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (beat_valid),
        .data_out (receive_wake)
    );

    wire         fifo_valid;
    wire         fifo_sof;
    wire         fifo_eof;
    wire [4:0]   fifo_chan;
    wire [5:0]   fifo_bytes;
    wire [255:0] fifo_data;
    wire         fifo_pop;
    wire [2:0]   overflow_increment;

    elastic_fifo u_elastic_fifo (
        .write_clock        (rx_clk),
        .write_reset_n      (fifo_write_reset_n),
        .beat_valid         (beat_valid),
        .beat_sof           (beat_sof),
        .beat_eof           (beat_eof),
        .beat_chan          (beat_chan),
        .beat_bytes         (beat_bytes),
        .beat_data          (beat_data),
        .read_clock         (checker_clock),
        .read_sync_clock    (core_clk),
        .read_reset_n       (core_reset_n),
        .fifo_pop           (fifo_pop),
        .test_mode          (test_mode),
        .fifo_valid         (fifo_valid),
        .fifo_sof           (fifo_sof),
        .fifo_eof           (fifo_eof),
        .fifo_chan          (fifo_chan),
        .fifo_bytes         (fifo_bytes),
        .fifo_data          (fifo_data),
        .fifo_not_empty     (fifo_not_empty),
        .overflow_increment (overflow_increment)
    );

    wire [15:0] threshold;
    wire [2:0]  event_read_select;
    wire        event_clear;
    wire        status_read;
    wire        status_restore;
    wire [15:0] event_read_data;
    wire        fifo_dropped;
    wire [7:0]  clear_address;

    wire        class_update_valid;
    wire [1:0]  class_update_counter;
    wire [7:0]  class_update_stream;
    wire [9:0]  class_update_amount;
    wire        error_update_valid;
    wire [7:0]  error_update_stream;
    wire [16:0] error_update_amount;

    wire        checker_expected_write_enable;
    wire [7:0]  checker_expected_write_address;
    wire [31:0] checker_expected_write_data;
    wire        checker_expected_read_enable;
    wire [7:0]  checker_expected_read_address;
    wire [31:0] checker_expected_read_data;
    wire        checker_window_write_enable;
    wire [7:0]  checker_window_write_address;
    wire [31:0] checker_window_write_data;
    wire        checker_window_read_enable;
    wire [7:0]  checker_window_read_address;
    wire [31:0] checker_window_read_data;
    wire        checker_prbs_write_enable;
    wire [7:0]  checker_prbs_write_address;
    wire [31:0] checker_prbs_write_data;
    wire        checker_prbs_read_enable;
    wire [7:0]  checker_prbs_read_address;
    wire [31:0] checker_prbs_read_data;

    rx_checker #(
        .CHANNELS (CHANNELS)
    ) u_checker (
        .clock                  (checker_clock),
        .reset_n                (core_reset_n),
        .fifo_valid             (fifo_valid),
        .fifo_sof               (fifo_sof),
        .fifo_eof               (fifo_eof),
        .fifo_chan              (fifo_chan),
        .fifo_bytes             (fifo_bytes),
        .fifo_data              (fifo_data),
        .overflow_increment     (overflow_increment),
        .rx_enable              (rx_enable),
        .threshold              (threshold),
        .event_read_select      (event_read_select),
        .event_clear            (event_clear),
        .status_read            (status_read),
        .status_restore         (status_restore),
        .clearing               (clearing),
        .clear_address          (clear_address),
        .expected_read_data     (checker_expected_read_data),
        .window_read_data       (checker_window_read_data),
        .prbs_read_data         (checker_prbs_read_data),
        .fifo_pop               (fifo_pop),
        .class_update_valid     (class_update_valid),
        .class_update_counter   (class_update_counter),
        .class_update_stream    (class_update_stream),
        .class_update_amount    (class_update_amount),
        .error_update_valid     (error_update_valid),
        .error_update_stream    (error_update_stream),
        .error_update_amount    (error_update_amount),
        .event_read_data        (event_read_data),
        .fifo_dropped           (fifo_dropped),
        .checker_busy           (checker_busy),
        .expected_write_enable  (checker_expected_write_enable),
        .expected_write_address (checker_expected_write_address),
        .expected_write_data    (checker_expected_write_data),
        .expected_read_enable   (checker_expected_read_enable),
        .expected_read_address  (checker_expected_read_address),
        .window_write_enable    (checker_window_write_enable),
        .window_write_address   (checker_window_write_address),
        .window_write_data      (checker_window_write_data),
        .window_read_enable     (checker_window_read_enable),
        .window_read_address    (checker_window_read_address),
        .prbs_write_enable      (checker_prbs_write_enable),
        .prbs_write_address     (checker_prbs_write_address),
        .prbs_write_data        (checker_prbs_write_data),
        .prbs_read_enable       (checker_prbs_read_enable),
        .prbs_read_address      (checker_prbs_read_address)
    );

    // COUNTERS
    wire        counter_request;
    wire        counter_clear;
    wire        counter_restore;
    wire [1:0]  counter_select;
    wire [7:0]  counter_stream;
    wire        counter_done;
    wire [31:0] counter_data;

    wire        counter_lost_write_enable;
    wire [7:0]  counter_lost_write_address;
    wire [31:0] counter_lost_write_data;
    wire        counter_lost_read_enable;
    wire [7:0]  counter_lost_read_address;
    wire [31:0] counter_lost_read_data;
    wire        counter_late_write_enable;
    wire [7:0]  counter_late_write_address;
    wire [31:0] counter_late_write_data;
    wire        counter_late_read_enable;
    wire [7:0]  counter_late_read_address;
    wire [31:0] counter_late_read_data;
    wire        counter_duplicate_write_enable;
    wire [7:0]  counter_duplicate_write_address;
    wire [31:0] counter_duplicate_write_data;
    wire        counter_duplicate_read_enable;
    wire [7:0]  counter_duplicate_read_address;
    wire [31:0] counter_duplicate_read_data;
    wire        counter_errors_write_enable;
    wire [7:0]  counter_errors_write_address;
    wire [31:0] counter_errors_write_data;
    wire        counter_errors_read_enable;
    wire [7:0]  counter_errors_read_address;
    wire [31:0] counter_errors_read_data;

    counter_bank u_counter_bank (
        .clock                   (checker_clock),
        .reset_n                 (core_reset_n),
        .class_update_valid      (class_update_valid),
        .class_update_counter    (class_update_counter),
        .class_update_stream     (class_update_stream),
        .class_update_amount     (class_update_amount),
        .error_update_valid      (error_update_valid),
        .error_update_stream     (error_update_stream),
        .error_update_amount     (error_update_amount),
        .counter_request         (counter_request),
        .counter_clear           (counter_clear),
        .counter_restore         (counter_restore),
        .counter_select          (counter_select),
        .counter_stream          (counter_stream),
        .clearing                (clearing),
        .clear_address           (clear_address),
        .lost_read_data          (counter_lost_read_data),
        .late_read_data          (counter_late_read_data),
        .duplicate_read_data     (counter_duplicate_read_data),
        .errors_read_data        (counter_errors_read_data),
        .counter_done            (counter_done),
        .counter_data            (counter_data),
        .counter_busy            (counter_busy),
        .lost_write_enable       (counter_lost_write_enable),
        .lost_write_address      (counter_lost_write_address),
        .lost_write_data         (counter_lost_write_data),
        .lost_read_enable        (counter_lost_read_enable),
        .lost_read_address       (counter_lost_read_address),
        .late_write_enable       (counter_late_write_enable),
        .late_write_address      (counter_late_write_address),
        .late_write_data         (counter_late_write_data),
        .late_read_enable        (counter_late_read_enable),
        .late_read_address       (counter_late_read_address),
        .duplicate_write_enable  (counter_duplicate_write_enable),
        .duplicate_write_address (counter_duplicate_write_address),
        .duplicate_write_data    (counter_duplicate_write_data),
        .duplicate_read_enable   (counter_duplicate_read_enable),
        .duplicate_read_address  (counter_duplicate_read_address),
        .errors_write_enable     (counter_errors_write_enable),
        .errors_write_address    (counter_errors_write_address),
        .errors_write_data       (counter_errors_write_data),
        .errors_read_enable      (counter_errors_read_enable),
        .errors_read_address     (counter_errors_read_address)
    );

    // TRANSMIT PATH
    wire [CHANNELS*30-1:0] tx_length;

    wire        generator_sequence_write_enable;
    wire [7:0]  generator_sequence_write_address;
    wire [31:0] generator_sequence_write_data;
    wire        generator_sequence_read_enable;
    wire [7:0]  generator_sequence_read_address;
    wire [31:0] generator_sequence_read_data;
    wire        generator_prbs_write_enable;
    wire [7:0]  generator_prbs_write_address;
    wire [31:0] generator_prbs_write_data;
    wire        generator_prbs_read_enable;
    wire [7:0]  generator_prbs_read_address;
    wire [31:0] generator_prbs_read_data;
    wire [CHANNELS-1:0] insert_request;
    wire [CHANNELS-1:0] insert_pending;

    generator #(
        .CHANNELS (CHANNELS)
    ) u_generator (
        .clock                  (generator_clock),
        .ungated_clock          (core_clk),
        .reset_n                (core_reset_n),
        .tx_req                 (tx_req),
        .tx_req_chan            (tx_req_chan),
        .tx_control             (tx_control),
        .tx_length              (tx_length),
        .clearing               (clearing),
        .clear_address          (clear_address),
        .insert_request         (insert_request),
        .sequence_read_data     (generator_sequence_read_data),
        .prbs_read_data         (generator_prbs_read_data),
        .tx_valid               (tx_valid),
        .tx_sof                 (tx_sof),
        .tx_eof                 (tx_eof),
        .tx_chan                (tx_chan),
        .tx_bytes               (tx_bytes),
        .tx_data                (tx_data),
        .insert_pending         (insert_pending),
        .generator_busy         (generator_busy),
        .sequence_write_enable  (generator_sequence_write_enable),
        .sequence_write_address (generator_sequence_write_address),
        .sequence_write_data    (generator_sequence_write_data),
        .sequence_read_enable   (generator_sequence_read_enable),
        .sequence_read_address  (generator_sequence_read_address),
        .prbs_write_enable      (generator_prbs_write_enable),
        .prbs_write_address     (generator_prbs_write_address),
        .prbs_write_data        (generator_prbs_write_data),
        .prbs_read_enable       (generator_prbs_read_enable),
        .prbs_read_address      (generator_prbs_read_address)
    );

    // CONFIGURATION AND RING
    wire        command_valid;
    wire [3:0]  command_code;
    wire [11:0] command_address;
    wire [31:0] command_write_data;
    wire        command_done;
    wire        command_error;
    wire [31:0] command_read_data;
    wire        ready;

    config_registers #(
        .CHANNELS (CHANNELS)
    ) u_config_registers (
        .clock              (config_clock),
        .reset_n            (core_reset_n),
        .command_valid      (command_valid),
        .command_code       (command_code),
        .command_address    (command_address),
        .command_write_data (command_write_data),
        .counter_done       (counter_done),
        .counter_data       (counter_data),
        .event_read_data    (event_read_data),
        .fifo_dropped       (fifo_dropped),
        .command_done       (command_done),
        .command_error      (command_error),
        .command_read_data  (command_read_data),
        .rx_enable          (rx_enable),
        .threshold          (threshold),
        .event_read_select  (event_read_select),
        .event_clear        (event_clear),
        .status_read        (status_read),
        .status_restore     (status_restore),
        .tx_control         (tx_control),
        .tx_length          (tx_length),
        .counter_request    (counter_request),
        .counter_clear      (counter_clear),
        .counter_restore    (counter_restore),
        .counter_select     (counter_select),
        .counter_stream     (counter_stream),
        .clearing           (clearing),
        .clear_address      (clear_address),
        .ready              (ready),
        .config_busy        (config_busy),
        .insert_pending     (insert_pending),
        .insert_request     (insert_request)
    );

    ring_node u_ring_node (
        .ring_clock         (ring_clk),
        .ring_reset_n       (ring_reset_n),
        .ring_capture       (ring_capture),
        .ring_shift         (ring_shift),
        .ring_update        (ring_update),
        .ring_tdi           (ring_tdi),
        .ring_tdo           (ring_tdo),
        .core_clock         (core_clk),
        .core_reset_n       (core_reset_n),
        .ring_reset_seen_n  (ring_reset_seen_n),
        .core_reset_seen_n  (core_reset_seen_n),
        .ready              (ready),
        .command_done       (command_done),
        .command_error      (command_error),
        .command_read_data  (command_read_data),
        .command_valid      (command_valid),
        .command_code       (command_code),
        .command_address    (command_address),
        .command_write_data (command_write_data),
        .command_pending    (command_pending)
    );

    // MACROS
    sram_256x32 u_sram_check_expected (
        .clock         (macro_clock),
        .write_enable  (checker_expected_write_enable),
        .write_address (checker_expected_write_address),
        .write_data    (checker_expected_write_data),
        .read_enable   (checker_expected_read_enable),
        .read_address  (checker_expected_read_address),
        .read_data     (checker_expected_read_data)
    );

    sram_256x32 u_sram_check_window (
        .clock         (macro_clock),
        .write_enable  (checker_window_write_enable),
        .write_address (checker_window_write_address),
        .write_data    (checker_window_write_data),
        .read_enable   (checker_window_read_enable),
        .read_address  (checker_window_read_address),
        .read_data     (checker_window_read_data)
    );

    sram_256x32 u_sram_check_prbs (
        .clock         (macro_clock),
        .write_enable  (checker_prbs_write_enable),
        .write_address (checker_prbs_write_address),
        .write_data    (checker_prbs_write_data),
        .read_enable   (checker_prbs_read_enable),
        .read_address  (checker_prbs_read_address),
        .read_data     (checker_prbs_read_data)
    );

    sram_256x32 u_sram_count_lost (
        .clock         (macro_clock),
        .write_enable  (counter_lost_write_enable),
        .write_address (counter_lost_write_address),
        .write_data    (counter_lost_write_data),
        .read_enable   (counter_lost_read_enable),
        .read_address  (counter_lost_read_address),
        .read_data     (counter_lost_read_data)
    );

    sram_256x32 u_sram_count_late (
        .clock         (macro_clock),
        .write_enable  (counter_late_write_enable),
        .write_address (counter_late_write_address),
        .write_data    (counter_late_write_data),
        .read_enable   (counter_late_read_enable),
        .read_address  (counter_late_read_address),
        .read_data     (counter_late_read_data)
    );

    sram_256x32 u_sram_count_duplicate (
        .clock         (macro_clock),
        .write_enable  (counter_duplicate_write_enable),
        .write_address (counter_duplicate_write_address),
        .write_data    (counter_duplicate_write_data),
        .read_enable   (counter_duplicate_read_enable),
        .read_address  (counter_duplicate_read_address),
        .read_data     (counter_duplicate_read_data)
    );

    sram_256x32 u_sram_count_errors (
        .clock         (macro_clock),
        .write_enable  (counter_errors_write_enable),
        .write_address (counter_errors_write_address),
        .write_data    (counter_errors_write_data),
        .read_enable   (counter_errors_read_enable),
        .read_address  (counter_errors_read_address),
        .read_data     (counter_errors_read_data)
    );

    sram_256x32 u_sram_gen_sequence (
        .clock         (macro_clock),
        .write_enable  (generator_sequence_write_enable),
        .write_address (generator_sequence_write_address),
        .write_data    (generator_sequence_write_data),
        .read_enable   (generator_sequence_read_enable),
        .read_address  (generator_sequence_read_address),
        .read_data     (generator_sequence_read_data)
    );

    sram_256x32 u_sram_gen_prbs (
        .clock         (macro_clock),
        .write_enable  (generator_prbs_write_enable),
        .write_address (generator_prbs_write_address),
        .write_data    (generator_prbs_write_data),
        .read_enable   (generator_prbs_read_enable),
        .read_address  (generator_prbs_read_address),
        .read_data     (generator_prbs_read_data)
    );

endmodule
