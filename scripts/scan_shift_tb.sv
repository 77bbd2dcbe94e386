module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam int STEP = 1024;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // every clock at 10 ns in shift; clk_cfg follows clk_core through the divider's bypass
  vru dut (
    .clk_lnk     (clock),
    .rst_lnk_n   (1'b1),
    .lnk_valid   (1'b0),
    .lnk_sop     (1'b0),
    .lnk_eop     (1'b0),
    .lnk_data    (128'd0),
    .tok_count   (),
    .req_valid   (),
    .req_vault   (),
    .req_kind    (),
    .req_addr    (),
    .req_be      (),
    .req_data    (),
    .req_tag     (),
    .req_id      (),
    .crd_valid   (1'b0),
    .crd_vault   (4'd0),
    .crd_retire  (1'b0),
    .crd_id      (6'd0),
    .amo_valid   (1'b0),
    .amo_line    (6'd0),
    .amo_data    (128'd0),
    .clk_core    (clock),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b1),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b1),
    .axi_rdata   (),
    .axi_rresp   (),
    .cfg_phase   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always begin
    #5000 clock = ~clock;
  end

  // SRAM clock edges, counted by the macro models; while scan_mode is 1 every SRAM gate must pass every edge
  localparam int MACROS = 26;

  int clock_edges = 0;
  int macro_read_edges = 0;
  int macro_write_edges = 0;

  always @(posedge clock) begin
    clock_edges++;
  end

  // sent and seen bits of every chain, one a shift cycle
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   length [CHAINS];
  bit   inverted [CHAINS];

  // the last WINDOW bits seen must equal the bits sent a chain length earlier
  function automatic bit window_matches(int chain, int delay, bit invert);
    int last = seen[chain].size() - 1;
    for (int k = 0; k < WINDOW; k++) begin
      if (seen[chain][last - k] !== (sent[chain][last - k - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void search(int chain);
    int limit = seen[chain].size() - WINDOW;
    for (int delay = 1; delay <= limit; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (window_matches(chain, delay, invert[0])) begin
          length[chain] = delay;
          inverted[chain] = invert[0];
          return;
        end
      end
    end
  endfunction

  int limit_cycles;
  int found;
  int cycles;
  int failures;
  int total;

  initial begin
    if (!$value$plusargs("cycles=%d", limit_cycles)) begin
      $fatal(1, "SCAN SHIFT FAIL: +cycles=N (the number of scan flops) is not given");
    end
    limit_cycles += WINDOW + STEP;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end

    // flops start unknown and must all carry known bits once flushed
    found = 0;
    cycles = 0;
    while (found < CHAINS && cycles < limit_cycles) begin
      repeat (STEP) begin
        @(negedge clock);
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain].push_back(scan_out[chain]);
          sent[chain].push_back(1'($urandom));
          scan_in[chain] = sent[chain][$];
        end
        cycles++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && seen[chain].size() > WINDOW) begin
          search(chain);
          if (length[chain] != 0) begin
            found++;
          end
        end
      end
    end

    // each found chain must hold the pattern from its first flushed cycle to the end
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN CHAIN %0d BROKEN: the pattern never reached scan_out[%0d] in %0d shift cycles", chain, chain, cycles);
        failures++;
        continue;
      end
      for (int k = length[chain]; k < seen[chain].size(); k++) begin
        if (seen[chain][k] !== (sent[chain][k - length[chain]] ^ inverted[chain])) begin
          $display("SCAN CHAIN %0d BROKEN: bit %0d reads %b after %0d flops", chain, k, seen[chain][k], length[chain]);
          failures++;
          break;
        end
      end
      total += length[chain];
      $display("SCAN CHAIN %0d LENGTH %0d %s", chain, length[chain], inverted[chain] ? "INVERTING" : "TRUE");
    end
    $display("SCAN SHIFT FLOPS %0d", total);
    $display("SCAN SRAM CLOCKS %0d read and %0d write edges in %0d shift cycles of %0d macros", macro_read_edges,
             macro_write_edges, clock_edges, MACROS);
    if (macro_read_edges != MACROS * clock_edges || macro_write_edges != MACROS * clock_edges) begin
      $display("SCAN SRAM CLOCKS GATED: a macro missed a shift edge");
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    end
    else begin
      $error("SCAN SHIFT FAIL: %0d chains broken or SRAM clocks gated", failures);
    end
    $finish;
  end

endmodule
