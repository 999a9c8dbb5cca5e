// Transmit frame generator that answers each channel request six cycles later.
module generator #(
    parameter CHANNELS = 16
) (
    input  wire                   clock,
    input  wire                   ungated_clock,
    input  wire                   reset_n,
    input  wire                   tx_req,
    input  wire [4:0]             tx_req_chan,
    input  wire [CHANNELS*24-1:0] tx_control,
    input  wire [CHANNELS*30-1:0] tx_length,
    input  wire                   clearing,
    input  wire [7:0]             clear_address,
    input  wire [CHANNELS-1:0]    insert_request,
    input  wire [31:0]            sequence_read_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]            prbs_read_data,   // bit 31 is written as zero and never read
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                    tx_valid,
    output reg                    tx_sof,
    output reg                    tx_eof,
    output reg  [4:0]             tx_chan,
    output reg  [5:0]             tx_bytes,
    output reg  [255:0]           tx_data,
    output wire [CHANNELS-1:0]    insert_pending,
    output wire                   generator_busy,
    output wire                   sequence_write_enable,
    output wire [7:0]             sequence_write_address,
    output wire [31:0]            sequence_write_data,
    output wire                   sequence_read_enable,
    output wire [7:0]             sequence_read_address,
    output wire                   prbs_write_enable,
    output wire [7:0]             prbs_write_address,
    output wire [31:0]            prbs_write_data,
    output wire                   prbs_read_enable,
    output wire [7:0]             prbs_read_address
);

    localparam [1:0] FETCH_EMPTY = 2'd0;
    localparam [1:0] FETCH_PENDING = 2'd1;
    localparam [1:0] FETCH_READY = 2'd2;

    localparam [13:0] LENGTH_MIN = 14'd64;
    localparam [13:0] LENGTH_MAX = 14'd9216;

    // Per-channel fields read by the select stage
    localparam CONTROL_WIDTH = 50;
    // Per-channel fields handed on to the loop stage
    localparam DATA_WIDTH = 126;

    integer i;
    integer r;

    function [13:0] clamp_length(input [13:0] value);
        begin
            if (value < LENGTH_MIN)
                clamp_length = LENGTH_MIN;
            else if (value > LENGTH_MAX)
                clamp_length = LENGTH_MAX;
            else
                clamp_length = value;
        end
    endfunction

    function [13:0] fill_below(input [13:0] value);
        begin
            fill_below = value | (value >> 1);
            fill_below = fill_below | (fill_below >> 2);
            fill_below = fill_below | (fill_below >> 4);
            fill_below = fill_below | (fill_below >> 8);
        end
    endfunction

    // CHANNEL SETTINGS
    wire [CHANNELS-1:0] channel_enable;
    wire [CHANNELS-1:0] channel_random;

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : setting
            assign channel_enable[c] = tx_control[c*24];
            assign channel_random[c] = tx_control[c*24+1];
        end
    endgenerate

    // REQUEST PIPELINE
    reg                request_valid_0;
    reg [4:0]          request_channel_0;

    reg                request_valid_1;
    reg [4:0]          request_channel_1;
    reg [CHANNELS-1:0] request_onehot_1;

    reg                request_valid_2;
    reg                request_live_2;
    reg [4:0]          request_channel_2;
    reg [CHANNELS-1:0] request_onehot_2;
    reg [13:0]         request_lowest_2;
    reg [13:0]         request_highest_2;
    reg                request_random_2;
    reg [7:0]          request_first_2;
    reg [7:0]          request_last_2;
    reg                request_single_2;     // the range holds one stream

    reg                request_valid_3;
    reg                request_live_3;
    reg [4:0]          request_channel_3;
    reg [CHANNELS-1:0] request_onehot_3;
    reg [13:0]         request_base_3;       // last byte index of the shortest frame
    reg [13:0]         request_span_3;
    reg [7:0]          request_following_3;
    reg                request_following_same_3;

    reg [CHANNELS-1:0] request_decode_0;
    reg [29:0]         request_length_setting;
    reg                request_random_setting;
    reg [7:0]          request_first_setting;
    reg [7:0]          request_last_setting;
    reg [7:0]          request_next_stream;

    wire [CHANNELS*8-1:0] next_stream_bus;

    always @(*) begin
        for (i = 0; i < CHANNELS; i = i + 1)
            request_decode_0[i] = request_valid_0 && (request_channel_0 == i[4:0]);
    end

    always @(*) begin
        request_length_setting = 30'd0;
        request_random_setting = 1'b0;
        request_first_setting = 8'd0;
        request_last_setting = 8'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            request_length_setting = request_length_setting | ({30{request_onehot_1[i]}} & tx_length[i*30 +: 30]);
            request_random_setting = request_random_setting | (request_onehot_1[i] & channel_random[i]);
            request_first_setting = request_first_setting | ({8{request_onehot_1[i]}} & tx_control[i*24+8 +: 8]);
            request_last_setting = request_last_setting | ({8{request_onehot_1[i]}} & tx_control[i*24+16 +: 8]);
        end
    end

    // The next stream is read one stage later, because a frame start two requests earlier may have just moved it.
    always @(*) begin
        request_next_stream = 8'd0;
        for (i = 0; i < CHANNELS; i = i + 1)
            request_next_stream = request_next_stream | ({8{request_onehot_2[i]}} & next_stream_bus[i*8 +: 8]);
    end

    // Stream order within the range
    wire request_outside_2 = (request_next_stream < request_first_2) || (request_next_stream >= request_last_2);
    wire [7:0] request_following_2 = request_outside_2 ? request_first_2 : request_next_stream + 8'd1;

    wire [14:0] request_difference_2 = {1'b0, request_highest_2} - {1'b0, request_lowest_2};
    wire [13:0] request_span_2 = (request_random_2 && !request_difference_2[14]) ? request_difference_2[13:0] : 14'd0;

    // The first two stages run on the ungated clock, so a request for an open frame is seen early enough to open the gate.
    always @(posedge ungated_clock or negedge reset_n) begin
        if (!reset_n) begin
            request_valid_0 <= 1'b0;
            request_channel_0 <= 5'd0;
            request_valid_1 <= 1'b0;
            request_channel_1 <= 5'd0;
            request_onehot_1 <= {CHANNELS{1'b0}};
        end else begin
            request_valid_0 <= tx_req;
            request_channel_0 <= tx_req_chan;

            request_valid_1 <= request_valid_0 && (request_channel_0 < CHANNELS);
            request_channel_1 <= request_channel_0;
            request_onehot_1 <= request_decode_0;
        end
    end

    // A request is live when its channel is enabled or has a frame open, and only live requests hold the clock.
    wire [CHANNELS-1:0] frame_open_bus;
    wire                request_live_0 = |(request_decode_0 & (channel_enable | frame_open_bus));
    wire                request_live_1 = |(request_onehot_1 & (channel_enable | frame_open_bus));

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            request_valid_2 <= 1'b0;
            request_live_2 <= 1'b0;
            request_channel_2 <= 5'd0;
            request_onehot_2 <= {CHANNELS{1'b0}};
            request_valid_3 <= 1'b0;
            request_live_3 <= 1'b0;
            request_channel_3 <= 5'd0;
            request_onehot_3 <= {CHANNELS{1'b0}};
        end else begin
            request_valid_2 <= request_valid_1;
            request_live_2 <= request_live_1;
            request_channel_2 <= request_channel_1;
            request_onehot_2 <= request_onehot_1;

            request_valid_3 <= request_valid_2;
            request_live_3 <= request_live_2;
            request_channel_3 <= request_channel_2;
            request_onehot_3 <= request_onehot_2;
        end
    end

    always @(posedge clock) begin
        request_lowest_2 <= clamp_length(request_length_setting[13:0]);
        request_highest_2 <= clamp_length(request_length_setting[29:16]);
        request_random_2 <= request_random_setting;
        request_first_2 <= request_first_setting;
        request_last_2 <= request_last_setting;
        request_single_2 <= request_first_setting >= request_last_setting;

        request_base_3 <= request_lowest_2 - 14'd1;
        request_span_3 <= request_span_2;
        request_following_3 <= request_following_2;
        request_following_same_3 <= request_single_2 && (request_next_stream == request_first_2);
    end

    // PER-CHANNEL STATE
    wire [CHANNELS*CONTROL_WIDTH-1:0] control_bus;
    wire [CHANNELS*DATA_WIDTH-1:0]    data_bus;
    wire [CHANNELS-1:0]               fetch_needed;
    wire [CHANNELS-1:0]               drop_bus;

    // Select stage decisions, used by every channel below
    wire        select_start;
    wire        select_continue;
    wire        select_end;
    wire [8:0]  start_beats_left;
    wire [5:0]  start_last_bytes;
    wire [7:0]  selected_next_stream;
    wire [8:0]  selected_beats_left;
    wire        engine_issue;
    wire [CHANNELS-1:0] engine_onehot;
    wire [7:0]  engine_stream;

    // Fetch landing and loop results
    reg         fetch_valid_2;
    reg  [4:0]  fetch_channel_2;
    wire [13:0] fetch_last_index_2;
    wire [31:0] merged_number;
    wire [30:0] merged_state;
    reg         beat_valid_4;
    reg  [CHANNELS-1:0] beat_onehot_4;
    wire [30:0] state_out;
    wire [31:0] number_out;

    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : channel
            reg        frame_open;
            reg [8:0]  beats_left;      // beats still to send in the open frame
            reg [5:0]  last_bytes;
            reg [7:0]  stream;
            reg [7:0]  next_stream;
            reg        next_same;       // next frame is on the stream being sent
            reg [1:0]  fetch_state;
            reg [13:0] next_last_index;
            reg [31:0] next_number;
            reg [30:0] next_state;
            reg [31:0] frame_number;    // sequence number that follows the current frame
            reg [30:0] frame_state;     // PRBS state at the next beat
            reg        insert_flag;     // one inverted payload bit asked for

            wire select_hit = request_onehot_3[c];
            wire engine_hit = engine_issue && engine_onehot[c];
            wire landing_hit = fetch_valid_2 && (fetch_channel_2 == c);
            wire loop_hit = beat_valid_4 && beat_onehot_4[c];

            assign drop_bus[c] = (fetch_state == FETCH_READY) && !frame_open && !channel_enable[c];
            assign fetch_needed[c] = (fetch_state == FETCH_EMPTY) && !frame_open && channel_enable[c];
            assign frame_open_bus[c] = frame_open;
            assign insert_pending[c] = insert_flag;
            assign next_stream_bus[c*8 +: 8] = next_stream;

            assign control_bus[c*CONTROL_WIDTH +: CONTROL_WIDTH] = {
                frame_open,
                beats_left,
                last_bytes,
                stream,
                next_stream,
                next_same,
                fetch_state,
                next_last_index,
                channel_enable[c]
            };

            assign data_bus[c*DATA_WIDTH +: DATA_WIDTH] = {frame_state, frame_number, next_state, next_number};

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    frame_open <= 1'b0;
                    beats_left <= 9'd0;
                    last_bytes <= 6'd0;
                    stream <= 8'd0;
                    next_stream <= 8'd0;
                    next_same <= 1'b0;
                    fetch_state <= FETCH_EMPTY;
                end else begin
                    if (select_hit && select_start) begin
                        frame_open <= 1'b1;
                        beats_left <= start_beats_left;
                        last_bytes <= start_last_bytes;
                        stream <= selected_next_stream;
                        next_stream <= request_following_3;
                        next_same <= request_following_same_3;
                    end else if (select_hit && select_continue) begin
                        frame_open <= !select_end;
                        beats_left <= selected_beats_left - 9'd1;
                    end else if (engine_hit) begin
                        next_stream <= engine_stream;
                        next_same <= 1'b0;
                    end

                    if ((select_hit && select_start) || engine_hit)
                        fetch_state <= FETCH_PENDING;
                    else if (landing_hit)
                        fetch_state <= FETCH_READY;
                    else if (drop_bus[c])
                        fetch_state <= FETCH_EMPTY;
                end
            end

            // A new request wins over the beat that uses the old one, and a disabled channel drops both.
            always @(posedge clock or negedge reset_n) begin
                if (!reset_n)
                    insert_flag <= 1'b0;
                else
                    insert_flag <= channel_enable[c] && (insert_request[c] || (insert_flag && !(select_hit && (select_start || select_continue))));
            end

            always @(posedge clock) begin
                if (landing_hit) begin
                    next_last_index <= fetch_last_index_2;
                    next_number <= merged_number;
                    next_state <= merged_state;
                end
                if (loop_hit) begin
                    frame_number <= number_out;
                    frame_state <= state_out;
                end
            end
        end
    endgenerate

    // FIRST FETCH AFTER AN ENABLE
    reg                candidate_valid_1;
    reg [CHANNELS-1:0] candidate_onehot_1;
    reg                candidate_valid_2;
    reg [CHANNELS-1:0] candidate_onehot_2;
    reg [4:0]          candidate_channel_2;
    reg [13:0]         candidate_lowest_2;
    reg [13:0]         candidate_highest_2;
    reg                candidate_random_2;
    reg [7:0]          candidate_first_2;
    reg                candidate_valid_3;
    reg [CHANNELS-1:0] candidate_onehot_3;
    reg [4:0]          candidate_channel_3;
    reg [13:0]         candidate_base_3;
    reg [13:0]         candidate_span_3;
    reg [7:0]          candidate_first_3;

    reg [29:0]         candidate_length_setting;
    reg                candidate_random_setting;
    reg [7:0]          candidate_first_setting;
    reg [4:0]          candidate_channel_1;

    always @(*) begin
        candidate_length_setting = 30'd0;
        candidate_random_setting = 1'b0;
        candidate_first_setting = 8'd0;
        candidate_channel_1 = 5'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            candidate_length_setting = candidate_length_setting | ({30{candidate_onehot_1[i]}} & tx_length[i*30 +: 30]);
            candidate_random_setting = candidate_random_setting | (candidate_onehot_1[i] & channel_random[i]);
            candidate_first_setting = candidate_first_setting | ({8{candidate_onehot_1[i]}} & tx_control[i*24+8 +: 8]);
            candidate_channel_1 = candidate_channel_1 | ({5{candidate_onehot_1[i]}} & i[4:0]);
        end
    end

    wire [14:0] candidate_difference_2 = {1'b0, candidate_highest_2} - {1'b0, candidate_lowest_2};
    wire [13:0] candidate_span_2 = (candidate_random_2 && !candidate_difference_2[14]) ? candidate_difference_2[13:0] : 14'd0;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            candidate_valid_1 <= 1'b0;
            candidate_onehot_1 <= {CHANNELS{1'b0}};
            candidate_valid_2 <= 1'b0;
            candidate_onehot_2 <= {CHANNELS{1'b0}};
            candidate_valid_3 <= 1'b0;
            candidate_onehot_3 <= {CHANNELS{1'b0}};
        end else begin
            candidate_valid_1 <= |fetch_needed;
            candidate_onehot_1 <= fetch_needed & (~fetch_needed + 1'b1);
            candidate_valid_2 <= candidate_valid_1;
            candidate_onehot_2 <= candidate_onehot_1;
            candidate_valid_3 <= candidate_valid_2;
            candidate_onehot_3 <= candidate_onehot_2;
        end
    end

    always @(posedge clock) begin
        candidate_channel_2 <= candidate_channel_1;
        candidate_lowest_2 <= clamp_length(candidate_length_setting[13:0]);
        candidate_highest_2 <= clamp_length(candidate_length_setting[29:16]);
        candidate_random_2 <= candidate_random_setting;
        candidate_first_2 <= candidate_first_setting;
        candidate_channel_3 <= candidate_channel_2;
        candidate_base_3 <= candidate_lowest_2 - 14'd1;
        candidate_span_3 <= candidate_span_2;
        candidate_first_3 <= candidate_first_2;
    end

    // SELECT STAGE
    reg [CONTROL_WIDTH-1:0] selected_control;
    reg [DATA_WIDTH-1:0]    selected_data;

    always @(*) begin
        selected_control = {CONTROL_WIDTH{1'b0}};
        selected_data = {DATA_WIDTH{1'b0}};
        for (i = 0; i < CHANNELS; i = i + 1) begin
            selected_control = selected_control | ({CONTROL_WIDTH{request_onehot_3[i]}} & control_bus[i*CONTROL_WIDTH +: CONTROL_WIDTH]);
            selected_data = selected_data | ({DATA_WIDTH{request_onehot_3[i]}} & data_bus[i*DATA_WIDTH +: DATA_WIDTH]);
        end
    end

    wire        selected_open = selected_control[49];
    wire [5:0]  selected_last_bytes = selected_control[39:34];
    wire [7:0]  selected_stream = selected_control[33:26];
    wire        selected_next_same = selected_control[17];
    wire [1:0]  selected_fetch = selected_control[16:15];
    wire [13:0] selected_next_last_index = selected_control[14:1];
    wire        selected_enable = selected_control[0];
    assign selected_beats_left = selected_control[48:40];
    assign selected_next_stream = selected_control[25:18];

    reg         fetch_valid_1;
    reg         out_valid_5;
    reg  [4:0]  beat_channel_4;
    reg         writeback_valid;
    reg  [7:0]  writeback_stream;

    // A fetch that lands at the end of this cycle counts as ready, and the loop stage takes it from the fresh copy.
    wire landing_now = fetch_valid_2 && (fetch_channel_2 == request_channel_3);
    wire same_as_loop = beat_valid_4 && (beat_channel_4 == request_channel_3);
    wire ready_now = (selected_fetch == FETCH_READY) || landing_now;

    assign select_continue = request_valid_3 && selected_open;
    assign select_end = select_continue && (selected_beats_left == 9'd1);
    assign select_start = request_valid_3 && !selected_open && selected_enable && ready_now;
    wire select_potential = request_valid_3 && !selected_open && selected_enable && (selected_fetch != FETCH_EMPTY);

    wire [13:0] start_last_index = landing_now ? fetch_last_index_2 : selected_next_last_index;
    assign start_beats_left = start_last_index[13:5];
    assign start_last_bytes = {1'b0, start_last_index[4:0]} + 6'd1;

    // LENGTH DRAW
    reg  [30:0] length_random;
    wire [15:0] length_random_bits;

    prbs31_expander #(
        .WIDTH (16)
    ) u_length_random (
        .state (length_random),
        .bits  (length_random_bits)
    );

    // The newest of the sixteen new bits goes to bit 0.
    reg [15:0] length_random_step;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            length_random_step[i] = length_random_bits[15-i];
    end

    wire [13:0] draw_base = select_potential ? request_base_3 : candidate_base_3;
    wire [13:0] draw_span = select_potential ? request_span_3 : candidate_span_3;
    wire [13:0] request_value = length_random[13:0] & fill_below(request_span_3);
    wire [13:0] candidate_value = length_random[13:0] & fill_below(candidate_span_3);
    wire [13:0] draw_value = select_potential ? request_value : candidate_value;

    // FETCH ISSUE
    assign engine_issue = candidate_valid_3 && |(candidate_onehot_3 & fetch_needed) && !select_potential;
    assign engine_onehot = candidate_onehot_3;
    assign engine_stream = candidate_first_3;

    wire       issue = select_start || engine_issue;
    wire [4:0] issue_channel = select_start ? request_channel_3 : candidate_channel_3;
    wire [7:0] issue_stream = select_start ? request_following_3 : candidate_first_3;

    // A read of the word being written now is skipped, and the merge takes the write instead.
    wire following_written = writeback_valid && (writeback_stream == request_following_3);
    wire first_written = writeback_valid && (writeback_stream == candidate_first_3);
    wire read_enable = select_start ? !(request_following_same_3 || following_written) : engine_issue && !first_written;

    reg  [4:0]  fetch_channel_1;
    reg  [7:0]  fetch_stream_1;
    reg  [13:0] fetch_base_1;
    reg  [13:0] fetch_span_1;
    reg  [13:0] fetch_value_1;
    reg  [7:0]  fetch_stream_2;
    reg  [13:0] fetch_base_2;
    reg  [13:0] fetch_offset_2;
    reg  [31:0] fetch_number_raw;
    reg  [30:0] fetch_state_raw;

    // A draw above the span is halved, which keeps it in range without a divider.
    wire [13:0] fetch_offset_1 = fetch_value_1 > fetch_span_1 ? fetch_value_1 >> 1 : fetch_value_1;

    // The sum is left unregistered so that a frame start in the landing cycle can use it.
    assign fetch_last_index_2 = fetch_base_2 + fetch_offset_2;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fetch_valid_1 <= 1'b0;
            fetch_valid_2 <= 1'b0;
            length_random <= 31'h2AC3_5E17;
        end else begin
            fetch_valid_1 <= issue;
            fetch_valid_2 <= fetch_valid_1;
            if (issue)
                length_random <= {length_random[14:0], length_random_step};
        end
    end

    always @(posedge clock) begin
        fetch_channel_1 <= issue_channel;
        fetch_stream_1 <= issue_stream;
        fetch_base_1 <= draw_base;
        fetch_span_1 <= draw_span;
        fetch_value_1 <= draw_value;
        fetch_channel_2 <= fetch_channel_1;
        fetch_stream_2 <= fetch_stream_1;
        fetch_base_2 <= fetch_base_1;
        fetch_offset_2 <= fetch_offset_1;
        if (fetch_valid_1) begin
            fetch_number_raw <= sequence_read_data;
            fetch_state_raw <= prbs_read_data[30:0];
        end
    end

    // FETCH MERGE
    // The read was latched one edge after its issue, so writes presented in the issue cycle and the two after it
    // are not in its data and are taken from the write-back history instead.
    reg         writeback_valid_1;
    reg  [7:0]  writeback_stream_1;
    reg  [31:0] writeback_number_1;
    reg  [30:0] writeback_state_1;
    reg         writeback_valid_2;
    reg  [7:0]  writeback_stream_2;
    reg  [31:0] writeback_number_2;
    reg  [30:0] writeback_state_2;
    reg  [31:0] writeback_number;
    reg  [30:0] writeback_state;

    wire match_0 = writeback_valid && (writeback_stream == fetch_stream_2);
    wire match_1 = writeback_valid_1 && (writeback_stream_1 == fetch_stream_2);
    wire match_2 = writeback_valid_2 && (writeback_stream_2 == fetch_stream_2);

    assign merged_number = match_0 ? writeback_number : match_1 ? writeback_number_1 : match_2 ? writeback_number_2 : fetch_number_raw;
    assign merged_state = match_0 ? writeback_state : match_1 ? writeback_state_1 : match_2 ? writeback_state_2 : fetch_state_raw;

    reg [31:0] fresh_number;
    reg [30:0] fresh_state;

    always @(posedge clock) begin
        if (fetch_valid_2) begin
            fresh_number <= merged_number;
            fresh_state <= merged_state;
        end
    end

    // LOOP STAGE REGISTERS
    reg         beat_start_4;
    reg         beat_end_4;
    reg  [5:0]  beat_bytes_4;
    reg  [7:0]  beat_stream_4;
    reg  [13:0] beat_last_index_4;
    reg         source_loop_4;
    reg         source_context_4;
    reg         source_fresh_4;
    reg         source_next_4;
    reg  [DATA_WIDTH-1:0] beat_data_4;
    reg         beat_insert_4;

    wire stream_continues = select_continue || (select_start && selected_next_same);
    wire selected_insert = |(request_onehot_3 & insert_pending) && selected_enable;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            beat_valid_4 <= 1'b0;
            beat_onehot_4 <= {CHANNELS{1'b0}};
            beat_channel_4 <= 5'd0;
        end else begin
            beat_valid_4 <= select_start || select_continue;
            beat_onehot_4 <= request_onehot_3;
            beat_channel_4 <= request_channel_3;
        end
    end

    always @(posedge clock) begin
        beat_start_4 <= select_start;
        beat_end_4 <= select_end;
        beat_bytes_4 <= select_end ? selected_last_bytes : 6'd32;
        beat_stream_4 <= select_start ? selected_next_stream : selected_stream;
        beat_last_index_4 <= start_last_index;
        source_loop_4 <= stream_continues && same_as_loop;
        source_context_4 <= stream_continues && !same_as_loop;
        source_fresh_4 <= select_start && !selected_next_same && landing_now;
        source_next_4 <= select_start && !selected_next_same && !landing_now;
        beat_data_4 <= selected_data;
        beat_insert_4 <= (select_start || select_continue) && selected_insert;
    end

    // LOOP STAGE
    reg  [30:0] loop_state;
    reg  [31:0] loop_number;

    wire [30:0] context_state_4 = beat_data_4[125:95];
    wire [31:0] context_number_4 = beat_data_4[94:63];
    wire [30:0] next_state_4 = beat_data_4[62:32];
    wire [31:0] next_number_4 = beat_data_4[31:0];

    wire [30:0] state_in = ({31{source_loop_4}} & loop_state)
                         | ({31{source_context_4}} & context_state_4)
                         | ({31{source_fresh_4}} & fresh_state)
                         | ({31{source_next_4}} & next_state_4);

    wire [31:0] number_in = ({32{source_loop_4}} & loop_number)
                          | ({32{source_context_4}} & context_number_4)
                          | ({32{source_fresh_4}} & fresh_number)
                          | ({32{source_next_4}} & next_number_4);

    wire [255:0] expanded;

    prbs31_expander #(
        .WIDTH (256)
    ) u_payload (
        .state (state_in),
        .bits  (expanded)
    );

    // Bit m of the run-on sequence, with the current state below the new bits
    wire [286:0] extended;
    reg  [30:0]  start_window;
    reg  [30:0]  middle_window;
    reg  [30:0]  end_window;

    genvar m;
    generate
        for (m = 0; m < 31; m = m + 1) begin : state_order
            assign extended[m] = state_in[30-m];
        end
    endgenerate

    assign extended[286:31] = expanded;

    always @(*) begin
        end_window = 31'd0;
        for (i = 0; i < 31; i = i + 1) begin
            start_window[i] = expanded[191-i];
            middle_window[i] = expanded[255-i];
            for (r = 1; r <= 32; r = r + 1)
                end_window[i] = end_window[i] | ((beat_bytes_4 == r[5:0]) & extended[8*r+30-i]);
        end
    end

    assign state_out = beat_start_4 ? start_window : beat_end_4 ? end_window : middle_window;
    assign number_out = beat_start_4 ? number_in + 32'd1 : number_in;

    always @(posedge clock) begin
        loop_state <= state_out;
        loop_number <= number_out;
    end

    // WRITE-BACK
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            writeback_valid <= 1'b0;
            writeback_valid_1 <= 1'b0;
            writeback_valid_2 <= 1'b0;
        end else begin
            writeback_valid <= beat_valid_4 && beat_end_4;
            writeback_valid_1 <= writeback_valid;
            writeback_valid_2 <= writeback_valid_1;
        end
    end

    always @(posedge clock) begin
        writeback_stream <= beat_stream_4;
        writeback_number <= number_out;
        writeback_state <= state_out;
        writeback_stream_1 <= writeback_stream;
        writeback_number_1 <= writeback_number;
        writeback_state_1 <= writeback_state;
        writeback_stream_2 <= writeback_stream_1;
        writeback_number_2 <= writeback_number_1;
        writeback_state_2 <= writeback_state_1;
    end

    // MACRO PORTS
    wire [30:0] clear_seed = {clear_address, clear_address, clear_address, 7'h55};

    assign sequence_write_enable = clearing || writeback_valid;
    assign sequence_write_address = clearing ? clear_address : writeback_stream;
    assign sequence_write_data = clearing ? 32'd0 : writeback_number;
    assign sequence_read_enable = read_enable;
    assign sequence_read_address = issue_stream;

    assign prbs_write_enable = clearing || writeback_valid;
    assign prbs_write_address = clearing ? clear_address : writeback_stream;
    assign prbs_write_data = clearing ? {1'b0, clear_seed} : {1'b0, writeback_state};
    assign prbs_read_enable = read_enable;
    assign prbs_read_address = issue_stream;

    // OUTPUT STAGES
    reg         out_start_5;
    reg         out_end_5;
    reg  [4:0]  out_channel_5;
    reg  [5:0]  out_bytes_5;
    reg  [255:0] out_payload_5;
    reg  [7:0]  out_stream_5;
    reg  [31:0] out_number_5;
    reg  [13:0] out_length_5;
    reg         out_insert_5;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            out_valid_5 <= 1'b0;
        else
            out_valid_5 <= beat_valid_4;
    end

    always @(posedge clock) begin
        out_start_5 <= beat_start_4;
        out_end_5 <= beat_end_4;
        out_channel_5 <= beat_channel_4;
        out_bytes_5 <= beat_bytes_4;
        out_payload_5 <= expanded;
        out_stream_5 <= beat_stream_4;
        out_number_5 <= number_in;
        out_length_5 <= beat_last_index_4 + 14'd1;
        out_insert_5 <= beat_insert_4;
    end

    // Header fields go most significant byte first.
    wire [63:0] header = {
        out_length_5[7:0],
        2'b00,
        out_length_5[13:8],
        out_number_5[7:0],
        out_number_5[15:8],
        out_number_5[23:16],
        out_number_5[31:24],
        out_stream_5,
        8'h00
    };

    wire [255:0] assembled = out_start_5 ? {out_payload_5[191:0], header} : out_payload_5;
    reg  [255:0] byte_keep;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1)
            byte_keep[i*8 +: 8] = {8{i < out_bytes_5}};
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            tx_valid <= 1'b0;
            tx_sof <= 1'b0;
            tx_eof <= 1'b0;
            tx_chan <= 5'd0;
            tx_bytes <= 6'd0;
        end else begin
            tx_valid <= out_valid_5;
            tx_sof <= out_start_5;
            tx_eof <= out_end_5;
            tx_chan <= out_channel_5;
            tx_bytes <= out_bytes_5;
        end
    end

    // The inverted bit is the first payload bit of the beat, and the stream's state never sees it.
    wire [255:0] insert_mask = {191'd0, out_insert_5 && out_start_5, 63'd0, out_insert_5 && !out_start_5};

    always @(posedge clock) begin
        tx_data <= (assembled & byte_keep) ^ insert_mask;
    end

    // Everything that can still change a register keeps the generator clock running. A frame left open on a
    // disabled channel does not, because its next request is live and opens the gate before it reaches stage 2.
    assign generator_busy = request_live_0
                         || request_live_1
                         || request_live_2
                         || request_live_3
                         || beat_valid_4
                         || out_valid_5
                         || tx_valid
                         || candidate_valid_1
                         || candidate_valid_2
                         || candidate_valid_3
                         || fetch_valid_1
                         || fetch_valid_2
                         || writeback_valid
                         || writeback_valid_1
                         || writeback_valid_2;

endmodule
