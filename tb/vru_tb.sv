module vru_tb;
  import vru_tb_pkg::*;

  // block facts the bench relies on
  localparam int TRACKER_DEPTH = 6;
  localparam int RESET_SYNC = 2;
  localparam int TOKENS = 512;
  localparam int CREDIT_MAX = 63;
  localparam int QUEUE_DEPTH = 64;
  localparam int VAULTS = 16;
  localparam int COUNTERS = 22;
  localparam int TOKEN_BOUND = 4;
  localparam int DRAIN_CYCLES = 64;
  localparam int ADVERTISE_DELAY = RESET_SYNC + DRAIN_CYCLES + 1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int AXI_LIMIT = 400;
  localparam logic [31:0] ID_VALUE = 32'h5652_5503;
  localparam logic [31:0] MAP_LOCK = 32'h8000_0000;

  logic clk_core;
  logic clk_lnk;
  logic rst_core_n;
  logic rst_lnk_n;
  logic rst_cfg_n;
  logic lnk_valid;
  logic lnk_sop;
  logic lnk_eop;
  logic [127:0] lnk_data;
  logic [2:0] tok_count;
  logic req_valid;
  logic [3:0] req_vault;
  logic [1:0] req_kind;
  logic [28:0] req_addr;
  logic [31:0] req_be;
  logic [255:0] req_data;
  logic [8:0] req_tag;
  logic [5:0] req_id;
  logic crd_valid;
  logic [3:0] crd_vault;
  logic crd_retire;
  logic [5:0] crd_id;
  logic amo_valid;
  logic [5:0] amo_line;
  logic [127:0] amo_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic cfg_phase;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vru dut (
    .clk_lnk(clk_lnk),
    .rst_lnk_n(rst_lnk_n),
    .lnk_valid(lnk_valid),
    .lnk_sop(lnk_sop),
    .lnk_eop(lnk_eop),
    .lnk_data(lnk_data),
    .tok_count(tok_count),
    .req_valid(req_valid),
    .req_vault(req_vault),
    .req_kind(req_kind),
    .req_addr(req_addr),
    .req_be(req_be),
    .req_data(req_data),
    .req_tag(req_tag),
    .req_id(req_id),
    .crd_valid(crd_valid),
    .crd_vault(crd_vault),
    .crd_retire(crd_retire),
    .crd_id(crd_id),
    .amo_valid(amo_valid),
    .amo_line(amo_line),
    .amo_data(amo_data),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cfg_phase(cfg_phase),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control; the models wait for the marker, because the netlist runs fill every variable at random
  localparam logic [31:0] STARTED = 32'h5EED_0B1E;
  logic [31:0] started;
  string test_name;
  int seed;
  int max_errors;
  bit trace;
  int errors;
  longint cycle;
  longint watchdog_cycles;
  longint flits_sent;
  longint requests_seen;
  longint write_backs_seen;
  logic [63:0] random_state;
  logic [63:0] payload_state;
  logic [63:0] switch_state;

  function automatic void finish_run();
    $display("test %s: %0d flits sent, %0d requests checked, %0d write-backs, %0d core cycles", test_name,
             flits_sent, requests_seen, write_backs_seen, cycle);
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    $display("MISMATCH at cycle %0d (%0t): %s", cycle, $time, message);
    errors++;
    if (errors >= max_errors) finish_run();
  endfunction

  function automatic int unsigned urand(input int unsigned range);
    random_state = xorshift(random_state);
    return (range == 0) ? 0 : int'(random_state[47:16] % range);
  endfunction

  function automatic logic [63:0] urand64();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // the builder and the switch draw from streams of their own, so a run repeats in every simulator
  function automatic logic [63:0] payload64();
    payload_state = xorshift(payload_state);
    return payload_state;
  endfunction

  function automatic int unsigned switch_rand(input int unsigned range);
    switch_state = xorshift(switch_state);
    return (range == 0) ? 0 : int'(switch_state[47:16] % range);
  endfunction

  // clocks
  int core_ps;
  int lnk_ps;
  int lnk_offset_ps;
  real period_ns;

  initial begin
    clk_core = 1'b0;
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_ps = int'(period_ns * 1000.0);
    #1;
    forever begin
      #((core_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #((core_ps - core_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_lnk = 1'b0;
    #0.5;
    lnk_ps = 800;
    lnk_offset_ps = 137;
    if (test_name == "input_rate") begin
      lnk_ps = core_ps;
      lnk_offset_ps = core_ps / 3;
    end
    #(lnk_offset_ps / 1000.0);
    forever begin
      #((lnk_ps / 2) / 1000.0);
      clk_lnk = 1'b1;
      #((lnk_ps - lnk_ps / 2) / 1000.0);
      clk_lnk = 1'b0;
    end
  end

  always @(posedge clk_core) if (started == STARTED) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("MISMATCH at cycle %0d: watchdog, test %s still running", cycle, test_name);
      errors++;
      finish_run();
    end
  end

  // reset state as the bench sees it
  bit in_core_reset;
  longint core_assert_cycle;
  longint core_release_cycle;
  longint advertise_start;
  longint release_at;
  bit judge;

  // link model
  link_flit_t link_queue[$];
  build_request_t build_requests[$];
  int pool;
  bit pool_full_seen;
  bit link_wait_full;
  bit link_stop;
  int gap_count;
  bit head_paid;
  int open_packet;
  int open_sent;
  int outstanding[VAULTS];
  bit host_rule;
  longint link_idle_for_tokens;
  bit link_reset_armed;
  int link_reset_packet;
  int link_reset_after;
  int link_reset_length;
  int link_reset_count;
  bit link_reset_resend;
  bit drain_after_core_reset;

  // scoreboard
  record_t expect_queue[VAULTS][$];
  record_t write_back_queue[VAULTS][$];
  record_t pending[$];
  record_t scratch[$];
  packet_info_t info[int];
  longint issued_count[int];
  longint first_issue[int];
  longint last_issue[int];
  int live[VAULTS][$];
  int slot_owner[VAULTS][64];
  longint slot_alloc[VAULTS][64];
  longint slot_free[VAULTS][64];
  int line_owner[64];
  int credits[VAULTS];
  int queued[VAULTS];
  int expected_count[COUNTERS];
  longint requests_vault[VAULTS];
  longint atomic_reads_seen;
  bit file_mode;
  int next_packet;
  int vault_shift;
  bit map_lock;
  bit predict_to_scratch;
  logic [127:0] memory[longint];

  // issue times for the pipeline checks
  typedef struct {
    longint at;
    int packet;
    logic [1:0] kind;
    int live_before;
  } issue_t;
  issue_t issue_log[$];
  int watch_vault;
  bit order_watch;
  int order_vault[$];
  bit order_write_back[$];
  int order_backlog[$];
  longint freed_at[int];
  longint credit_at[VAULTS];
  int credit_stream_vault;
  bit release_cfg_with_core;

  // token bound
  bit bound_enable;
  bit bound_armed;
  longint bound_returned;
  longint bound_due;
  longint due_ring[8];

  // switch model
  return_t credit_queue[$];
  return_t line_queue[$];
  int credit_latency_min;
  int credit_latency_max;
  int line_latency_min;
  int line_latency_max;
  int credit_init[VAULTS];
  bit vault_credit_hold[VAULTS];
  bit vault_line_hold[VAULTS];
  bit hold_packet_credits[int];
  bit hold_packet_line[int];
  bit hold_last_write;
  bit hold_all_lines;
  bit read_id_cycle;
  int read_id;
  longint last_credit_cycle;
  return_t injected_credits[$];
  return_t injected_lines[$];

  // axi master
  localparam int AXI_READ = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_COUNTERS = 2;
  localparam int AXI_WRITE_READ = 3;
  localparam int AXI_READ_PAIR = 4;
  localparam int AXI_WRITE_PAIR = 5;
  logic [31:0] axi_second_data;
  bit axi_read_free;
  bit axi_quiet_check;
  bit axi_busy;
  int axi_request_kind;
  logic [11:0] axi_request_addr;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  bit axi_request_check;
  logic [31:0] axi_expected_data;
  logic [1:0] axi_expected_answer;
  logic [31:0] axi_answer_data;
  logic [1:0] axi_answer;
  bit axi_done;
  int axi_address_delay;
  int axi_data_delay;
  logic [11:0] axi_read_addr;
  logic [1:0] axi_read_answer;
  bit axi_read_done;

  // drain wait
  bit quiet_waiting;
  int quiet_limit;
  int quiet_waited;
  int quiet_stable;
  bit purge_request;

  // stimulus of the generated cases
  logic [143:0] stim_mem[0:8191];
  bit case_stalled[VAULTS];
  int vault_shift_after;
  bit map_lock_after;
  link_flit_t case_flits[$];
  logic [143:0] case_writes[$];
  int case_write_at[$];
  logic [367:0] expect_mem[0:8191];
  logic [31:0] count_mem[0:COUNTERS-1];

  // packet being built or framed
  logic [127:0] build_flit[0:15];
  int build_count;

  function automatic int counter_index_of_drop(input int reason, input int vault);
    if (reason == DROP_FULL) return 6 + vault;
    return reason;
  endfunction

  function automatic logic [11:0] counter_offset(input int index);
    if (index < 6) return 12'h010 + 12'(4 * index);
    return 12'h040 + 12'(4 * (index - 6));
  endfunction

  // memory model of the vault switch
  function automatic logic [127:0] memory_line(input logic [29:0] line);
    if (memory.exists(longint'(line))) return memory[longint'(line)];
    return line_init(line);
  endfunction

  function automatic void memory_write(input logic [28:0] block, input logic [31:0] be, input logic [255:0] data);
    logic [127:0] value;
    for (int half = 0; half < 2; half++) begin
      if (be[16*half +: 16] != 16'h0) begin
        value = memory_line({block, half[0]});
        for (int byte_index = 0; byte_index < 16; byte_index++)
          if (be[16*half + byte_index]) value[8*byte_index +: 8] = data[128*half + 8*byte_index +: 8];
        memory[longint'({block, half[0]})] = value;
      end
    end
  endfunction

  // request split of one packet in build_flit
  function automatic void emit(input record_t record);
    if (predict_to_scratch) scratch.push_back(record);
    else pending.push_back(record);
  endfunction

  function automatic void emit_drop(input int packet, input int reason, input int tokens, input int vault);
    record_t record;
    packet_info_t packet_state;
    record = '0;
    record.kind_of_record = REC_DROP;
    record.reason = 4'(reason);
    record.tokens = 4'(tokens);
    record.packet = 16'(packet);
    record.vault = 4'(vault);
    emit(record);
    packet_state = '0;
    packet_state.cls = 2'(CLS_DROPPED);
    info[packet] = packet_state;
  endfunction

  // drop reason found in a header, -1 for a good one
  function automatic int header_reason(input logic [63:0] head);
    int size;
    int table_lng;
    int cls;
    logic [1:0] operation;
    decode(head[7:0], size, table_lng, cls, operation);
    if (cls == CLS_DROPPED || int'(head[11:8]) != table_lng || head[63:55] != 9'h0 || head[24:21] != 4'h0)
      return DROP_MALFORMED;
    if (int'(head[27:21]) + size > 128) return DROP_BOUNDARY;
    return -1;
  endfunction

  function automatic void predict(input int packet, input bit expect_full);
    logic [63:0] head;
    logic [7:0] cmd;
    int lng;
    logic [8:0] tag;
    logic [33:0] addr;
    int size;
    int table_lng;
    int cls;
    logic [1:0] operation;
    logic [63:0] words[0:17];
    int word_count;
    logic [63:0] tail;
    int first_block;
    int last_block;
    int half;
    int chunks;
    int vault;
    record_t record;
    packet_info_t packet_state;
    logic [15:0] byte_mask;

    head = build_flit[0][63:0];
    cmd = head[7:0];
    lng = int'(head[11:8]);
    tag = head[20:12];
    addr = head[54:21];
    decode(cmd, size, table_lng, cls, operation);
    if (cls == CLS_DROPPED || lng != table_lng || build_count != lng || head[63:55] != 9'h0 || addr[3:0] != 4'h0) begin
      emit_drop(packet, DROP_MALFORMED, build_count, 0);
      return;
    end
    if (int'(addr[6:0]) + size > 128) begin
      emit_drop(packet, DROP_BOUNDARY, build_count, 0);
      return;
    end
    vault = int'((addr >> vault_shift) & 34'hF);
    if (expect_full) begin
      emit_drop(packet, DROP_FULL, build_count, vault);
      return;
    end

    word_count = 0;
    if (build_count > 1) begin
      words[0] = build_flit[0][127:64];
      word_count = 1;
      for (int k = 1; k < build_count; k++) begin
        words[word_count] = build_flit[k][63:0];
        words[word_count + 1] = build_flit[k][127:64];
        word_count += 2;
      end
    end
    tail = build_flit[build_count - 1][127:64];
    word_count = size / 8;
    first_block = int'(addr[6:5]);
    last_block = (int'(addr[6:0]) + size - 1) >> 5;
    half = int'(addr[4]);
    chunks = build_count / 2;
    byte_mask = (cmd == 8'h30) ? tail[15:0] : 16'hFFFF;

    packet_state = '0;
    packet_state.vault = 4'(vault);
    packet_state.cls = 2'(cls);
    packet_state.region = addr[33:7];
    for (int block = first_block; block <= last_block; block++) packet_state.mask[block] = 1'b1;
    packet_state.requests = 4'(last_block - first_block + 1);
    packet_state.operation = operation;
    packet_state.half = addr[4];
    if (cls == CLS_ATOMIC) packet_state.operand = {words[1], words[0]};
    info[packet] = packet_state;

    for (int block = first_block; block <= last_block; block++) begin
      record = '0;
      record.kind_of_record = REC_REQUEST;
      record.packet = 16'(packet);
      record.vault = 4'(vault);
      record.tag = tag;
      record.addr = {addr[33:7], 2'(block)};
      if (cls == CLS_READ) begin
        record.kind = REQ_READ;
        record.id_rule = ID_ZERO;
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (32 * block + byte_index >= int'(addr[6:0]) && 32 * block + byte_index < int'(addr[6:0]) + size)
            record.be[byte_index] = 1'b1;
        record.tokens = (block == last_block) ? 4'd1 : 4'd0;
      end else if (cls == CLS_WRITE) begin
        int freed;
        record.kind = REQ_WRITE;
        record.id_rule = ID_SLOT;
        freed = 0;
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          index = 4 * (block - first_block) + lane - 2 * half;
          if (index >= 0 && index < word_count) begin
            record.data[64*lane +: 64] = words[index];
            for (int byte_index = 0; byte_index < 8; byte_index++)
              if (cmd != 8'h30 || byte_mask[8*index + byte_index])
                record.be[8*lane + byte_index] = 1'b1;
            if (index == ((4 * (index / 4) + 3 < word_count - 1) ? 4 * (index / 4) + 3 : word_count - 1))
              freed += (index / 4 < chunks - 1) ? 2 : build_count - 2 * (chunks - 1);
          end
        end
        record.tokens = 4'(freed);
      end else begin
        record.kind = REQ_AMO_READ;
        record.id_rule = ID_LINE;
        record.be = half ? 32'hFFFF_0000 : 32'h0000_FFFF;
        record.tokens = 4'd0;
        emit(record);
        record.kind_of_record = REC_WRITE_BACK;
        record.kind = REQ_WRITE_BACK;
        record.id_rule = ID_SLOT;
        record.tokens = 4'd2;
      end
      emit(record);
    end
  endfunction

  // packet building for the generated traffic
  // the link process builds queued packets, so the predictor has one call site
  function automatic int build_packet(input logic [7:0] cmd, input logic [33:0] addr, input int gap,
                                      input logic [127:0] operand, input bit use_operand,
                                      input logic [15:0] byte_mask, input bit expect_full,
                                      input bit obey_host_rule);
    build_request_t request;
    request.cmd = cmd;
    request.addr = addr;
    request.gap = 8'(gap);
    request.operand = operand;
    request.use_operand = use_operand;
    request.byte_mask = byte_mask;
    request.expect_full = expect_full;
    request.host_rule = obey_host_rule;
    request.packet = 32'(next_packet);
    next_packet++;
    if (!expect_full) queued[int'((addr >> vault_shift) & 34'hF)]++;
    build_requests.push_back(request);
    return int'(request.packet);
  endfunction

  function automatic void build(input build_request_t request);
    logic [7:0] cmd;
    logic [33:0] addr;
    int size;
    int lng;
    int cls;
    logic [1:0] operation;
    logic [63:0] line_words[0:19];
    int count;
    int packet;
    link_flit_t flit;

    cmd = request.cmd;
    addr = request.addr;
    packet = int'(request.packet);
    decode(cmd, size, lng, cls, operation);
    line_words[0] = make_header(cmd, 4'(lng), 9'(packet), addr, 9'h0);
    count = 1;
    if (cls != CLS_READ) begin
      for (int i = 0; i < size / 8; i++) line_words[1 + i] = payload64();
      count += size / 8;
      if (request.use_operand) begin
        line_words[1] = request.operand[63:0];
        line_words[2] = request.operand[127:64];
      end
    end
    line_words[count] = (cmd == 8'h30) ? {48'h0, request.byte_mask} : payload64();
    count++;
    build_count = count / 2;
    for (int k = 0; k < build_count; k++) build_flit[k] = {line_words[2*k + 1], line_words[2*k]};
    predict(packet, request.expect_full);
    for (int k = 0; k < build_count; k++) begin
      flit = '0;
      flit.gap = (k == 0) ? request.gap : 8'h0;
      flit.spend = (k == 0) ? 4'(build_count) : 4'h0;
      flit.sop = (k == 0);
      flit.eop = (k == build_count - 1);
      flit.data = build_flit[k];
      flit.first = (k == 0);
      flit.packet = 32'(packet);
      flit.host_rule = request.host_rule && !request.expect_full;
      flit.vault = info[packet].vault;
      link_queue.push_back(flit);
    end
  endfunction

  function automatic int send(input logic [7:0] cmd, input logic [33:0] addr);
    return build_packet(cmd, addr, 0, '0, 1'b0, 16'hFFFF, 1'b0, 1'b1);
  endfunction

  function automatic int send_atomic(input logic [7:0] cmd, input logic [33:0] addr, input logic [127:0] operand);
    return build_packet(cmd, addr, 0, operand, 1'b1, 16'hFFFF, 1'b0, 1'b1);
  endfunction

  function automatic logic [33:0] address(input int vault, input int region, input int offset);
    logic [33:0] addr;
    logic [63:0] bits;
    bits = urand64();
    addr = bits[33:0];
    addr[6:0] = 7'(offset);
    addr[33:11] = 23'(region);
    addr[vault_shift +: 4] = 4'(vault);
    return addr;
  endfunction

  // a packet's first flit left the link: its records become expectations
  function automatic void packet_sent(input int packet);
    record_t record;
    int vault;
    while (pending.size() > 0 && int'(pending[0].packet) == (packet & 16'hFFFF)) begin
      record = pending.pop_front();
      vault = int'(record.vault);
      if (record.kind_of_record == REC_DROP) begin
        expected_count[counter_index_of_drop(int'(record.reason), vault)]++;
      end else if (record.kind_of_record == REC_WRITE_BACK) begin
        write_back_queue[vault].push_back(record);
      end else begin
        expect_queue[vault].push_back(record);
      end
    end
    if (info.exists(packet)) begin
      info[packet].sent = 1'b1;
      if (info[packet].cls != 2'(CLS_DROPPED)) outstanding[info[packet].vault]++;
      else info.delete(packet);
    end
  endfunction

  // rst_lnk_n cut the open packet: its requests never come, the parser counts it
  function automatic void cut_open_packet();
    int vault;
    int packet;
    int removed;
    link_flit_t stray[$];
    removed = 0;
    while (link_queue.size() > 0 && !link_queue[0].first) begin
      stray.push_back(link_queue.pop_front());
      removed++;
    end
    if (removed == 0 || open_packet < 0) return;
    packet = open_packet;
    expected_count[DROP_CUT]++;
    if (link_reset_resend) begin
      record_t record;
      link_reset_resend = 1'b0;
      record = '0;
      record.kind_of_record = REC_DROP;
      record.reason = 4'(DROP_MALFORMED);
      record.tokens = 4'(removed);
      record.packet = 16'(next_packet);
      pending.push_front(record);
      for (int i = removed - 1; i >= 0; i--) begin
        link_flit_t flit;
        flit = stray[i];
        flit.first = (i == 0);
        flit.spend = (i == 0) ? 4'(removed) : 4'h0;
        flit.gap = '0;
        flit.packet = 32'(next_packet);
        flit.host_rule = 1'b0;
        link_queue.push_front(flit);
      end
      next_packet++;
    end
    if (info.exists(packet)) begin
      vault = int'(info[packet].vault);
      for (int i = expect_queue[vault].size() - 1; i >= 0; i--)
        if (int'(expect_queue[vault][i].packet) == (packet & 16'hFFFF)) expect_queue[vault].delete(i);
      for (int i = write_back_queue[vault].size() - 1; i >= 0; i--)
        if (int'(write_back_queue[vault][i].packet) == (packet & 16'hFFFF)) write_back_queue[vault].delete(i);
      outstanding[vault]--;
      info.delete(packet);
    end
    open_packet = -1;
  endfunction

  // link model: one flit per clk_lnk cycle within its tokens, never held
  function automatic void link_idle();
    lnk_valid = 1'b0;
    lnk_sop = 1'b0;
    lnk_eop = 1'b0;
    lnk_data = '0;
  endfunction

  function automatic void link_send_head();
    link_flit_t flit;
    bit draining;
    link_idle();
    if (link_queue.size() == 0) return;
    flit = link_queue[0];
    draining = !flit.first && open_packet >= 0;
    if (in_core_reset && !draining) return;
    if (link_stop && flit.first) return;
    if (flit.first && !head_paid) begin
      if (int'(flit.gap) > gap_count) begin
        gap_count++;
        return;
      end
      if ((link_wait_full && !pool_full_seen) || pool < int'(flit.spend) ||
          (host_rule && flit.host_rule && outstanding[flit.vault] >= QUEUE_DEPTH)) begin
        if (pool < int'(flit.spend) && pool_full_seen) link_idle_for_tokens++;
        return;
      end
      pool -= int'(flit.spend);
      head_paid = 1'b1;
    end
    void'(link_queue.pop_front());
    lnk_valid = 1'b1;
    lnk_sop = flit.sop;
    lnk_eop = flit.eop;
    lnk_data = flit.data;
    flits_sent++;
    if (trace && flit.first) $display("%0d link packet %0d vault %0d", cycle, int'(flit.packet), flit.vault);
    if (flit.first) begin
      gap_count = 0;
      head_paid = 1'b0;
      open_packet = int'(flit.packet);
      open_sent = 0;
      if (!in_core_reset) packet_sent(int'(flit.packet));
    end
    open_sent++;
    if (link_queue.size() == 0 || link_queue[0].first) open_packet = -1;
  endfunction

  always @(negedge clk_lnk) if (started == STARTED) begin
    while (build_requests.size() > 0 && link_queue.size() < 40) build(build_requests.pop_front());
    if (link_reset_count > 0) begin
      link_idle();
      link_reset_count--;
      if (link_reset_count == 0) begin
        rst_lnk_n = 1'b1;
        link_send_head();
      end
    end else if (link_reset_armed && open_packet == link_reset_packet && open_sent == link_reset_after) begin
      link_reset_armed = 1'b0;
      rst_lnk_n = 1'b0;
      cut_open_packet();
      link_idle();
      link_reset_count = link_reset_length;
    end else begin
      link_send_head();
    end
  end

  // scoreboard
  function automatic bit overlaps(input int a, input int b);
    return info[a].region == info[b].region && (info[a].mask & info[b].mask) != 4'h0;
  endfunction

  function automatic void free_entry(input int packet);
    int vault;
    vault = int'(info[packet].vault);
    info[packet].live = 1'b0;
    freed_at[packet] = cycle;
    for (int i = 0; i < live[vault].size(); i++)
      if (live[vault][i] == packet) begin
        live[vault].delete(i);
        break;
      end
    if (info[packet].slot_known) begin
      slot_owner[vault][info[packet].slot] = -1;
      slot_free[vault][info[packet].slot] = cycle;
    end
    if (info[packet].done) info.delete(packet);
  endfunction

  function automatic void schedule_credit(input int packet, input int vault, input bit retire, input logic [5:0] id,
                                          input bit last_of_write);
    return_t entry;
    entry = '0;
    entry.due = 64'(cycle + credit_latency_min + switch_rand(credit_latency_max - credit_latency_min + 1));
    entry.packet = 32'(packet);
    entry.vault = 4'(vault);
    entry.retire = retire;
    entry.id = id;
    entry.hold = hold_packet_credits.exists(packet) || (hold_last_write && last_of_write);
    if (!retire && read_id_cycle) begin
      entry.id = 6'(read_id);
      read_id = (read_id + 1) % 64;
    end
    credit_queue.push_back(entry);
  endfunction

  function automatic void check_request();
    record_t record;
    int vault;
    int packet;
    int found;
    bit write_back;
    packet_info_t state;
    string where;

    if ($isunknown({req_vault, req_kind, req_addr, req_be, req_data, req_tag, req_id})) begin
      fail("req_* carries an unknown value while req_valid is high");
      return;
    end
    vault = int'(req_vault);
    write_back = (req_kind == REQ_WRITE_BACK);
    where = $sformatf("vault %0d kind %0d addr %h tag %h id %0d", vault, req_kind, req_addr, req_tag, req_id);
    if (trace) $display("%0d request %s be %h", cycle, where, req_be);
    requests_seen++;
    requests_vault[vault]++;
    if (order_watch) begin
      int backlog;
      backlog = QUEUE_DEPTH;
      for (int v = 0; v < VAULTS; v++) if (expect_queue[v].size() < backlog) backlog = expect_queue[v].size();
      order_vault.push_back(vault);
      order_write_back.push_back(write_back);
      order_backlog.push_back(backlog);
    end

    if (write_back) begin
      found = -1;
      for (int i = 0; i < write_back_queue[vault].size(); i++)
        if (found < 0 && write_back_queue[vault][i].addr == req_addr && write_back_queue[vault][i].tag == req_tag)
          found = i;
      if (found < 0) begin
        fail($sformatf("unexpected write-back: %s", where));
        return;
      end
      record = write_back_queue[vault][found];
      write_back_queue[vault].delete(found);
      write_backs_seen++;
    end else begin
      if (expect_queue[vault].size() == 0) begin
        fail($sformatf("request with none expected in its vault: %s", where));
        return;
      end
      record = expect_queue[vault].pop_front();
      if (req_kind == REQ_AMO_READ) atomic_reads_seen++;
    end

    packet = int'(record.packet);
    if (!info.exists(packet)) begin
      fail($sformatf("request of a packet the bench no longer tracks: %s", where));
      return;
    end
    state = info[packet];
    if (vault == watch_vault) issue_log.push_back('{cycle, packet, req_kind, live[vault].size()});

    if (req_kind !== record.kind || req_addr !== record.addr || req_tag !== record.tag)
      fail($sformatf("request differs: %s, expected kind %0d addr %h tag %h", where, record.kind, record.addr, record.tag));
    if (req_be !== record.be)
      fail($sformatf("byte enables differ: %s, got %h expected %h", where, req_be, record.be));
    if (req_data !== record.data)
      fail($sformatf("data differ: %s\n  got      %h\n  expected %h", where, req_data, record.data));

    // ids
    if (record.id_rule == ID_ZERO && req_id !== 6'd0) fail($sformatf("read with a nonzero id: %s", where));
    if (req_kind == REQ_WRITE) begin
      if (state.issued == 4'd0) begin
        if (slot_owner[vault][req_id] >= 0)
          fail($sformatf("write takes slot %0d still owned by packet %0d: %s", req_id, slot_owner[vault][req_id], where));
        if (req_id >= 6'(TRACKER_DEPTH)) fail($sformatf("slot id beyond the tracker depth: %s", where));
        slot_owner[vault][req_id] = packet;
        slot_alloc[vault][req_id] = cycle;
        state.slot = req_id;
        state.slot_known = 1'b1;
      end else if (req_id !== state.slot) begin
        fail($sformatf("requests of one write carry different slots (%0d, %0d): %s", state.slot, req_id, where));
      end
    end
    if (req_kind == REQ_AMO_READ) begin
      if (line_owner[req_id] >= 0)
        fail($sformatf("atomic read takes line %0d still held by packet %0d: %s", req_id, line_owner[req_id], where));
      line_owner[req_id] = packet;
      state.line = req_id;
      state.amo_cycle = 64'(cycle);
    end
    if (write_back) begin
      if (!state.line_back) fail($sformatf("write-back before its line was returned: %s", where));
      if (req_id >= 6'(TRACKER_DEPTH)) fail($sformatf("slot id beyond the tracker depth: %s", where));
      if (slot_owner[vault][req_id] >= 0 || slot_alloc[vault][req_id] > longint'(state.amo_cycle) ||
          slot_free[vault][req_id] > longint'(state.amo_cycle))
        fail($sformatf("write-back slot %0d was used by a write while the atomic was live: %s", req_id, where));
      slot_owner[vault][req_id] = packet;
      state.slot = req_id;
      state.slot_known = 1'b1;
      line_owner[state.line] = -1;
    end

    // ordering against live writes and atomics of the vault
    if (state.issued == 4'd0 || write_back) begin
      for (int i = 0; i < live[vault].size(); i++) begin
        int other;
        other = live[vault][i];
        if (other != packet && info[other].region == state.region && (info[other].mask & state.mask) != 4'h0)
          fail($sformatf("packet %0d left while overlapping live entry of packet %0d: %s", packet, other, where));
      end
    end
    if ((req_kind == REQ_WRITE && state.issued == 4'd0) || req_kind == REQ_AMO_READ) begin
      state.live = 1'b1;
      state.owed = (req_kind == REQ_WRITE) ? state.requests : 4'd1;
      live[vault].push_back(packet);
      if (live[vault].size() > TRACKER_DEPTH)
        fail($sformatf("%0d writes and atomics live in vault %0d, more than the tracker depth", live[vault].size(), vault));
    end

    // credits: an atomic read takes two, its write-back none
    if (!write_back) begin
      credits[vault] -= (req_kind == REQ_AMO_READ) ? 2 : 1;
      if (credits[vault] < 0) fail($sformatf("request without its credit: %s", where));
    end

    // switch and memory
    if (req_kind == REQ_WRITE || write_back) memory_write(req_addr, req_be, req_data);
    schedule_credit(packet, vault, req_kind == REQ_WRITE || write_back, req_id,
                    req_kind == REQ_WRITE && state.issued + 1 == state.requests);
    if (req_kind == REQ_AMO_READ) begin
      return_t entry;
      entry = '0;
      entry.due = 64'(cycle + line_latency_min + switch_rand(line_latency_max - line_latency_min + 1));
      entry.packet = 32'(packet);
      entry.vault = 4'(vault);
      entry.id = req_id;
      entry.data = memory_line({req_addr, state.half});
      entry.hold = hold_all_lines || hold_packet_line.exists(packet);
      line_queue.push_back(entry);
    end

    // tokens
    due_ring[(cycle + TOKEN_BOUND) % 8] += longint'(record.tokens);

    // packet progress
    if (!issued_count.exists(packet)) begin
      issued_count[packet] = 0;
      first_issue[packet] = cycle;
    end
    issued_count[packet]++;
    last_issue[packet] = cycle;
    if (!write_back) state.issued++;
    if ((state.cls != 2'(CLS_ATOMIC) && state.issued == state.requests) || write_back) begin
      state.done = 1'b1;
      outstanding[vault]--;
    end
    info[packet] = state;
    if (state.done && !state.live) info.delete(packet);
  endfunction

  function automatic void deliver_credit(input return_t entry);
    int vault;
    int packet;
    bit unexpected;
    vault = int'(entry.vault);
    if (trace) $display("%0d credit vault %0d retire %0d id %0d packet %0d", cycle, vault, entry.retire, entry.id,
                        int'(entry.packet));
    crd_valid = 1'b1;
    crd_vault = entry.vault;
    crd_retire = entry.retire;
    crd_id = entry.id;
    last_credit_cycle = cycle;
    credit_at[vault] = cycle;
    unexpected = 1'b0;
    if (credits[vault] >= CREDIT_MAX) unexpected = 1'b1;
    else credits[vault]++;
    if (entry.retire && int'(entry.packet) < 0) unexpected = 1'b1;
    if (unexpected) expected_count[4]++;
    if (entry.retire && int'(entry.packet) >= 0) begin
      packet = int'(entry.packet);
      if (!info.exists(packet) || !info[packet].live) begin
        fail($sformatf("bench retires a slot of packet %0d that is not live", packet));
        return;
      end
      info[packet].owed--;
      if (info[packet].owed == 4'd0) free_entry(packet);
    end
  endfunction

  function automatic void deliver_line(input return_t entry);
    int packet;
    int vault;
    logic [127:0] result;
    logic [255:0] placed;
    amo_valid = 1'b1;
    amo_line = entry.id;
    amo_data = entry.data;
    packet = int'(entry.packet);
    if (trace) $display("%0d line %0d packet %0d data %h", cycle, entry.id, packet, entry.data);
    if (packet < 0) begin
      expected_count[5]++;
      return;
    end
    if (!info.exists(packet)) begin
      fail($sformatf("line %0d returned for packet %0d that the bench no longer tracks", entry.id, packet));
      return;
    end
    info[packet].line_back = 1'b1;
    result = atomic_alu(info[packet].operation, entry.data, info[packet].operand);
    placed = info[packet].half ? {result, 128'h0} : {128'h0, result};
    vault = int'(info[packet].vault);
    for (int i = 0; i < write_back_queue[vault].size(); i++)
      if (int'(write_back_queue[vault][i].packet) == (packet & 16'hFFFF)) begin
        if (file_mode && write_back_queue[vault][i].data !== placed)
          fail($sformatf("model and bench differ on the write-back of packet %0d: %h against %h", packet,
                         write_back_queue[vault][i].data, placed));
        write_back_queue[vault][i].data = placed;
      end
  endfunction

  function automatic int first_due(ref return_t queue[$], input bit is_line);
    for (int i = 0; i < queue.size(); i++) begin
      if (queue[i].hold || queue[i].due > 64'(cycle)) continue;
      if (!is_line && vault_credit_hold[queue[i].vault]) continue;
      if (is_line && vault_line_hold[queue[i].vault]) continue;
      return i;
    end
    return -1;
  endfunction

  function automatic void purge_core_state();
    for (int v = 0; v < VAULTS; v++) begin
      expect_queue[v].delete();
      write_back_queue[v].delete();
      live[v].delete();
      outstanding[v] = 0;
      credits[v] = 0;
      queued[v] = 0;
      for (int s = 0; s < 64; s++) begin
        slot_owner[v][s] = -1;
        slot_alloc[v][s] = 0;
        slot_free[v][s] = 0;
      end
    end
    for (int l = 0; l < 64; l++) line_owner[l] = -1;
    begin
      int keys[$];
      foreach (info[p]) if (info[p].sent) keys.push_back(p);
      foreach (keys[i]) info.delete(keys[i]);
    end
    credit_queue.delete();
    line_queue.delete();
    for (int i = 0; i < COUNTERS; i++) expected_count[i] = 0;
    pool = 0;
    pool_full_seen = 1'b0;
    bound_armed = 1'b0;
    bound_returned = 0;
    bound_due = 0;
    for (int i = 0; i < 8; i++) due_ring[i] = 0;
    vault_shift = 7;
    map_lock = 1'b0;
    injected_credits.delete();
    injected_lines.delete();
  endfunction

  // core-side models: sample outputs, then drive inputs, at the falling edge
  always @(negedge clk_core) if (started == STARTED) begin
    crd_valid = 1'b0;
    crd_vault = 4'h0;
    crd_retire = 1'b0;
    crd_id = 6'h0;
    amo_valid = 1'b0;
    amo_line = 6'h0;
    amo_data = '0;

    if (purge_request) begin
      purge_request = 1'b0;
      purge_core_state();
    end

    if (in_core_reset && release_at >= 0 && cycle >= release_at) begin
      rst_core_n = 1'b1;
      if (release_cfg_with_core) begin
        rst_cfg_n = 1'b1;
        release_cfg_with_core = 1'b0;
      end
      in_core_reset = 1'b0;
      core_release_cycle = cycle;
      advertise_start = -1;
      release_at = -1;
      advertise_credits();
    end

    if (in_core_reset) begin
      pool = 0;
      if (cycle >= core_assert_cycle + RESET_SYNC + 1) begin
        if (req_valid !== 1'b0) fail("req_valid is not low during rst_core_n");
        if (tok_count !== 3'd0) fail("tok_count is not zero during rst_core_n");
      end
    end else if (cycle >= core_release_cycle + RESET_SYNC) begin
      judge = 1'b1;
      if ($isunknown({req_valid, tok_count, cfg_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail($sformatf("a control output is unknown after reset: req_valid %b tok_count %b cfg_phase %b ready %b%b%b valid %b%b",
                       req_valid, tok_count, cfg_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));

      // tokens; the advertisement starts a fixed time after the release and runs at 7 a cycle
      if (tok_count !== 3'd0 && advertise_start < 0) begin
        advertise_start = cycle;
        if (cycle - core_release_cycle != ADVERTISE_DELAY)
          fail($sformatf("the token advertisement started %0d cycles after rst_core_n rose, expected %0d",
                         cycle - core_release_cycle, ADVERTISE_DELAY));
      end
      if (advertise_start >= 0 && !pool_full_seen && pool + int'(tok_count) < TOKENS && tok_count !== 3'd7)
        fail($sformatf("the token advertisement gave %0d tokens in one cycle with %0d of %0d advertised", tok_count,
                       pool, TOKENS));
      pool += int'(tok_count);
      if (pool > TOKENS) fail($sformatf("the link holds %0d tokens, more than %0d", pool, TOKENS));
      if (pool == TOKENS && !pool_full_seen) begin
        pool_full_seen = 1'b1;
        if (cycle - advertise_start != (TOKENS + 6) / 7 - 1)
          fail($sformatf("the token advertisement took %0d cycles, expected %0d", cycle - advertise_start + 1,
                         (TOKENS + 6) / 7));
        bound_armed = bound_enable;
        bound_returned = 0;
        bound_due = 0;
        for (int i = 0; i < 8; i++) due_ring[i] = 0;
      end else if (bound_armed) begin
        bound_returned += longint'(tok_count);
      end

      // requests
      if (req_valid === 1'b1) check_request();

      if (bound_armed) begin
        bound_due += due_ring[cycle % 8];
        due_ring[cycle % 8] = 0;
        if (bound_returned < bound_due)
          fail($sformatf("tokens late: %0d returned, %0d due %0d cycles after their requests",
                         bound_returned, bound_due, TOKEN_BOUND));
      end

      // credits and lines
      if (credit_stream_vault >= 0) begin
        return_t entry;
        entry = '0;
        entry.packet = 32'hFFFF_FFFF;
        entry.vault = 4'(credit_stream_vault);
        deliver_credit(entry);
      end else if (injected_credits.size() > 0 && injected_credits[0].due <= 64'(cycle)) begin
        deliver_credit(injected_credits.pop_front());
      end else begin
        int index;
        index = first_due(credit_queue, 1'b0);
        if (index >= 0) begin
          return_t entry;
          entry = credit_queue[index];
          credit_queue.delete(index);
          deliver_credit(entry);
        end
      end
      if (injected_lines.size() > 0 && injected_lines[0].due <= 64'(cycle)) begin
        deliver_line(injected_lines.pop_front());
      end else begin
        int index;
        index = first_due(line_queue, 1'b1);
        if (index >= 0) begin
          return_t entry;
          entry = line_queue[index];
          line_queue.delete(index);
          deliver_line(entry);
        end
      end
    end else begin
      // still inside the synchronizer's reset: the block must ignore these
      if (injected_credits.size() > 0 && injected_credits[0].due <= 64'(cycle)) begin
        return_t entry;
        entry = injected_credits.pop_front();
        crd_valid = 1'b1;
        crd_vault = entry.vault;
        crd_retire = entry.retire;
        crd_id = entry.id;
      end
      if (injected_lines.size() > 0 && injected_lines[0].due <= 64'(cycle)) begin
        return_t entry;
        entry = injected_lines.pop_front();
        amo_valid = 1'b1;
        amo_line = entry.id;
        amo_data = entry.data;
      end
    end

    // drain wait
    if (quiet_waiting) begin
      quiet_waited++;
      quiet_stable = quiet() ? quiet_stable + 1 : 0;
      if (quiet_stable >= 8) begin
        quiet_waiting = 1'b0;
      end else if (quiet_waited > quiet_limit) begin
        report_pending();
        fail($sformatf("traffic did not drain within %0d cycles", quiet_limit));
        quiet_waiting = 1'b0;
      end
    end

    // axi monitor
    if (axi_quiet_check && cfg_phase === 1'b1 &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail($sformatf("AXI port ready or responding while its logic is in reset: ready %b%b%b valid %b%b, rst_core_n %b rst_cfg_n %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, rst_core_n, rst_cfg_n));
  end

  // resets
  task automatic assert_core_reset(input bit with_cfg = 1'b0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    if (with_cfg) rst_cfg_n = 1'b0;
    in_core_reset = 1'b1;
    judge = 1'b0;
    core_assert_cycle = cycle;
    purge_request = 1'b1;
  endtask

  task automatic release_core_reset();
    release_at = cycle + 1;
    while (in_core_reset) @(negedge clk_core);
  endtask

  function automatic void advertise_credits();
    for (int round = 0; round < CREDIT_MAX; round++)
      for (int v = 0; v < VAULTS; v++)
        if (round < credit_init[v]) begin
          return_t entry;
          entry = '0;
          entry.due = 64'(cycle + RESET_SYNC);
          entry.packet = 32'hFFFF_FFFF;
          entry.vault = 4'(v);
          credit_queue.push_back(entry);
        end
  endfunction

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_cfg_n = 1'b0;
    in_core_reset = 1'b1;
    core_assert_cycle = cycle;
    purge_request = 1'b1;
    repeat (10) @(negedge clk_core);

    // clk_cfg stands still while both resets are asserted, so rst_cfg_n goes first and the clk_cfg copy
    // of rst_core_n resets the AXI port while clk_cfg runs
    rst_lnk_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(negedge clk_core);
    release_core_reset();
    wait_pool_full(2000);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_pool_full(input int limit);
    int waited;
    waited = 0;
    while (!pool_full_seen) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the block advertised %0d of %0d tokens after %0d cycles", pool, TOKENS, limit));
        return;
      end
    end
  endtask

  function automatic bit quiet();
    if (link_queue.size() != 0 || build_requests.size() != 0 || pool != TOKENS) return 1'b0;
    for (int v = 0; v < VAULTS; v++)
      if (expect_queue[v].size() != 0 || write_back_queue[v].size() != 0 || live[v].size() != 0) return 1'b0;
    foreach (credit_queue[i]) if (credit_queue[i].retire) return 1'b0;
    return line_queue.size() == 0;
  endfunction

  // the core process counts the quiet cycles; traffic must stay drained for 8 of them
  task automatic wait_quiet(input int limit);
    quiet_limit = limit;
    quiet_waited = 0;
    quiet_stable = 0;
    quiet_waiting = 1'b1;
    wait (!quiet_waiting);
  endtask

  function automatic void report_pending();
    $display("pending: link %0d flits, pool %0d, credits queued %0d, lines queued %0d",
             link_queue.size(), pool, credit_queue.size(), line_queue.size());
    for (int v = 0; v < VAULTS; v++)
      if (expect_queue[v].size() != 0 || write_back_queue[v].size() != 0 || live[v].size() != 0)
        $display("  vault %0d: %0d requests, %0d write-backs expected, %0d live entries, %0d credits",
                 v, expect_queue[v].size(), write_back_queue[v].size(), live[v].size(), credits[v]);
  endfunction

  task automatic wait_issued(input int packet, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (!issued_count.exists(packet) || issued_count[packet] < count) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: packet %0d not issued within %0d cycles", what, packet, limit));
        return;
      end
    end
  endtask

  function automatic longint issued_of(input int packet);
    return issued_count.exists(packet) ? issued_count[packet] : 0;
  endfunction

  // credits and lines on a given cycle from now, ahead of the switch's own
  function automatic void inject(input logic [3:0] vault, input bit retire, input logic [5:0] id, input int delay);
    return_t entry;
    entry = '0;
    entry.due = 64'(cycle + delay);
    entry.packet = 32'hFFFF_FFFF;
    entry.vault = vault;
    entry.retire = retire;
    entry.id = id;
    injected_credits.push_back(entry);
  endfunction

  function automatic void inject_line(input logic [5:0] line, input int delay);
    return_t entry;
    entry = '0;
    entry.due = 64'(cycle + delay);
    entry.packet = 32'hFFFF_FFFF;
    entry.id = line;
    entry.data = {64'hDEAD_0000_0000_0001, 64'(line)};
    injected_lines.push_back(entry);
  endfunction

  function automatic void release_credits(input int packet);
    if (hold_packet_credits.exists(packet)) hold_packet_credits.delete(packet);
    foreach (credit_queue[i]) if (int'(credit_queue[i].packet) == packet) credit_queue[i].hold = 1'b0;
  endfunction

  // one held credit of a packet, so its entry retires one step at a time
  function automatic bit release_one_credit(input int packet);
    foreach (credit_queue[i])
      if (int'(credit_queue[i].packet) == packet && credit_queue[i].hold) begin
        credit_queue[i].hold = 1'b0;
        credit_queue[i].due = 64'(cycle);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void release_all_credits();
    hold_packet_credits.delete();
    foreach (credit_queue[i]) credit_queue[i].hold = 1'b0;
  endfunction

  function automatic void release_line(input int packet);
    if (hold_packet_line.exists(packet)) hold_packet_line.delete(packet);
    foreach (line_queue[i]) if (int'(line_queue[i].packet) == packet) line_queue[i].hold = 1'b0;
  endfunction

  // axi4-lite master on clk_cfg; inputs change at a clk_core falling edge, never on a clk_cfg edge
  task automatic cfg_sample_point();
    for (int waited = 0; cfg_phase !== 1'b1; waited++) begin
      if (waited == AXI_LIMIT) fail($sformatf("cfg_phase stayed %b for %0d core cycles", cfg_phase, AXI_LIMIT));
      @(negedge clk_core);
    end
  endtask

  // address and data valid may each start some clk_cfg cycles late
  task automatic axi_write_cycle(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, output logic [1:0] response,
                                 output bit done);
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    done = 1'b0;
    response = 2'b00;
    @(negedge clk_core);
    if (rst_cfg_n !== 1'b1) return;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = (address_delay == 0);
    axi_wvalid = (data_delay == 0);
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    address_wait = address_delay;
    data_wait = data_delay;
    for (int waited = 0; !done && waited < AXI_LIMIT; waited++) begin
      cfg_sample_point();
      if (rst_cfg_n !== 1'b1) break;
      if (axi_bvalid === 1'b1) begin
        if (!(address_done && data_done)) fail("AXI write response before its address and data");
        done = 1'b1;
        response = axi_bresp;
      end
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk_core);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (address_wait > 0) begin
        address_wait--;
        axi_awvalid = (address_wait == 0);
      end
      if (data_wait > 0) begin
        data_wait--;
        axi_wvalid = (data_wait == 0);
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_cycle(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response,
                                output bit done);
    bit address_done;
    done = 1'b0;
    data = '0;
    response = 2'b00;
    @(negedge clk_core);
    if (rst_cfg_n !== 1'b1) return;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    axi_rready = 1'b1;
    address_done = 1'b0;
    for (int waited = 0; !done && waited < AXI_LIMIT; waited++) begin
      cfg_sample_point();
      if (rst_cfg_n !== 1'b1) break;
      if (axi_rvalid === 1'b1) begin
        if (!address_done) fail("AXI read data before its address");
        done = 1'b1;
        data = axi_rdata;
        response = axi_rresp;
      end
      if (axi_arvalid && axi_arready === 1'b1) address_done = 1'b1;
      @(negedge clk_core);
      if (address_done) axi_arvalid = 1'b0;
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // a second read address follows the first one's handshake before its data return
  task automatic axi_read_pair(input logic [11:0] first, input logic [11:0] second);
    int sent;
    int answered;
    @(negedge clk_core);
    if (rst_cfg_n !== 1'b1) return;
    axi_arvalid = 1'b1;
    axi_araddr = first;
    axi_rready = 1'b1;
    sent = 0;
    answered = 0;
    for (int waited = 0; answered < 2 && waited < AXI_LIMIT; waited++) begin
      cfg_sample_point();
      if (rst_cfg_n !== 1'b1) break;
      if (axi_rvalid === 1'b1) begin
        if (answered >= sent) fail("AXI read data before its address");
        if (answered == 0) axi_answer_data = axi_rdata;
        else axi_second_data = axi_rdata;
        if (axi_rresp !== 2'b00) fail($sformatf("AXI read %0d of a pair answered %0d", answered, axi_rresp));
        answered++;
      end
      if (axi_arvalid && axi_arready === 1'b1) sent++;
      if (trace) $display("%0d read pair: %0d sent, %0d answered", cycle, sent, answered);
      @(negedge clk_core);
      if (sent == 1) axi_araddr = second;
      axi_arvalid = (sent < 2);
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_done = (answered == 2);
  endtask

  // a second write follows the first one's handshakes before its response
  task automatic axi_write_pair(input logic [11:0] first, input logic [31:0] first_data, input logic [11:0] second,
                                input logic [31:0] second_data);
    int addresses;
    int datas;
    int answered;
    @(negedge clk_core);
    if (rst_cfg_n !== 1'b1) return;
    axi_awvalid = 1'b1;
    axi_awaddr = first;
    axi_wvalid = 1'b1;
    axi_wdata = first_data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    addresses = 0;
    datas = 0;
    answered = 0;
    for (int waited = 0; answered < 2 && waited < AXI_LIMIT; waited++) begin
      cfg_sample_point();
      if (rst_cfg_n !== 1'b1) break;
      if (axi_bvalid === 1'b1) begin
        if (answered >= addresses || answered >= datas) fail("AXI write response before its address and data");
        if (axi_bresp !== 2'b00) fail($sformatf("AXI write %0d of a pair answered %0d", answered, axi_bresp));
        answered++;
      end
      if (axi_awvalid && axi_awready === 1'b1) addresses++;
      if (axi_wvalid && axi_wready === 1'b1) datas++;
      @(negedge clk_core);
      if (addresses == 1) axi_awaddr = second;
      if (datas == 1) axi_wdata = second_data;
      axi_awvalid = (addresses < 2);
      axi_wvalid = (datas < 2);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_done = (answered == 2);
  endtask

  // a response offered and not taken must stay as it is until taken
  logic axi_b_waiting;
  logic [1:0] axi_b_held;
  logic axi_r_waiting;
  logic [1:0] axi_r_held;
  logic [31:0] axi_r_held_data;

  always @(negedge clk_core) if (started == STARTED) begin
    if (!judge || rst_cfg_n !== 1'b1) begin
      axi_b_waiting = 1'b0;
      axi_r_waiting = 1'b0;
    end else if (cfg_phase === 1'b1) begin
      if (axi_b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== axi_b_held))
        fail($sformatf("write response changed before it was taken: bvalid %b bresp %0d, held %0d", axi_bvalid,
                       axi_bresp, axi_b_held));
      if (axi_r_waiting && (axi_rvalid !== 1'b1 || axi_rresp !== axi_r_held || axi_rdata !== axi_r_held_data))
        fail($sformatf("read response changed before it was taken: rvalid %b rresp %0d rdata %h, held %0d %h",
                       axi_rvalid, axi_rresp, axi_rdata, axi_r_held, axi_r_held_data));
      axi_b_waiting = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      axi_b_held = axi_bresp;
      axi_r_waiting = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
      axi_r_held = axi_rresp;
      axi_r_held_data = axi_rdata;
    end
  end

  // The handshake is held in reset while the clk_core copy of rst_core_n is asserted, so a clk_cfg cycle spent
  // wholly under that copy ends with the port neither ready nor responding. The copy falls at the second rising
  // edge at which the pin is low and rises at the second at which it is high. Cycles with rst_cfg_n low are left
  // to the joint reset checks, because clk_cfg may stop in them.
  int core_pin_low_edges;
  int core_pin_high_edges;
  bit core_copy_low;
  bit [1:0] core_copy_history;
  bit port_idle_due;

  always @(posedge clk_core) if (started == STARTED) begin
    core_copy_history = {core_copy_history[0], core_copy_low && rst_cfg_n === 1'b1};
    port_idle_due = cfg_phase === 1'b1 && core_copy_history == 2'b11;
    if (rst_core_n !== 1'b1) begin
      core_pin_low_edges++;
      core_pin_high_edges = 0;
    end else begin
      core_pin_high_edges++;
      core_pin_low_edges = 0;
    end
    if (core_pin_low_edges >= 2) core_copy_low = 1'b1;
    else if (core_pin_high_edges >= 2) core_copy_low = 1'b0;
  end

  always @(negedge clk_core) if (started == STARTED && port_idle_due) begin
    port_idle_due = 1'b0;
    if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("AXI port ready or responding after a clk_cfg cycle under the core copy of rst_core_n: ready %b%b%b valid %b%b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  end

  // cfg_phase runs on through every reset but a joint one of rst_core_n and rst_cfg_n, and is low in that one
  // The divider needs a few core cycles to restart after a joint reset, so the check resumes 8 cycles later.
  localparam int PHASE_RESTART = 8;
  longint joint_reset_cycle;
  int joint_reset_length;
  logic phase_before;

  always @(negedge clk_core) if (started == STARTED) begin
    joint_reset_length = (rst_core_n !== 1'b1 && rst_cfg_n !== 1'b1) ? joint_reset_length + 1 : 0;
    if (joint_reset_length > RESET_SYNC + 2 && cfg_phase !== 1'b0)
      fail($sformatf("cfg_phase is %b %0d core cycles into a joint reset", cfg_phase, joint_reset_length));
    if (joint_reset_length > 0)
      joint_reset_cycle = cycle;
    else if (cycle > joint_reset_cycle + PHASE_RESTART && cfg_phase === phase_before)
      fail($sformatf("cfg_phase stayed %b for two core cycles outside a joint reset, rst_core_n %b rst_cfg_n %b",
                     cfg_phase, rst_core_n, rst_cfg_n));
    phase_before = cfg_phase;
  end

  // after a joint reset whose pins rise in one cycle, the first clk_cfg edge is the 4th rising edge of clk_core and
  // axi_arready is first offered at the 17th, counting the first edge at which both pins are high as the 1st
  localparam int JOINT_FIRST_EDGE = 4;
  localparam int JOINT_FIRST_READY = 17;
  longint joint_release_cycle;
  bit joint_pins_low;
  bit joint_edge_seen;
  bit joint_watch;

  always @(posedge clk_core) if (started == STARTED) begin
    if (rst_core_n === 1'b1 && rst_cfg_n === 1'b1 && joint_pins_low) begin
      joint_release_cycle = cycle;
      joint_watch = 1'b1;
      joint_edge_seen = 1'b0;
    end else if (rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1) begin
      joint_watch = 1'b0;
    end
    joint_pins_low = rst_core_n !== 1'b1 && rst_cfg_n !== 1'b1;

    // cfg_phase and axi_arready as they stood in the cycle that this edge ends
    if (joint_watch) begin
      if (!joint_edge_seen && cfg_phase === 1'b1) begin
        joint_edge_seen = 1'b1;
        if (cycle - joint_release_cycle + 1 != JOINT_FIRST_EDGE)
          fail($sformatf("the first clk_cfg edge after a joint reset came at core edge %0d, expected %0d",
                         cycle - joint_release_cycle + 1, JOINT_FIRST_EDGE));
      end
      if (axi_arready === 1'b1) begin
        joint_watch = 1'b0;
        if (cycle - joint_release_cycle + 1 != JOINT_FIRST_READY)
          fail($sformatf("axi_arready was first offered at core edge %0d after a joint reset, expected %0d",
                         cycle - joint_release_cycle + 1, JOINT_FIRST_READY));
      end
    end
  end

  // responses held back by a master that is not ready: every write and every read gets its own response
  task automatic axi_held_responses(input logic [31:0] first_map, input logic [1:0] first_answer,
                                    input logic [31:0] second_map, input int hold_points);
    int addresses;
    int datas;
    int reads;
    int write_answers;
    int read_answers;
    logic [1:0] answers[2];
    logic [31:0] read_data;

    @(negedge clk_core);
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h004;
    axi_wvalid = 1'b1;
    axi_wdata = first_map;
    axi_wstrb = 4'hF;
    axi_bready = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    axi_rready = 1'b0;
    addresses = 0;
    datas = 0;
    reads = 0;
    write_answers = 0;
    read_answers = 0;
    read_data = '0;
    for (int point = 0; (write_answers < 2 || read_answers < 1) && point < AXI_LIMIT; point++) begin
      cfg_sample_point();
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        if (write_answers >= addresses || write_answers >= datas) fail("AXI write response before its address and data");
        else if (write_answers < 2) answers[write_answers] = axi_bresp;
        write_answers++;
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        read_data = axi_rdata;
        read_answers++;
      end
      if (axi_awvalid && axi_awready === 1'b1) addresses++;
      if (axi_wvalid && axi_wready === 1'b1) datas++;
      if (axi_arvalid && axi_arready === 1'b1) reads++;
      if (addresses - write_answers > 1 || datas - write_answers > 1)
        fail("a second write was taken while the first one's response was pending");
      @(negedge clk_core);
      if (addresses == 1) axi_awaddr = 12'h004;
      if (datas == 1) axi_wdata = second_map;
      axi_awvalid = addresses < 2;
      axi_wvalid = datas < 2;
      axi_arvalid = reads < 1;
      axi_bready = point >= hold_points;
      axi_rready = point >= 2 * hold_points;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (write_answers != 2 || read_answers != 1)
      fail($sformatf("two writes and a read behind held responses gave %0d write and %0d read responses",
                     write_answers, read_answers));
    else if (answers[0] !== first_answer || answers[1] !== OKAY || read_data !== ID_VALUE)
      fail($sformatf("held responses: writes answered %0d and %0d, expected %0d and %0d, read gave %h", answers[0],
                     answers[1], first_answer, OKAY, read_data));
    @(negedge clk_core);
  endtask

  // one master process serves every access; the tasks below only post a request
  initial begin
    axi_busy = 1'b0;
    forever begin
      wait (axi_busy);
      if (axi_request_kind == AXI_WRITE) begin
        axi_write_cycle(axi_request_addr, axi_request_data, axi_request_strobe, axi_address_delay, axi_data_delay,
                        axi_answer, axi_done);
      end else if (axi_request_kind == AXI_WRITE_READ) begin
        // a write and a read of another register offered in the same cycle
        fork
          axi_write_cycle(axi_request_addr, axi_request_data, axi_request_strobe, axi_address_delay, axi_data_delay,
                          axi_answer, axi_done);
          axi_read_cycle(axi_read_addr, axi_answer_data, axi_read_answer, axi_read_done);
        join
        if (!axi_read_done || axi_read_answer !== OKAY || (!axi_read_free && axi_answer_data !== axi_expected_data))
          fail($sformatf("AXI read of %h beside a write gave %h (response %0d), expected %h", axi_read_addr,
                         axi_answer_data, axi_read_answer, axi_expected_data));
      end else if (axi_request_kind == AXI_WRITE_PAIR) begin
        axi_write_pair(axi_request_addr, axi_request_data, axi_read_addr, axi_expected_data);
      end else if (axi_request_kind == AXI_READ_PAIR) begin
        axi_read_pair(axi_request_addr, axi_read_addr);
      end else if (axi_request_kind == AXI_READ) begin
        axi_read_cycle(axi_request_addr, axi_answer_data, axi_answer, axi_done);
      end else begin
        for (int i = 0; i < COUNTERS; i++) begin
          axi_read_cycle(counter_offset(i), axi_answer_data, axi_answer, axi_done);
          if (!axi_done || axi_answer !== 2'b00 || axi_answer_data !== 32'(expected_count[i]))
            fail($sformatf("counter at %h reads %h (response %0d, done %0d), expected %0d", counter_offset(i),
                           axi_answer_data, axi_answer, axi_done, expected_count[i]));
        end
      end
      if (axi_request_check && axi_request_kind != AXI_COUNTERS) begin
        if (!axi_done)
          fail($sformatf("AXI access to %h did not complete", axi_request_addr));
        else if (axi_answer !== axi_expected_answer || (axi_request_kind == AXI_READ && axi_answer_data !== axi_expected_data))
          fail($sformatf("AXI %0s of %h gave %h (response %0d), expected %h (response %0d)",
                         (axi_request_kind == AXI_WRITE) ? "write" : "read", axi_request_addr, axi_answer_data,
                         axi_answer, axi_expected_data, axi_expected_answer));
      end
      axi_busy = 1'b0;
    end
  end

  task automatic axi_access(input int kind, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                            input bit check, input logic [31:0] expected_data, input logic [1:0] expected_answer);
    axi_request_kind = kind;
    axi_request_addr = addr;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_check = check;
    axi_expected_data = expected_data;
    axi_expected_answer = expected_answer;
    axi_busy = 1'b1;
    wait (!axi_busy);
    axi_address_delay = 0;
    axi_data_delay = 0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    axi_access(AXI_WRITE, addr, data, 4'hF, 1'b1, 32'h0, expected);
  endtask

  task automatic read_register(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_response);
    axi_access(AXI_READ, addr, 32'h0, 4'h0, 1'b1, expected, expected_response);
  endtask

  task automatic check_counters();
    axi_access(AXI_COUNTERS, 12'h0, 32'h0, 4'h0, 1'b1, 32'h0, 2'b00);
  endtask

  // generated cases
  task automatic load_case(input string name);
    int flit_count;
    int record_count;
    int packet;
    int state;
    int reason;
    int open_number;
    int open_lng;
    int vault;
    bit full;
    int shift_before;
    bit lock_before;
    int case_fill[VAULTS];
    link_flit_t flit;
    link_flit_t staged[$];
    record_t record;

    for (int i = 0; i < 8192; i++) begin
      stim_mem[i] = '0;
      expect_mem[i] = '0;
    end
    for (int i = 0; i < COUNTERS; i++) count_mem[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "_stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", name, "_count.hex"}, count_mem);
    file_mode = 1'b1;

    // expectations from the model
    record_count = 0;
    while (record_count < 8192 && expect_mem[record_count][357:354] != REC_END) record_count++;
    if (record_count == 8192) begin
      fail($sformatf("case %s: expect file missing or without its end record", name));
      return;
    end
    flit_count = 0;
    while (flit_count < 8192 && !stim_mem[flit_count][130]) flit_count++;
    if (flit_count == 8192 || flit_count == 0) begin
      fail($sformatf("case %s: stimulus file missing or without its end mark", name));
      return;
    end
    if (count_mem[COUNTERS - 1] === 32'hFFFF_FFFF) fail($sformatf("case %s: counter file missing or short", name));

    // frame the flits as the parser must, and predict each packet again
    scratch.delete();
    predict_to_scratch = 1'b1;
    state = 0;
    reason = 0;
    open_number = 0;
    open_lng = 0;
    packet = next_packet;
    shift_before = vault_shift;
    lock_before = map_lock;
    for (int v = 0; v < VAULTS; v++) case_fill[v] = 0;
    case_writes.delete();
    case_write_at.delete();
    for (int i = 0; i < flit_count; i++) begin
      // a register write between packets: the bench's own rule against the model's response
      if (stim_mem[i][131]) begin
        logic [1:0] answer;
        answer = register_answer(stim_mem[i][11:0], stim_mem[i][47:16], stim_mem[i][15:12]);
        if (state != 0) fail($sformatf("case %s: register write inside a packet", name));
        if (answer !== stim_mem[i][49:48])
          fail($sformatf("case %s: the model answers %0d to the write of %h to %h with strobes %b, the bench %0d",
                         name, stim_mem[i][49:48], stim_mem[i][47:16], stim_mem[i][11:0], stim_mem[i][15:12], answer));
        if (answer == OKAY && stim_mem[i][11:0] == 12'h004) begin
          vault_shift = int'(stim_mem[i][20:16]);
          map_lock = stim_mem[i][15] && stim_mem[i][47];
        end
        if (stim_mem[i][11:0] == 12'h004 && stim_mem[i][95:64] !== (map_value(vault_shift, map_lock)))
          fail($sformatf("case %s: the model reads VAULT_MAP as %h after a write, the bench %h", name,
                         stim_mem[i][95:64], map_value(vault_shift, map_lock)));
        case_writes.push_back(stim_mem[i]);
        case_write_at.push_back(staged.size());
        continue;
      end
      flit = '0;
      flit.gap = stim_mem[i][143:136];
      flit.spend = stim_mem[i][135:132];
      flit.sop = stim_mem[i][129];
      flit.eop = stim_mem[i][128];
      flit.data = stim_mem[i][127:0];
      if (flit.sop || state == 0) begin
        if (state == 1) emit_drop(open_number, DROP_CUT, (open_lng > build_count) ? open_lng : build_count, 0);
        if (state == 2) emit_drop(open_number, reason, build_count, 0);
        open_number = packet;
        packet++;
        flit.first = 1'b1;
        flit.packet = 32'(open_number - next_packet);
        build_count = 0;
        open_lng = int'(flit.data[11:8]);
        state = 2;
        reason = DROP_MALFORMED;
        if (flit.sop) begin
          reason = header_reason(flit.data[63:0]);
          if (reason < 0) state = 1;
        end
      end
      build_flit[build_count] = flit.data;
      build_count++;
      if (flit.eop) begin
        if (state == 1 && build_count == open_lng) begin
          // a vault without credits keeps every descriptor, so its queue refuses the 65th
          vault = int'((build_flit[0][54:21] >> vault_shift) & 34'hF);
          full = case_stalled[vault] && case_fill[vault] >= QUEUE_DEPTH;
          if (!full) begin
            case_fill[vault]++;
            queued[vault]++;
          end
          predict(open_number, full);
        end else begin
          emit_drop(open_number, (state == 1) ? DROP_MALFORMED : reason, build_count, 0);
        end
        state = 0;
      end else if (state == 1 && build_count == open_lng) begin
        state = 2;
        reason = DROP_MALFORMED;
      end
      staged.push_back(flit);
    end
    predict_to_scratch = 1'b0;

    if (scratch.size() != record_count)
      fail($sformatf("case %s: the model gives %0d records, the bench %0d", name, record_count, scratch.size()));
    for (int i = 0; i < record_count && i < scratch.size(); i++) begin
      record_t compared;
      record = record_t'(expect_mem[i][361:0]);
      record.packet = 16'(int'(record.packet) + next_packet);
      compared = record;
      if (record.kind_of_record == REC_WRITE_BACK) compared.data = scratch[i].data;
      if (compared !== scratch[i])
        fail($sformatf("case %s: record %0d of the model differs from the bench's prediction", name, i));
      pending.push_back(record);
    end

    // the flits after a register write wait in case_flits until play_case has made the write
    case_flits.delete();
    foreach (staged[i]) begin
      flit = staged[i];
      flit.packet = 32'(int'(flit.packet) + next_packet);
      if (flit.first && info.exists(int'(flit.packet))) begin
        flit.host_rule = info[int'(flit.packet)].cls != 2'(CLS_DROPPED);
        flit.vault = info[int'(flit.packet)].vault;
      end
      if (case_write_at.size() == 0 || i < case_write_at[0]) link_queue.push_back(flit);
      else case_flits.push_back(flit);
    end
    next_packet = packet;
    vault_shift_after = vault_shift;
    vault_shift = shift_before;
    map_lock_after = map_lock;
    map_lock = lock_before;
  endtask

  function automatic logic [31:0] map_value(input int shift, input bit lock);
    return {lock, 26'h0, 5'(shift)};
  endfunction

  // response of a register write by the specification's rules, for the registers that the cases write
  function automatic logic [1:0] register_answer(input logic [11:0] offset, input logic [31:0] data,
                                                  input logic [3:0] strobe);
    logic [31:0] value;
    if (offset != 12'h004) return DECERR;
    for (int b = 0; b < 4; b++) value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : 8'h0;
    if (map_lock || !strobe[0] || value[30:5] != 26'h0 || value[4:0] < 5'd7 || value[4:0] > 5'd30) return SLVERR;
    return OKAY;
  endfunction

  // each register write of a case once the traffic before it has drained, then the flits behind it
  task automatic play_case(input string name);
    int sent;
    sent = case_write_at.size() > 0 ? case_write_at[0] : 0;
    for (int w = 0; w < case_writes.size(); w++) begin
      while (link_queue.size() != 0) @(negedge clk_core);
      wait_quiet(6000);
      axi_access(AXI_WRITE, case_writes[w][11:0], case_writes[w][47:16], case_writes[w][15:12], 1'b1, 32'h0,
                 case_writes[w][49:48]);
      read_register(case_writes[w][11:0], case_writes[w][95:64], OKAY);
      if (case_writes[w][11:0] == 12'h004) begin
        vault_shift = int'(case_writes[w][68:64]);
        map_lock = case_writes[w][95];
      end
      for (int i = case_write_at[w]; i < ((w + 1 < case_writes.size()) ? case_write_at[w + 1] : sent + case_flits.size());
           i++)
        link_queue.push_back(case_flits[i - sent]);
    end
    if (vault_shift != vault_shift_after || map_lock != map_lock_after)
      fail($sformatf("case %s: VAULT_MAP ends at %h, the bench predicted %h", name, map_value(vault_shift, map_lock),
                     map_value(vault_shift_after, map_lock_after)));
  endtask

  task automatic check_case_counters(input string name);
    for (int i = 0; i < COUNTERS; i++)
      if (count_mem[i] !== 32'(expected_count[i]))
        fail($sformatf("case %s: counter %0d is %0d in the model and %0d in the bench", name, i, count_mem[i],
                       expected_count[i]));
    check_counters();
  endtask

  // traffic
  function automatic logic [7:0] random_command(input int read_weight, input int write_weight,
                                                input int masked_weight, input int atomic_weight);
    int pick;
    pick = int'(urand(read_weight + write_weight + masked_weight + atomic_weight));
    if (pick < read_weight) return 8'h10 + 8'(urand(8));
    pick -= read_weight;
    if (pick < write_weight) return 8'h20 + 8'(urand(8));
    pick -= write_weight;
    if (pick < masked_weight) return 8'h30;
    return 8'h40 + 8'(urand(4));
  endfunction

  function automatic int random_offset(input logic [7:0] cmd);
    int size;
    int lng;
    int cls;
    logic [1:0] operation;
    decode(cmd, size, lng, cls, operation);
    return 16 * int'(urand((128 - size) / 16 + 1));
  endfunction

  task automatic random_traffic(input int count, input int regions, input int read_weight, input int write_weight,
                                input int masked_weight, input int atomic_weight);
    logic [7:0] cmd;
    int packet;
    for (int i = 0; i < count; i++) begin
      cmd = random_command(read_weight, write_weight, masked_weight, atomic_weight);
      packet = build_packet(cmd, address(int'(urand(VAULTS)), int'(urand(regions)), random_offset(cmd)),
                            (urand(4) == 0) ? int'(urand(4)) : 0, '0, 1'b0, 16'(urand64()), 1'b0, 1'b1);
      while (build_requests.size() > 8) @(negedge clk_core);
    end
  endtask

  task automatic default_switch();
    credit_latency_min = 12;
    credit_latency_max = 12;
    line_latency_min = 16;
    line_latency_max = 16;
    for (int v = 0; v < VAULTS; v++) credit_init[v] = 24;
  endtask

  // tests
  task automatic test_basic();
    default_switch();
    credit_latency_max = 40;
    line_latency_max = 48;
    bound_enable = 1'b1;
    power_up();
    load_case("basic");
    wait_quiet(20000);
    check_case_counters("basic");
  endtask

  // the buffer filled to 248 of its 256 chunks before any request leaves, so every group of the free list runs
  // full in turn, and the offset writes at the end take the last chunks, in rows apart from their previous chunk's
  task automatic buffer_fill();
    longint seen;
    seen = requests_seen;
    for (int i = 0; i < 216; i++) void'(send(8'h20, address(i % VAULTS, 700 + i / VAULTS, 16 * int'(urand(8)))));
    for (int v = 0; v < VAULTS; v++) void'(send(8'h22, address(v, 720, 16 * (1 + 2 * int'(urand(3))))));
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(50);
    if (requests_seen != seen) fail("requests left before their vaults had credits");
    for (int v = 0; v < VAULTS; v++)
      for (int i = 0; i < 24; i++) begin
        return_t entry;
        entry = '0;
        entry.packet = 32'hFFFF_FFFF;
        entry.vault = 4'(v);
        entry.due = 64'(cycle);
        credit_queue.push_back(entry);
      end
    wait_quiet(6000);
  endtask

  // packets cut while the chunks below theirs are held by queued writes, and writes that take the freed chunks at
  // once, so a wrong chunk freed by the cut overwrites a queued write's payload before it leaves
  task automatic chunk_cuts();
    int gate[2];
    int sizes[6];
    int fillers[6];
    int vault;
    sizes = '{2, 2, 4, 8, 16, 16};
    fillers = '{1, 2, 3, 1, 2, 3};
    for (int g = 0; g < 2; g++) begin
      gate[g] = send(8'h20, address(1 + g, 820, 0));
      hold_packet_credits[gate[g]] = 1'b1;
      void'(send(8'h10, address(1 + g, 820, 0)));
    end
    foreach (gate[g]) wait_issued(gate[g], 1, 600, "write ahead of the cut packets");
    vault = 0;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < sizes[round]; i++) begin
        void'(send(8'h27, address(1 + vault, 830 + 8 * round + i, 0)));
        vault = 1 - vault;
      end
      send_cut(8'h27, 3, 821, 8);
      for (int i = 0; i < fillers[round]; i++) begin
        void'(send(8'h20, address(1 + vault, 880 + 4 * round + i, 16 * int'(urand(8)))));
        vault = 1 - vault;
      end
    end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    foreach (gate[g]) release_credits(gate[g]);
    wait_quiet(8000);
  endtask

  // the link's whole pool spent on writes of one chunk each, all queued, so every chunk of the buffer is in use
  // The link then breaks its token rule with writes that find no chunk. Their tokens are debited here once they are
  // sent, because the block returns the flits it drops.
  task automatic buffer_full(input int overflows);
    int gate[VAULTS];
    int packet;
    longint seen;
    for (int v = 0; v < VAULTS; v++) begin
      gate[v] = send(8'h20, address(v, 840, 0));
      hold_packet_credits[gate[v]] = 1'b1;
    end
    foreach (gate[v]) wait_issued(gate[v], 1, 600, "write ahead of the buffer fill");
    for (int waited = 0; pool != TOKENS; waited++) begin
      if (waited == 400) fail($sformatf("the link holds %0d tokens before the buffer fill", pool));
      @(negedge clk_core);
    end
    seen = requests_seen;
    for (int i = 0; i < TOKENS / 2; i++) void'(send(8'h20, address(i % VAULTS, 840, 16 * int'(urand(2)))));
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(60);
    if (pool != 0) fail($sformatf("the link holds %0d tokens with the buffer full", pool));
    if (requests_seen != seen) fail("a write left past a live write of its block");
    for (int i = 0; i < overflows; i++) begin
      packet = next_packet;
      next_packet++;
      build_flit[0] = {payload64(), make_header(8'h20, 4'd2, 9'(packet), address(i % VAULTS, 841, 0), 9'h0)};
      build_flit[1] = {payload64(), payload64()};
      emit_drop(packet, DROP_OVERFLOW, 2, 0);
      send_flits(packet, 2, 0, 1'b1);
      while (link_queue.size() != 0) @(negedge clk_core);
      pool -= 2;
    end
    while (link_queue.size() != 0) @(negedge clk_core);
    wait_cycles(20);
    foreach (gate[v]) release_credits(gate[v]);
    wait_quiet(8000);
  endtask

  task automatic test_mix();
    default_switch();
    credit_latency_min = 2;
    credit_latency_max = 60;
    line_latency_min = 4;
    line_latency_max = 80;
    bound_enable = 1'b1;
    for (int v = 0; v < VAULTS; v++) credit_init[v] = 0;
    power_up();
    buffer_fill();
    chunk_cuts();
    buffer_full(4);
    random_traffic(1000, 3, 40, 30, 10, 20);
    wait_quiet(20000);
    check_counters();
  endtask

  task automatic test_ordering();
    int writer;
    int reader;
    int independent;
    int depth_packets[TRACKER_DEPTH + 1];
    int last;
    longint released;
    logic [33:0] base;

    default_switch();
    credit_init[6] = 40;
    credit_init[11] = 0;
    credit_init[13] = CREDIT_MAX;
    bound_enable = 1'b1;
    power_up();

    // a read right behind a write of its block waits for the write's credit
    base = address(5, 1, 32);
    writer = send(8'h21, base);
    hold_packet_credits[writer] = 1'b1;
    reader = send(8'h11, base);
    wait_issued(writer, 1, 400, "write before a dependent read");
    wait_cycles(150);
    if (issued_of(reader) != 0) fail("a read overlapping a live write left before the write's credit");
    released = cycle;
    release_credits(writer);
    wait_issued(reader, 1, 400, "read after its write retired");
    if (first_issue[reader] <= released) fail("a held read left before its write's credit was returned");

    // an independent packet right behind a write is not held
    base = address(3, 2, 32);
    writer = send(8'h21, base);
    hold_packet_credits[writer] = 1'b1;
    independent = send(8'h11, {base[33:7], 7'h40});
    wait_issued(independent, 1, 400, "independent read behind a live write");
    if (issued_of(writer) == 0) fail("the write was not issued first");
    release_credits(writer);

    // masked write, atomic and write followed by a dependent packet
    base = address(8, 3, 16);
    writer = build_packet(8'h30, base, 0, '0, 1'b0, 16'h5A5A, 1'b0, 1'b1);
    hold_packet_credits[writer] = 1'b1;
    reader = send(8'h20, base);
    wait_issued(writer, 1, 400, "masked write");
    wait_cycles(100);
    if (issued_of(reader) != 0) fail("a write overlapping a live masked write left early");
    release_credits(writer);
    base = address(9, 4, 48);
    writer = send_atomic(8'h40, base, {64'd3, 64'd5});
    hold_packet_line[writer] = 1'b1;
    reader = send(8'h17, {base[33:7], 7'h0});
    wait_issued(writer, 1, 400, "atomic read");
    wait_cycles(100);
    if (issued_of(reader) != 0) fail("a read overlapping a live atomic left before its write-back");
    release_line(writer);
    wait_issued(reader, 4, 400, "read after the atomic");
    wait_quiet(4000);

    // dependent chain at full rate
    base = address(10, 5, 0);
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: last = send(8'h23, base);
        1: last = send(8'h13, base);
        2: last = send_atomic(8'h40 + 8'(i % 3), {base[33:7], 7'(16 * (i % 4))}, {urand64(), urand64()});
        default: last = build_packet(8'h30, {base[33:7], 7'h20}, 0, '0, 1'b0, 16'(urand64()), 1'b0, 1'b1);
      endcase
    end
    wait_quiet(6000);

    // tracker depth: TRACKER_DEPTH writes of 128 bytes stay live, one more waits
    hold_last_write = 1'b1;
    for (int i = 0; i <= TRACKER_DEPTH; i++) depth_packets[i] = send(8'h27, address(6, 100 + i, 0));
    for (int i = 0; i < TRACKER_DEPTH; i++) wait_issued(depth_packets[i], 4, 3000, "write within the tracker depth");
    wait_cycles(300);
    if (issued_of(depth_packets[TRACKER_DEPTH]) != 0)
      fail($sformatf("write %0d issued while %0d writes of its vault were live", TRACKER_DEPTH + 1, TRACKER_DEPTH));
    hold_last_write = 1'b0;
    released = cycle;
    release_credits(depth_packets[0]);
    wait_issued(depth_packets[TRACKER_DEPTH], 4, 400, "write after a slot retired");
    if (first_issue[depth_packets[TRACKER_DEPTH]] <= released) fail("write beyond the depth left before a retire");
    release_all_credits();
    wait_quiet(6000);

    // read credits carrying every id do not retire live writes
    read_id_cycle = 1'b1;
    base = address(7, 6, 0);
    writer = send(8'h21, base);
    hold_packet_credits[writer] = 1'b1;
    for (int i = 0; i < 64; i++) last = send(8'h10, address(7, 200 + i, 64));
    reader = send(8'h10, base);
    wait_issued(last, 1, 3000, "reads beside a live write");
    wait_cycles(200);
    if (issued_of(reader) != 0) fail("read credits retired a live write");
    release_credits(writer);
    wait_issued(reader, 1, 400, "read after its write");
    read_id_cycle = 1'b0;
    wait_quiet(6000);
    check_counters();

    independent_stream();
    check_counters();

    // vault 11 started without credits for the probe above
    for (int i = 0; i < 23; i++) begin
      return_t entry;
      entry = '0;
      entry.packet = 32'hFFFF_FFFF;
      entry.vault = 4'd11;
      entry.due = 64'(cycle);
      credit_queue.push_back(entry);
    end
    for (int phase = 0; phase < 4; phase++) begin
      tracker_sweep(phase, 0);
      tracker_sweep(phase, 8);
    end
    for (int phase = 0; phase < 2; phase++) begin
      tracker_chains(phase, 0);
      tracker_chains(phase, 8);
    end
    for (int phase = 0; phase < 4; phase++) begin
      tracker_pairs(phase, 0);
      tracker_pairs(phase, 8);
    end
    for (int phase = 0; phase < 4; phase++) begin
      tracker_neighbours(phase, 0);
      tracker_neighbours(phase, 8);
    end
    watchdog_cycles = cycle + 60000;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++)
      for (int place = 0; place < 4; place++) tracker_places(entry, place);
    for (int distance = 1; distance < 4; distance++)
      for (int place = 0; place < 4; place++) tracker_distance(distance, place);
    arrival_pairs();
    check_counters();
  endtask

  // In every vault a write in the given prefetch place and a read of its block one to three places behind it, all
  // queued behind a gate, so the read is in the prefetch when the write is granted and its hold comes from the overlaps
  // that the queue keeps among its places.
  task automatic tracker_distance(input int distance, input int place);
    int gate[VAULTS];
    int writer[VAULTS];
    int reader[VAULTS];
    int pads;
    logic [33:0] addr;
    for (int v = 0; v < VAULTS; v++) begin
      addr = address(v, 1150, 0);
      gate[v] = send(8'h20, addr);
      hold_packet_credits[gate[v]] = 1'b1;
      void'(send(8'h10, addr));
      pads = (place - queued[v]) & 3;
      for (int k = 0; k < pads; k++) void'(send(8'h10, address(v, 1160 + k, 0)));
      addr = address(v, 1170, 32 * int'(urand(4)));
      writer[v] = send(8'h20, addr);
      hold_packet_credits[writer[v]] = 1'b1;
      for (int k = 1; k < distance; k++) void'(send(8'h10, address(v, 1180 + k, 64)));
      reader[v] = send(8'h10, addr);
    end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    foreach (gate[v]) release_credits(gate[v]);
    wait_cycles(160);
    for (int v = 0; v < VAULTS; v++) begin
      if (issued_of(writer[v]) == 0) fail($sformatf("vault %0d: the write in prefetch place %0d was not issued", v, place));
      if (issued_of(reader[v]) != 0)
        fail($sformatf("vault %0d: a read %0d places behind a live write of its block left before the write retired", v,
                       distance));
    end
    foreach (writer[v]) release_credits(writer[v]);
    foreach (reader[v]) wait_issued(reader[v], 1, 200, "read after the write of its block retired");
    release_all_credits();
    wait_quiet(6000);
  endtask

  // a write and a read of its block sent to an idle vault, the read zero to three link cycles behind, so it reaches
  // the prefetch before, in or after the cycle in which the write is granted, with the write in each place of the ring;
  // each case twice, because the link clock's phase moves the arrival by a core cycle
  task automatic arrival_pairs();
    logic [33:0] addr;
    int pads;
    for (int v = 0; v < VAULTS; v++)
      for (int place = 0; place < 4; place++)
        for (int gap = 0; gap < 8; gap++) begin
          pads = (place - queued[v]) & 3;
          for (int k = 0; k < pads; k++) void'(send(8'h10, address(v, 1410 + k, 64)));
          while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
          wait_cycles(12);
          addr = address(v, 1400, 32 * int'(urand(4)));
          void'(send(8'h20, addr));
          void'(build_packet(8'h10, addr, gap / 2, '0, 1'b0, 16'hFFFF, 1'b0, 1'b1));
          while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
          wait_cycles(8 + gap % 2);
        end
    wait_quiet(4000);
  endtask

  // In every vault a write takes the given tracker entry, the lower ones held by writes of other regions. Reads of the
  // other three blocks of its region follow, twice, so the second three arrive after the entry is allocated, and
  // must pass it. A read of its own block then waits at the head in the given prefetch place; the n-th packet of a
  // vault since rst_core_n takes place n mod 4 of the ring. All are queued behind a gate, and at least one pad read
  // goes ahead of it, so the read also comes up as the next packet when the one ahead of it leaves. A read of another
  // region follows it, so the packets that arrive while it waits do not all overlap the write.
  function automatic bit places_passed(input int writer, input int neighbours[$]);
    if (issued_of(writer) == 0) return 1'b0;
    foreach (neighbours[k]) if (issued_of(neighbours[k]) == 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic tracker_places(input int entry, input int place);
    int gate[VAULTS];
    int writer[VAULTS];
    int reader[VAULTS];
    int lower[VAULTS][$];
    int neighbours[VAULTS][$];
    int block;
    int pads;
    logic [33:0] addr;
    for (int v = 0; v < VAULTS; v++) begin
      addr = address(v, 1100, 0);
      gate[v] = send(8'h20, addr);
      hold_packet_credits[gate[v]] = 1'b1;
      void'(send(8'h10, addr));
      for (int k = 0; k < entry; k++) begin
        lower[v].push_back(send(8'h20, address(v, 1110 + k, 0)));
        hold_packet_credits[lower[v][k]] = 1'b1;
      end
      block = int'(urand(4));
      addr = address(v, 1120, 32 * block);
      writer[v] = send(8'h20, addr);
      hold_packet_credits[writer[v]] = 1'b1;
      for (int k = 0; k < 6; k++)
        neighbours[v].push_back(send(8'h10, {addr[33:7], 7'(32 * ((block + 1 + k % 3) % 4) + 16 * int'(urand(2)))}));
      pads = (place - queued[v] - 1) & 3;
      if (pads == 0) pads = 4;
      for (int k = 0; k < pads; k++) void'(send(8'h10, address(v, 1130 + k, 0)));
      reader[v] = send(8'h10, addr);
      void'(send(8'h10, address(v, 1140, 0)));
    end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    // the vaults go one at a time, so the read could be granted in the cycle after the one ahead of it leaves
    for (int v = 0; v < VAULTS; v++) begin
      release_credits(gate[v]);
      for (int waited = 0; waited < 400 && !places_passed(writer[v], neighbours[v]); waited++) @(negedge clk_core);
      wait_cycles(12);
    end
    wait_cycles(24);
    for (int v = 0; v < VAULTS; v++) begin
      if (issued_of(writer[v]) == 0) fail($sformatf("vault %0d: the write of tracker entry %0d was not issued", v, entry));
      foreach (neighbours[v][k])
        if (issued_of(neighbours[v][k]) == 0)
          fail($sformatf("vault %0d: a read of another block of its region was held by the write of tracker entry %0d",
                         v, entry));
      if (issued_of(reader[v]) != 0)
        fail($sformatf("vault %0d: a read in prefetch place %0d left past the live write of tracker entry %0d", v, place,
                       entry));
    end
    foreach (writer[v]) release_credits(writer[v]);
    foreach (reader[v]) wait_issued(reader[v], 1, 200, "read after the write of its block retired");
    release_all_credits();
    wait_quiet(6000);
  endtask

  // eight vaults fill their trackers behind a gate, a read held by a write whose credit is held. the
  // reads queued behind the writes must pass them, and the reads of each write wait for its last retire while the
  // credits come back one at a time, out of order and across vaults. the pad reads move the queue places.
  task automatic tracker_sweep(input int phase, input int first_vault);
    localparam int GROUP = 8;
    localparam int PASSING = 3;
    int gate[GROUP];
    int opener[GROUP];
    int writes[GROUP][TRACKER_DEPTH];
    logic [33:0] write_addr[GROUP][TRACKER_DEPTH];
    int passing[GROUP][PASSING];
    int order[GROUP][TRACKER_DEPTH];
    int next_release[GROUP];
    int left;
    int vault;
    int pick;
    int swap;
    logic [7:0] cmd;
    logic [33:0] addr;

    for (int slot = 0; slot < GROUP; slot++) begin
      vault = first_vault + slot;
      gate[slot] = send(8'h20, address(vault, 500, 0));
      hold_packet_credits[gate[slot]] = 1'b1;
      opener[slot] = send(8'h10, address(vault, 500, 0));
      for (int pad = 0; pad < (phase + slot) % 4; pad++) void'(send(8'h10, address(vault, 510 + pad, 64)));
    end
    for (int k = 0; k < TRACKER_DEPTH; k++)
      for (int slot = 0; slot < GROUP; slot++) begin
        vault = first_vault + slot;
        cmd = (k == (phase + slot) % TRACKER_DEPTH) ? 8'h27 : 8'h21;
        write_addr[slot][k] = address(vault, 520 + k, (cmd == 8'h27) ? 0 : 16);
        writes[slot][k] = send(cmd, write_addr[slot][k]);
        hold_packet_credits[writes[slot][k]] = 1'b1;
      end
    for (int i = 0; i < PASSING; i++)
      for (int slot = 0; slot < GROUP; slot++) passing[slot][i] = send(8'h10, address(first_vault + slot, 540 + i, 0));

    // dependent reads in the order their writes will retire
    for (int slot = 0; slot < GROUP; slot++) begin
      for (int k = 0; k < TRACKER_DEPTH; k++) order[slot][k] = k;
      for (int k = TRACKER_DEPTH - 1; k > 0; k--) begin
        pick = int'(urand(k + 1));
        swap = order[slot][k];
        order[slot][k] = order[slot][pick];
        order[slot][pick] = swap;
      end
      next_release[slot] = 0;
    end
    for (int k = 0; k < TRACKER_DEPTH; k++)
      for (int slot = 0; slot < GROUP; slot++) begin
        addr = write_addr[slot][order[slot][k]];
        addr[6:0] = (addr[6:0] == 7'h0) ? 7'(32 * urand(4)) : 7'(32 * urand(2));
        void'(send(8'h10, addr));
      end

    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(60);
    for (int slot = 0; slot < GROUP; slot++) begin
      if (issued_of(opener[slot]) != 0) fail($sformatf("vault %0d: a read overlapping a held write left", first_vault + slot));
      release_credits(gate[slot]);
    end
    wait_cycles(300);
    for (int slot = 0; slot < GROUP; slot++)
      for (int i = 0; i < PASSING; i++)
        if (issued_of(passing[slot][i]) != 1)
          fail($sformatf("vault %0d: independent read %0d was held behind %0d live writes", first_vault + slot, i,
                         live[first_vault + slot].size()));

    left = GROUP * TRACKER_DEPTH;
    while (left > 0) begin
      pick = int'(urand(GROUP));
      while (next_release[pick] == TRACKER_DEPTH) pick = (pick + 1) % GROUP;
      if (release_one_credit(writes[pick][order[pick][next_release[pick]]])) begin
        wait_cycles(14);
      end else begin
        hold_packet_credits.delete(writes[pick][order[pick][next_release[pick]]]);
        next_release[pick]++;
        left--;
      end
    end
    wait_quiet(6000);
  endtask

  // dependent chains queued behind a gate in eight vaults, so each packet is in the prefetch when the one ahead
  // of it is granted
  task automatic tracker_chains(input int phase, input int first_vault);
    localparam int GROUP = 8;
    int gate[GROUP];
    logic [33:0] base;
    for (int slot = 0; slot < GROUP; slot++) begin
      base = address(first_vault + slot, 600, 0);
      gate[slot] = send(8'h20, base);
      hold_packet_credits[gate[slot]] = 1'b1;
      void'(send(8'h10, base));
      for (int pad = 0; pad < (phase + slot) % 4; pad++) void'(send(8'h10, address(first_vault + slot, 610 + pad, 64)));
    end
    for (int i = 0; i < 10; i++)
      for (int slot = 0; slot < GROUP; slot++) begin
        base = address(first_vault + slot, 600, 0);
        case ((i + slot) % 5)
          0: void'(send(8'h21, {base[33:7], 7'h10}));
          1: void'(send(8'h10, {base[33:7], 7'h20}));
          2: void'(send_atomic(8'h40 + 8'(urand(4)), {base[33:7], 7'(16 * urand(4))}, {urand64(), urand64()}));
          3: void'(build_packet(8'h30, {base[33:7], 7'h00}, 0, '0, 1'b0, 16'(urand64()), 1'b0, 1'b1));
          default: void'(send(8'h13, base));
        endcase
      end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    for (int slot = 0; slot < GROUP; slot++) release_credits(gate[slot]);
    wait_quiet(6000);
  endtask

  // writes in new regions, each followed by a read of its block, queued behind a gate in eight vaults, so every
  // read is in the prefetch when its write is granted and every place holds readers and writers in turn
  task automatic tracker_pairs(input int phase, input int first_vault);
    localparam int GROUP = 8;
    int gate[GROUP];
    logic [33:0] addr;
    for (int slot = 0; slot < GROUP; slot++) begin
      addr = address(first_vault + slot, 650, 0);
      gate[slot] = send(8'h20, addr);
      hold_packet_credits[gate[slot]] = 1'b1;
      void'(send(8'h10, addr));
      for (int pad = 0; pad < (phase + slot) % 4; pad++) void'(send(8'h10, address(first_vault + slot, 651, 64)));
    end
    for (int i = 0; i < 8; i++)
      for (int slot = 0; slot < GROUP; slot++) begin
        addr = address(first_vault + slot, 660 + i, 32 * int'(urand(4)));
        void'(send(8'h20, addr));
        void'(send(8'h10, addr));
      end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    for (int slot = 0; slot < GROUP; slot++) release_credits(gate[slot]);
    wait_quiet(6000);
  endtask

  // writes each followed by reads of the other blocks of their region, queued behind a gate in eight vaults. a read
  // that shares only the region of a live write is not held, and a read of the write's own block waits for it. with
  // the gate, the writes take every tracker entry
  task automatic tracker_neighbours(input int phase, input int first_vault);
    localparam int GROUP = 8;
    localparam int WRITES = TRACKER_DEPTH - 1;
    int gate[GROUP];
    int writes[GROUP][WRITES];
    int others[GROUP][3 * WRITES];
    int own[GROUP][WRITES];
    logic [33:0] write_addr[GROUP][WRITES];
    logic [33:0] addr;
    int block;
    for (int slot = 0; slot < GROUP; slot++) begin
      addr = address(first_vault + slot, 750, 0);
      gate[slot] = send(8'h20, addr);
      hold_packet_credits[gate[slot]] = 1'b1;
      void'(send(8'h10, addr));
      for (int pad = 0; pad < (phase + slot) % 4; pad++) void'(send(8'h10, address(first_vault + slot, 751, 64)));
    end
    for (int w = 0; w < WRITES; w++)
      for (int slot = 0; slot < GROUP; slot++) begin
        block = (w + phase) % 4;
        write_addr[slot][w] = address(first_vault + slot, 760 + w, 32 * block);
        writes[slot][w] = send(8'h20, write_addr[slot][w]);
        hold_packet_credits[writes[slot][w]] = 1'b1;
        for (int k = 1; k < 4; k++)
          others[slot][3 * w + k - 1] = send(8'h10, {write_addr[slot][w][33:7], 7'(32 * ((block + k) % 4))});
      end
    for (int w = 0; w < WRITES; w++)
      for (int slot = 0; slot < GROUP; slot++) own[slot][w] = send(8'h10, write_addr[slot][w]);
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    for (int slot = 0; slot < GROUP; slot++) release_credits(gate[slot]);
    wait_cycles(400);
    for (int slot = 0; slot < GROUP; slot++) begin
      for (int i = 0; i < 3 * WRITES; i++)
        if (issued_of(others[slot][i]) != 1)
          fail($sformatf("vault %0d: a read was held by the live write %0d of another block of its region",
                         first_vault + slot, i / 3));
      for (int w = 0; w < WRITES; w++)
        if (issued_of(own[slot][w]) != 0)
          fail($sformatf("vault %0d: a read left before the live write of its block", first_vault + slot));
    end
    release_all_credits();
    wait_quiet(6000);
  endtask

  // independent packets of one vault must not be held. the requests of one write leave one every three core
  // cycles, and every other request follows the previous one in the next cycle, because the next packet was
  // compared a cycle ahead. a packet whose only overlap is an entry that retired earlier may cost one more cycle,
  // and the read behind the blocking write may follow that write's retire one cycle later than a read follows
  // the credit that releases it.
  task automatic independent_stream();
    localparam int STREAM = 40;
    int probe;
    int blocker;
    int held;
    int stream[STREAM];
    bit stream_write[STREAM];
    logic [33:0] stream_addr[STREAM];
    bit revisit[int];
    logic [7:0] commands[7];
    logic [7:0] cmd;
    longint credit_delay;
    longint retire_delay;
    longint gap;
    longint allowed;
    longint idle;
    int requests;

    // a read released by a credit gives the reference delay
    probe = send(8'h11, address(11, 20, 0));
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(100);
    if (issued_of(probe) != 0) fail("vault 11 issued a read without credits");
    inject(4'd11, 1'b0, 6'd0, 1);
    wait_issued(probe, 1, 200, "read released by a credit");
    credit_delay = first_issue[probe] - credit_at[11];

    // the stream queues in vault 13 behind a read that overlaps a write whose credit is held
    commands = '{8'h11, 8'h13, 8'h17, 8'h21, 8'h23, 8'h27, 8'h30};
    credit_latency_min = 8;
    credit_latency_max = 8;
    watch_vault = 13;
    issue_log.delete();
    blocker = send(8'h21, address(13, 400, 0));
    hold_packet_credits[blocker] = 1'b1;
    held = send(8'h11, address(13, 400, 0));
    revisit[held] = 1'b0;
    for (int i = 0; i < STREAM; i++) begin
      cmd = commands[urand(7)];
      if (i >= 16 && i % 8 == 0 && stream_write[i - 16]) begin
        cmd = 8'h10;
        stream_addr[i] = stream_addr[i - 16];
      end else begin
        stream_addr[i] = address(13, 401 + i, random_offset(cmd));
      end
      stream[i] = build_packet(cmd, stream_addr[i], 0, '0, 1'b0, 16'(urand64()), 1'b0, 1'b1);
      stream_write[i] = cmd >= 8'h20;
      revisit[stream[i]] = cmd == 8'h10;
    end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(200);
    if (issued_of(held) != 0) fail("a read overlapping a live write left before the write's credit");
    release_credits(blocker);
    wait_issued(stream[STREAM - 1], 1, 2000, "end of the independent stream");
    wait_cycles(20);
    watch_vault = -1;

    // the held read against the retire, then every gap of the stream
    if (!freed_at.exists(blocker) || !issued_count.exists(held)) begin
      fail("the blocking write did not retire or its read did not issue");
      return;
    end
    retire_delay = first_issue[held] - freed_at[blocker];
    $display("retire to overlapping read %0d cycles, credit to read %0d cycles", retire_delay, credit_delay);
    if (retire_delay > credit_delay + 1)
      fail($sformatf("a read behind a retired write left %0d cycles after the retire, more than %0d", retire_delay,
                     credit_delay + 1));
    idle = 0;
    requests = 0;
    while (issue_log.size() > 0 && issue_log[0].packet != held) void'(issue_log.pop_front());
    for (int i = 1; i < issue_log.size(); i++) begin
      gap = issue_log[i].at - issue_log[i - 1].at;
      allowed = (issue_log[i - 1].kind == REQ_WRITE && issue_log[i].packet == issue_log[i - 1].packet) ? 3 : 1;
      if (issue_log[i].packet != issue_log[i - 1].packet && revisit.exists(issue_log[i].packet) &&
          revisit[issue_log[i].packet])
        allowed++;
      idle += gap - 1;
      requests++;
      if (issue_log[i].kind == REQ_WRITE && issue_log[i].packet != issue_log[i - 1].packet &&
          issue_log[i].live_before > TRACKER_DEPTH - 2)
        fail($sformatf("the stream had %0d writes live when packet %0d left, so the tracker could be full",
                       issue_log[i].live_before, issue_log[i].packet));
      if (gap > allowed)
        fail($sformatf("independent request of packet %0d left %0d cycles after the previous one, bound %0d",
                       issue_log[i].packet, gap, allowed));
    end
    $display("independent stream: %0d requests after the held read, %0d idle cycles, all within the bound", requests,
             idle);
    if (requests == 0) fail("the independent stream was not seen");
    credit_latency_min = 12;
    credit_latency_max = 12;
    wait_quiet(6000);
  endtask

  // queues filled to 64 behind a read held by a write whose credit is held, then one packet more each
  task automatic queue_fill(input int first_vault, input int count);
    int gate[$];
    for (int v = first_vault; v < first_vault + count; v++) begin
      gate.push_back(send(8'h20, address(v, 800, 0)));
      hold_packet_credits[gate[v - first_vault]] = 1'b1;
    end
    foreach (gate[i]) wait_issued(gate[i], 1, 600, "write ahead of a queue fill");
    for (int i = 0; i < QUEUE_DEPTH; i++)
      for (int v = first_vault; v < first_vault + count; v++) void'(send(8'h10, address(v, 800, 0)));
    for (int v = first_vault; v < first_vault + count; v++)
      void'(build_packet(8'h10, address(v, 801, 0), 0, '0, 1'b0, 16'hFFFF, 1'b1, 1'b0));
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    foreach (gate[i]) release_credits(gate[i]);
    wait_quiet(6000);
  endtask

  // queue-full drops of one vault carried from byte 0 through byte 1 into byte 2 of its counter
  // Its queue is held full behind a write whose credit is held, as in queue_fill. The count is read just past
  // 0xFF00, where byte 1 turns full, and again at the end, past the carry out of byte 1.
  task automatic full_count_carry(input int vault, input int drops);
    int gate;
    watchdog_cycles = cycle + 2 * drops + 20000;
    write_register(counter_offset(6 + vault), 32'h0, OKAY);
    expected_count[6 + vault] = 0;
    gate = send(8'h20, address(vault, 800, 0));
    hold_packet_credits[gate] = 1'b1;
    wait_issued(gate, 1, 600, "write ahead of the long queue fill");
    for (int i = 0; i < QUEUE_DEPTH; i++) void'(send(8'h10, address(vault, 800, 0)));
    for (int i = 0; i < drops; i++) begin
      void'(build_packet(8'h10, address(vault, 801, 0), 0, '0, 1'b0, 16'hFFFF, 1'b1, 1'b0));
      while (build_requests.size() > 20) @(negedge clk_core);
      if (i == 'hFF08) begin
        while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
        wait_cycles(8);
        read_register(counter_offset(6 + vault), 32'(expected_count[6 + vault]), OKAY);
      end
    end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(8);
    read_register(counter_offset(6 + vault), 32'(drops), OKAY);
    $display("DROP_FULL[%0d] reads %h after %0d queue-full drops", vault, axi_answer_data, drops);
    release_credits(gate);
    wait_quiet(6000);
    check_counters();
  endtask

  // packets that the parser drops at once, framed here, because the builder only makes packets that keep the rules
  // They are queued only while the builder is idle, so their records stay in link order.
  function automatic void send_flits(input int packet, input int count, input int spend, input bit last_eop);
    link_flit_t flit;
    for (int k = 0; k < count; k++) begin
      flit = '0;
      flit.spend = (k == 0) ? 4'(spend) : 4'h0;
      flit.sop = (k == 0);
      flit.eop = last_eop && (k == count - 1);
      flit.data = build_flit[k];
      flit.first = (k == 0);
      flit.packet = 32'(packet);
      link_queue.push_back(flit);
    end
  endfunction

  task automatic wait_builder();
    while (build_requests.size() != 0 || link_queue.size() > 20) @(negedge clk_core);
  endtask

  // a read header with a reserved bit set
  task automatic send_malformed(input int vault);
    int packet;
    wait_builder();
    packet = next_packet;
    next_packet++;
    build_flit[0] = {payload64(), make_header(8'h10, 4'd1, 9'(packet), address(vault, 900, 0), 9'h100)};
    build_count = 1;
    predict(packet, 1'b0);
    send_flits(packet, 1, 1, 1'b1);
  endtask

  // the first flits of a write without its eop, cut by the next sop
  task automatic send_cut(input logic [7:0] cmd, input int vault, input int region, input int flits);
    int packet;
    int size;
    int lng;
    int cls;
    logic [1:0] operation;
    wait_builder();
    decode(cmd, size, lng, cls, operation);
    packet = next_packet;
    next_packet++;
    build_flit[0] = {payload64(), make_header(cmd, 4'(lng), 9'(packet), address(vault, region, 0), 9'h0)};
    for (int k = 1; k < flits; k++) build_flit[k] = {payload64(), payload64()};
    emit_drop(packet, DROP_CUT, lng, vault);
    send_flits(packet, flits, lng, 1'b0);
  endtask

  // queue-full drops of each vault, behind queues filled as in queue_fill
  task automatic full_drops(input int first_vault, input int count, input int drops[COUNTERS]);
    int gate[$];
    int most;
    logic [7:0] cmd;
    for (int v = first_vault; v < first_vault + count; v++) begin
      gate.push_back(send(8'h20, address(v, 810, 0)));
      hold_packet_credits[gate[v - first_vault]] = 1'b1;
    end
    foreach (gate[i]) wait_issued(gate[i], 1, 600, "write ahead of the queue-full drops");
    for (int i = 0; i < QUEUE_DEPTH; i++)
      for (int v = first_vault; v < first_vault + count; v++) void'(send(8'h10, address(v, 810, 0)));
    most = 0;
    for (int v = first_vault; v < first_vault + count; v++) if (drops[6 + v] > most) most = drops[6 + v];
    for (int i = 0; i < most; i++)
      for (int v = first_vault; v < first_vault + count; v++)
        if (i < drops[6 + v]) begin
          cmd = (i % 8 == 7) ? random_command(0, 6, 1, 1) : 8'h10;
          void'(build_packet(cmd, address(v, 811, random_offset(cmd)), 0, '0, 1'b0, 16'(urand64()), 1'b1, 1'b0));
          while (build_requests.size() > 20) @(negedge clk_core);
        end
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    foreach (gate[i]) release_credits(gate[i]);
    wait_quiet(6000);
  endtask

  // the given number of events for every counter
  task automatic counter_events(input int events[COUNTERS]);
    for (int i = 0; i < events[DROP_MALFORMED]; i++) send_malformed(i % VAULTS);
    for (int i = 0; i < events[DROP_BOUNDARY]; i++) void'(send(8'h11, address(i % VAULTS, 902, 'h70)));
    for (int i = 0; i < events[DROP_CUT]; i++) send_cut(8'h20, i % VAULTS, 903, 1);
    void'(send(8'h10, address(0, 904, 0)));
    wait_quiet(6000);
    for (int i = 0; i < events[4]; i++) inject(4'(i % VAULTS), 1'b1, 6'd5, 1);
    for (int i = 0; i < events[5]; i++) inject_line(6'(i), 1);
    wait_cycles(events[4] + events[5] + 20);
    full_drops(0, 7, events);
    full_drops(7, 7, events);
    full_drops(14, 2, events);
    buffer_full(events[DROP_OVERFLOW]);
  endtask

  // every counter carried out of its first byte, and cleared with its first byte full, in two passes so that each
  // counter takes both; each ends at a value of its own, so a read of the wrong counter shows
  task automatic counter_sweep();
    int events[COUNTERS];
    logic [31:0] cleared;
    watchdog_cycles = cycle + 120000;
    for (int parity = 0; parity < 2; parity++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        write_register(counter_offset(i), 32'h0, OKAY);
        expected_count[i] = 0;
      end
      check_counters();
      for (int i = 0; i < COUNTERS; i++) events[i] = 255;
      counter_events(events);
      check_counters();
      for (int i = parity; i < COUNTERS; i += 2) begin
        write_register(counter_offset(i), 32'hFFFF_FFFF, OKAY);
        expected_count[i] = 0;
      end
      for (int i = 0; i < COUNTERS; i++) events[i] = 1 + i;
      counter_events(events);
      check_counters();
    end

    // a clear of AMO_UNEXPECTED with a line return in every core cycle, read one clk_cfg cycle later as in the cfg run
    for (int i = 0; i < 100; i++) inject_line(6'(i), 1);
    wait_cycles(8);
    axi_read_addr = 12'h024;
    axi_read_free = 1'b1;
    axi_access(AXI_WRITE_READ, 12'h024, 32'h0, 4'hF, 1'b1, 32'h0, OKAY);
    axi_read_free = 1'b0;
    cleared = axi_answer_data;
    wait_cycles(120);
    if (cleared > 32'd16 || cleared == 32'd0 || cleared[0])
      fail($sformatf("AMO_UNEXPECTED reads %0d after a clear with an event in every core cycle; an even count from 2 was expected",
                     cleared));

    for (int i = 0; i < COUNTERS; i++) begin
      write_register(counter_offset(i), 32'(i), OKAY);
      expected_count[i] = 0;
    end
    check_counters();
  endtask

  task automatic test_drops();
    int full_packets[$];
    default_switch();
    credit_init[15] = 0;
    power_up();
    load_case("drops");
    wait_quiet(8000);
    check_case_counters("drops");

    // queue full: vault 15 has no credits, so its queue fills
    for (int i = 0; i < QUEUE_DEPTH + 2; i++)
      full_packets.push_back(build_packet(8'h10, address(15, i, 0), 0, '0, 1'b0, 16'hFFFF,
                                          i >= QUEUE_DEPTH, 1'b0));
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(100);
    if (requests_vault[15] != 0) fail("vault 15 issued without credits");
    read_register(counter_offset(6 + 15), 32'd2, 2'b00);
    for (int i = 0; i < 32; i++) begin
      return_t entry;
      entry = '0;
      entry.packet = 32'hFFFF_FFFF;
      entry.vault = 4'd15;
      entry.due = 64'(cycle);
      credit_queue.push_back(entry);
    end
    wait_quiet(4000);
    if (requests_vault[15] != QUEUE_DEPTH) fail($sformatf("vault 15 issued %0d of %0d queued reads",
                                                           requests_vault[15], QUEUE_DEPTH));
    check_counters();

    queue_fill(0, 7);
    queue_fill(7, 7);
    queue_fill(14, 1);
    check_counters();

    // counters clear on write
    write_register(12'h010, 32'hFFFF_FFFF, 2'b00);
    expected_count[0] = 0;
    write_register(12'h07C, 32'h0, 2'b00);
    expected_count[6 + 15] = 0;
    check_counters();

    counter_sweep();
    full_count_carry(10, 32'h1_0002);
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_pool_full(400);
    restart_packet_numbers();
    full_count_carry(0, 32'h1_0002);
    full_drop_chunks();
  endtask

  // packet numbers start again after a reset, because the records carry 16 bits of them and a carry run passes 65,535
  function automatic void restart_packet_numbers();
    next_packet = 0;
    info.delete();
    issued_count.delete();
    first_issue.delete();
    last_issue.delete();
    freed_at.delete();
  endfunction

  // the model's queue-full drops of writes whose last flit takes chunk slot 1, 2 or 3, from a reset in which vaults
  // 13 to 15 get no credits, so their queues fill; the credits follow once the whole case is sent
  task automatic full_drop_chunks();
    for (int v = 13; v < VAULTS; v++) begin
      credit_init[v] = 0;
      case_stalled[v] = 1'b1;
    end
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_pool_full(400);

    restart_packet_numbers();
    load_case("eco2_full_drops");
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    for (int v = 13; v < VAULTS; v++) begin
      case_stalled[v] = 1'b0;
      for (int i = 0; i < 24; i++) begin
        return_t entry;
        entry = '0;
        entry.packet = 32'hFFFF_FFFF;
        entry.vault = 4'(v);
        entry.due = 64'(cycle);
        credit_queue.push_back(entry);
      end
    end
    wait_quiet(8000);
    check_case_counters("eco2_full_drops");
  endtask

  // every vault's credit counter against the bench's count after mixed traffic: with returns and lines held, each
  // vault takes an atomic read (two credits) and then reads until its credits run out
  task automatic credit_audit();
    int expected[VAULTS];
    int reads[VAULTS];
    longint issued_before[VAULTS];
    int left;
    random_traffic(240, 8, 50, 20, 5, 25);
    wait_quiet(8000);
    for (int v = 0; v < VAULTS; v++) begin
      vault_credit_hold[v] = 1'b1;
      vault_line_hold[v] = 1'b1;
      issued_before[v] = requests_vault[v];
      left = credits[v];
      expected[v] = 0;
      if (left >= 2) begin
        expected[v] = 1;
        left -= 2;
      end
      expected[v] += left;
      reads[v] = credits[v] + 2;
    end
    for (int v = 0; v < VAULTS; v++) void'(send_atomic(8'h40, address(v, 960, 0), {64'd1, 64'd1}));
    for (int i = 0; i < QUEUE_DEPTH - 2; i++)
      for (int v = 0; v < VAULTS; v++)
        if (i < reads[v]) void'(send(8'h10, address(v, 961 + i, 0)));
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(200);
    for (int v = 0; v < VAULTS; v++)
      if (requests_vault[v] - issued_before[v] != expected[v])
        fail($sformatf("vault %0d issued %0d requests with its returns held, expected %0d from its credits",
                       v, requests_vault[v] - issued_before[v], expected[v]));
    for (int v = 0; v < VAULTS; v++) begin
      vault_credit_hold[v] = 1'b0;
      vault_line_hold[v] = 1'b0;
    end
    wait_quiet(8000);
  endtask

  task automatic test_credits();
    int reads[$];
    int atomics[2];
    int held_reads[$];
    default_switch();
    credit_init[2] = 4;
    credit_init[9] = 6;
    credit_init[10] = 63;
    credit_latency_min = 8;
    credit_latency_max = 8;
    bound_enable = 1'b1;
    power_up();

    // exhaustion: four credits, ten reads
    vault_credit_hold[2] = 1'b1;
    for (int i = 0; i < 10; i++) reads.push_back(send(8'h10, address(2, i, 0)));
    wait_cycles(400);
    if (requests_vault[2] != 4) fail($sformatf("vault 2 issued %0d requests on 4 credits", requests_vault[2]));
    if (credit_queue.size() == 0) fail("no credit of vault 2 was held back");
    vault_credit_hold[2] = 1'b0;
    wait_quiet(4000);

    // atomic reads keep a credit for their write-backs
    vault_line_hold[9] = 1'b1;
    atomics[0] = send_atomic(8'h40, address(9, 1, 0), {64'd1, 64'd1});
    atomics[1] = send_atomic(8'h42, address(9, 2, 16), {64'hF0, 64'h0F});
    wait_issued(atomics[1], 1, 400, "second atomic read");
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      held_reads.push_back(send(8'h10, address(9, 10 + i, 0)));
      hold_packet_credits[held_reads[i]] = 1'b1;
    end
    wait_cycles(300);
    if (requests_vault[9] != 6) fail($sformatf("vault 9 issued %0d requests, expected 2 atomic reads and 4 reads",
                                               requests_vault[9]));
    vault_line_hold[9] = 1'b0;
    wait_cycles(200);
    if (write_backs_seen < 2) fail("write-backs did not issue while reads held the other credits");
    release_all_credits();
    wait_quiet(4000);

    // unexpected credits: one above 63, one retiring a free slot
    wait_cycles(20);
    inject(4'd10, 1'b0, 6'd0, 2);
    inject(4'd11, 1'b1, 6'd5, 4);
    wait_cycles(26);
    check_counters();
    write_register(12'h020, 32'h0, 2'b00);
    expected_count[4] = 0;
    check_counters();

    credit_audit();
    check_counters();
    credit_ceiling();
  endtask

  // every vault's counter brought to 63 and given one credit more, which is lost and counted; the vault then still
  // holds 63 credits, so its reads leave
  task automatic credit_ceiling();
    int delay;
    delay = 1;
    for (int v = 0; v < VAULTS; v++)
      for (int i = credits[v]; i <= CREDIT_MAX; i++) begin
        inject(4'(v), 1'b0, 6'd0, delay);
        delay++;
      end
    wait_cycles(delay + 10);
    for (int v = 0; v < VAULTS; v++)
      if (credits[v] != CREDIT_MAX) fail($sformatf("vault %0d holds %0d credits in the bench, expected %0d", v, credits[v],
                                                   CREDIT_MAX));
    for (int v = 0; v < VAULTS; v++) begin
      void'(send(8'h10, address(v, 980, 0)));
      void'(send(8'h11, address(v, 981, 32)));
    end
    wait_quiet(4000);
    check_counters();
  endtask

  task automatic test_atomics();
    int packets[$];
    int first;
    int second;
    logic [33:0] addr;
    logic [127:0] line;
    longint reads_before;
    int probe[VAULTS];
    default_switch();
    credit_latency_max = 30;
    line_latency_min = 4;
    line_latency_max = 40;
    bound_enable = 1'b1;
    power_up();

    // every operation, both halves, fresh and reused lines
    for (int i = 0; i < 64; i++) begin
      addr = address(i % VAULTS, i / 8, 16 * (i % 8));
      line = memory_line(addr[33:4]);
      if (i % 4 == 3) void'(send_atomic(8'h43, addr, {urand64(), line[63:0]}));
      else void'(send_atomic(8'h40 + 8'(i % 4), addr, {urand64(), urand64()}));
      if (i % 5 == 0) void'(send(8'h21, {addr[33:5], 5'h0}));
      if (i % 7 == 0) void'(send_atomic(8'h40 + 8'(urand(4)), addr, {urand64(), urand64()}));
    end
    wait_quiet(8000);

    // 68 atomics on 64 lines: each freed line lets exactly one waiting atomic in
    hold_all_lines = 1'b1;
    reads_before = atomic_reads_seen;
    for (int i = 0; i < 68; i++) packets.push_back(send_atomic(8'h40, address(i % VAULTS, 300 + i, 0), {64'd1, 64'd2}));
    for (int waited = 0; atomic_reads_seen - reads_before < 64; waited++) begin
      @(negedge clk_core);
      if (waited > 3000) begin
        fail($sformatf("only %0d atomic reads issued with 64 lines free", atomic_reads_seen - reads_before));
        break;
      end
    end
    wait_cycles(300);
    if (atomic_reads_seen - reads_before != 64)
      fail($sformatf("%0d atomic reads issued with 64 lines", atomic_reads_seen - reads_before));
    for (int line = 0; line < 4; line++) begin
      if (line_owner[line] >= 0) release_line(line_owner[line]);
      else fail($sformatf("no atomic holds line %0d with every line taken", line));
      wait_cycles(100);
      if (atomic_reads_seen - reads_before != 65 + line)
        fail($sformatf("%0d atomic reads issued after %0d lines were freed", atomic_reads_seen - reads_before, line + 1));
    end
    hold_all_lines = 1'b0;
    foreach (line_queue[i]) line_queue[i].hold = 1'b0;
    wait_quiet(6000);

    // two atomics of one vault, lines returned in reverse order
    first = send_atomic(8'h41, address(12, 40, 0), {urand64(), urand64()});
    second = send_atomic(8'h40, address(12, 41, 16), {64'd7, 64'd9});
    hold_packet_line[first] = 1'b1;
    hold_packet_line[second] = 1'b1;
    wait_issued(second, 1, 400, "second atomic read");
    wait_cycles(20);
    release_line(second);
    wait_issued(second, 2, 200, "write-back of the later atomic");
    if (issued_of(first) != 1) fail("the earlier atomic wrote back without its line");
    release_line(first);
    wait_issued(first, 2, 200, "write-back of the earlier atomic");
    void'(send(8'h17, address(12, 40, 0)));
    void'(send_atomic(8'h42, address(12, 41, 16), {64'h1, 64'h1}));
    wait_quiet(4000);

    // a line nobody waits for
    inject_line(6'd17, 2);
    wait_cycles(20);
    check_counters();

    // reads of every vault pass while every line waits for its return
    hold_all_lines = 1'b1;
    reads_before = atomic_reads_seen;
    for (int i = 0; i < 64; i++) void'(send_atomic(8'h40, address(i % VAULTS, 320 + i, 0), {64'd3, 64'd4}));
    for (int waited = 0; atomic_reads_seen - reads_before < 64; waited++) begin
      @(negedge clk_core);
      if (waited > 3000) begin
        fail($sformatf("only %0d atomic reads issued with 64 lines free", atomic_reads_seen - reads_before));
        break;
      end
    end
    for (int v = 0; v < VAULTS; v++) probe[v] = send(8'h11, address(v, 400, 32));
    for (int v = 0; v < VAULTS; v++) wait_issued(probe[v], 1, 400, "read while every line is taken");
    hold_all_lines = 1'b0;
    foreach (line_queue[i]) line_queue[i].hold = 1'b0;
    wait_quiet(6000);
  endtask

  // A read of VAULT_MAP whose handshake completes at clk_cfg edge 0, with rst_core_n falling in the core cycle after
  // edge `delay`. The read is applied in the cycle that edge 3 ends and answered at edge 4, so it returns the map
  // only when the clk_core copy of the reset is still deasserted in the cycle that edge 4 ends (delay 2). With delay
  // 0 and 1 the handshake takes its reset at edge 4, together with the clk_core logic for delay 1, and no response
  // is given.
  task automatic read_into_core_reset(input int delay, input int map);
    bit taken;
    bit answered;
    logic [31:0] data;
    logic [1:0] response;
    write_register(12'h004, 32'(map), OKAY);
    @(negedge clk_core);
    axi_arvalid = 1'b1;
    axi_araddr = 12'h004;
    axi_rready = 1'b1;
    taken = 1'b0;
    for (int point = 0; !taken && point < AXI_LIMIT; point++) begin
      cfg_sample_point();
      taken = axi_arready === 1'b1;
      if (!taken) @(negedge clk_core);
    end
    if (!taken) fail("the read ahead of rst_core_n was not taken");
    answered = 1'b0;
    fork
      begin
        wait_cycles(delay);
        assert_core_reset();
      end
      begin
        @(negedge clk_core);
        axi_arvalid = 1'b0;
        for (int point = 0; !answered && point < 4; point++) begin
          @(negedge clk_core);
          cfg_sample_point();
          if (axi_rvalid === 1'b1) begin
            answered = 1'b1;
            data = axi_rdata;
            response = axi_rresp;
          end
        end
        @(negedge clk_core);
        axi_rready = 1'b0;
      end
    join
    if (delay < 2 && answered)
      fail($sformatf("a read answered %h (response %0d) although rst_core_n fell %0d cycles after its handshake", data,
                     response, delay + 1));
    if (delay == 2 && (!answered || response !== OKAY || data !== 32'(map)))
      fail($sformatf("a read with rst_core_n falling %0d cycles after its handshake gave %h (response %0d, answered %0d), expected %0d",
                     delay + 1, data, response, answered, map));
    wait_cycles(10);
    release_core_reset();
    wait_pool_full(400);
    read_register(12'h004, 32'd7, OKAY);
  endtask

  // A write presented once rst_core_n alone has taken effect must wait for the end of the reset and then land. The
  // fall is placed at each phase of clk_cfg and of the idle ready pulse, and the valid is first sampled after the
  // first clk_cfg edge at which the clk_core logic takes its reset values.
  task automatic write_into_core_reset(input int offset, input int map);
    longint completed;
    while (cfg_phase !== 1'b1) @(negedge clk_core);
    wait_cycles(offset);
    assert_core_reset();
    wait_cycles(3);
    fork
      axi_access(AXI_WRITE, 12'h004, 32'(map), 4'hF, 1'b0, 32'h0, 2'b00);
      begin
        wait_cycles(12);
        release_core_reset();
      end
    join
    completed = cycle;
    if (!axi_done || axi_answer !== OKAY)
      fail($sformatf("a write presented 4 cycles after rst_core_n fell (offset %0d) was %0s, response %0d", offset,
                     axi_done ? "answered" : "never answered", axi_answer));
    if (completed < core_release_cycle + 2 * RESET_SYNC)
      fail("a write presented during rst_core_n completed while the reset held the registers");
    read_register(12'h004, 32'(map), OKAY);
    write_register(12'h004, 32'd7, OKAY);
    wait_pool_full(400);
  endtask

  task automatic test_resets();
    int cut;
    int after;
    logic [1:0] response;
    bit done;
    logic [31:0] data;
    longint completed;
    longint issued_before;
    int reads[$];

    default_switch();
    credit_latency_min = 10;
    credit_latency_max = 10;
    power_up();

    // rst_core_n alone while a packet is still in the link's forwarded path
    random_traffic(20, 8, 40, 40, 10, 10);
    cut = send(8'h27, address(3, 50, 0));
    while (!(open_packet == cut && open_sent >= 2)) @(negedge clk_core);
    assert_core_reset();
    wait_cycles(4);
    release_core_reset();
    wait_pool_full(400);
    random_traffic(20, 8, 40, 40, 10, 10);
    wait_quiet(6000);
    check_counters();

    // rst_core_n alone with AXI and every port used in the first cycle after it
    random_traffic(30, 8, 40, 40, 10, 10);
    wait_cycles(60);
    credit_init[0] = 2;
    assert_core_reset();
    wait_cycles(8);
    axi_quiet_check = 1'b1;
    fork
      axi_access(AXI_WRITE, 12'h004, 32'd9, 4'hF, 1'b0, 32'h0, 2'b00);
      begin
        wait_cycles(16);
        axi_quiet_check = 1'b0;
        // at the release edge the block is still in reset; RESET_SYNC cycles later it is not
        inject(4'd0, 1'b0, 6'd0, 1);
        inject(4'd0, 1'b0, 6'd0, 1 + RESET_SYNC);
        inject_line(6'd1, 1);
        inject_line(6'd1, 1 + RESET_SYNC);
        release_core_reset();
      end
    join
    completed = cycle;
    if (!axi_done || axi_answer !== 2'b00) fail("AXI write issued during rst_core_n did not complete with OKAY");
    if (completed < core_release_cycle + 2 * RESET_SYNC) fail("AXI write completed while rst_core_n held the registers");
    read_register(12'h004, 32'd9, 2'b00);
    write_register(12'h004, 32'd7, 2'b00);
    wait_pool_full(400);
    vault_credit_hold[0] = 1'b1;
    issued_before = requests_vault[0];
    for (int i = 0; i < 5; i++) reads.push_back(send(8'h10, address(0, 60 + i, 0)));
    wait_cycles(300);
    if (requests_vault[0] - issued_before != 3)
      fail($sformatf("vault 0 issued %0d reads; 3 credits were returned after the reset ended",
                     requests_vault[0] - issued_before));
    vault_credit_hold[0] = 1'b0;
    credit_init[0] = 24;
    for (int i = 0; i < 8; i++) begin
      return_t entry;
      entry = '0;
      entry.packet = 32'hFFFF_FFFF;
      entry.vault = 4'd0;
      entry.due = 64'(cycle);
      credit_queue.push_back(entry);
    end
    random_traffic(20, 8, 40, 40, 10, 10);
    wait_quiet(6000);
    check_counters();

    // rst_lnk_n alone in the middle of a packet, next header in the first cycle after
    random_traffic(10, 8, 40, 40, 10, 10);
    cut = send(8'h27, address(4, 70, 0));
    after = send(8'h23, address(4, 71, 0));
    link_reset_packet = cut;
    link_reset_after = 3;
    link_reset_length = 5;
    link_reset_armed = 1'b1;
    wait_issued(after, 2, 3000, "packet sent right after rst_lnk_n");
    wait_quiet(6000);

    // rst_lnk_n while a header sits in the port register
    cut = send(8'h27, address(5, 72, 0));
    after = send(8'h11, address(5, 72, 0));
    link_reset_packet = cut;
    link_reset_after = 1;
    link_reset_length = 4;
    link_reset_armed = 1'b1;
    wait_issued(after, 1, 3000, "read sent right after rst_lnk_n");
    wait_quiet(6000);
    check_counters();

    // rst_lnk_n in mid-packet, then the link breaks its rule and sends the rest, which the cut mark makes strays
    cut = send(8'h27, address(7, 74, 0));
    after = send(8'h11, address(7, 75, 0));
    link_reset_packet = cut;
    link_reset_after = 4;
    link_reset_length = 3;
    link_reset_resend = 1'b1;
    link_reset_armed = 1'b1;
    wait_issued(after, 1, 3000, "read sent after the strays of a cut packet");
    wait_quiet(6000);
    check_counters();

    // rst_cfg_n alone in mid-traffic; the registers keep their values
    random_traffic(30, 8, 40, 40, 10, 10);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          axi_access(AXI_READ, 12'h000, 32'h0, 4'h0, 1'b0, 32'h0, 2'b00);
          if (!axi_done) break;
          if (axi_answer_data !== ID_VALUE) fail("ID register read wrong around rst_cfg_n");
        end
      end
      begin
        wait_cycles(9);
        @(negedge clk_core);
        rst_cfg_n = 1'b0;
        wait_cycles(8);
        axi_quiet_check = 1'b1;
        wait_cycles(16);
        axi_quiet_check = 1'b0;
        rst_cfg_n = 1'b1;
      end
    join
    write_register(12'h004, 32'd7, 2'b00);
    read_register(12'h018, 32'(expected_count[DROP_CUT]), 2'b00);
    wait_quiet(6000);
    check_counters();

    // rst_lnk_n cuts a packet and the link then stays idle; the cut packet's tokens come back with the next flit
    cut = send(8'h27, address(6, 80, 0));
    link_reset_packet = cut;
    link_reset_after = 3;
    link_reset_length = 6;
    link_reset_armed = 1'b1;
    while (link_reset_armed || link_reset_count > 0) @(negedge clk_core);
    wait_cycles(600);
    $display("cut packet with a long gap: the link holds %0d of %0d tokens before its next flit", pool, TOKENS);
    after = send(8'h10, address(6, 81, 0));
    wait_issued(after, 1, 3000, "read sent after a long gap behind rst_lnk_n");
    wait_quiet(2000);
    if (pool != TOKENS) fail($sformatf("the link holds %0d tokens after a cut and a long gap", pool));
    check_counters();

    // rst_core_n and rst_cfg_n together, rst_core_n released first
    random_traffic(20, 8, 40, 40, 10, 10);
    wait_cycles(40);
    assert_core_reset(1'b1);
    wait_cycles(10);
    release_core_reset();
    axi_quiet_check = 1'b1;
    wait_cycles(24);
    axi_quiet_check = 1'b0;
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    write_register(12'h004, 32'd10, OKAY);
    read_register(12'h004, 32'd10, OKAY);
    write_register(12'h004, 32'd7, OKAY);
    wait_pool_full(400);
    random_traffic(20, 8, 40, 40, 10, 10);
    wait_quiet(6000);
    check_counters();

    // rst_core_n and rst_cfg_n together, released in the same cycle
    random_traffic(20, 8, 40, 40, 10, 10);
    wait_cycles(40);
    assert_core_reset(1'b1);
    wait_cycles(10);
    release_cfg_with_core = 1'b1;
    release_core_reset();
    write_register(12'h004, 32'd9, OKAY);
    read_register(12'h004, 32'd9, OKAY);
    write_register(12'h004, 32'd7, OKAY);
    wait_pool_full(400);
    random_traffic(20, 8, 40, 40, 10, 10);
    wait_quiet(6000);
    check_counters();

    // two more, asserted in one clk_cfg phase and held 10 and 11 core cycles, so the release falls in both phases of a
    // divider that failed to stop
    for (int hold = 10; hold < 12; hold++) begin
      while (cfg_phase !== 1'b1) @(negedge clk_core);
      assert_core_reset(1'b1);
      wait_cycles(hold);
      release_cfg_with_core = 1'b1;
      release_core_reset();
      wait_pool_full(400);
    end
    check_counters();

    // reads around the edge at which rst_core_n takes effect
    for (int delay = 0; delay < 3; delay++) read_into_core_reset(delay, 12 + delay);
    check_counters();

    // writes presented after rst_core_n alone has taken effect, at each phase of clk_cfg and of the ready pulse
    for (int offset = 0; offset < 4; offset++) write_into_core_reset(offset, 20 + offset);
    check_counters();
  endtask

  task automatic test_cfg();
    logic [1:0] response;
    bit done;
    default_switch();
    credit_init[14] = CREDIT_MAX;
    bound_enable = 1'b1;
    power_up();
    read_register(12'h000, ID_VALUE, 2'b00);
    read_register(12'h004, 32'd7, 2'b00);
    axi_read_addr = 12'h004;
    axi_access(AXI_READ_PAIR, 12'h000, 32'h0, 4'h0, 1'b0, 32'h0, 2'b00);
    if (!axi_done || axi_answer_data !== ID_VALUE || axi_second_data !== 32'd7)
      fail($sformatf("back-to-back reads of ID and VAULT_MAP gave %h and %h", axi_answer_data, axi_second_data));
    axi_held_responses(32'd5, SLVERR, 32'd11, 6);
    read_register(12'h004, 32'd11, OKAY);
    axi_held_responses(32'd9, OKAY, 32'd8, 2);
    read_register(12'h004, 32'd8, OKAY);

    axi_read_addr = 12'h004;
    axi_access(AXI_WRITE_PAIR, 12'h004, 32'd9, 4'hF, 1'b0, 32'd14, 2'b00);
    if (!axi_done) fail("a pair of writes did not complete");
    read_register(12'h004, 32'd14, 2'b00);
    axi_address_delay = 2;
    write_register(12'h004, 32'd11, 2'b00);
    read_register(12'h004, 32'd11, 2'b00);
    axi_data_delay = 3;
    write_register(12'h004, 32'd10, 2'b00);
    read_register(12'h004, 32'd10, 2'b00);
    axi_read_addr = 12'h000;
    axi_access(AXI_WRITE_READ, 12'h004, 32'd13, 4'hF, 1'b1, ID_VALUE, 2'b00);
    read_register(12'h004, 32'd13, 2'b00);
    axi_read_addr = 12'h004;
    axi_data_delay = 1;
    axi_access(AXI_WRITE_READ, 12'h014, 32'h0, 4'hF, 1'b1, 32'd13, 2'b00);
    axi_address_delay = 1;
    axi_access(AXI_WRITE, 12'h004, 32'd12, 4'h7, 1'b1, 32'h0, OKAY);
    write_register(12'h004, 32'd12, 2'b00);
    read_register(12'h004, 32'd12, 2'b00);
    vault_shift = 12;
    random_traffic(60, 64, 50, 30, 10, 10);
    wait_quiet(6000);

    write_register(12'h004, 32'd6, 2'b10);
    write_register(12'h004, 32'd31, 2'b10);
    write_register(12'h004, 32'h2C, 2'b10);
    read_register(12'h004, 32'd12, 2'b00);
    axi_access(AXI_WRITE, 12'h004, 32'd8, 4'h3, 1'b1, 32'h0, 2'b00);
    read_register(12'h004, 32'd8, 2'b00);

    write_register(12'h004, 32'd30, 2'b00);
    vault_shift = 30;
    random_traffic(40, 64, 50, 30, 10, 10);
    wait_quiet(6000);
    write_register(12'h004, 32'd7, 2'b00);
    vault_shift = 7;
    random_traffic(20, 8, 50, 30, 10, 10);
    wait_quiet(6000);

    // refused writes to mapped registers, and offsets outside the map
    write_register(12'h000, 32'h0, SLVERR);
    read_register(12'h000, ID_VALUE, OKAY);
    read_register(12'h005, 32'h0, DECERR);
    read_register(12'h008, 32'h0, DECERR);
    read_register(12'h012, 32'h0, DECERR);
    read_register(12'h028, 32'h0, DECERR);
    read_register(12'h080, 32'h0, DECERR);
    read_register(12'h0FC, 32'h0, DECERR);
    read_register(12'h800, 32'h0, DECERR);
    write_register(12'h100, 32'h1, DECERR);
    write_register(12'h006, 32'd9, DECERR);
    write_register(12'h011, 32'h0, DECERR);
    axi_access(AXI_WRITE, 12'h0F0, 32'h0, 4'h3, 1'b1, 32'h0, DECERR);
    axi_access(AXI_WRITE, 12'h000, 32'h0, 4'h1, 1'b1, 32'h0, SLVERR);
    axi_access(AXI_WRITE, 12'h014, 32'h0, 4'hE, 1'b1, 32'h0, SLVERR);
    read_register(12'h004, 32'd7, OKAY);
    check_counters();

    // a clearing write meets an event in the same core cycle
    // vault 14 sits at 63 credits and gets one more in every core cycle, so CRD_UNEXPECTED counts every cycle.
    // the read goes one clk_cfg cycle after the clear and both are applied in the same phase of clk_cfg, so it
    // returns an even count when the event of the clearing cycle was kept and an odd one when it was lost.
    if (credits[14] != CREDIT_MAX) fail($sformatf("vault 14 holds %0d credits before the clear test", credits[14]));
    credit_stream_vault = 14;
    wait_cycles(40);
    axi_read_addr = 12'h020;
    axi_read_free = 1'b1;
    axi_access(AXI_WRITE_READ, 12'h020, 32'h0, 4'hF, 1'b1, 32'h0, OKAY);
    axi_read_free = 1'b0;
    credit_stream_vault = -1;
    $display("clear beside an event: CRD_UNEXPECTED reads %0d one clk_cfg cycle after the clear", axi_answer_data);
    if (axi_answer_data > 32'd16 || axi_answer_data == 32'd0 || axi_answer_data[0])
      fail($sformatf("CRD_UNEXPECTED reads %0d after a clear with an event in every core cycle; an even count from 2 was expected",
                     axi_answer_data));
    wait_cycles(12);
    write_register(12'h020, 32'h0, OKAY);
    expected_count[4] = 0;
    check_counters();
  endtask

  function automatic int next_shift(input int shift);
    return (shift >= 30) ? 7 : shift + 1;
  endfunction

  task automatic map_write(input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected,
                           input int map);
    axi_access(AXI_WRITE, 12'h004, data, strobe, 1'b1, 32'h0, expected);
    read_register(12'h004, 32'(map), OKAY);
  endtask

  // a read and a write to every vault, each at an address that the previous map gives to another vault
  task automatic map_traffic(input int previous);
    logic [33:0] addr;
    for (int v = 0; v < VAULTS; v++)
      for (int kind = 0; kind < 2; kind++) begin
        addr = address(v, int'(urand(1 << 20)), 32 * int'(urand(4)));
        for (int attempt = 0; attempt < 64 && addr[previous +: 4] == 4'(v); attempt++)
          addr = address(v, int'(urand(1 << 20)), 32 * int'(urand(4)));
        if (addr[previous +: 4] == 4'(v))
          fail($sformatf("no address of vault %0d moves away from shift %0d", v, previous));
        void'(send((kind == 0) ? 8'h11 : 8'h21, addr));
      end
    wait_quiet(6000);
  endtask

  // The master offers the write from the moment rst_cfg_n is high, through rst_core_n, so the port takes it
  // in its first ready clk_cfg cycle after the reset.
  task automatic map_write_after_reset(input bit core, input bit cfg, input logic [31:0] data, input logic [3:0] strobe,
                                       input logic [1:0] expected, input int map);
    if (core) begin
      assert_core_reset(cfg);
    end else begin
      @(negedge clk_core);
      rst_cfg_n = 1'b0;
    end
    wait_cycles(8);
    axi_quiet_check = 1'b1;
    fork
      begin
        wait (rst_cfg_n === 1'b1);
        axi_access(AXI_WRITE, 12'h004, data, strobe, 1'b1, 32'h0, expected);
      end
      begin
        wait_cycles(16);
        axi_quiet_check = 1'b0;
        if (core) begin
          release_cfg_with_core = cfg;
          release_core_reset();
        end else begin
          @(negedge clk_core);
          rst_cfg_n = 1'b1;
        end
      end
    join
    read_register(12'h004, 32'(map), OKAY);
    if (core) wait_pool_full(400);
  endtask

  task automatic test_cfg_bytes();
    logic [31:0] keep;
    logic [31:0] data;
    int shift;
    default_switch();
    bound_enable = 1'b1;
    power_up();
    read_register(12'h000, ID_VALUE, OKAY);
    read_register(12'h004, 32'd7, OKAY);

    // byte 0 alone
    map_write(32'h0000_000C, 4'h1, OKAY, 12);
    vault_shift = 12;
    map_traffic(7);
    map_write(32'h0000_0005, 4'h1, SLVERR, 12);
    map_write(32'h0000_001F, 4'h1, SLVERR, 12);
    shift = 12;
    for (int value = 0; value < 32; value++) begin
      if (value >= 7 && value <= 30) begin
        shift = value;
        map_write(32'hA5C3_7E00 | 32'(value), 4'h1, OKAY, shift);
      end else begin
        map_write(32'hA5C3_7E00 | 32'(value), 4'h1, SLVERR, shift);
      end
    end

    // every strobe pattern with byte 0: a set bit above bit 4 refuses the write only when its byte is strobed
    for (int strobe = 1; strobe < 16; strobe += 2) begin
      for (int index = 0; index < 4; index++) keep[8*index +: 8] = {8{strobe[index]}};
      shift = next_shift(shift);
      map_write((32'hDEAD_BE00 & ~keep) | 32'(shift), 4'(strobe), OKAY, shift);
      for (int index = 5; index < 31; index++) begin
        data = 32'(next_shift(shift)) | (32'd1 << index);
        if (keep[index]) begin
          map_write(data, 4'(strobe), SLVERR, shift);
        end else begin
          shift = next_shift(shift);
          map_write(data, 4'(strobe), OKAY, shift);
        end
      end
    end

    // without byte 0 nothing is written
    for (int strobe = 0; strobe < 16; strobe += 2) begin
      map_write(32'(next_shift(shift)), 4'(strobe), SLVERR, shift);
      map_write(32'hDEAD_BE00 | 32'(next_shift(shift)), 4'(strobe), SLVERR, shift);
    end

    // the next packets take the map of a partial write
    map_write(32'd9, 4'hF, OKAY, 9);
    map_write(32'hBEEF_0017, 4'h3, OKAY, 23);
    vault_shift = 23;
    map_traffic(9);
    map_write(32'hFF00_0010, 4'h7, OKAY, 16);
    vault_shift = 16;
    map_traffic(23);
    map_write(32'h0000_0105, 4'h1, SLVERR, 16);
    map_write(32'h6900_001B, 4'h9, SLVERR, 16);
    map_write(32'h00C3_C31B, 4'h9, OKAY, 27);
    vault_shift = 27;
    map_traffic(16);

    // the other registers keep the rule of four strobes
    inject(4'd3, 1'b1, 6'd2, 1);
    inject(4'd3, 1'b1, 6'd4, 2);
    inject_line(6'd5, 1);
    void'(send(8'h11, address(2, 9, 'h70)));
    wait_quiet(2000);
    check_counters();
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_access(AXI_WRITE, 12'h000, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
      axi_access(AXI_WRITE, 12'h014, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
      axi_access(AXI_WRITE, 12'h020, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
      axi_access(AXI_WRITE, 12'h024, 32'h0, 4'(strobe), 1'b1, 32'h0, SLVERR);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      axi_access(AXI_WRITE, counter_offset(i), 32'h0, 4'h7, 1'b1, 32'h0, SLVERR);
      axi_access(AXI_WRITE, counter_offset(i), 32'h0, 4'hE, 1'b1, 32'h0, SLVERR);
    end
    write_register(12'h000, 32'h0, SLVERR);
    read_register(12'h000, ID_VALUE, OKAY);
    read_register(12'h004, 32'd27, OKAY);
    check_counters();
    write_register(12'h020, 32'h0, OKAY);
    expected_count[4] = 0;
    check_counters();

    // a byte write in the first clk_cfg cycle after each reset
    map_write_after_reset(1'b1, 1'b0, 32'h7E7E_7E0B, 4'h1, OKAY, 11);
    vault_shift = 11;
    map_traffic(7);
    map_write_after_reset(1'b1, 1'b0, 32'h0000_001F, 4'h1, SLVERR, 7);
    map_write(32'd20, 4'hF, OKAY, 20);
    map_write_after_reset(1'b0, 1'b1, 32'h5500_000D, 4'h5, OKAY, 13);
    map_write_after_reset(1'b0, 1'b1, 32'h0000_0006, 4'h1, SLVERR, 13);
    map_write_after_reset(1'b1, 1'b1, 32'h00FF_FF0E, 4'h9, OKAY, 14);
    vault_shift = 14;
    map_traffic(7);
    map_write_after_reset(1'b1, 1'b1, 32'h0000_0405, 4'h3, SLVERR, 7);
    map_traffic(14);
    check_counters();

    // the model's byte writes between packets, from a reset
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_pool_full(400);
    load_case("eco2_map_bytes");
    play_case("eco2_map_bytes");
    wait_quiet(6000);
    check_case_counters("eco2_map_bytes");

    map_lock_run();
  endtask

  // rst_core_n alone, which clears MAP_LOCK and the map
  task automatic map_reset();
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_pool_full(400);
    read_register(12'h004, 32'd7, OKAY);
  endtask

  function automatic logic [31:0] strobe_keep(input int strobe);
    logic [31:0] keep;
    for (int index = 0; index < 4; index++) keep[8*index +: 8] = {8{strobe[index]}};
    return keep;
  endfunction

  // while locked at shift, writes with every strobe pattern that ask for the next shift, with bit 31 clear and set
  task automatic locked_writes(input int shift);
    logic [31:0] asked;
    asked = 32'(next_shift(shift));
    for (int strobe = 0; strobe < 16; strobe++) begin
      map_write(asked, 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
      map_write(MAP_LOCK | asked, 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
      map_write((32'h7EAD_BE00 & ~strobe_keep(strobe)) | asked, 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
    end
    map_traffic(int'(asked));
  endtask

  // A locking write offered CUT_LEAD core cycles after a start, with rst_cfg_n falling `fall` cycles after that
  // start. The master does not see the reset and holds the write until it is taken, then waits for the response.
  localparam int CUT_LEAD = 6;

  task automatic cut_lock_write(input logic [31:0] data, input int fall, output bit answered, output logic [1:0] response);
    bit address_done;
    bit data_done;
    answered = 1'b0;
    response = 2'b00;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge clk_core);
    fork
      begin
        wait_cycles(fall);
        rst_cfg_n = 1'b0;
        wait_cycles(10);
        rst_cfg_n = 1'b1;
      end
      begin
        wait_cycles(CUT_LEAD);
        axi_awaddr = 12'h004;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        axi_bready = 1'b1;
        for (int point = 0; !answered && point < 60; point++) begin
          cfg_sample_point();
          if (axi_bvalid === 1'b1 && address_done && data_done) begin
            answered = 1'b1;
            response = axi_bresp;
          end
          if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
          if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
          @(negedge clk_core);
          if (address_done) axi_awvalid = 1'b0;
          if (data_done) axi_wvalid = 1'b0;
        end
      end
    join
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    if (!(address_done && data_done))
      fail($sformatf("the locking write cut %0d cycles after it was offered was not taken", fall - CUT_LEAD));
  endtask

  // The cut write may or may not have been applied and its response is lost, so the host reads VAULT_MAP before
  // a retry. The read must show the map before or the locked map, and the retry must agree with it.
  task automatic cut_lock_writes();
    int lost;
    int applied;
    int shift;
    bit answered;
    logic [1:0] response;
    logic [31:0] locked;
    logic [31:0] read_back;
    lost = 0;
    applied = 0;
    for (int fall = 0; fall < 18; fall++) begin
      map_reset();
      shift = 8 + fall;
      locked = MAP_LOCK | 32'(shift);
      cut_lock_write(locked, fall, answered, response);
      axi_access(AXI_READ, 12'h004, 32'h0, 4'h0, 1'b0, 32'h0, OKAY);
      read_back = axi_answer_data;
      if (!axi_done || axi_answer !== OKAY) fail("the read of VAULT_MAP after a cut locking write did not complete with OKAY");
      if (answered) begin
        if (response !== OKAY || read_back !== locked)
          fail($sformatf("a locking write answered %0d across rst_cfg_n, and VAULT_MAP reads %h, expected OKAY and %h",
                         response, read_back, locked));
        map_write(locked, 4'hF, SLVERR, locked);
      end else if (read_back === locked) begin
        lost++;
        applied++;
        map_write(locked, 4'hF, SLVERR, locked);
      end else if (read_back === 32'd7) begin
        lost++;
        map_write(locked, 4'hF, OKAY, locked);
      end else begin
        fail($sformatf("VAULT_MAP reads %h after a locking write of %h was cut, expected it or 00000007", read_back,
                       locked));
      end
      vault_shift = shift;
      map_traffic(7);
    end
    $display("locking writes across rst_cfg_n: %0d of 18 lost their response, %0d of those were applied", lost, applied);
    if (applied == 0 || applied == lost)
      fail("the sweep did not cut both a locking write that was applied and one that was not");
  endtask

  // MAP_LOCK, bit 31 of VAULT_MAP: each case checks the response, the value read back and the requests that follow
  task automatic map_lock_run();
    int shift;
    logic [31:0] data;

    $display("map lock: ID");
    read_register(12'h000, ID_VALUE, OKAY);

    $display("map lock: set by a whole write, then refused writes of every strobe pattern");
    map_reset();
    map_write(MAP_LOCK | 32'd12, 4'hF, OKAY, MAP_LOCK | 32'd12);
    vault_shift = 12;
    map_traffic(7);
    locked_writes(12);
    write_register(12'h020, 32'h0, OKAY);
    expected_count[4] = 0;
    check_counters();

    $display("map lock: bit 31 without byte 3 strobed");
    map_reset();
    shift = 7;
    for (int strobe = 1; strobe < 8; strobe += 2) begin
      data = (32'hFFFF_FF00 & ~strobe_keep(strobe)) | 32'(9 + strobe);
      map_write(data, 4'(strobe), OKAY, 9 + strobe);
      vault_shift = 9 + strobe;
      map_traffic(shift);
      shift = vault_shift;
    end

    $display("map lock: bit 31 with a value outside the range");
    map_write(MAP_LOCK | 32'd5, 4'hF, SLVERR, shift);
    map_write(MAP_LOCK | 32'd31, 4'hF, SLVERR, shift);
    map_write(MAP_LOCK | 32'd6, 4'h9, SLVERR, shift);
    map_write(MAP_LOCK | 32'h2C, 4'hF, SLVERR, shift);
    map_write(MAP_LOCK | 32'h4000_000C, 4'hF, SLVERR, shift);
    map_write(MAP_LOCK | 32'h0100_000C, 4'h9, SLVERR, shift);
    map_write(MAP_LOCK | 32'h0000_400C, 4'h3, SLVERR, shift);
    map_write(MAP_LOCK | 32'd12, 4'h8, SLVERR, shift);
    map_write(MAP_LOCK | 32'd12, 4'hE, SLVERR, shift);
    map_write(32'd10, 4'h1, OKAY, 10);
    vault_shift = 10;
    map_traffic(shift);

    // the byte-write run's bit 31, with byte 3 strobed: each sets the lock and rst_core_n clears it
    $display("map lock: bit 31 with each strobe pattern that holds bytes 0 and 3");
    for (int strobe = 9; strobe < 16; strobe += 2) begin
      shift = 19 + strobe;
      if (shift > 30) shift -= 20;
      data = (32'h00FF_FF00 & ~strobe_keep(strobe)) | MAP_LOCK | 32'(shift);
      map_write(data, 4'(strobe), OKAY, MAP_LOCK | 32'(shift));
      map_write(32'(next_shift(shift)), 4'(strobe), SLVERR, MAP_LOCK | 32'(shift));
      vault_shift = shift;
      map_traffic(7);
      map_reset();
    end

    $display("map lock: a read whose handshake completes with the locking write's");
    axi_read_addr = 12'h004;
    axi_access(AXI_WRITE_READ, 12'h004, MAP_LOCK | 32'd13, 4'hF, 1'b1, MAP_LOCK | 32'd13, OKAY);
    axi_read_addr = 12'h004;
    axi_access(AXI_WRITE_READ, 12'h004, 32'd9, 4'h1, 1'b1, MAP_LOCK | 32'd13, SLVERR);
    vault_shift = 13;
    map_traffic(7);

    $display("map lock: rst_cfg_n alone keeps it");
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    wait_cycles(8);
    axi_quiet_check = 1'b1;
    wait_cycles(16);
    axi_quiet_check = 1'b0;
    rst_cfg_n = 1'b1;
    read_register(12'h004, MAP_LOCK | 32'd13, OKAY);
    map_write(32'd9, 4'h1, SLVERR, MAP_LOCK | 32'd13);
    map_traffic(9);
    map_write_after_reset(1'b0, 1'b1, 32'd10, 4'hF, SLVERR, MAP_LOCK | 32'd13);
    map_traffic(10);

    $display("map lock: rst_core_n clears it, and a locking write held through it sets it again");
    map_write_after_reset(1'b1, 1'b0, MAP_LOCK | 32'd11, 4'hF, OKAY, MAP_LOCK | 32'd11);
    vault_shift = 11;
    map_traffic(7);
    map_write(32'd12, 4'h1, SLVERR, MAP_LOCK | 32'd11);

    $display("map lock: a divider restart");
    map_write_after_reset(1'b1, 1'b1, MAP_LOCK | 32'd14, 4'h9, OKAY, MAP_LOCK | 32'd14);
    vault_shift = 14;
    map_traffic(7);
    map_write(32'd15, 4'hF, SLVERR, MAP_LOCK | 32'd14);
    map_reset();
    map_write(32'd9, 4'hF, OKAY, 9);
    vault_shift = 9;
    map_traffic(7);

    $display("map lock: locking writes cut by rst_cfg_n, read back before a retry");
    cut_lock_writes();

    $display("map lock: the model's writes between packets");
    map_reset();
    load_case("eco3_map_lock");
    play_case("eco3_map_lock");
    wait_quiet(6000);
    check_case_counters("eco3_map_lock");
    map_reset();
    check_counters();
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint start_requests;
    longint start_flits;
    longint window;
    int pick;
    logic [7:0] cmd;
    bit all_busy;
    default_switch();
    credit_latency_min = 32;
    credit_latency_max = 32;
    line_latency_min = 32;
    line_latency_max = 32;
    for (int v = 0; v < VAULTS; v++) credit_init[v] = 16;
    bound_enable = 1'b1;
    power_up();

    fork
      begin
        for (int i = 0; i < 1600; i++) begin
          pick = int'(urand(100));
          if (pick < 43) cmd = 8'h13;
          else if (pick < 86) cmd = 8'h17;
          else if (pick < 96) cmd = 8'h23;
          else cmd = 8'h40 + 8'(urand(4));
          void'(build_packet(cmd, address(i % VAULTS, int'(urand(1 << 20)), (cmd == 8'h13) ? 64 * int'(urand(2)) :
                             (cmd == 8'h17 ? 0 : 16 * int'(urand(4)))), 0, '0, 1'b0, 16'hFFFF, 1'b0, 1'b1));
          while (build_requests.size() > 20) @(negedge clk_core);
        end
      end
      begin
        all_busy = 1'b0;
        while (!all_busy) begin
          @(negedge clk_core);
          all_busy = 1'b1;
          for (int v = 0; v < VAULTS; v++) if (expect_queue[v].size() == 0) all_busy = 1'b0;
        end
        start_cycle = cycle;
        start_requests = requests_seen;
        start_flits = flits_sent;
      end
    join
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    window = cycle - start_cycle;
    $display("workload window: %0d core cycles, %0d requests, %0d flits", window, requests_seen - start_requests,
             flits_sent - start_flits);
    $display("FIGURE req_per_kcycle %0d", (requests_seen - start_requests) * 1000 / window);
    $display("FIGURE flit_per_kcycle %0d", (flits_sent - start_flits) * 1000 / window);
    wait_quiet(20000);
    check_counters();
  endtask

  task automatic test_input_rate();
    longint start_cycle;
    longint start_flits;
    longint start_idle;
    longint window;
    logic [7:0] cmd;
    default_switch();
    for (int v = 0; v < VAULTS; v++) credit_init[v] = 24;
    bound_enable = 1'b1;
    power_up();

    for (int i = 0; i < 300; i++) begin
      cmd = (urand(10) < 7) ? 8'h27 : 8'h11;
      void'(send(cmd, address(i % VAULTS, int'(urand(1 << 20)), cmd == 8'h27 ? 0 : 32 * int'(urand(3)))));
    end
    while (flits_sent < 200) @(negedge clk_core);
    start_cycle = cycle;
    start_flits = flits_sent;
    start_idle = link_idle_for_tokens;
    while (link_queue.size() > 20 || build_requests.size() != 0) @(negedge clk_core);
    window = cycle - start_cycle;
    $display("input window: %0d core cycles, %0d flits, %0d link cycles short of tokens", window,
             flits_sent - start_flits, link_idle_for_tokens - start_idle);
    $display("FIGURE input_flit_per_kcycle %0d", (flits_sent - start_flits) * 1000 / window);
    if (link_idle_for_tokens != start_idle) fail("the link ran short of tokens at one flit per core cycle");
    if ((flits_sent - start_flits) * 100 < window * 99) fail("the link did not send one flit in every cycle");
    wait_quiet(20000);
    check_counters();
  endtask

  task automatic test_single_vault();
    longint start_cycle;
    longint start_requests;
    longint window;
    longint first_request;
    longint start_flits;
    default_switch();
    credit_latency_min = 8;
    credit_latency_max = 8;
    for (int v = 0; v < VAULTS; v++) credit_init[v] = 0;
    bound_enable = 1'b1;
    power_up();

    for (int i = 0; i < 1100; i++) void'(send(8'h11, address(4, int'(urand(1 << 20)), 32 * int'(urand(4)))));
    while (flits_sent < QUEUE_DEPTH) @(negedge clk_core);
    wait_cycles(100);
    for (int i = 0; i < 48; i++) begin
      return_t entry;
      entry = '0;
      entry.packet = 32'hFFFF_FFFF;
      entry.vault = 4'd4;
      entry.due = 64'(cycle);
      credit_queue.push_back(entry);
    end
    while (requests_seen == 0) @(negedge clk_core);
    first_request = cycle;
    wait_cycles(60);
    start_cycle = cycle;
    start_requests = requests_seen;
    wait_cycles(300);
    window = cycle - start_cycle;
    $display("single vault window: %0d core cycles, %0d requests", window, requests_seen - start_requests);
    $display("FIGURE single_vault_req_per_kcycle %0d", (requests_seen - start_requests) * 1000 / window);
    if (requests_seen - start_requests != window) fail("a single vault of 32-byte reads missed a grant in the window");
    wait_quiet(20000);
    check_counters();

    // each other vault drains a full queue while its packets keep arriving, as vault 4 does above. Once the queue has
    // run down, descriptors reach it while the last stored one is being read, which a shorter backlog does not bring.
    for (int v = 0; v < VAULTS; v++) begin
      if (v == 4) continue;
      start_flits = flits_sent;
      for (int i = 0; i < 600; i++) void'(send(8'h11, address(v, int'(urand(1 << 20)), 32 * int'(urand(4)))));
      while (flits_sent < start_flits + QUEUE_DEPTH) @(negedge clk_core);
      wait_cycles(100);
      for (int i = 0; i < 48; i++) begin
        return_t entry;
        entry = '0;
        entry.packet = 32'hFFFF_FFFF;
        entry.vault = 4'(v);
        entry.due = 64'(cycle);
        credit_queue.push_back(entry);
      end
      wait_quiet(4000);
    end
    check_counters();

    round_robin_order();
  endtask

  // Every vault holds a backlog of one-request reads with atomics among them, queued behind a read held by a write
  // whose credit is held. The sixteen retires come one a cycle. While every vault has an eligible head, the heads
  // must then be granted in one fixed order of all 16 vaults, repeated, and the write-backs granted between them
  // must not move it.
  task automatic round_robin_order();
    localparam int BACKLOG = 22;
    localparam int RAMP = 2 * VAULTS;
    int gate[VAULTS];
    int window_end;
    int heads[$];
    int backs;
    int backs_in_window;
    longint seen;
    for (int v = 0; v < VAULTS; v++) credit_init[v] = 8;
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_pool_full(400);
    line_latency_min = 20;
    line_latency_max = 60;
    for (int v = 0; v < VAULTS; v++) begin
      gate[v] = send(8'h20, address(v, 1190, 0));
      hold_packet_credits[gate[v]] = 1'b1;
      void'(send(8'h10, address(v, 1190, 0)));
    end
    foreach (gate[v]) wait_issued(gate[v], 1, 600, "write ahead of the round-robin backlog");
    seen = requests_seen;
    for (int i = 0; i < BACKLOG; i++)
      for (int v = 0; v < VAULTS; v++)
        if ((i + v) % 7 == 3) void'(send_atomic(8'h40 + 8'(urand(4)), address(v, 1200 + i, 16 * int'(urand(8))),
                                                {urand64(), urand64()}));
        else void'(send(8'h11, address(v, 1200 + i, 32 * int'(urand(4)))));
    while (link_queue.size() != 0 || build_requests.size() != 0) @(negedge clk_core);
    wait_cycles(40);
    if (requests_seen != seen) fail("a packet left past a read held by a live write of its block");
    order_watch = 1'b1;
    order_vault.delete();
    order_write_back.delete();
    order_backlog.delete();
    foreach (gate[v]) release_credits(gate[v]);
    wait_quiet(6000);
    order_watch = 1'b0;

    // the window starts once every gate has retired and ends when a vault runs short of queued requests
    backs = 0;
    backs_in_window = 0;
    window_end = -1;
    foreach (order_vault[i]) begin
      if (order_write_back[i]) begin
        backs++;
        if (heads.size() > RAMP && window_end < 0) backs_in_window++;
        continue;
      end
      if (window_end < 0 && order_backlog[i] < 2) window_end = heads.size();
      heads.push_back(order_vault[i]);
    end
    if (window_end < 0) window_end = heads.size();
    $display("round robin: %0d head grants, %0d in the window, %0d write-backs, %0d of them in the window", heads.size(),
             window_end - RAMP, backs, backs_in_window);
    for (int i = RAMP; i < RAMP + VAULTS && i < heads.size(); i++)
      for (int j = RAMP; j < i; j++)
        if (heads[i] == heads[j]) begin
          fail($sformatf("round robin: vault %0d granted twice among 16 head grants from grant %0d", heads[i], RAMP));
          break;
        end
    for (int i = RAMP + VAULTS; i < window_end; i++)
      if (heads[i] != heads[i - VAULTS]) begin
        fail($sformatf("round robin: head grant %0d went to vault %0d, the order before gives vault %0d", i, heads[i],
                       heads[i - VAULTS]));
        break;
      end
    if (window_end < RAMP + 4 * VAULTS) fail($sformatf("the round-robin window holds only %0d head grants", window_end - RAMP));
    if (backs_in_window == 0) fail("no write-back was granted inside the round-robin window");
    check_counters();
  endtask

  // run selection
  initial begin
    started = '0;
    errors = 0;
    cycle = 0;
    judge = 1'b0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    max_errors = 1;
    seed = 1;
    test_name = "basic";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random_state = xorshift(random_state ^ 64'(seed) * 64'h2545_F491_4F6C_DD1D);
    payload_state = xorshift(random_state ^ 64'h6A09_E667_F3BC_C908);
    switch_state = xorshift(random_state ^ 64'hBB67_AE85_84CA_A73B);
    watchdog_cycles = 60000;

    rst_core_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    link_idle();
    crd_valid = 1'b0;
    crd_vault = '0;
    crd_retire = 1'b0;
    crd_id = '0;
    amo_valid = 1'b0;
    amo_line = '0;
    amo_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    in_core_reset = 1'b1;
    core_assert_cycle = 0;
    core_release_cycle = 0;
    advertise_start = -1;
    release_at = -1;
    pool = 0;
    pool_full_seen = 1'b0;
    link_wait_full = 1'b1;
    link_stop = 1'b0;
    gap_count = 0;
    head_paid = 1'b0;
    open_packet = -1;
    open_sent = 0;
    host_rule = 1'b1;
    flits_sent = 0;
    link_idle_for_tokens = 0;
    link_reset_armed = 1'b0;
    link_reset_packet = -1;
    link_reset_after = 0;
    link_reset_length = 0;
    link_reset_count = 0;
    link_reset_resend = 1'b0;
    drain_after_core_reset = 1'b1;
    requests_seen = 0;
    atomic_reads_seen = 0;
    write_backs_seen = 0;
    for (int v = 0; v < VAULTS; v++) begin
      requests_vault[v] = 0;
      vault_credit_hold[v] = 1'b0;
      vault_line_hold[v] = 1'b0;
      case_stalled[v] = 1'b0;
    end
    file_mode = 1'b0;
    next_packet = 0;
    vault_shift = 7;
    map_lock = 1'b0;
    predict_to_scratch = 1'b0;
    bound_enable = 1'b0;
    bound_armed = 1'b0;
    hold_last_write = 1'b0;
    hold_all_lines = 1'b0;
    read_id_cycle = 1'b0;
    read_id = 0;
    axi_quiet_check = 1'b0;
    axi_address_delay = 0;
    axi_data_delay = 0;
    axi_read_addr = 12'h0;
    axi_read_free = 1'b0;
    last_credit_cycle = 0;
    watch_vault = -1;
    order_watch = 1'b0;
    credit_stream_vault = -1;
    release_cfg_with_core = 1'b0;
    for (int v = 0; v < VAULTS; v++) credit_at[v] = 0;
    quiet_waiting = 1'b0;
    joint_reset_cycle = 0;
    joint_reset_length = 0;
    joint_pins_low = 1'b0;
    joint_watch = 1'b0;
    core_pin_low_edges = 0;
    core_pin_high_edges = 0;
    core_copy_low = 1'b0;
    core_copy_history = 2'b00;
    port_idle_due = 1'b0;
    purge_request = 1'b1;
    started = STARTED;

    case (test_name)
      "basic": test_basic();
      "mix": test_mix();
      "ordering": test_ordering();
      "drops": test_drops();
      "credits": test_credits();
      "atomics": test_atomics();
      "resets": test_resets();
      "cfg": test_cfg();
      "cfg_bytes": test_cfg_bytes();
      "map_lock": begin
        default_switch();
        bound_enable = 1'b1;
        power_up();
        map_lock_run();
      end
      "workload": test_workload();
      "input_rate": test_input_rate();
      "single_vault": test_single_vault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
