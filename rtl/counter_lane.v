// Read-modify-write lane for the counter macros.
module counter_lane #(
    parameter COUNTERS = 1,
    parameter AMOUNT_WIDTH = 17
) (
    input  wire                    clock,
    input  wire                    reset_n,
    input  wire                    clearing,
    input  wire [7:0]              clear_address,
    input  wire                    update_valid,
    input  wire [1:0]              update_counter,
    input  wire [7:0]              update_stream,
    input  wire [AMOUNT_WIDTH-1:0] update_amount,
    input  wire                    ring_valid,
    input  wire                    ring_clear,
    input  wire                    ring_restore,
    input  wire [1:0]              ring_counter,
    input  wire [7:0]              ring_stream,
    input  wire [32*COUNTERS-1:0]  read_data,
    output wire [COUNTERS-1:0]     read_enable,
    output wire [7:0]              read_address,
    output wire [COUNTERS-1:0]     write_enable,
    output wire [7:0]              write_address,
    output wire [31:0]             write_data,
    output reg                     ring_done,
    output reg  [31:0]             ring_data,
    output wire                    busy
);

    genvar counter;

    // R0 READ
    // A ring access is only offered in a cycle without an update.
    wire                    op_valid = update_valid || ring_valid;
    wire [1:0]              op_counter = update_valid ? update_counter : ring_counter;
    wire [7:0]              op_stream = update_valid ? update_stream : ring_stream;
    wire [AMOUNT_WIDTH-1:0] op_amount = update_valid ? update_amount : {AMOUNT_WIDTH{1'b0}};
    wire                    op_ring = !update_valid && ring_valid;

    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : READ
            localparam [1:0] INDEX = counter;
            assign read_enable[counter] = op_valid && op_counter == INDEX;
        end
    endgenerate

    assign read_address = op_stream;

    // R1 DATA FROM MACRO
    reg                    r1_valid;
    reg                    r1_ring;
    reg                    r1_clear;
    reg                    r1_restore;
    reg [1:0]              r1_counter;
    reg [7:0]              r1_stream;
    reg [AMOUNT_WIDTH-1:0] r1_amount;
    reg                    r2_valid;
    reg                    r2_ring;
    reg                    r2_clear;
    reg                    r2_restore;
    reg [1:0]              r2_counter;
    reg [7:0]              r2_stream;
    reg [AMOUNT_WIDTH-1:0] r2_amount;
    reg [31:0]             r2_stored;
    reg                    r2_from_r3;
    reg                    r2_from_r4;
    reg                    r2_from_r5;
    reg                    r3_write;
    reg [1:0]              r3_counter;
    reg [7:0]              r3_stream;
    reg [31:0]             r3_value;
    reg                    r4_write;
    reg [1:0]              r4_counter;
    reg [7:0]              r4_stream;
    reg [31:0]             r4_value;
    reg [31:0]             r5_value;

    wire [32*4-1:0] read_data_padded = {{32*(4-COUNTERS){1'b0}}, read_data};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
        end else begin
            r1_valid <= op_valid;
            r2_valid <= r1_valid;
        end
    end

    always @(posedge clock) begin
        r1_ring <= op_ring;
        r1_clear <= ring_clear;
        r1_restore <= ring_restore;
        r1_counter <= op_counter;
        r1_stream <= op_stream;
        r1_amount <= op_amount;
    end

    // FORWARD SELECTION
    // The macro read misses every write latched on its own edge or later, which are the three
    // accesses ahead of it. They are matched here and sit in R3 to R5 when the data is used.
    wire r2_write = r2_valid && (!r2_ring || r2_clear || r2_restore);
    wire match_r2 = r2_write && r2_counter == r1_counter && r2_stream == r1_stream;
    wire match_r3 = r3_write && r3_counter == r1_counter && r3_stream == r1_stream;
    wire match_r4 = r4_write && r4_counter == r1_counter && r4_stream == r1_stream;

    always @(posedge clock) begin
        r2_ring <= r1_ring;
        r2_clear <= r1_clear;
        r2_restore <= r1_restore;
        r2_counter <= r1_counter;
        r2_stream <= r1_stream;
        r2_amount <= r1_amount;
        r2_stored <= read_data_padded[32*r1_counter +: 32];
        r2_from_r3 <= match_r2;
        r2_from_r4 <= !match_r2 && match_r3;
        r2_from_r5 <= !match_r2 && !match_r3 && match_r4;
    end

    // R2 ADD
    // A restore adds back the value that the read and clear before it left in ring_data, since no
    // other ring access can run between the two.
    wire [31:0] value = r2_from_r3 ? r3_value
                      : r2_from_r4 ? r4_value
                      : r2_from_r5 ? r5_value
                      : r2_stored;
    wire [31:0] amount = r2_ring ? ring_data : {{(32-AMOUNT_WIDTH){1'b0}}, r2_amount};
    wire [32:0] sum = {1'b0, value} + {1'b0, amount};
    wire [31:0] saturated = sum[32] ? 32'hffffffff : sum[31:0];
    wire [31:0] value_next = (r2_ring && !r2_restore) ? 32'd0 : saturated;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            r3_write <= 1'b0;
            r4_write <= 1'b0;
            ring_done <= 1'b0;
        end else begin
            r3_write <= r2_write;
            r4_write <= r3_write;
            ring_done <= r2_valid && r2_ring;
        end
    end

    always @(posedge clock) begin
        r3_counter <= r2_counter;
        r3_stream <= r2_stream;
        r3_value <= value_next;
        r4_counter <= r3_counter;
        r4_stream <= r3_stream;
        r4_value <= r3_value;
        r5_value <= r4_value;
        if (r2_valid && r2_ring) begin
            ring_data <= value;
        end
    end

    // R3 WRITE
    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : WRITE
            localparam [1:0] INDEX = counter;
            assign write_enable[counter] = clearing || (r3_write && r3_counter == INDEX);
        end
    endgenerate

    assign write_address = clearing ? clear_address : r3_stream;
    assign write_data = clearing ? 32'd0 : r3_value;

    assign busy = r1_valid || r2_valid || r3_write || ring_done;

endmodule
