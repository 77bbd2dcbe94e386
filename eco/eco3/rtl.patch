--- a/rtl/vru.sv
+++ b/rtl/vru.sv
@@ -255,6 +255,8 @@
   // configuration
   logic evt_crd_unexpected;
   logic evt_amo_unexpected;
+  logic map_lock_next;
+  logic map_lock_n;
 
   vru_cfg u_cfg (
     .clk_cfg            (clk_cfg),
@@ -289,7 +291,9 @@
     .evt_full_vault     (evt_full_vault),
     .evt_crd_unexpected (evt_crd_unexpected),
     .evt_amo_unexpected (evt_amo_unexpected),
-    .vault_shift        (vault_shift)
+    .vault_shift        (vault_shift),
+    .map_lock_next      (map_lock_next),
+    .map_lock_n         (map_lock_n)
   );
 
   // request side
@@ -530,20 +534,33 @@
   );
 
   // spare clusters
+  // The map lock of release 2.2 is the first flip-flop of the clk_core cluster nearest the range check, so that the
+  // layout's metal-only change and this RTL hold the same register.
+  localparam int MAP_LOCK_SPARE = 7;
+
+  logic [SPARE_CORE-1:0] spare_core_qn;
+
   for (genvar i = 0; i < SPARE_CORE; i++) begin : gen_spare_core
     vru_spare #(
