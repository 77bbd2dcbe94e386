module vru_vault_queue
  import vru_pkg::*;
#(
  parameter int VAULT = 0,
  parameter int PREFETCH_DEPTH = 4,
  localparam int DESC_BITS = DESC_LNG_LSB + 4,
  localparam int REGION_BITS = ADDR_BITS - 7,
  localparam int COUNT_BITS = $clog2(PREFETCH_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,

  input  logic                      enq_valid,
  input  logic [3:0]                enq_vault,
  input  logic [63:0]               enq_desc,
  output logic                      queue_full,

  input  logic                      grant,
  input  logic [7:0]                walk_chunk,

  output logic                      head_valid,
  output logic                      head_busy,
  output logic                      head_first,
  output logic                      head_last,
  output logic                      head_tracked,
  output logic                      head_atomic,
  output logic [REGION_BITS-1:0]    head_region,
  output logic [3:0]                head_blocks,

  output logic                      next_valid,
  output logic [PREFETCH_DEPTH-1:0] head_place,
  output logic                      next_on_head,
  output logic [PREFETCH_DEPTH-1:0] alloc_match,
  output logic [PREFETCH_DEPTH-1:0] arrive_place,
  output logic [REGION_BITS-1:0]    arrive_region,
  output logic [3:0]                arrive_blocks,

  output logic [2:0]                issue_kind,
  output logic [2:0]                issue_size16,
  output logic [3:0]                issue_lng,
  output logic [29:0]               issue_addr,
  output logic [TAG_BITS-1:0]       issue_tag,
  output logic [1:0]                issue_index,
  output logic                      issue_last,
  output logic [7:0]                issue_chunk,
  output logic [7:0]                issue_prev_chunk,
  output logic [7:0]                issue_read_en
);

  function automatic logic [1:0] last_block(input logic [2:0] first_half, input logic [2:0] size16);
    return 2'((first_half + size16) >> 1);
  endfunction

  function automatic logic [3:0] block_mask(input logic [2:0] first_half, input logic [2:0] size16);
    for (int b = 0; b < 4; b++) begin
      block_mask[b] = 2'(b) >= first_half[2:1] && 2'(b) <= last_block(first_half, size16);
    end
  endfunction

  logic                                     enq_here;
  logic                                     to_sram;
  logic                                     bypass;
  logic                                     read_start;
  logic                                     in_flight;
  logic [5:0]                               wr_ptr;
  logic [5:0]                               rd_ptr;
  logic [6:0]                               stored;
  logic [6:0]                               held;
  logic [COUNT_BITS-1:0]                    prefetch_count;
  logic [PREFETCH_DEPTH-1:0][DESC_BITS-1:0] prefetch;
  logic [DESC_BITS-1:0]                     head_desc;
  logic [DESC_BITS-1:0]                     next_desc;
  logic [PREFETCH_DEPTH-1:0][3:0]           place_blocks;
  logic [PREFETCH_DEPTH-1:0][1:0]           place_last;
  logic [PREFETCH_DEPTH-1:0]                head_slot;
  logic [PREFETCH_DEPTH-1:0]                next_slot;
  logic [PREFETCH_DEPTH-1:0]                fill_slot;
  logic [63:0]                              sram_rd_data;
  logic                                     arrive;
  logic [DESC_BITS-1:0]                     arrive_desc;
  logic                                     pop;
  logic [1:0]                               index;
  logic                                     busy;
  logic [7:0]                               walk_cur;
  logic [7:0]                               walk_prev;
  logic                                     unused_desc_bits;

  // local copy of the descriptor beside the SRAM
  // The parser's descriptor register drives all sixteen queues, and the SRAM clocks are scheduled early, so the
  // write takes its data from this register a cycle later. The occupancy below counts the enqueue at once.
  logic                 stage_valid;
  logic [DESC_BITS-2:0] stage_bits;
  logic [DESC_BITS-1:0] stage_desc;

  assign enq_here = enq_valid && enq_vault == 4'(VAULT) && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= enq_here;
    end
  end

  // the block mask and the last request's index ride in the descriptor's spare SRAM bits
  // They are decoded on the way in, so a descriptor from the SRAM or the bypass goes straight into the compares.
  logic [5:0] stage_decode;
  logic       stage_clk;

  vru_icg u_stage_icg (
    .clk         (clk),
    .enable      (enq_here),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bits <= {enq_desc[DESC_BITS-1:4], enq_desc[2:0]};
    stage_decode <= {last_block(enq_desc[DESC_ADDR_LSB +: 3], enq_desc[DESC_SIZE_LSB +: 3]) - enq_desc[DESC_ADDR_LSB + 1 +: 2],
                     block_mask(enq_desc[DESC_ADDR_LSB +: 3], enq_desc[DESC_SIZE_LSB +: 3])};
  end

  assign stage_desc = {stage_bits[DESC_BITS-2:3], 1'b0, stage_bits[2:0]};

  // enqueue and read-ahead
  assign bypass = stage_valid && stored == 0 && !in_flight && prefetch_count < COUNT_BITS'(PREFETCH_DEPTH);
  assign to_sram = stage_valid && !bypass;
  assign read_start = stored != 0 && prefetch_count + COUNT_BITS'(in_flight) < COUNT_BITS'(PREFETCH_DEPTH);

  vru_sram_2p_64x64 u_sram (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (to_sram),
    .wr_addr     (wr_ptr),
    .wr_data     ({stage_decode, stage_desc}),
    .rd_en       (read_start),
    .rd_addr     (rd_ptr),
    .rd_data     (sram_rd_data)
  );

  assign unused_desc_bits = ^{enq_desc[63:DESC_BITS], enq_desc[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      stored <= '0;
      in_flight <= 1'b0;
    end
    else begin
      wr_ptr <= wr_ptr + 6'(to_sram);
      rd_ptr <= rd_ptr + 6'(read_start);
      in_flight <= read_start;
      case ({to_sram, read_start})
        2'b10: stored <= stored + 7'd1;
        2'b01: stored <= stored - 7'd1;
        default: stored <= stored;
      endcase
    end
  end

  // occupancy and full flag
  // A descriptor is taken only while the flag is clear, so a pop always clears it and an enqueue sets it at 63.
  logic [6:0] held_kept;
  logic [6:0] held_popped;

  assign held_kept = enq_here ? held + 7'd1 : held;
  assign held_popped = enq_here ? held : held - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      queue_full <= 1'b0;
    end
    else begin
      held <= pop ? held_popped : held_kept;
      queue_full <= !pop && (enq_here ? held == 7'(QUEUE_DEPTH - 1) : queue_full);
    end
  end

  // head prefetch, a ring indexed by one-hot pointers
  // Entries are written only where the ring is empty, so the late grant moves
  // the head pointer and the count but never steers the stored descriptors.
  assign arrive = in_flight || bypass;
  assign arrive_desc = in_flight ? sram_rd_data[DESC_BITS-1:0] : stage_desc;
  assign pop = grant && head_last;
  assign next_slot = {head_slot[PREFETCH_DEPTH-2:0], head_slot[PREFETCH_DEPTH-1]};

  always_comb begin
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      fill_slot[i] = head_slot[(i + PREFETCH_DEPTH - int'(prefetch_count)) % PREFETCH_DEPTH];
    end
  end

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : gen_place
    logic                 place_clk;
    logic [DESC_BITS-1:0] desc;

    vru_icg u_icg (
      .clk         (clk),
      .enable      (arrive && fill_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      desc <= arrive_desc;
    end

    assign prefetch[i] = desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= PREFETCH_DEPTH'(1);
      prefetch_count <= '0;
    end
    else begin
      if (pop) begin
        head_slot <= next_slot;
      end
      case ({arrive, pop})
        2'b10: prefetch_count <= prefetch_count + COUNT_BITS'(1);
        2'b01: prefetch_count <= prefetch_count - COUNT_BITS'(1);
        default: prefetch_count <= prefetch_count;
      endcase
    end
  end

  always_comb begin
    head_desc = '0;
    next_desc = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      head_desc = head_desc | (prefetch[i] & {DESC_BITS{head_slot[i]}});
      next_desc = next_desc | (prefetch[i] & {DESC_BITS{next_slot[i]}});
    end
  end

  // overlaps among the prefetched packets, found as each one arrives
  // pair[p][q] is set when the packets in places p and q touch a common block. With the tracker's match bits this
  // turns the hold decision into a select of registered bits.
  logic [1:0]                                    arrive_last;
  logic [PREFETCH_DEPTH-1:0]                     arrive_overlap;
  logic                                          arrive_on_head;
  logic [PREFETCH_DEPTH-1:0][PREFETCH_DEPTH-1:0] pair;
  logic [PREFETCH_DEPTH-1:0]                     head_pair;

  assign arrive_region = arrive_desc[DESC_ADDR_LSB + 3 +: REGION_BITS];
  assign {arrive_last, arrive_blocks} = in_flight ? sram_rd_data[63:DESC_BITS] : stage_decode;
  assign arrive_place = arrive ? fill_slot : '0;

  always_comb begin
    for (int q = 0; q < PREFETCH_DEPTH; q++) begin
      arrive_overlap[q] = arrive_region == prefetch[q][DESC_ADDR_LSB + 3 +: REGION_BITS] && (arrive_blocks & place_blocks[q]) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PREFETCH_DEPTH; p++) begin
      if (arrive && fill_slot[p]) begin
        place_blocks[p] <= arrive_blocks;
        place_last[p] <= arrive_last;
      end
      for (int q = 0; q < PREFETCH_DEPTH; q++) begin
        if (p != q && arrive && (fill_slot[p] || fill_slot[q])) begin
          pair[p][q] <= fill_slot[p] ? arrive_overlap[q] : arrive_overlap[p];
        end
      end
    end
  end

  always_comb begin
    head_pair = '0;
    next_on_head = 1'b0;
    arrive_on_head = 1'b0;
    for (int p = 0; p < PREFETCH_DEPTH; p++) begin
      for (int q = 0; q < PREFETCH_DEPTH; q++) begin
        if (p != q) begin
          head_pair[q] = head_pair[q] | (head_slot[p] && pair[p][q]);
        end
      end
      next_on_head = next_on_head | (head_slot[p] && pair[p][(p + 1) % PREFETCH_DEPTH]);
      arrive_on_head = arrive_on_head | (head_slot[p] && arrive_overlap[p]);
    end
  end

  // a new entry of the head matches the places by their pairs, and a packet arriving in the same cycle directly
  always_comb begin
    for (int q = 0; q < PREFETCH_DEPTH; q++) begin
      alloc_match[q] = arrive_place[q] ? arrive_on_head : head_pair[q];
    end
  end

  assign head_place = head_slot;

  // request split counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end
    else if (grant) begin
      index <= head_last ? 2'd0 : index + 2'd1;
    end
  end

  // kind flags of the next cycle's head, kept in flops because the arbiter starts from them
  function automatic logic [1:0] kind_flags(input logic [3:0] kind);
    return {kind == KIND_WRITE || kind == KIND_MASKED_WRITE || kind[2], kind[2]};
  endfunction

  logic [1:0] head_flags;
  logic [1:0] flags_kept;
  logic [1:0] flags_popped;

  assign flags_kept = prefetch_count == 0 ? kind_flags(arrive_desc[DESC_KIND_LSB +: 4]) : head_flags;
  assign flags_popped = prefetch_count > COUNT_BITS'(1) ? kind_flags(next_desc[DESC_KIND_LSB +: 4]) : kind_flags(arrive_desc[DESC_KIND_LSB +: 4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_flags <= '0;
    end
    else begin
      head_flags <= pop ? flags_popped : flags_kept;
    end
  end

  // head decode
  logic [3:0] head_kind;
  logic [2:0] head_size16;
  logic [1:0] head_last_index;

  assign head_valid = prefetch_count != 0;
  assign head_first = index == 2'd0;
  assign head_kind = head_desc[DESC_KIND_LSB +: 4];
  assign head_size16 = head_desc[DESC_SIZE_LSB +: 3];
  always_comb begin
    head_blocks = '0;
    head_last_index = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      head_blocks = head_blocks | (place_blocks[i] & {4{head_slot[i]}});
      head_last_index = head_last_index | (place_last[i] & {2{head_slot[i]}});
    end
  end

  assign head_last = index == head_last_index;
  assign head_atomic = head_flags[0];
  assign head_tracked = head_flags[1];
  assign head_region = head_desc[DESC_ADDR_LSB + 3 +: REGION_BITS];

  assign next_valid = prefetch_count > COUNT_BITS'(1);

  // chunk walk of a write over several requests
  // The link table is read at the chunk of the granted request two cycles after the grant, so the head waits those
  // two cycles and takes the next chunk in the second.
  logic busy_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_second <= 1'b0;
    end
    else begin
      busy <= grant && !head_last && head_kind == KIND_WRITE;
      busy_second <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_prev <= '0;
      walk_cur <= '0;
    end
    else begin
      if (grant && !head_last) begin
        walk_prev <= head_chunk;
      end
      if (busy_second) begin
        walk_cur <= walk_chunk;
      end
    end
  end

  logic [7:0] head_chunk;
  logic [7:0] head_prev_chunk;

  assign head_busy = busy || busy_second;
  assign head_chunk = head_first ? head_desc[DESC_CHUNK_LSB +: 8] : walk_cur;
  assign head_prev_chunk = head_kind == KIND_MASKED_WRITE ? head_chunk : walk_prev;

  // buffer banks of the head's next request
  logic       offset;
  logic [4:0] word_limit;
  logic [3:0] read_lane;
  logic [7:0] head_read_en;

  assign offset = head_desc[DESC_ADDR_LSB];
  assign word_limit = {1'b0, head_size16, 1'b0} + 5'd2 + {3'd0, offset, 1'b0};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_lane[lane] = (head_kind == KIND_WRITE || head_kind == KIND_MASKED_WRITE) && {index, 2'(lane)} >= {2'd0, offset, 1'b0} && {1'b0, index, 2'(lane)} < word_limit;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic parity;
      logic [1:0] lane;
      parity = offset && bank[1] ? head_prev_chunk[0] : head_chunk[0];
      lane = 2'(bank) ^ {offset, 1'b0};
      head_read_en[bank] = parity == bank[2] && (read_lane[lane] || (head_kind == KIND_MASKED_WRITE && bank[1:0] == 2'd2));
    end
  end

  // the head's request, copied every cycle
  // The request side selects the granted vault's copy in the cycle after the grant, so the late grant and the
  // select over all vaults are not in series.
  always_ff @(posedge clk) begin
    issue_kind <= head_kind[2:0];
    issue_size16 <= head_size16;
    issue_lng <= head_desc[DESC_LNG_LSB +: 4];
    issue_addr <= head_desc[DESC_ADDR_LSB +: 30];
    issue_tag <= head_desc[DESC_TAG_LSB +: TAG_BITS];
    issue_index <= index;
    issue_last <= head_last;
    issue_chunk <= head_chunk;
    issue_prev_chunk <= head_prev_chunk;
    issue_read_en <= head_read_en;
  end

endmodule
