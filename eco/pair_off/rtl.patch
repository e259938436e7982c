diff --git a/rtl/dcc_channel.sv b/rtl/dcc_channel.sv
index 5d19fad..31ce4c1 100644
--- a/rtl/dcc_channel.sv
+++ b/rtl/dcc_channel.sv
@@ -118,6 +118,7 @@ module dcc_channel
   logic cfg_sweep;
   logic [CHSEL_BITS-1:0] cfg_chsel;
   logic [INDEX_BITS-1:0] cfg_sweep_last;
+  logic cfg_pair_off;
   logic sweep_request;
   logic sweep_busy;
   logic sweep_done;
@@ -176,6 +177,7 @@ module dcc_channel
     .cfg_sweep(cfg_sweep),
     .cfg_chsel(cfg_chsel),
     .cfg_sweep_last(cfg_sweep_last),
+    .cfg_pair_off(cfg_pair_off),
     .status_sweep_busy(sweep_busy),
     .status_sweep_done(sweep_done),
     .status_open(port_open)
@@ -731,6 +733,7 @@ module dcc_channel
     .merge_lock(merge_lock),
     .merge_entry(merge_entry),
     .merge_enc(compress_out_enc),
+    .pair_off(cfg_pair_off),
     .merge_evictions(merge_evictions),
     .merge_start(merge_start),
     .writer_room(writer_room),
diff --git a/rtl/dcc_hbm_if.sv b/rtl/dcc_hbm_if.sv
index 4c2acb0..ced5f76 100644
--- a/rtl/dcc_hbm_if.sv
+++ b/rtl/dcc_hbm_if.sv
@@ -37,6 +37,7 @@ module dcc_hbm_if
   input  logic [4:0] merge_lock,
   input  logic [5:0] merge_entry,
   input  enc_t merge_enc,
+  input  logic pair_off,
   output logic [1:0] merge_evictions,
   input  logic merge_start,
   output logic writer_room,
@@ -185,6 +186,7 @@ module dcc_hbm_if
   logic [1:0] head_raw;
   logic own_slot;
   logic partner_keep;
+  logic pairing_allowed;
   logic [1:0] head_evicted;
   slot_meta_t new_meta;
 
@@ -197,8 +199,11 @@ module dcc_hbm_if
     assign head_raw[i] = head_valid[i] & (head_meta[i].enc == ENC_RAW);
   end
 
-  // The partner stays when both lines compress and share the tag
-  assign partner_keep = (merge_enc != ENC_RAW) & head_valid[!own_slot] & !head_raw[!own_slot] &
+  // The partner stays when both lines compress and share the tag, and
+  // pairing is on. The switch joins the encoding term, which comes from a
+  // register, so that the path from the block metadata keeps its length.
+  assign pairing_allowed = (merge_enc != ENC_RAW) & !pair_off;
+  assign partner_keep = pairing_allowed & head_valid[!own_slot] & !head_raw[!own_slot] &
                         (head_meta[!own_slot].tag == merge_line[35:25]);
 
   // Every old line leaves except an older copy of the new line and a kept partner
diff --git a/rtl/dcc_ring_node.sv b/rtl/dcc_ring_node.sv
index a485acf..e019594 100644
--- a/rtl/dcc_ring_node.sv
+++ b/rtl/dcc_ring_node.sv
@@ -24,6 +24,7 @@ module dcc_ring_node #(
   output logic cfg_sweep,
   output logic [5:0] cfg_chsel,
   output logic [23:0] cfg_sweep_last,
+  output logic cfg_pair_off,
   // verilator lint_off UNUSEDSIGNAL
   input  logic status_sweep_busy,
   input  logic status_sweep_done,
@@ -181,13 +182,13 @@ module dcc_ring_node #(
 
   if (CORE_SETTINGS) begin : g_settings
 
-    logic [1:0] ctrl;
+    logic [2:0] ctrl;
     logic [5:0] chsel;
     logic [23:0] sweep_last;
     logic settings_write;
     logic settings_written;
     logic copy_request;
-    logic [31:0] copy_data;
+    logic [32:0] copy_data;
     logic copy_start;
     logic copy_pending;
     logic core_copy_idle;
@@ -208,12 +209,12 @@ module dcc_ring_node #(
 
     always_ff @(posedge ring_clk) begin
       if (!ring_rst_n) begin
-        ctrl <= 2'b00;
+        ctrl <= 3'b000;
         chsel <= 6'h00;
         sweep_last <= 24'hFFFFFF;
       end else if (register_write) begin
         case (address)
-          ADDRESS_CTRL: ctrl <= ring_in_data[1:0];
+          ADDRESS_CTRL: ctrl <= ring_in_data[2:0];
           ADDRESS_CHSEL: chsel <= ring_in_data[5:0];
           ADDRESS_SWEEP_LAST0: sweep_last[7:0] <= ring_in_data;
           ADDRESS_SWEEP_LAST1: sweep_last[15:8] <= ring_in_data;
@@ -225,7 +226,7 @@ module dcc_ring_node #(
 
     always_comb begin
       case (address)
-        ADDRESS_CTRL: settings_read_value = {6'h00, ctrl};
+        ADDRESS_CTRL: settings_read_value = {5'h00, ctrl};
         ADDRESS_CHSEL: settings_read_value = {2'b00, chsel};
         ADDRESS_SWEEP_LAST0: settings_read_value = sweep_last[7:0];
         ADDRESS_SWEEP_LAST1: settings_read_value = sweep_last[15:8];
@@ -292,6 +293,7 @@ module dcc_ring_node #(
         cfg_sweep <= 1'b0;
         cfg_chsel <= 6'h00;
         cfg_sweep_last <= 24'h000000;
+        cfg_pair_off <= 1'b0;
       end else if (copy_idle && copy_request_seen) begin
         copy_idle <= 1'b0;
         copy_wanted <= 1'b0;
@@ -300,6 +302,7 @@ module dcc_ring_node #(
         cfg_enable <= copy_data[30];
         cfg_chsel <= copy_data[29:24];
         cfg_sweep_last <= copy_data[23:0];
+        cfg_pair_off <= copy_data[32];
       end else if (!copy_idle && !copy_request_seen) begin
         copy_idle <= 1'b1;
       end
@@ -358,6 +361,7 @@ module dcc_ring_node #(
     assign cfg_sweep = 1'b0;
     assign cfg_chsel = 6'h00;
     assign cfg_sweep_last = 24'h000000;
+    assign cfg_pair_off = 1'b0;
 
   end
 
diff --git a/rtl/dcc_top.sv b/rtl/dcc_top.sv
index ada6c54..36edf9a 100644
--- a/rtl/dcc_top.sv
+++ b/rtl/dcc_top.sv
@@ -458,6 +458,7 @@ module dcc_top (
     .cfg_sweep(),
     .cfg_chsel(),
     .cfg_sweep_last(),
+    .cfg_pair_off(),
     .status_sweep_busy(1'b0),
     .status_sweep_done(1'b0),
     .status_open(1'b0)
