module vru
  import vru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 6
) (
  input  logic         clk_lnk,
  input  logic         rst_lnk_n,
  input  logic         lnk_valid,
  input  logic         lnk_sop,
  input  logic         lnk_eop,
  input  logic [127:0] lnk_data,
  output logic [2:0]   tok_count,
  output logic         req_valid,
  output logic [3:0]   req_vault,
  output logic [1:0]   req_kind,
  output logic [28:0]  req_addr,
  output logic [31:0]  req_be,
  output logic [255:0] req_data,
  output logic [8:0]   req_tag,
  output logic [5:0]   req_id,
  input  logic         crd_valid,
  input  logic [3:0]   crd_vault,
  input  logic         crd_retire,
  input  logic [5:0]   crd_id,
  input  logic         amo_valid,
  input  logic [5:0]   amo_line,
  input  logic [127:0] amo_data,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         cfg_phase,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic rst_core_sync_n;
  logic rst_lnk_core_n;
  logic rst_lnk_sync_n;
  logic rst_cfg_sync_n;
  logic rst_cfg_core_n;
  logic rst_div_cfg_n;
  logic rst_div_n;
  logic cfg_hold;
  logic clk_cfg;

  vru_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .rst_n     (rst_core_sync_n)
  );

  vru_rst_sync u_rst_lnk_core (
    .clk       (clk_lnk),
    .rst_n_raw (rst_core_n),
    .rst_n     (rst_lnk_core_n)
  );

  vru_rst_sync u_rst_lnk (
    .clk       (clk_lnk),
    .rst_n_raw (rst_lnk_n),
    .rst_n     (rst_lnk_sync_n)
  );

  // clk_cfg stands still while both resets are asserted, so its synchronizers are held in reset by the divider
  // for a few clk_cfg edges after it restarts
  vru_rst_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_n_raw (rst_cfg_n && !cfg_hold),
    .rst_n     (rst_cfg_sync_n)
  );

  vru_rst_sync u_rst_cfg_core (
    .clk       (clk_cfg),
    .rst_n_raw (rst_core_n && !cfg_hold),
    .rst_n     (rst_cfg_core_n)
  );

  // the divider is reset only while both resets are asserted, each synchronized on its own first
  vru_rst_sync u_rst_div_cfg (
    .clk       (clk_core),
    .rst_n_raw (rst_cfg_n),
    .rst_n     (rst_div_cfg_n)
  );

  assign rst_div_n = rst_core_sync_n || rst_div_cfg_n;

  // clk_cfg
  logic cfg_restart;
  logic div_phase;

  vru_clk_div u_clk_div (
    .clk_core   (clk_core),
    .rst_n      (rst_div_n),
    .scan_mode  (scan_mode),
    .clk_cfg    (clk_cfg),
    .phase      (div_phase),
    .port_phase (cfg_phase),
    .restart    (cfg_restart),
    .cfg_hold   (cfg_hold)
  );

  // link FIFO
  logic         fifo_valid;
  logic         fifo_cut;
  logic         fifo_sop;
  logic         fifo_eop;
  logic [127:0] fifo_data;

  vru_link_fifo u_link_fifo (
    .clk_lnk        (clk_lnk),
    .rst_lnk_core_n (rst_lnk_core_n),
    .rst_lnk_n      (rst_lnk_sync_n),
    .scan_en        (scan_en),
    .lnk_valid      (lnk_valid),
    .lnk_sop        (lnk_sop),
    .lnk_eop        (lnk_eop),
    .lnk_data       (lnk_data),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .out_valid      (fifo_valid),
    .out_cut        (fifo_cut),
    .out_sop        (fifo_sop),
    .out_eop        (fifo_eop),
    .out_data       (fifo_data)
  );

  // parser
  logic         accept_enable;
  logic [4:0]   vault_shift;
  logic         chunk_avail;
  logic [7:0]   chunk_id;
  logic         chunk_take;
  logic [15:0]  queue_full;
  logic         buf_wr_en;
  logic [7:0]   buf_wr_chunk;
  logic [3:0]   buf_wr_word_en;
  logic [255:0] buf_wr_data;
  logic         link_wr_en;
  logic [7:0]   link_wr_chunk;
  logic [7:0]   link_wr_next;
  logic         enq_valid;
  logic [3:0]   enq_vault;
  logic [63:0]  enq_desc;
  logic [3:0]   drop_free_en;
  logic [31:0]  drop_free_chunk;
  logic [3:0]   drop_tok_count;
  logic         evt_malformed;
  logic         evt_boundary;
  logic         evt_cut;
  logic         evt_overflow;
  logic         evt_full;
  logic [3:0]   evt_full_vault;

  vru_parser u_parser (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .in_valid        (fifo_valid),
    .in_cut          (fifo_cut),
    .in_sop          (fifo_sop),
    .in_eop          (fifo_eop),
    .in_data         (fifo_data),
    .accept_enable   (accept_enable),
    .vault_shift     (vault_shift),
    .chunk_avail     (chunk_avail),
    .chunk_id        (chunk_id),
    .queue_full      (queue_full),
    .chunk_take      (chunk_take),
    .buf_wr_en       (buf_wr_en),
    .buf_wr_chunk    (buf_wr_chunk),
    .buf_wr_word_en  (buf_wr_word_en),
    .buf_wr_data     (buf_wr_data),
    .link_wr_en      (link_wr_en),
    .link_wr_chunk   (link_wr_chunk),
    .link_wr_next    (link_wr_next),
    .enq_valid       (enq_valid),
    .enq_vault       (enq_vault),
    .enq_desc        (enq_desc),
    .drop_free_en    (drop_free_en),
    .drop_free_chunk (drop_free_chunk),
    .drop_tok_count  (drop_tok_count),
    .evt_malformed   (evt_malformed),
    .evt_boundary    (evt_boundary),
    .evt_cut         (evt_cut),
    .evt_overflow    (evt_overflow),
    .evt_full        (evt_full),
    .evt_full_vault  (evt_full_vault)
  );

  // packet buffer
  logic [7:0]   buf_rd_en;
  logic [55:0]  buf_rd_row;
  logic [511:0] buf_rd_data;
  logic [7:0]   link_rd_chunk;
  logic [7:0]   link_rd_next;
  logic [1:0]   free_en;
  logic [15:0]  free_chunk;

  vru_pkt_buf u_pkt_buf (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_mode       (scan_mode),
    .buf_wr_en       (buf_wr_en),
    .buf_wr_chunk    (buf_wr_chunk),
    .buf_wr_word_en  (buf_wr_word_en),
    .buf_wr_data     (buf_wr_data),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_row      (buf_rd_row),
    .buf_rd_data     (buf_rd_data),
    .chunk_take      (chunk_take),
    .chunk_avail     (chunk_avail),
    .chunk_id        (chunk_id),
    .free_en         (free_en),
    .free_chunk      (free_chunk),
    .drop_free_en    (drop_free_en),
    .drop_free_chunk (drop_free_chunk),
    .link_wr_en      (link_wr_en),
    .link_wr_chunk   (link_wr_chunk),
    .link_wr_next    (link_wr_next),
    .link_rd_chunk   (link_rd_chunk),
    .link_rd_next    (link_rd_next)
  );

  // token return
  logic [3:0] tok_ret_count;

  vru_token u_token (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .tok_ret_count  (tok_ret_count),
    .drop_tok_count (drop_tok_count),
    .accept_enable  (accept_enable),
    .tok_count      (tok_count)
  );

  // configuration
  logic evt_crd_unexpected;
  logic evt_amo_unexpected;

  vru_cfg u_cfg (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_sync_n),
    .rst_cfg_core_n     (rst_cfg_core_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .restart            (cfg_restart),
    .phase              (div_phase),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .evt_malformed      (evt_malformed),
    .evt_boundary       (evt_boundary),
    .evt_cut            (evt_cut),
    .evt_overflow       (evt_overflow),
    .evt_full           (evt_full),
    .evt_full_vault     (evt_full_vault),
    .evt_crd_unexpected (evt_crd_unexpected),
    .evt_amo_unexpected (evt_amo_unexpected),
    .vault_shift        (vault_shift)
  );

  // request side
  localparam int SLOT_BITS = $clog2(TRACKER_DEPTH);

  logic [VAULTS-1:0]              head_valid;
  logic [VAULTS-1:0]              head_busy;
  logic [VAULTS-1:0]              head_first;
  logic [VAULTS-1:0]              head_last;
  logic [VAULTS-1:0]              head_tracked;
  logic [VAULTS-1:0]              head_atomic;
  logic [VAULTS-1:0][26:0]        head_region;
  logic [VAULTS-1:0][3:0]         head_blocks;
  logic [VAULTS-1:0][2:0]         issue_kind;
  logic [VAULTS-1:0][2:0]         issue_size16;
  logic [VAULTS-1:0][3:0]         issue_lng;
  logic [VAULTS-1:0][29:0]        issue_addr;
  logic [VAULTS-1:0][8:0]         issue_tag;
  logic [VAULTS-1:0][1:0]         issue_index;
  logic [VAULTS-1:0]              issue_last;
  logic [VAULTS-1:0][7:0]         issue_chunk;
  logic [VAULTS-1:0][7:0]         issue_prev_chunk;
  logic [VAULTS-1:0][7:0]         issue_read_en;
  logic [VAULTS-1:0]              next_valid;
  logic [VAULTS-1:0][3:0]         head_place;
  logic [VAULTS-1:0]              next_on_head;
  logic [VAULTS-1:0][3:0]         alloc_match;
  logic [VAULTS-1:0][3:0]         arrive_place;
  logic [VAULTS-1:0][26:0]        arrive_region;
  logic [VAULTS-1:0][3:0]         arrive_blocks;
  logic [VAULTS-1:0]              grant;
  logic [VAULTS-1:0]              hold;
  logic [VAULTS-1:0]              slot_free;
  logic [VAULTS-1:0][SLOT_BITS-1:0] owner_slot;
  logic                           retire_valid;
  logic [3:0]                     retire_vault;
  logic [5:0]                     retire_id;
  logic                           retire_miss;
  logic                           grant_atomic;
  logic                           wb_grant;
  logic                           wb_ready;
  logic                           line_free;
  logic [5:0]                     alloc_line;
  logic                           ctx_wr_en;
  logic [5:0]                     ctx_wr_line;
  logic [3:0]                     ctx_wr_vault;
  logic [SLOT_BITS-1:0]           ctx_wr_slot;
  logic [7:0]                     ctx_wr_chunk;
  logic [1:0]                     ctx_wr_op;
  logic [29:0]                    ctx_wr_addr;
  logic [8:0]                     ctx_wr_tag;
  logic [3:0]                     wb_vault;
  logic [SLOT_BITS-1:0]           wb_slot;
  logic [7:0]                     wb_chunk;
  logic [1:0]                     wb_op;
  logic [29:0]                    wb_addr;
  logic [8:0]                     wb_tag;
  logic [127:0]                   line_data;

  for (genvar v = 0; v < VAULTS; v++) begin : gen_queue
    vru_vault_queue #(
      .VAULT (v)
    ) u_queue (
      .clk              (clk_core),
      .rst_n            (rst_core_sync_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .enq_valid        (enq_valid),
      .enq_vault        (enq_vault),
      .enq_desc         (enq_desc),
      .queue_full       (queue_full[v]),
      .grant            (grant[v]),
      .walk_chunk       (link_rd_next),
      .head_valid       (head_valid[v]),
      .head_busy        (head_busy[v]),
      .head_first       (head_first[v]),
      .head_last        (head_last[v]),
      .head_tracked     (head_tracked[v]),
      .head_atomic      (head_atomic[v]),
      .head_region      (head_region[v]),
      .head_blocks      (head_blocks[v]),
      .next_valid       (next_valid[v]),
      .head_place       (head_place[v]),
      .next_on_head     (next_on_head[v]),
      .alloc_match      (alloc_match[v]),
      .arrive_place     (arrive_place[v]),
      .arrive_region    (arrive_region[v]),
      .arrive_blocks    (arrive_blocks[v]),
      .issue_kind       (issue_kind[v]),
      .issue_size16     (issue_size16[v]),
      .issue_lng        (issue_lng[v]),
      .issue_addr       (issue_addr[v]),
      .issue_tag        (issue_tag[v]),
      .issue_index      (issue_index[v]),
      .issue_last       (issue_last[v]),
      .issue_chunk      (issue_chunk[v]),
      .issue_prev_chunk (issue_prev_chunk[v]),
      .issue_read_en    (issue_read_en[v])
    );
  end

  vru_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_tracked  (head_tracked),
    .head_region   (head_region),
    .head_blocks   (head_blocks),
    .next_valid    (next_valid),
    .head_place    (head_place),
    .next_on_head  (next_on_head),
    .alloc_match   (alloc_match),
    .arrive_place  (arrive_place),
    .arrive_region (arrive_region),
    .arrive_blocks (arrive_blocks),
    .grant         (grant),
    .hold          (hold),
    .slot_free     (slot_free),
    .owner_slot    (owner_slot),
    .retire_valid  (retire_valid),
    .retire_vault  (retire_vault),
    .retire_id     (retire_id),
    .retire_miss   (retire_miss)
  );

  vru_arbiter u_arbiter (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .crd_valid          (crd_valid),
    .crd_vault          (crd_vault),
    .crd_retire         (crd_retire),
    .crd_id             (crd_id),
    .head_valid         (head_valid),
    .head_busy          (head_busy),
    .head_first         (head_first),
    .head_tracked       (head_tracked),
    .head_atomic        (head_atomic),
    .hold               (hold),
    .slot_free          (slot_free),
    .line_free          (line_free),
    .wb_ready           (wb_ready),
    .grant              (grant),
    .grant_atomic       (grant_atomic),
    .wb_grant           (wb_grant),
    .retire_valid       (retire_valid),
    .retire_vault       (retire_vault),
    .retire_id          (retire_id),
    .retire_miss        (retire_miss),
    .evt_crd_unexpected (evt_crd_unexpected)
  );

  vru_atomic #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_atomic (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .amo_valid          (amo_valid),
    .amo_line           (amo_line),
    .amo_data           (amo_data),
    .alloc_en           (grant_atomic),
    .line_free          (line_free),
    .alloc_line         (alloc_line),
    .ctx_wr_en          (ctx_wr_en),
    .ctx_wr_line        (ctx_wr_line),
    .ctx_wr_vault       (ctx_wr_vault),
    .ctx_wr_slot        (ctx_wr_slot),
    .ctx_wr_chunk       (ctx_wr_chunk),
    .ctx_wr_op          (ctx_wr_op),
    .ctx_wr_addr        (ctx_wr_addr),
    .ctx_wr_tag         (ctx_wr_tag),
    .wb_ready           (wb_ready),
    .wb_grant           (wb_grant),
    .wb_vault           (wb_vault),
    .wb_slot            (wb_slot),
    .wb_chunk           (wb_chunk),
    .wb_op              (wb_op),
    .wb_addr            (wb_addr),
    .wb_tag             (wb_tag),
    .line_data          (line_data),
    .evt_amo_unexpected (evt_amo_unexpected)
  );

  vru_req_path #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_req_path (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .grant            (grant),
    .wb_grant         (wb_grant),
    .issue_kind       (issue_kind),
    .issue_size16     (issue_size16),
    .issue_lng        (issue_lng),
    .issue_addr       (issue_addr),
    .issue_tag        (issue_tag),
    .issue_index      (issue_index),
    .issue_last       (issue_last),
    .issue_chunk      (issue_chunk),
    .issue_prev_chunk (issue_prev_chunk),
    .issue_read_en    (issue_read_en),
    .owner_slot       (owner_slot),
    .alloc_line       (alloc_line),
    .wb_vault         (wb_vault),
    .wb_slot          (wb_slot),
    .wb_chunk         (wb_chunk),
    .wb_op            (wb_op),
    .wb_addr          (wb_addr),
    .wb_tag           (wb_tag),
    .line_data        (line_data),
    .ctx_wr_en        (ctx_wr_en),
    .ctx_wr_line      (ctx_wr_line),
    .ctx_wr_vault     (ctx_wr_vault),
    .ctx_wr_slot      (ctx_wr_slot),
    .ctx_wr_chunk     (ctx_wr_chunk),
    .ctx_wr_op        (ctx_wr_op),
    .ctx_wr_addr      (ctx_wr_addr),
    .ctx_wr_tag       (ctx_wr_tag),
    .link_rd_chunk    (link_rd_chunk),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_row       (buf_rd_row),
    .buf_rd_data      (buf_rd_data),
    .free_en          (free_en),
    .free_chunk       (free_chunk),
    .tok_ret_count    (tok_ret_count),
    .req_valid        (req_valid),
    .req_vault        (req_vault),
    .req_kind         (req_kind),
    .req_addr         (req_addr),
    .req_be           (req_be),
    .req_data         (req_data),
    .req_tag          (req_tag),
    .req_id           (req_id)
  );

  // spare clusters
  for (genvar i = 0; i < SPARE_CORE; i++) begin : gen_spare_core
    vru_spare #(
      .SLVT (1'b0)
    ) u_spare (
      .clk (clk_core)
    );
  end

  // SLVT among the tracker groups and the arbiter, so that one spare stage fits in the E1 loop's margin
  for (genvar i = 0; i < SPARE_LOOP; i++) begin : gen_spare_loop
    vru_spare #(
      .SLVT (1'b1)
    ) u_spare (
      .clk (clk_core)
    );
  end

  // The link and configuration clusters take the clock of the logic around them, so that a fix there needs no
  // flop moved to another tree or chain.
  for (genvar i = 0; i < SPARE_LNK; i++) begin : gen_spare_lnk
    vru_spare #(
      .SLVT (1'b0)
    ) u_spare (
      .clk (clk_lnk)
    );
  end

  for (genvar i = 0; i < SPARE_CFG; i++) begin : gen_spare_cfg
    vru_spare #(
      .SLVT (1'b0)
    ) u_spare (
      .clk (clk_cfg)
    );
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
