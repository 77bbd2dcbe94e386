--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -16,7 +16,8 @@
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
   localparam int AXI_LIMIT = 400;
-  localparam logic [31:0] ID_VALUE = 32'h5652_5502;
+  localparam logic [31:0] ID_VALUE = 32'h5652_5503;
+  localparam logic [31:0] MAP_LOCK = 32'h8000_0000;
 
   logic clk_core;
   logic clk_lnk;
@@ -272,6 +273,7 @@
   bit file_mode;
   int next_packet;
   int vault_shift;
+  bit map_lock;
   bit predict_to_scratch;
   logic [127:0] memory[longint];
 
@@ -358,6 +360,7 @@
   logic [143:0] stim_mem[0:8191];
   bit case_stalled[VAULTS];
   int vault_shift_after;
+  bit map_lock_after;
   link_flit_t case_flits[$];
   logic [143:0] case_writes[$];
   int case_write_at[$];
@@ -1067,6 +1070,7 @@
     bound_due = 0;
     for (int i = 0; i < 8; i++) due_ring[i] = 0;
     vault_shift = 7;
+    map_lock = 1'b0;
     injected_credits.delete();
     injected_lines.delete();
   endfunction
@@ -1790,6 +1794,7 @@
     int vault;
     bit full;
     int shift_before;
+    bit lock_before;
     int case_fill[VAULTS];
     link_flit_t flit;
     link_flit_t staged[$];
@@ -1829,6 +1834,7 @@
     open_lng = 0;
     packet = next_packet;
     shift_before = vault_shift;
+    lock_before = map_lock;
     for (int v = 0; v < VAULTS; v++) case_fill[v] = 0;
     case_writes.delete();
     case_write_at.delete();
@@ -1841,10 +1847,13 @@
         if (answer !== stim_mem[i][49:48])
           fail($sformatf("case %s: the model answers %0d to the write of %h to %h with strobes %b, the bench %0d",
                          name, stim_mem[i][49:48], stim_mem[i][47:16], stim_mem[i][11:0], stim_mem[i][15:12], answer));
