--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -265,6 +265,7 @@
   longint slot_free[VAULTS][64];
   int line_owner[64];
   int credits[VAULTS];
+  int queued[VAULTS];
   int expected_count[COUNTERS];
   longint requests_vault[VAULTS];
   longint atomic_reads_seen;
@@ -283,6 +284,10 @@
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
@@ -351,6 +356,11 @@
 
   // stimulus of the generated cases
   logic [143:0] stim_mem[0:8191];
+  bit case_stalled[VAULTS];
+  int vault_shift_after;
+  link_flit_t case_flits[$];
+  logic [143:0] case_writes[$];
+  int case_write_at[$];
   logic [367:0] expect_mem[0:8191];
   logic [31:0] count_mem[0:COUNTERS-1];
 
@@ -555,6 +565,7 @@
     request.host_rule = obey_host_rule;
     request.packet = 32'(next_packet);
     next_packet++;
+    if (!expect_full) queued[int'((addr >> vault_shift) & 34'hF)]++;
     build_requests.push_back(request);
     return int'(request.packet);
   endfunction
@@ -819,6 +830,14 @@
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
@@ -1025,6 +1044,7 @@
       live[v].delete();
       outstanding[v] = 0;
       credits[v] = 0;
+      queued[v] = 0;
       for (int s = 0; s < 64; s++) begin
         slot_owner[v][s] = -1;
         slot_alloc[v][s] = 0;
@@ -1554,6 +1574,42 @@
     phase_before = cfg_phase;
   end
 
