`timescale 1ns / 1ps

package bert_tb_pkg;

  localparam int STREAMS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int HEADER_BYTES = 8;
  localparam int FRAME_MIN = 64;
  localparam int FRAME_MAX = 9216;
  localparam int WINDOW = 32;
  localparam int LOST_LIMIT = 1023;
  localparam int THRESHOLD_RESET = 64;

  localparam int CLASS_LOCK = 0;
  localparam int CLASS_IN_ORDER = 1;
  localparam int CLASS_LOST = 2;
  localparam int CLASS_LATE = 3;
  localparam int CLASS_DUPLICATE = 4;
  localparam int CLASS_OUT_OF_RANGE = 5;

  localparam int COUNTER_LOST = 0;
  localparam int COUNTER_LATE = 1;
  localparam int COUNTER_DUPLICATE = 2;
  localparam int COUNTER_BIT_ERRORS = 3;

  localparam int EVENT_MALFORMED = 0;
  localparam int EVENT_STRAY = 1;
  localparam int EVENT_BAD_CHANNEL = 2;
  localparam int EVENT_OUT_OF_RANGE = 3;
  localparam int EVENT_OVERFLOW = 4;

  typedef struct packed {
    logic         sof;
    logic         eof;
    logic [4:0]   chan;
    logic [5:0]   size;
    logic [255:0] data;
  } beat_t;

  localparam int WRITE_EDGE = 7;       // core edges from the ring edge that takes a TX_INSERT update to its effect

  localparam int BEAT_START = 0;
  localparam int BEAT_MIDDLE = 1;
  localparam int BEAT_LAST = 2;

  typedef byte unsigned byte_queue_t[$];
  typedef beat_t beat_queue_t[$];

  // PRBS31

  function automatic logic [30:0] prbs_seed(int stream);
    logic [7:0] s;
    s = stream[7:0];
    return {s, s, s, 7'h55};
  endfunction

  function automatic logic prbs_next(inout logic [30:0] state);
    logic bit_out;
    bit_out = state[30] ^ state[27];
    state = {state[29:0], bit_out};
    return bit_out;
  endfunction

  function automatic byte unsigned prbs_byte(inout logic [30:0] state);
    byte unsigned value;
    value = 0;
    for (int k = 0; k < 8; k++) value[k] = prbs_next(state);
    return value;
  endfunction

  // SEQUENCE CLASSES

  function automatic void classify(input logic [31:0] expected, input logic [31:0] window,
                                   input logic [31:0] number, output int klass,
                                   output logic [31:0] amount, output logic [31:0] new_expected,
                                   output logic [31:0] new_window);
    logic [31:0] ahead;
    logic [31:0] behind;
    ahead = number - expected;
    behind = expected - 32'd1 - number;
    amount = 0;
    new_expected = expected;
    new_window = window;
    if (window == 0) begin
      klass = CLASS_LOCK;
      new_expected = number + 1;
      new_window = 1;
    end else if (ahead == 0) begin
      klass = CLASS_IN_ORDER;
      new_expected = expected + 1;
      new_window = {window[30:0], 1'b1};
    end else if (ahead <= LOST_LIMIT) begin
      klass = CLASS_LOST;
      amount = ahead;
      new_expected = number + 1;
      new_window = (ahead >= 31) ? 32'd1 : ((window << (ahead + 1)) | 32'd1);
    end else if (behind < WINDOW) begin
      amount = 1;
      if (window[behind[4:0]]) begin
        klass = CLASS_DUPLICATE;
      end else begin
        klass = CLASS_LATE;
        new_window[behind[4:0]] = 1'b1;
      end
    end else begin
      klass = CLASS_OUT_OF_RANGE;
      amount = 1;
      new_window = 0;
    end
  endfunction

  function automatic bit writes_back(int klass);
    return klass == CLASS_LOCK || klass == CLASS_IN_ORDER || klass == CLASS_LOST;
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] value, logic [31:0] amount, int width);
    logic [32:0] sum;
    logic [32:0] top;
    top = (33'd1 << width) - 1;
    sum = {1'b0, value} + {1'b0, amount};
    return (sum > top) ? top[31:0] : sum[31:0];
  endfunction

  // FRAMES AND BEATS

  function automatic void clamp_lengths(input int minimum, input int maximum, output int low,
                                        output int high);
    low = (minimum < FRAME_MIN) ? FRAME_MIN : (minimum > FRAME_MAX) ? FRAME_MAX : minimum;
    high = (maximum < FRAME_MIN) ? FRAME_MIN : (maximum > FRAME_MAX) ? FRAME_MAX : maximum;
    if (high < low) high = low;
  endfunction

  function automatic int next_stream(int current, int first, int last);
    if (last < first) return first;
    if (current >= first && current < last) return current + 1;
    return first;
  endfunction

  function automatic beat_queue_t split_frame(byte_queue_t frame, int chan, int sizes[$]);
    beat_queue_t beats;
    int offset;
    int index;
    offset = 0;
    index = 0;
    while (offset < frame.size()) begin
      beat_t beat;
      int size;
      size = (sizes.size() == 0) ? BEAT_BYTES : sizes[(index < sizes.size()) ? index : sizes.size() - 1];
      if (size > frame.size() - offset) size = frame.size() - offset;
      beat = '0;
      beat.sof = (index == 0);
      beat.chan = chan[4:0];
      beat.size = size[5:0];
      for (int i = 0; i < size; i++) beat.data[8*i +: 8] = frame[offset + i];
      offset += size;
      beat.eof = (offset >= frame.size());
      beats.push_back(beat);
      index++;
    end
    return beats;
  endfunction

  // Frames built by the bench for the receive side, with their own copy of every stream.
  class frame_source;
    logic [30:0] state[STREAMS];
    logic [30:0] spare[STREAMS];

    function new();
      for (int s = 0; s < STREAMS; s++) begin
        state[s] = prbs_seed(s);
        spare[s] = prbs_seed(s) ^ 31'h1234567;
      end
    endfunction

    function byte_queue_t build(int stream, logic [31:0] number, int length, bit advance = 1,
                                int field = -1);
      byte_queue_t frame;
      logic [15:0] length_field;
      logic [30:0] running;
      length_field = (field < 0) ? length[15:0] : field[15:0];
      frame.push_back(stream[15:8]);
      frame.push_back(stream[7:0]);
      for (int k = 3; k >= 0; k--) frame.push_back(number[8*k +: 8]);
      frame.push_back(length_field[15:8]);
      frame.push_back(length_field[7:0]);
      running = advance ? state[stream] : spare[stream];
      for (int i = HEADER_BYTES; i < length; i++) frame.push_back(prbs_byte(running));
      if (advance) state[stream] = running;
      else spare[stream] = running;
      return frame;
    endfunction

    function void skip(int stream, int bytes);
      repeat (bytes) void'(prbs_byte(state[stream]));
    endfunction
  endclass

  // RECEIVE MODEL

  class receive_model;
    int channels;
    int threshold;
    bit enable[32];

    logic [31:0] expected[STREAMS];
    logic [31:0] window[STREAMS];
    bit stored_valid[STREAMS];
    logic [30:0] stored_state[STREAMS];
    bit relock_pending[STREAMS];
    bit failed_next[STREAMS];
    bit failed_due[STREAMS];
    logic [31:0] counters[STREAMS][4];
    logic [31:0] events[5];

    bit open[32];
    int open_stream[32];
    int open_length[32];
    int open_class[32];
    int received[32];
    int errors[32];
    logic [30:0] state[32];
    logic [30:0] seed_value[32];
    int seed_count[32];

    int frames_ended;
    int frames_cut;
    int frames_failed;
    int frames_relocked;
    int class_count[6];
    bit trace;

    function new(int channel_count);
      channels = channel_count;
      threshold = THRESHOLD_RESET;
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < STREAMS; s++) begin
        expected[s] = 0;
        window[s] = 0;
        stored_valid[s] = 0;
        stored_state[s] = 0;
        relock_pending[s] = 0;
        failed_next[s] = 0;
        failed_due[s] = 0;
        for (int k = 0; k < 4; k++) counters[s][k] = 0;
      end
      for (int k = 0; k < 5; k++) events[k] = 0;
      for (int c = 0; c < 32; c++) begin
        open[c] = 0;
        enable[c] = 0;
      end
      threshold = THRESHOLD_RESET;
    endfunction

    function void count_event(int which);
      events[which] = saturating_add(events[which], 1, 16);
    endfunction

    function void count(int stream, int which, logic [31:0] amount);
      counters[stream][which] = saturating_add(counters[stream][which], amount, 32);
    endfunction

    function void cut(int chan);
      if (!open[chan]) return;
      open[chan] = 0;
      relock_pending[open_stream[chan]] = 1;
      frames_cut++;
      if (trace) $display("model: %0.3f ns chan %0d stream %0d cut", $realtime, chan, open_stream[chan]);
    endfunction

    function void compare(int chan, logic [255:0] data, int first, int last);
      logic [30:0] running;
      logic [30:0] seed;
      int collected;
      int wrong;
      running = state[chan];
      seed = seed_value[chan];
      collected = seed_count[chan];
      wrong = 0;
      for (int i = first; i < last; i++) begin
        for (int k = 0; k < 8; k++) begin
          logic bit_in;
          bit_in = data[8*i + k];
          if (collected < 31) begin
            seed = {seed[29:0], bit_in};
            collected++;
            // An all-zero seed never occurs in PRBS31, so it is replaced by 1.
            if (collected == 31) running = (seed == 0) ? 31'd1 : seed;
          end else begin
            logic bit_expected;
            bit_expected = prbs_next(running);
            if (bit_in != bit_expected) wrong++;
          end
        end
      end
      state[chan] = running;
      seed_value[chan] = seed;
      seed_count[chan] = collected;
      errors[chan] += wrong;
    endfunction

    function void finish(int chan);
      int stream;
      bit failed;
      stream = open_stream[chan];
      open[chan] = 0;
      count(stream, COUNTER_BIT_ERRORS, errors[chan]);
      // A frame that ends inside its seed has no state to store, so the stream's next frame relocks.
      if (seed_count[chan] < 31) begin
        relock_pending[stream] = 1;
      end else if (writes_back(open_class[chan])) begin
        stored_state[stream] = state[chan];
        stored_valid[stream] = 1;
      end
      failed = errors[chan] > threshold || received[chan] != open_length[chan];
      if (failed) begin
        failed_next[stream] = 1;
        frames_failed++;
      end
      frames_ended++;
      if (trace)
        $display("model: %0.3f ns chan %0d stream %0d ends, %0d bytes of %0d, %0d errors%s", $realtime, chan, stream,
                 received[chan], open_length[chan], errors[chan], failed ? ", failed" : "");
    endfunction

    function void start(int chan, logic [255:0] data);
      int stream;
      logic [31:0] number;
      int klass;
      logic [31:0] amount;
      bit relock;
      stream = {data[7:0], data[15:8]};
      number = {data[23:16], data[31:24], data[39:32], data[47:40]};
      classify(expected[stream], window[stream], number, klass, amount, expected[stream], window[stream]);
      class_count[klass]++;
      case (klass)
        CLASS_LOST: count(stream, COUNTER_LOST, amount);
        CLASS_LATE: count(stream, COUNTER_LATE, 1);
        CLASS_DUPLICATE: count(stream, COUNTER_DUPLICATE, 1);
        CLASS_OUT_OF_RANGE: count_event(EVENT_OUT_OF_RANGE);
        default: ;
      endcase

      // Every frame counts toward the second frame after a failure, but only a frame that writes back uses up
      // the pending relock.
      if (failed_due[stream]) relock_pending[stream] = 1;
      failed_due[stream] = failed_next[stream];
      failed_next[stream] = 0;
      relock = (klass != CLASS_IN_ORDER) || !stored_valid[stream] || relock_pending[stream];
      for (int c = 0; c < 32; c++) if (open[c] && open_stream[c] == stream) relock = 1;
      if (writes_back(klass)) relock_pending[stream] = 0;

      open[chan] = 1;
      open_stream[chan] = stream;
      open_length[chan] = {data[55:48], data[63:56]};
      open_class[chan] = klass;
      errors[chan] = 0;
      seed_value[chan] = 0;
      seed_count[chan] = relock ? 0 : 31;
      state[chan] = stored_state[stream];
      if (relock) frames_relocked++;
      if (trace)
        $display("model: %0.3f ns chan %0d stream %0d number %0h class %0d%s", $realtime, chan, stream, number, klass,
                 relock ? ", relock" : "");
    endfunction

    function void beat(beat_t b);
      int chan;
      int size;
      chan = b.chan;
      size = b.size;
      if (chan >= channels) begin
        count_event(EVENT_BAD_CHANNEL);
        return;
      end
      if (size == 0 || size > BEAT_BYTES) begin
        count_event(EVENT_MALFORMED);
        cut(chan);
        return;
      end
      if (b.sof) begin
        if (!enable[chan]) begin
          cut(chan);
          return;
        end
        if (size < HEADER_BYTES || b.data[7:0] != 0) begin
          count_event(EVENT_MALFORMED);
          cut(chan);
          return;
        end
        cut(chan);
        start(chan, b.data);
        received[chan] = size;
        compare(chan, b.data, HEADER_BYTES, size);
      end else begin
        if (!open[chan]) begin
          if (enable[chan]) count_event(EVENT_STRAY);
          return;
        end
        received[chan] += size;
        compare(chan, b.data, 0, size);
      end
      if (b.eof) finish(chan);
    endfunction
  endclass

  // TRANSMIT MODEL

  typedef struct {
    bit enable;
    bit random;
    int first;
    int last;
    int minimum;
    int maximum;
  } tx_config_t;

  typedef struct {
    int chan;
    longint request_edge;
    int stream;
    logic [31:0] number;
    int kind;
  } insert_record_t;

  class transmit_model;
    int channels;
    logic [31:0] sequence_number[STREAMS];
    logic [30:0] state[STREAMS];

    // A TX_INSERT write of 1 in flight sets its channel's pending bit at its edge, which is known once the ring
    // edge that takes its update has been seen.
    bit insert_pending[32];
    int inserted_of[STREAMS];
    insert_record_t insert_log[$];
    bit flight;
    int flight_chan;
    longint flight_edge;

    // A disabling TX_CONTROL write drops its channel's pending insertion at its edge, known the same way.
    bit drop_flight;
    int drop_chan;
    longint drop_edge;

    tx_config_t config_now[32];
    tx_config_t config_old[32];
    bit length_either[32];
    bit enabling[32];
    bit disabling[32];
    bit started[32];
    bit ran[32];
    bit fresh[32];
    int invalid_after_enable[32];
    int next_up[32];

    bit open[32];
    int stream_of[32];
    int length_of[32];
    int sent_of[32];

    int frames_started_of[STREAMS];

    function new(int channel_count);
      channels = channel_count;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < STREAMS; s++) begin
        sequence_number[s] = 0;
        state[s] = prbs_seed(s);
        frames_started_of[s] = 0;
      end
      for (int c = 0; c < 32; c++) begin
        config_now[c] = '{0, 0, 0, 0, 64, 64};
        config_old[c] = config_now[c];
        length_either[c] = 0;
        enabling[c] = 0;
        disabling[c] = 0;
        started[c] = 0;
        ran[c] = 0;
        fresh[c] = 1;
        invalid_after_enable[c] = 0;
        next_up[c] = 0;
        open[c] = 0;
        insert_pending[c] = 0;
      end
      foreach (inserted_of[s]) inserted_of[s] = 0;
      insert_log.delete();
      flight = 0;
      drop_flight = 0;
      drop_edge = -1;
    endfunction

    // ERROR INSERTION
    function void insert_posted(int chan);
      flight = 1;
      flight_chan = chan;
      flight_edge = -1;
    endfunction

    function void insert_updated(longint write_edge);
      if (flight && flight_edge < 0) flight_edge = write_edge;
      if (drop_flight && drop_edge < 0) drop_edge = write_edge;
    endfunction

    function void disable_posted(int chan);
      drop_flight = 1;
      drop_chan = chan;
      drop_edge = -1;
    endfunction

    function string disable_settled(int chan);
      insert_pending[chan] = 0;
      if (!drop_flight || chan != drop_chan) return "";
      drop_flight = 0;
      if (drop_edge < 0) return "TX_CONTROL write completed before its update was seen";
      return "";
    endfunction

    // Called once every beat requested up to the done capture has been checked. A write that no later beat on
    // the channel has reached leaves its insertion pending.
    function string insert_settled();
      if (!flight) return "";
      flight = 0;
      if (flight_edge < 0) return "TX_INSERT write completed before its update was seen";
      insert_pending[flight_chan] = 1;
      return "";
    endfunction

    // The beat of a request sampled at edge k carries the insertions pending from edge k + 3 and before.
    function string use_insertion(int chan, longint request_edge, bit inverted, int stream);
      string seen;
      if (flight && chan == flight_chan && flight_edge >= 0 && flight_edge <= request_edge + 3) begin
        insert_pending[chan] = 1;
        flight = 0;
      end
      if (drop_flight && chan == drop_chan && drop_edge >= 0 && drop_edge <= request_edge + 3) begin
        insert_pending[chan] = 0;
        drop_flight = 0;
      end
      seen = inverted ? "carries an inverted bit" : "lacks an inverted bit";
      if (inverted != insert_pending[chan])
        return $sformatf("channel %0d beat of stream %0d requested at edge %0d %s, with %0d pending", chan, stream,
                         request_edge, seen, insert_pending[chan]);
      insert_pending[chan] = 0;
      return "";
    endfunction

    // Checks one reply slot and returns an empty string when it is right.
    function string reply(bit requested, int chan, beat_t b, bit valid, longint request_edge = 0);
      int stream;
      int length;
      int size;
      int flipped;
      logic [31:0] number;
      logic [30:0] running;
      logic [255:0] clean;
      logic [255:0] difference;
      bit inverted;
      string problem;

      if (!requested || chan >= channels) begin
        if (valid) return $sformatf("tx_valid=1 for %s", requested ? "a channel at or above CHANNELS" : "an idle slot");
        return "";
      end

      if (!valid) begin
        if (open[chan]) return $sformatf("tx_valid=0 inside an open frame on channel %0d", chan);
        if (config_now[chan].enable && !enabling[chan] && !disabling[chan] && started[chan])
          return $sformatf("tx_valid=0 on started channel %0d", chan);
        if (config_now[chan].enable && !enabling[chan] && !disabling[chan]) begin
          invalid_after_enable[chan]++;
          if (invalid_after_enable[chan] > 64)
            return $sformatf("channel %0d gave no valid beat in 64 requests after its enable", chan);
        end
        return "";
      end

      if (b.chan != chan[4:0]) return $sformatf("tx_chan=%0d for a request on channel %0d", b.chan, chan);

      if (!open[chan]) begin
        if (!(config_now[chan].enable || enabling[chan] || disabling[chan]))
          return $sformatf("new frame on disabled channel %0d", chan);
        if (!b.sof) return $sformatf("channel %0d beat without tx_sof outside a frame", chan);
        stream = {b.data[7:0], b.data[15:8]};
        number = {b.data[23:16], b.data[31:24], b.data[39:32], b.data[47:40]};
        length = {b.data[55:48], b.data[63:56]};
        if (fresh[chan]) begin
          if (stream != config_now[chan].first && !(stream == next_up[chan] && ran[chan]))
            return $sformatf("channel %0d first frame carries stream %0d, first stream is %0d", chan, stream,
                             config_now[chan].first);
        end else if (stream != next_up[chan]) begin
          return $sformatf("channel %0d frame carries stream %0d, expected %0d", chan, stream, next_up[chan]);
        end
        if (number != sequence_number[stream])
          return $sformatf("stream %0d frame carries sequence %0d, expected %0d", stream, number, sequence_number[stream]);
        problem = length_problem(chan, length);
        if (problem != "") return problem;
        length_either[chan] = 0;
        fresh[chan] = 0;
        started[chan] = 1;
        ran[chan] = 1;
        open[chan] = 1;
        stream_of[chan] = stream;
        length_of[chan] = length;
        sent_of[chan] = 0;
        frames_started_of[stream]++;
        next_up[chan] = next_stream(stream, config_now[chan].first, config_now[chan].last);
      end else if (b.sof) begin
        return $sformatf("tx_sof inside an open frame on channel %0d", chan);
      end

      stream = stream_of[chan];
      size = length_of[chan] - sent_of[chan];
      if (size > BEAT_BYTES) size = BEAT_BYTES;
      if (b.size != size[5:0]) return $sformatf("channel %0d tx_bytes=%0d, expected %0d", chan, b.size, size);
      if (b.eof != (sent_of[chan] + size == length_of[chan]))
        return $sformatf("channel %0d tx_eof=%0d at byte %0d of %0d", chan, b.eof, sent_of[chan] + size,
                         length_of[chan]);
      // Header bytes were checked field by field above. The only other difference allowed is the first payload
      // bit of the beat.
      running = state[stream];
      clean = '0;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        int position;
        position = sent_of[chan] + i;
        if (i >= size) clean[8*i +: 8] = 0;
        else if (position >= HEADER_BYTES) clean[8*i +: 8] = prbs_byte(running);
        else clean[8*i +: 8] = b.data[8*i +: 8];
      end
      flipped = b.sof ? 8 * HEADER_BYTES : 0;
      difference = b.data ^ clean;
      inverted = difference != 0 && difference == (256'b1 << flipped);
      if (difference != 0 && !inverted) begin
        for (int i = 0; i < BEAT_BYTES; i++)
          if (difference[8*i +: 8] != 0)
            return $sformatf("stream %0d sequence %0d byte %0d is %02h, expected %02h", stream,
                             sequence_number[stream], sent_of[chan] + i, b.data[8*i +: 8], clean[8*i +: 8]);
      end
      problem = use_insertion(chan, request_edge, inverted, stream);
      if (problem != "") return problem;
      if (inverted) begin
        inserted_of[stream]++;
        insert_log.push_back('{chan, request_edge, stream, sequence_number[stream],
                               b.sof ? BEAT_START : b.eof ? BEAT_LAST : BEAT_MIDDLE});
      end
      state[stream] = running;
      sent_of[chan] += size;
      if (b.eof) begin
        open[chan] = 0;
        sequence_number[stream] = sequence_number[stream] + 1;
      end
      return "";
    endfunction

    function string length_problem(int chan, int length);
      int low;
      int high;
      bit fits;
      clamp_lengths(config_now[chan].minimum, config_now[chan].maximum, low, high);
      fits = config_now[chan].random ? (length >= low && length <= high) : (length == low);
      if (!fits && length_either[chan]) begin
        clamp_lengths(config_old[chan].minimum, config_old[chan].maximum, low, high);
        fits = config_old[chan].random ? (length >= low && length <= high) : (length == low);
      end
      if (!fits) return $sformatf("channel %0d frame length %0d outside its setting", chan, length);
      return "";
    endfunction
  endclass

endpackage
