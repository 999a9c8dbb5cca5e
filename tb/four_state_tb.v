`timescale 1ns / 1ps

module four_state_tb;

    // PORTS
    reg          core_clk = 1'b0;
    reg          rx_clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          rx_rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;

    reg          rx_valid = 1'b0;
    reg          rx_sof = 1'b0;
    reg          rx_eof = 1'b0;
    reg  [4:0]   rx_chan = 5'd0;
    reg  [5:0]   rx_bytes = 6'd0;
    reg  [255:0] rx_data = 256'd0;

    reg          tx_req = 1'b0;
    reg  [4:0]   tx_req_chan = 5'd0;
    wire         tx_valid;
    wire         tx_sof;
    wire         tx_eof;
    wire [4:0]   tx_chan;
    wire [5:0]   tx_bytes;
    wire [255:0] tx_data;

    reg          ring_capture = 1'b0;
    reg          ring_shift = 1'b0;
    reg          ring_update = 1'b0;
    reg          ring_tdi = 1'b0;
    wire         ring_tdo;

    reg          test_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [11:0]  scan_in = 12'd0;
    wire [11:0]  scan_out;

    wadebridge_bert dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .rx_clk       (rx_clk),
        .rx_rst_n     (rx_rst_n),
        .rx_valid     (rx_valid),
        .rx_sof       (rx_sof),
        .rx_eof       (rx_eof),
        .rx_chan      (rx_chan),
        .rx_bytes     (rx_bytes),
        .rx_data      (rx_data),
        .tx_req       (tx_req),
        .tx_req_chan  (tx_req_chan),
        .tx_valid     (tx_valid),
        .tx_sof       (tx_sof),
        .tx_eof       (tx_eof),
        .tx_chan      (tx_chan),
        .tx_bytes     (tx_bytes),
        .tx_data      (tx_data),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_capture (ring_capture),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_tdi     (ring_tdi),
        .ring_tdo     (ring_tdo),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // The macro model prints every access unless VERBOSE is cleared.
    defparam dut.u_sram_check_expected.u_macro.VERBOSE = 0;
    defparam dut.u_sram_check_window.u_macro.VERBOSE = 0;
    defparam dut.u_sram_check_prbs.u_macro.VERBOSE = 0;
    defparam dut.u_sram_count_lost.u_macro.VERBOSE = 0;
    defparam dut.u_sram_count_late.u_macro.VERBOSE = 0;
    defparam dut.u_sram_count_duplicate.u_macro.VERBOSE = 0;
    defparam dut.u_sram_count_errors.u_macro.VERBOSE = 0;
    defparam dut.u_sram_gen_sequence.u_macro.VERBOSE = 0;
    defparam dut.u_sram_gen_prbs.u_macro.VERBOSE = 0;

    // CLOCKS
    initial forever #5.12 core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #5.119 rx_clk = ~rx_clk;
    end

    initial begin
        #2.7;
        forever #20 ring_clk = ~ring_clk;
    end

    // SAMPLING
    localparam OUTPUTS = 8;     // seven control outputs, then tx_data on valid beats

    reg       window_open = 1'b0;
    integer   samples [0:OUTPUTS-1];
    integer   unknown [0:OUTPUTS-1];
    realtime  first_unknown [0:OUTPUTS-1];
    integer   failures = 0;
    integer   k;

    function string output_name(input integer index);
        case (index)
            0: output_name = "tx_valid";
            1: output_name = "tx_sof";
            2: output_name = "tx_eof";
            3: output_name = "tx_chan";
            4: output_name = "tx_bytes";
            5: output_name = "ring_tdo";
            6: output_name = "scan_out";
            default: output_name = "tx_data";
        endcase
    endfunction

    task sample(input integer index, input known);
        begin
            samples[index] = samples[index] + 1;
            if (!known) begin
                if (unknown[index] == 0)
                    first_unknown[index] = $realtime;
                unknown[index] = unknown[index] + 1;
            end
        end
    endtask

    // Every output is registered on a rising edge, so it is sampled on the falling edges of both clocks.
    always @(negedge core_clk or negedge ring_clk) begin
        if (window_open) begin
            sample(0, ^tx_valid !== 1'bx);
            sample(1, ^tx_sof !== 1'bx);
            sample(2, ^tx_eof !== 1'bx);
            sample(3, ^tx_chan !== 1'bx);
            sample(4, ^tx_bytes !== 1'bx);
            sample(5, ^ring_tdo !== 1'bx);
            sample(6, ^scan_out !== 1'bx);
            if (tx_valid === 1'b1)
                sample(7, ^tx_data !== 1'bx);
        end
    end

    task open_window;
        begin
            for (k = 0; k < OUTPUTS; k = k + 1) begin
                samples[k] = 0;
                unknown[k] = 0;
            end
            window_open = 1'b1;
        end
    endtask

    task close_window(input string phase);
        begin
            window_open = 1'b0;
            for (k = 0; k < OUTPUTS; k = k + 1) begin
                if (samples[k] == 0) begin
                    failures = failures + 1;
                    $display("FAIL %s %s no samples", phase, output_name(k));
                end else if (unknown[k] != 0) begin
                    failures = failures + 1;
                    $display("FAIL %s %s unknown in %0d of %0d samples, first at %0.3f ns", phase, output_name(k),
                             unknown[k], samples[k], first_unknown[k]);
                end else begin
                    $display("PASS %s %s known in %0d samples", phase, output_name(k), samples[k]);
                end
            end
        end
    endtask

    // MACRO CONTENTS
    function [31:0] macro_word(input integer macro, input integer address);
        case (macro)
            0: macro_word = dut.u_sram_check_expected.u_macro.mem[address];
            1: macro_word = dut.u_sram_check_window.u_macro.mem[address];
            2: macro_word = dut.u_sram_check_prbs.u_macro.mem[address];
            3: macro_word = dut.u_sram_count_lost.u_macro.mem[address];
            4: macro_word = dut.u_sram_count_late.u_macro.mem[address];
            5: macro_word = dut.u_sram_count_duplicate.u_macro.mem[address];
            6: macro_word = dut.u_sram_count_errors.u_macro.mem[address];
            7: macro_word = dut.u_sram_gen_sequence.u_macro.mem[address];
            default: macro_word = dut.u_sram_gen_prbs.u_macro.mem[address];
        endcase
    endfunction

    function integer unknown_words();
        integer macro;
        integer address;
        begin
            unknown_words = 0;
            for (macro = 0; macro < 9; macro = macro + 1)
                for (address = 0; address < 256; address = address + 1)
                    if (^macro_word(macro, address) === 1'bx)
                        unknown_words = unknown_words + 1;
        end
    endfunction

    // RING ACCESS
    localparam [3:0] COMMAND_WRITE = 4'd1;
    localparam [3:0] COMMAND_READ = 4'd2;
    localparam [3:0] COMMAND_COUNTER = 4'd3;
    localparam POLL_LIMIT = 400;

    task ring_post(input [47:0] word);
        integer i;
        begin
            @(negedge ring_clk);
            ring_shift = 1'b1;
            for (i = 0; i < 48; i = i + 1) begin
                ring_tdi = word[i];
                @(negedge ring_clk);
            end
            ring_shift = 1'b0;
            ring_tdi = 1'b0;
            ring_update = 1'b1;
            @(negedge ring_clk);
            ring_update = 1'b0;
        end
    endtask

    // The whole status word is shifted out, so every bit of it passes ring_tdo inside the window.
    task ring_command(input string phase, input [3:0] code, input [11:0] address, input [31:0] data);
        integer polls;
        integer i;
        reg [47:0] status;
        begin
            ring_post({data, address, code});
            polls = 0;
            status = 48'd0;
            while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
                ring_capture = 1'b1;
                @(negedge ring_clk);
                ring_capture = 1'b0;
                status[0] = ring_tdo;
                polls = polls + 1;
            end
            ring_shift = 1'b1;
            for (i = 0; i < 48; i = i + 1) begin
                status[i] = ring_tdo;
                @(negedge ring_clk);
            end
            ring_shift = 1'b0;
            if (status[3:0] !== 4'b0001) begin
                failures = failures + 1;
                $display("FAIL %s ring command %0d at %03h ended with flags %b after %0d polls", phase, code, address,
                         status[3:0], polls);
            end
        end
    endtask

    // TRAFFIC
    // A burst of six requests every 32 cycles goes to channel 0, to channel 1 (never enabled) and to
    // channel 20 (above CHANNELS).
    reg        traffic_on = 1'b0;
    integer    request_count = 0;
    reg [31:0] frame_number = 32'd0;

    always @(negedge core_clk) begin
        tx_req = 1'b0;
        if (traffic_on) begin
            request_count = request_count + 1;
            case (request_count % 32)
                0, 1, 3, 5: begin tx_req = 1'b1; tx_req_chan = 5'd0; end
                2: begin tx_req = 1'b1; tx_req_chan = 5'd1; end
                4: begin tx_req = 1'b1; tx_req_chan = 5'd20; end
                default: tx_req = 1'b0;
            endcase
        end
    end

    // One 64-byte frame of stream 0 on channel 0, then a beat on channel 20, every 100 cycles.
    always @(negedge rx_clk) begin
        if (traffic_on) begin
            rx_valid = 1'b1;
            rx_sof = 1'b1;
            rx_eof = 1'b0;
            rx_chan = 5'd0;
            rx_bytes = 6'd32;
            rx_data = {{24{8'h5A}}, 8'h40, 8'h00, frame_number[7:0], frame_number[15:8], frame_number[23:16],
                       frame_number[31:24], 8'h00, 8'h00};
            @(negedge rx_clk);
            rx_sof = 1'b0;
            rx_eof = 1'b1;
            rx_data = {32{8'hA5}};
            @(negedge rx_clk);
            rx_eof = 1'b0;
            rx_chan = 5'd20;
            @(negedge rx_clk);
            rx_valid = 1'b0;
            frame_number = frame_number + 32'd1;
            repeat (97) @(negedge rx_clk);
        end
    end

    // CHECK AFTER A RESET
    // Channel 0 is enabled both ways, streams 0 and 1, where a reset has cleared the configuration.
    task check_after(input string phase, input integer settle, input configure);
        begin
            repeat (settle) @(negedge core_clk);
            open_window;
            if (configure) begin
                ring_command(phase, COMMAND_WRITE, 12'h200, 32'h0001_0001);
                ring_command(phase, COMMAND_WRITE, 12'h100, 32'h0000_0001);
            end
            traffic_on = 1'b1;
            repeat (300) @(negedge core_clk);
            ring_command(phase, COMMAND_COUNTER, 12'h300, 32'd0);
            repeat (20) @(negedge core_clk);
            close_window(phase);
        end
    endtask

    // The window opens 300 core cycles after a core reset, past the two synchronizer edges and the 256-cycle
    // sweep, and 20 core cycles after a receive or ring reset, past their two synchronizer edges.
    localparam SETTLE_CORE = 300;
    localparam SETTLE_OTHER = 20;

    // SEQUENCE
    initial begin
        $display("note: tx_data is data, so it is checked only while tx_valid is 1");

        // power-up
        repeat (8) @(negedge core_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("note: %0d of 2304 macro words unknown at the core reset release", unknown_words());
        repeat (SETTLE_CORE) @(negedge core_clk);
        $display("note: %0d of 2304 macro words unknown after the sweep", unknown_words());
        check_after("power-up", 0, 1);

        // core reset alone, with a register read in flight
        ring_post({32'd0, 12'h000, COMMAND_READ});
        #10.7;
        core_rst_n = 1'b0;
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
        check_after("core_rst_n", SETTLE_CORE, 1);

        // receive reset alone, inside traffic
        @(posedge rx_clk);
        #2.6;
        rx_rst_n = 1'b0;
        repeat (12) @(negedge rx_clk);
        rx_rst_n = 1'b1;
        check_after("rx_rst_n", SETTLE_OTHER, 0);

        // ring reset alone, with a write of THRESHOLD at its reset value in flight
        ring_post({32'd64, 12'h002, COMMAND_WRITE});
        #5;
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        check_after("ring_rst_n", SETTLE_OTHER, 0);

        traffic_on = 1'b0;
        if (failures == 0)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL");
        $finish;
    end

    // The end line is never printed on a time-out, which the script counts as a failure.
    initial begin
        #400_000;
        $display("four_state_tb: time limit of 400 us reached");
        $finish;
    end

endmodule
