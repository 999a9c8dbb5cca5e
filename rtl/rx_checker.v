// Receive checker with one PRBS31 context per channel.
module rx_checker #(
    parameter CHANNELS = 16
) (
    input  wire                clock,
    input  wire                reset_n,
    input  wire                fifo_valid,
    input  wire                fifo_sof,
    input  wire                fifo_eof,
    input  wire [4:0]          fifo_chan,
    input  wire [5:0]          fifo_bytes,
    input  wire [255:0]        fifo_data,
    input  wire [2:0]          overflow_increment,
    input  wire [CHANNELS-1:0] rx_enable,
    input  wire [15:0]         threshold,
    input  wire [2:0]          event_read_select,
    input  wire                event_clear,
    input  wire                status_read,
    input  wire                status_restore,
    input  wire                clearing,
    input  wire [7:0]          clear_address,
    input  wire [31:0]         expected_read_data,
    input  wire [31:0]         window_read_data,
    input  wire [31:0]         prbs_read_data,
    output wire                fifo_pop,
    output wire                class_update_valid,
    output wire [1:0]          class_update_counter,
    output wire [7:0]          class_update_stream,
    output wire [9:0]          class_update_amount,
    output reg                 error_update_valid,
    output wire [7:0]          error_update_stream,
    output wire [16:0]         error_update_amount,
    output reg  [15:0]         event_read_data,
    output reg                 fifo_dropped,
    output wire                checker_busy,
    output wire                expected_write_enable,
    output wire [7:0]          expected_write_address,
    output wire [31:0]         expected_write_data,
    output wire                expected_read_enable,
    output wire [7:0]          expected_read_address,
    output wire                window_write_enable,
    output wire [7:0]          window_write_address,
    output wire [31:0]         window_write_data,
    output wire                window_read_enable,
    output wire [7:0]          window_read_address,
    output wire                prbs_write_enable,
    output wire [7:0]          prbs_write_address,
    output wire [31:0]         prbs_write_data,
    output wire                prbs_read_enable,
    output wire [7:0]          prbs_read_address
);

    localparam SPARE = 32 - CHANNELS;

    // RELOCK MASKS
    // Bit i of the state in front of 31 received bits is the XOR of those bits over relock_mask(i),
    // found by running x[k-31] = x[k] ^ x[k-28] backwards from the newest bit.
    function automatic [30:0] relock_mask(input integer state_bit);
        reg [62*31-1:0] terms;
        integer         step;
        begin
            terms = {62*31{1'b0}};
            for (step = 0; step < 31; step = step + 1) begin
                terms[31*(step+31) +: 31] = 31'd1 << step;
            end
            for (step = 30; step >= 0; step = step - 1) begin
                terms[31*step +: 31] = terms[31*(step+31) +: 31] ^ terms[31*(step+3) +: 31];
            end
            relock_mask = terms[31*(30-state_bit) +: 31];
        end
    endfunction

    // State bits that depend on one received bit.
    function automatic [30:0] relock_column(input integer seed_bit);
        reg [30:0] mask;
        integer    state_bit;
        begin
            for (state_bit = 0; state_bit < 31; state_bit = state_bit + 1) begin
                mask = relock_mask(state_bit);
                relock_column[state_bit] = |(mask & (31'd1 << seed_bit));
            end
        end
    endfunction

    // Three operands to two, sum in the low half and carry in the high half.
    function automatic [19:0] carry_save(input [9:0] first, input [9:0] second, input [9:0] third);
        begin
            carry_save[9:0] = first ^ second ^ third;
            carry_save[19:10] = {(first[8:0] & second[8:0]) | (first[8:0] & third[8:0]) | (second[8:0] & third[8:0]), 1'b0};
        end
    endfunction

    function automatic [3:0] byte_ones(input [7:0] value);
        integer bit_index;
        begin
            byte_ones = 4'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                byte_ones = byte_ones + {3'd0, value[bit_index]};
            end
        end
    endfunction

    function automatic [15:0] saturating_add(input [15:0] count, input [2:0] increment);
        reg [16:0] sum;
        begin
            sum = {1'b0, count} + {14'd0, increment};
            saturating_add = sum[16] ? 16'hffff : sum[15:0];
        end
    endfunction

    genvar position;
    genvar slot;

    // C1 POP AND DECODE
    reg         c1_valid;
    reg         c1_sof;
    reg         c1_eof;
    reg [4:0]   c1_chan;
    reg [5:0]   c1_bytes;
    reg [255:0] c1_data;
    reg [3:0]   c1_stamp;
    reg [3:0]   cycle_count;

    assign fifo_pop = fifo_valid;

    // Beats popped while the memories are cleared are dropped here.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c1_valid <= 1'b0;
        end else begin
            c1_valid <= fifo_valid && !clearing;
        end
    end

    always @(posedge clock) begin
        c1_sof <= fifo_sof;
        c1_eof <= fifo_eof;
        c1_chan <= fifo_chan;
        c1_bytes <= fifo_bytes;
        c1_data <= fifo_data;
        c1_stamp <= cycle_count;
    end

    wire [31:0] enable_padded = {{SPARE{1'b0}}, rx_enable};

    wire c1_bad_channel = c1_valid && c1_chan >= CHANNELS;
    wire c1_known = c1_valid && c1_chan < CHANNELS;
    wire c1_bytes_bad = c1_bytes == 6'd0 || c1_bytes > 6'd32;
    wire c1_header_bad = c1_sof && (c1_bytes < 6'd8 || c1_data[7:0] != 8'd0);
    wire c1_malformed = c1_known && (c1_bytes_bad || c1_header_bad);
    wire c1_enabled = enable_padded[c1_chan];
    wire c1_start = c1_known && !c1_malformed && c1_sof && c1_enabled;
    wire c1_cut = c1_malformed || (c1_known && c1_sof && !c1_enabled);
    wire c1_payload = c1_known && !c1_malformed && !c1_sof;
    wire [7:0] c1_stream = c1_data[15:8];

    assign prbs_read_enable = c1_start;
    assign prbs_read_address = c1_stream;

    // SEQUENCE TRACKER
    wire       class_valid;
    wire       class_lock;
    wire       class_in_order;
    wire       class_lost;
    wire       class_late;
    wire       class_duplicate;
    wire       class_out_of_range;
    wire [9:0] lost_count;

    sequence_tracker u_sequence_tracker (
        .clock                  (clock),
        .reset_n                (reset_n),
        .clearing               (clearing),
        .clear_address          (clear_address),
        .header_valid           (c1_start),
        .header_stream          (c1_stream),
        .header_sequence        ({c1_data[23:16], c1_data[31:24], c1_data[39:32], c1_data[47:40]}),
        .expected_read_data     (expected_read_data),
        .window_read_data       (window_read_data),
        .expected_write_enable  (expected_write_enable),
        .expected_write_address (expected_write_address),
        .expected_write_data    (expected_write_data),
        .expected_read_enable   (expected_read_enable),
        .expected_read_address  (expected_read_address),
        .window_write_enable    (window_write_enable),
        .window_write_address   (window_write_address),
        .window_write_data      (window_write_data),
        .window_read_enable     (window_read_enable),
        .window_read_address    (window_read_address),
        .class_valid            (class_valid),
        .class_lock             (class_lock),
        .class_in_order         (class_in_order),
        .class_lost             (class_lost),
        .class_late             (class_late),
        .class_duplicate        (class_duplicate),
        .class_out_of_range     (class_out_of_range),
        .lost_count             (lost_count)
    );

    // CHANNEL CONTEXTS
    wire [CHANNELS-1:0]    context_open;
    wire [8*CHANNELS-1:0]  context_stream;
    wire [CHANNELS-1:0]    context_writes_back;
    wire [CHANNELS-1:0]    context_collecting;
    wire [2*CHANNELS-1:0]  context_collected_bytes;
    wire [24*CHANNELS-1:0] context_collected;
    wire [17*CHANNELS-1:0] context_received;
    wire [16*CHANNELS-1:0] context_length;
    wire [CHANNELS-1:0]    context_first;
    wire [31*CHANNELS-1:0] context_state;

    wire [31:0]     open_padded = {{SPARE{1'b0}}, context_open};
    wire [8*32-1:0] stream_padded = {{8*SPARE{1'b0}}, context_stream};
    wire [31:0]     writes_back_padded = {{SPARE{1'b0}}, context_writes_back};
    wire [31:0]     collecting_padded = {{SPARE{1'b0}}, context_collecting};
    wire [2*32-1:0] collected_bytes_padded = {{2*SPARE{1'b0}}, context_collected_bytes};
    wire [24*32-1:0] collected_padded = {{24*SPARE{1'b0}}, context_collected};
    wire [17*32-1:0] received_padded = {{17*SPARE{1'b0}}, context_received};
    wire [16*32-1:0] length_padded = {{16*SPARE{1'b0}}, context_length};
    wire [31:0]     first_padded = {{SPARE{1'b0}}, context_first};
    wire [31*32-1:0] state_padded = {{31*SPARE{1'b0}}, context_state};

    // C4 stage, declared here for the bypass
    reg         c4_valid;
    reg         c4_start;
    reg         c4_checked;
    reg         c4_end;
    reg         c4_stray;
    reg         c4_cut;
    reg [7:0]   c4_cut_stream;
    reg [4:0]   c4_chan;
    reg         c4_open_next;
    reg [7:0]   c4_stream_next;
    reg         c4_writes_back;
    reg         c4_collecting_next;
    reg [1:0]   c4_collected_bytes_next;
    reg [23:0]  c4_collected_next;
    reg [16:0]  c4_received_next;
    reg [15:0]  c4_length_next;
    reg         c4_first_next;
    reg         c4_first_payload;
    reg         c4_mismatch;
    reg         c4_completes;
    reg         c4_compare_payload;
    reg         c4_relock;
    reg         c4_late_candidate;
    reg         c4_start_long;
    reg         c4_relock_long;
    reg         c4_late_long;
    reg         c4_second_candidate;
    reg         c4_follows_short;
    reg         c4_seed_completes;
    reg [30:0]  c4_base_state;
    reg         c4_use_c5;
    reg [30:0]  c4_relock_state;
    reg         c4_zero_seed;
    reg [1:0]   c4_seed_offset;
    reg [31:0]  c4_byte_mask;
    reg [32:0]  c4_count_onehot;
    reg [255:0] c4_payload_data;
    reg [3:0]   c4_stamp;
    wire        c4_writes_back_final;
    wire        c4_collecting_final;
    wire        c4_write_back;
    wire        c4_lock;

    // Later stages, declared here for forwarding
    reg         c5_write_back;
    reg [7:0]   c5_stream;
    reg         c5_lock;
    reg [30:0]  c5_state;
    reg         c5_end;
    reg [4:0]   c5_chan;
    reg         c5_relock_missed;
    reg         c5_relock_short;
    reg [30:0]  c5_relock_state;
    reg [160:0] c5_relock_errors;
    wire        c5_lock_final;
    wire [30:0] c5_state_final;
    wire        missed_short = c5_relock_missed && c5_relock_short;
    reg         c6_end;
    reg [7:0]   c6_stream;
    reg [1:0]   c6_headers;
    reg         c6_record_valid;
    reg [7:0]   c6_record_stream;
    reg [31:0]  c6_record_word;
    reg         c7_fail;
    reg [7:0]   c7_stream;
    reg [1:0]   c7_headers;
    reg         c7_second_kept;
    reg         c7_record_valid;
    reg [7:0]   c7_record_stream;
    reg [31:0]  c7_record_word;

    // C2 MACRO READ, PAYLOAD ALIGNMENT
    reg         c2_valid;
    reg         c2_bad_channel;
    reg         c2_malformed;
    reg         c2_start;
    reg         c2_cut;
    reg         c2_payload;
    reg         c2_enabled;
    reg         c2_eof;
    reg [4:0]   c2_chan;
    reg [5:0]   c2_bytes;
    reg [255:0] c2_data;
    reg [3:0]   c2_stamp;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c2_valid <= 1'b0;
            c2_bad_channel <= 1'b0;
            c2_malformed <= 1'b0;
            c2_start <= 1'b0;
            c2_cut <= 1'b0;
            c2_payload <= 1'b0;
        end else begin
            c2_valid <= c1_start || c1_cut || c1_payload;
            c2_bad_channel <= c1_bad_channel;
            c2_malformed <= c1_malformed;
            c2_start <= c1_start;
            c2_cut <= c1_cut;
            c2_payload <= c1_payload;
        end
    end

    always @(posedge clock) begin
        c2_enabled <= c1_enabled;
        c2_eof <= c1_eof;
        c2_chan <= c1_chan;
        c2_bytes <= c1_bytes;
        c2_data <= c1_data;
        c2_stamp <= c1_stamp;
    end

    // EARLY CONTEXT SELECTION
    // The control part of a channel context is selected one stage ahead, with the write of the C4
    // beat merged in, so that C3 only has to merge the beat right in front of it.
    wire        c2_bypass = c4_valid && c4_chan == c2_chan;
    wire        early_open = c2_bypass ? c4_open_next : open_padded[c2_chan];
    wire [7:0]  early_stream = c2_bypass ? c4_stream_next : stream_padded[8*c2_chan +: 8];
    wire        early_writes_back = c2_bypass ? c4_writes_back_final : writes_back_padded[c2_chan];
    wire        early_collecting = c2_bypass ? c4_collecting_final : collecting_padded[c2_chan] || (missed_short && c5_chan == c2_chan);
    wire [1:0]  early_collected_bytes = c2_bypass ? c4_collected_bytes_next : collected_bytes_padded[2*c2_chan +: 2];
    wire [23:0] early_collected = c2_bypass ? c4_collected_next : collected_padded[24*c2_chan +: 24];
    wire [16:0] early_received = c2_bypass ? c4_received_next : received_padded[17*c2_chan +: 17];
    wire [15:0] early_length = c2_bypass ? c4_length_next : length_padded[16*c2_chan +: 16];
    wire        early_first = c2_bypass ? c4_first_next : first_padded[c2_chan];

    wire [255:0] c2_payload_data = c2_start ? {64'd0, c2_data[255:64]} : c2_data;
    wire [5:0]   c2_payload_bytes = c2_start ? c2_bytes - 6'd8 : c2_bytes;

    // C3 CONTEXT SELECTION, RELOCK SEED, FORWARDING
    reg         c3_valid;
    reg         c3_start;
    reg         c3_cut;
    reg         c3_payload;
    reg         c3_enabled;
    reg         c3_eof;
    reg [4:0]   c3_chan;
    reg [5:0]   c3_bytes;
    reg [5:0]   c3_payload_bytes;
    reg [7:0]   c3_stream;
    reg [15:0]  c3_length;
    reg [255:0] c3_payload_data;
    reg [31:0]  c3_stored_word;
    reg [3:0]   c3_stamp;
    reg         c3_follows;
    reg         c3_context_open;
    reg [7:0]   c3_context_stream;
    reg         c3_context_writes_back;
    reg         c3_context_collecting;
    reg [1:0]   c3_context_collected_bytes;
    reg [23:0]  c3_context_collected;
    reg [16:0]  c3_context_received;
    reg [15:0]  c3_context_length;
    reg         c3_context_first;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c3_valid <= 1'b0;
            c3_start <= 1'b0;
            c3_cut <= 1'b0;
            c3_payload <= 1'b0;
        end else begin
            c3_valid <= c2_valid;
            c3_start <= c2_start;
            c3_cut <= c2_cut;
            c3_payload <= c2_payload;
        end
    end

    always @(posedge clock) begin
        c3_enabled <= c2_enabled;
        c3_eof <= c2_eof;
        c3_chan <= c2_chan;
        c3_bytes <= c2_bytes;
        c3_payload_bytes <= c2_payload_bytes;
        c3_stream <= c2_data[15:8];
        c3_length <= {c2_data[55:48], c2_data[63:56]};
        c3_payload_data <= c2_payload_data;
        c3_stored_word <= prbs_read_data;
        c3_stamp <= c2_stamp;
        c3_follows <= c3_valid && c3_chan == c2_chan;
        c3_context_open <= early_open;
        c3_context_stream <= early_stream;
        c3_context_writes_back <= early_writes_back;
        c3_context_collecting <= early_collecting;
        c3_context_collected_bytes <= early_collected_bytes;
        c3_context_collected <= early_collected;
        c3_context_received <= early_received;
        c3_context_length <= early_length;
        c3_context_first <= early_first;
    end

    // The beat in C4 is the one popped just before, and its context write is merged here.
    wire        c3_bypass = c3_follows;
    wire        selected_open = c3_bypass ? c4_open_next : c3_context_open;
    wire [7:0]  selected_stream = c3_bypass ? c4_stream_next : c3_context_stream;
    wire        selected_writes_back = c3_bypass ? c4_writes_back_final : c3_context_writes_back;
    wire        selected_collecting = c3_bypass ? c4_collecting_final : c3_context_collecting || (missed_short && c5_chan == c3_chan);
    wire [1:0]  selected_collected_bytes = c3_bypass ? c4_collected_bytes_next : c3_context_collected_bytes;
    wire [23:0] selected_collected = c3_bypass ? c4_collected_next : c3_context_collected;
    wire [16:0] selected_received = c3_bypass ? c4_received_next : c3_context_received;
    wire [15:0] selected_length = c3_bypass ? c4_length_next : c3_context_length;
    wire        selected_first = c3_bypass ? c4_first_next : c3_context_first;
    wire [30:0] selected_state = state_padded[31*c3_chan +: 31];

    // BEAT OUTCOME
    wire        c3_checked = c3_start || (c3_payload && selected_open);
    wire        c3_stray = c3_payload && !selected_open && c3_enabled;
    wire        c3_cut_open = (c3_cut || c3_start) && selected_open;
    wire        c3_end = c3_checked && c3_eof;
    wire        open_next = c3_start ? !c3_eof : c3_payload && selected_open && !c3_eof;
    wire [7:0]  stream_next = c3_start ? c3_stream : selected_stream;
    wire [15:0] length_next = c3_start ? c3_length : selected_length;
    wire [17:0] received_sum = {1'b0, selected_received} + {12'd0, c3_bytes};
    wire [16:0] received_total = received_sum[17] ? 17'h1ffff : received_sum[16:0];
    wire [16:0] received_next = c3_start ? {11'd0, c3_bytes} : received_total;
    wire        first_next = c3_start ? !c3_eof : selected_first && !c3_checked;

    // BYTE MASK
    reg [31:0] byte_mask;
    reg [32:0] count_onehot;

    always @(*) begin : BYTE_MASK
        integer index;

        for (index = 0; index < 32; index = index + 1) begin
            byte_mask[index] = index[5:0] < c3_payload_bytes;
        end
        for (index = 0; index < 33; index = index + 1) begin
            count_onehot[index] = index[5:0] == c3_payload_bytes;
        end
    end

    // RELOCK PROGRESS
    wire [6:0]  collected_total = {5'd0, selected_collected_bytes} + {1'b0, c3_payload_bytes};
    wire        completes = selected_collecting && collected_total >= 7'd4;
    wire [23:0] payload_low = c3_payload_data[23:0] & {{8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};
    wire [23:0] collected_shifted = payload_low << {selected_collected_bytes, 3'd0};
    wire [23:0] collected_next = c3_start ? payload_low : selected_collected | collected_shifted;
    wire [1:0]  collected_bytes_next = c3_start ? c3_payload_bytes[1:0] : collected_total[1:0];

    // RELOCK SEED
    wire [1:0]  seed_offset = c3_start ? 2'd0 : selected_collected_bytes;
    wire [23:0] seed_collected = c3_start ? 24'd0 : selected_collected;
    reg  [30:0] seed;
    wire [23:0] collected_reversed;
    wire [30:0] seed_state;
    reg  [30:0] relock_state;

    always @(*) begin
        case (seed_offset)
            2'd0: seed = c3_payload_data[30:0];
            2'd1: seed = {c3_payload_data[22:0], seed_collected[7:0]};
            2'd2: seed = {c3_payload_data[14:0], seed_collected[15:0]};
            default: seed = {c3_payload_data[6:0], seed_collected};
        endcase
    end

    // A run of 31 zeros, which PRBS31 never sends, is taken as state 1 by forcing the newest seed bit.
    // The forced bit enters as a constant column of the relock map, off the path of the XOR trees.
    localparam [30:0] NEWEST_COLUMN = relock_column(30);

    wire        zero_seed = seed == 31'd0;
    wire [30:0] seed_plain;

    generate
        for (position = 0; position < 31; position = position + 1) begin : RELOCK
            localparam [30:0] MASK = relock_mask(position);
            assign seed_plain[position] = ^(seed & MASK);
        end
        for (position = 0; position < 24; position = position + 1) begin : REVERSE
            assign collected_reversed[position] = seed_collected[23-position];
        end
    endgenerate

    assign seed_state = zero_seed ? seed_plain ^ NEWEST_COLUMN : seed_plain;

    // The newest bits of the state in front of this beat are the seed bits collected from earlier beats.
    always @(*) begin
        case (seed_offset)
            2'd0: relock_state = seed_state;
            2'd1: relock_state = {seed_state[22:0], collected_reversed[23:16]};
            2'd2: relock_state = {seed_state[14:0], collected_reversed[23:8]};
            default: relock_state = {seed_state[6:0], collected_reversed};
        endcase
    end

    // STORED STATE FORWARDING
    wire        record_c4 = c4_write_back && c4_stream_next == c3_stream;
    wire        record_c5 = c5_write_back && c5_stream == c3_stream;
    wire        record_c6 = c6_record_valid && c6_record_stream == c3_stream;
    wire        record_c7 = c7_record_valid && c7_record_stream == c3_stream;
    wire [31:0] stored_word = record_c5 ? {c5_lock_final, c5_state_final}
                            : record_c6 ? c6_record_word
                            : record_c7 ? c7_record_word
                            : c3_stored_word;
    wire        stored_lock = record_c4 ? c4_lock : stored_word[31];

    // OPEN ON ANOTHER CHANNEL
    reg        open_elsewhere;
    reg        other_open;
    reg [7:0]  other_stream;

    always @(*) begin : OPEN_SEARCH
        integer channel;

        open_elsewhere = 1'b0;
        other_open = 1'b0;
        other_stream = 8'd0;
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
            if (c4_valid && c4_chan == channel[4:0]) begin
                other_open = c4_open_next;
                other_stream = c4_stream_next;
            end else begin
                other_open = context_open[channel];
                other_stream = context_stream[8*channel +: 8];
            end
            if (c3_chan != channel[4:0] && other_open && other_stream == c3_stream) begin
                open_elsewhere = 1'b1;
            end
        end
    end

    // RELOCK FLAGS
    // Bit next is a pending relock, and bit after arms one from the stream's next header on. Every
    // header moves after into next, but only a header of a class that writes back clears next, so a
    // late, duplicate or out-of-range frame leaves the relock to the next frame that writes back.
    // A cut sets next, and a failed verdict sets after, or next once its first header has passed.
    wire [255:0] relock_next;
    wire [255:0] relock_after;
    wire         c7_failed = c7_fail;
    wire         header_writes_back = class_lock || class_in_order || class_lost;
    wire         verdict_arming = c7_failed && c7_headers == 2'd0;
    wire         verdict_armed = c7_failed && (c7_headers == 2'd1 || (c7_headers == 2'd2 && c7_second_kept));
    wire         header_c4 = c4_start && c4_stream_next == c3_stream;
    wire         cut_c4 = c4_cut && c4_cut_stream == c3_stream;
    wire         verdict_c7 = c7_stream == c3_stream;
    wire         flag_next = relock_next[c3_stream];
    wire         flag_after = relock_after[c3_stream];
    wire         pending_c4 = flag_next || cut_c4 || (verdict_c7 && verdict_armed);
    wire         flagged = header_c4 ? flag_after || (verdict_c7 && verdict_arming) || (pending_c4 && !header_writes_back) : pending_c4;
    wire         own_cut = selected_open && selected_stream == c3_stream;
    wire         relock_early = !stored_lock || open_elsewhere || flagged || own_cut;

    // A verdict registered at the end of this cycle still reaches the header in C4 next cycle. That
    // header is the third after the end beat when the second is in C4 now, and it then relocks only
    // if the second writes nothing back, or writes back a seed still incomplete once it has relocked.
    wire [1:0]   c6_headers_next = c6_headers + {1'b0, c4_start && c4_stream_next == c6_stream};
    wire         second_kept = c6_headers_next == 2'd2 && !header_writes_back;
    wire         second_unlocked = c6_headers_next == 2'd2 && record_c4 && !c4_start_long;
    wire         late_candidate = c6_end && c6_stream == c3_stream && (c6_headers_next == 2'd1 || second_kept || second_unlocked);

    // A header right behind a one-beat frame is the second after an end beat in C5. Its verdict is
    // not known before this header's compare, so C4 also checks it as relocked and C5 takes that result.
    wire         second_candidate = c3_start && c5_end && c5_stream == c3_stream && header_c4;

    // C4 CONTEXT LOOP AND COMPARE
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c4_valid <= 1'b0;
            c4_start <= 1'b0;
            c4_checked <= 1'b0;
            c4_end <= 1'b0;
            c4_stray <= 1'b0;
            c4_cut <= 1'b0;
            c4_first_payload <= 1'b0;
        end else begin
            c4_valid <= c3_valid;
            c4_start <= c3_start;
            c4_checked <= c3_checked;
            c4_end <= c3_end;
            c4_stray <= c3_stray;
            c4_cut <= c3_cut_open;
            c4_first_payload <= c3_payload && selected_open && selected_first;
        end
    end

    always @(posedge clock) begin
        c4_cut_stream <= selected_stream;
        c4_chan <= c3_chan;
        c4_open_next <= open_next;
        c4_stream_next <= stream_next;
        c4_writes_back <= selected_writes_back;
        c4_collecting_next <= selected_collecting && !completes;
        c4_collected_bytes_next <= collected_bytes_next;
        c4_collected_next <= collected_next;
        c4_received_next <= received_next;
        c4_length_next <= length_next;
        c4_first_next <= first_next;
        c4_mismatch <= received_next != {1'b0, length_next};
        c4_completes <= !c3_start && completes;
        c4_start_long <= c3_start && c3_payload_bytes >= 6'd4;
        c4_relock_long <= c3_start && c3_payload_bytes >= 6'd4 && relock_early;
        c4_late_long <= c3_start && c3_payload_bytes >= 6'd4 && late_candidate;
        c4_second_candidate <= second_candidate;
        c4_follows_short <= c3_bypass && c4_start && !c4_start_long && c3_payload;
        c4_seed_completes <= c3_bypass && c4_start && !c4_start_long && c3_payload && collected_total >= 7'd4;
        c4_compare_payload <= !selected_collecting || completes;
        c4_relock <= relock_early;
        c4_late_candidate <= late_candidate;
        c4_base_state <= c3_start ? stored_word[30:0] : c5_relock_missed && c5_chan == c3_chan ? c5_relock_state : selected_state;
        c4_use_c5 <= c3_start ? record_c4 : c3_bypass && c4_checked;
        c4_relock_state <= relock_state;
        c4_zero_seed <= zero_seed;
        c4_seed_offset <= seed_offset;
        c4_byte_mask <= byte_mask;
        c4_count_onehot <= count_onehot;
        c4_payload_data <= c3_payload_data;
        c4_stamp <= c3_stamp;
    end

    // A payload beat right behind a short start beat that relocks one stage late collects its seed.
    wire seed_late = c5_relock_missed && c4_follows_short;

    // The class and the verdict of an end beat three cycles ahead arrive only now, and either can
    // still make this start beat relock. They enter a few control bits, which keeps them off the
    // state path.
    wire c4_relock_final = c4_start && (c4_relock || !class_in_order || (c4_late_candidate && c7_failed));
    wire c4_use_relock = c4_completes || c4_relock_long || (c4_start_long && !class_in_order) || (c4_late_long && c7_failed)
                      || (c5_relock_missed && c4_seed_completes);
    wire c4_compare_late = seed_late ? c4_seed_completes : c4_compare_payload;
    wire c4_compare = c4_checked && (c4_start ? !c4_relock_final || c4_start_long : c4_compare_late);

    assign c4_collecting_final = c4_start ? c4_relock_final && !c4_start_long : seed_late ? !c4_seed_completes : c4_collecting_next;
    assign c4_writes_back_final = c4_start ? header_writes_back : c4_writes_back;
    assign c4_write_back = c4_end && c4_writes_back_final;
    assign c4_lock = !c4_collecting_final;

    // EXPANSION
    // The state comes from one of four sources, selected in one AND-OR level so that the C5 state
    // passes no more gates than before the late relock. The late relock flag selects only here and in
    // a few control terms, which keeps its load small.
    wire         take_relock = c4_use_relock;
    wire         take_c5 = !c4_use_relock && c4_use_c5 && !c5_relock_missed;
    wire         take_c5_relock = !c4_use_relock && c4_use_c5 && c5_relock_missed;
    wire         take_base = !c4_use_relock && !c4_use_c5;
    wire [30:0]  state_in = ({31{take_relock}} & c4_relock_state) | ({31{take_c5}} & c5_state)
                          | ({31{take_c5_relock}} & c5_relock_state) | ({31{take_base}} & c4_base_state);
    wire [255:0] expected_bits;
    wire [286:0] sequence_run;

    prbs31_expander #(
        .WIDTH (256)
    ) u_prbs31_expander (
        .state (state_in),
        .bits  (expected_bits)
    );

    generate
        for (position = 0; position < 31; position = position + 1) begin : HISTORY
            assign sequence_run[position] = state_in[30-position];
        end
    endgenerate

    assign sequence_run[286:31] = expected_bits;

    // STATE AFTER THE BEAT
    reg [30:0] state_out;

    always @(*) begin : STATE_WINDOW
        integer index;
        integer position_index;

        state_out = 31'd0;
        for (index = 0; index <= 32; index = index + 1) begin
            for (position_index = 0; position_index < 31; position_index = position_index + 1) begin
                state_out[position_index] = state_out[position_index] | (c4_count_onehot[index] & sequence_run[8*index+30-position_index]);
            end
        end
    end

    // RELOCKED START BEAT
    // The second header after an end beat in C6 is checked both ways, since the verdict comes too
    // late for the state mux. Its seed bits match by construction, so only bits 31 to 191 can differ.
    wire [191:0] relock_bits;
    reg  [30:0]  relock_state_out;

    generate
        for (position = 0; position < 192; position = position + 1) begin : RELOCK_RUN
            if (position < 30) begin : SEED
                assign relock_bits[position] = c4_payload_data[position];
            end else if (position == 30) begin : NEWEST
                assign relock_bits[position] = c4_payload_data[position] || c4_zero_seed;
            end else begin : RUN
                assign relock_bits[position] = relock_bits[position-31] ^ relock_bits[position-28];
            end
        end
    endgenerate

    always @(*) begin : RELOCK_WINDOW
        integer index;
        integer position_index;

        relock_state_out = 31'd0;
        for (index = 4; index <= 24; index = index + 1) begin
            for (position_index = 0; position_index < 31; position_index = position_index + 1) begin
                relock_state_out[position_index] = relock_state_out[position_index] | (c4_count_onehot[index] & relock_bits[8*index-1-position_index]);
            end
        end
    end

    reg [160:0] relock_errors;

    always @(*) begin : RELOCK_COMPARE
        integer index;

        for (index = 31; index < 192; index = index + 1) begin
            relock_errors[index-31] = (c4_payload_data[index] ^ relock_bits[index]) && c4_byte_mask[index/8];
        end
    end

    // COMPARE
    reg  [255:0] bit_mask;
    wire [255:0] zero_seed_guard = c4_zero_seed && c4_use_relock ? 256'd1 << (8'd30 - {3'd0, c4_seed_offset, 3'd0}) : 256'd0;

    always @(*) begin : COMPARE_MASK
        integer index;

        for (index = 0; index < 256; index = index + 1) begin
            bit_mask[index] = c4_byte_mask[index/8] && c4_compare;
        end
    end

    wire [255:0] errors = (c4_payload_data ^ expected_bits) & bit_mask & ~zero_seed_guard;

    // CONTEXT WRITE
    generate
        for (slot = 0; slot < CHANNELS; slot = slot + 1) begin : CONTEXT
            localparam [4:0] INDEX = slot;
            wire        write_here = c4_valid && c4_chan == INDEX;
            wire        fix_here = c5_relock_missed && c5_chan == INDEX;
            reg         open;
            reg         first;
            reg [7:0]   stream;
            reg         writes_back;
            reg         collecting;
            reg [1:0]   collected_bytes;
            reg [23:0]  collected;
            reg [16:0]  received;
            reg [15:0]  length;
            reg [30:0]  state;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    open <= 1'b0;
                    first <= 1'b0;
                end else if (write_here) begin
                    open <= c4_open_next;
                    first <= c4_first_next;
                end
            end

            always @(posedge clock) begin
                if (write_here) begin
                    stream <= c4_stream_next;
                    writes_back <= c4_writes_back_final;
                    collecting <= c4_collecting_final;
                    collected_bytes <= c4_collected_bytes_next;
                    collected <= c4_collected_next;
                    received <= c4_received_next;
                    length <= c4_length_next;
                end
                if (write_here && c4_checked) begin
                    state <= state_out;
                end else if (fix_here) begin
                    state <= c5_relock_state;
                end
                if (!write_here && fix_here && c5_relock_short) begin
                    collecting <= 1'b1;
                end
            end

            assign context_open[slot] = open;
            assign context_first[slot] = first;
            assign context_stream[8*slot +: 8] = stream;
            assign context_writes_back[slot] = writes_back;
            assign context_collecting[slot] = collecting;
            assign context_collected_bytes[2*slot +: 2] = collected_bytes;
            assign context_collected[24*slot +: 24] = collected;
            assign context_received[17*slot +: 17] = received;
            assign context_length[16*slot +: 16] = length;
            assign context_state[31*slot +: 31] = state;
        end
    endgenerate

    // RELOCK FLAG UPDATE
    generate
        for (slot = 0; slot < 256; slot = slot + 1) begin : FLAGS
            localparam [7:0] INDEX = slot;
            wire header_here = c4_start && c4_stream_next == INDEX;
            wire cut_here = c4_cut && c4_cut_stream == INDEX;
            wire verdict_here = c7_stream == INDEX;
            reg  next;
            reg  after;
            wire pending = next || cut_here || (verdict_here && verdict_armed);

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    next <= 1'b0;
                    after <= 1'b0;
                end else if (header_here) begin
                    next <= after || (verdict_here && verdict_arming) || (pending && !header_writes_back);
                    after <= 1'b0;
                end else begin
                    next <= pending;
                    after <= after || (verdict_here && verdict_arming);
                end
            end

            assign relock_next[slot] = next;
            assign relock_after[slot] = after;
        end
    endgenerate

    // LATENCY CHECK
    wire [3:0] compare_age = cycle_count - c4_stamp;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle_count <= 4'd0;
        end else begin
            cycle_count <= cycle_count + 4'd1;
        end
    end

    // The first payload beat is held to 5 cycles from its own pop, which is 6 from a header popped
    // the cycle before.
    always @(posedge clock) begin
        if (reset_n) begin
            if (c4_start) begin
                start_beat_late: assert (compare_age <= 4'd4);
            end
            if (c4_first_payload) begin
                first_payload_late: assert (compare_age <= 4'd5);
            end
            class_aligned: assert (class_valid == c4_start);
        end
    end

    // C5 PRBS WRITE-BACK, POPCOUNT
    reg         c5_checked;
    reg         c5_start;
    reg         c5_mismatch;
    reg [255:0] c5_errors;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c5_checked <= 1'b0;
            c5_end <= 1'b0;
            c5_write_back <= 1'b0;
        end else begin
            c5_checked <= c4_checked;
            c5_end <= c4_end;
            c5_write_back <= c4_write_back;
        end
    end

    always @(posedge clock) begin
        c5_start <= c4_start;
        c5_chan <= c4_chan;
        c5_stream <= c4_stream_next;
        c5_lock <= c4_lock;
        c5_state <= state_out;
        c5_mismatch <= c4_mismatch;
        c5_errors <= errors;
        c5_relock_short <= !c4_start_long;
        c5_relock_state <= relock_state_out;
        c5_relock_errors <= relock_errors;
    end

    // A relock found one stage late replaces the beat's errors and end state here. Both error
    // vectors are counted, and the flag selects between the counts, after the adders.
    wire [255:0] c5_relock_vector = {64'd0, c5_relock_errors, 31'd0};

    assign c5_state_final = c5_relock_missed ? c5_relock_state : c5_state;
    assign c5_lock_final = c5_lock && !missed_short;

    assign prbs_write_enable = clearing || c5_write_back;
    assign prbs_write_address = clearing ? clear_address : c5_stream;
    assign prbs_write_data = clearing ? 32'd0 : {c5_lock_final, c5_state_final};

    reg [8*6-1:0] beat_ones;
    reg [8*6-1:0] relock_ones;

    always @(*) begin : QUAD_COUNT
        integer index;

        for (index = 0; index < 8; index = index + 1) begin
            beat_ones[6*index +: 6] = {2'd0, byte_ones(c5_errors[32*index +: 8])} + {2'd0, byte_ones(c5_errors[32*index+8 +: 8])}
                                    + {2'd0, byte_ones(c5_errors[32*index+16 +: 8])} + {2'd0, byte_ones(c5_errors[32*index+24 +: 8])};
            relock_ones[6*index +: 6] = {2'd0, byte_ones(c5_relock_vector[32*index +: 8])} + {2'd0, byte_ones(c5_relock_vector[32*index+8 +: 8])}
                                      + {2'd0, byte_ones(c5_relock_vector[32*index+16 +: 8])} + {2'd0, byte_ones(c5_relock_vector[32*index+24 +: 8])};
        end
    end

    wire [8*6-1:0] quad_ones = c5_relock_missed ? relock_ones : beat_ones;

    // C6 FRAME SUM AND VERDICT
    wire [18*CHANNELS-1:0] error_sum;
    wire [18*32-1:0]       error_sum_padded = {{18*SPARE{1'b0}}, error_sum};
    reg                   c6_checked;
    reg                   c6_start;
    reg [4:0]             c6_chan;
    reg                   c6_mismatch;
    reg [8*6-1:0]         c6_quad_ones;
    reg [17:0]            c6_sum_selected;
    reg                   c6_follows;
    reg                   c6_follows_second;
    reg [4:0]             c7_chan;
    reg [17:0]            c8_sum;
    reg                   c7_checked;
    reg [17:0]            c7_sum;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c6_checked <= 1'b0;
            c6_end <= 1'b0;
            c6_record_valid <= 1'b0;
        end else begin
            c6_checked <= c5_checked;
            c6_end <= c5_end;
            c6_record_valid <= c5_write_back;
        end
    end

    always @(posedge clock) begin
        c6_start <= c5_start;
        c6_chan <= c5_chan;
        c6_stream <= c5_stream;
        c6_mismatch <= c5_mismatch;
        c6_headers <= {1'b0, c4_start && c4_stream_next == c5_stream};
        c6_quad_ones <= quad_ones;
        c6_sum_selected <= error_sum_padded[18*c5_chan +: 18];
        c6_follows <= c6_checked && c6_chan == c5_chan;
        c6_follows_second <= c7_checked && c7_chan == c5_chan;
        c6_record_stream <= c5_stream;
        c6_record_word <= {c5_lock_final, c5_state_final};
    end

    // A frame sum keeps 17 bits and a sticky overflow bit, so that saturation stays out of the loop.
    // Sums are written back from C7, so the two beats ahead of this one have not reached the
    // registers that C5 selected from.
    wire [17:0] sum_in = c6_follows ? c7_sum : c6_follows_second ? c8_sum : c6_sum_selected;
    wire        overflow_in = !c6_start && sum_in[17];
    wire [16:0] sum_base = c6_start ? 17'd0 : sum_in[16:0];

    // BEAT COUNT, CARRY-SAVE
    wire [19:0] level_1a = carry_save({4'd0, c6_quad_ones[5:0]}, {4'd0, c6_quad_ones[11:6]}, {4'd0, c6_quad_ones[17:12]});
    wire [19:0] level_1b = carry_save({4'd0, c6_quad_ones[23:18]}, {4'd0, c6_quad_ones[29:24]}, {4'd0, c6_quad_ones[35:30]});
    wire [19:0] level_2a = carry_save(level_1a[9:0], level_1a[19:10], level_1b[9:0]);
    wire [19:0] level_2b = carry_save(level_1b[19:10], {4'd0, c6_quad_ones[41:36]}, {4'd0, c6_quad_ones[47:42]});
    wire [19:0] level_3 = carry_save(level_2a[9:0], level_2a[19:10], level_2b[9:0]);
    wire [19:0] count_rows = carry_save(level_3[9:0], level_3[19:10], level_2b[19:10]);

    // NEW SUM
    // A beat adds at most 256, so only the low ten bits are resolved and the upper byte is incremented by their carry.
    wire [19:0] low_rows = carry_save({1'b0, sum_base[8:0]}, count_rows[9:0], count_rows[19:10]);
    wire [9:0]  low_total = low_rows[9:0] + low_rows[19:10];
    wire [7:0]  high_base = sum_base[16:9];
    wire [7:0]  high_next = low_total[9] ? high_base + 8'd1 : high_base;
    wire        overflow_next = overflow_in || (low_total[9] && high_base == 8'hff);
    wire [17:0] sum_next = {overflow_next, high_next, low_total[8:0]};

    // VERDICT
    // With margin = sum - THRESHOLD - 1, the frame fails when margin + count is not negative. Only a
    // margin between -512 and -1 leaves the outcome to the count, through the carry out of its low bits.
    wire [17:0] margin = {1'b0, sum_base} - {2'd0, threshold} - 18'd1;
    wire [19:0] margin_rows = carry_save({1'b0, margin[8:0]}, count_rows[9:0], count_rows[19:10]);
    wire        margin_carry = margin_rows[9:0] + margin_rows[19:10] >= 10'd512;
    wire        over_threshold = !margin[17] || (margin[17:9] == 9'h1ff && margin_carry);
    wire        fail = over_threshold || overflow_in || c6_mismatch;

    // LATE RELOCK
    // The end beat in C6 is the one the C4 header's candidate flag looked at, and its verdict goes
    // to one flop only.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c5_relock_missed <= 1'b0;
        end else begin
            c5_relock_missed <= c4_second_candidate && !c4_relock_final && c6_end && fail;
        end
    end

    generate
        for (slot = 0; slot < CHANNELS; slot = slot + 1) begin : SUM
            localparam [4:0] INDEX = slot;
            reg [17:0] sum;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    sum <= 18'd0;
                end else if (c7_checked && c7_chan == INDEX) begin
                    sum <= c7_sum;
                end
            end

            assign error_sum[18*slot +: 18] = sum;
        end
    endgenerate

    // C7 VERDICT AND BIT ERRORS OUT
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c7_checked <= 1'b0;
            c7_fail <= 1'b0;
            c7_record_valid <= 1'b0;
            error_update_valid <= 1'b0;
        end else begin
            c7_checked <= c6_checked;
            c7_fail <= c6_end && fail;
            c7_record_valid <= c6_record_valid;
            error_update_valid <= c6_end && sum_next != 18'd0;
        end
    end

    always @(posedge clock) begin
        c7_sum <= sum_next;
        c7_chan <= c6_chan;
        c8_sum <= c7_sum;
        c7_stream <= c6_stream;
        c7_headers <= c6_headers_next;
        c7_second_kept <= second_kept;
        c7_record_stream <= c6_record_stream;
        c7_record_word <= c6_record_word;
    end

    assign error_update_stream = c7_stream;
    assign error_update_amount = c7_sum[17] ? 17'h1ffff : c7_sum[16:0];

    // CLASS UPDATES
    assign class_update_valid = class_lost || class_late || class_duplicate;
    assign class_update_counter = class_lost ? 2'd0 : class_late ? 2'd1 : 2'd2;
    assign class_update_stream = c4_stream_next;
    assign class_update_amount = class_lost ? lost_count : 10'd1;

    // BLOCK EVENT COUNTERS
    reg [15:0] malformed_count;
    reg [15:0] stray_count;
    reg [15:0] bad_channel_count;
    reg [15:0] out_of_range_count;
    reg [15:0] overflow_count;

    wire clear_malformed = event_clear && event_read_select == 3'd0;
    wire clear_stray = event_clear && event_read_select == 3'd1;
    wire clear_bad_channel = event_clear && event_read_select == 3'd2;
    wire clear_out_of_range = event_clear && event_read_select == 3'd3;
    wire clear_overflow = event_clear && event_read_select == 3'd4;

    // A clear and an event in the same cycle leave a count of that event.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            malformed_count <= 16'd0;
            stray_count <= 16'd0;
            bad_channel_count <= 16'd0;
            out_of_range_count <= 16'd0;
            overflow_count <= 16'd0;
        end else begin
            malformed_count <= saturating_add(clear_malformed ? 16'd0 : malformed_count, {2'd0, c2_malformed});
            stray_count <= saturating_add(clear_stray ? 16'd0 : stray_count, {2'd0, c4_stray});
            bad_channel_count <= saturating_add(clear_bad_channel ? 16'd0 : bad_channel_count, {2'd0, c2_bad_channel});
            out_of_range_count <= saturating_add(clear_out_of_range ? 16'd0 : out_of_range_count, {2'd0, class_out_of_range});
            overflow_count <= saturating_add(clear_overflow ? 16'd0 : overflow_count, overflow_increment);
        end
    end

    always @(*) begin
        case (event_read_select)
            3'd0: event_read_data = malformed_count;
            3'd1: event_read_data = stray_count;
            3'd2: event_read_data = bad_channel_count;
            3'd3: event_read_data = out_of_range_count;
            3'd4: event_read_data = overflow_count;
            default: event_read_data = 16'd0;
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fifo_dropped <= 1'b0;
        end else if ((overflow_increment != 3'd0) || status_restore) begin
            fifo_dropped <= 1'b1;
        end else if (status_read) begin
            fifo_dropped <= 1'b0;
        end
    end

    assign checker_busy = c1_valid || c2_valid || c2_malformed || c2_bad_channel || c3_valid || c4_valid
                       || c5_checked || c5_write_back || c6_checked || c6_record_valid || c7_checked
                       || c7_record_valid || error_update_valid;

endmodule
