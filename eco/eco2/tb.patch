--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -283,6 +283,10 @@
   } issue_t;
   issue_t issue_log[$];
   int watch_vault;
+  bit order_watch;
+  int order_vault[$];
+  bit order_write_back[$];
+  int order_backlog[$];
   longint freed_at[int];
   longint credit_at[VAULTS];
   int credit_stream_vault;
@@ -351,6 +355,11 @@
 
   // stimulus of the generated cases
   logic [143:0] stim_mem[0:8191];
+  bit case_stalled[VAULTS];
+  int vault_shift_after;
+  link_flit_t case_flits[$];
+  logic [143:0] case_writes[$];
+  int case_write_at[$];
   logic [367:0] expect_mem[0:8191];
   logic [31:0] count_mem[0:COUNTERS-1];
 
@@ -819,6 +828,14 @@
     if (trace) $display("%0d request %s be %h", cycle, where, req_be);
     requests_seen++;
     requests_vault[vault]++;
+    if (order_watch) begin
+      int backlog;
+      backlog = QUEUE_DEPTH;
+      for (int v = 0; v < VAULTS; v++) if (expect_queue[v].size() < backlog) backlog = expect_queue[v].size();
+      order_vault.push_back(vault);
+      order_write_back.push_back(write_back);
+      order_backlog.push_back(backlog);
+    end
 
     if (write_back) begin
       found = -1;
@@ -1700,6 +1717,10 @@
     int reason;
     int open_number;
     int open_lng;
+    int vault;
+    bit full;
+    int shift_before;
+    int case_fill[VAULTS];
     link_flit_t flit;
     link_flit_t staged[$];
     record_t record;
@@ -1737,7 +1758,27 @@
     open_number = 0;
     open_lng = 0;
     packet = next_packet;
+    shift_before = vault_shift;
+    for (int v = 0; v < VAULTS; v++) case_fill[v] = 0;
+    case_writes.delete();
+    case_write_at.delete();
     for (int i = 0; i < flit_count; i++) begin
+      // a register write between packets: the bench's own rule against the model's response
+      if (stim_mem[i][131]) begin
+        logic [1:0] answer;
+        answer = register_answer(stim_mem[i][11:0], stim_mem[i][47:16], stim_mem[i][15:12]);
+        if (state != 0) fail($sformatf("case %s: register write inside a packet", name));
+        if (answer !== stim_mem[i][49:48])
+          fail($sformatf("case %s: the model answers %0d to the write of %h to %h with strobes %b, the bench %0d",
+                         name, stim_mem[i][49:48], stim_mem[i][47:16], stim_mem[i][11:0], stim_mem[i][15:12], answer));
+        if (answer == OKAY && stim_mem[i][11:0] == 12'h004) vault_shift = int'(stim_mem[i][20:16]);
+        if (stim_mem[i][11:0] == 12'h004 && stim_mem[i][95:64] !== 32'(vault_shift))
+          fail($sformatf("case %s: the model reads VAULT_MAP as %0d after a write, the bench %0d", name,
+                         stim_mem[i][95:64], vault_shift));
+        case_writes.push_back(stim_mem[i]);
+        case_write_at.push_back(staged.size());
+        continue;
+      end
       flit = '0;
       flit.gap = stim_mem[i][143:136];
       flit.spend = stim_mem[i][135:132];
@@ -1763,8 +1804,15 @@
       build_flit[build_count] = flit.data;
       build_count++;
       if (flit.eop) begin
-        if (state == 1 && build_count == open_lng) predict(open_number, 1'b0);
-        else emit_drop(open_number, (state == 1) ? DROP_MALFORMED : reason, build_count, 0);
+        if (state == 1 && build_count == open_lng) begin
+          // a vault without credits keeps every descriptor, so its queue refuses the 65th
+          vault = int'((build_flit[0][54:21] >> vault_shift) & 34'hF);
+          full = case_stalled[vault] && case_fill[vault] >= QUEUE_DEPTH;
+          if (!full) case_fill[vault]++;
+          predict(open_number, full);
+        end else begin
+          emit_drop(open_number, (state == 1) ? DROP_MALFORMED : reason, build_count, 0);
+        end
         state = 0;
       end else if (state == 1 && build_count == open_lng) begin
         state = 2;
@@ -1787,6 +1835,8 @@
       pending.push_back(record);
     end
 
+    // the flits after a register write wait in case_flits until play_case has made the write
+    case_flits.delete();
     foreach (staged[i]) begin
       flit = staged[i];
       flit.packet = 32'(int'(flit.packet) + next_packet);
