diff --git a/rtl/srx_pass_sequencer.sv b/rtl/srx_pass_sequencer.sv
index e1944aa..ce5064f 100644
--- a/rtl/srx_pass_sequencer.sv
+++ b/rtl/srx_pass_sequencer.sv
@@ -483,7 +483,7 @@ module srx_pass_sequencer (
   );
 
   always_ff @(posedge record_clk) begin
-    status_words[0] <= {REC_PERIOD_STATUS, 8'd0, period_passes, period_number};
+    status_words[0] <= {REC_PERIOD_STATUS, 3'd0, capture_ctrl, 4'd0, period_passes, period_number};
     status_words[1] <= period_first_sample;
     status_words[2] <= {16'd0, pass_cycles};
     status_words[3] <= {8'd0, lost_count, malformed_count, 4'd0, adc_reset_flag, core_reset_flag, bist_flag, overrun_flag};
