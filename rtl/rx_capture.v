// Input registers for the receive bus.
module rx_capture (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         receive_reset_n,
    input  wire         rx_valid,
    input  wire         rx_sof,
    input  wire         rx_eof,
    input  wire [4:0]   rx_chan,
    input  wire [5:0]   rx_bytes,
    input  wire [255:0] rx_data,
    output reg          beat_valid,
    output reg          beat_sof,
    output reg          beat_eof,
    output reg  [4:0]   beat_chan,
    output reg  [5:0]   beat_bytes,
    output reg  [255:0] beat_data
);

    // beat_valid is the FIFO's write enable, so it changes only on an rx_clk edge. An asynchronous
    // clear near an edge could let some pointer flops and entry gates take a write that others miss.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= rx_valid && receive_reset_n;
        end
    end

    always @(posedge clock) begin
        beat_sof <= rx_sof;
        beat_eof <= rx_eof;
        beat_chan <= rx_chan;
        beat_bytes <= rx_bytes;
        beat_data <= rx_data;
    end

endmodule
