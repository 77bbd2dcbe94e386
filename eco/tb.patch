--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
   localparam int AXI_LIMIT = 400;
+  localparam logic [31:0] ID_VALUE = 32'h5652_5502;
 
   logic clk_core;
   logic clk_lnk;
@@ -1594,7 +1595,7 @@
     if (write_answers != 2 || read_answers != 1)
       fail($sformatf("two writes and a read behind held responses gave %0d write and %0d read responses",
                      write_answers, read_answers));
-    else if (answers[0] !== first_answer || answers[1] !== OKAY || read_data !== 32'h5652_5501)
+    else if (answers[0] !== first_answer || answers[1] !== OKAY || read_data !== ID_VALUE)
       fail($sformatf("held responses: writes answered %0d and %0d, expected %0d and %0d, read gave %h", answers[0],
                      answers[1], first_answer, OKAY, read_data));
     @(negedge clk_core);
@@ -2576,7 +2577,7 @@
         for (int i = 0; i < 6; i++) begin
           axi_access(AXI_READ, 12'h000, 32'h0, 4'h0, 1'b0, 32'h0, 2'b00);
           if (!axi_done) break;
-          if (axi_answer_data !== 32'h5652_5501) fail("ID register read wrong around rst_cfg_n");
+          if (axi_answer_data !== ID_VALUE) fail("ID register read wrong around rst_cfg_n");
         end
       end
       begin
@@ -2652,11 +2653,11 @@
     credit_init[14] = CREDIT_MAX;
     bound_enable = 1'b1;
     power_up();
-    read_register(12'h000, 32'h5652_5501, 2'b00);
+    read_register(12'h000, ID_VALUE, 2'b00);
     read_register(12'h004, 32'd7, 2'b00);
     axi_read_addr = 12'h004;
     axi_access(AXI_READ_PAIR, 12'h000, 32'h0, 4'h0, 1'b0, 32'h0, 2'b00);
-    if (!axi_done || axi_answer_data !== 32'h5652_5501 || axi_second_data !== 32'd7)
+    if (!axi_done || axi_answer_data !== ID_VALUE || axi_second_data !== 32'd7)
       fail($sformatf("back-to-back reads of ID and VAULT_MAP gave %h and %h", axi_answer_data, axi_second_data));
     axi_held_responses(32'd5, SLVERR, 32'd11, 6);
     read_register(12'h004, 32'd11, OKAY);
@@ -2674,13 +2675,13 @@
     write_register(12'h004, 32'd10, 2'b00);
     read_register(12'h004, 32'd10, 2'b00);
     axi_read_addr = 12'h000;
-    axi_access(AXI_WRITE_READ, 12'h004, 32'd13, 4'hF, 1'b1, 32'h5652_5501, 2'b00);
+    axi_access(AXI_WRITE_READ, 12'h004, 32'd13, 4'hF, 1'b1, ID_VALUE, 2'b00);
     read_register(12'h004, 32'd13, 2'b00);
     axi_read_addr = 12'h004;
     axi_data_delay = 1;
     axi_access(AXI_WRITE_READ, 12'h014, 32'h0, 4'hF, 1'b1, 32'd13, 2'b00);
     axi_address_delay = 1;
-    axi_access(AXI_WRITE, 12'h004, 32'd12, 4'h7, 1'b1, 32'h0, SLVERR);
+    axi_access(AXI_WRITE, 12'h004, 32'd12, 4'h7, 1'b1, 32'h0, OKAY);
     write_register(12'h004, 32'd12, 2'b00);
     read_register(12'h004, 32'd12, 2'b00);
     vault_shift = 12;
@@ -2691,8 +2692,8 @@
     write_register(12'h004, 32'd31, 2'b10);
     write_register(12'h004, 32'h2C, 2'b10);
     read_register(12'h004, 32'd12, 2'b00);
-    axi_access(AXI_WRITE, 12'h004, 32'd8, 4'h3, 1'b1, 32'h0, 2'b10);
-    read_register(12'h004, 32'd12, 2'b00);
+    axi_access(AXI_WRITE, 12'h004, 32'd8, 4'h3, 1'b1, 32'h0, 2'b00);
+    read_register(12'h004, 32'd8, 2'b00);
 
     write_register(12'h004, 32'd30, 2'b00);
     vault_shift = 30;
@@ -2705,7 +2706,7 @@
 
     // refused writes to mapped registers, and offsets outside the map
     write_register(12'h000, 32'h0, SLVERR);
-    read_register(12'h000, 32'h5652_5501, OKAY);
+    read_register(12'h000, ID_VALUE, OKAY);
     read_register(12'h005, 32'h0, DECERR);
     read_register(12'h008, 32'h0, DECERR);
     read_register(12'h012, 32'h0, DECERR);
@@ -2744,6 +2745,167 @@
     check_counters();
   endtask
 
+  function automatic int next_shift(input int shift);
+    return (shift >= 30) ? 7 : shift + 1;
+  endfunction
+
+  task automatic map_write(input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected,
+                           input int map);
+    axi_access(AXI_WRITE, 12'h004, data, strobe, 1'b1, 32'h0, expected);
+    read_register(12'h004, 32'(map), OKAY);
+  endtask
+
+  // a read and a write to every vault, each at an address that the previous map gives to another vault
+  task automatic map_traffic(input int previous);
+    logic [33:0] addr;
+    for (int v = 0; v < VAULTS; v++)
+      for (int kind = 0; kind < 2; kind++) begin
+        addr = address(v, int'(urand(1 << 20)), 32 * int'(urand(4)));
+        for (int attempt = 0; attempt < 64 && addr[previous +: 4] == 4'(v); attempt++)
+          addr = address(v, int'(urand(1 << 20)), 32 * int'(urand(4)));
+        if (addr[previous +: 4] == 4'(v))
+          fail($sformatf("no address of vault %0d moves away from shift %0d", v, previous));
+        void'(send((kind == 0) ? 8'h11 : 8'h21, addr));
+      end
+    wait_quiet(6000);
+  endtask
+
+  // The master offers the write from the moment rst_cfg_n is high, through rst_core_n, so the port takes it
+  // in its first ready clk_cfg cycle after the reset.
+  task automatic map_write_after_reset(input bit core, input bit cfg, input logic [31:0] data, input logic [3:0] strobe,
+                                       input logic [1:0] expected, input int map);
+    if (core) begin
+      assert_core_reset(cfg);
+    end else begin
+      @(negedge clk_core);
+      rst_cfg_n = 1'b0;
+    end
+    wait_cycles(8);
+    axi_quiet_check = 1'b1;
+    fork
+      begin
+        wait (rst_cfg_n === 1'b1);
+        axi_access(AXI_WRITE, 12'h004, data, strobe, 1'b1, 32'h0, expected);
+      end
+      begin
+        wait_cycles(16);
+        axi_quiet_check = 1'b0;
+        if (core) begin
+          release_cfg_with_core = cfg;
+          release_core_reset();
+        end else begin
+          @(negedge clk_core);
+          rst_cfg_n = 1'b1;
+        end
+      end
+    join
+    read_register(12'h004, 32'(map), OKAY);
+    if (core) wait_pool_full(400);
+  endtask
+
+  task automatic test_cfg_bytes();
+    logic [31:0] keep;
+    logic [31:0] data;
+    int shift;
+    default_switch();
+    bound_enable = 1'b1;
+    power_up();
+    read_register(12'h000, ID_VALUE, OKAY);
+    read_register(12'h004, 32'd7, OKAY);
+
+    // byte 0 alone
+    map_write(32'h0000_000C, 4'h1, OKAY, 12);
+    vault_shift = 12;
+    map_traffic(7);
+    map_write(32'h0000_0005, 4'h1, SLVERR, 12);
+    map_write(32'h0000_001F, 4'h1, SLVERR, 12);
+    shift = 12;
+    for (int value = 0; value < 32; value++) begin
+      if (value >= 7 && value <= 30) begin
+        shift = value;
+        map_write(32'hA5C3_7E00 | 32'(value), 4'h1, OKAY, shift);
+      end else begin
+        map_write(32'hA5C3_7E00 | 32'(value), 4'h1, SLVERR, shift);
+      end
+    end
+
+    // every strobe pattern with byte 0: a set bit above bit 4 refuses the write only when its byte is strobed
+    for (int strobe = 1; strobe < 16; strobe += 2) begin
+      for (int index = 0; index < 4; index++) keep[8*index +: 8] = {8{strobe[index]}};
+      shift = next_shift(shift);
+      map_write((32'hDEAD_BE00 & ~keep) | 32'(shift), 4'(strobe), OKAY, shift);
+      for (int index = 5; index < 32; index++) begin
+        data = 32'(next_shift(shift)) | (32'd1 << index);
+        if (keep[index]) begin
+          map_write(data, 4'(strobe), SLVERR, shift);
+        end else begin
+          shift = next_shift(shift);
+          map_write(data, 4'(strobe), OKAY, shift);
+        end
+      end
+    end
+
+    // without byte 0 nothing is written
+    for (int strobe = 0; strobe < 16; strobe += 2) begin
+      map_write(32'(next_shift(shift)), 4'(strobe), SLVERR, shift);
+      map_write(32'hDEAD_BE00 | 32'(next_shift(shift)), 4'(strobe), SLVERR, shift);
+    end
+
+    // the next packets take the map of a partial write
+    map_write(32'd9, 4'hF, OKAY, 9);
+    map_write(32'hBEEF_0017, 4'h3, OKAY, 23);
+    vault_shift = 23;
+    map_traffic(9);
+    map_write(32'hFF00_0010, 4'h7, OKAY, 16);
+    vault_shift = 16;
+    map_traffic(23);
+    map_write(32'h0000_0105, 4'h1, SLVERR, 16);
+    map_write(32'h6900_001B, 4'h9, SLVERR, 16);
+    map_write(32'h00C3_C31B, 4'h9, OKAY, 27);
+    vault_shift = 27;
+    map_traffic(16);
+
+    // the other registers keep the rule of four strobes
+    inject(4'd3, 1'b1, 6'd2, 1);
+    inject(4'd3, 1'b1, 6'd4, 2);
+    inject_line(6'd5, 1);
+    void'(send(8'h11, address(2, 9, 'h70)));
+    wait_quiet(2000);
+    check_counters();
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      axi_access(AXI_WRITE, 12'h000, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
+      axi_access(AXI_WRITE, 12'h014, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
+      axi_access(AXI_WRITE, 12'h020, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
+      axi_access(AXI_WRITE, 12'h024, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
+    end
+    for (int i = 0; i < COUNTERS; i++) begin
+      axi_access(AXI_WRITE, counter_offset(i), 32'h0, 4'h7, 1'b1, 32'h0, SLVERR);
+      axi_access(AXI_WRITE, counter_offset(i), 32'h0, 4'hE, 1'b1, 32'h0, SLVERR);
+    end
+    write_register(12'h000, 32'h0, SLVERR);
+    read_register(12'h000, ID_VALUE, OKAY);
+    read_register(12'h004, 32'd27, OKAY);
+    check_counters();
+    write_register(12'h020, 32'h0, OKAY);
+    expected_count[4] = 0;
+    check_counters();
+
+    // a byte write in the first clk_cfg cycle after each reset
+    map_write_after_reset(1'b1, 1'b0, 32'h7E7E_7E0B, 4'h1, OKAY, 11);
+    vault_shift = 11;
+    map_traffic(7);
+    map_write_after_reset(1'b1, 1'b0, 32'h0000_001F, 4'h1, SLVERR, 7);
+    map_write(32'd20, 4'hF, OKAY, 20);
+    map_write_after_reset(1'b0, 1'b1, 32'h5500_000D, 4'h5, OKAY, 13);
+    map_write_after_reset(1'b0, 1'b1, 32'h0000_0006, 4'h1, SLVERR, 13);
+    map_write_after_reset(1'b1, 1'b1, 32'h00FF_FF0E, 4'h9, OKAY, 14);
+    vault_shift = 14;
+    map_traffic(7);
+    map_write_after_reset(1'b1, 1'b1, 32'h0000_0405, 4'h3, SLVERR, 7);
+    map_traffic(14);
+    check_counters();
+  endtask
+
   task automatic test_workload();
     longint start_cycle;
     longint start_requests;
@@ -2970,6 +3132,7 @@
       "atomics": test_atomics();
       "resets": test_resets();
       "cfg": test_cfg();
+      "cfg_bytes": test_cfg_bytes();
       "workload": test_workload();
       "input_rate": test_input_rate();
       "single_vault": test_single_vault();
