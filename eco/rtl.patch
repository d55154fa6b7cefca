diff --git a/rtl/bank/btb_bank.sv b/rtl/bank/btb_bank.sv
index c411e88..de286ba 100644
--- a/rtl/bank/btb_bank.sv
+++ b/rtl/bank/btb_bank.sv
@@ -124,6 +124,7 @@ module btb_bank
   // engine requests and grants
   logic                                 update_read_request;
   logic                                 update_write_request;
+  logic                                 lookup_grant;
   logic                                 update_grant;
   logic                                 update_done;
   logic [SET_WIDTH-1:0]                 update_set;
@@ -159,6 +160,8 @@ module btb_bank
   btb_bank_grant #(
     .HALVES (HALVES)
   ) u_grant (
+    .clk                  (clk),
+    .reset                (reset),
     .lookup_request       (req_valid_q),
     .lookup_set           (req_set_q),
     .update_read_request  (update_read_request),
@@ -166,11 +169,14 @@ module btb_bank
     .update_set           (update_set),
     .update_tag_wdata     (update_tag_wdata),
     .update_data_wdata    (update_data_wdata),
+    .walker_start         (sweep_start_q),
+    .walker_busy          (walker_busy),
     .walker_read_request  (walker_read_request),
     .walker_write_request (walker_write_request),
     .walker_clear         (walker_clear),
     .walker_set           (walker_set),
     .walker_tag_wdata     (walker_tag_wdata),
+    .lookup_grant         (lookup_grant),
     .update_grant         (update_grant),
     .walker_grant         (walker_grant),
     .tag_enable           (tag_enable),
@@ -226,7 +232,7 @@ module btb_bank
   ) u_compare (
     .clk            (clk),
     .reset          (reset),
-    .request_valid  (req_valid_q),
+    .request_valid  (lookup_grant),
     .request_dead   (req_dead_q),
     .request_set    (req_set_q),
     .request_tag    (req_tag_q),
diff --git a/rtl/bank/btb_bank_grant.sv b/rtl/bank/btb_bank_grant.sv
index 64a06ea..7fee6a7 100644
--- a/rtl/bank/btb_bank_grant.sv
+++ b/rtl/bank/btb_bank_grant.sv
@@ -3,6 +3,9 @@ module btb_bank_grant
 #(
   parameter int HALVES = 2
 ) (
+  input  logic                               clk,
+  input  logic                               reset,
+
   input  logic                               lookup_request,
   input  logic [SET_WIDTH-1:0]               lookup_set,
 
@@ -12,12 +15,15 @@ module btb_bank_grant
   input  logic [HALVES-1:0][MACRO_WIDTH-1:0] update_tag_wdata,
   input  logic [HALVES-1:0][MACRO_WIDTH-1:0] update_data_wdata,
 
+  input  logic                               walker_start,
+  input  logic                               walker_busy,
   input  logic                               walker_read_request,
   input  logic                               walker_write_request,
   input  logic                               walker_clear,
   input  logic [SET_WIDTH-1:0]               walker_set,
   input  logic [HALVES-1:0][MACRO_WIDTH-1:0] walker_tag_wdata,
 
+  output logic                               lookup_grant,
   output logic                               update_grant,
   output logic                               walker_grant,
   output logic                               tag_enable,
@@ -28,34 +34,69 @@ module btb_bank_grant
   output logic [HALVES-1:0][MACRO_WIDTH-1:0] data_wdata
 );
 
-  logic update_request;
-  logic walker_request;
-  logic walker_data;
+  localparam logic [4:0] DENIED_LIMIT = 5'd16;
+
+  logic                                  update_request;
+  logic                                  walker_request;
+  logic                                  walker_force;
+  logic                                  update_write;
+  logic                                  walker_data;
+  logic [4:0]                            denied;
+  logic [4:0]                            denied_next;
+  logic                                  denied_full;
+
+  // denied count, held at the limit until the walker gets a slot. Reaching the limit is
+  // registered on its own, because the forced slot steers the macros' write data and a
+  // compare of the count in front of it missed setup by 104 ps.
+  always_comb begin
+    if (walker_start | ~walker_busy | walker_grant) begin
+      denied_next = '0;
+    end else if (denied != DENIED_LIMIT) begin
+      denied_next = denied + 5'd1;
+    end else begin
+      denied_next = denied;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      denied <= '0;
+      denied_full <= 1'b0;
+    end else begin
+      denied <= denied_next;
+      denied_full <= denied_next == DENIED_LIMIT;
+    end
+  end
+
+  assign walker_force = walker_request & denied_full;
 
   // slot priority
   assign update_request = update_read_request | update_write_request;
   assign walker_request = walker_read_request | walker_write_request;
-  assign update_grant = ~lookup_request & update_request;
-  assign walker_grant = ~lookup_request & ~update_request & walker_request;
+  assign lookup_grant = lookup_request & ~walker_force;
+  assign update_grant = ~lookup_request & ~walker_force & update_request;
+  assign walker_grant = walker_force | (~lookup_request & ~update_request & walker_request);
 
   // enables
   assign tag_enable = lookup_request | update_request | walker_request;
-  assign data_enable = lookup_request | update_request | (walker_request & walker_clear);
-  assign write = ~lookup_request & (update_write_request | (~update_request & walker_write_request));
+  assign data_enable = lookup_grant | (update_request & ~walker_force) | (walker_request & walker_clear);
+  assign write = walker_force ? walker_write_request
+                              : ~lookup_request & (update_write_request | (~update_request & walker_write_request));
 
   // address
-  assign address = ({SET_WIDTH{lookup_request}} & lookup_set)
+  assign address = ({SET_WIDTH{lookup_grant}} & lookup_set)
                  | ({SET_WIDTH{update_grant}} & update_set)
                  | ({SET_WIDTH{walker_grant}} & walker_set);
 
   // write data is selected from the requests alone, since the macros ignore
   // it without a write and a clearing pass writes zeros
-  assign walker_data = walker_write_request & ~walker_clear & ~update_write_request;
+  assign update_write = update_write_request & ~walker_force;
+  assign walker_data = walker_write_request & ~walker_clear & ~update_write;
 
   for (genvar h = 0; h < HALVES; h++) begin : g_half
-    assign tag_wdata[h] = ({MACRO_WIDTH{update_write_request}} & update_tag_wdata[h])
+    assign tag_wdata[h] = ({MACRO_WIDTH{update_write}} & update_tag_wdata[h])
                         | ({MACRO_WIDTH{walker_data}} & walker_tag_wdata[h]);
-    assign data_wdata[h] = {MACRO_WIDTH{update_write_request}} & update_data_wdata[h];
+    assign data_wdata[h] = {MACRO_WIDTH{update_write}} & update_data_wdata[h];
   end
 
 endmodule
