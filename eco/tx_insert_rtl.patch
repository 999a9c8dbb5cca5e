--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -31,10 +31,12 @@
     output reg                    clearing,
     output reg  [7:0]             clear_address,
     output reg                    ready,
-    output wire                   config_busy
+    output wire                   config_busy,
+    input  wire [CHANNELS-1:0]    insert_pending,
+    output wire [CHANNELS-1:0]    insert_request
 );
 
-    localparam [31:0] BLOCK_ID = 32'h5742_0100;
+    localparam [31:0] BLOCK_ID = 32'h5742_0101;
 
     localparam [3:0] COMMAND_WRITE = 4'd1;
     localparam [3:0] COMMAND_READ = 4'd2;
@@ -63,6 +65,7 @@
     wire is_rx_control = (address_page == 4'h1) && channel_hit;
     wire is_tx_control = (address_page == 4'h2) && channel_hit;
     wire is_tx_length = (address_page == 4'h3) && channel_hit;
+    wire is_tx_insert = (address_page == 4'h4) && channel_hit;
 
     wire [2:0] event_index = command_address[2:0] - 3'd4;
 
@@ -108,6 +111,9 @@
                 end
             end
 
+            // An insertion asked for on a disabled channel is dropped here.
+            assign insert_request[c] = write_now && selected && is_tx_insert && command_write_data[0] && tx_enable;
+
             assign rx_enable[c] = rx_check;
             assign tx_control[c*24 +: 24] = {tx_last, tx_first, 6'd0, tx_random, tx_enable};
             assign tx_length[c*30 +: 30] = {length_max, 2'd0, length_min};
@@ -132,6 +138,18 @@
         end
     end
 
+    // The pending insertions are ORed in beside the channel multiplexer, whose chain of priority stages
+    // already takes most of the cycle at ss, rather than adding twelve stages to it.
+    reg insert_value;
+
+    always @(*) begin
+        insert_value = 1'b0;
+        for (i = 0; i < CHANNELS; i = i + 1)
+            insert_value = insert_value | ((address_index == i[7:0]) && insert_pending[i]);
+    end
+
+    wire insert_read = (address_page == 4'h4) && insert_value;
+
     // COMMAND EXECUTION
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
@@ -202,7 +220,7 @@
                     else if (is_threshold)
                         read_value <= {16'd0, threshold};
                     else
-                        read_value <= channel_value;
+                        read_value <= channel_value | {31'd0, insert_read};
                     status_read <= is_status;
                     state <= STATE_READ_CAPTURE;
                 end
--- a/rtl/generator.v
+++ b/rtl/generator.v
@@ -11,6 +11,7 @@
     input  wire [CHANNELS*30-1:0] tx_length,
     input  wire                   clearing,
     input  wire [7:0]             clear_address,
+    input  wire [CHANNELS-1:0]    insert_request,
     input  wire [31:0]            sequence_read_data,
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0]            prbs_read_data,   // bit 31 is written as zero and never read
@@ -21,6 +22,7 @@
     output reg  [4:0]             tx_chan,
     output reg  [5:0]             tx_bytes,
     output reg  [255:0]           tx_data,
+    output wire [CHANNELS-1:0]    insert_pending,
     output wire                   generator_busy,
     output wire                   sequence_write_enable,
     output wire [7:0]             sequence_write_address,
@@ -253,6 +255,7 @@
             reg [30:0] next_state;
             reg [31:0] frame_number;    // sequence number that follows the current frame
             reg [30:0] frame_state;     // PRBS state at the next beat
+            reg        insert_flag;     // one inverted payload bit asked for
 
             wire select_hit = request_onehot_3[c];
             wire engine_hit = engine_issue && engine_onehot[c];
@@ -262,6 +265,7 @@
             assign drop_bus[c] = (fetch_state == FETCH_READY) && !frame_open && !channel_enable[c];
             assign fetch_needed[c] = (fetch_state == FETCH_EMPTY) && !frame_open && channel_enable[c];
             assign frame_open_bus[c] = frame_open;
+            assign insert_pending[c] = insert_flag;
             assign next_stream_bus[c*8 +: 8] = next_stream;
 
             assign control_bus[c*CONTROL_WIDTH +: CONTROL_WIDTH] = {
@@ -312,6 +316,14 @@
                 end
             end
 
+            // A new request wins over the beat that uses the old one, and a disabled channel drops both.
+            always @(posedge clock or negedge reset_n) begin
+                if (!reset_n)
+                    insert_flag <= 1'b0;
+                else
+                    insert_flag <= channel_enable[c] && (insert_request[c] || (insert_flag && !(select_hit && (select_start || select_continue))));
+            end
+
             always @(posedge clock) begin
                 if (landing_hit) begin
                     next_last_index <= fetch_last_index_2;
@@ -564,8 +576,10 @@
     reg         source_fresh_4;
     reg         source_next_4;
     reg  [DATA_WIDTH-1:0] beat_data_4;
+    reg         beat_insert_4;
 
     wire stream_continues = select_continue || (select_start && selected_next_same);
+    wire selected_insert = |(request_onehot_3 & insert_pending) && selected_enable;
 
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
@@ -590,6 +604,7 @@
         source_fresh_4 <= select_start && !selected_next_same && landing_now;
         source_next_4 <= select_start && !selected_next_same && !landing_now;
         beat_data_4 <= selected_data;
+        beat_insert_4 <= (select_start || select_continue) && selected_insert;
     end
 
     // LOOP STAGE
@@ -702,6 +717,7 @@
     reg  [7:0]  out_stream_5;
     reg  [31:0] out_number_5;
     reg  [13:0] out_length_5;
+    reg         out_insert_5;
 
     always @(posedge clock or negedge reset_n) begin
         if (!reset_n)
@@ -719,6 +735,7 @@
         out_stream_5 <= beat_stream_4;
         out_number_5 <= number_in;
         out_length_5 <= beat_last_index_4 + 14'd1;
+        out_insert_5 <= beat_insert_4;
     end
 
     // Header fields go most significant byte first.
@@ -758,8 +775,11 @@
         end
     end
 
+    // The inverted bit is the first payload bit of the beat, and the stream's state never sees it.
+    wire [255:0] insert_mask = {191'd0, out_insert_5 && out_start_5, 63'd0, out_insert_5 && !out_start_5};
+
     always @(posedge clock) begin
-        tx_data <= assembled & byte_keep;
+        tx_data <= (assembled & byte_keep) ^ insert_mask;
     end
 
     // Everything that can still change a register keeps the generator clock running. A frame left open on a
--- a/rtl/wadebridge_bert.v
+++ b/rtl/wadebridge_bert.v
@@ -402,6 +402,8 @@
     wire        generator_prbs_read_enable;
     wire [7:0]  generator_prbs_read_address;
     wire [31:0] generator_prbs_read_data;
+    wire [CHANNELS-1:0] insert_request;
+    wire [CHANNELS-1:0] insert_pending;
 
     generator #(
         .CHANNELS (CHANNELS)
@@ -415,6 +417,7 @@
         .tx_length              (tx_length),
         .clearing               (clearing),
         .clear_address          (clear_address),
+        .insert_request         (insert_request),
         .sequence_read_data     (generator_sequence_read_data),
         .prbs_read_data         (generator_prbs_read_data),
         .tx_valid               (tx_valid),
@@ -423,6 +426,7 @@
         .tx_chan                (tx_chan),
         .tx_bytes               (tx_bytes),
         .tx_data                (tx_data),
+        .insert_pending         (insert_pending),
         .generator_busy         (generator_busy),
         .sequence_write_enable  (generator_sequence_write_enable),
         .sequence_write_address (generator_sequence_write_address),
@@ -476,7 +480,9 @@
         .clearing           (clearing),
         .clear_address      (clear_address),
         .ready              (ready),
-        .config_busy        (config_busy)
+        .config_busy        (config_busy),
+        .insert_pending     (insert_pending),
+        .insert_request     (insert_request)
     );
 
     ring_node u_ring_node (
