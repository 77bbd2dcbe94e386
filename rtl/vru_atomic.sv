module vru_atomic
  import vru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 16,
  localparam int SLOT_BITS = $clog2(TRACKER_DEPTH),
  localparam int LINE_BITS = $clog2(LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  input  logic                 amo_valid,
  input  logic [LINE_BITS-1:0] amo_line,
  input  logic [127:0]         amo_data,

  input  logic                 alloc_en,
  output logic                 line_free,
  output logic [LINE_BITS-1:0] alloc_line,

  input  logic                 ctx_wr_en,
  input  logic [LINE_BITS-1:0] ctx_wr_line,
  input  logic [3:0]           ctx_wr_vault,
  input  logic [SLOT_BITS-1:0] ctx_wr_slot,
  input  logic [7:0]           ctx_wr_chunk,
  input  logic [1:0]           ctx_wr_op,
  input  logic [29:0]          ctx_wr_addr,
  input  logic [TAG_BITS-1:0]  ctx_wr_tag,

  output logic                 wb_ready,
  input  logic                 wb_grant,
  output logic [3:0]           wb_vault,
  output logic [SLOT_BITS-1:0] wb_slot,
  output logic [7:0]           wb_chunk,
  output logic [1:0]           wb_op,
  output logic [29:0]          wb_addr,
  output logic [TAG_BITS-1:0]  wb_tag,
  output logic [127:0]         line_data,

  output logic                 evt_amo_unexpected
);

  logic                 amo_valid_q;
  logic [LINE_BITS-1:0] amo_line_q;
  logic [127:0]         amo_data_q;
  logic                 expected;
  logic                 accept;
  logic [LINES-1:0]     line_idle;
  logic [LINES-1:0]     line_waiting;
  logic [LINES-1:0]     alloc_pick;
  logic                 read_en;
  logic [LINE_BITS-1:0] read_line;

  // line return port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amo_valid_q <= 1'b0;
    end
    else begin
      amo_valid_q <= amo_valid;
    end
  end

  always_ff @(posedge clk) begin
    amo_line_q <= amo_line;
    amo_data_q <= amo_data;
  end

  // a return for a line that awaits none is dropped, so it cannot overwrite a ready line
  assign expected = line_waiting[amo_line_q];
  assign accept = amo_valid_q && expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_amo_unexpected <= 1'b0;
    end
    else begin
      evt_amo_unexpected <= amo_valid_q && !expected;
    end
  end

  // line store
  vru_sram_2p_64x64 u_line_lo (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (accept),
    .wr_addr     (amo_line_q),
    .wr_data     (amo_data_q[63:0]),
    .rd_en       (read_en),
    .rd_addr     (read_line),
    .rd_data     (line_data[63:0])
  );

  vru_sram_2p_64x64 u_line_hi (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (accept),
    .wr_addr     (amo_line_q),
    .wr_data     (amo_data_q[127:64]),
    .rd_en       (read_en),
    .rd_addr     (read_line),
    .rd_data     (line_data[127:64])
  );

  // free lines
  // The line allocated by a grant is marked in the following cycle, because the grant comes late and reaches every
  // line. Until then it is masked out of the idle lines here.
  logic                 alloc_q;
  logic [LINE_BITS-1:0] alloc_line_q;
  logic [LINES-1:0]     taken;
  logic [LINES-1:0]     idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
    end
    else begin
      alloc_q <= alloc_en;
    end
  end

  always_ff @(posedge clk) begin
    alloc_line_q <= alloc_line;
  end

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      taken[i] = alloc_q && alloc_line_q == LINE_BITS'(i);
    end
  end

  assign idle = line_idle & ~taken;

  always_comb begin
    logic [LINES-1:0] below;
    below = idle << 1;
    for (int step = 1; step < LINES; step = step * 2) begin
      below = below | (below << step);
    end
    alloc_pick = idle & ~below;
  end

  always_comb begin
    alloc_line = '0;
    for (int i = 0; i < LINES; i++) begin
      alloc_line = alloc_line | (LINE_BITS'(i) & {LINE_BITS{alloc_pick[i]}});
    end
  end

  // a free line is registered for the next cycle, because the arbiter starts from it
  // A tree of any-idle and two-idle flags tells whether a line is left after this cycle's allocation, which is
  // shallower than clearing the picked line and testing the rest.
  logic line_free_kept;
  logic line_free_taken;
  logic two_idle;

  always_comb begin
    logic [LINES-1:0] any;
    logic [LINES-1:0] two;
    any = idle;
    two = '0;
    for (int width = 1; width < LINES; width = width * 2) begin
      for (int i = 0; i + width < LINES; i = i + 2 * width) begin
        two[i] = two[i] || two[i + width] || (any[i] && any[i + width]);
        any[i] = any[i] || any[i + width];
      end
    end
    two_idle = two[0];
  end

  assign line_free_kept = idle != '0 || wb_grant;
  assign line_free_taken = two_idle || wb_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free <= 1'b1;
    end
    else begin
      line_free <= alloc_en ? line_free_taken : line_free_kept;
    end
  end

  // ready list of returned lines, oldest first
  logic [LINES-1:0][LINE_BITS-1:0] ready_list;
  logic [LINE_BITS-1:0]            ready_wr_ptr;
  logic [LINE_BITS-1:0]            ready_rd_ptr;
  logic [LINE_BITS-1:0]            ready_rd_after;
  logic [LINE_BITS:0]              ready_count;
  logic [LINE_BITS:0]              ready_left;
  logic [LINE_BITS-1:0]            ready_head;
  logic                            ready_any;

  assign ready_left = ready_count - (LINE_BITS + 1)'(wb_grant);

  always_ff @(posedge clk) begin
    if (accept) begin
      ready_list[ready_wr_ptr] <= amo_line_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_wr_ptr <= '0;
      ready_rd_ptr <= '0;
      ready_rd_after <= LINE_BITS'(1);
      ready_count <= '0;
      ready_any <= 1'b0;
    end
    else begin
      ready_wr_ptr <= ready_wr_ptr + LINE_BITS'(accept);
      if (wb_grant) begin
        ready_rd_ptr <= ready_rd_after;
        ready_rd_after <= ready_rd_after + LINE_BITS'(1);
      end
      ready_count <= ready_left + (LINE_BITS + 1)'(accept);
      ready_any <= (wb_grant ? ready_count > (LINE_BITS + 1)'(1) : ready_count != '0) || accept;
    end
  end

  // the head is kept in a register so that the write-back's context read starts from a flop
  // Both candidates are read before the write-back grant is known, which only selects.
  logic [LINE_BITS-1:0] head_kept;
  logic [LINE_BITS-1:0] head_taken;

  assign head_kept = ready_count == '0 ? amo_line_q : ready_list[ready_rd_ptr];
  assign head_taken = ready_count == (LINE_BITS + 1)'(1) ? amo_line_q : ready_list[ready_rd_after];

  always_ff @(posedge clk) begin
    ready_head <= wb_grant ? head_taken : head_kept;
  end

  assign wb_ready = ready_any;

  // line states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_idle <= '1;
      line_waiting <= '0;
    end
    else begin
      for (int i = 0; i < LINES; i++) begin
        if (taken[i]) begin
          line_idle[i] <= 1'b0;
        end
        else if (wb_grant && ready_head == LINE_BITS'(i)) begin
          line_idle[i] <= 1'b1;
        end
        if (taken[i]) begin
          line_waiting[i] <= 1'b1;
        end
        else if (accept && amo_line_q == LINE_BITS'(i)) begin
          line_waiting[i] <= 1'b0;
        end
      end
    end
  end

  // context of each atomic, written in the cycle after its grant
  logic [LINES-1:0][3:0]           ctx_vault;
  logic [LINES-1:0][SLOT_BITS-1:0] ctx_slot;
  logic [LINES-1:0][7:0]           ctx_chunk;
  logic [LINES-1:0][1:0]           ctx_op;
  logic [LINES-1:0][29:0]          ctx_addr;
  logic [LINES-1:0][TAG_BITS-1:0]  ctx_tag;

  for (genvar i = 0; i < LINES; i++) begin : gen_context
    logic                 context_clk;
    logic [3:0]           vault;
    logic [SLOT_BITS-1:0] slot;
    logic [7:0]           chunk;
    logic [1:0]           op;
    logic [29:0]          addr;
    logic [TAG_BITS-1:0]  tag;

    vru_icg u_icg (
      .clk         (clk),
      .enable      (ctx_wr_en && ctx_wr_line == LINE_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      vault <= ctx_wr_vault;
      slot <= ctx_wr_slot;
      chunk <= ctx_wr_chunk;
      op <= ctx_wr_op;
      addr <= ctx_wr_addr;
      tag <= ctx_wr_tag;
    end

    assign ctx_vault[i] = vault;
    assign ctx_slot[i] = slot;
    assign ctx_chunk[i] = chunk;
    assign ctx_op[i] = op;
    assign ctx_addr[i] = addr;
    assign ctx_tag[i] = tag;
  end

  assign wb_vault = ctx_vault[ready_head];
  assign wb_slot = ctx_slot[ready_head];
  assign wb_chunk = ctx_chunk[ready_head];
  assign wb_op = ctx_op[ready_head];
  assign wb_addr = ctx_addr[ready_head];
  assign wb_tag = ctx_tag[ready_head];

  // line read for the write-back, from registers
  // The read starts two cycles after the grant, so the line arrives with the operand words in E4.
  logic                 wb_read;
  logic [LINE_BITS-1:0] wb_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_read <= 1'b0;
      read_en <= 1'b0;
    end
    else begin
      wb_read <= wb_grant;
      read_en <= wb_read;
    end
  end

  always_ff @(posedge clk) begin
    wb_line <= ready_head;
    read_line <= wb_line;
  end

endmodule
