module vru_req_path
  import vru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 16,
  localparam int SLOT_BITS = $clog2(TRACKER_DEPTH),
  localparam int LINE_BITS = $clog2(LINES)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [VAULTS-1:0]                   grant,
  input  logic                                wb_grant,
  input  logic [VAULTS-1:0][2:0]              issue_kind,
  input  logic [VAULTS-1:0][2:0]              issue_size16,
  input  logic [VAULTS-1:0][3:0]              issue_lng,
  input  logic [VAULTS-1:0][29:0]             issue_addr,
  input  logic [VAULTS-1:0][TAG_BITS-1:0]     issue_tag,
  input  logic [VAULTS-1:0][1:0]              issue_index,
  input  logic [VAULTS-1:0]                   issue_last,
  input  logic [VAULTS-1:0][7:0]              issue_chunk,
  input  logic [VAULTS-1:0][7:0]              issue_prev_chunk,
  input  logic [VAULTS-1:0][7:0]              issue_read_en,
  input  logic [VAULTS-1:0][SLOT_BITS-1:0]    owner_slot,
  input  logic [LINE_BITS-1:0]                alloc_line,

  input  logic [3:0]                          wb_vault,
  input  logic [SLOT_BITS-1:0]                wb_slot,
  input  logic [7:0]                          wb_chunk,
  input  logic [1:0]                          wb_op,
  input  logic [29:0]                         wb_addr,
  input  logic [TAG_BITS-1:0]                 wb_tag,
  input  logic [127:0]                        line_data,

  output logic                                ctx_wr_en,
  output logic [LINE_BITS-1:0]                ctx_wr_line,
  output logic [3:0]                          ctx_wr_vault,
  output logic [SLOT_BITS-1:0]                ctx_wr_slot,
  output logic [7:0]                          ctx_wr_chunk,
  output logic [1:0]                          ctx_wr_op,
  output logic [29:0]                         ctx_wr_addr,
  output logic [TAG_BITS-1:0]                 ctx_wr_tag,

  output logic [7:0]                          link_rd_chunk,

  output logic [BANKS-1:0]                    buf_rd_en,
  output logic [BANKS*7-1:0]                  buf_rd_row,
  input  logic [BANKS*64-1:0]                 buf_rd_data,
  output logic [1:0]                          free_en,
  output logic [15:0]                         free_chunk,
  output logic [3:0]                          tok_ret_count,

  output logic                                req_valid,
  output logic [3:0]                          req_vault,
  output logic [1:0]                          req_kind,
  output logic [ADDR_BITS-6:0]                req_addr,
  output logic [31:0]                         req_be,
  output logic [255:0]                        req_data,
  output logic [TAG_BITS-1:0]                 req_tag,
  output logic [ID_BITS-1:0]                  req_id
);

  // E2 registers: the grant, the allocated line and the write-back's context
  logic [VAULTS-1:0]    s1_grant;
  logic                 s1_wb;
  logic [LINE_BITS-1:0] s1_line;
  logic [3:0]           s1_wb_vault;
  logic [SLOT_BITS-1:0] s1_wb_slot;
  logic [7:0]           s1_wb_chunk;
  logic [1:0]           s1_wb_op;
  logic [29:0]          s1_wb_addr;
  logic [TAG_BITS-1:0]  s1_wb_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_grant <= '0;
      s1_wb <= 1'b0;
    end
    else begin
      s1_grant <= grant;
      s1_wb <= wb_grant;
    end
  end

  always_ff @(posedge clk) begin
    s1_line <= alloc_line;
    s1_wb_vault <= wb_vault;
    s1_wb_slot <= wb_slot;
    s1_wb_chunk <= wb_chunk;
    s1_wb_op <= wb_op;
    s1_wb_addr <= wb_addr;
    s1_wb_tag <= wb_tag;
  end

  // E2: the granted vault's request, picked by an and-or on the registered one-hot grant
  logic [2:0]          pick_kind;
  logic [2:0]          pick_size16;
  logic [3:0]          pick_lng;
  logic [29:0]         pick_addr;
  logic [TAG_BITS-1:0] pick_tag;
  logic [1:0]          pick_index;
  logic                pick_last;
  logic [7:0]          pick_chunk;
  logic [7:0]          pick_prev;
  logic [7:0]          pick_read_en;
  logic [3:0]          pick_vault;
  logic [SLOT_BITS-1:0] pick_slot;

  always_comb begin
    pick_kind = '0;
    pick_size16 = '0;
    pick_lng = '0;
    pick_addr = '0;
    pick_tag = '0;
    pick_index = '0;
    pick_last = 1'b0;
    pick_chunk = '0;
    pick_prev = '0;
    pick_read_en = '0;
    pick_vault = '0;
    pick_slot = '0;
    for (int v = 0; v < VAULTS; v++) begin
      pick_kind = pick_kind | (issue_kind[v] & {3{s1_grant[v]}});
      pick_size16 = pick_size16 | (issue_size16[v] & {3{s1_grant[v]}});
      pick_lng = pick_lng | (issue_lng[v] & {4{s1_grant[v]}});
      pick_addr = pick_addr | (issue_addr[v] & {30{s1_grant[v]}});
      pick_tag = pick_tag | (issue_tag[v] & {TAG_BITS{s1_grant[v]}});
      pick_index = pick_index | (issue_index[v] & {2{s1_grant[v]}});
      pick_last = pick_last | (issue_last[v] & s1_grant[v]);
      pick_chunk = pick_chunk | (issue_chunk[v] & {8{s1_grant[v]}});
      pick_prev = pick_prev | (issue_prev_chunk[v] & {8{s1_grant[v]}});
      pick_read_en = pick_read_en | (issue_read_en[v] & {8{s1_grant[v]}});
      pick_vault = pick_vault | (4'(v) & {4{s1_grant[v]}});
      pick_slot = pick_slot | (owner_slot[v] & {SLOT_BITS{s1_grant[v]}});
    end
  end

  // a write-back reads operand words 0 and 1 of its chunk
  logic [BANKS-1:0] wb_read_en;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      wb_read_en[bank] = bank[2] == s1_wb_chunk[0] && !bank[1];
    end
  end

  // E3 registers: buffer read address straight to the SRAMs
  logic [BANKS-1:0] read_en_d;
  logic [6:0]       row_low_d;
  logic [6:0]       row_high_d;

  assign read_en_d = s1_wb ? wb_read_en : pick_read_en;
  assign row_low_d = s1_wb ? s1_wb_chunk[7:1] : pick_chunk[7:1];
  assign row_high_d = pick_addr[0] ? pick_prev[7:1] : pick_chunk[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_rd_en <= '0;
      buf_rd_row <= '0;
    end
    else begin
      buf_rd_en <= read_en_d;
      for (int bank = 0; bank < BANKS; bank++) begin
        buf_rd_row[bank*7 +: 7] <= !read_en_d[bank] ? 7'd0 : bank[1] ? row_high_d : row_low_d;
      end
    end
  end

  logic                 s2_valid;
  logic                 s2_wb;
  logic [3:0]           s2_vault;
  logic [2:0]           s2_kind;
  logic [2:0]           s2_size16;
  logic [3:0]           s2_lng;
  logic [29:0]          s2_addr;
  logic [TAG_BITS-1:0]  s2_tag;
  logic [1:0]           s2_index;
  logic                 s2_last;
  logic [7:0]           s2_chunk;
  logic [7:0]           s2_prev;
  logic [SLOT_BITS-1:0] s2_slot;
  logic [LINE_BITS-1:0] s2_line;
  logic [1:0]           s2_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_grant != '0 || s1_wb;
    end
  end

  always_ff @(posedge clk) begin
    s2_wb <= s1_wb;
    s2_vault <= s1_wb ? s1_wb_vault : pick_vault;
    s2_kind <= pick_kind;
    s2_size16 <= pick_size16;
    s2_lng <= pick_lng;
    s2_addr <= s1_wb ? s1_wb_addr : pick_addr;
    s2_tag <= s1_wb ? s1_wb_tag : pick_tag;
    s2_index <= pick_index;
    s2_last <= pick_last;
    s2_chunk <= s1_wb ? s1_wb_chunk : pick_chunk;
    s2_prev <= pick_prev;
    s2_slot <= s1_wb ? s1_wb_slot : pick_slot;
    s2_line <= s1_line;
    s2_op <= s1_wb ? s1_wb_op : pick_kind[1:0];
  end

  // the link table's select is a large load, so it gets a register of its own
  always_ff @(posedge clk) begin
    link_rd_chunk <= pick_chunk;
  end

  // E3: decode of the request
  logic       is_read;
  logic       is_write;
  logic       is_masked;
  logic       is_atomic;
  logic       payload;
  logic       offset;
  logic [4:0] word_count;
  logic [3:0] lane_valid;
  logic [3:0] read_lane;

  assign is_read = !s2_wb && s2_kind == KIND_READ[2:0];
  assign is_write = !s2_wb && s2_kind == KIND_WRITE[2:0];
  assign is_masked = !s2_wb && s2_kind == KIND_MASKED_WRITE[2:0];
  assign is_atomic = !s2_wb && s2_kind[2];
  assign payload = is_write || is_masked;
  assign offset = s2_addr[0];
  assign word_count = {1'b0, s2_size16, 1'b0} + 5'd2;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = {s2_index, 2'(lane)} >= {2'd0, offset, 1'b0} && {1'b0, s2_index, 2'(lane)} < word_count + {3'd0, offset, 1'b0};
      read_lane[lane] = lane_valid[lane] && (payload || s2_wb);
    end
  end

  // bank select of each lane: aligned or 16 bytes on, even or odd chunk
  logic [3:0][3:0] lane_select;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic parity;
      parity = offset && !lane[1] ? s2_prev[0] : s2_chunk[0];
      lane_select[lane] = read_lane[lane] ? 4'b0001 << {offset, parity} : 4'b0000;
    end
  end

  // chunk frees and tokens
  // A chunk is freed by the request that reads its last word. At a 16-byte
  // offset a request ends the previous chunk and may end its own.
  logic [1:0] last_chunk;
  logic [3:0] last_tokens;
  logic       free_cur;
  logic       free_prev;
  logic [3:0] cur_tokens;
  logic [3:0] prev_tokens;
  logic [3:0] tokens;

  assign last_chunk = s2_size16[2:1];
  assign last_tokens = s2_lng - {1'b0, last_chunk, 1'b0};
  assign free_cur = s2_wb || (payload && (!offset || word_count == {1'b0, s2_index, 2'b10}));
  assign free_prev = payload && offset && s2_index != 2'd0;
  assign cur_tokens = s2_wb ? 4'd2 : s2_index == last_chunk ? last_tokens : 4'd2;
  assign prev_tokens = s2_index - 2'd1 == last_chunk ? last_tokens : 4'd2;
  assign tokens = (free_cur ? cur_tokens : 4'd0) + (free_prev ? prev_tokens : 4'd0) + 4'(is_read && s2_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_en <= '0;
      free_chunk <= '0;
      tok_ret_count <= '0;
    end
    else begin
      free_en <= {s2_valid && free_prev, s2_valid && free_cur};
      free_chunk <= {free_prev ? s2_prev : 8'd0, free_cur ? s2_chunk : 8'd0};
      tok_ret_count <= s2_valid ? tokens : 4'd0;
    end
  end

  // atomic context
  assign ctx_wr_en = s2_valid && is_atomic;
  assign ctx_wr_line = s2_line;
  assign ctx_wr_vault = s2_vault;
  assign ctx_wr_slot = s2_slot;
  assign ctx_wr_chunk = s2_chunk;
  assign ctx_wr_op = s2_op;
  assign ctx_wr_addr = s2_addr;
  assign ctx_wr_tag = s2_tag;

  // E4 registers
  logic                 s3_valid;
  logic [3:0]           s3_vault;
  logic [1:0]           s3_kind;
  logic [ADDR_BITS-6:0] s3_addr;
  logic [TAG_BITS-1:0]  s3_tag;
  logic [ID_BITS-1:0]   s3_id;
  logic [3:0]           s3_lanes;
  logic [3:0][3:0]      s3_select;
  logic                 s3_masked;
  logic                 s3_mask_odd;
  logic                 s3_wb;
  logic                 s3_offset;
  logic [1:0]           s3_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_vault <= s2_vault;
    s3_kind <= s2_wb ? REQ_WRITE_BACK : is_atomic ? REQ_AMO_READ : payload ? REQ_WRITE : REQ_READ;
    s3_addr <= {s2_addr[29:3], s2_addr[2:1] + s2_index};
    s3_tag <= s2_tag;
    s3_id <= s2_wb || payload ? ID_BITS'(s2_slot) : is_atomic ? ID_BITS'(s2_line) : '0;
    s3_lanes <= lane_valid;
    s3_select <= lane_select;
    s3_masked <= is_masked;
    s3_mask_odd <= s2_chunk[0];
    s3_wb <= s2_wb;
    s3_offset <= offset;
    s3_op <= s2_op;
  end

  // E4: one-hot 4:1 bank select into lane order
  logic [BANKS-1:0][63:0] bank_word;
  logic [3:0][63:0]       lane_data;

  assign bank_word = buf_rd_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = (bank_word[lane] & {64{s3_select[lane][0]}}) | (bank_word[4 + lane] & {64{s3_select[lane][1]}}) | (bank_word[lane ^ 2] & {64{s3_select[lane][2]}}) | (bank_word[4 + (lane ^ 2)] & {64{s3_select[lane][3]}});
    end
  end

  logic                 s4_valid;
  logic [3:0]           s4_vault;
  logic [1:0]           s4_kind;
  logic [ADDR_BITS-6:0] s4_addr;
  logic [TAG_BITS-1:0]  s4_tag;
  logic [ID_BITS-1:0]   s4_id;
  logic [3:0]           s4_lanes;
  logic [255:0]         s4_data;
  logic [127:0]         s4_line;
  logic [15:0]          s4_mask;
  logic                 s4_masked;
  logic                 s4_wb;
  logic                 s4_offset;
  logic [1:0]           s4_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
    end
  end

  // the masked write's tail word is at position 2 of its chunk
  always_ff @(posedge clk) begin
    s4_vault <= s3_vault;
    s4_kind <= s3_kind;
    s4_addr <= s3_addr;
    s4_tag <= s3_tag;
    s4_id <= s3_id;
    s4_lanes <= s3_lanes;
    s4_data <= lane_data;
    s4_line <= line_data;
    s4_mask <= s3_mask_odd ? bank_word[6][15:0] : bank_word[2][15:0];
    s4_masked <= s3_masked;
    s4_wb <= s3_wb;
    s4_offset <= s3_offset;
    s4_op <= s3_op;
  end

  // E5: atomic ALU
  logic [63:0]  operand_low;
  logic [63:0]  operand_high;
  logic [63:0]  line_low;
  logic [63:0]  line_high;
  logic [63:0]  result_low;
  logic [63:0]  result_high;
  logic [255:0] data_out;
  logic [31:0]  be_out;

  assign operand_low = s4_data[63:0] | s4_data[191:128];
  assign operand_high = s4_data[127:64] | s4_data[255:192];
  assign line_low = s4_line[63:0];
  assign line_high = s4_line[127:64];

  always_comb begin
    case (s4_op)
      2'd0: begin
        result_low = line_low + operand_low;
        result_high = line_high + operand_high;
      end
      2'd1: begin
        result_low = operand_low;
        result_high = operand_high;
      end
      2'd2: begin
        result_low = line_low | operand_low;
        result_high = line_high | operand_high;
      end
      default: begin
        result_low = line_low == operand_low ? operand_high : line_low;
        result_high = line_high;
      end
    endcase
  end

  always_comb begin
    if (!s4_wb) begin
      data_out = s4_data;
    end
    else if (s4_offset) begin
      data_out = {result_high, result_low, 128'd0};
    end
    else begin
      data_out = {128'd0, result_high, result_low};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      be_out[lane*8 +: 8] = {8{s4_lanes[lane]}};
    end
    if (s4_masked) begin
      be_out = be_out & (s4_offset ? {s4_mask, 16'd0} : {16'd0, s4_mask});
    end
  end

  // request output register; every field is zero while no request is shown
  always_ff @(posedge clk) begin
    if (!rst_n || !s4_valid) begin
      req_valid <= 1'b0;
      req_vault <= '0;
      req_kind <= '0;
      req_addr <= '0;
      req_be <= '0;
      req_data <= '0;
      req_tag <= '0;
      req_id <= '0;
    end
    else begin
      req_valid <= 1'b1;
      req_vault <= s4_vault;
      req_kind <= s4_kind;
      req_addr <= s4_addr;
      req_be <= be_out;
      req_data <= data_out;
      req_tag <= s4_tag;
      req_id <= s4_id;
    end
  end

endmodule
