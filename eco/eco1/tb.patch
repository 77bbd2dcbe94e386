--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
   localparam int AXI_LIMIT = 400;
+  localparam logic [31:0] ID_VALUE = 32'h5652_5502;
 
   logic clk_core;
   logic clk_lnk;
@@ -1534,6 +1535,25 @@
     end
   end
 
+  // cfg_phase runs on through every reset but a joint one of rst_core_n and rst_cfg_n, and is low in that one
+  // The divider needs a few core cycles to restart after a joint reset, so the check resumes 8 cycles later.
+  localparam int PHASE_RESTART = 8;
+  longint joint_reset_cycle;
+  int joint_reset_length;
+  logic phase_before;
+
+  always @(negedge clk_core) if (started == STARTED) begin
+    joint_reset_length = (rst_core_n !== 1'b1 && rst_cfg_n !== 1'b1) ? joint_reset_length + 1 : 0;
+    if (joint_reset_length > RESET_SYNC + 2 && cfg_phase !== 1'b0)
+      fail($sformatf("cfg_phase is %b %0d core cycles into a joint reset", cfg_phase, joint_reset_length));
+    if (joint_reset_length > 0)
+      joint_reset_cycle = cycle;
+    else if (cycle > joint_reset_cycle + PHASE_RESTART && cfg_phase === phase_before)
+      fail($sformatf("cfg_phase stayed %b for two core cycles outside a joint reset, rst_core_n %b rst_cfg_n %b",
+                     cfg_phase, rst_core_n, rst_cfg_n));
+    phase_before = cfg_phase;
+  end
+
   // responses held back by a master that is not ready: every write and every read gets its own response
   task automatic axi_held_responses(input logic [31:0] first_map, input logic [1:0] first_answer,
                                     input logic [31:0] second_map, input int hold_points);
@@ -1594,7 +1614,7 @@
     if (write_answers != 2 || read_answers != 1)
       fail($sformatf("two writes and a read behind held responses gave %0d write and %0d read responses",
                      write_answers, read_answers));
-    else if (answers[0] !== first_answer || answers[1] !== OKAY || read_data !== 32'h5652_5501)
+    else if (answers[0] !== first_answer || answers[1] !== OKAY || read_data !== ID_VALUE)
       fail($sformatf("held responses: writes answered %0d and %0d, expected %0d and %0d, read gave %h", answers[0],
                      answers[1], first_answer, OKAY, read_data));
     @(negedge clk_core);
@@ -1863,6 +1883,77 @@
     wait_quiet(6000);
   endtask
 
+  // packets cut while the chunks below theirs are held by queued writes, and writes that take the freed chunks at
+  // once, so a wrong chunk freed by the cut overwrites a queued write's payload before it leaves
+  task automatic chunk_cuts();
+    int gate[2];
+    int sizes[6];
+    int fillers[6];
+    int vault;
+    sizes = '{2, 2, 4, 8, 16, 16};
+    fillers = '{1, 2, 3, 1, 2, 3};
+    for (int g = 0; g < 2; g++) begin
+      gate[g] = send(8'h20, address(1 + g, 820, 0));
+      hold_packet_credits[gate[g]] = 1'b1;
+      void'(send(8'h10, address(1 + g, 820, 0)));
+    end
+    foreach (gate[g]) wait_issued(gate[g], 1, 600, "write ahead of the cut packets");
+    vault = 0;
+    for (int round = 0; round < 6; round++) begin
+      for (int i = 0; i < sizes[round]; i++) begin
+        void'(send(8'h27, address(1 + vault, 830 + 8 * round + i, 0)));
+        vault = 1 - vault;
+      end
+      send_cut(8'h27, 3, 821, 8);
+      for (int i = 0; i < fillers[round]; i++) begin
+        void'(send(8'h20, address(1 + vault, 880 + 4 * round + i, 16 * int'(urand(8)))));
+        vault = 1 - vault;
+      end
+    end
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    foreach (gate[g]) release_credits(gate[g]);
+    wait_quiet(8000);
+  endtask
+
+  // the link's whole pool spent on writes of one chunk each, all queued, so every chunk of the buffer is in use
+  // The link then breaks its token rule with writes that find no chunk. Their tokens are debited here once they are
+  // sent, because the block returns the flits it drops.
+  task automatic buffer_full(input int overflows);
+    int gate[VAULTS];
+    int packet;
+    longint seen;
+    for (int v = 0; v < VAULTS; v++) begin
+      gate[v] = send(8'h20, address(v, 840, 0));
+      hold_packet_credits[gate[v]] = 1'b1;
+    end
+    foreach (gate[v]) wait_issued(gate[v], 1, 600, "write ahead of the buffer fill");
+    for (int waited = 0; pool != TOKENS; waited++) begin
+      if (waited == 400) fail($sformatf("the link holds %0d tokens before the buffer fill", pool));
+      @(negedge clk_core);
+    end
+    seen = requests_seen;
+    for (int i = 0; i < TOKENS / 2; i++) void'(send(8'h20, address(i % VAULTS, 840, 16 * int'(urand(2)))));
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(60);
+    if (pool != 0) fail($sformatf("the link holds %0d tokens with the buffer full", pool));
+    if (requests_seen != seen) fail("a write left past a live write of its block");
+    for (int i = 0; i < overflows; i++) begin
+      packet = next_packet;
+      next_packet++;
+      build_flit[0] = {payload64(), make_header(8'h20, 4'd2, 9'(packet), address(i % VAULTS, 841, 0), 9'h0)};
+      build_flit[1] = {payload64(), payload64()};
+      emit_drop(packet, DROP_OVERFLOW, 2, 0);
+      send_flits(packet, 2, 0, 1'b1);
+      while (link_queue.size() != 0) @(negedge clk_core);
+      pool -= 2;
+    end
+    while (link_queue.size() != 0) @(negedge clk_core);
+    wait_cycles(20);
+    foreach (gate[v]) release_credits(gate[v]);
+    wait_quiet(8000);
+  endtask
+
   task automatic test_mix();
     default_switch();
     credit_latency_min = 2;
@@ -1873,6 +1964,8 @@
     for (int v = 0; v < VAULTS; v++) credit_init[v] = 0;
     power_up();
     buffer_fill();
+    chunk_cuts();
+    buffer_full(4);
     random_traffic(1000, 3, 40, 30, 10, 20);
     wait_quiet(20000);
     check_counters();
@@ -2003,6 +2096,10 @@
       tracker_pairs(phase, 0);
       tracker_pairs(phase, 8);
     end
+    for (int phase = 0; phase < 4; phase++) begin
+      tracker_neighbours(phase, 0);
+      tracker_neighbours(phase, 8);
+    end
     check_counters();
   endtask
 
@@ -2145,6 +2242,54 @@
     wait_quiet(6000);
   endtask
 
+  // writes each followed by reads of the other blocks of their region, queued behind a gate in eight vaults. a read
+  // that shares only the region of a live write is not held, and a read of the write's own block waits for it. with
+  // the gate, the writes take every tracker entry
+  task automatic tracker_neighbours(input int phase, input int first_vault);
+    localparam int GROUP = 8;
+    localparam int WRITES = TRACKER_DEPTH - 1;
+    int gate[GROUP];
+    int writes[GROUP][WRITES];
+    int others[GROUP][3 * WRITES];
+    int own[GROUP][WRITES];
+    logic [33:0] write_addr[GROUP][WRITES];
+    logic [33:0] addr;
+    int block;
+    for (int slot = 0; slot < GROUP; slot++) begin
+      addr = address(first_vault + slot, 750, 0);
+      gate[slot] = send(8'h20, addr);
+      hold_packet_credits[gate[slot]] = 1'b1;
+      void'(send(8'h10, addr));
+      for (int pad = 0; pad < (phase + slot) % 4; pad++) void'(send(8'h10, address(first_vault + slot, 751, 64)));
+    end
+    for (int w = 0; w < WRITES; w++)
+      for (int slot = 0; slot < GROUP; slot++) begin
+        block = (w + phase) % 4;
+        write_addr[slot][w] = address(first_vault + slot, 760 + w, 32 * block);
+        writes[slot][w] = send(8'h20, write_addr[slot][w]);
+        hold_packet_credits[writes[slot][w]] = 1'b1;
+        for (int k = 1; k < 4; k++)
+          others[slot][3 * w + k - 1] = send(8'h10, {write_addr[slot][w][33:7], 7'(32 * ((block + k) % 4))});
+      end
+    for (int w = 0; w < WRITES; w++)
+      for (int slot = 0; slot < GROUP; slot++) own[slot][w] = send(8'h10, write_addr[slot][w]);
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    for (int slot = 0; slot < GROUP; slot++) release_credits(gate[slot]);
+    wait_cycles(400);
+    for (int slot = 0; slot < GROUP; slot++) begin
+      for (int i = 0; i < 3 * WRITES; i++)
+        if (issued_of(others[slot][i]) != 1)
+          fail($sformatf("vault %0d: a read was held by the live write %0d of another block of its region",
+                         first_vault + slot, i / 3));
+      for (int w = 0; w < WRITES; w++)
+        if (issued_of(own[slot][w]) != 0)
+          fail($sformatf("vault %0d: a read left before the live write of its block", first_vault + slot));
+    end
+    release_all_credits();
+    wait_quiet(6000);
+  endtask
+
   // independent packets of one vault must not be held. the requests of one write leave one every three core
   // cycles, and every other request follows the previous one in the next cycle, because the next packet was
   // compared a cycle ahead. a packet whose only overlap is an entry that retired earlier may cost one more cycle,
@@ -2292,6 +2437,142 @@
     check_counters();
   endtask
 
+  // packets that the parser drops at once, framed here, because the builder only makes packets that keep the rules
+  // They are queued only while the builder is idle, so their records stay in link order.
+  function automatic void send_flits(input int packet, input int count, input int spend, input bit last_eop);
+    link_flit_t flit;
+    for (int k = 0; k < count; k++) begin
+      flit = '0;
+      flit.spend = (k == 0) ? 4'(spend) : 4'h0;
+      flit.sop = (k == 0);
+      flit.eop = last_eop && (k == count - 1);
+      flit.data = build_flit[k];
+      flit.first = (k == 0);
+      flit.packet = 32'(packet);
+      link_queue.push_back(flit);
+    end
+  endfunction
+
+  task automatic wait_builder();
+    while (build_requests.size() != 0 || link_queue.size() > 20) @(negedge clk_core);
+  endtask
+
+  // a read header with a reserved bit set
+  task automatic send_malformed(input int vault);
+    int packet;
+    wait_builder();
+    packet = next_packet;
+    next_packet++;
+    build_flit[0] = {payload64(), make_header(8'h10, 4'd1, 9'(packet), address(vault, 900, 0), 9'h100)};
+    build_count = 1;
+    predict(packet, 1'b0);
+    send_flits(packet, 1, 1, 1'b1);
+  endtask
+
+  // the first flits of a write without its eop, cut by the next sop
+  task automatic send_cut(input logic [7:0] cmd, input int vault, input int region, input int flits);
+    int packet;
+    int size;
+    int lng;
+    int cls;
+    logic [1:0] operation;
+    wait_builder();
+    decode(cmd, size, lng, cls, operation);
+    packet = next_packet;
+    next_packet++;
+    build_flit[0] = {payload64(), make_header(cmd, 4'(lng), 9'(packet), address(vault, region, 0), 9'h0)};
+    for (int k = 1; k < flits; k++) build_flit[k] = {payload64(), payload64()};
+    emit_drop(packet, DROP_CUT, lng, vault);
+    send_flits(packet, flits, lng, 1'b0);
+  endtask
+
+  // queue-full drops of each vault, behind queues filled as in queue_fill
+  task automatic full_drops(input int first_vault, input int count, input int drops[COUNTERS]);
+    int gate[$];
+    int most;
+    logic [7:0] cmd;
+    for (int v = first_vault; v < first_vault + count; v++) begin
+      gate.push_back(send(8'h20, address(v, 810, 0)));
+      hold_packet_credits[gate[v - first_vault]] = 1'b1;
+    end
+    foreach (gate[i]) wait_issued(gate[i], 1, 600, "write ahead of the queue-full drops");
+    for (int i = 0; i < QUEUE_DEPTH; i++)
+      for (int v = first_vault; v < first_vault + count; v++) void'(send(8'h10, address(v, 810, 0)));
+    most = 0;
+    for (int v = first_vault; v < first_vault + count; v++) if (drops[6 + v] > most) most = drops[6 + v];
+    for (int i = 0; i < most; i++)
+      for (int v = first_vault; v < first_vault + count; v++)
+        if (i < drops[6 + v]) begin
+          cmd = (i % 8 == 7) ? random_command(0, 6, 1, 1) : 8'h10;
+          void'(build_packet(cmd, address(v, 811, random_offset(cmd)), 0, '0, 1'b0, 16'(urand64()), 1'b1, 1'b0));
+          while (build_requests.size() > 20) @(negedge clk_core);
+        end
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(40);
+    foreach (gate[i]) release_credits(gate[i]);
+    wait_quiet(6000);
+  endtask
+
+  // the given number of events for every counter
+  task automatic counter_events(input int events[COUNTERS]);
+    for (int i = 0; i < events[DROP_MALFORMED]; i++) send_malformed(i % VAULTS);
+    for (int i = 0; i < events[DROP_BOUNDARY]; i++) void'(send(8'h11, address(i % VAULTS, 902, 'h70)));
+    for (int i = 0; i < events[DROP_CUT]; i++) send_cut(8'h20, i % VAULTS, 903, 1);
+    void'(send(8'h10, address(0, 904, 0)));
+    wait_quiet(6000);
+    for (int i = 0; i < events[4]; i++) inject(4'(i % VAULTS), 1'b1, 6'd5, 1);
+    for (int i = 0; i < events[5]; i++) inject_line(6'(i), 1);
+    wait_cycles(events[4] + events[5] + 20);
+    full_drops(0, 7, events);
+    full_drops(7, 7, events);
+    full_drops(14, 2, events);
+    buffer_full(events[DROP_OVERFLOW]);
+  endtask
+
+  // every counter carried out of its first byte, and cleared with its first byte full, in two passes so that each
+  // counter takes both; each ends at a value of its own, so a read of the wrong counter shows
+  task automatic counter_sweep();
+    int events[COUNTERS];
+    logic [31:0] cleared;
+    watchdog_cycles = cycle + 120000;
+    for (int parity = 0; parity < 2; parity++) begin
+      for (int i = 0; i < COUNTERS; i++) begin
+        write_register(counter_offset(i), 32'h0, OKAY);
+        expected_count[i] = 0;
+      end
+      check_counters();
+      for (int i = 0; i < COUNTERS; i++) events[i] = 255;
+      counter_events(events);
+      check_counters();
+      for (int i = parity; i < COUNTERS; i += 2) begin
+        write_register(counter_offset(i), 32'hFFFF_FFFF, OKAY);
+        expected_count[i] = 0;
+      end
+      for (int i = 0; i < COUNTERS; i++) events[i] = 1 + i;
+      counter_events(events);
+      check_counters();
+    end
+
+    // a clear of AMO_UNEXPECTED with a line return in every core cycle, read one clk_cfg cycle later as in the cfg run
+    for (int i = 0; i < 100; i++) inject_line(6'(i), 1);
+    wait_cycles(8);
+    axi_read_addr = 12'h024;
+    axi_read_free = 1'b1;
+    axi_access(AXI_WRITE_READ, 12'h024, 32'h0, 4'hF, 1'b1, 32'h0, OKAY);
+    axi_read_free = 1'b0;
+    cleared = axi_answer_data;
+    wait_cycles(120);
+    if (cleared > 32'd16 || cleared == 32'd0 || cleared[0])
+      fail($sformatf("AMO_UNEXPECTED reads %0d after a clear with an event in every core cycle; an even count from 2 was expected",
+                     cleared));
+
+    for (int i = 0; i < COUNTERS; i++) begin
+      write_register(counter_offset(i), 32'(i), OKAY);
+      expected_count[i] = 0;
+    end
+    check_counters();
+  endtask
+
   task automatic test_drops();
     int full_packets[$];
     default_switch();
@@ -2334,9 +2615,49 @@
     expected_count[6 + 15] = 0;
     check_counters();
 
+    counter_sweep();
     full_count_carry(10, 32'h1_0002);
   endtask
 
+  // every vault's credit counter against the bench's count after mixed traffic: with returns and lines held, each
+  // vault takes an atomic read (two credits) and then reads until its credits run out
+  task automatic credit_audit();
+    int expected[VAULTS];
+    int reads[VAULTS];
+    longint issued_before[VAULTS];
+    int left;
+    random_traffic(240, 8, 50, 20, 5, 25);
+    wait_quiet(8000);
+    for (int v = 0; v < VAULTS; v++) begin
+      vault_credit_hold[v] = 1'b1;
+      vault_line_hold[v] = 1'b1;
+      issued_before[v] = requests_vault[v];
+      left = credits[v];
+      expected[v] = 0;
+      if (left >= 2) begin
+        expected[v] = 1;
+        left -= 2;
+      end
+      expected[v] += left;
+      reads[v] = credits[v] + 2;
+    end
+    for (int v = 0; v < VAULTS; v++) void'(send_atomic(8'h40, address(v, 960, 0), {64'd1, 64'd1}));
+    for (int i = 0; i < QUEUE_DEPTH - 2; i++)
+      for (int v = 0; v < VAULTS; v++)
+        if (i < reads[v]) void'(send(8'h10, address(v, 961 + i, 0)));
+    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
+    wait_cycles(200);
+    for (int v = 0; v < VAULTS; v++)
+      if (requests_vault[v] - issued_before[v] != expected[v])
+        fail($sformatf("vault %0d issued %0d requests with its returns held, expected %0d from its credits",
+                       v, requests_vault[v] - issued_before[v], expected[v]));
+    for (int v = 0; v < VAULTS; v++) begin
+      vault_credit_hold[v] = 1'b0;
+      vault_line_hold[v] = 1'b0;
+    end
+    wait_quiet(8000);
+  endtask
+
   task automatic test_credits();
     int reads[$];
     int atomics[2];
@@ -2387,6 +2708,9 @@
     write_register(12'h020, 32'h0, 2'b00);
     expected_count[4] = 0;
     check_counters();
+
+    credit_audit();
+    check_counters();
   endtask
 
   task automatic test_atomics();
@@ -2396,6 +2720,7 @@
     logic [33:0] addr;
     logic [127:0] line;
     longint reads_before;
+    int probe[VAULTS];
     default_switch();
     credit_latency_max = 30;
     line_latency_min = 4;
@@ -2459,6 +2784,23 @@
     inject_line(6'd17, 2);
     wait_cycles(20);
     check_counters();
+
+    // reads of every vault pass while every line waits for its return
+    hold_all_lines = 1'b1;
+    reads_before = atomic_reads_seen;
+    for (int i = 0; i < 64; i++) void'(send_atomic(8'h40, address(i % VAULTS, 320 + i, 0), {64'd3, 64'd4}));
+    for (int waited = 0; atomic_reads_seen - reads_before < 64; waited++) begin
+      @(negedge clk_core);
+      if (waited > 3000) begin
+        fail($sformatf("only %0d atomic reads issued with 64 lines free", atomic_reads_seen - reads_before));
+        break;
+      end
+    end
+    for (int v = 0; v < VAULTS; v++) probe[v] = send(8'h11, address(v, 400, 32));
+    for (int v = 0; v < VAULTS; v++) wait_issued(probe[v], 1, 400, "read while every line is taken");
+    hold_all_lines = 1'b0;
+    foreach (line_queue[i]) line_queue[i].hold = 1'b0;
+    wait_quiet(6000);
   endtask
 
   task automatic test_resets();
@@ -2576,7 +2918,7 @@
         for (int i = 0; i < 6; i++) begin
           axi_access(AXI_READ, 12'h000, 32'h0, 4'h0, 1'b0, 32'h0, 2'b00);
           if (!axi_done) break;
-          if (axi_answer_data !== 32'h5652_5501) fail("ID register read wrong around rst_cfg_n");
+          if (axi_answer_data !== ID_VALUE) fail("ID register read wrong around rst_cfg_n");
         end
       end
       begin
@@ -2652,11 +2994,11 @@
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
@@ -2674,13 +3016,13 @@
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
@@ -2691,8 +3033,8 @@
     write_register(12'h004, 32'd31, 2'b10);
     write_register(12'h004, 32'h2C, 2'b10);
     read_register(12'h004, 32'd12, 2'b00);
-    axi_access(AXI_WRITE, 12'h004, 32'd8, 4'h3, 1'b1, 32'h0, 2'b10);
-    read_register(12'h004, 32'd12, 2'b00);
+    axi_access(AXI_WRITE, 12'h004, 32'd8, 4'h3, 1'b1, 32'h0, 2'b00);
+    read_register(12'h004, 32'd8, 2'b00);
 
     write_register(12'h004, 32'd30, 2'b00);
     vault_shift = 30;
@@ -2705,7 +3047,7 @@
 
     // refused writes to mapped registers, and offsets outside the map
     write_register(12'h000, 32'h0, SLVERR);
-    read_register(12'h000, 32'h5652_5501, OKAY);
+    read_register(12'h000, ID_VALUE, OKAY);
     read_register(12'h005, 32'h0, DECERR);
     read_register(12'h008, 32'h0, DECERR);
     read_register(12'h012, 32'h0, DECERR);
@@ -2744,6 +3086,167 @@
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
@@ -2831,6 +3334,7 @@
     longint start_requests;
     longint window;
     longint first_request;
+    longint start_flits;
     default_switch();
     credit_latency_min = 8;
     credit_latency_max = 8;
@@ -2861,6 +3365,25 @@
     if (requests_seen - start_requests != window) fail("a single vault of 32-byte reads missed a grant in the window");
     wait_quiet(20000);
     check_counters();
+
+    // each other vault drains a short backlog while its packets keep arriving, so descriptors reach its queue while
+    // the last stored one is being read
+    for (int v = 0; v < VAULTS; v++) begin
+      if (v == 4) continue;
+      start_flits = flits_sent;
+      for (int i = 0; i < 100; i++) void'(send(8'h11, address(v, int'(urand(1 << 20)), 32 * int'(urand(4)))));
+      while (flits_sent < start_flits + 8) @(negedge clk_core);
+      for (int i = 0; i < 48; i++) begin
+        return_t entry;
+        entry = '0;
+        entry.packet = 32'hFFFF_FFFF;
+        entry.vault = 4'(v);
+        entry.due = 64'(cycle);
+        credit_queue.push_back(entry);
+      end
+      wait_quiet(4000);
+    end
+    check_counters();
   endtask
 
   // run selection
@@ -2958,6 +3481,8 @@
     release_cfg_with_core = 1'b0;
     for (int v = 0; v < VAULTS; v++) credit_at[v] = 0;
     quiet_waiting = 1'b0;
+    joint_reset_cycle = 0;
+    joint_reset_length = 0;
     purge_request = 1'b1;
     started = STARTED;
 
@@ -2970,6 +3495,7 @@
       "atomics": test_atomics();
       "resets": test_resets();
       "cfg": test_cfg();
+      "cfg_bytes": test_cfg_bytes();
       "workload": test_workload();
       "input_rate": test_input_rate();
       "single_vault": test_single_vault();
