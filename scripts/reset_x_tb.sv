module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic         clk_lnk = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         lnk_valid = 1'b0;
  logic         lnk_sop = 1'b0;
  logic         lnk_eop = 1'b0;
  logic [127:0] lnk_data = '0;
  logic         crd_valid = 1'b0;
  logic [3:0]   crd_vault = '0;
  logic         crd_retire = 1'b0;
  logic [5:0]   crd_id = '0;
  logic         amo_valid = 1'b0;
  logic [5:0]   amo_line = '0;
  logic [127:0] amo_data = '0;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rready = 1'b1;

  logic [2:0]   tok_count;
  logic         req_valid;
  logic [3:0]   req_vault;
  logic [1:0]   req_kind;
  logic [28:0]  req_addr;
  logic [31:0]  req_be;
  logic [255:0] req_data;
  logic [8:0]   req_tag;
  logic [5:0]   req_id;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         cfg_phase;
  logic [15:0]  scan_out;

  vru dut (
    .clk_lnk     (clk_lnk),
    .rst_lnk_n   (rst_lnk_n),
    .lnk_valid   (lnk_valid),
    .lnk_sop     (lnk_sop),
    .lnk_eop     (lnk_eop),
    .lnk_data    (lnk_data),
    .tok_count   (tok_count),
    .req_valid   (req_valid),
    .req_vault   (req_vault),
    .req_kind    (req_kind),
    .req_addr    (req_addr),
    .req_be      (req_be),
    .req_data    (req_data),
    .req_tag     (req_tag),
    .req_id      (req_id),
    .crd_valid   (crd_valid),
    .crd_vault   (crd_vault),
    .crd_retire  (crd_retire),
    .crd_id      (crd_id),
    .amo_valid   (amo_valid),
    .amo_line    (amo_line),
    .amo_data    (amo_data),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .cfg_phase   (cfg_phase),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // clk_core 709 ps and clk_lnk 800 ps
  always begin
    #354 clk_core = 1'b1;
    #355 clk_core = 1'b0;
  end

  always begin
    #400 clk_lnk = ~clk_lnk;
  end

  // x monitor on the control outputs
  // a reset takes effect two cycles of its domain after the pin falls and ends two after it rises;
  // clk_cfg stands still while the divider is held at power-on, so the AXI4-Lite outputs are judged
  // from the end of that first reset, and the clk_core outputs from the moment it takes effect
  logic [4:0] core_control;
  logic [4:0] cfg_control;
  assign core_control = {req_valid, tok_count, cfg_phase};
  assign cfg_control = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};

  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int early_cfg_unknown = 0;
  int requests = 0;
  int tokens = 0;
  string phase = "power-on reset";

  always @(negedge clk_core) begin
    if (core_armed) begin
      checked_cycles++;
      if ($isunknown(core_control) || (cfg_armed && $isunknown(cfg_control))) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("X at %0t ps during %s: req_valid=%b tok_count=%b awready=%b wready=%b arready=%b bvalid=%b rvalid=%b cfg_phase=%b",
                   $time, phase, req_valid, tok_count, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cfg_phase);
        end
      end
      if (!cfg_armed && $isunknown(cfg_control)) begin
        early_cfg_unknown++;
      end
      if (req_valid === 1'b1) begin
        requests++;
      end
      if (!$isunknown(tok_count)) begin
        tokens += tok_count;
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_lnk);
  endtask

  // one read of 16 bytes at address 0x80 (vault 1 at the reset map), host tag 5
  task automatic send_read();
    @(negedge clk_lnk);
    lnk_valid = 1'b1;
    lnk_sop = 1'b1;
    lnk_eop = 1'b1;
    lnk_data = '0;
    lnk_data[7:0] = 8'h10;
    lnk_data[11:8] = 4'd1;
    lnk_data[20:12] = 9'd5;
    lnk_data[54:21] = 34'h80;
    @(negedge clk_lnk);
    lnk_valid = 1'b0;
    lnk_sop = 1'b0;
    lnk_eop = 1'b0;
  endtask

  task automatic return_credit(input logic [3:0] vault);
    @(negedge clk_core);
    crd_valid = 1'b1;
    crd_vault = vault;
    @(negedge clk_core);
    crd_valid = 1'b0;
  endtask

  // an AXI4-Lite handshake completes at the clk_core edge that ends a cfg_phase cycle
  task automatic axi_read(input logic [11:0] address);
    int waited = 0;
    @(negedge clk_core);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!(cfg_phase === 1'b1 && axi_arready === 1'b1) && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    @(negedge clk_core);
    axi_arvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk_core);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    while (!(cfg_phase === 1'b1 && axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    @(negedge clk_core);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic traffic();
    send_read();
    core_cycles(8);
    return_credit(4'd1);
    axi_read(12'h000);
    core_cycles(16);
  endtask

  initial begin
    // power-on from unknown state, every reset asserted and then all released together
    if ($test$plusargs("no_core_reset")) begin
      rst_core_n = 1'b1;
    end
    core_cycles(4);
    core_armed = 1'b1;
    core_cycles(20);
    phase = "run after power-on reset";
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_lnk_n = 1'b1;
    core_cycles(4);
    cfg_armed = 1'b1;
    core_cycles(116);
    traffic();

    // each reset alone, in traffic, with an access in the first cycle after it
    phase = "rst_core_n alone";
    fork
      send_read();
      axi_read(12'h004);
    join_none
    core_cycles(2);
    rst_core_n = 1'b0;
    core_cycles(12);
    rst_core_n = 1'b1;
    phase = "run after rst_core_n";
    return_credit(4'd1);
    core_cycles(120);
    traffic();

    phase = "rst_lnk_n alone";
    @(negedge clk_lnk);
    lnk_valid = 1'b1;
    lnk_sop = 1'b1;
    lnk_data[7:0] = 8'h20;
    lnk_data[11:8] = 4'd2;
    link_cycles(1);
    rst_lnk_n = 1'b0;
    lnk_valid = 1'b0;
    lnk_sop = 1'b0;
    link_cycles(10);
    rst_lnk_n = 1'b1;
    phase = "run after rst_lnk_n";
    send_read();
    core_cycles(40);
    traffic();

    phase = "rst_cfg_n alone";
    fork
      axi_read(12'h010);
    join_none
    core_cycles(1);
    rst_cfg_n = 1'b0;
    core_cycles(20);
    rst_cfg_n = 1'b1;
    phase = "run after rst_cfg_n";
    axi_write(12'h004, 32'd7);
    core_cycles(40);
    traffic();

    // both resets again, which stops the divider, released in the other order
    phase = "rst_core_n and rst_cfg_n";
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_cycles(12);
    rst_cfg_n = 1'b1;
    core_cycles(6);
    rst_core_n = 1'b1;
    phase = "run after rst_core_n and rst_cfg_n";
    axi_write(12'h004, 32'd8);
    core_cycles(120);
    traffic();

    if (early_cfg_unknown > 0) begin
      $display("note: the AXI4-Lite outputs were unknown in %0d core cycles of the power-on reset, while clk_cfg stood still",
               early_cfg_unknown);
    end
    if (unknown_cycles == 0 && checked_cycles > 0) begin
      $display("RESET X PASS: no control output unknown in %0d core cycles after the first reset (%0d request cycles, %0d tokens seen)",
               checked_cycles, requests, tokens);
    end
    else begin
      $error("RESET X FAIL: a control output was unknown in %0d of %0d core cycles", unknown_cycles, checked_cycles);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    $error("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
