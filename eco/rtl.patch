diff --git a/rtl/axis_out.sv b/rtl/axis_out.sv
index 3be6d8d..d6713eb 100644
--- a/rtl/axis_out.sv
+++ b/rtl/axis_out.sv
@@ -7,6 +7,7 @@ module axis_out
   input  logic              rst,
   input  logic              rst_early,
   input  logic              flush,
+  input  logic              abort_end,
 
   input  logic              ct_valid,
   input  logic [BEAT_W-1:0] ct_data,
@@ -92,7 +93,7 @@ module axis_out
       done <= 1'b0;
       error <= 1'b0;
     end else begin
-      done <= layer_done;
+      done <= layer_done | abort_end;
       error <= err_req;
     end
   end
diff --git a/rtl/flambeau_attn.sv b/rtl/flambeau_attn.sv
index 411f6a7..c5ad28c 100644
--- a/rtl/flambeau_attn.sv
+++ b/rtl/flambeau_attn.sv
@@ -153,6 +153,7 @@ module flambeau_attn
   logic [8:0]          cfg_patches;
   logic                flush;
   logic                layer_start;
+  logic                abort_end;
   logic                ct_room;
   logic                ct_reserve;
   logic                layer_done;
@@ -192,6 +193,7 @@ module flambeau_attn
     .cfg_patches     (cfg_patches),
     .flush           (flush),
     .layer_start     (layer_start),
+    .abort_end       (abort_end),
     .ct_room         (ct_room),
     .ct_reserve      (ct_reserve),
     .layer_done      (layer_done),
@@ -428,6 +430,7 @@ module flambeau_attn
     .rst           (rst),
     .rst_early     (rst_early),
     .flush         (flush),
+    .abort_end     (abort_end),
     .ct_valid      (ct_valid),
     .ct_data       (ct_data),
     .ct_beat       (ct_beat),
diff --git a/rtl/layer_ctrl.sv b/rtl/layer_ctrl.sv
index b1c953b..6df53ec 100644
--- a/rtl/layer_ctrl.sv
+++ b/rtl/layer_ctrl.sv
@@ -40,6 +40,7 @@ module layer_ctrl
 
   output logic         flush,
   output logic         layer_start,
+  output logic         abort_end,
   input  logic         ct_room,
   output logic         ct_reserve,
 
@@ -185,6 +186,7 @@ module layer_ctrl
   assign act_kv = eval & expected & (tok_kind != KIND_QUERY);
   assign abort_done = (state == LAYER_ABORT) & (abort_wait == 3'd0) & !out_m_full & !out_s_full;
   assign act_start = act_start_idle | abort_done;
+  assign abort_end = abort_done;
 
   // layer state
   always_ff @(posedge clk) begin