+  // after a joint reset whose pins rise in one cycle, the first clk_cfg edge is the 4th rising edge of clk_core and
+  // axi_arready is first offered at the 17th, counting the first edge at which both pins are high as the 1st
+  localparam int JOINT_FIRST_EDGE = 4;
+  localparam int JOINT_FIRST_READY = 17;
+  longint joint_release_cycle;
+  bit joint_pins_low;
+  bit joint_edge_seen;
+  bit joint_watch;
+
+  always @(posedge clk_core) if (started == STARTED) begin
+    if (rst_core_n === 1'b1 && rst_cfg_n === 1'b1 && joint_pins_low) begin
+      joint_release_cycle = cycle;
+      joint_watch = 1'b1;
+      joint_edge_seen = 1'b0;
+    end else if (rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1) begin
+      joint_watch = 1'b0;
+    end
+    joint_pins_low = rst_core_n !== 1'b1 && rst_cfg_n !== 1'b1;
+
+    // cfg_phase and axi_arready as they stood in the cycle that this edge ends
+    if (joint_watch) begin
+      if (!joint_edge_seen && cfg_phase === 1'b1) begin
+        joint_edge_seen = 1'b1;
+        if (cycle - joint_release_cycle + 1 != JOINT_FIRST_EDGE)
+          fail($sformatf("the first clk_cfg edge after a joint reset came at core edge %0d, expected %0d",
+                         cycle - joint_release_cycle + 1, JOINT_FIRST_EDGE));
+      end
+      if (axi_arready === 1'b1) begin
+        joint_watch = 1'b0;
+        if (cycle - joint_release_cycle + 1 != JOINT_FIRST_READY)
+          fail($sformatf("axi_arready was first offered at core edge %0d after a joint reset, expected %0d",
+                         cycle - joint_release_cycle + 1, JOINT_FIRST_READY));
+      end
+    end
+  end
+
   // responses held back by a master that is not ready: every write and every read gets its own response
   task automatic axi_held_responses(input logic [31:0] first_map, input logic [1:0] first_answer,
                                     input logic [31:0] second_map, input int hold_points);
@@ -1700,6 +1756,10 @@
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
@@ -1737,7 +1797,27 @@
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
@@ -1763,8 +1843,18 @@
       build_flit[build_count] = flit.data;
       build_count++;
       if (flit.eop) begin
-        if (state == 1 && build_count == open_lng) predict(open_number, 1'b0);
-        else emit_drop(open_number, (state == 1) ? DROP_MALFORMED : reason, build_count, 0);
+        if (state == 1 && build_count == open_lng) begin
+          // a vault without credits keeps every descriptor, so its queue refuses the 65th
+          vault = int'((build_flit[0][54:21] >> vault_shift) & 34'hF);
+          full = case_stalled[vault] && case_fill[vault] >= QUEUE_DEPTH;
+          if (!full) begin
+            case_fill[vault]++;
+            queued[vault]++;
+          end
+          predict(open_number, full);
+        end else begin
+          emit_drop(open_number, (state == 1) ? DROP_MALFORMED : reason, build_count, 0);
+        end
         state = 0;
       end else if (state == 1 && build_count == open_lng) begin
         state = 2;
@@ -1787,6 +1877,8 @@
       pending.push_back(record);
     end
 
+    // the flits after a register write wait in case_flits until play_case has made the write
+    case_flits.delete();
     foreach (staged[i]) begin
       flit = staged[i];
       flit.packet = 32'(int'(flit.packet) + next_packet);
@@ -1794,9 +1886,41 @@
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
@@ -2100,9 +2224,142 @@
       tracker_neighbours(phase, 0);
       tracker_neighbours(phase, 8);
     end
+    watchdog_cycles = cycle + 60000;
+    for (int entry = 0; entry < TRACKER_DEPTH; entry++)
+      for (int place = 0; place < 4; place++) tracker_places(entry, place);
+    for (int distance = 1; distance < 4; distance++)
+      for (int place = 0; place < 4; place++) tracker_distance(distance, place);
+    arrival_pairs();
     check_counters();
   endtask
 
+  // In every vault a write in the given prefetch place and a read of its block one to three places behind it, all
+  // queued behind a gate, so the read is in the prefetch when the write is granted and its hold comes from the overlaps
+  // that the queue keeps among its places.
+  task automatic tracker_distance(input int distance, input int place);
+    int gate[VAULTS];
+    int writer[VAULTS];
+    int reader[VAULTS];
+    int pads;
+    logic [33:0] addr;
+    for (int v = 0; v < VAULTS; v++) begin
+      addr = address(v, 1150, 0);
+      gate[v] = send(8'h20, addr);
+      hold_packet_credits[gate[v]] = 1'b1;
+      void'(send(8'h10, addr));
+      pads = (place - queued[v]) & 3;
+      for (int k = 0; k < pads; k++) void'(send(8'h10, address(v, 1160 + k, 0)));
+      addr = address(v, 1170, 32 * int'(urand(4)));
+      writer[v] = send(8'h20, addr);
+      hold_packet_credits[writer[v]] = 1'b1;
+      for (int k = 1; k < distance; k++) void'(send(8'h10, address(v, 1180 + k, 64)));
+      reader[v] = send(8'h10, addr);
+    end
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    foreach (gate[v]) release_credits(gate[v]);
+    wait_cycles(160);
+    for (int v = 0; v < VAULTS; v++) begin
+      if (issued_of(writer[v]) == 0) fail($sformatf("vault %0d: the write in prefetch place %0d was not issued", v, place));
+      if (issued_of(reader[v]) != 0)
+        fail($sformatf("vault %0d: a read %0d places behind a live write of its block left before the write retired", v,
+                       distance));
+    end
+    foreach (writer[v]) release_credits(writer[v]);
+    foreach (reader[v]) wait_issued(reader[v], 1, 200, "read after the write of its block retired");
+    release_all_credits();
+    wait_quiet(6000);
+  endtask
+
+  // a write and a read of its block sent to an idle vault, the read zero to three link cycles behind, so it reaches
+  // the prefetch before, in or after the cycle in which the write is granted, with the write in each place of the ring;
+  // each case twice, because the link clock's phase moves the arrival by a core cycle
+  task automatic arrival_pairs();
+    logic [33:0] addr;
+    int pads;
+    for (int v = 0; v < VAULTS; v++)
+      for (int place = 0; place < 4; place++)
+        for (int gap = 0; gap < 8; gap++) begin
+          pads = (place - queued[v]) & 3;
+          for (int k = 0; k < pads; k++) void'(send(8'h10, address(v, 1410 + k, 64)));
+          while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+          wait_cycles(12);
+          addr = address(v, 1400, 32 * int'(urand(4)));
+          void'(send(8'h20, addr));
+          void'(build_packet(8'h10, addr, gap / 2, '0, 1'b0, 16'hFFFF, 1'b0, 1'b1));
+          while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+          wait_cycles(8 + gap % 2);
+        end
+    wait_quiet(4000);
+  endtask
+
+  // In every vault a write takes the given tracker entry, the lower ones held by writes of other regions. Reads of the
+  // other three blocks of its region follow, twice, so the second three arrive after the entry is allocated, and
+  // must pass it. A read of its own block then waits at the head in the given prefetch place; the n-th packet of a
+  // vault since rst_core_n takes place n mod 4 of the ring. All are queued behind a gate, and at least one pad read
+  // goes ahead of it, so the read also comes up as the next packet when the one ahead of it leaves. A read of another
+  // region follows it, so the packets that arrive while it waits do not all overlap the write.
+  function automatic bit places_passed(input int writer, input int neighbours[$]);
+    if (issued_of(writer) == 0) return 1'b0;
+    foreach (neighbours[k]) if (issued_of(neighbours[k]) == 0) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic tracker_places(input int entry, input int place);
+    int gate[VAULTS];
+    int writer[VAULTS];
+    int reader[VAULTS];
+    int lower[VAULTS][$];
+    int neighbours[VAULTS][$];
+    int block;
+    int pads;
+    logic [33:0] addr;
+    for (int v = 0; v < VAULTS; v++) begin
+      addr = address(v, 1100, 0);
+      gate[v] = send(8'h20, addr);
+      hold_packet_credits[gate[v]] = 1'b1;
+      void'(send(8'h10, addr));
+      for (int k = 0; k < entry; k++) begin
+        lower[v].push_back(send(8'h20, address(v, 1110 + k, 0)));
+        hold_packet_credits[lower[v][k]] = 1'b1;
+      end
+      block = int'(urand(4));
+      addr = address(v, 1120, 32 * block);
+      writer[v] = send(8'h20, addr);
+      hold_packet_credits[writer[v]] = 1'b1;
+      for (int k = 0; k < 6; k++)
+        neighbours[v].push_back(send(8'h10, {addr[33:7], 7'(32 * ((block + 1 + k % 3) % 4) + 16 * int'(urand(2)))}));
+      pads = (place - queued[v] - 1) & 3;
+      if (pads == 0) pads = 4;
+      for (int k = 0; k < pads; k++) void'(send(8'h10, address(v, 1130 + k, 0)));
+      reader[v] = send(8'h10, addr);
+      void'(send(8'h10, address(v, 1140, 0)));
+    end
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    // the vaults go one at a time, so the read could be granted in the cycle after the one ahead of it leaves
+    for (int v = 0; v < VAULTS; v++) begin
+      release_credits(gate[v]);
+      for (int waited = 0; waited < 400 && !places_passed(writer[v], neighbours[v]); waited++) @(negedge clk_core);
+      wait_cycles(12);
+    end
+    wait_cycles(24);
+    for (int v = 0; v < VAULTS; v++) begin
+      if (issued_of(writer[v]) == 0) fail($sformatf("vault %0d: the write of tracker entry %0d was not issued", v, entry));
+      foreach (neighbours[v][k])
+        if (issued_of(neighbours[v][k]) == 0)
+          fail($sformatf("vault %0d: a read of another block of its region was held by the write of tracker entry %0d",
+                         v, entry));
+      if (issued_of(reader[v]) != 0)
+        fail($sformatf("vault %0d: a read in prefetch place %0d left past the live write of tracker entry %0d", v, place,
+                       entry));
+    end
+    foreach (writer[v]) release_credits(writer[v]);
+    foreach (reader[v]) wait_issued(reader[v], 1, 200, "read after the write of its block retired");
+    release_all_credits();
+    wait_quiet(6000);
+  endtask
+
   // eight vaults fill their trackers behind a gate, a read held by a write whose credit is held. the
   // reads queued behind the writes must pass them, and the reads of each write wait for its last retire while the
   // credits come back one at a time, out of order and across vaults. the pad reads move the queue places.
@@ -2617,6 +2874,44 @@
 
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
@@ -2711,6 +3006,29 @@
 
     credit_audit();
     check_counters();
+    credit_ceiling();
+  endtask
+
+  // every vault's counter brought to 63 and given one credit more, which is lost and counted; the vault then still
+  // holds 63 credits, so its reads leave
+  task automatic credit_ceiling();
+    int delay;
+    delay = 1;
+    for (int v = 0; v < VAULTS; v++)
+      for (int i = credits[v]; i <= CREDIT_MAX; i++) begin
+        inject(4'(v), 1'b0, 6'd0, delay);
+        delay++;
+      end
+    wait_cycles(delay + 10);
+    for (int v = 0; v < VAULTS; v++)
+      if (credits[v] != CREDIT_MAX) fail($sformatf("vault %0d holds %0d credits in the bench, expected %0d", v, credits[v],
+                                                   CREDIT_MAX));
+    for (int v = 0; v < VAULTS; v++) begin
+      void'(send(8'h10, address(v, 980, 0)));
+      void'(send(8'h11, address(v, 981, 32)));
+    end
+    wait_quiet(4000);
+    check_counters();
   endtask
 
   task automatic test_atomics();