-        if (answer == OKAY && stim_mem[i][11:0] == 12'h004) vault_shift = int'(stim_mem[i][20:16]);
-        if (stim_mem[i][11:0] == 12'h004 && stim_mem[i][95:64] !== 32'(vault_shift))
-          fail($sformatf("case %s: the model reads VAULT_MAP as %0d after a write, the bench %0d", name,
-                         stim_mem[i][95:64], vault_shift));
+        if (answer == OKAY && stim_mem[i][11:0] == 12'h004) begin
+          vault_shift = int'(stim_mem[i][20:16]);
+          map_lock = stim_mem[i][15] && stim_mem[i][47];
+        end
+        if (stim_mem[i][11:0] == 12'h004 && stim_mem[i][95:64] !== (map_value(vault_shift, map_lock)))
+          fail($sformatf("case %s: the model reads VAULT_MAP as %h after a write, the bench %h", name,
+                         stim_mem[i][95:64], map_value(vault_shift, map_lock)));
         case_writes.push_back(stim_mem[i]);
         case_write_at.push_back(staged.size());
         continue;
@@ -1923,15 +1932,21 @@
     next_packet = packet;
     vault_shift_after = vault_shift;
     vault_shift = shift_before;
+    map_lock_after = map_lock;
+    map_lock = lock_before;
   endtask
 
+  function automatic logic [31:0] map_value(input int shift, input bit lock);
+    return {lock, 26'h0, 5'(shift)};
+  endfunction
+
   // response of a register write by the specification's rules, for the registers that the cases write
   function automatic logic [1:0] register_answer(input logic [11:0] offset, input logic [31:0] data,
                                                   input logic [3:0] strobe);
     logic [31:0] value;
     if (offset != 12'h004) return DECERR;
     for (int b = 0; b < 4; b++) value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : 8'h0;
-    if (!strobe[0] || value[31:5] != 27'h0 || value[4:0] < 5'd7 || value[4:0] > 5'd30) return SLVERR;
+    if (map_lock || !strobe[0] || value[30:5] != 26'h0 || value[4:0] < 5'd7 || value[4:0] > 5'd30) return SLVERR;
     return OKAY;
   endfunction
 
@@ -1945,13 +1960,17 @@
       axi_access(AXI_WRITE, case_writes[w][11:0], case_writes[w][47:16], case_writes[w][15:12], 1'b1, 32'h0,
                  case_writes[w][49:48]);
       read_register(case_writes[w][11:0], case_writes[w][95:64], OKAY);
-      if (case_writes[w][11:0] == 12'h004) vault_shift = int'(case_writes[w][68:64]);
+      if (case_writes[w][11:0] == 12'h004) begin
+        vault_shift = int'(case_writes[w][68:64]);
+        map_lock = case_writes[w][95];
+      end
       for (int i = case_write_at[w]; i < ((w + 1 < case_writes.size()) ? case_write_at[w + 1] : sent + case_flits.size());
            i++)
         link_queue.push_back(case_flits[i - sent]);
     end
-    if (vault_shift != vault_shift_after) fail($sformatf("case %s: VAULT_MAP ends at %0d, the bench predicted %0d", name,
-                                                         vault_shift, vault_shift_after));
+    if (vault_shift != vault_shift_after || map_lock != map_lock_after)
+      fail($sformatf("case %s: VAULT_MAP ends at %h, the bench predicted %h", name, map_value(vault_shift, map_lock),
+                     map_value(vault_shift_after, map_lock_after)));
   endtask
 
   task automatic check_case_counters(input string name);
@@ -3605,7 +3624,7 @@
       for (int index = 0; index < 4; index++) keep[8*index +: 8] = {8{strobe[index]}};
       shift = next_shift(shift);
       map_write((32'hDEAD_BE00 & ~keep) | 32'(shift), 4'(strobe), OKAY, shift);
-      for (int index = 5; index < 32; index++) begin
+      for (int index = 5; index < 31; index++) begin
         data = 32'(next_shift(shift)) | (32'd1 << index);
         if (keep[index]) begin
           map_write(data, 4'(strobe), SLVERR, shift);
@@ -3685,6 +3704,234 @@
     play_case("eco2_map_bytes");
     wait_quiet(6000);
     check_case_counters("eco2_map_bytes");
+
+    map_lock_run();
+  endtask
+
+  // rst_core_n alone, which clears MAP_LOCK and the map
+  task automatic map_reset();
+    assert_core_reset();
+    wait_cycles(10);
+    release_core_reset();
+    wait_pool_full(400);
+    read_register(12'h004, 32'd7, OKAY);
+  endtask
+
+  function automatic logic [31:0] strobe_keep(input int strobe);
+    logic [31:0] keep;
+    for (int index = 0; index < 4; index++) keep[8*index +: 8] = {8{strobe[index]}};
+    return keep;
+  endfunction
+
+  // while locked at shift, writes with every strobe pattern that ask for the next shift, with bit 31 clear and set
+  task automatic locked_writes(input int shift);
+    logic [31:0] asked;
+    asked = 32'(next_shift(shift));
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      map_write(asked, 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
+      map_write(MAP_LOCK | asked, 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
+      map_write((32'h7EAD_BE00 & ~strobe_keep(strobe)) | asked, 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
+    end
+    map_traffic(int'(asked));
+  endtask
+
+  // A locking write offered CUT_LEAD core cycles after a start, with rst_cfg_n falling `fall` cycles after that
+  // start. The master does not see the reset and holds the write until it is taken, then waits for the response.
+  localparam int CUT_LEAD = 6;
+
+  task automatic cut_lock_write(input logic [31:0] data, input int fall, output bit answered, output logic [1:0] response);
+    bit address_done;
+    bit data_done;
+    answered = 1'b0;
+    response = 2'b00;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    @(negedge clk_core);
+    fork
+      begin
+        wait_cycles(fall);
+        rst_cfg_n = 1'b0;
+        wait_cycles(10);
+        rst_cfg_n = 1'b1;
+      end
+      begin
+        wait_cycles(CUT_LEAD);
+        axi_awaddr = 12'h004;
+        axi_wdata = data;
+        axi_wstrb = 4'hF;
+        axi_awvalid = 1'b1;
+        axi_wvalid = 1'b1;
+        axi_bready = 1'b1;
+        for (int point = 0; !answered && point < 60; point++) begin
+          cfg_sample_point();
+          if (axi_bvalid === 1'b1 && address_done && data_done) begin
+            answered = 1'b1;
+            response = axi_bresp;
+          end
+          if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
+          if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
+          @(negedge clk_core);
+          if (address_done) axi_awvalid = 1'b0;
+          if (data_done) axi_wvalid = 1'b0;
+        end
+      end
+    join
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    axi_bready = 1'b0;
+    if (!(address_done && data_done))
+      fail($sformatf("the locking write cut %0d cycles after it was offered was not taken", fall - CUT_LEAD));
+  endtask
+
+  // The cut write may or may not have been applied and its response is lost, so the host reads VAULT_MAP before
+  // a retry. The read must show the map before or the locked map, and the retry must agree with it.
+  task automatic cut_lock_writes();
+    int lost;
+    int applied;
+    int shift;
+    bit answered;
+    logic [1:0] response;
+    logic [31:0] locked;
+    logic [31:0] read_back;
+    lost = 0;
+    applied = 0;
+    for (int fall = 0; fall < 18; fall++) begin
+      map_reset();
+      shift = 8 + fall;
+      locked = MAP_LOCK | 32'(shift);
+      cut_lock_write(locked, fall, answered, response);
+      axi_access(AXI_READ, 12'h004, 32'h0, 4'h0, 1'b0, 32'h0, OKAY);
+      read_back = axi_answer_data;
+      if (!axi_done || axi_answer !== OKAY) fail("the read of VAULT_MAP after a cut locking write did not complete with OKAY");
+      if (answered) begin
+        if (response !== OKAY || read_back !== locked)
+          fail($sformatf("a locking write answered %0d across rst_cfg_n, and VAULT_MAP reads %h, expected OKAY and %h",
+                         response, read_back, locked));
+        map_write(locked, 4'hF, SLVERR, locked);
+      end else if (read_back === locked) begin
+        lost++;
+        applied++;
+        map_write(locked, 4'hF, SLVERR, locked);
+      end else if (read_back === 32'd7) begin
+        lost++;
+        map_write(locked, 4'hF, OKAY, locked);
+      end else begin
+        fail($sformatf("VAULT_MAP reads %h after a locking write of %h was cut, expected it or 00000007", read_back,
+                       locked));
+      end
+      vault_shift = shift;
+      map_traffic(7);
+    end
+    $display("locking writes across rst_cfg_n: %0d of 18 lost their response, %0d of those were applied", lost, applied);
+    if (applied == 0 || applied == lost)
+      fail("the sweep did not cut both a locking write that was applied and one that was not");
+  endtask
+
+  // MAP_LOCK, bit 31 of VAULT_MAP: each case checks the response, the value read back and the requests that follow
+  task automatic map_lock_run();
+    int shift;
+    logic [31:0] data;
+
+    $display("map lock: ID");
+    read_register(12'h000, ID_VALUE, OKAY);
+
+    $display("map lock: set by a whole write, then refused writes of every strobe pattern");
+    map_reset();
+    map_write(MAP_LOCK | 32'd12, 4'hF, OKAY, MAP_LOCK | 32'd12);
+    vault_shift = 12;
+    map_traffic(7);
+    locked_writes(12);
+    write_register(12'h020, 32'h0, OKAY);
+    expected_count[4] = 0;
+    check_counters();
+
+    $display("map lock: bit 31 without byte 3 strobed");
+    map_reset();
+    shift = 7;
+    for (int strobe = 1; strobe < 8; strobe += 2) begin
+      data = (32'hFFFF_FF00 & ~strobe_keep(strobe)) | 32'(9 + strobe);
+      map_write(data, 4'(strobe), OKAY, 9 + strobe);
+      vault_shift = 9 + strobe;
+      map_traffic(shift);
+      shift = vault_shift;
+    end
+
+    $display("map lock: bit 31 with a value outside the range");
+    map_write(MAP_LOCK | 32'd5, 4'hF, SLVERR, shift);
+    map_write(MAP_LOCK | 32'd31, 4'hF, SLVERR, shift);
+    map_write(MAP_LOCK | 32'd6, 4'h9, SLVERR, shift);
+    map_write(MAP_LOCK | 32'h2C, 4'hF, SLVERR, shift);
+    map_write(MAP_LOCK | 32'h4000_000C, 4'hF, SLVERR, shift);
+    map_write(MAP_LOCK | 32'h0100_000C, 4'h9, SLVERR, shift);
+    map_write(MAP_LOCK | 32'h0000_400C, 4'h3, SLVERR, shift);
+    map_write(MAP_LOCK | 32'd12, 4'h8, SLVERR, shift);
+    map_write(MAP_LOCK | 32'd12, 4'hE, SLVERR, shift);
+    map_write(32'd10, 4'h1, OKAY, 10);
+    vault_shift = 10;
+    map_traffic(shift);
+
+    // the byte-write run's bit 31, with byte 3 strobed: each sets the lock and rst_core_n clears it
+    $display("map lock: bit 31 with each strobe pattern that holds bytes 0 and 3");
+    for (int strobe = 9; strobe < 16; strobe += 2) begin
+      shift = 19 + strobe;
+      if (shift > 30) shift -= 20;
+      data = (32'h00FF_FF00 & ~strobe_keep(strobe)) | MAP_LOCK | 32'(shift);
+      map_write(data, 4'(strobe), OKAY, MAP_LOCK | 32'(shift));
+      map_write(32'(next_shift(shift)), 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
+      vault_shift = shift;
+      map_traffic(7);
+      map_reset();
+    end
+
+    $display("map lock: a read whose handshake completes with the locking write's");
+    axi_read_addr = 12'h004;
+    axi_access(AXI_WRITE_READ, 12'h004, MAP_LOCK | 32'd13, 4'hF, 1'b1, MAP_LOCK | 32'd13, OKAY);
+    axi_read_addr = 12'h004;
+    axi_access(AXI_WRITE_READ, 12'h004, 32'd9, 4'h1, 1'b1, MAP_LOCK | 32'd13, SLVERR);
+    vault_shift = 13;
+    map_traffic(7);
+
+    $display("map lock: rst_cfg_n alone keeps it");
+    @(negedge clk_core);
+    rst_cfg_n = 1'b0;
+    wait_cycles(8);
+    axi_quiet_check = 1'b1;
+    wait_cycles(16);
+    axi_quiet_check = 1'b0;
+    rst_cfg_n = 1'b1;
+    read_register(12'h004, MAP_LOCK | 32'd13, OKAY);
+    map_write(32'd9, 4'h1, SLVERR, MAP_LOCK | 32'd13);
+    map_traffic(9);
+    map_write_after_reset(1'b0, 1'b1, 32'd10, 4'hF, SLVERR, MAP_LOCK | 32'd13);
+    map_traffic(10);
+
+    $display("map lock: rst_core_n clears it, and a locking write held through it sets it again");
+    map_write_after_reset(1'b1, 1'b0, MAP_LOCK | 32'd11, 4'hF, OKAY, MAP_LOCK | 32'd11);
+    vault_shift = 11;
+    map_traffic(7);
+    map_write(32'd12, 4'h1, SLVERR, MAP_LOCK | 32'd11);
+
+    $display("map lock: a divider restart");
+    map_write_after_reset(1'b1, 1'b1, MAP_LOCK | 32'd14, 4'h9, OKAY, MAP_LOCK | 32'd14);
+    vault_shift = 14;
+    map_traffic(7);
+    map_write(32'd15, 4'hF, SLVERR, MAP_LOCK | 32'd14);
+    map_reset();
+    map_write(32'd9, 4'hF, OKAY, 9);
+    vault_shift = 9;
+    map_traffic(7);
+
+    $display("map lock: locking writes cut by rst_cfg_n, read back before a retry");
+    cut_lock_writes();
+
+    $display("map lock: the model's writes between packets");
+    map_reset();
+    load_case("eco3_map_lock");
+    play_case("eco3_map_lock");
+    wait_quiet(6000);
+    check_case_counters("eco3_map_lock");
+    map_reset();
+    check_counters();
   endtask
 
   task automatic test_workload();
@@ -3983,6 +4230,7 @@
     file_mode = 1'b0;
     next_packet = 0;
     vault_shift = 7;
+    map_lock = 1'b0;
     predict_to_scratch = 1'b0;
     bound_enable = 1'b0;
     bound_armed = 1'b0;
@@ -4024,6 +4272,12 @@
       "resets": test_resets();
       "cfg": test_cfg();
       "cfg_bytes": test_cfg_bytes();
+      "map_lock": begin
+        default_switch();
+        bound_enable = 1'b1;
+        power_up();
+        map_lock_run();
+      end
       "workload": test_workload();
       "input_rate": test_input_rate();
       "single_vault": test_single_vault();
