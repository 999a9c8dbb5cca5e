// Register ring data register and its command handshake into the core clock.
module ring_node (
    input  wire        ring_clock,
    input  wire        ring_reset_n,
    input  wire        ring_capture,
    input  wire        ring_shift,
    input  wire        ring_update,
    input  wire        ring_tdi,
    output wire        ring_tdo,
    input  wire        core_clock,
    input  wire        core_reset_n,
    input  wire        ring_reset_seen_n,
    input  wire        core_reset_seen_n,
    input  wire        ready,
    input  wire        command_done,
    input  wire        command_error,
    input  wire [31:0] command_read_data,
    output reg         command_valid,
    output wire [3:0]  command_code,
    output wire [11:0] command_address,
    output wire [31:0] command_write_data,
    output wire        command_pending
);

    localparam [2:0] CORE_IDLE = 3'd0;
    localparam [2:0] CORE_WAIT = 3'd1;
    localparam [2:0] CORE_EXECUTE = 3'd2;
    localparam [2:0] CORE_CONFIRM = 3'd3;
    localparam [2:0] CORE_RESTORE = 3'd4;

    localparam [3:0] COMMAND_READ = 4'd2;
    localparam [3:0] COMMAND_COUNTER_CLEAR = 4'd4;
    localparam [3:0] COMMAND_COUNTER_RESTORE = 4'd5;   // never posted by the ring side
    localparam [3:0] COMMAND_STATUS_RESTORE = 4'd6;    // never posted by the ring side

    // Ring side
    reg  [47:0] shift_register;
    reg  [47:0] posted_word;
    reg         request;
    reg         busy;
    reg         done;
    reg         error;
    reg         overrun;
    reg  [11:0] status_address;
    reg  [31:0] status_data;
    reg         result_waiting;
    reg  [1:0]  result_count;
    reg  [31:0] result_data_copy;
    reg         result_error_copy;

    // Core side
    reg  [2:0]  core_state;
    reg  [1:0]  core_count;
    reg         acknowledge;
    reg  [47:0] command_word;
    reg  [31:0] result_data;
    reg         result_error;
    reg         ring_reset_noted;

    // CROSSINGS INTO THE RING CLOCK
    wire acknowledge_ring;
    wire ready_ring;
    wire core_running_ring;

    synchronizer u_sync_acknowledge (
        .clock    (ring_clock),
        .reset_n  (ring_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_ring)
    );

    synchronizer u_sync_ready (
        .clock    (ring_clock),
        .reset_n  (ring_reset_n),
        .data_in  (ready),
        .data_out (ready_ring)
    );

    // The reset level falls with the raw reset at any time, so it is sampled again before a decision uses it.
    synchronizer u_sync_core_running (
        .clock    (ring_clock),
        .reset_n  (ring_reset_n),
        .data_in  (core_reset_seen_n),
        .data_out (core_running_ring)
    );

    // CROSSINGS INTO THE CORE CLOCK
    wire request_core;
    wire ring_running_core;
    wire done_core;

    synchronizer u_sync_request (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (request),
        .data_out (request_core)
    );

    synchronizer u_sync_ring_running (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (ring_reset_seen_n),
        .data_out (ring_running_core)
    );

    synchronizer u_sync_done (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (done),
        .data_out (done_core)
    );

    // DATA REGISTER
    wire [47:0] status_word = {status_data, status_address, overrun, error, busy, done};
    wire [3:0]  update_code = shift_register[3:0];
    wire        update_posts = ring_update && (update_code >= 4'd1) && (update_code <= 4'd4);

    assign ring_tdo = shift_register[0];

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n)
            shift_register <= 48'd0;
        else if (ring_capture)
            shift_register <= status_word;
        else if (ring_shift)
            shift_register <= {ring_tdi, shift_register[47:1]};
    end

    // RING SIDE OF THE HANDSHAKE
    // The handshake is idle when the acknowledge has caught up with the request.
    wire settled = acknowledge_ring == request;
    wire core_available = core_running_ring && ready_ring && settled;
    wire core_lost = !core_running_ring || !ready_ring;

    always @(posedge ring_clock or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            posted_word <= 48'd0;
            request <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            overrun <= 1'b0;
            status_address <= 12'd0;
            status_data <= 32'd0;
            result_waiting <= 1'b0;
            result_count <= 2'd0;
            result_data_copy <= 32'd0;
            result_error_copy <= 1'b0;
        end else if (busy) begin
            if (update_posts)
                overrun <= 1'b1;

            // A result is copied on arrival and used three cycles later unless a core reset shows up meanwhile.
            if (core_lost) begin
                busy <= 1'b0;
                result_waiting <= 1'b0;
                done <= 1'b1;
                error <= 1'b1;
            end else if (result_waiting && (result_count == 2'd2)) begin
                busy <= 1'b0;
                result_waiting <= 1'b0;
                done <= 1'b1;
                error <= result_error_copy;
                status_data <= result_data_copy;
            end else if (result_waiting) begin
                result_count <= result_count + 2'd1;
            end else if (settled) begin
                result_waiting <= 1'b1;
                result_count <= 2'd0;
                result_data_copy <= result_data;
                result_error_copy <= result_error;
            end
        end else if (update_posts) begin
            if (core_available) begin
                posted_word <= shift_register;
                request <= !request;
                busy <= 1'b1;
                done <= 1'b0;
                error <= 1'b0;
                overrun <= 1'b0;
                status_address <= shift_register[15:4];
                status_data <= 32'd0;
            end else begin
                done <= 1'b1;
                error <= 1'b1;
            end
        end
    end

    // CORE SIDE OF THE HANDSHAKE
    // Two commands change state by being read: a read and clear empties its counter, and a STATUS read that
    // returns the drop flag set clears it. Their results are kept until the ring side's done, so that a ring
    // reset that drops the result undoes the change.
    wire counter_cleared = (command_word[3:0] == COMMAND_COUNTER_CLEAR) && !command_error;
    wire status_cleared = (command_word[3:0] == COMMAND_READ) && (command_word[15:4] == 12'h001) && !command_error
                        && command_read_data[1];
    wire cleared = counter_cleared || status_cleared;
    wire dropped = !ring_running_core || ring_reset_noted;

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_state <= CORE_IDLE;
            core_count <= 2'd0;
            acknowledge <= 1'b0;
            command_valid <= 1'b0;
            ring_reset_noted <= 1'b0;
            result_error <= 1'b0;
        end else begin
            // A ring reset leaves the request at zero, so the acknowledge is forced to zero to match it.
            if (!ring_running_core)
                acknowledge <= 1'b0;

            case (core_state)
                CORE_IDLE: begin
                    if (ring_running_core && (request_core != acknowledge)) begin
                        core_state <= CORE_WAIT;
                        core_count <= 2'd0;
                    end
                end

                CORE_WAIT: begin
                    if (!ring_running_core) begin
                        core_state <= CORE_IDLE;
                    end else if (core_count == 2'd2) begin
                        command_valid <= 1'b1;
                        core_state <= CORE_EXECUTE;
                    end else begin
                        core_count <= core_count + 2'd1;
                    end
                end

                // A command already handed over runs to its end, and only its acknowledge is withheld.
                CORE_EXECUTE: begin
                    if (!ring_running_core)
                        ring_reset_noted <= 1'b1;
                    if (command_done) begin
                        command_valid <= 1'b0;
                        result_error <= command_error;
                        core_state <= cleared ? CORE_CONFIRM : CORE_IDLE;
                        if (!cleared)
                            ring_reset_noted <= 1'b0;
                        if (!dropped)
                            acknowledge <= !acknowledge;
                    end
                end

                // A ring reset seen before the ring side's done means the result of a read and clear or of a
                // STATUS read was dropped, so a restore adds the counter's value back or sets the drop flag again. Valid stays low for at least this one cycle,
                // which config_registers needs to leave its release state.
                CORE_CONFIRM: begin
                    if (dropped) begin
                        command_valid <= 1'b1;
                        core_state <= CORE_RESTORE;
                    end else if (done_core) begin
                        core_state <= CORE_IDLE;
                    end
                end

                CORE_RESTORE: begin
                    if (command_done) begin
                        command_valid <= 1'b0;
                        ring_reset_noted <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end

                default: begin
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

    always @(posedge core_clock) begin
        if ((core_state == CORE_IDLE) && ring_running_core && (request_core != acknowledge))
            command_word <= posted_word;
        if ((core_state == CORE_EXECUTE) && command_done)
            result_data <= command_read_data;
    end

    wire [3:0] restore_code = (command_word[3:0] == COMMAND_COUNTER_CLEAR) ? COMMAND_COUNTER_RESTORE : COMMAND_STATUS_RESTORE;

    assign command_code = (core_state == CORE_RESTORE) ? restore_code : command_word[3:0];
    assign command_address = command_word[15:4];
    assign command_write_data = command_word[47:16];
    assign command_pending = (core_state != CORE_IDLE) && (core_state != CORE_CONFIRM);   // no clock needed while waiting for done

endmodule