@@ -2985,6 +3303,18 @@
     random_traffic(20, 8, 40, 40, 10, 10);
     wait_quiet(6000);
     check_counters();
+
+    // two more, asserted in one clk_cfg phase and held 10 and 11 core cycles, so the release falls in both phases of a
+    // divider that failed to stop
+    for (int hold = 10; hold < 12; hold++) begin
+      while (cfg_phase !== 1'b1) @(negedge clk_core);
+      assert_core_reset(1'b1);
+      wait_cycles(hold);
+      release_cfg_with_core = 1'b1;
+      release_core_reset();
+      wait_pool_full(400);
+    end
+    check_counters();
   endtask
 
   task automatic test_cfg();
@@ -3245,6 +3575,16 @@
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
@@ -3366,13 +3706,14 @@
     wait_quiet(20000);
     check_counters();
 
-    // each other vault drains a short backlog while its packets keep arriving, so descriptors reach its queue while
-    // the last stored one is being read
+    // each other vault drains a full queue while its packets keep arriving, as vault 4 does above. Once the queue has
+    // run down, descriptors reach it while the last stored one is being read, which a shorter backlog does not bring.
     for (int v = 0; v < VAULTS; v++) begin
       if (v == 4) continue;
       start_flits = flits_sent;
-      for (int i = 0; i < 100; i++) void'(send(8'h11, address(v, int'(urand(1 << 20)), 32 * int'(urand(4)))));
-      while (flits_sent < start_flits + 8) @(negedge clk_core);
+      for (int i = 0; i < 600; i++) void'(send(8'h11, address(v, int'(urand(1 << 20)), 32 * int'(urand(4)))));
+      while (flits_sent < start_flits + QUEUE_DEPTH) @(negedge clk_core);
+      wait_cycles(100);
       for (int i = 0; i < 48; i++) begin
         return_t entry;
         entry = '0;
@@ -3384,6 +3725,84 @@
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
@@ -3459,6 +3878,7 @@
       requests_vault[v] = 0;
       vault_credit_hold[v] = 1'b0;
       vault_line_hold[v] = 1'b0;
+      case_stalled[v] = 1'b0;
     end
     file_mode = 1'b0;
     next_packet = 0;
@@ -3477,12 +3897,15 @@
     axi_read_free = 1'b0;
     last_credit_cycle = 0;
     watch_vault = -1;
+    order_watch = 1'b0;
     credit_stream_vault = -1;
     release_cfg_with_core = 1'b0;
     for (int v = 0; v < VAULTS; v++) credit_at[v] = 0;
     quiet_waiting = 1'b0;
     joint_reset_cycle = 0;
     joint_reset_length = 0;
+    joint_pins_low = 1'b0;
+    joint_watch = 1'b0;
     purge_request = 1'b1;
     started = STARTED;
 
