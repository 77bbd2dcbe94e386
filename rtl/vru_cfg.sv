module vru_cfg
  import vru_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_cfg_core_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        restart,
  input  logic        phase,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        evt_malformed,
  input  logic        evt_boundary,
  input  logic        evt_cut,
  input  logic        evt_overflow,
  input  logic        evt_full,
  input  logic [3:0]  evt_full_vault,
  input  logic        evt_crd_unexpected,
  input  logic        evt_amo_unexpected,
  output logic [4:0]  vault_shift
);

  localparam int COUNTERS = 6 + VAULTS;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // the handshake also waits for the core side, because the registers behind the port are clk_core registers
  logic core_hold;
  logic core_reset_last;
  logic core_reset;
  logic handshake_reset;

  // core registers read on clk_cfg change only on clk_core edges between clk_cfg edges, so a zero-delay simulation
  // samples them as the timed paths do
  always_ff @(posedge clk_core) begin
    if (!phase) begin
      core_hold <= !rst_core_n || restart;
    end
  end

  // The clk_core logic takes its reset at the edge after the copy of rst_core_n falls, and that edge can be a
  // clk_cfg edge. The handshake therefore reads the copy in the core cycle that ends on a clk_cfg edge and the
  // value of that cycle in the next one, so that what it reads never changes at a clk_cfg edge.
  always_ff @(posedge clk_core) begin
    core_reset_last <= !rst_core_n;
  end

  assign core_reset = phase ? !rst_core_n : core_reset_last;
  assign handshake_reset = !rst_cfg_n || !rst_cfg_core_n || core_hold || core_reset;

  // port registers
  logic        awvalid_q;
  logic [11:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [11:0] araddr_q;

  always_ff @(posedge clk_cfg) begin
    if (handshake_reset) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end
    else begin
      awvalid_q <= axi_awvalid;
      wvalid_q <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  always_ff @(posedge clk_cfg) begin
    awaddr_q <= axi_awaddr;
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
    araddr_q <= axi_araddr;
  end

  // ready is offered for one cycle at a time, because the valid inputs are only seen through their port registers
  logic        aw_offered;
  logic        w_offered;
  logic        ar_offered;
  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [11:0] ar_addr;

  assign aw_accept = awvalid_q && aw_offered;
  assign w_accept = wvalid_q && w_offered;
  assign ar_accept = arvalid_q && ar_offered;

  // commands to the core side
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_data;
  logic [3:0]  cmd_strb;
  logic        write_ready;
  logic        read_ready;
  logic        issue_write;
  logic        issue_read;
  logic        write_busy;
  logic        read_busy;

  assign write_ready = (aw_held || aw_accept) && (w_held || w_accept);
  assign read_ready = ar_held || ar_accept;
  assign issue_write = write_ready;
  assign issue_read = read_ready && !write_ready && !(cmd_valid && !cmd_write) && !axi_rvalid;
  assign write_busy = (cmd_valid && cmd_write) || axi_bvalid;
  assign read_busy = (cmd_valid && !cmd_write) || axi_rvalid;

  always_ff @(posedge clk_cfg) begin
    if (handshake_reset) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      aw_offered <= 1'b0;
      w_offered <= 1'b0;
      ar_offered <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      cmd_valid <= 1'b0;
    end
    else begin
      aw_offered <= axi_awready;
      w_offered <= axi_wready;
      ar_offered <= axi_arready;
      axi_awready <= !axi_awready && !aw_held && !aw_accept && !write_busy;
      axi_wready <= !axi_wready && !w_held && !w_accept && !write_busy;
      axi_arready <= !axi_arready && !ar_held && !ar_accept && !read_busy;
      aw_held <= (aw_held || aw_accept) && !issue_write;
      w_held <= (w_held || w_accept) && !issue_write;
      ar_held <= (ar_held || ar_accept) && !issue_read;
      cmd_valid <= issue_write || issue_read;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_accept) begin
      aw_addr <= awaddr_q;
    end
    if (w_accept) begin
      w_data <= wdata_q;
      w_strb <= wstrb_q;
    end
    if (ar_accept) begin
      ar_addr <= araddr_q;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (issue_write) begin
      cmd_write <= 1'b1;
      cmd_addr <= aw_accept ? awaddr_q : aw_addr;
      cmd_data <= w_accept ? wdata_q : w_data;
      cmd_strb <= w_accept ? wstrb_q : w_strb;
    end
    else if (issue_read) begin
      cmd_write <= 1'b0;
      cmd_addr <= ar_accept ? araddr_q : ar_addr;
    end
  end

  // responses, taken one clk_cfg cycle after the command
  logic [1:0]  response;
  logic [31:0] response_data;

  always_ff @(posedge clk_cfg) begin
    if (handshake_reset) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end
    else begin
      axi_bvalid <= (cmd_valid && cmd_write) || (axi_bvalid && !axi_bready);
      axi_rvalid <= (cmd_valid && !cmd_write) || (axi_rvalid && !axi_rready);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (handshake_reset) begin
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end
    else begin
      if (cmd_valid && cmd_write) begin
        axi_bresp <= response;
      end
      if (cmd_valid && !cmd_write) begin
        axi_rresp <= response;
        axi_rdata <= response == RESP_OKAY ? response_data | {hit_map && map_lock, 31'd0} : 32'd0;
      end
    end
  end

  // The map lock joins bit 31 of the read data inside the OKAY select, because the path into the response register
  // is the block's tightest.
  logic map_lock;

  // core side: a command is applied in the first clk_core cycle after the clk_cfg edge that launched it
  logic                apply;
  logic                hit_id;
  logic                hit_map;
  logic [COUNTERS-1:0] hit_counter;
  logic                hit_any;
  logic                map_legal;
  logic                refused;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         read_data;

  assign apply = cmd_valid && !phase && !restart && rst_core_n;
  assign hit_id = cmd_addr == REG_ID;
  assign hit_map = cmd_addr == REG_VAULT_MAP;

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_hit
    if (i < 6) begin : gen_error
      assign hit_counter[i] = cmd_addr == REG_DROP_MALFORMED + 12'(4 * i);
    end
    else begin : gen_full
      assign hit_counter[i] = cmd_addr == REG_DROP_FULL + 12'(4 * (i - 6));
    end
  end

  // a VAULT_MAP write needs byte 0 only, bytes that are not strobed count as zero in the range check, and bit 31
  // is the lock, outside the range check
  logic [31:0] map_data;

  for (genvar b = 0; b < 4; b++) begin : gen_map_byte
    assign map_data[8*b +: 8] = cmd_strb[b] ? cmd_data[8*b +: 8] : 8'd0;
  end

  assign hit_any = hit_id || hit_map || hit_counter != '0;
  assign map_legal = cmd_strb[0] && !map_lock && map_data[30:5] == '0 && map_data[4:0] >= VAULT_SHIFT_MIN && map_data[4:0] <= VAULT_SHIFT_MAX;
  assign refused = cmd_write && (hit_id || (hit_map ? !map_legal : cmd_strb != 4'hF));

  // revision byte of ID from tie cells
  logic [7:0] revision;

  vru_revision #(
    .REVISION (ID_VALUE[7:0])
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = {ID_VALUE[31:8], revision};
    end
    if (hit_map) begin
      read_data = {27'd0, vault_shift};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (hit_counter[i]) begin
        read_data = read_data | counter[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!phase) begin
      response <= !apply || (hit_any && refused) ? RESP_SLVERR : !hit_any ? RESP_DECERR : RESP_OKAY;
      response_data <= read_data;
    end
  end

  logic write_apply;

  assign write_apply = apply && cmd_write && !refused;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      vault_shift <= VAULT_SHIFT_RESET;
    end
    else if (write_apply && hit_map) begin
      vault_shift <= cmd_data[4:0];
    end
  end

  // map lock, set with VAULT_SHIFT and cleared by the core reset alone
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      map_lock <= 1'b0;
    end
    else if (write_apply && hit_map && cmd_strb[3] && cmd_data[31]) begin
      map_lock <= 1'b1;
    end
  end

  // error counters, events registered first
  logic [COUNTERS-1:0] event_q;
  logic [VAULTS-1:0]   full_vault;

  assign full_vault = evt_full ? VAULTS'(1) << evt_full_vault : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_q <= '0;
    end
    else begin
      event_q <= {full_vault, evt_amo_unexpected, evt_crd_unexpected, evt_overflow, evt_cut, evt_boundary, evt_malformed};
    end
  end

  // counter bytes with an all-ones flag each
  // The flags are loaded from the byte's present value and never from the sum, so the carry into a byte is an AND of
  // flops and the increment stays eight bits deep.
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic [3:0] byte_full;
    logic [3:0] byte_step;
    logic       count;

    assign count = event_q[i] && !(&byte_full);
    assign byte_step = {count && &byte_full[2:0], count && &byte_full[1:0], count && byte_full[0], count};

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        counter[i] <= '0;
        byte_full <= '0;
      end
      else if (write_apply && hit_counter[i]) begin
        counter[i] <= {31'd0, event_q[i]};
        byte_full <= '0;
      end
      else begin
        for (int b = 0; b < 4; b++) begin
          if (byte_step[b]) begin
            counter[i][8*b +: 8] <= counter[i][8*b +: 8] + 8'd1;
            byte_full[b] <= counter[i][8*b +: 8] == 8'hFE;
          end
        end
      end
    end
  end

endmodule
