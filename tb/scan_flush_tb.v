`timescale 1ns / 1ps

module scan_flush_tb #(
    parameter CHAINS = 12
);

    localparam TAIL = 64;              // shifts beyond the longest chain
    localparam MARK = 16;              // shift that starts the marker
    localparam MARKER = 8'b0111_1110;
    localparam SHORTEST_WINDOW = 32;   // fewest bits behind a measured delay

    // CLOCKS
    // Every clock runs at 40 ns, and the rising edges are 5 ns apart. The
    // testbench samples scan_out and drives scan_in at 2 ns into each period,
    // which is clear of every edge.
    reg core_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg ring_clk = 1'b0;

    always begin
        #10 core_clk = 1'b1;
        #20 core_clk = 1'b0;
        #10;
    end

    always begin
        #15 rx_clk = 1'b1;
        #20 rx_clk = 1'b0;
        #5;
    end

    always begin
        #20 ring_clk = 1'b1;
        #20 ring_clk = 1'b0;
    end

    // DESIGN
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    wadebridge_bert dut (
        .core_clk     (core_clk),
        .core_rst_n   (1'b1),
        .rx_clk       (rx_clk),
        .rx_rst_n     (1'b1),
        .rx_valid     (1'b0),
        .rx_sof       (1'b0),
        .rx_eof       (1'b0),
        .rx_chan      (5'd0),
        .rx_bytes     (6'd0),
        .rx_data      (256'd0),
        .tx_req       (1'b0),
        .tx_req_chan  (5'd0),
        .tx_valid     (),
        .tx_sof       (),
        .tx_eof       (),
        .tx_chan      (),
        .tx_bytes     (),
        .tx_data      (),
        .ring_clk     (ring_clk),
        .ring_rst_n   (1'b1),
        .ring_capture (1'b0),
        .ring_shift   (1'b0),
        .ring_update  (1'b0),
        .ring_tdi     (1'b0),
        .ring_tdo     (),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // PATTERN
    // 0011 repeated, broken once by a marker and the chain number. The marker
    // catches a chain that is off by a multiple of four, and the number a
    // chain that comes out on another chain's port.
    function automatic bit pattern_bit(int chain, int shift);
        bit [15:0] marker_word;
        marker_word = {MARKER, chain[7:0]};
        if (shift >= MARK && shift < MARK + 16)
            return marker_word[MARK + 15 - shift];
        return shift % 4 >= 2;
    endfunction

    // FLUSH
    int lengths [CHAINS];
    bit [CHAINS-1:0] sent [$];
    bit [CHAINS-1:0] seen [$];

    function automatic bit stream_matches(int chain, int delay, bit inverted);
        for (int shift = delay; shift < sent.size(); shift++)
            if (seen[shift][chain] != (sent[shift - delay][chain] ^ inverted))
                return 0;
        return 1;
    endfunction

    function automatic int first_delay(int chain, bit inverted);
        for (int delay = 1; delay <= sent.size() - SHORTEST_WINDOW; delay++)
            if (stream_matches(chain, delay, inverted))
                return delay;
        return 0;
    endfunction

    initial begin
        string lengths_file;
        int longest;
        int mismatches;
        bit [CHAINS-1:0] word;

        if (!$value$plusargs("lengths=%s", lengths_file))
            $fatal(1, "no +lengths file given");
        $readmemh(lengths_file, lengths);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] <= 0)
                $fatal(1, "no length for chain %0d", chain);
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end

        #2;
        for (int shift = 0; shift < longest + TAIL; shift++) begin
            seen.push_back(scan_out);
            for (int chain = 0; chain < CHAINS; chain++)
                word[chain] = pattern_bit(chain, shift);
            sent.push_back(word);
            scan_in = word;
            #40;
        end

        // RESULTS
        // A chain of n flops gives back at shift k the bit that went in at
        // shift k - n, because scan_out is sampled ahead of each shift edge.
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches = 0;
            for (int shift = lengths[chain]; shift < sent.size(); shift++)
                if (seen[shift][chain] != sent[shift - lengths[chain]][chain])
                    mismatches++;
            if (mismatches == 0)
                $display("flush chain %0d length %0d compared %0d mismatches 0",
                         chain, lengths[chain], sent.size() - lengths[chain]);
            else
                $display("flush chain %0d length %0d compared %0d mismatches %0d returns %0d inverted %0d",
                         chain, lengths[chain], sent.size() - lengths[chain], mismatches,
                         first_delay(chain, 1'b0), first_delay(chain, 1'b1));
        end
        $display("flush done after %0d shifts", sent.size());
        $finish;
    end

endmodule

// CELL MODELS
// read_liberty builds no model for the clock gates, whose Liberty gives only a
// statetable, so they are written here. The latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    reg enable_latched;
    always_latch if (!CLK) enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
    reg enable_latched;
    always_latch if (!CLK) enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
    reg enable_latched;
    always_latch if (!CLK) enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule

// The macros are on no chain, so their outputs are held at 0.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);
    assign dout0 = 32'd0;
    assign dout1 = 32'd0;
endmodule
