diff --git a/rtl/srx_adc_capture.sv b/rtl/srx_adc_capture.sv
index f9be3bb..8f41544 100644
--- a/rtl/srx_adc_capture.sv
+++ b/rtl/srx_adc_capture.sv
@@ -10,6 +10,7 @@ module srx_adc_capture (
   input  logic        scan_en,
   input  logic        bist_active,
   input  logic [10:0] epoch_offset,
+  input  logic        spectrum_invert,
   input  logic        bank_take,
   input  logic        take_bank,
   input  logic        bank_release,
@@ -165,21 +166,55 @@ module srx_adc_capture (
     end
   end
 
+  // spectrum inversion
+  // A frame keeps the setting that held when the sample before its first one was read, or
+  // at an ADC clear, so no frame is captured with both settings.
+  logic        frame_invert;
+  logic        invert_load;
+  logic [7:0]  sample_q;
+  logic [7:0]  capture_q;
+  logic [15:0] capture_sample;
+
+  assign invert_load = adc_clear | frame_complete | (~frame_open & ~phase_match);
+
+  always_ff @(posedge capture_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      frame_invert <= 1'b0;
+    end else if (invert_load) begin
+      frame_invert <= spectrum_invert;
+    end
+  end
+
+  // -128 has no positive twin and becomes +127
+  assign sample_q = sample[15:8];
+
+  always_comb begin
+    if (!frame_invert) begin
+      capture_q = sample_q;
+    end else if (sample_q == 8'h80) begin
+      capture_q = 8'h7f;
+    end else begin
+      capture_q = -sample_q;
+    end
+  end
+
+  assign capture_sample = {capture_q, sample[7:0]};
+
   // packing registers load on every sample to keep their enables shallow, and
   // write_valid alone decides what reaches the raw bank
   always_ff @(posedge capture_clk) begin
     if (sample_seen) begin
       frame_index <= sample_index + 1'b1;
       case (sample_index[1:0])
-        2'd0: word_low[15:0] <= sample;
-        2'd1: word_low[31:16] <= sample;
-        2'd2: word_low[47:32] <= sample;
+        2'd0: word_low[15:0] <= capture_sample;
+        2'd1: word_low[31:16] <= capture_sample;
+        2'd2: word_low[47:32] <= capture_sample;
         default: word_low <= word_low;
       endcase
       if (word_complete) begin
-        write_data <= {sample, word_low};
+        write_data <= {capture_sample, word_low};
       end else if (frame_complete) begin
-        write_data <= {32'd0, sample, word_low[15:0]};
+        write_data <= {32'd0, capture_sample, word_low[15:0]};
       end
       write_word <= sample_index[10:2];
       write_bank <= frame_open ? capture_bank : new_bank;
diff --git a/rtl/srx_pass_sequencer.sv b/rtl/srx_pass_sequencer.sv
index 2669abc..e1944aa 100644
--- a/rtl/srx_pass_sequencer.sv
+++ b/rtl/srx_pass_sequencer.sv
@@ -22,6 +22,7 @@ module srx_pass_sequencer (
   input  logic [11:0]       apply_index,
   input  logic [31:0]       apply_data,
   output logic [10:0]       epoch_offset,
+  output logic              spectrum_invert,
   output logic [3:0]        reg_valid,
   output logic [3:0][11:0]  reg_addr,
   output logic [3:0][31:0]  reg_wdata,
@@ -383,6 +384,10 @@ module srx_pass_sequencer (
   logic core_reset_new;
   logic adc_reset_new;
 
+  // The capture takes CAPTURE_CTRL once every write of the period start has been applied, so a
+  // later write to it wins for every frame.
+  logic capture_ctrl;
+
   assign top_write = apply_valid && apply_target == CFG_TARGET_TOP;
   assign clear_write = top_write && apply_index == TOP_STATUS_CLEAR;
 
@@ -390,6 +395,8 @@ module srx_pass_sequencer (
     if (!rst_n) begin
       pass_count <= '0;
       epoch_offset <= '0;
+      capture_ctrl <= 1'b0;
+      spectrum_invert <= 1'b0;
     end else begin
       if (top_write && apply_index == TOP_PASS_COUNT) begin
         pass_count <= apply_data[3:0];
@@ -397,6 +404,12 @@ module srx_pass_sequencer (
       if (top_write && apply_index == TOP_EPOCH_OFFSET && apply_data < 32'(FRAME_SAMPLES)) begin
         epoch_offset <= apply_data[10:0];
       end
+      if (top_write && apply_index == TOP_CAPTURE_CTRL) begin
+        capture_ctrl <= apply_data[0];
+      end
+      if (state == FRAME_WRITE) begin
+        spectrum_invert <= capture_ctrl;
+      end
     end
   end
 
diff --git a/rtl/srx_pkg.sv b/rtl/srx_pkg.sv
index 54edbba..cbb150b 100644
--- a/rtl/srx_pkg.sv
+++ b/rtl/srx_pkg.sv
@@ -45,6 +45,7 @@ package srx_pkg;
   localparam logic [11:0] TOP_PASS_COUNT = 12'h000;
   localparam logic [11:0] TOP_EPOCH_OFFSET = 12'h001;
   localparam logic [11:0] TOP_STATUS_CLEAR = 12'h002;
+  localparam logic [11:0] TOP_CAPTURE_CTRL = 12'h003;
 
   // configuration packets
   localparam logic [7:0] CFG_PACKET_TYPE = 8'hC1;
diff --git a/rtl/srx_top.sv b/rtl/srx_top.sv
index ebad205..3833e33 100644
--- a/rtl/srx_top.sv
+++ b/rtl/srx_top.sv
@@ -79,6 +79,7 @@ module srx_top (
   // capture
   logic        bist_active;
   logic [10:0] epoch_offset;
+  logic        spectrum_invert;
   logic        bank_take;
   logic        take_bank;
   logic        bank_release;
@@ -107,6 +108,7 @@ module srx_top (
     .scan_en(scan_en),
     .bist_active(bist_active),
     .epoch_offset(epoch_offset),
+    .spectrum_invert(spectrum_invert),
     .bank_take(bank_take),
     .take_bank(take_bank),
     .bank_release(bank_release),
@@ -258,6 +260,7 @@ module srx_top (
     .apply_index(apply_index),
     .apply_data(apply_data),
     .epoch_offset(epoch_offset),
+    .spectrum_invert(spectrum_invert),
     .reg_valid(reg_valid),
     .reg_addr(reg_addr),
     .reg_wdata(reg_wdata),