-      .SLVT (1'b0)
+      .SLVT       (1'b0),
+      .FLOP0_USED (i == MAP_LOCK_SPARE)
     ) u_spare (
-      .clk (clk_core)
+      .clk      (clk_core),
+      .flop0_d  (i == MAP_LOCK_SPARE ? map_lock_next : 1'b0),
+      .flop0_qn (spare_core_qn[i])
     );
   end
 
+  assign map_lock_n = spare_core_qn[MAP_LOCK_SPARE];
+
   // SLVT among the tracker groups and the arbiter, so that one spare stage fits in the E1 loop's margin
   for (genvar i = 0; i < SPARE_LOOP; i++) begin : gen_spare_loop
     vru_spare #(
       .SLVT (1'b1)
     ) u_spare (
-      .clk (clk_core)
+      .clk      (clk_core),
+      .flop0_d  (1'b0),
+      .flop0_qn ()
     );
   end
 
@@ -553,7 +570,9 @@
     vru_spare #(
       .SLVT (1'b0)
     ) u_spare (
-      .clk (clk_lnk)
+      .clk      (clk_lnk),
+      .flop0_d  (1'b0),
+      .flop0_qn ()
     );
   end
 
@@ -561,7 +580,9 @@
     vru_spare #(
       .SLVT (1'b0)
     ) u_spare (
-      .clk (clk_cfg)
+      .clk      (clk_cfg),
+      .flop0_d  (1'b0),
+      .flop0_qn ()
     );
   end
 
--- a/rtl/vru_cfg.sv
+++ b/rtl/vru_cfg.sv
@@ -33,7 +33,9 @@
   input  logic [3:0]  evt_full_vault,
   input  logic        evt_crd_unexpected,
   input  logic        evt_amo_unexpected,
-  output logic [4:0]  vault_shift
+  output logic [4:0]  vault_shift,
+  output logic        map_lock_next,
+  input  logic        map_lock_n
 );
 
   localparam int COUNTERS = 6 + VAULTS;
@@ -203,11 +205,17 @@
       end
       if (cmd_valid && !cmd_write) begin
         axi_rresp <= response;
-        axi_rdata <= response == RESP_OKAY ? response_data : 32'd0;
+        axi_rdata <= response == RESP_OKAY ? response_data | {hit_map && map_lock, 31'd0} : 32'd0;
       end
     end
   end
 
+  // The map lock is a spare flip-flop of the top level, which holds its complement. Its read joins bit 31 inside
+  // the OKAY select of the read data, because the path into the response register is the block's tightest.
+  logic map_lock;
+
+  assign map_lock = !map_lock_n;
+
   // core side: a command is applied in the first clk_core cycle after the clk_cfg edge that launched it
   logic                apply;
   logic                hit_id;
@@ -232,7 +240,8 @@
     end
   end
 
-  // a VAULT_MAP write needs byte 0 only, and bytes that are not strobed count as zero in the range check
+  // a VAULT_MAP write needs byte 0 only, bytes that are not strobed count as zero in the range check, and bit 31
+  // is the lock, outside the range check
   logic [31:0] map_data;
 
   for (genvar b = 0; b < 4; b++) begin : gen_map_byte
@@ -240,7 +249,7 @@
   end
 
   assign hit_any = hit_id || hit_map || hit_counter != '0;
-  assign map_legal = cmd_strb[0] && map_data[31:5] == '0 && map_data[4:0] >= VAULT_SHIFT_MIN && map_data[4:0] <= VAULT_SHIFT_MAX;
+  assign map_legal = cmd_strb[0] && !map_lock && map_data[30:5] == '0 && map_data[4:0] >= VAULT_SHIFT_MIN && map_data[4:0] <= VAULT_SHIFT_MAX;
   assign refused = cmd_write && (hit_id || (hit_map ? !map_legal : cmd_strb != 4'hF));
 
   // revision byte of ID from tie cells
@@ -287,6 +296,9 @@
     end
   end
 
+  // map lock, set with VAULT_SHIFT and cleared by the core reset alone
+  assign map_lock_next = rst_core_n && (map_lock || (write_apply && hit_map && cmd_strb[3] && cmd_data[31]));
+
   // error counters, events registered first
   logic [COUNTERS-1:0] event_q;
   logic [VAULTS-1:0]   full_vault;
--- a/rtl/vru_pkg.sv
+++ b/rtl/vru_pkg.sv
@@ -69,7 +69,7 @@
   localparam logic [11:0] REG_CRD_UNEXPECTED = 12'h020;
   localparam logic [11:0] REG_AMO_UNEXPECTED = 12'h024;
   localparam logic [11:0] REG_DROP_FULL = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h5652_5502;
+  localparam logic [31:0] ID_VALUE = 32'h5652_5503;
   localparam logic [4:0] VAULT_SHIFT_RESET = 5'd7;
   localparam logic [4:0] VAULT_SHIFT_MIN = 5'd7;
   localparam logic [4:0] VAULT_SHIFT_MAX = 5'd30;
--- a/rtl/vru_spare.sv
+++ b/rtl/vru_spare.sv
@@ -1,14 +1,18 @@
 module vru_spare #(
-  parameter bit SLVT = 1'b0
+  parameter bit SLVT = 1'b0,
+  parameter bit FLOP0_USED = 1'b0
 ) (
-  input logic clk
+  input  logic clk,
+  input  logic flop0_d,
+  output logic flop0_qn
 );
 
   logic low;
   logic high;
   logic gated_clk;
 
-  // Inputs are tied low and outputs left open until a metal change uses a cell. The clock gate is always
+  // Inputs are tied low and outputs left open until a metal change uses a cell. A used first flop takes its D
+  // input from the top level. The clock gate is always
   // enabled, so that the clock tree balances the flops behind it like any other sink.
   if (SLVT) begin : gen_cells
     TIELOx1_ASAP7_75t_SL u_tie_lo (
@@ -92,8 +96,8 @@
 
     DFFHQNx1_ASAP7_75t_SL u_flop0 (
       .CLK (gated_clk),
-      .D   (low),
-      .QN  ()
+      .D   (FLOP0_USED ? flop0_d : low),
+      .QN  (flop0_qn)
     );
 
     DFFHQNx1_ASAP7_75t_SL u_flop1 (
@@ -184,8 +188,8 @@
 
     DFFHQNx1_ASAP7_75t_R u_flop0 (
       .CLK (gated_clk),
-      .D   (low),
-      .QN  ()
+      .D   (FLOP0_USED ? flop0_d : low),
+      .QN  (flop0_qn)
     );
 
     DFFHQNx1_ASAP7_75t_R u_flop1 (
