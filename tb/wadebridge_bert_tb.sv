`timescale 1ns / 1ps

module wadebridge_bert_tb;

  import bert_tb_pkg::*;

  // RING COMMANDS AND REGISTERS
  localparam logic [3:0] CMD_NOP = 4'd0;
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;
  localparam logic [3:0] CMD_COUNTER = 4'd3;
  localparam logic [3:0] CMD_COUNTER_CLEAR = 4'd4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDR_EVENTS = 12'h004;
  localparam logic [11:0] ADDR_RX_CONTROL = 12'h100;
  localparam logic [11:0] ADDR_TX_CONTROL = 12'h200;
  localparam logic [11:0] ADDR_TX_LENGTH = 12'h300;
  localparam logic [11:0] ADDR_TX_INSERT = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5742_0102;
  localparam logic [31:0] TX_LENGTH_RESET = 32'h0040_0040;

  localparam int REPLY_SLOTS = 7;      // request slot to reply slot, in falling edges
  localparam int POLL_LIMIT = 2000;    // 80 us of ring polls
  localparam int BURST_SHIFT = 46;     // command scan shift that places a burst, three ring cycles before the update

  // PORTS
  logic core_clk = 0;
  logic rx_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic ring_rst_n = 0;

  logic rx_valid = 0;
  logic rx_sof = 0;
  logic rx_eof = 0;
  logic [4:0] rx_chan = 0;
  logic [5:0] rx_bytes = 0;
  logic [255:0] rx_data = 0;

  logic tx_req = 0;
  logic [4:0] tx_req_chan = 0;
  wire tx_valid;
  wire tx_sof;
  wire tx_eof;
  wire [4:0] tx_chan;
  wire [5:0] tx_bytes;
  wire [255:0] tx_data;

  logic ring_capture = 0;
  logic ring_shift = 0;
  logic ring_update = 0;
  logic ring_tdi = 0;
  wire ring_tdo;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [11:0] scan_in = 0;
  wire [11:0] scan_out;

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

  // RUN SETTINGS
  string test_name = "workload";
  real core_period = 10.24;
  real rx_period = 10.238;
  real ring_period = 40.0;
  real rx_ppm = 0.0;
  int seed = 1;
  bit clocks_ready = 0;
  int channels = 16;

  // CLOCKS
  // Edges are placed from an accumulated real time, so a ppm offset holds without drift at 1 ps resolution.
  bit rx_follow_wanted = 0;
  bit rx_follows = 0;                  // rx_clk toggled with core_clk, edges at the same instants

  initial begin
    real next_edge;
    wait (clocks_ready);
    next_edge = 0.0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      if (rx_follows) rx_clk = core_clk;
    end
  end

  // The hand-over to core_clk and back is made while both clocks are low, which stretches one low phase of
  // rx_clk and never gives it a short pulse.
  initial begin
    real next_edge;
    wait (clocks_ready);
    next_edge = 1.3;
    forever begin
      next_edge += rx_period / 2.0;
      #(next_edge - $realtime);
      rx_clk = ~rx_clk;
      if (rx_follow_wanted && !rx_clk) begin
        @(negedge core_clk);
        rx_follows = 1;
        wait (!rx_follow_wanted);
        @(negedge core_clk);
        rx_follows = 0;
        next_edge = $realtime;
      end
    end
  end

  initial begin
    real next_edge;
    wait (clocks_ready);
    next_edge = 2.7;
    forever begin
      next_edge += ring_period / 2.0;
      #(next_edge - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  // REPORTING
  int failures = 0;
  longint checks = 0;

  bit trace = 0;

  function automatic void note(string message);
    if (trace) $display("bench: %0.3f ns %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s is %0h, expected %0h", what, got, want));
  endfunction

  function automatic void expect_count(string what, longint got, longint want);
    checks++;
    if (got != want) fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endfunction

  // RESET RELEASE EDGES
  // A transfer counts from the third rising edge after its reset input rises.
  int core_edges = 0;
  int rx_edges = 0;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) core_edges <= 0;
    else if (core_edges < 3) core_edges <= core_edges + 1;

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n) rx_edges <= 0;
    else if (rx_edges < 3) rx_edges <= rx_edges + 1;

  // A fall of rx_rst_n stops the beats only from the third rising edge after it.
  int rx_edges_low = 3;

  always @(posedge rx_clk or posedge rx_rst_n)
    if (rx_rst_n) rx_edges_low <= 0;
    else if (rx_edges_low < 3) rx_edges_low <= rx_edges_low + 1;

  // MODELS
  receive_model rx_model = new(16);
  transmit_model tx_model = new(16);
  frame_source source = new();
  bit core_live = 0;

  // RECEIVE QUEUE
  beat_t rx_queue[$];
  bit rx_hold = 0;
  longint rx_cycle = 0;
  longint rx_taken = 0;
  bit rx_measuring = 0;
  longint rx_starved = 0;
  bit rx_guard_idle = 1;
  longint rx_popped = 0;
  longint rx_gap_at = -1;              // beats popped before a single idle cycle
  longint rx_ignored = 0;              // beats presented while rx_rst_n or its release held them off

  // TRANSMIT SIDE
  typedef struct {
    bit requested;
    bit live;
    int chan;
    longint request_edge;
  } request_t;

  longint edge_number = 0;             // rising edges of core_clk so far

  always @(posedge core_clk) edge_number <= edge_number + 1;

  // A burst requests one channel in every cycle from a core edge placed against the update of the next command
  // scan, so that a TX_INSERT write can be met at any offset from its use. With burst_on_disable set, the edge
  // is placed against the edge where a disabling TX_CONTROL write takes effect instead.
  bit burst_armed = 0;
  bit burst_on_disable = 0;
  int burst_chan = 0;
  int burst_offset = 0;
  int burst_left = -1;                 // requests still to make, -1 until disarmed
  longint burst_start = -1;
  longint burst_first = -1;

  request_t requests[16];
  longint tx_slot = 0;
  bit tx_checking = 0;

  int request_mode = 0;                // 0 none, 1 rotation
  int request_list[$];
  int request_index = 0;
  bit request_pause[32];
  int request_throttle = 0;
  int probe_chan = -1;
  longint probe_slot = -1;
  int probe_latency = -1;

  bit loopback = 0;
  bit loopback_on[32];
  int loopback_split[32];              // 0 as sent, 1 one-byte beats, 2 random sizes
  int loopback_flip[32];               // one bit flipped in this many beats per thousand

  int head_streams[$];
  byte unsigned head_bytes[$][$];
  int head_seen[256];
  int head_done = 0;

  longint tx_valid_beats = 0;
  longint tx_beats_of[32];
  longint tx_frames_seen = 0;
  int capture_chan = -1;
  byte unsigned captured[$];

  function automatic void make_request(output bit requested, output int chan);
    requested = 0;
    chan = $urandom_range(31);
    if (burst_armed && burst_start >= 0 && edge_number + 1 >= burst_start && burst_left != 0) begin
      requested = 1;
      chan = burst_chan;
      if (burst_first < 0) burst_first = edge_number + 1;
      if (burst_left > 0) burst_left--;
      return;
    end
    if (probe_chan >= 0) begin
      requested = 1;
      chan = probe_chan;
      probe_chan = -1;
      probe_slot = tx_slot;
      return;
    end
    if (request_mode == 0 || request_list.size() == 0) return;
    if (request_throttle > 0 && rx_queue.size() > request_throttle) return;
    for (int tries = 0; tries < request_list.size(); tries++) begin
      int candidate;
      candidate = request_list[request_index];
      request_index = (request_index + 1) % request_list.size();
      if (candidate >= 32 || !request_pause[candidate]) begin
        requested = 1;
        chan = candidate;
        return;
      end
    end
  endfunction

  function automatic void head_check(int chan, int offset, beat_t b);
    int stream;
    int index;
    stream = tx_model.stream_of[chan];
    index = -1;
    foreach (head_streams[n]) if (head_streams[n] == stream) index = n;
    if (index < 0) return;
    for (int i = 0; i < b.size; i++) begin
      int position;
      position = offset + i;
      if (position >= HEADER_BYTES && head_seen[stream] < 64) begin
        checks++;
        if (b.data[8*i +: 8] != head_bytes[index][head_seen[stream]])
          fail($sformatf("stream %0d payload byte %0d after reset is %02h, the case file has %02h", stream,
                         head_seen[stream], b.data[8*i +: 8], head_bytes[index][head_seen[stream]]));
        head_seen[stream]++;
        if (head_seen[stream] == 64) head_done++;
      end
    end
  endfunction

  function automatic void loop_back(int chan, beat_t b);
    beat_t pieces[$];
    int flip_chance;
    if (!loopback || !loopback_on[chan]) return;
    flip_chance = loopback_flip[chan];
    if (flip_chance > 0 && $urandom_range(999) < flip_chance) begin
      int low;
      int position;
      low = b.sof ? 12 : 0;
      if (b.size > low) begin
        position = $urandom_range(8 * b.size - 1, 8 * low);
        b.data[position] = ~b.data[position];
      end
    end
    if (loopback_split[chan] == 0) begin
      pieces.push_back(b);
    end else begin
      int offset;
      offset = 0;
      while (offset < b.size) begin
        beat_t piece;
        int size;
        if (loopback_split[chan] == 1) size = (b.sof && offset == 0) ? 8 : 1;
        else size = $urandom_range(32, (b.sof && offset == 0) ? 8 : 1);
        if (size > b.size - offset) size = b.size - offset;
        piece = '0;
        piece.chan = b.chan;
        piece.sof = b.sof && offset == 0;
        piece.size = size[5:0];
        for (int i = 0; i < size; i++) piece.data[8*i +: 8] = b.data[8*(offset + i) +: 8];
        offset += size;
        piece.eof = b.eof && offset == b.size;
        pieces.push_back(piece);
      end
    end
    foreach (pieces[n]) push_beat(pieces[n]);
  endfunction

  // Bytes above rx_bytes carry random values, which the checker must ignore.
  function automatic void push_beat(beat_t b);
    for (int i = b.size; i < BEAT_BYTES; i++) b.data[8*i +: 8] = 8'($urandom);
    rx_queue.push_back(b);
  endfunction

  always @(negedge core_clk) begin : transmit_side
    request_t due;
    bit requested;
    int chan;
    beat_t b;
    string problem;
    int offset;

    if (tx_slot >= REPLY_SLOTS && tx_checking) begin
      due = requests[(tx_slot - REPLY_SLOTS) % 16];
      if (!core_rst_n) begin
        checks++;
        if (tx_valid !== 1'b0) fail("tx_valid is not 0 during core reset");
      end else begin
        b = {tx_sof, tx_eof, tx_chan, tx_bytes, tx_data};
        offset = (due.chan < 32 && tx_model.open[due.chan]) ? tx_model.sent_of[due.chan] : 0;
        checks++;
        if (tx_valid === 1'bx) fail("tx_valid is unknown");
        problem = tx_model.reply(due.requested && due.live, due.chan, b, tx_valid === 1'b1, due.request_edge);
        if (problem != "") fail(problem);
        if (tx_valid === 1'b1) begin
          tx_valid_beats++;
          if (due.chan < 32) tx_beats_of[due.chan]++;
          if (probe_slot >= 0 && probe_latency < 0 && tx_slot > probe_slot)
            probe_latency = int'(tx_slot - probe_slot) - 1;
          if (problem == "") begin
            if (b.sof) tx_frames_seen++;
            head_check(due.chan, offset, b);
            loop_back(due.chan, b);
            if (due.chan == capture_chan) for (int i = 0; i < b.size; i++) captured.push_back(b.data[8*i +: 8]);
          end
        end
      end
    end

    make_request(requested, chan);
    requests[tx_slot % 16] = '{requested, core_rst_n && core_edges >= 2, chan, edge_number + 1};
    tx_req = requested;
    tx_req_chan = chan[4:0];
    tx_slot++;
  end

  // RECEIVE SIDE
  function automatic bit counted_anyway(beat_t b);
    return b.chan >= channels || b.size == 0 || b.size > BEAT_BYTES || (b.sof && b.size < HEADER_BYTES);
  endfunction

  always @(negedge rx_clk) begin : receive_side
    bit idle_slot;
    beat_t b;
    rx_cycle++;
    idle_slot = rx_guard_idle && (rx_cycle % 1024) == 0;
    if (rx_popped == rx_gap_at) begin
      idle_slot = 1;
      rx_gap_at = -1;
    end
    if (idle_slot || rx_hold || rx_queue.size() == 0) begin
      if (rx_measuring && !idle_slot && !rx_hold) rx_starved++;
      rx_valid = 0;
      rx_sof = 1'($urandom);
      rx_eof = 1'($urandom);
      rx_chan = 5'($urandom);
      rx_bytes = 6'($urandom);
      for (int k = 0; k < 8; k++) rx_data[32*k +: 32] = $urandom;
    end else begin
      b = rx_queue.pop_front();
      rx_popped++;
      rx_valid = 1;
      rx_sof = b.sof;
      rx_eof = b.eof;
      rx_chan = b.chan;
      rx_bytes = b.size;
      rx_data = b.data;
      if (rx_rst_n ? rx_edges >= 2 : rx_edges_low < 2) begin
        rx_taken++;
        if (core_live) rx_model.beat(b);
        else if (counted_anyway(b)) fail("bench sent a counted beat while the core was not ready");
      end else begin
        rx_ignored++;
      end
    end
  end

  // RING HOST
  int ring_polls_last = 0;
  realtime ring_wait_longest = 0;

  // Core edges against the ring's own edges, which never coincide with them
  longint ring_update_edge = -1;
  longint ring_capture_edge = -1;
  longint ring_done_edge = -1;
  int shift_run = 0;

  always @(posedge ring_clk) begin : ring_edges
    if (ring_shift) shift_run++;
    else shift_run = 0;
    if (burst_armed && !burst_on_disable && burst_start < 0 && shift_run == BURST_SHIFT)
      burst_start = edge_number + burst_offset;
    if (ring_update) begin
      ring_update_edge = edge_number;
      if (burst_armed && burst_on_disable && burst_start < 0 && tx_model.drop_flight)
        burst_start = edge_number + WRITE_EDGE + burst_offset;
      tx_model.insert_updated(edge_number + WRITE_EDGE);
    end
    if (ring_capture) ring_capture_edge = edge_number;
  end

  task automatic ring_scan_body(input logic [47:0] word_in, input bit capture, input bit update,
                           output logic [47:0] word_out);
    @(negedge ring_clk);
    if (capture) begin
      ring_capture = 1;
      @(negedge ring_clk);
      ring_capture = 0;
    end
    for (int i = 0; i < 48; i++) begin
      word_out[i] = ring_tdo;
      ring_shift = 1;
      ring_tdi = word_in[i];
      @(negedge ring_clk);
    end
    ring_shift = 0;
    ring_tdi = 0;
    if (update) begin
      ring_update = 1;
      @(negedge ring_clk);
      ring_update = 0;
    end
  endtask

  logic [3:0] ring_flags_seen = 0;

  // Captures the status word and shifts out only done, busy, error and overrun.
  task automatic ring_flags_body(output logic [3:0] flags);
    ring_capture = 1;
    @(negedge ring_clk);
    ring_capture = 0;
    flags[0] = ring_tdo;
    for (int i = 1; i < 4; i++) begin
      ring_shift = 1;
      @(negedge ring_clk);
      flags[i] = ring_tdo;
    end
    ring_shift = 0;
    ring_flags_seen = flags;
  endtask

  // Waits for done after a post. The first capture must show the command busy or refused, and later polls
  // are single captures, so the status word is left captured and unshifted for the readout.
  task automatic ring_await(input logic [3:0] code, input logic [11:0] address);
    logic [2:0] first;
    realtime posted;
    posted = $realtime;
    ring_capture = 1;
    @(negedge ring_clk);
    ring_capture = 0;
    first[0] = ring_tdo;
    ring_shift = 1;
    @(negedge ring_clk);
    first[1] = ring_tdo;
    @(negedge ring_clk);
    first[2] = ring_tdo;
    ring_shift = 0;
    checks++;
    if (first[1] !== 1'b1 && !(first[0] === 1'b1 && first[2] === 1'b1))
      fail($sformatf("command %0d at %03h is neither busy nor refused at the first capture (flags %b)", code, address,
                     first));
    ring_polls_last = 0;
    forever begin
      ring_capture = 1;
      @(negedge ring_clk);
      ring_capture = 0;
      ring_polls_last++;
      if (ring_tdo === 1'b1) begin
        ring_done_edge = ring_capture_edge;
        break;
      end
      if (ring_polls_last > POLL_LIMIT) begin
        fail($sformatf("command %0d at %03h never completed", code, address));
        break;
      end
    end
    if ($realtime - posted > ring_wait_longest) ring_wait_longest = $realtime - posted;
  endtask

  // Reads the captured status and, when a next word is given, posts it with the same scan.
  task automatic ring_readout(input int bits, input bit post, input logic [47:0] next_word,
                              output logic [47:0] status);
    status = 0;
    for (int i = 0; i < 48; i++) begin
      if (i < bits || post) status[i] = ring_tdo;
      if (i + 1 >= bits && !post) break;
      ring_shift = 1;
      ring_tdi = next_word[i];
      @(negedge ring_clk);
    end
    ring_shift = 0;
    ring_tdi = 0;
    if (post) begin
      ring_update = 1;
      @(negedge ring_clk);
      ring_update = 0;
    end
    ring_flags_seen = status[3:0];
  endtask

  task automatic ring_command_body(input logic [47:0] word, input bit quick, output logic [47:0] status);
    logic [47:0] ignored;
    ring_scan_body(word, 0, 1, ignored);
    ring_await(word[3:0], word[15:4]);
    ring_readout(quick ? 4 : 48, 0, 48'h0, status);
    if (quick && status[3:1] != 0) begin
      ring_scan_body(48'h0, 1, 0, status);
      ring_flags_seen = status[3:0];
    end
  endtask

  // Several commands back to back, each status read out by the scan that posts the next command.
  task automatic ring_batch_body(input logic [47:0] words[$], output logic [47:0] statuses[$]);
    logic [47:0] ignored;
    logic [47:0] status;
    statuses.delete();
    if (words.size() == 0) return;
    ring_scan_body(words[0], 0, 1, ignored);
    for (int n = 0; n < words.size(); n++) begin
      ring_await(words[n][3:0], words[n][15:4]);
      if (n + 1 < words.size()) ring_readout(48, 1, words[n + 1], status);
      else ring_readout(48, 0, 48'h0, status);
      statuses.push_back(status);
    end
  endtask

  // RING SERVER
  // Every ring access runs in this one process. Verilator inlines a task at each call, so the callers below
  // only hand over a job and wait for it.
  int ring_job = 0;
  logic [47:0] ring_job_words[$];
  logic [47:0] ring_job_results[$];
  bit ring_job_capture = 0;
  bit ring_job_update = 0;
  bit ring_job_quick = 0;
  int ring_ticket = 0;
  int ring_served = 0;

  initial begin
    forever begin
      logic [47:0] word;
      logic [3:0] flags;
      wait (ring_ticket != ring_served);
      ring_job_results.delete();
      case (ring_job)
        1: begin
          ring_command_body(ring_job_words[0], ring_job_quick, word);
          ring_job_results.push_back(word);
        end
        2: ring_batch_body(ring_job_words, ring_job_results);
        3: begin
          ring_scan_body(ring_job_words[0], ring_job_capture, ring_job_update, word);
          ring_job_results.push_back(word);
        end
        default: begin
          ring_flags_body(flags);
          ring_job_results.push_back({44'b0, flags});
        end
      endcase
      ring_served = ring_ticket;
    end
  end

  task automatic ring_run(int job);
    ring_job = job;
    ring_ticket++;
    wait (ring_served == ring_ticket);
  endtask

  task automatic ring_scan(input logic [47:0] word_in, input bit capture, input bit update,
                           output logic [47:0] word_out);
    ring_job_words = '{word_in};
    ring_job_capture = capture;
    ring_job_update = update;
    ring_run(3);
    word_out = ring_job_results[0];
  endtask

  task automatic ring_flags(output logic [3:0] flags);
    ring_run(4);
    flags = ring_job_results[0][3:0];
  endtask

  task automatic ring_command(input logic [3:0] code, input logic [11:0] address, input logic [31:0] data,
                              output logic [47:0] status, input bit quick = 0);
    ring_job_words = '{{data, address, code}};
    ring_job_quick = quick;
    ring_run(1);
    status = ring_job_results[0];
  endtask

  task automatic ring_batch(input logic [47:0] words[$], output logic [47:0] statuses[$]);
    ring_job_words = words;
    ring_run(2);
    statuses = ring_job_results;
  endtask

  function automatic void check_status(logic [47:0] status, logic [11:0] address, string what);
    checks++;
    if (status[3:0] !== 4'b0001) fail($sformatf("%s at %03h ends with flags %b", what, address, status[3:0]));
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit quick = 1);
    logic [47:0] status;
    ring_command(CMD_WRITE, address, value, status, quick);
    if (quick) begin
      checks++;
      if (status[3:0] !== 4'b0001) fail($sformatf("write at %03h ends with flags %b", address, status[3:0]));
    end else begin
      check_status(status, address, "write");
      expect_equal($sformatf("read data after a write at %03h", address), status[47:16], 0);
      expect_equal($sformatf("address after a write at %03h", address), status[15:4], address);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [47:0] status;
    ring_command(CMD_READ, address, 0, status);
    check_status(status, address, "read");
    expect_equal($sformatf("address after a read at %03h", address), status[15:4], address);
    value = status[47:16];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    read_register(address, value);
    expect_equal($sformatf("register %03h", address), value, want);
  endtask

  function automatic logic [11:0] counter_address(int stream, int which);
    return {2'b00, which[1:0], stream[7:0]};
  endfunction

  task automatic read_counter(input int stream, input int which, input bit clear, output logic [31:0] value);
    logic [47:0] status;
    logic [11:0] address;
    address = counter_address(stream, which);
    ring_command(clear ? CMD_COUNTER_CLEAR : CMD_COUNTER, address, 0, status);
    check_status(status, address, "counter read");
    expect_equal($sformatf("address after a counter read at %03h", address), status[15:4], address);
    value = status[47:16];
  endtask

  // CONFIGURATION
  task automatic set_threshold(int value);
    write_register(ADDR_THRESHOLD, value);
    rx_model.threshold = value & 32'hFFFF;
  endtask

  task automatic set_rx(int chan, bit enable);
    write_register(ADDR_RX_CONTROL + chan, {31'b0, enable});
    if (chan < 32) rx_model.enable[chan] = enable;
  endtask

  function automatic bit channel_quiet(int chan);
    bit listed;
    if (tx_model.open[chan] || probe_chan == chan) return 0;
    for (int k = 1; k <= REPLY_SLOTS && k <= tx_slot; k++)
      if (requests[(tx_slot - k) % 16].requested && requests[(tx_slot - k) % 16].chan == chan) return 0;
    listed = 0;
    foreach (request_list[n]) if (request_list[n] == chan) listed = 1;
    return request_mode == 0 || !listed || request_pause[chan];
  endfunction

  // A channel that is running has its requests paused by the caller, so no frame starts during the change.
  task automatic set_tx(int chan, bit enable, bit random, int first, int last, int minimum, int maximum);
    tx_config_t previous;
    tx_config_t next;
    string problem;
    previous = tx_model.config_now[chan];
    next = '{enable, random, first, last, minimum, maximum};
    if (chan < channels) begin
      tx_model.config_old[chan] = previous;
      if (previous.random != random || previous.minimum != minimum || previous.maximum != maximum)
        tx_model.length_either[chan] = 1;
      if (enable && !previous.enable) begin
        tx_model.enabling[chan] = 1;
        tx_model.fresh[chan] = 1;
        tx_model.started[chan] = 0;
        tx_model.invalid_after_enable[chan] = 0;
      end
      if (!enable && previous.enable) begin
        tx_model.disabling[chan] = 1;
        // With no frame open and no request on the way, the channel must restart at its first stream.
        if (channel_quiet(chan)) tx_model.ran[chan] = 0;
      end
      tx_model.config_now[chan] = next;
      if (!enable) tx_model.config_now[chan].enable = previous.enable;
    end
    write_register(ADDR_TX_LENGTH + chan, {2'b0, maximum[13:0], 2'b0, minimum[13:0]});
    if (chan < channels && !enable && previous.enable) tx_model.disable_posted(chan);
    write_register(ADDR_TX_CONTROL + chan, {8'b0, last[7:0], first[7:0], 6'b0, random, enable});
    if (chan < channels) begin
      if (!enable) begin
        problem = tx_model.disable_settled(chan);
        if (problem != "") fail(problem);
      end
      tx_model.config_now[chan].enable = enable;
      tx_model.enabling[chan] = 0;
      tx_model.disabling[chan] = 0;
    end
  endtask

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic settle();
    while (rx_queue.size() != 0) @(negedge core_clk);
    wait_core(80);
  endtask

  task automatic drain();
    request_mode = 0;
    wait_core(REPLY_SLOTS + 4);
    settle();
  endtask

  // Each request must get a beat, so the channel has to be past its first fetch.
  task automatic request_beats(int chan, int count);
    longint valid_before;
    valid_before = tx_beats_of[chan];
    repeat (count) begin
      probe_chan = chan;
      while (probe_chan >= 0) @(negedge core_clk);
    end
    probe_slot = -1;
    wait_core(REPLY_SLOTS + 2);
    checks++;
    if (tx_beats_of[chan] - valid_before != count)
      fail($sformatf("channel %0d gave %0d beats for %0d requests", chan, tx_beats_of[chan] - valid_before, count));
  endtask

  task automatic rotate(int list[$]);
    request_list = list;
    request_index = 0;
    request_mode = 1;
  endtask

  function automatic int channel_streams();
    return STREAMS / channels;
  endfunction

  // MODEL CROSS-CHECKS
  task automatic check_models();
    logic [7:0] heads[0:1023];
    logic [31:0] table_words[0:8191];
    int count;
    int index;

    foreach (heads[i]) heads[i] = 0;
    $readmemh("tests/cases/prbs_heads.hex", heads);
    count = heads[0];
    if (count == 0) fail("tests/cases/prbs_heads.hex is missing or empty");
    index = 1;
    head_streams.delete();
    head_bytes.delete();
    for (int n = 0; n < count; n++) begin
      logic [30:0] state;
      byte unsigned bytes[$];
      head_streams.push_back(heads[index]);
      state = prbs_seed(heads[index]);
      index++;
      for (int i = 0; i < 64; i++) begin
        byte unsigned value;
        value = prbs_byte(state);
        bytes.push_back(heads[index]);
        expect_equal($sformatf("bench PRBS of stream %0d byte %0d against the case file", head_streams[n], i),
                     value, heads[index]);
        index++;
      end
      head_bytes.push_back(bytes);
    end

    foreach (table_words[i]) table_words[i] = 0;
    $readmemh("tests/cases/sequence_classes.hex", table_words);
    count = table_words[0];
    if (count == 0) fail("tests/cases/sequence_classes.hex is missing or empty");
    for (int row = 0; row < count; row++) begin
      int klass;
      logic [31:0] amount;
      logic [31:0] new_expected;
      logic [31:0] new_window;
      index = 1 + 7 * row;
      classify(table_words[index], table_words[index + 1], table_words[index + 2], klass, amount, new_expected,
               new_window);
      checks++;
      if (klass != table_words[index + 3] || amount != table_words[index + 4] ||
          new_expected != table_words[index + 5] || new_window != table_words[index + 6])
        fail($sformatf("bench class of E=%08h W=%08h N=%08h differs from the case file", table_words[index],
                       table_words[index + 1], table_words[index + 2]));
    end

    foreach (table_words[i]) table_words[i] = 0;
    $readmemh("tests/cases/saturation.hex", table_words);
    count = table_words[0];
    if (count == 0) fail("tests/cases/saturation.hex is missing or empty");
    for (int row = 0; row < count; row++) begin
      index = 1 + 4 * row;
      expect_equal($sformatf("bench saturating add of %08h and %08h", table_words[index + 1], table_words[index + 2]),
                   saturating_add(table_words[index + 1], table_words[index + 2], table_words[index]),
                   table_words[index + 3]);
    end
  endtask

  // COUNTER CHECKS
  task automatic read_stream(input int stream, input bit clear, output logic [31:0] values[4]);
    logic [47:0] words[$];
    logic [47:0] statuses[$];
    for (int which = 0; which < 4; which++)
      words.push_back({32'h0, counter_address(stream, which), clear ? CMD_COUNTER_CLEAR : CMD_COUNTER});
    ring_batch(words, statuses);
    for (int which = 0; which < 4; which++) begin
      check_status(statuses[which], words[which][15:4], "counter read");
      expect_equal($sformatf("address of counter %0d of stream %0d", which, stream), statuses[which][15:4],
                   words[which][15:4]);
      values[which] = statuses[which][47:16];
    end
  endtask

  task automatic read_events(output logic [31:0] values[5]);
    logic [47:0] words[$];
    logic [47:0] statuses[$];
    for (int k = 0; k < 5; k++) words.push_back({32'h0, ADDR_EVENTS + 12'(k), CMD_READ});
    ring_batch(words, statuses);
    for (int k = 0; k < 5; k++) begin
      check_status(statuses[k], words[k][15:4], "read");
      values[k] = statuses[k][47:16];
    end
  endtask

  task automatic clear_events(logic [31:0] values[5]);
    for (int k = 0; k < 5; k++) begin
      if (values[k] != 0) begin
        write_register(ADDR_EVENTS + k, 32'hFFFF_FFFF);
        rx_model.events[k] = 0;
      end
    end
  endtask

  task automatic check_stream(int stream, bit clear = 0);
    logic [31:0] values[4];
    read_stream(stream, clear, values);
    for (int which = 0; which < 4; which++) begin
      expect_equal($sformatf("counter %0d of stream %0d", which, stream), values[which],
                   rx_model.counters[stream][which]);
      if (clear) rx_model.counters[stream][which] = 0;
    end
  endtask

  task automatic check_bit_errors(int stream);
    logic [31:0] value;
    read_counter(stream, COUNTER_BIT_ERRORS, 0, value);
    expect_equal($sformatf("BIT_ERRORS of stream %0d", stream), value, rx_model.counters[stream][COUNTER_BIT_ERRORS]);
  endtask

  task automatic check_events(bit clear = 1);
    logic [31:0] values[5];
    read_events(values);
    for (int k = 0; k < 5; k++)
      expect_equal($sformatf("event register %03h", ADDR_EVENTS + k), values[k], rx_model.events[k]);
    if (clear) clear_events(values);
  endtask

  task automatic check_status_register(logic [31:0] want);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    expect_equal("STATUS", value, want);
  endtask

  // BRING-UP
  task automatic wait_ready(output int refusals);
    logic [47:0] status;
    refusals = 0;
    forever begin
      ring_command(CMD_READ, ADDR_STATUS, 0, status);
      if (status[2] === 1'b1) begin
        refusals++;
        checks++;
        if (status[0] !== 1'b1) fail("a refused command does not report done");
        if (refusals > 200) begin
          fail("the core never left clearing");
          return;
        end
      end else begin
        check_status(status, ADDR_STATUS, "first STATUS read");
        expect_equal("STATUS after clearing", status[47:16], 32'h1);
        core_live = 1;
        return;
      end
    end
  endtask

  task automatic detect_channels();
    logic [31:0] value;
    int low;
    int high;
    read_register(ADDR_TX_LENGTH + 11, value);
    expect_equal("TX_LENGTH of channel 11 after reset", value, TX_LENGTH_RESET);
    low = 12;
    high = 25;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      read_register(ADDR_TX_LENGTH + middle, value);
      if (value == 0) high = middle;
      else begin
        expect_equal($sformatf("TX_LENGTH of channel %0d after reset", middle), value, TX_LENGTH_RESET);
        low = middle + 1;
      end
    end
    channels = low;
    if (channels < 12 || channels > 24) fail($sformatf("CHANNELS reads as %0d", channels));
    if (channels > 24) channels = 24;
    rx_model.channels = channels;
    tx_model.channels = channels;
    $display("bench: CHANNELS = %0d", channels);
  endtask

  task automatic core_reset_models();
    core_live = 0;
    rx_model.clear();
    tx_model.reset();
    for (int i = 0; i < 16; i++) requests[i].live = 0;
    foreach (head_seen[s]) head_seen[s] = 0;
    head_done = 0;
  endtask

  task automatic bring_up();
    int refusals;
    core_rst_n = 0;
    rx_rst_n = 0;
    ring_rst_n = 0;
    core_reset_models();
    wait_core(8);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge rx_clk);
    rx_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    tx_checking = 1;
    wait_ready(refusals);
    expect_register(ADDR_ID, ID_VALUE);
    detect_channels();
  endtask

  // SCENARIO REPLAY
  logic [271:0] scenario_beats[0:1023];
  logic [31:0] scenario_expect[0:1023];

  task automatic replay_scenario(string name);
    int index;
    int streams;
    int chan_limit;
    logic [31:0] value;

    foreach (scenario_beats[i]) scenario_beats[i] = 0;
    foreach (scenario_expect[i]) scenario_expect[i] = 0;
    $readmemh({"tests/cases/", name, "_beats.hex"}, scenario_beats);
    $readmemh({"tests/cases/", name, "_expect.hex"}, scenario_expect);
    if (scenario_beats[0][269] !== 1'b1 || scenario_expect[2] == 0) begin
      fail($sformatf("case files of scenario %s are missing or empty", name));
      return;
    end

    set_threshold(scenario_expect[1]);
    chan_limit = (channels < 32) ? channels : 32;
    for (int c = 0; c < chan_limit; c++) set_rx(c, scenario_expect[0][c]);

    index = 0;
    while (scenario_beats[index][269] === 1'b1 && index < 1024) begin
      beat_t b;
      b.sof = scenario_beats[index][268];
      b.eof = scenario_beats[index][267];
      b.chan = scenario_beats[index][266:262];
      b.size = scenario_beats[index][261:256];
      b.data = scenario_beats[index][255:0];
      while (rx_queue.size() > 64) @(negedge core_clk);
      push_beat(b);
      index++;
    end
    settle();

    streams = scenario_expect[2];
    for (int n = 0; n < streams; n++) begin
      int stream;
      logic [31:0] values[4];
      stream = scenario_expect[3 + 5 * n];
      read_stream(stream, 0, values);
      for (int which = 0; which < 4; which++) begin
        expect_equal($sformatf("%s: counter %0d of stream %0d against the case file", name, which, stream),
                     values[which], scenario_expect[4 + 5 * n + which]);
        expect_equal($sformatf("%s: bench model counter %0d of stream %0d against the case file", name, which, stream),
                     rx_model.counters[stream][which], scenario_expect[4 + 5 * n + which]);
      end
    end
    index = 3 + 5 * streams;
    begin
      logic [31:0] values[5];
      read_events(values);
      for (int k = 0; k < 5; k++) begin
        expect_equal($sformatf("%s: event register %03h against the case file", name, ADDR_EVENTS + k), values[k],
                     scenario_expect[index + k]);
        expect_equal($sformatf("%s: bench model event %0d against the case file", name, k), rx_model.events[k],
                     scenario_expect[index + k]);
      end
      clear_events(values);
    end
    $display("bench: scenario %s replayed, %0d streams", name, streams);
  endtask

  // BUILT RECEIVE TRAFFIC
  function automatic void flip_bits(ref byte_queue_t frame, input int first_bit, input int last_bit, input int count);
    for (int k = 0; k < count; k++) begin
      int position;
      position = $urandom_range(last_bit, first_bit);
      frame[position / 8][position % 8] = ~frame[position / 8][position % 8];
    end
  endfunction

  function automatic void random_sizes(ref int sizes[$], input int length);
    int total;
    sizes.delete();
    sizes.push_back($urandom_range(32, HEADER_BYTES));
    total = sizes[0];
    while (total < length) begin
      int size;
      size = ($urandom_range(3) == 0) ? $urandom_range(4, 1) : $urandom_range(32, 1);
      sizes.push_back(size);
      total += size;
    end
  endfunction

  // Random frames on several lanes, one stream and channel per lane, with sequence jumps and damage.
  task automatic random_traffic(int lanes, int first_chan, int first_stream, int frames, int damage_percent,
                                logic [31:0] first_number, int longest);
    beat_t lane_beats[$][$];
    logic [31:0] next_number[$];
    int pending;

    for (int lane = 0; lane < lanes; lane++) begin
      beat_t empty[$];
      lane_beats.push_back(empty);
      next_number.push_back(first_number + 7 * lane);
    end

    for (int f = 0; f < frames; f++) begin
      int lane;
      int stream;
      int chan;
      int length;
      int pick;
      int sizes[$];
      bit advance;
      logic [31:0] number;
      byte_queue_t frame;
      beat_t beats[$];

      lane = $urandom_range(lanes - 1);
      stream = first_stream + lane;
      chan = first_chan + lane;
      length = $urandom_range(longest, 64);
      advance = 1;
      pick = $urandom_range(99);
      if (pick < 70) number = next_number[lane];
      else if (pick < 78) number = next_number[lane] + $urandom_range(40, 1);
      else if (pick < 85) begin
        number = next_number[lane] - $urandom_range(36, 1);
        advance = 0;
      end else if (pick < 89) begin
        number = next_number[lane] - 1;
        advance = 0;
      end else if (pick < 92) number = next_number[lane] + 1022 + $urandom_range(2);
      else if (pick < 95) begin
        number = next_number[lane] + 1024 + $urandom_range(100000);
        advance = 0;
      end else begin
        number = next_number[lane] - 32 - $urandom_range(1);
        advance = 0;
      end
      if (advance) next_number[lane] = number + 1;

      frame = source.build(stream, number, length, advance);
      sizes.delete();
      if ($urandom_range(99) < 30) random_sizes(sizes, length);

      if ($urandom_range(99) < damage_percent) begin
        pick = $urandom_range(99);
        if (pick < 40) flip_bits(frame, 8 * HEADER_BYTES, 8 * length - 1, $urandom_range(4, 1));
        else if (pick < 50) flip_bits(frame, 8 * HEADER_BYTES, 8 * HEADER_BYTES + 30, 1);
        else if (pick < 58) flip_bits(frame, 8 * HEADER_BYTES, 8 * length - 1, 300);
        else if (pick < 64) for (int i = HEADER_BYTES; i < length; i++) frame[i] = 0;
        else if (pick < 70) begin
          frame[7] = frame[7] + 1;
        end else begin
          beats = split_frame(frame, chan, sizes);
          if (pick < 78 && beats.size() > 1) begin
            void'(beats.pop_back());
            beats[beats.size() - 1].eof = 1;
          end else if (pick < 86 && beats.size() > 1) begin
            void'(beats.pop_back());
          end else if (pick < 91) begin
            beat_t odd;
            odd = beats[0];
            odd.size = $urandom_range(7, 1);
            odd.eof = 0;
            beats.push_front(odd);
          end else if (pick < 95) begin
            beat_t odd;
            odd = beats[beats.size() - 1];
            odd.sof = 0;
            odd.size = ($urandom_range(1) == 0) ? 6'd0 : 6'($urandom_range(63, 33));
            beats.insert($urandom_range(beats.size() - 1), odd);
          end else begin
            beat_t odd;
            odd = beats[beats.size() - 1];
            odd.chan = 5'($urandom_range(31, channels));
            beats.insert($urandom_range(beats.size() - 1), odd);
            odd.chan = chan[4:0];
            odd.sof = 0;
            beats.push_back(odd);
          end
        end
      end
      if (beats.size() == 0) beats = split_frame(frame, chan, sizes);
      foreach (beats[n]) lane_beats[lane].push_back(beats[n]);
    end

    pending = 1;
    while (pending) begin
      int lane;
      pending = 0;
      while (rx_queue.size() > 48) @(negedge core_clk);
      lane = $urandom_range(lanes - 1);
      for (int tries = 0; tries < lanes; tries++) begin
        if (lane_beats[lane].size() != 0) break;
        lane = (lane + 1) % lanes;
      end
      if (lane_beats[lane].size() != 0) push_beat(lane_beats[lane].pop_front());
      for (int l = 0; l < lanes; l++) if (lane_beats[l].size() != 0) pending = 1;
    end
  endtask

  function automatic void push_frame(int chan, byte_queue_t frame, int sizes[$]);
    beat_t beats[$];
    beats = split_frame(frame, chan, sizes);
    foreach (beats[n]) push_beat(beats[n]);
  endfunction

  // A frame cut to its 8-byte header, in one beat with sof and eof
  function automatic void push_header_frame(int chan, int stream, logic [31:0] number);
    beat_t beats[$];
    beats = split_frame(source.build(stream, number, HEADER_BYTES, 1, FRAME_MIN), chan, '{});
    push_beat(beats[0]);
  endfunction

  task automatic push_interleaved(beat_t lanes[$][$]);
    int pending;
    pending = 1;
    while (pending) begin
      pending = 0;
      foreach (lanes[l]) begin
        if (lanes[l].size() != 0) begin
          while (rx_queue.size() > 64) @(negedge core_clk);
          push_beat(lanes[l].pop_front());
          pending = 1;
        end
      end
    end
  endtask

  bit side_traffic = 0;

  // STANDARD LOOPBACK SET-UP
  task automatic loopback_all(int length_style, int per);
    for (int c = 0; c < channels; c++) begin
      int first;
      first = c * per;
      case (length_style)
        0: set_tx(c, 1, (c % 4) == 1 || (c % 4) == 3, first, first + per - 1, (c % 4 == 2) ? 1500 + c : 64,
                  (c % 4 == 1) ? 9216 : 512);
        1: set_tx(c, 1, 1, first, first + per - 1, 64, 2000);
        default: set_tx(c, 1, 0, first, first + per - 1, 64, 64);
      endcase
      set_rx(c, 1);
      loopback_on[c] = 1;
    end
    loopback = 1;
  endtask

  function automatic int all_channels(output int list[$]);
    list.delete();
    for (int c = 0; c < channels; c++) list.push_back(c);
    return channels;
  endfunction

  task automatic wait_started(int list[$]);
    int waited;
    waited = 0;
    foreach (list[n]) begin
      while (!tx_model.started[list[n]] && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (!tx_model.started[list[n]]) fail($sformatf("transmit channel %0d never started", list[n]));
    end
  endtask

  task automatic measure_latency(int chan, output int latency);
    int saved_mode;
    saved_mode = request_mode;
    request_mode = 0;
    wait_core(12);
    probe_latency = -1;
    probe_slot = -1;
    probe_chan = chan;
    wait_core(16);
    latency = probe_latency;
    probe_slot = -1;
    request_mode = saved_mode;
    checks++;
    if (latency != 6) fail($sformatf("transmit reply on channel %0d after %0d cycles", chan, latency));
  endtask

  // TESTS
  task automatic test_workload();
    int list[$];
    int latency;
    int latency_worst;
    longint tx_start;
    longint rx_start;
    realtime time_start;
    realtime time_span;
    real tx_gbps;
    real rx_gbps;

    loopback_all(0, channel_streams());
    loopback_flip[2] = 10;
    loopback_flip[5] = 10;
    void'(all_channels(list));
    rotate(list);
    wait_started(list);
    measure_latency(0, latency_worst);
    measure_latency(channels - 1, latency);
    if (latency > latency_worst) latency_worst = latency;
    wait_core(400);

    rx_hold = 1;
    wait_core(8);
    rx_hold = 0;
    tx_start = tx_valid_beats;
    rx_start = rx_taken;
    time_start = $realtime;
    rx_measuring = 1;
    wait_core(20000);
    rx_measuring = 0;
    time_span = $realtime - time_start;
    tx_gbps = 256.0 * (tx_valid_beats - tx_start) / time_span;
    rx_gbps = 256.0 * (rx_taken - rx_start) / time_span;
    if (rx_starved != 0) fail($sformatf("the bench left the receive bus idle in %0d extra cycles", rx_starved));
    measure_latency(channels / 2, latency);
    if (latency > latency_worst) latency_worst = latency;
    $display("FIGURE tx_gbps %0.3f", tx_gbps);
    $display("FIGURE rx_gbps %0.3f", rx_gbps);
    $display("FIGURE tx_latency_cycles %0d", latency_worst);
    $display("FIGURE load_start_ns %0.1f", time_start);
    $display("FIGURE load_end_ns %0.1f", time_start + time_span);
    if (tx_gbps < 24.97) fail($sformatf("transmit rate %0.3f Gb/s", tx_gbps));
    if (rx_gbps < 24.97) fail($sformatf("receive rate %0.3f Gb/s", rx_gbps));

    drain();
    for (int c = 0; c < channels; c++) begin
      if (c == 2 || c == 5) check_stream(c * channel_streams());
      else check_bit_errors(c * channel_streams());
    end
    check_events();
    check_status_register(1);
  endtask

  task automatic test_errors();
    expect_register(ADDR_THRESHOLD, THRESHOLD_RESET);
    replay_scenario("errors");
    replay_scenario("short_seed");

    set_threshold(THRESHOLD_RESET);
    for (int c = 0; c < 12; c++) set_rx(c, c < 8);
    random_traffic(8, 0, 100, 180, 35, 0, 300);
    settle();
    for (int s = 100; s < 108; s++) check_stream(s);
    check_events();

    // small threshold edge
    set_threshold(3);
    begin
      beat_t lanes[$][$];
      for (int lane = 0; lane < 3; lane++) begin
        beat_t beats[$];
        for (int n = 0; n < 6; n++) begin
          byte_queue_t frame;
          int sizes[$];
          frame = source.build(110 + lane, n, 64);
          if (n == 2) flip_bits(frame, 8 * 12 + 8 * lane, 8 * 12 + 8 * lane, 1);
          if (n == 2 && lane > 0) begin
            frame[20] = frame[20] ^ 8'h03;
            if (lane == 2) frame[40] = frame[40] ^ 8'h10;
          end
          if (lane == 1) sizes = '{8, 1, 2, 1, 32};
          beats = split_frame(frame, lane, sizes);
          foreach (beats[k]) lanes[lane].push_back(beats[k]);
        end
      end
      push_interleaved(lanes);
    end
    settle();
    for (int s = 110; s < 113; s++) check_stream(s);
    set_threshold(THRESHOLD_RESET);
    check_events();

    pending_relock_cut();
    pending_relock_verdict();
  endtask

  // The frames that must relock do not continue from the stored state, so a missing relock costs about half their
  // bits. The frame after them has one bit error in its first 31 payload bits, which a wrong relock would take
  // into its seed.
  task automatic pending_relock_cut();
    byte_queue_t frames[5];
    beat_queue_t beats;
    int sizes[$];
    int relocked;

    // frame 1 from the spare sequence, frame 3 after all of frame 2
    frames[0] = source.build(114, 0, 64);
    frames[2] = source.build(114, 2, 64);
    frames[1] = source.build(114, 1, 64, 0);
    frames[3] = source.build(114, 3, 64);
    frames[4] = source.build(114, 4, 64);
    frames[4][HEADER_BYTES] ^= 8'h20;

    // frame 1's start beat cuts frame 2, frame 1 is late
    relocked = rx_model.frames_relocked;
    push_frame(6, frames[0], sizes);
    beats = split_frame(frames[2], 6, sizes);
    push_beat(beats[0]);
    push_frame(6, frames[1], sizes);
    push_frame(6, frames[3], sizes);
    push_frame(6, frames[4], sizes);
    settle();

    expect_equal("relocked frames of the cut trace in the bench model", rx_model.frames_relocked - relocked, 4);
    expect_equal("BIT_ERRORS of the cut trace in the bench model", rx_model.counters[114][COUNTER_BIT_ERRORS], 1);
    check_stream(114);
  endtask

  // Frame 1's seed error leaves 228 errors in its 929 compared bits, and a wrong end state behind it.
  task automatic pending_relock_verdict();
    byte_queue_t frames[4];
    int sizes[$];
    int relocked;

    frames[0] = source.build(115, 0, 64);
    frames[1] = source.build(115, 1, 128);
    frames[2] = source.build(115, 2, 64);
    frames[3] = source.build(115, 3, 64);
    frames[1][HEADER_BYTES] ^= 8'h01;
    frames[3][HEADER_BYTES] ^= 8'h20;

    // late frame 0 and its duplicate between the failure and frame 2
    relocked = rx_model.frames_relocked;
    push_frame(7, frames[1], sizes);
    push_frame(7, frames[0], sizes);
    push_frame(7, frames[0], sizes);
    push_frame(7, frames[2], sizes);
    push_frame(7, frames[3], sizes);
    settle();

    expect_equal("relocked frames of the verdict trace in the bench model", rx_model.frames_relocked - relocked, 4);
    expect_equal("BIT_ERRORS of the verdict trace in the bench model", rx_model.counters[115][COUNTER_BIT_ERRORS],
                 229);
    check_stream(115);
  endtask

  task automatic test_classes();
    replay_scenario("classes");
    set_threshold(THRESHOLD_RESET);
    for (int c = 0; c < 12; c++) set_rx(c, c < 8);
    random_traffic(4, 0, 120, 260, 0, 32'hFFFF_FFA0, 64);
    random_traffic(4, 4, 124, 160, 10, 32'h7FFF_FFF0, 96);
    settle();
    for (int s = 120; s < 128; s++) check_stream(s);
    check_events();
  endtask

  task automatic test_lengths();
    int list[$];
    int settings[12][6];
    settings = '{
      '{0, 0, 3, 64, 64, 0},
      '{0, 4, 5, 9216, 9216, 0},
      '{0, 6, 7, 0, 0, 0},
      '{0, 8, 8, 16383, 16383, 0},
      '{1, 9, 10, 64, 9216, 0},
      '{1, 11, 12, 100, 80, 0},
      '{1, 13, 14, 30, 70, 0},
      '{1, 15, 15, 9000, 12000, 0},
      '{0, 16, 17, 65, 65, 0},
      '{0, 18, 19, 95, 95, 2},
      '{0, 20, 20, 97, 97, 1},
      '{0, 21, 23, 200, 200, 2}
    };
    for (int c = 0; c < 12; c++) begin
      set_tx(c, 1, settings[c][0], settings[c][1], settings[c][2], settings[c][3], settings[c][4]);
      set_rx(c, 1);
      loopback_on[c] = 1;
      loopback_split[c] = settings[c][5];
    end
    loopback_flip[10] = 20;
    loopback_flip[4] = 2;
    loopback = 1;

    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 12; c++) if (c != 10) list.push_back(c);
      if (round == 2) list.push_back(10);
    end
    request_throttle = 200;
    rotate(list);
    wait_core(9000);

    // change of a running channel
    request_pause[11] = 1;
    wait_core(REPLY_SLOTS + 2);
    set_tx(11, 1, 0, 24, 25, 120, 120);
    request_pause[11] = 0;
    wait_core(9000);

    drain();
    request_throttle = 0;
    checks++;
    if (tx_model.frames_started_of[4] + tx_model.frames_started_of[5] < 2) fail("no 9,216-byte frames were sent");
    if (tx_model.frames_started_of[24] == 0 || tx_model.frames_started_of[25] == 0)
      fail("the new stream range of channel 11 never showed");
    check_stream(20);
    check_stream(9);
    for (int s = 0; s < 26; s++) if (s != 20 && s != 9 && tx_model.frames_started_of[s] != 0) check_bit_errors(s);
    check_events();
  endtask

  task automatic test_fifo();
    int list[$];
    loopback_all(1, channel_streams());
    loopback_flip[1] = 10;
    loopback_flip[3] = 10;
    void'(all_channels(list));
    rotate(list);
    wait_started(list);
    wait_core(300);
    rx_hold = 1;
    wait_core(8);
    rx_hold = 0;
    rx_measuring = 1;
    wait_core(14000);
    rx_measuring = 0;
    if (rx_starved != 0) fail($sformatf("the bench left the receive bus idle in %0d extra cycles", rx_starved));
    drain();
    check_status_register(1);
    check_stream(1 * channel_streams());
    check_stream(3 * channel_streams());
    for (int c = 4; c < channels; c += 3) check_bit_errors(c * channel_streams());
    check_events();

    // Drive rx_clk 1% fast without idle cycles to overflow the FIFO. The beats use a disabled channel, so no
    // checked frame loses a beat.
    note("overflow");
    set_rx(channels - 1, 0);
    rx_hold = 1;
    for (int n = 0; n < 40; n++) push_frame(channels - 1, source.build(232, n, 1024), '{});
    rx_period = core_period * 0.99;
    rx_guard_idle = 0;
    rx_hold = 0;
    settle();
    rx_guard_idle = 1;
    rx_period = core_period * (1.0 - rx_ppm * 1.0e-6);
    wait_core(40);
    begin
      logic [31:0] value;
      read_register(ADDR_STATUS, value);
      expect_equal("STATUS after an overflow", value, 3);
      expect_register(ADDR_STATUS, 1);
      read_register(ADDR_EVENTS + EVENT_OVERFLOW, value);
      checks++;
      if (value == 0 || value > 1280) fail($sformatf("OVERFLOW reads %0d after the overflow phase", value));
      $display("bench: %0d beats dropped by the FIFO in the overflow phase", value);
      write_register(ADDR_EVENTS + EVENT_OVERFLOW, 0);
      expect_register(ADDR_EVENTS + EVENT_OVERFLOW, 0);
    end
    check_events();
  endtask

  task automatic test_ring();
    int list[$];
    logic [11:0] unlisted[$];
    logic [11:0] per_channel[$];
    logic [31:0] value;
    logic [47:0] status;
    logic [47:0] status_before;
    logic [47:0] status_after;
    logic [3:0] flags;
    logic [31:0] total[2][4];
    logic [31:0] last_read;
    int reserved[$];

    // register map
    expect_register(ADDR_STATUS, 1);
    expect_register(ADDR_THRESHOLD, THRESHOLD_RESET);
    write_register(ADDR_THRESHOLD, 32'hFFFF_1234, 0);
    expect_register(ADDR_THRESHOLD, 32'h0000_1234);
    write_register(ADDR_ID, 32'h0, 0);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 0);
    expect_register(ADDR_STATUS, 1);
    unlisted = '{12'h003, 12'h009, 12'h00F, 12'h0FF, 12'h500, 12'h7FF, 12'hFFF};
    foreach (unlisted[n]) begin
      write_register(unlisted[n], 32'hFFFF_FFFF);
      expect_register(unlisted[n], 0);
    end
    write_register(ADDR_RX_CONTROL + 3, 32'hFFFF_FFFF);
    expect_register(ADDR_RX_CONTROL + 3, 1);
    write_register(ADDR_RX_CONTROL + 3, 0);
    write_register(ADDR_TX_LENGTH + 3, 32'hFFFF_FFFF);
    expect_register(ADDR_TX_LENGTH + 3, 32'h3FFF_3FFF);
    write_register(ADDR_TX_LENGTH + 3, TX_LENGTH_RESET);
    write_register(ADDR_TX_CONTROL + 3, 32'hFFFF_FFFE);
    expect_register(ADDR_TX_CONTROL + 3, 32'h00FF_FF02);
    write_register(ADDR_TX_CONTROL + 3, 0);
    // every channel's transmit registers, both patterns, enable left clear
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int c = 0; c < channels; c++) begin
        logic [7:0] first_stream;
        logic [7:0] last_stream;
        logic [13:0] length_min;
        logic [13:0] length_max;
        first_stream = (pattern == 0) ? (8'hC3 ^ c[7:0]) : ~(8'hC3 ^ c[7:0]);
        last_stream = (pattern == 0) ? (8'h5A ^ c[7:0]) : ~(8'h5A ^ c[7:0]);
        length_min = (pattern == 0) ? (14'h2A5A ^ c[13:0]) : ~(14'h2A5A ^ c[13:0]);
        length_max = (pattern == 0) ? (14'h15A5 ^ c[13:0]) : ~(14'h15A5 ^ c[13:0]);
        write_register(ADDR_TX_CONTROL + c, {8'b0, last_stream, first_stream, 6'b0, pattern[0], 1'b0});
        write_register(ADDR_TX_LENGTH + c, {2'b0, length_max, 2'b0, length_min});
      end
      for (int c = 0; c < channels; c++) begin
        logic [7:0] first_stream;
        logic [7:0] last_stream;
        logic [13:0] length_min;
        logic [13:0] length_max;
        first_stream = (pattern == 0) ? (8'hC3 ^ c[7:0]) : ~(8'hC3 ^ c[7:0]);
        last_stream = (pattern == 0) ? (8'h5A ^ c[7:0]) : ~(8'h5A ^ c[7:0]);
        length_min = (pattern == 0) ? (14'h2A5A ^ c[13:0]) : ~(14'h2A5A ^ c[13:0]);
        length_max = (pattern == 0) ? (14'h15A5 ^ c[13:0]) : ~(14'h15A5 ^ c[13:0]);
        expect_register(ADDR_TX_CONTROL + c, {8'b0, last_stream, first_stream, 6'b0, pattern[0], 1'b0});
        expect_register(ADDR_TX_LENGTH + c, {2'b0, length_max, 2'b0, length_min});
      end
    end
    for (int c = 0; c < channels; c++) begin
      write_register(ADDR_TX_CONTROL + c, 0);
      write_register(ADDR_TX_LENGTH + c, TX_LENGTH_RESET);
    end

    per_channel = '{ADDR_RX_CONTROL, ADDR_TX_CONTROL, ADDR_TX_LENGTH, ADDR_TX_INSERT};
    foreach (per_channel[n]) begin
      write_register(per_channel[n] + channels, 32'h0000_0001);
      expect_register(per_channel[n] + channels, 0);
      expect_register(per_channel[n] + 31, 0);
    end
    set_threshold(THRESHOLD_RESET);

    // MALFORMED saturates
    note("event saturation");
    begin
      beat_t empty;
      empty = '0;
      for (int n = 0; n < 65540; n++) begin
        if (n % 4096 == 0) while (rx_queue.size() > 256) @(negedge core_clk);
        rx_queue.push_back(empty);
      end
    end
    settle();
    expect_register(ADDR_EVENTS + EVENT_MALFORMED, 32'hFFFF);
    write_register(ADDR_EVENTS + EVENT_MALFORMED, 0);
    rx_model.events[EVENT_MALFORMED] = 0;
    expect_register(ADDR_EVENTS + EVENT_MALFORMED, 0);

    // reserved commands and no-operations
    note("reserved commands");
    reserved = '{5, 8, 15, 0};
    read_register(ADDR_ID, value);
    ring_scan(48'h0, 1, 0, status_before);
    foreach (reserved[n]) begin
      int code;
      code = reserved[n];
      ring_scan({32'hFFFF_FFFF, ADDR_THRESHOLD, 4'(code)}, 0, 1, status);
      ring_scan({32'h0, ADDR_THRESHOLD, CMD_NOP}, 1, 1, status_after);
      expect_equal($sformatf("status after reserved command %0d", code), status_after, status_before);
    end
    expect_register(ADDR_THRESHOLD, THRESHOLD_RESET);

    // counted traffic
    for (int c = 0; c < 4; c++) begin
      set_tx(c, 1, 0, 30 + c, 30 + c, 64, 64);
      set_rx(c, 1);
      loopback_on[c] = 1;
      loopback_flip[c] = 150;
    end
    set_rx(4, 1);
    loopback = 1;
    rotate('{0, 1, 2, 3});
    wait_started('{0, 1, 2, 3});
    wait_core(600);

    // update while busy
    note("update while busy");
    request_mode = 0;
    settle();
    last_read = rx_model.counters[30][COUNTER_BIT_ERRORS];
    checks++;
    if (last_read == 0) fail("stream 30 has no bit errors to clear");
    ring_scan({32'h0, counter_address(30, COUNTER_BIT_ERRORS), CMD_COUNTER_CLEAR}, 0, 1, status);
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      ring_flags(flags);
      if (flags[0] === 1'b1 || flags[1] !== 1'b1) break;
    end
    ring_scan(48'h0, 1, 0, status);
    expect_equal("flags after an update while busy", status[3:0], 4'b1001);
    expect_equal("read and clear under an ignored update", status[47:16], last_read);
    rx_model.counters[30][COUNTER_BIT_ERRORS] = 0;
    read_counter(30, COUNTER_BIT_ERRORS, 0, value);
    expect_equal("BIT_ERRORS of stream 30 after one clear", value, 0);
    expect_equal("overrun after the next accepted command", ring_flags_seen, 4'b0001);

    // reads and clears under traffic
    note("reads and clears under traffic");
    rotate('{0, 1, 2, 3});
    request_throttle = 32;
    for (int k = 0; k < 4; k++) begin
      total[0][k] = 0;
      total[1][k] = 0;
    end
    side_traffic = 1;
    fork
      begin
        random_traffic(1, 4, 34, 120, 40, 0, 200);
        side_traffic = 0;
      end
    join_none
    last_read = 0;
    for (int round = 0; round < 16; round++) begin
      int which;
      int pick;
      which = round % 4;
      pick = (round / 2) % 2;
      ring_scan({32'h0, counter_address(pick ? 34 : 30, which), CMD_COUNTER_CLEAR}, 0, 1, status);
      for (int polls = 0; polls < POLL_LIMIT; polls++) begin
        ring_scan({32'hFFFF_FFFF, 12'hFFF, CMD_NOP}, 1, 1, status);
        if (status[0] === 1'b1 || status[1] !== 1'b1) break;
      end
      expect_equal("flags of a read and clear polled with no-operations", status[3:0], 4'b0001);
      total[pick][which] += status[47:16];
      if (round % 4 == 3) begin
        read_counter(32, COUNTER_BIT_ERRORS, 0, value);
        checks++;
        if (value < last_read || value > rx_model.counters[32][COUNTER_BIT_ERRORS])
          fail($sformatf("BIT_ERRORS of stream 32 reads %0d after %0d, model %0d", value, last_read,
                         rx_model.counters[32][COUNTER_BIT_ERRORS]));
        last_read = value;
      end
    end
    while (side_traffic) @(negedge core_clk);

    // counter reads under full traffic
    note("counter reads under full traffic");
    request_throttle = 0;
    rx_hold = 1;
    wait_core(16);
    rx_hold = 0;
    for (int k = 0; k < 4; k++) begin
      realtime posted;
      posted = $realtime;
      read_counter(33, k, 0, value);
      checks++;
      if ($realtime - posted > 1100 * core_period + 200 * ring_period)
        fail($sformatf("counter read waited %0.1f ns under full traffic", $realtime - posted));
    end

    drain();
    for (int pick = 0; pick < 2; pick++) begin
      for (int which = 0; which < 4; which++) begin
        int stream;
        stream = pick ? 34 : 30;
        read_counter(stream, which, 1, value);
        expect_equal($sformatf("sum of reads and clears of counter %0d of stream %0d", which, stream),
                     total[pick][which] + value, rx_model.counters[stream][which]);
        rx_model.counters[stream][which] = 0;
      end
    end
    check_stream(32);
    check_stream(33);
    check_events();

    ring_reset_on_clear();
    ring_reset_on_status_read();
  endtask

  // A read and clear of LOST of stream 40 posted, then a ring reset at each half cycle from 0.5 ring cycles after
  // the update to 1.5 cycles before the edge that sets done. The dropped command must leave the counter unchanged.
  // The edge that sets done is found first from an undisturbed read and clear, and the cycle around it is left
  // out, because a reset there may or may not keep the clear.
  task automatic ring_reset_on_clear();
    logic [47:0] word;
    logic [31:0] value;
    int done_after;

    set_rx(0, 1);
    push_header_frame(0, 40, 0);
    settle();
    push_header_frame(0, 40, 6);
    settle();

    // done of an undisturbed read and clear
    ring_scan({32'h0, counter_address(40, COUNTER_LOST), CMD_COUNTER_CLEAR}, 0, 1, word);
    done_after = 0;
    for (int k = 1; k <= 64 && done_after == 0; k++) begin
      ring_capture = 1;
      @(negedge ring_clk);
      if (ring_tdo === 1'b1) done_after = k;
    end
    ring_capture = 0;
    ring_scan(48'h0, 0, 0, word);
    expect_count("flags of an undisturbed read and clear of LOST of stream 40", word[3:0], 1);
    expect_count("undisturbed read and clear of LOST of stream 40", word[47:16], 5);
    rx_model.counters[40][COUNTER_LOST] = 0;
    $display("bench: read and clear done is first captured %0d ring cycles after its update", done_after);
    checks++;
    if (done_after < 4) fail($sformatf("read and clear done is captured %0d ring cycles after its update", done_after));

    for (int phase = 0; phase + 3 <= done_after; phase++) begin
      // LOST of stream 40 at 5
      if (rx_model.counters[40][COUNTER_LOST] != 5) begin
        if (rx_model.counters[40][COUNTER_LOST] != 0) begin
          read_counter(40, COUNTER_LOST, 1, value);
          rx_model.counters[40][COUNTER_LOST] = 0;
        end
        push_header_frame(0, 40, rx_model.expected[40] + 5);
        settle();
      end

      ring_scan({32'h0, counter_address(40, COUNTER_LOST), CMD_COUNTER_CLEAR}, 0, 1, word);
      repeat (phase) @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (4) @(negedge ring_clk);
      read_counter(40, COUNTER_LOST, 0, value);
      expect_count($sformatf("ring reset %0d.5 ring cycles after the update of a read and clear: LOST of stream 40",
                             phase), value, 5);
      rx_model.counters[40][COUNTER_LOST] = value;
    end
    check_stream(40);
  endtask

  // Beats on channels at or above CHANNELS, back to back on a 9.0 ns rx_clk for about 300 core cycles, then 100
  // idle cycles. The FIFO fills and drops some of them, so OVERFLOW must have grown. The model counts every beat
  // taken as BAD_CHANNEL, which the caller reconciles with the sum of the two registers.
  task automatic overflow_on_bad_channels(inout logic [31:0] overflow);
    real period_before;
    logic [31:0] value;
    int beats;

    beats = int'(300.0 * core_period / 9.0);
    rx_hold = 1;
    for (int n = 0; n < beats; n++) begin
      beat_t b;
      b = '0;
      b.chan = 5'(channels + n % (32 - channels));
      b.size = 6'(BEAT_BYTES);
      for (int k = 0; k < 8; k++) b.data[32*k +: 32] = $urandom;
      rx_queue.push_back(b);
    end
    period_before = rx_period;
    rx_period = 9.0;
    rx_guard_idle = 0;
    rx_hold = 0;
    while (rx_queue.size() != 0) @(negedge core_clk);
    rx_guard_idle = 1;
    rx_period = period_before;
    wait_core(100);

    read_register(ADDR_EVENTS + EVENT_OVERFLOW, value);
    checks++;
    if (value <= overflow) fail($sformatf("OVERFLOW stays at %0d after beats on a 9.0 ns rx_clk", value));
    overflow = value;
  endtask

  // A STATUS read that finds the FIFO drop flag set, then a ring reset at each half cycle from 0.5 ring cycles
  // after the update to 1.5 cycles before the edge that sets done, as for the read and clear above. The host never
  // sees that result, so the next STATUS read must still show the drop.
  task automatic ring_reset_on_status_read();
    logic [47:0] word;
    logic [31:0] value;
    logic [31:0] overflow;
    logic [31:0] bad;
    int done_after;

    check_events();
    overflow = 0;

    // done of an undisturbed STATUS read
    overflow_on_bad_channels(overflow);
    ring_scan({32'h0, ADDR_STATUS, CMD_READ}, 0, 1, word);
    done_after = 0;
    for (int k = 1; k <= 64 && done_after == 0; k++) begin
      ring_capture = 1;
      @(negedge ring_clk);
      if (ring_tdo === 1'b1) done_after = k;
    end
    ring_capture = 0;
    ring_scan(48'h0, 0, 0, word);
    expect_count("flags of an undisturbed STATUS read after FIFO drops", word[3:0], 1);
    expect_count("undisturbed STATUS read after FIFO drops", word[47:16], 3);
    $display("bench: STATUS read done is first captured %0d ring cycles after its update", done_after);
    checks++;
    if (done_after < 4) fail($sformatf("STATUS read done is captured %0d ring cycles after its update", done_after));

    for (int phase = 0; phase + 3 <= done_after; phase++) begin
      overflow_on_bad_channels(overflow);
      ring_scan({32'h0, ADDR_STATUS, CMD_READ}, 0, 1, word);
      repeat (phase) @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (4) @(negedge ring_clk);
      read_register(ADDR_STATUS, value);
      expect_count($sformatf("ring reset %0d.5 ring cycles after the update of a STATUS read: STATUS", phase),
                   value, 3);
    end
    expect_register(ADDR_STATUS, 1);

    // every beat taken in either count
    read_register(ADDR_EVENTS + EVENT_BAD_CHANNEL, bad);
    expect_count("BAD_CHANNEL and OVERFLOW after the beats on bad channels", bad + overflow,
                 rx_model.events[EVENT_BAD_CHANNEL]);
    $display("bench: %0d of %0d beats on bad channels dropped by the FIFO", overflow, bad + overflow);
    write_register(ADDR_EVENTS + EVENT_BAD_CHANNEL, 0);
    write_register(ADDR_EVENTS + EVENT_OVERFLOW, 0);
    rx_model.events[EVENT_BAD_CHANNEL] = 0;
    check_events();
  endtask

  // One-beat frames of one stream with consecutive sequence numbers, a beat in every rx_clk cycle, so LOST counts
  // exactly the beats that were not taken and a repeated beat shows as late or duplicate. Beats on the first two
  // edges after rx_rst_n falls are still checked, and none from the third until the third edge after the release.
  // Where the fall comes within a setup time of an edge, the third edge's beat may be taken too.
  task automatic rx_reset_in_traffic(int stream, real fall_after_edge, bit exact, string what);
    longint ignored_before;
    longint ignored;
    logic [31:0] values[4];

    rx_guard_idle = 0;
    for (int n = 0; n < 48; n++) push_header_frame(0, stream, n);
    ignored_before = rx_ignored;
    repeat (12) @(negedge rx_clk);
    @(posedge rx_clk);
    #(fall_after_edge);
    rx_rst_n = 0;
    repeat (8) @(negedge rx_clk);
    @(posedge rx_clk);
    #(rx_period / 4);
    rx_rst_n = 1;
    settle();
    rx_guard_idle = 1;
    ignored = rx_ignored - ignored_before;

    read_stream(stream, 0, values);
    if (exact) begin
      expect_count($sformatf("%s: LOST of stream %0d", what, stream), values[COUNTER_LOST], ignored);
      expect_count($sformatf("%s: LOST of stream %0d in the bench model", what, stream),
                   rx_model.counters[stream][COUNTER_LOST], ignored);
    end else begin
      checks++;
      if (values[COUNTER_LOST] != ignored && values[COUNTER_LOST] != ignored - 1)
        fail($sformatf("%s: LOST of stream %0d is %0d, expected %0d or %0d", what, stream, values[COUNTER_LOST],
                       ignored, ignored - 1));
      else rx_model.counters[stream][COUNTER_LOST] = values[COUNTER_LOST];
    end
    expect_count($sformatf("%s: LATE of stream %0d", what, stream), values[COUNTER_LATE], 0);
    expect_count($sformatf("%s: DUPLICATE of stream %0d", what, stream), values[COUNTER_DUPLICATE], 0);
    expect_count($sformatf("%s: BIT_ERRORS of stream %0d", what, stream), values[COUNTER_BIT_ERRORS], 0);
    checks++;
    if (ignored < 8) fail($sformatf("%s: only %0d beats met the reset", what, ignored));
  endtask

  task automatic test_resets();
    int list[$];
    logic [31:0] value;
    logic [47:0] status;
    logic [47:0] word;
    int refusals;
    int threshold_seen;

    loopback_all(1, 8);
    void'(all_channels(list));
    rotate(list);
    wait_started(list);
    wait_core(1500);

    // receive reset alone
    @(posedge rx_clk);
    #(rx_period / 4);
    rx_rst_n = 0;
    repeat (12) @(negedge rx_clk);
    rx_hold = 1;
    @(posedge rx_clk);
    #(rx_period / 4);
    rx_rst_n = 1;
    begin
      byte_queue_t probe;
      beat_t beats[$];
      beat_t early;
      probe = source.build(250, 5, 32);
      beats = split_frame(probe, 0, '{});
      early = beats[0];
      probe = source.build(250, 0, 64);
      beats = split_frame(probe, 0, '{});
      rx_queue.push_front(beats[1]);
      rx_queue.push_front(beats[0]);
      rx_queue.push_front(early);
      rx_queue.push_front(early);
      rx_hold = 0;
    end
    wait_core(2000);
    push_frame(0, source.build(250, 1, 64), '{});
    wait_core(200);
    check_stream(250);

    // receive reset in a beat on every cycle
    request_mode = 0;
    settle();
    rx_reset_in_traffic(246, rx_period / 4, 1, "receive reset a quarter period after an edge");
    rx_reset_in_traffic(247, rx_period - 0.1, 0, "receive reset 100 ps before an edge");
    rotate(list);

    // ring reset during a write
    ring_scan({32'd77, ADDR_THRESHOLD, CMD_WRITE}, 0, 1, word);
    #(5);
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_shift = 1;
    ring_tdi = 1;
    repeat (2) @(negedge ring_clk);
    ring_tdi = 0;
    for (int i = 0; i < 48; i++) begin
      word[i] = ring_tdo;
      @(negedge ring_clk);
    end
    ring_shift = 0;
    expect_equal("ring shift register after a ring reset", word, 0);
    read_register(ADDR_THRESHOLD, value);
    checks++;
    if (value != 77 && value != THRESHOLD_RESET) fail($sformatf("THRESHOLD reads %0d after a ring reset", value));
    threshold_seen = value;
    set_threshold(THRESHOLD_RESET);
    expect_register(ADDR_RX_CONTROL + 0, 1);
    expect_register(ADDR_TX_CONTROL + 1, {8'b0, 8'd15, 8'd8, 8'h03});
    wait_core(1000);
    request_mode = 0;
    settle();
    check_stream(0);
    check_stream(8);
    rotate(list);
    wait_core(200);

    // core reset during a read
    for (int n = 0; n < 6; n++) push_frame(n % channels, source.build(240, n, 200), '{});
    ring_scan({32'h0, ADDR_ID, CMD_READ}, 0, 1, word);
    #(10);
    core_rst_n = 0;
    core_reset_models();
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      ring_flags(status[3:0]);
      if (status[1] !== 1'b1) break;
    end
    ring_scan(48'h0, 1, 0, status);
    expect_equal("error flag of a command dropped by a core reset", status[2], 1);
    for (int n = 6; n < 12; n++) push_frame(n % channels, source.build(240, n, 200), '{});
    ring_command(CMD_READ, ADDR_ID, 0, status);
    expect_equal("done and error of a command during core reset", {status[2], status[0]}, 2'b11);
    wait_core(20);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_ready(refusals);
    checks++;
    if (refusals == 0) fail("no command was refused during clearing");
    expect_register(ADDR_THRESHOLD, THRESHOLD_RESET);
    expect_register(ADDR_TX_CONTROL + 0, 0);
    expect_register(ADDR_RX_CONTROL + 0, 0);
    expect_register(ADDR_TX_LENGTH + channels - 1, TX_LENGTH_RESET);
    check_stream(0);
    check_events(0);
    drain();

    // first frames after the core reset
    // The last channel also takes the streams that the division by the channel count leaves over.
    for (int c = 0; c < channels; c++) begin
      set_tx(c, 1, 0, c * channel_streams(), (c == channels - 1) ? STREAMS - 1 : c * channel_streams() + channel_streams() - 1, 64, 64);
      set_rx(c, 1);
    end
    rotate(list);
    wait_core(4 * channel_streams() * channels + 400);
    drain();
    checks++;
    if (head_done != head_streams.size())
      fail($sformatf("only %0d streams of the case file were seen after reset", head_done));
    for (int s = 0; s < channel_streams() * channels; s++) begin
      checks++;
      if (tx_model.frames_started_of[s] == 0) fail($sformatf("stream %0d sent no frame after the core reset", s));
    end
    check_stream(0);
    check_stream(channel_streams() * channels - 1);
    check_events();

    // quiet core reset over counted streams
    random_traffic(4, 0, 248, 160, 30, 32'hFFFF_FF80, 160);
    settle();
    begin
      logic [31:0] expected_before[4];
      bit counted;
      counted = 0;
      for (int lane = 0; lane < 4; lane++) begin
        check_stream(248 + lane);
        expected_before[lane] = rx_model.expected[248 + lane];
        for (int k = 0; k < 4; k++) if (rx_model.counters[248 + lane][k] != 0) counted = 1;
      end
      checks++;
      if (!counted) fail("streams 248 to 251 counted nothing before the core reset");

      // The write is the only command after a ring reset, so the core finds it again as it leaves reset
      // and has to refuse it while clearing.
      @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (8) @(negedge ring_clk);
      write_register(ADDR_THRESHOLD, 77);
      @(negedge core_clk);
      core_rst_n = 0;
      core_reset_models();
      wait_core(20);
      @(negedge core_clk);
      core_rst_n = 1;
      wait_ready(refusals);
      expect_register(ADDR_THRESHOLD, THRESHOLD_RESET);
      for (int lane = 0; lane < 4; lane++) check_stream(248 + lane);

      // first frames lock
      for (int lane = 0; lane < 4; lane++) begin
        set_rx(lane, 1);
        for (int n = 0; n < 3; n++)
          push_frame(lane, source.build(248 + lane, expected_before[lane] + 2000 + n, 64), '{});
      end
      settle();
      for (int lane = 0; lane < 4; lane++) check_stream(248 + lane);
      check_events();
    end
    $display("bench: THRESHOLD after the ring reset read %0d", threshold_seen);
  endtask

  task automatic test_idle();
    int list[$];
    int last;
    realtime idle_start;

    last = channels - 1;
    for (int c = 0; c < channels; c++) begin
      if (c == last) set_tx(c, 1, 0, 240, 240, 9216, 9216);
      else set_tx(c, 1, c % 2, 8 * c, 8 * c + 7, 64, 512);
      set_rx(c, 1);
      loopback_on[c] = 1;
    end
    loopback = 1;
    void'(all_channels(list));
    rotate(list);
    wait_started(list);
    wait_core(1500);

    // disable while sending
    for (int c = 0; c < channels; c++) begin
      checks++;
      if (c == last && !tx_model.open[c]) fail("the long frame is not open at its disable");
      set_tx(c, 0, tx_model.config_now[c].random, tx_model.config_now[c].first, tx_model.config_now[c].last,
             tx_model.config_now[c].minimum, tx_model.config_now[c].maximum);
    end
    wait_core(5000);
    checks++;
    for (int c = 0; c < channels; c++) if (tx_model.open[c]) fail($sformatf("channel %0d frame did not finish", c));
    drain();

    // receive disable inside a frame
    push_frame(5, source.build(230, 0, 64), '{});
    begin
      byte_queue_t frame;
      beat_t beats[$];
      frame = source.build(230, 1, 96);
      flip_bits(frame, 8 * 40, 8 * 90, 5);
      beats = split_frame(frame, 5, '{});
      push_beat(beats[0]);
      settle();
      set_rx(5, 0);
      push_beat(beats[1]);
      push_beat(beats[2]);
    end
    settle();
    check_stream(230);
    for (int c = 0; c < channels; c++) set_rx(c, 0);

    // idle window
    wait_core(200);
    idle_start = $realtime;
    wait_core(3000);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // traffic on disabled channels
    rotate(list);
    for (int n = 0; n < 8; n++) push_frame(n % channels, source.build(231, n, 96), '{});
    wait_core(600);
    drain();
    check_events();

    idle_bursts();

    // everything back on
    for (int c = 0; c < channels; c++) begin
      set_tx(c, 1, 0, c * channel_streams(), c * channel_streams() + 1, 64, 300);
      set_rx(c, 1);
    end
    rotate(list);
    wait_started(list);
    wait_core(2000);
    drain();
    check_stream(0);
    check_stream(240);
    check_events();
  endtask

  // Bursts into the receive side while no receive channel is enabled, so the checker region's clock is stopped
  // and the FIFO must hold the burst while the read side wakes. rx_clk follows core_clk for these, because
  // coinciding edges give the crossings their longest round trip in zero-delay simulation.
  task automatic idle_bursts();
    byte_queue_t frame;
    beat_t beats[$];
    beat_t stray;
    logic [31:0] value;
    logic [31:0] values[5];

    check_stream(60, 1);
    rx_follow_wanted = 1;
    wait (rx_follows);
    rx_guard_idle = 0;

    // open frame, channel disabled, rest of the frame in one burst
    set_rx(0, 1);
    frame = source.build(60, 0, 640);
    beats = split_frame(frame, 0, '{});
    push_beat(beats[0]);
    push_beat(beats[1]);
    settle();
    set_rx(0, 0);
    wait_core(100);
    for (int n = 2; n < beats.size(); n++) push_beat(beats[n]);
    settle();
    read_register(ADDR_STATUS, value);
    expect_count("burst into an idle receive side: STATUS", value, 1);
    read_counter(60, COUNTER_BIT_ERRORS, 0, value);
    expect_count("burst into an idle receive side: BIT_ERRORS of stream 60", value, 0);
    expect_count("burst into an idle receive side: BIT_ERRORS of stream 60 in the bench model",
                 rx_model.counters[60][COUNTER_BIT_ERRORS], 0);
    read_events(values);
    expect_count("burst into an idle receive side: OVERFLOW", values[EVENT_OVERFLOW], 0);
    clear_events(values);

    // beats on a channel at or above CHANNELS
    wait_core(150);
    stray = '0;
    stray.chan = 5'(channels);
    stray.size = 6'd32;
    repeat (12) push_beat(stray);
    settle();
    read_events(values);
    expect_count("burst of 12 beats above CHANNELS into an idle receive side: BAD_CHANNEL",
                 values[EVENT_BAD_CHANNEL], 12);
    expect_count("burst of 12 beats above CHANNELS into an idle receive side: OVERFLOW", values[EVENT_OVERFLOW], 0);
    clear_events(values);
    read_register(ADDR_STATUS, value);
    expect_count("burst of 12 beats above CHANNELS into an idle receive side: STATUS", value, 1);
    check_stream(60);

    rx_guard_idle = 1;
    rx_follow_wanted = 0;
    wait (!rx_follows);
  endtask

  task automatic test_rotation();
    int list[$];
    logic [7:0] expected_bytes[0:1023];

    // generator against the case file
    foreach (expected_bytes[i]) expected_bytes[i] = 0;
    $readmemh("tests/cases/tx_frames.hex", expected_bytes);
    captured.delete();
    capture_chan = 7;
    set_tx(7, 1, 0, 3, 5, 100, 100);
    rotate('{7});
    wait_started('{7});
    wait_core(40);
    drain();
    capture_chan = -1;
    if (expected_bytes[0] == 0 && expected_bytes[1] == 0) fail("tests/cases/tx_frames.hex is missing or empty");
    for (int i = 0; i < 256 * expected_bytes[0] + expected_bytes[1] && i < 1022; i++) begin
      checks++;
      if (i >= captured.size()) begin
        fail($sformatf("channel 7 sent %0d bytes, the case file has more", captured.size()));
        break;
      end
      if (captured[i] != expected_bytes[2 + i]) begin
        fail($sformatf("channel 7 byte %0d is %02h, the case file has %02h", i, captured[i], expected_bytes[2 + i]));
        break;
      end
    end

    // rotations of two to seven
    for (int c = 0; c < 7; c++) begin
      set_tx(c, 1, 0, 200 + c, 200 + c, 64, 64);
      set_rx(c, 1);
      loopback_on[c] = 1;
    end
    loopback_flip[3] = 30;
    loopback = 1;
    for (int n = 2; n <= 7; n++) begin
      list.delete();
      for (int c = 0; c < n; c++) list.push_back(c);
      rotate(list);
      wait_started(list);
      wait_core(120 * n);
    end

    // two streams per channel
    request_mode = 0;
    wait_core(REPLY_SLOTS + 2);
    for (int c = 0; c < 2; c++) begin
      request_pause[c] = 1;
      set_tx(c, 1, 0, 210 + 2 * c, 211 + 2 * c, 64, 64);
      request_pause[c] = 0;
    end
    rotate('{0, 1, channels, 0, 31, 1});
    wait_core(1200);
    drain();
    for (int c = 0; c < 7; c++) check_stream(200 + c);
    for (int s = 210; s < 214; s++) check_stream(s);

    // foreign beats after a header
    for (int c = 8; c < 12; c++) set_rx(c, 1);
    for (int gap = 1; gap <= 2; gap++) begin
      beat_t lanes[$][$];
      for (int lane = 0; lane <= gap; lane++) begin
        beat_t beats[$];
        for (int n = 0; n < 12; n++) begin
          byte_queue_t frame;
          frame = source.build(220 + lane, 12 * (gap - 1) + n, 64);
          if (n == 5 && lane == 0) flip_bits(frame, 8 * 30, 8 * 60, 3);
          beats = split_frame(frame, 8 + lane, '{});
          foreach (beats[k]) lanes[lane].push_back(beats[k]);
        end
      end
      push_interleaved(lanes);
    end

    // shared stream, truncated and cut frames
    begin
      beat_t lanes[$][$];
      beat_t a[$];
      beat_t b[$];
      beat_t beats[$];
      byte_queue_t frame;
      for (int n = 0; n < 8; n++) begin
        frame = source.build(223, n, 64);
        beats = split_frame(frame, (n % 2) ? 11 : 10, '{});
        if (n % 2) foreach (beats[k]) b.push_back(beats[k]);
        else foreach (beats[k]) a.push_back(beats[k]);
      end
      lanes.push_back(a);
      lanes.push_back(b);
      push_interleaved(lanes);
      settle();

      frame = source.build(224, 0, 64);
      push_frame(10, frame, '{});
      frame = source.build(224, 1, 96);
      beats = split_frame(frame, 10, '{});
      beats[1].eof = 1;
      push_beat(beats[0]);
      push_beat(beats[1]);
      for (int n = 2; n < 6; n++) push_frame(10, source.build(224, n, 64), '{});

      frame = source.build(225, 0, 64);
      beats = split_frame(frame, 11, '{});
      push_beat(beats[0]);
      push_frame(11, source.build(226, 0, 64), '{});
      for (int n = 1; n < 5; n++) push_frame(11, source.build(225, n, 64), '{});

      frame = source.build(226, 1, 64);
      beats = split_frame(frame, 9, '{});
      push_beat(beats[0]);
      beats[0].size = 7;
      beats[0].eof = 1;
      push_beat(beats[0]);
      push_beat(beats[1]);
      for (int n = 2; n < 5; n++) push_frame(9, source.build(226, n, 64), '{});
    end

    // receive channels above CHANNELS
    for (int n = 0; n < 4; n++) push_frame(channels + n * (31 - channels) / 3, source.build(227, n, 64), '{});
    settle();
    for (int s = 220; s < 227; s++) check_stream(s);
    check_events();

    // first fetch beside a write-back
    // Channel 8 repeats stream 55h in 64-byte frames, so each cycle in which channel 9 can fetch its first
    // stream also writes back a stream one bit away from it.
    set_tx(8, 1, 0, 8'h55, 8'h55, 64, 64);
    rotate('{8});
    wait_started('{8});
    for (int b = 0; b < 8; b++) begin
      int first;
      int frames_before;
      first = 8'h55 ^ (1 << b);
      frames_before = tx_model.frames_started_of[first];
      set_tx(9, 1, 0, first, first, 64, 64);
      wait_core(100);
      request_beats(9, 2);
      checks++;
      if (tx_model.frames_started_of[first] != frames_before + 1)
        fail($sformatf("channel 9 sent no frame of stream %0d", first));
      set_tx(9, 0, 0, first, first, 64, 64);
    end

    // re-enable beside an idle channel
    request_mode = 0;
    wait_core(REPLY_SLOTS + 2);
    set_tx(9, 1, 0, 8'h60, 8'h61, 64, 64);
    wait_core(100);
    request_beats(9, 2);
    set_tx(9, 0, 0, 8'h60, 8'h61, 64, 64);
    set_tx(9, 1, 0, 8'h60, 8'h61, 64, 64);
    wait_core(100);
    request_beats(9, 2);
    checks++;
    if (tx_model.frames_started_of[8'h60] != 2) fail("channel 9 did not restart at its first stream");
  endtask

  // Frames 1, 5 and 6 fail on their length field, so frames 3, 7 and 8 relock, and each of those starts a byte
  // further on in the sequence. The remaining frames, a first lock aside, have one bit flipped in their first
  // 31 payload bits, which is one error when the frame continues and about half its bits when it relocks.
  function automatic beat_queue_t relock_frames(int stream, int chan, bit split, logic [31:0] number, bit locks);
    beat_queue_t beats;
    for (int n = 0; n < 10; n++) begin
      byte_queue_t frame;
      beat_queue_t frame_beats;
      int sizes[$];
      bit relocks;
      relocks = n == 3 || n == 7 || n == 8 || (n == 0 && locks);
      if (relocks) source.skip(stream, 1);
      frame = source.build(stream, number + n, 64, 1, (n == 1 || n == 5 || n == 6) ? 96 : -1);
      if (!relocks) flip_bits(frame, 8 * HEADER_BYTES, 8 * HEADER_BYTES + 30, 1);
      if (split) sizes = '{8, 1, 2, 1, 32};
      frame_beats = split_frame(frame, chan, sizes);
      foreach (frame_beats[k]) beats.push_back(frame_beats[k]);
    end
    return beats;
  endfunction

  task automatic test_relock();
    logic [31:0] number[STREAMS];

    set_threshold(THRESHOLD_RESET);
    for (int c = 0; c < channels; c++) set_rx(c, 1);
    foreach (number[s]) number[s] = $urandom;

    // one to four streams interleaved
    // With k lanes a stream's next start beat follows its end beat after k cycles, which lands before, with
    // or after the verdict three cycles on.
    for (int lanes = 1; lanes <= 4; lanes++) begin
      for (int group = 0; group * lanes < STREAMS; group++) begin
        beat_t lane_beats[$][$];
        for (int lane = 0; lane < lanes && group * lanes + lane < STREAMS; lane++) begin
          int stream;
          stream = group * lanes + lane;
          lane_beats.push_back(relock_frames(stream, (group + lane) % channels, group % 2, number[stream],
                                             lanes == 1));
          number[stream] += 10;
        end
        push_interleaved(lane_beats);
      end
    end
    settle();
    checks++;
    if (rx_model.frames_failed != 12 * STREAMS || rx_model.frames_relocked != 13 * STREAMS)
      fail($sformatf("bench model has %0d failed and %0d relocked frames", rx_model.frames_failed,
                     rx_model.frames_relocked));

    // bit errors of every stream
    for (int first = 0; first < STREAMS; first += 32) begin
      logic [47:0] words[$];
      logic [47:0] statuses[$];
      for (int s = first; s < first + 32; s++)
        words.push_back({32'h0, counter_address(s, COUNTER_BIT_ERRORS), CMD_COUNTER});
      ring_batch(words, statuses);
      for (int n = 0; n < 32; n++) begin
        check_status(statuses[n], words[n][15:4], "counter read");
        expect_equal($sformatf("BIT_ERRORS of stream %0d", first + n), statuses[n][47:16],
                     rx_model.counters[first + n][COUNTER_BIT_ERRORS]);
      end
    end

    relock_after_short_frame(1);
    relock_after_short_frame(0);
    check_stream(50);
    relock_start_sizes(60);
    relock_start_sizes(160);
    check_events();
  endtask

  // Stream 50 on channel 0 in back-to-back beats. Frame 1 fails on its length field, and the one-beat frame 2
  // brings frame 3's start beat two cycles behind frame 1's end beat. Frame 3 is the second frame that starts
  // after that end beat, so it relocks on its new sequence and frames 3 and 4 are clean. Frame 0 skips a number,
  // so it relocks whatever the stream held before.
  task automatic relock_after_short_frame(bit gap);
    beat_queue_t beats;
    byte_queue_t frames[5];
    logic [31:0] number;
    logic [31:0] value;
    logic [31:0] errors_before;
    int relocked;
    string what;

    what = gap ? "relock after a failed verdict, one idle cycle before frame 3"
               : "relock after a failed verdict, frames back to back";
    settle();
    number = rx_model.expected[50] + 1;
    errors_before = rx_model.counters[50][COUNTER_BIT_ERRORS];
    relocked = rx_model.frames_relocked;
    frames[0] = source.build(50, number, 64);
    frames[1] = source.build(50, number + 1, 64, 1, 65);
    frames[2] = source.build(50, number + 2, 32);
    frames[3] = source.build(50, number + 3, 64, 0);
    frames[4] = source.build(50, number + 4, 64, 0);
    foreach (frames[n]) begin
      beat_queue_t frame_beats;
      frame_beats = split_frame(frames[n], 0, '{});
      foreach (frame_beats[k]) beats.push_back(frame_beats[k]);
    end

    rx_guard_idle = 0;
    if (gap) rx_gap_at = rx_popped + 5;
    foreach (beats[n]) push_beat(beats[n]);
    settle();
    rx_guard_idle = 1;

    expect_count($sformatf("%s: frames relocked in the bench model", what), rx_model.frames_relocked - relocked, 2);
    read_counter(50, COUNTER_BIT_ERRORS, 0, value);
    expect_count($sformatf("%s: BIT_ERRORS added on stream 50", what), value - errors_before, 0);
  endtask

  // The back-to-back trace above with frame 3's start beat at every size from 8 to 32 bytes, on streams from
  // first_stream on. Frame 3 has one bit error in its second beat past the seed, and frame 4 continues from frame
  // 3's end state with one bit error in its first 31 payload bits. A wrong end state of the start beat, a beat
  // left uncompared or a seed taken twice changes the count of two.
  task automatic relock_start_sizes(int first_stream);
    int relocked;
    logic [31:0] errors_before[HEADER_BYTES:BEAT_BYTES];
    logic [47:0] words[$];
    logic [47:0] statuses[$];

    rx_guard_idle = 0;
    for (int size = HEADER_BYTES; size <= BEAT_BYTES; size++) begin
      int stream;
      int chan;
      int seed_end;
      logic [31:0] number;
      byte_queue_t frames[5];
      beat_queue_t beats;

      stream = first_stream + size - HEADER_BYTES;
      chan = size % channels;
      number = rx_model.expected[stream] + 1;
      errors_before[size] = rx_model.counters[stream][COUNTER_BIT_ERRORS];
      relocked = rx_model.frames_relocked;
      frames[0] = source.build(stream, number, 64);
      frames[1] = source.build(stream, number + 1, 64, 1, 65);
      frames[2] = source.build(stream, number + 2, 32);
      frames[3] = source.build(stream, number + 3, 96, 0);
      frames[4] = source.build(stream, number + 4, 64, 0);
      seed_end = (size > HEADER_BYTES + 4) ? size : HEADER_BYTES + 4;
      flip_bits(frames[3], 8 * seed_end, 8 * (size + BEAT_BYTES) - 1, 1);
      flip_bits(frames[4], 8 * HEADER_BYTES, 8 * HEADER_BYTES + 30, 1);
      for (int n = 0; n < 5; n++) begin
        beat_queue_t frame_beats;
        int sizes[$];
        if (n == 3) sizes = '{size, BEAT_BYTES};
        frame_beats = split_frame(frames[n], chan, sizes);
        foreach (frame_beats[k]) beats.push_back(frame_beats[k]);
      end
      foreach (beats[n]) push_beat(beats[n]);
      settle();

      expect_count($sformatf("frames relocked in the bench model, frame 3 starting with %0d bytes", size),
                   rx_model.frames_relocked - relocked, 2);
      expect_count($sformatf("bit errors in the bench model, frame 3 starting with %0d bytes", size),
                   rx_model.counters[stream][COUNTER_BIT_ERRORS] - errors_before[size], 2);
    end
    rx_guard_idle = 1;

    for (int size = HEADER_BYTES; size <= BEAT_BYTES; size++)
      words.push_back({32'h0, counter_address(first_stream + size - HEADER_BYTES, COUNTER_BIT_ERRORS), CMD_COUNTER});
    ring_batch(words, statuses);
    foreach (statuses[n]) begin
      int stream;
      stream = first_stream + n;
      check_status(statuses[n], words[n][15:4], "counter read");
      expect_equal($sformatf("BIT_ERRORS of stream %0d, frame 3 starting with %0d bytes", stream, n + HEADER_BYTES),
                   statuses[n][47:16], rx_model.counters[stream][COUNTER_BIT_ERRORS]);
    end
  endtask

  // ERROR INSERTION
  longint write_edge_last = -1;

  task automatic write_insert(int chan, logic [31:0] value);
    bit taken;
    string problem;
    taken = value[0] && chan < channels && tx_model.config_now[chan].enable;
    if (taken) tx_model.insert_posted(chan);
    write_register(ADDR_TX_INSERT + 12'(chan), value);
    if (!taken) return;
    write_edge_last = tx_model.flight_edge;
    checks++;
    if (write_edge_last > ring_done_edge)
      fail($sformatf("TX_INSERT write of channel %0d takes effect at edge %0d, after its done capture at edge %0d",
                     chan, write_edge_last, ring_done_edge));
    wait_core(REPLY_SLOTS + 2);
    problem = tx_model.insert_settled();
    if (problem != "") fail(problem);
  endtask

  function automatic string pending_channels();
    string text;
    text = "";
    for (int c = 0; c < channels; c++)
      if (tx_model.insert_pending[c]) text = $sformatf("%s %0d", text, c);
    return (text == "") ? " none" : text;
  endfunction

  // Reads TX_INSERT of idle channels, whose pending bits cannot change meanwhile.
  task automatic expect_inserts(int list[$]);
    logic [47:0] words[$];
    logic [47:0] statuses[$];
    foreach (list[n]) words.push_back({32'h0, ADDR_TX_INSERT + 12'(list[n]), CMD_READ});
    ring_batch(words, statuses);
    foreach (list[n]) begin
      check_status(statuses[n], words[n][15:4], "read");
      expect_equal($sformatf("TX_INSERT of channel %0d, pending on channels%s,", list[n], pending_channels()),
                   statuses[n][47:16], (list[n] < channels) ? tx_model.insert_pending[list[n]] : 0);
    end
  endtask

  // One request on each listed channel, back to back, each of which must get a beat.
  task automatic request_round(int list[$]);
    longint wanted[32];
    foreach (wanted[c]) wanted[c] = tx_beats_of[c];
    foreach (list[n]) begin
      wanted[list[n]]++;
      probe_chan = list[n];
      while (probe_chan >= 0) @(negedge core_clk);
    end
    probe_slot = -1;
    wait_core(REPLY_SLOTS + 2);
    foreach (wanted[c]) begin
      checks++;
      if (tx_beats_of[c] != wanted[c])
        fail($sformatf("channel %0d gave %0d beats, expected %0d", c, tx_beats_of[c], wanted[c]));
    end
  endtask

  // A request whose reply the transmit model judges, valid or not
  task automatic request_once(int chan);
    probe_chan = chan;
    while (probe_chan >= 0) @(negedge core_clk);
    probe_slot = -1;
    wait_core(REPLY_SLOTS + 2);
  endtask

  function automatic int count_inserted(int chan, int kind, int from);
    int count;
    count = 0;
    for (int n = from; n < tx_model.insert_log.size(); n++)
      if (tx_model.insert_log[n].chan == chan && tx_model.insert_log[n].kind == kind) count++;
    return count;
  endfunction

  // Sends a burst on channel 0 from the given offset while a TX_INSERT write of 1 is in flight, and returns the
  // request edges of the beats that carried an inverted bit.
  task automatic insert_under_burst(input int offset, output longint first, output longint carried[$]);
    int mark;
    mark = tx_model.insert_log.size();
    burst_chan = 0;
    burst_offset = offset;
    burst_start = -1;
    burst_first = -1;
    burst_armed = 1;
    write_insert(0, 1);
    burst_armed = 0;
    first = burst_first;
    wait_core(REPLY_SLOTS + 2);
    carried.delete();
    for (int n = mark; n < tx_model.insert_log.size(); n++)
      if (tx_model.insert_log[n].chan == 0) carried.push_back(tx_model.insert_log[n].request_edge);
  endtask

  // The write that meets the use of a pending insertion. With a pending insertion and requests in every cycle
  // from edge k, the rule gives one inverted bit at k when the write's edge w is at most k + 3, bits at k and
  // k + 1 when w is k + 4, and bits at k and w - 3 when w is later still. The lone write first finds where w
  // falls against the burst's reference, which moves by one edge with the phase of ring_clk.
  task automatic insert_sweep();
    longint first;
    longint carried[$];
    int reach;
    int seen[3];

    // edge of a lone write against the burst's reference
    insert_under_burst(2, first, carried);
    checks++;
    if (carried.size() != 1 || carried[0] <= first) begin
      fail($sformatf("a lone TX_INSERT write under a burst from edge %0d gave %0d inverted beats", first,
                     carried.size()));
      return;
    end
    reach = int'(carried[0] + 3 - (first - 2));

    seen = '{0, 0, 0};
    for (int pass = 0; pass < 3 && (seen[0] == 0 || seen[1] == 0 || seen[2] == 0); pass++) begin
      for (int gap = 8; gap >= 1; gap--) begin
        int offset;
        string outcome;
        longint write_edge;
        offset = reach - gap;
        if (offset < 2) offset = 2;
        write_insert(0, 1);
        expect_inserts('{0});
        insert_under_burst(offset, first, carried);
        checks++;
        if (carried.size() == 0 || carried[0] != first) begin
          fail($sformatf("the pending insertion is not on the first beat of the burst at edge %0d", first));
          continue;
        end
        if (carried.size() == 1) begin
          seen[0]++;
          outcome = "joined";
          write_edge = -1;
        end else if (carried.size() == 2 && carried[1] == first + 1) begin
          seen[1]++;
          outcome = "two bits in consecutive beats";
          write_edge = first + 4;
        end else if (carried.size() == 2) begin
          seen[2]++;
          outcome = "two bits, second later";
          write_edge = carried[1] + 3;
        end else begin
          fail($sformatf("%0d inverted beats from two TX_INSERT writes", carried.size()));
          continue;
        end
        checks++;
        if (write_edge >= 0 ? write_edge != write_edge_last : first + 3 < write_edge_last)
          fail($sformatf("insert sweep offset %0d: %s, while the write takes effect at edge %0d", offset, outcome,
                         write_edge_last));
        $display("bench: insert sweep offset %0d, burst from edge %0d, write at edge %0d: %s", offset, first,
                 write_edge_last, outcome);
      end
    end
    checks++;
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
      fail($sformatf("insert sweep saw %0d joined, %0d consecutive and %0d separate outcomes", seen[0], seen[1],
                     seen[2]));
    expect_inserts('{0});
  endtask

  function automatic int beats_left(int chan);
    return (tx_model.length_of[chan] - tx_model.sent_of[chan] + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Opens a frame of the given length with one request and leaves it paused. The first frame after a change of
  // TX_LENGTH may still have the old length, so that one is run out first.
  task automatic open_frame(int chan, int length);
    request_round('{chan});
    if (tx_model.open[chan] && tx_model.length_of[chan] != length) begin
      request_beats(chan, beats_left(chan));
      request_round('{chan});
    end
    checks++;
    if (!tx_model.open[chan] || tx_model.length_of[chan] != length)
      fail($sformatf("channel %0d did not open a frame of %0d bytes", chan, length));
  endtask

  task automatic send_frame(int chan);
    request_round('{chan});
    request_beats(chan, beats_left(chan));
  endtask

  // The disable at the edge of use. With an insertion pending on a paused frame, the disabling TX_CONTROL write
  // takes effect at edge w, and requests resume in every cycle from an offset around w. The first beat carries
  // the insertion when its request was sampled at w - 4 or earlier, and no beat carries it from w - 3 on.
  task automatic disable_sweep(int chan, int stream);
    bit seen[int];
    for (int offset = -6; offset <= 0; offset++) begin
      int remaining;
      int mark;
      int carried;
      int position;
      bit wanted;
      string outcome;
      longint beats_before;
      longint disable_edge;

      // long frame open and paused, insertion pending
      set_tx(chan, 1, 0, stream, stream, 9216, 9216);
      wait_core(100);
      open_frame(chan, 9216);
      write_insert(chan, 1);
      expect_inserts('{chan});

      // disable under a burst that runs eight requests past the end beat
      remaining = beats_left(chan);
      beats_before = tx_beats_of[chan];
      mark = tx_model.insert_log.size();
      burst_chan = chan;
      burst_offset = offset;
      burst_left = remaining + 8;
      burst_start = -1;
      burst_first = -1;
      burst_on_disable = 1;
      burst_armed = 1;
      set_tx(chan, 0, 0, stream, stream, 9216, 9216);
      disable_edge = tx_model.drop_edge;
      if (burst_start >= 0) while (burst_left != 0) @(negedge core_clk);
      wait_core(REPLY_SLOTS + 2);
      burst_armed = 0;
      burst_on_disable = 0;
      burst_left = -1;
      checks++;
      if (burst_first < 0) begin
        fail($sformatf("no burst against the disable of channel %0d", chan));
        continue;
      end

      // placement
      position = int'(burst_first - disable_edge);
      seen[position] = 1;
      checks++;
      if (disable_edge < 0 || disable_edge > ring_done_edge)
        fail($sformatf("disable of channel %0d takes effect at edge %0d, after its done capture at edge %0d", chan,
                       disable_edge, ring_done_edge));
      // The update can come after the falling core edge that would request w - 6, and that request then goes out
      // one edge later.
      checks++;
      if (position < offset || position > offset + 1)
        fail($sformatf("burst for w %0d starts at w %0d", offset, position));

      // outcome
      wanted = position <= -4;
      carried = 0;
      for (int n = mark; n < tx_model.insert_log.size(); n++) begin
        if (tx_model.insert_log[n].chan != chan) continue;
        carried++;
        checks++;
        if (tx_model.insert_log[n].request_edge != burst_first || tx_model.insert_log[n].kind != BEAT_MIDDLE)
          fail($sformatf("inverted bit on the beat requested at edge %0d, the burst starts at edge %0d",
                         tx_model.insert_log[n].request_edge, burst_first));
      end
      expect_equal($sformatf("inverted bits with requests from w %0d", position), carried, wanted);
      expect_equal($sformatf("beats after the disable of channel %0d", chan), tx_beats_of[chan] - beats_before,
                   remaining);
      checks++;
      if (tx_model.open[chan]) fail($sformatf("channel %0d frame still open after its burst", chan));
      expect_register(ADDR_TX_INSERT + 12'(chan), 0);
      outcome = (carried != 0) ? "inverted bit on the first beat" : "no inverted bit";
      $display("bench: disable sweep, requests from w %0d (edge %0d, disable at edge %0d): %s", position, burst_first,
               disable_edge, outcome);
    end
    checks++;
    if (!seen.exists(-4) || !seen.exists(-3)) fail("disable sweep missed a burst from w - 4 or from w - 3");
  endtask

  task automatic test_insert();
    int list[$];
    int above[$];
    int both[$];
    int reads[$];
    int ends[$];
    int loop[$];
    int traffic[$];
    int mark;
    logic [31:0] value;
    logic [31:0] base_errors[4];
    int base_inserted[4];
    logic [47:0] status;
    bit refused_done;
    longint release_edge;
    int refusals;
    int waited;
    logic [31:0] number;
    int sent[3];

    // reset values and a disabled channel
    sent = '{0, 0, 0};
    void'(all_channels(list));
    expect_inserts(list);
    write_insert(0, 32'hFFFF_FFFF);
    expect_inserts('{0});

    // start, middle and last beat on every channel
    for (int c = 0; c < channels; c++) set_tx(c, 1, 0, 16 + c, 16 + c, 65, 65);
    wait_core(100);
    mark = tx_model.insert_log.size();
    for (int kind = BEAT_START; kind <= BEAT_LAST; kind++) begin
      foreach (list[n]) write_insert(list[n], (kind == BEAT_START && n % 3 == 0) ? 32'hFFFF_FFFF : 32'h1);
      if (kind == BEAT_START) begin
        foreach (list[n]) begin
          if (n % 3 == 1) write_insert(list[n], 32'h1);
          if (n % 3 == 2) write_insert(list[n], 32'hFFFF_FFFE);
        end
        expect_inserts(list);
      end
      request_round(list);
      if (kind == BEAT_START) expect_inserts(list);
    end
    foreach (list[n]) begin
      for (int kind = BEAT_START; kind <= BEAT_LAST; kind++) begin
        checks++;
        if (count_inserted(list[n], kind, mark) != 1)
          fail($sformatf("channel %0d carried %0d inverted bits on beats of kind %0d", list[n],
                         count_inserted(list[n], kind, mark), kind));
      end
    end

    // channels at or above CHANNELS, writes of 0, and the frames after
    above = '{channels, channels + 3, 31, 32, 33, 69, 130, 255};
    foreach (above[n]) write_insert(above[n], 32'hFFFF_FFFF);
    foreach (list[n]) if (n % 2 == 0) write_insert(list[n], 32'h0);
    both = list;
    foreach (above[n]) both.push_back(above[n]);
    expect_inserts(both);
    repeat (3) request_round(list);
    checks++;
    if (tx_model.insert_log.size() != mark + 3 * channels)
      fail($sformatf("%0d inverted bits after the writes above CHANNELS",
                     tx_model.insert_log.size() - mark - 3 * channels));

    // reads beside a pending channel
    // Every channel is enabled and between frames with no requests, so a pending insertion stays pending until
    // send_frame uses it. The reads also cover the first address above CHANNELS.
    reads = list;
    reads.push_back(channels);
    ends = '{0, channels / 2, channels - 1};
    mark = tx_model.insert_log.size();
    write_insert(0, 1);
    expect_inserts(reads);
    send_frame(0);
    write_insert(channels - 1, 1);
    expect_inserts(reads);
    write_insert(channels / 2, 1);
    expect_inserts(reads);
    send_frame(channels - 1);
    send_frame(channels / 2);
    foreach (ends[n]) begin
      checks++;
      if (count_inserted(ends[n], BEAT_START, mark) != 1)
        fail($sformatf("channel %0d carried %0d inverted bits on its start beat after the reads", ends[n],
                       count_inserted(ends[n], BEAT_START, mark)));
    end
    expect_equal("inverted bits beside the reads", tx_model.insert_log.size() - mark, ends.size());

    // write at the edge of use
    insert_sweep();

    // disabled with no frame open
    set_tx(4, 0, 0, 20, 20, 65, 65);
    write_insert(4, 1);
    expect_inserts('{4});
    set_tx(4, 1, 0, 20, 20, 65, 65);
    wait_core(100);
    request_round('{4});

    // disabled with a frame open
    request_round('{5});
    set_tx(5, 0, 0, 21, 21, 65, 65);
    write_insert(5, 1);
    expect_inserts('{5});
    request_round('{5, 5});
    request_once(5);

    // disable while pending
    request_round('{6});
    write_insert(6, 1);
    expect_inserts('{6});
    set_tx(6, 0, 0, 22, 22, 65, 65);
    expect_inserts('{6});
    request_round('{6, 6});
    request_once(6);

    // disable at the edge of use
    disable_sweep(6, 22);

    // TX_CONTROL write that keeps the channel enabled
    mark = tx_model.insert_log.size();
    write_insert(7, 1);
    set_tx(7, 1, 0, 60, 60, 65, 65);
    expect_inserts('{7});
    request_round('{7});
    expect_inserts('{7});

    // write right after an enable, used by the first frame's start beat
    set_tx(5, 1, 0, 21, 21, 65, 65);
    write_insert(5, 1);
    number = tx_model.sequence_number[21];
    request_round('{5});
    checks++;
    if (count_inserted(7, BEAT_START, mark) != 1 || count_inserted(5, BEAT_START, mark) != 1)
      fail("the insertions on channels 5 and 7 are not on start beats");
    foreach (tx_model.insert_log[n]) begin
      if (n >= mark && tx_model.insert_log[n].chan == 5) begin
        expect_equal("stream of the insertion after the enable", tx_model.insert_log[n].stream, 21);
        expect_equal("sequence of the insertion after the enable", tx_model.insert_log[n].number, number);
      end
    end

    // ring reset and receive reset alone while pending
    mark = tx_model.insert_log.size();
    write_insert(10, 1);
    write_insert(11, 1);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (8) @(negedge ring_clk);
    expect_inserts('{10, 11});
    @(negedge rx_clk);
    rx_rst_n = 0;
    repeat (4) @(negedge rx_clk);
    rx_rst_n = 1;
    repeat (8) @(negedge rx_clk);
    expect_inserts('{10, 11});
    request_round('{10, 11});
    expect_inserts('{10, 11});
    checks++;
    if (count_inserted(10, BEAT_START, mark) + count_inserted(11, BEAT_START, mark) != 2)
      fail("the insertions kept through the ring and receive resets are not on the next start beats");

    // core reset while pending, and a write while the core clears
    foreach (tx_model.insert_log[n]) sent[tx_model.insert_log[n].kind]++;
    write_insert(8, 1);
    write_insert(9, 1);
    expect_inserts('{8, 9});
    @(negedge core_clk);
    core_rst_n = 0;
    core_reset_models();
    wait_core(20);
    refused_done = 0;
    fork
      begin
        ring_command(CMD_WRITE, ADDR_TX_INSERT + 8, 1, status);
        refused_done = 1;
      end
    join_none
    repeat (20) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    release_edge = edge_number;
    wait (refused_done);
    checks++;
    if (ring_update_edge < release_edge + 3 || ring_update_edge > release_edge + 256)
      fail($sformatf("the write meant for clearing was updated %0d core edges after the release",
                     ring_update_edge - release_edge));
    expect_equal("flags of a TX_INSERT write during clearing", status[3:0], 4'b0101);
    wait_ready(refusals);
    expect_register(ADDR_ID, ID_VALUE);
    expect_inserts('{8, 9});

    // relock on an inverted seed bit, then one bit error per insertion
    loop = '{0, 1, 2, 3};
    traffic = '{0, 1, 2, 3, 8, 9};
    foreach (loop[n]) begin
      set_tx(loop[n], 1, 0, 100 + n, 100 + n, 96, 96);
      set_rx(loop[n], 1);
      loopback_on[loop[n]] = 1;
    end
    set_tx(8, 1, 0, 110, 110, 65, 65);
    set_tx(9, 1, 0, 111, 111, 65, 65);
    loopback = 1;
    mark = tx_model.insert_log.size();
    write_insert(0, 1);
    rotate(traffic);
    waited = 0;
    while (waited < 4000 && tx_model.frames_started_of[100] < 10) begin
      @(negedge core_clk);
      waited++;
    end
    drain();
    checks++;
    if (tx_model.insert_log.size() != mark + 1 || tx_model.insert_log[mark].stream != 100 ||
        tx_model.insert_log[mark].number != 0 || tx_model.insert_log[mark].kind != BEAT_START)
      fail("the insertion before the first frame of stream 100 did not land on its start beat");
    checks++;
    if (rx_model.counters[100][COUNTER_BIT_ERRORS] <= THRESHOLD_RESET)
      fail($sformatf("the relock on an inverted seed bit counts only %0d bit errors in the bench model",
                     rx_model.counters[100][COUNTER_BIT_ERRORS]));
    $display("bench: relock on an inverted seed bit, %0d bit errors, %0d failed verdicts",
             rx_model.counters[100][COUNTER_BIT_ERRORS], rx_model.frames_failed);
    foreach (loop[n]) begin
      check_stream(100 + n);
      base_errors[n] = rx_model.counters[100 + n][COUNTER_BIT_ERRORS];
      base_inserted[n] = tx_model.inserted_of[100 + n];
    end

    rotate(traffic);
    for (int n = 0; n < 12; n++) begin
      wait_core($urandom_range(60));
      write_insert(loop[n % 4], 1);
      expect_inserts('{loop[n % 4]});
    end
    wait_core(200);
    drain();
    foreach (loop[n]) begin
      read_counter(100 + n, COUNTER_BIT_ERRORS, 0, value);
      expect_equal($sformatf("BIT_ERRORS of stream %0d", 100 + n), value,
                   rx_model.counters[100 + n][COUNTER_BIT_ERRORS]);
      expect_equal($sformatf("insertions on stream %0d", 100 + n), tx_model.inserted_of[100 + n] - base_inserted[n],
                   3);
      expect_equal($sformatf("BIT_ERRORS added on stream %0d by three insertions", 100 + n), value - base_errors[n],
                   3);
    end
    check_events();
    foreach (tx_model.insert_log[n]) sent[tx_model.insert_log[n].kind]++;
    $display("bench: inverted bits sent on %0d start, %0d middle and %0d last beats", sent[BEAT_START],
             sent[BEAT_MIDDLE], sent[BEAT_LAST]);
  endtask

  // MAIN
  // Each test runs in its own process, which keeps every generated coroutine small enough to compile quickly.
  bit test_go = 0;
  bit test_done = 0;
  bit test_known = 0;

  initial begin wait (test_go); if (test_name == "workload") begin test_known = 1; test_workload(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "errors") begin test_known = 1; test_errors(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "classes") begin test_known = 1; test_classes(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "lengths") begin test_known = 1; test_lengths(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "fifo") begin test_known = 1; test_fifo(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "ring") begin test_known = 1; test_ring(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "resets") begin test_known = 1; test_resets(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "idle") begin test_known = 1; test_idle(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "rotation") begin test_known = 1; test_rotation(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "relock") begin test_known = 1; test_relock(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "insert") begin test_known = 1; test_insert(); test_done = 1; end end

  initial begin
    wait (test_go);
    #1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("ppm=%f", rx_ppm)) rx_period = core_period * (1.0 - rx_ppm * 1.0e-6);
    else rx_period = core_period * 10.238 / 10.24;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rx_model.trace = trace;
    void'($urandom(seed));
    foreach (request_pause[c]) begin
      request_pause[c] = 0;
      loopback_on[c] = 0;
      loopback_split[c] = 0;
      loopback_flip[c] = 0;
      tx_beats_of[c] = 0;
    end
    $display("bench: test %s, core %0.4f ns, rx %0.6f ns, ring %0.1f ns", test_name, core_period, rx_period,
             ring_period);

    check_models();

    limit_us = (test_name == "ring") ? 2000 : (test_name == "relock" || test_name == "insert") ? 1800 : 900;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0d us", limit_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    clocks_ready = 1;
    bring_up();

    test_go = 1;
    wait (test_done);

    drain();
    $display("bench: %0d checks, %0d transmit beats, %0d transmit frames, %0d receive beats", checks, tx_valid_beats,
             tx_frames_seen, rx_taken);
    $display("bench: model frames %0d ended, %0d cut, %0d failed, %0d relocked; classes %0d %0d %0d %0d %0d %0d",
             rx_model.frames_ended, rx_model.frames_cut, rx_model.frames_failed, rx_model.frames_relocked,
             rx_model.class_count[0], rx_model.class_count[1], rx_model.class_count[2], rx_model.class_count[3],
             rx_model.class_count[4], rx_model.class_count[5]);
    $display("bench: %0.1f us simulated, longest ring command %0.1f ns", $realtime / 1000.0, ring_wait_longest);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