@@ -1794,9 +1844,41 @@
         flit.host_rule = info[int'(flit.packet)].cls != 2'(CLS_DROPPED);
         flit.vault = info[int'(flit.packet)].vault;
       end
-      link_queue.push_back(flit);
+      if (case_write_at.size() == 0 || i < case_write_at[0]) link_queue.push_back(flit);
+      else case_flits.push_back(flit);
     end
     next_packet = packet;
+    vault_shift_after = vault_shift;
+    vault_shift = shift_before;
+  endtask
+
+  // response of a register write by the specification's rules, for the registers that the cases write
+  function automatic logic [1:0] register_answer(input logic [11:0] offset, input logic [31:0] data,
+                                                  input logic [3:0] strobe);
+    logic [31:0] value;
+    if (offset != 12'h004) return DECERR;
+    for (int b = 0; b < 4; b++) value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : 8'h0;
+    if (!strobe[0] || value[31:5] != 27'h0 || value[4:0] < 5'd7 || value[4:0] > 5'd30) return SLVERR;
+    return OKAY;
+  endfunction
+
+  // each register write of a case once the traffic before it has drained, then the flits behind it
+  task automatic play_case(input string name);
+    int sent;
+    sent = case_write_at.size() > 0 ? case_write_at[0] : 0;
+    for (int w = 0; w < case_writes.size(); w++) begin
+      while (link_queue.size() != 0) @(negedge clk_core);
+      wait_quiet(6000);
+      axi_access(AXI_WRITE, case_writes[w][11:0], case_writes[w][47:16], case_writes[w][15:12], 1'b1, 32'h0,
+                 case_writes[w][49:48]);
+      read_register(case_writes[w][11:0], case_writes[w][95:64], OKAY);
+      if (case_writes[w][11:0] == 12'h004) vault_shift = int'(case_writes[w][68:64]);
+      for (int i = case_write_at[w]; i < ((w + 1 < case_writes.size()) ? case_write_at[w + 1] : sent + case_flits.size());
+           i++)
+        link_queue.push_back(case_flits[i - sent]);
+    end
+    if (vault_shift != vault_shift_after) fail($sformatf("case %s: VAULT_MAP ends at %0d, the bench predicted %0d", name,
+                                                         vault_shift, vault_shift_after));
   endtask
 
   task automatic check_case_counters(input string name);
@@ -2617,6 +2699,44 @@
 
     counter_sweep();
     full_count_carry(10, 32'h1_0002);
+    full_drop_chunks();
+  endtask
+
+  // the model's queue-full drops of writes whose last flit takes chunk slot 1, 2 or 3, from a reset in which vaults
+  // 13 to 15 get no credits, so their queues fill; the credits follow once the whole case is sent
+  task automatic full_drop_chunks();
+    for (int v = 13; v < VAULTS; v++) begin
+      credit_init[v] = 0;
+      case_stalled[v] = 1'b1;
+    end
+    assert_core_reset();
+    wait_cycles(10);
+    release_core_reset();
+    wait_pool_full(400);
+
+    // packet numbers start again, because the records carry 16 bits of them and the carry run passes 65,535
+    next_packet = 0;
+    info.delete();
+    issued_count.delete();
+    first_issue.delete();
+    last_issue.delete();
+    freed_at.delete();
+    load_case("eco2_full_drops");
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    for (int v = 13; v < VAULTS; v++) begin
+      case_stalled[v] = 1'b0;
+      for (int i = 0; i < 24; i++) begin
+        return_t entry;
+        entry = '0;
+        entry.packet = 32'hFFFF_FFFF;
+        entry.vault = 4'(v);
+        entry.due = 64'(cycle);
+        credit_queue.push_back(entry);
+      end
+    end
+    wait_quiet(8000);
+    check_case_counters("eco2_full_drops");
   endtask
 
   // every vault's credit counter against the bench's count after mixed traffic: with returns and lines held, each
@@ -3245,6 +3365,16 @@
     map_write_after_reset(1'b1, 1'b1, 32'h0000_0405, 4'h3, SLVERR, 7);
     map_traffic(14);
     check_counters();
+
+    // the model's byte writes between packets, from a reset
+    assert_core_reset();
+    wait_cycles(10);
+    release_core_reset();
+    wait_pool_full(400);
+    load_case("eco2_map_bytes");
+    play_case("eco2_map_bytes");
+    wait_quiet(6000);
+    check_case_counters("eco2_map_bytes");
   endtask
 
   task automatic test_workload();
@@ -3384,6 +3514,84 @@
       wait_quiet(4000);
     end
     check_counters();
+
+    round_robin_order();
+  endtask
+
+  // Every vault holds a backlog of one-request reads with atomics among them, queued behind a read held by a write
+  // whose credit is held. The sixteen retires come one a cycle. While every vault has an eligible head, the heads
+  // must then be granted in one fixed order of all 16 vaults, repeated, and the write-backs granted between them
+  // must not move it.
+  task automatic round_robin_order();
+    localparam int BACKLOG = 22;
+    localparam int RAMP = 2 * VAULTS;
+    int gate[VAULTS];
+    int window_end;
+    int heads[$];
+    int backs;
+    int backs_in_window;
+    longint seen;
+    for (int v = 0; v < VAULTS; v++) credit_init[v] = 8;
+    assert_core_reset();
+    wait_cycles(10);
+    release_core_reset();
+    wait_pool_full(400);
+    line_latency_min = 20;
+    line_latency_max = 60;
+    for (int v = 0; v < VAULTS; v++) begin
+      gate[v] = send(8'h20, address(v, 1190, 0));
+      hold_packet_credits[gate[v]] = 1'b1;
+      void'(send(8'h10, address(v, 1190, 0)));
+    end
+    foreach (gate[v]) wait_issued(gate[v], 1, 600, "write ahead of the round-robin backlog");
+    seen = requests_seen;
+    for (int i = 0; i < BACKLOG; i++)
+      for (int v = 0; v < VAULTS; v++)
+        if ((i + v) % 7 == 3) void'(send_atomic(8'h40 + 8'(urand(4)), address(v, 1200 + i, 16 * int'(urand(8))),
+                                                {urand64(), urand64()}));
+        else void'(send(8'h11, address(v, 1200 + i, 32 * int'(urand(4)))));
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    if (requests_seen != seen) fail("a packet left past a read held by a live write of its block");
+    order_watch = 1'b1;
+    order_vault.delete();
+    order_write_back.delete();
+    order_backlog.delete();
+    foreach (gate[v]) release_credits(gate[v]);
+    wait_quiet(6000);
+    order_watch = 1'b0;
+
+    // the window starts once every gate has retired and ends when a vault runs short of queued requests
+    backs = 0;
+    backs_in_window = 0;
+    window_end = -1;
+    foreach (order_vault[i]) begin
+      if (order_write_back[i]) begin
+        backs++;
+        if (heads.size() > RAMP && window_end < 0) backs_in_window++;
+        continue;
+      end
+      if (window_end < 0 && order_backlog[i] < 2) window_end = heads.size();
+      heads.push_back(order_vault[i]);
+    end
+    if (window_end < 0) window_end = heads.size();
+    $display("round robin: %0d head grants, %0d in the window, %0d write-backs, %0d of them in the window", heads.size(),
+             window_end - RAMP, backs, backs_in_window);
+    for (int i = RAMP; i < RAMP + VAULTS && i < heads.size(); i++)
+      for (int j = RAMP; j < i; j++)
+        if (heads[i] == heads[j]) begin
+          fail($sformatf("round robin: vault %0d granted twice among 16 head grants from grant %0d", heads[i], RAMP));
+          break;
+        end
+    for (int i = RAMP + VAULTS; i < window_end; i++)
+      if (heads[i] != heads[i - VAULTS]) begin
+        fail($sformatf("round robin: head grant %0d went to vault %0d, the order before gives vault %0d", i, heads[i],
+                       heads[i - VAULTS]));
+        break;
+      end
+    if (window_end < RAMP + 4 * VAULTS) fail($sformatf("the round-robin window holds only %0d head grants", window_end - RAMP));
+    if (backs_in_window == 0) fail("no write-back was granted inside the round-robin window");
+    check_counters();
   endtask
 
   // run selection
@@ -3459,6 +3667,7 @@
       requests_vault[v] = 0;
       vault_credit_hold[v] = 1'b0;
       vault_line_hold[v] = 1'b0;
+      case_stalled[v] = 1'b0;
     end
     file_mode = 1'b0;
     next_packet = 0;
@@ -3477,6 +3686,7 @@
     axi_read_free = 1'b0;
     last_credit_cycle = 0;
     watch_vault = -1;
+    order_watch = 1'b0;
     credit_stream_vault = -1;
     release_cfg_with_core = 1'b0;
     for (int v = 0; v < VAULTS; v++) credit_at[v] = 0;
