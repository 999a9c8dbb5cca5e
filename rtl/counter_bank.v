// Per-stream lost, late, duplicate and bit-error counters.
module counter_bank (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        class_update_valid,
    input  wire [1:0]  class_update_counter,
    input  wire [7:0]  class_update_stream,
    input  wire [9:0]  class_update_amount,
    input  wire        error_update_valid,
    input  wire [7:0]  error_update_stream,
    input  wire [16:0] error_update_amount,
    input  wire        counter_request,
    input  wire        counter_clear,
    input  wire        counter_restore,
    input  wire [1:0]  counter_select,
    input  wire [7:0]  counter_stream,
    input  wire        clearing,
    input  wire [7:0]  clear_address,
    input  wire [31:0] lost_read_data,
    input  wire [31:0] late_read_data,
    input  wire [31:0] duplicate_read_data,
    input  wire [31:0] errors_read_data,
    output wire        counter_done,
    output wire [31:0] counter_data,
    output wire        counter_busy,
    output wire        lost_write_enable,
    output wire [7:0]  lost_write_address,
    output wire [31:0] lost_write_data,
    output wire        lost_read_enable,
    output wire [7:0]  lost_read_address,
    output wire        late_write_enable,
    output wire [7:0]  late_write_address,
    output wire [31:0] late_write_data,
    output wire        late_read_enable,
    output wire [7:0]  late_read_address,
    output wire        duplicate_write_enable,
    output wire [7:0]  duplicate_write_address,
    output wire [31:0] duplicate_write_data,
    output wire        duplicate_read_enable,
    output wire [7:0]  duplicate_read_address,
    output wire        errors_write_enable,
    output wire [7:0]  errors_write_address,
    output wire [31:0] errors_write_data,
    output wire        errors_read_enable,
    output wire [7:0]  errors_read_address
);

    // RING REQUEST
    // A request runs once, and runs again only after the request line has been low, so a request
    // still held in its done cycle never clears a counter twice.
    reg ring_armed;
    reg ring_active;

    wire error_select = counter_select == 2'd3;
    wire ring_ready = counter_request && ring_armed && !ring_active;
    wire ring_class = ring_ready && !error_select && !class_update_valid;
    wire ring_error = ring_ready && error_select && !error_update_valid;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ring_armed <= 1'b1;
            ring_active <= 1'b0;
        end else begin
            if (ring_class || ring_error) begin
                ring_armed <= 1'b0;
            end else if (!counter_request) begin
                ring_armed <= 1'b1;
            end
            if (ring_class || ring_error) begin
                ring_active <= 1'b1;
            end else if (counter_done) begin
                ring_active <= 1'b0;
            end
        end
    end

    // LANES
    wire [2:0]  class_read_enable;
    wire [7:0]  class_read_address;
    wire [2:0]  class_write_enable;
    wire [7:0]  class_write_address;
    wire [31:0] class_write_data;
    wire        class_done;
    wire [31:0] class_data;
    wire        class_busy;
    wire        error_done;
    wire [31:0] error_data;
    wire        error_busy;

    counter_lane #(
        .COUNTERS     (3),
        .AMOUNT_WIDTH (10)
    ) u_class_lane (
        .clock          (clock),
        .reset_n        (reset_n),
        .clearing       (clearing),
        .clear_address  (clear_address),
        .update_valid   (class_update_valid),
        .update_counter (class_update_counter),
        .update_stream  (class_update_stream),
        .update_amount  (class_update_amount),
        .ring_valid     (ring_class),
        .ring_clear     (counter_clear),
        .ring_restore   (counter_restore),
        .ring_counter   (counter_select),
        .ring_stream    (counter_stream),
        .read_data      ({duplicate_read_data, late_read_data, lost_read_data}),
        .read_enable    (class_read_enable),
        .read_address   (class_read_address),
        .write_enable   (class_write_enable),
        .write_address  (class_write_address),
        .write_data     (class_write_data),
        .ring_done      (class_done),
        .ring_data      (class_data),
        .busy           (class_busy)
    );

    counter_lane #(
        .COUNTERS     (1),
        .AMOUNT_WIDTH (17)
    ) u_error_lane (
        .clock          (clock),
        .reset_n        (reset_n),
        .clearing       (clearing),
        .clear_address  (clear_address),
        .update_valid   (error_update_valid),
        .update_counter (2'd0),
        .update_stream  (error_update_stream),
        .update_amount  (error_update_amount),
        .ring_valid     (ring_error),
        .ring_clear     (counter_clear),
        .ring_restore   (counter_restore),
        .ring_counter   (2'd0),
        .ring_stream    (counter_stream),
        .read_data      (errors_read_data),
        .read_enable    (errors_read_enable),
        .read_address   (errors_read_address),
        .write_enable   (errors_write_enable),
        .write_address  (errors_write_address),
        .write_data     (errors_write_data),
        .ring_done      (error_done),
        .ring_data      (error_data),
        .busy           (error_busy)
    );

    assign lost_read_enable = class_read_enable[0];
    assign late_read_enable = class_read_enable[1];
    assign duplicate_read_enable = class_read_enable[2];
    assign lost_read_address = class_read_address;
    assign late_read_address = class_read_address;
    assign duplicate_read_address = class_read_address;
    assign lost_write_enable = class_write_enable[0];
    assign late_write_enable = class_write_enable[1];
    assign duplicate_write_enable = class_write_enable[2];
    assign lost_write_address = class_write_address;
    assign late_write_address = class_write_address;
    assign duplicate_write_address = class_write_address;
    assign lost_write_data = class_write_data;
    assign late_write_data = class_write_data;
    assign duplicate_write_data = class_write_data;

    assign counter_done = class_done || error_done;
    assign counter_data = error_select ? error_data : class_data;
    assign counter_busy = class_busy || error_busy || ring_active || counter_request;

endmodule
