diff --git a/rtl/srx_meas_transmitter.sv b/rtl/srx_meas_transmitter.sv
index ab5e619..4ddaef6 100644
--- a/rtl/srx_meas_transmitter.sv
+++ b/rtl/srx_meas_transmitter.sv
@@ -12,6 +12,7 @@ module srx_meas_transmitter (
   input  logic             meas_tready,
   input  logic             status_valid,
   input  logic [3:0][31:0] status_words,
+  input  logic             status_capture_ctrl,
   output logic             status_taken,
   output logic             status_sent,
   input  logic             engine_status_clear,
@@ -156,6 +157,11 @@ module srx_meas_transmitter (
     end else if (owner == STATUS) begin
       upstream_valid = 1'b1;
       upstream_word = {status_word == 2'd3, status_words[status_word]};
+      // CAPTURE_CTRL is read as word 0 leaves, not stored with the record: no period start, so
+      // no write to it, can come before the record has been sent, and a core reset drops both
+      if (status_word == 2'd0) begin
+        upstream_word[24] = status_capture_ctrl;
+      end
       upstream_status_last = status_word == 2'd3;
     end
   end
diff --git a/rtl/srx_pass_sequencer.sv b/rtl/srx_pass_sequencer.sv
index e1944aa..9b8383f 100644
--- a/rtl/srx_pass_sequencer.sv
+++ b/rtl/srx_pass_sequencer.sv
@@ -46,6 +46,7 @@ module srx_pass_sequencer (
   output logic              engine_status_clear,
   output logic              status_valid,
   output logic [3:0][31:0]  status_words,
+  output logic              status_capture_ctrl,
   input  logic              status_taken,
   input  logic              status_sent
 );
@@ -389,6 +390,7 @@ module srx_pass_sequencer (
   logic capture_ctrl;
 
   assign top_write = apply_valid && apply_target == CFG_TARGET_TOP;
+  assign status_capture_ctrl = capture_ctrl;
   assign clear_write = top_write && apply_index == TOP_STATUS_CLEAR;
 
   always_ff @(posedge control_clk or negedge rst_n) begin
diff --git a/rtl/srx_top.sv b/rtl/srx_top.sv
index 3833e33..fd16994 100644
--- a/rtl/srx_top.sv
+++ b/rtl/srx_top.sv
@@ -233,6 +233,7 @@ module srx_top (
   logic             engine_status_clear;
   logic             status_valid;
   logic [3:0][31:0] status_words;
+  logic             status_capture_ctrl;
   logic             status_taken;
   logic             status_sent;
 
@@ -284,6 +285,7 @@ module srx_top (
     .engine_status_clear(engine_status_clear),
     .status_valid(status_valid),
     .status_words(status_words),
+    .status_capture_ctrl(status_capture_ctrl),
     .status_taken(status_taken),
     .status_sent(status_sent)
   );
@@ -389,6 +391,7 @@ module srx_top (
     .meas_tready(meas_tready),
     .status_valid(status_valid),
     .status_words(status_words),
+    .status_capture_ctrl(status_capture_ctrl),
     .status_taken(status_taken),
     .status_sent(status_sent),
     .engine_status_clear(engine_status_clear),
