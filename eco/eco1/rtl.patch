--- a/rtl/vru_cfg.sv
+++ b/rtl/vru_cfg.sv
@@ -232,9 +232,16 @@
     end
   end
 
+  // a VAULT_MAP write needs byte 0 only, and bytes that are not strobed count as zero in the range check
+  logic [31:0] map_data;
+
+  for (genvar b = 0; b < 4; b++) begin : gen_map_byte
+    assign map_data[8*b +: 8] = cmd_strb[b] ? cmd_data[8*b +: 8] : 8'd0;
+  end
+
   assign hit_any = hit_id || hit_map || hit_counter != '0;
-  assign map_legal = cmd_data[31:5] == '0 && cmd_data[4:0] >= VAULT_SHIFT_MIN && cmd_data[4:0] <= VAULT_SHIFT_MAX;
-  assign refused = cmd_write && (hit_id || cmd_strb != 4'hF || (hit_map && !map_legal));
+  assign map_legal = cmd_strb[0] && map_data[31:5] == '0 && map_data[4:0] >= VAULT_SHIFT_MIN && map_data[4:0] <= VAULT_SHIFT_MAX;
+  assign refused = cmd_write && (hit_id || (hit_map ? !map_legal : cmd_strb != 4'hF));
 
   always_comb begin
     read_data = '0;
--- a/rtl/vru_pkg.sv
+++ b/rtl/vru_pkg.sv
@@ -63,7 +63,7 @@
   localparam logic [11:0] REG_CRD_UNEXPECTED = 12'h020;
   localparam logic [11:0] REG_AMO_UNEXPECTED = 12'h024;
   localparam logic [11:0] REG_DROP_FULL = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h5652_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5652_5502;
   localparam logic [4:0] VAULT_SHIFT_RESET = 5'd7;
   localparam logic [4:0] VAULT_SHIFT_MIN = 5'd7;
   localparam logic [4:0] VAULT_SHIFT_MAX = 5'd30;
