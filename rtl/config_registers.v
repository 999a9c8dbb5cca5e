// Register map, ring command execution and the memory clearing sweep after reset.
module config_registers #(
    parameter CHANNELS = 16
) (
    input  wire                   clock,
    input  wire                   reset_n,
    input  wire                   command_valid,
    input  wire [3:0]             command_code,
    input  wire [11:0]            command_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]            command_write_data,   // no register holds bits 31:30
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                   counter_done,
    input  wire [31:0]            counter_data,
    input  wire [15:0]            event_read_data,
    input  wire                   fifo_dropped,
    output reg                    command_done,
    output reg                    command_error,
    output reg  [31:0]            command_read_data,
    output wire [CHANNELS-1:0]    rx_enable,
    output reg  [15:0]            threshold,
    output reg  [2:0]             event_read_select,
    output reg                    event_clear,
    output reg                    status_read,
    output reg                    status_restore,
    output wire [CHANNELS*24-1:0] tx_control,
    output wire [CHANNELS*30-1:0] tx_length,
    output reg                    counter_request,
    output reg                    counter_clear,
    output reg                    counter_restore,
    output reg  [1:0]             counter_select,
    output reg  [7:0]             counter_stream,
    output reg                    clearing,
    output reg  [7:0]             clear_address,
    output reg                    ready,
    output wire                   config_busy,
    input  wire [CHANNELS-1:0]    insert_pending,
    output wire [CHANNELS-1:0]    insert_request
);

    localparam [31:0] BLOCK_ID = 32'h5742_0102;

    localparam [3:0] COMMAND_WRITE = 4'd1;
    localparam [3:0] COMMAND_READ = 4'd2;
    localparam [3:0] COMMAND_COUNTER_READ = 4'd3;
    localparam [3:0] COMMAND_COUNTER_CLEAR = 4'd4;
    localparam [3:0] COMMAND_COUNTER_RESTORE = 4'd5;   // from the ring node only
    localparam [3:0] COMMAND_STATUS_RESTORE = 4'd6;    // from the ring node only

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_READ_SELECT = 3'd1;
    localparam [2:0] STATE_READ_CAPTURE = 3'd2;
    localparam [2:0] STATE_COUNTER = 3'd3;
    localparam [2:0] STATE_RELEASE = 3'd4;

    integer i;

    reg [2:0] state;

    // ADDRESS DECODE
    wire [3:0] address_page = command_address[11:8];
    wire [7:0] address_index = command_address[7:0];
    wire       channel_hit = address_index < CHANNELS;

    wire is_id = command_address == 12'h000;
    wire is_status = command_address == 12'h001;
    wire is_threshold = command_address == 12'h002;
    wire is_event = (command_address >= 12'h004) && (command_address <= 12'h008);
    wire is_rx_control = (address_page == 4'h1) && channel_hit;
    wire is_tx_control = (address_page == 4'h2) && channel_hit;
    wire is_tx_length = (address_page == 4'h3) && channel_hit;
    wire is_tx_insert = (address_page == 4'h4) && channel_hit;

    wire [2:0] event_index = command_address[2:0] - 3'd4;

    wire start = (state == STATE_IDLE) && command_valid;
    wire write_now = start && ready && (command_code == COMMAND_WRITE);

    // CHANNEL REGISTERS
    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : channel
            reg        rx_check;
            reg        tx_enable;
            reg        tx_random;
            reg [7:0]  tx_first;
            reg [7:0]  tx_last;
            reg [13:0] length_min;
            reg [13:0] length_max;

            wire selected = address_index == c;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    rx_check <= 1'b0;
                    tx_enable <= 1'b0;
                    tx_random <= 1'b0;
                    tx_first <= 8'd0;
                    tx_last <= 8'd0;
                    length_min <= 14'd64;
                    length_max <= 14'd64;
                end else if (write_now && selected) begin
                    if (is_rx_control)
                        rx_check <= command_write_data[0];
                    if (is_tx_control) begin
                        tx_enable <= command_write_data[0];
                        tx_random <= command_write_data[1];
                        tx_first <= command_write_data[15:8];
                        tx_last <= command_write_data[23:16];
                    end
                    if (is_tx_length) begin
                        length_min <= command_write_data[13:0];
                        length_max <= command_write_data[29:16];
                    end
                end
            end

            // An insertion asked for on a disabled channel is dropped here.
            assign insert_request[c] = write_now && selected && is_tx_insert && command_write_data[0] && tx_enable;

            assign rx_enable[c] = rx_check;
            assign tx_control[c*24 +: 24] = {tx_last, tx_first, 6'd0, tx_random, tx_enable};
            assign tx_length[c*30 +: 30] = {length_max, 2'd0, length_min};
        end
    endgenerate

    // READ MULTIPLEXER
    reg [31:0] channel_value;
    reg [31:0] read_value;

    always @(*) begin
        channel_value = 32'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (address_index == i[7:0]) begin
                if (address_page == 4'h1)
                    channel_value = {31'd0, rx_enable[i]};
                if (address_page == 4'h2)
                    channel_value = {8'd0, tx_control[i*24 +: 24]};
                if (address_page == 4'h3)
                    channel_value = {2'd0, tx_length[i*30 +: 30]};
            end
        end
    end

    // The pending insertions are ORed in beside the channel multiplexer, whose chain of priority stages
    // already takes most of the cycle at ss, rather than adding twelve stages to it.
    reg insert_value;

    always @(*) begin
        insert_value = 1'b0;
        for (i = 0; i < CHANNELS; i = i + 1)
            insert_value = insert_value | ((address_index == i[7:0]) && insert_pending[i]);
    end

    wire insert_read = (address_page == 4'h4) && insert_value;

    // COMMAND EXECUTION
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            command_done <= 1'b0;
            command_error <= 1'b0;
            command_read_data <= 32'd0;
            threshold <= 16'd64;
            event_read_select <= 3'd0;
            event_clear <= 1'b0;
            status_read <= 1'b0;
            status_restore <= 1'b0;
            counter_request <= 1'b0;
            counter_clear <= 1'b0;
            counter_restore <= 1'b0;
            counter_select <= 2'd0;
            counter_stream <= 8'd0;
            read_value <= 32'd0;
        end else begin
            command_done <= 1'b0;
            event_clear <= 1'b0;
            status_read <= 1'b0;
            status_restore <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (command_valid && !ready) begin
                        command_done <= 1'b1;
                        command_error <= 1'b1;
                        command_read_data <= 32'd0;
                        state <= STATE_RELEASE;
                    end else if (command_valid) begin
                        command_error <= 1'b0;
                        case (command_code)
                            COMMAND_WRITE: begin
                                if (is_threshold)
                                    threshold <= command_write_data[15:0];
                                if (is_event) begin
                                    event_read_select <= event_index;
                                    event_clear <= 1'b1;
                                end
                                command_done <= 1'b1;
                                command_read_data <= 32'd0;
                                state <= STATE_RELEASE;
                            end
                            COMMAND_READ: begin
                                if (is_event)
                                    event_read_select <= event_index;
                                state <= STATE_READ_SELECT;
                            end
                            COMMAND_COUNTER_READ, COMMAND_COUNTER_CLEAR, COMMAND_COUNTER_RESTORE: begin
                                counter_request <= 1'b1;
                                counter_clear <= command_code == COMMAND_COUNTER_CLEAR;
                                counter_restore <= command_code == COMMAND_COUNTER_RESTORE;
                                counter_select <= command_address[9:8];
                                counter_stream <= command_address[7:0];
                                state <= STATE_COUNTER;
                            end
                            // Sets the drop flag again after a STATUS read whose result a ring reset dropped.
                            COMMAND_STATUS_RESTORE: begin
                                status_restore <= 1'b1;
                                command_done <= 1'b1;
                                command_read_data <= 32'd0;
                                state <= STATE_RELEASE;
                            end
                            default: begin
                                command_done <= 1'b1;
                                command_read_data <= 32'd0;
                                state <= STATE_RELEASE;
                            end
                        endcase
                    end
                end

                // Event counts may come from a register behind the select, so they are taken a cycle later.
                STATE_READ_SELECT: begin
                    if (is_id)
                        read_value <= BLOCK_ID;
                    else if (is_threshold)
                        read_value <= {16'd0, threshold};
                    else
                        read_value <= channel_value | {31'd0, insert_read};
                    status_read <= is_status;
                    state <= STATE_READ_CAPTURE;
                end

                // STATUS is sampled in the cycle that clears its drop flag, so no drop is lost between them.
                STATE_READ_CAPTURE: begin
                    if (is_status)
                        command_read_data <= {30'd0, fifo_dropped, ready};
                    else if (is_event)
                        command_read_data <= {16'd0, event_read_data};
                    else
                        command_read_data <= read_value;
                    command_done <= 1'b1;
                    state <= STATE_RELEASE;
                end

                STATE_COUNTER: begin
                    if (counter_done) begin
                        counter_request <= 1'b0;
                        command_read_data <= counter_data;
                        command_done <= 1'b1;
                        state <= STATE_RELEASE;
                    end
                end

                // The ring node drops its valid one cycle after the done pulse.
                STATE_RELEASE: begin
                    if (!command_valid)
                        state <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign config_busy = state != STATE_IDLE;

    // CLEARING SWEEP
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
            ready <= 1'b0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clearing <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

endmodule
