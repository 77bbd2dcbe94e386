module vru_parser
  import vru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_cut,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [127:0] in_data,
  input  logic         accept_enable,
  input  logic [4:0]   vault_shift,
  input  logic         chunk_avail,
  input  logic [7:0]   chunk_id,
  input  logic [15:0]  queue_full,
  output logic         chunk_take,
  output logic         buf_wr_en,
  output logic [7:0]   buf_wr_chunk,
  output logic [3:0]   buf_wr_word_en,
  output logic [255:0] buf_wr_data,
  output logic         link_wr_en,
  output logic [7:0]   link_wr_chunk,
  output logic [7:0]   link_wr_next,
  output logic         enq_valid,
  output logic [3:0]   enq_vault,
  output logic [63:0]  enq_desc,
  output logic [3:0]   drop_free_en,
  output logic [31:0]  drop_free_chunk,
  output logic [3:0]   drop_tok_count,
  output logic         evt_malformed,
  output logic         evt_boundary,
  output logic         evt_cut,
  output logic         evt_overflow,
  output logic         evt_full,
  output logic [3:0]   evt_full_vault
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    DISCARD
  } frame_t;

  // packet state
  frame_t      state;
  logic [3:0]  count;
  logic [3:0]  lng;
  logic [2:0]  kind;
  logic [2:0]  size16;
  logic [29:0] addr;
  logic [8:0]  tag;
  logic [3:0]  vault;
  logic [7:0]  chunk_list [4];
  logic [3:0]  chunk_held;
  logic [7:0]  chunk_current;
  logic [63:0] previous_high;

  // header decode
  logic [7:0]  hdr_cmd;
  logic [3:0]  hdr_lng;
  logic [8:0]  hdr_tag;
  logic [33:0] hdr_addr;
  logic [8:0]  hdr_reserved;
  logic        hdr_read;
  logic        hdr_write;
  logic        hdr_masked;
  logic        hdr_atomic;
  logic [3:0]  hdr_lng_expected;
  logic [2:0]  hdr_size16;
  logic [2:0]  hdr_kind;
  logic        hdr_malformed;
  logic        hdr_boundary;
  logic [4:0]  hdr_shift;
  logic [26:0] hdr_region;
  logic [3:0]  hdr_vault;

  assign hdr_cmd = in_data[HDR_LNG_LSB-1:HDR_CMD_LSB];
  assign hdr_lng = in_data[HDR_TAG_LSB-1:HDR_LNG_LSB];
  assign hdr_tag = in_data[HDR_ADDR_LSB-1:HDR_TAG_LSB];
  assign hdr_addr = in_data[HDR_RSVD_LSB-1:HDR_ADDR_LSB];
  assign hdr_reserved = in_data[63:HDR_RSVD_LSB];

  assign hdr_read = hdr_cmd[7:3] == CMD_READ[7:3];
  assign hdr_write = hdr_cmd[7:3] == CMD_WRITE[7:3];
  assign hdr_masked = hdr_cmd == CMD_MASKED_WRITE;
  assign hdr_atomic = hdr_cmd[7:2] == CMD_AMO_ADD[7:2];

  always_comb begin
    hdr_lng_expected = 4'd2;
    hdr_size16 = 3'd0;
    hdr_kind = {1'b1, hdr_cmd[1:0]};
    if (hdr_read) begin
      hdr_lng_expected = 4'd1;
      hdr_size16 = hdr_cmd[2:0];
      hdr_kind = KIND_READ[2:0];
    end
    else if (hdr_write) begin
      hdr_lng_expected = {1'b0, hdr_cmd[2:0]} + 4'd2;
      hdr_size16 = hdr_cmd[2:0];
      hdr_kind = KIND_WRITE[2:0];
    end
    else if (hdr_masked) begin
      hdr_kind = KIND_MASKED_WRITE[2:0];
    end
  end

  assign hdr_malformed = !(hdr_read || hdr_write || hdr_masked || hdr_atomic)
                      || hdr_lng != hdr_lng_expected
                      || hdr_reserved != '0
                      || hdr_addr[3:0] != '0;

  assign hdr_boundary = {1'b0, hdr_addr[6:4]} + {1'b0, hdr_size16} > 4'd7;

  // vault map
  assign hdr_shift = vault_shift - VAULT_SHIFT_MIN;
  assign hdr_region = hdr_addr[33:7];
  assign hdr_vault = 4'(hdr_region >> hdr_shift);

  // framing
  logic        flit;
  logic        cut_open;
  frame_t      state_entry;
  logic [3:0]  count_next;
  logic        body_short;
  logic        body_long;
  logic        need_chunk;
  logic        chunk_ok;
  logic        chunk_take_q;

  assign flit = in_valid && accept_enable;
  assign cut_open = flit && state == OPEN && (in_cut || in_sop);
  assign state_entry = (in_cut || in_sop) ? IDLE : state;
  assign count_next = count + 4'd1;
  assign body_short = in_eop && count_next < lng;
  assign body_long = !in_eop && count_next == lng;
  assign need_chunk = count[0];
  assign chunk_ok = chunk_avail && !chunk_take_q;

  frame_t      state_next;
  logic        drop_open;
  logic        drop_malformed;
  logic        drop_boundary;
  logic        drop_overflow;
  logic [3:0]  flit_tokens;
  logic        store_header;
  logic        body_write;
  logic        complete;

  always_comb begin
    state_next = state;
    drop_open = 1'b0;
    drop_malformed = 1'b0;
    drop_boundary = 1'b0;
    drop_overflow = 1'b0;
    flit_tokens = 4'd0;
    store_header = 1'b0;
    body_write = 1'b0;
    complete = 1'b0;
    if (flit) begin
      if (in_sop) begin
        if (hdr_malformed) begin
          drop_malformed = 1'b1;
          flit_tokens = 4'd1;
          state_next = in_eop ? IDLE : DISCARD;
        end
        else if (hdr_boundary) begin
          drop_boundary = 1'b1;
          flit_tokens = 4'd1;
          state_next = in_eop ? IDLE : DISCARD;
        end
        else if (in_eop != (hdr_lng == 4'd1)) begin
          drop_malformed = 1'b1;
          flit_tokens = 4'd1;
          state_next = in_eop ? IDLE : DISCARD;
        end
        else if (in_eop) begin
          store_header = 1'b1;
          complete = 1'b1;
          state_next = IDLE;
        end
        else begin
          store_header = 1'b1;
          state_next = OPEN;
        end
      end
      else begin
        case (state_entry)
          OPEN: begin
            if (body_short || body_long) begin
              drop_open = 1'b1;
              drop_malformed = 1'b1;
              flit_tokens = count_next;
              state_next = in_eop ? IDLE : DISCARD;
            end
            else if (need_chunk && !chunk_ok) begin
              drop_open = 1'b1;
              drop_overflow = 1'b1;
              flit_tokens = count_next;
              state_next = in_eop ? IDLE : DISCARD;
            end
            else begin
              body_write = 1'b1;
              complete = in_eop;
              state_next = in_eop ? IDLE : OPEN;
            end
          end
          DISCARD: begin
            flit_tokens = 4'd1;
            state_next = in_eop ? IDLE : DISCARD;
          end
          default: begin
            drop_malformed = 1'b1;
            flit_tokens = 4'd1;
            state_next = in_eop ? IDLE : DISCARD;
          end
        endcase
      end
    end
  end

  // packet registers
  logic       take;
  logic [7:0] body_chunk;
  logic [1:0] chunk_slot;

  assign take = body_write && need_chunk;
  assign body_chunk = need_chunk ? chunk_id : chunk_current;
  assign chunk_slot = count[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      chunk_held <= '0;
    end
    else begin
      state <= state_next;
      if (store_header || drop_open || cut_open || complete) begin
        chunk_held <= '0;
      end
      else if (take) begin
        chunk_held[chunk_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit) begin
      previous_high <= in_data[127:64];
    end
    if (store_header) begin
      count <= 4'd1;
      lng <= hdr_lng;
      kind <= hdr_kind;
      size16 <= hdr_size16;
      addr <= hdr_addr[33:4];
      tag <= hdr_tag;
      vault <= hdr_vault;
    end
    else if (body_write) begin
      count <= count_next;
    end
    if (take) begin
      chunk_list[chunk_slot] <= chunk_id;
      chunk_current <= chunk_id;
    end
  end

  // packet buffer and link table writes
  logic masked_tail;

  assign masked_tail = kind == KIND_MASKED_WRITE[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr_en <= 1'b0;
      chunk_take_q <= 1'b0;
      link_wr_en <= 1'b0;
    end
    else begin
      buf_wr_en <= body_write;
      chunk_take_q <= take;
      link_wr_en <= take && count != 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    buf_wr_chunk <= body_chunk;
    buf_wr_word_en <= need_chunk ? {1'b0, masked_tail, 2'b11} : 4'b1100;
    buf_wr_data <= {in_data[63:0], masked_tail ? in_data[127:64] : previous_high, in_data[63:0], previous_high};
    link_wr_chunk <= chunk_current;
    link_wr_next <= chunk_id;
  end

  assign chunk_take = chunk_take_q;

  // descriptor
  logic        desc_valid;
  logic [57:4] desc;
  logic [2:0]  desc_kind;
  logic [3:0]  desc_vault;
  logic [3:0]  desc_lng;
  logic [3:0]  desc_chunk_held;
  logic [31:0] desc_chunks;
  logic [7:0]  first_chunk;
  logic [7:0]  complete_chunks [1:3];
  logic [3:0]  complete_chunk_held;

  // every slot, not only the first, takes the chunk granted on the completing flit, or a queue-full drop of
  // the descriptor frees the slot's chunk of the packet before
  always_comb begin
    first_chunk = chunk_list[0];
    for (int slot = 1; slot < 4; slot++) begin
      complete_chunks[slot] = (take && chunk_slot == slot) ? chunk_id : chunk_list[slot];
    end
    complete_chunk_held = chunk_held;
    if (store_header) begin
      first_chunk = '0;
      complete_chunk_held = '0;
    end
    else if (take) begin
      complete_chunk_held[chunk_slot] = 1'b1;
      if (chunk_slot == 2'd0) begin
        first_chunk = chunk_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end
    else begin
      desc_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      if (store_header) begin
        desc <= {hdr_lng, 8'd0, hdr_tag, hdr_addr[33:4], hdr_size16};
        desc_kind <= hdr_kind;
        desc_vault <= hdr_vault;
        desc_lng <= hdr_lng;
      end
      else begin
        desc <= {lng, first_chunk, tag, addr, size16};
        desc_kind <= kind;
        desc_vault <= vault;
        desc_lng <= lng;
      end
      desc_chunk_held <= complete_chunk_held;
      desc_chunks <= {complete_chunks[3], complete_chunks[2], complete_chunks[1], first_chunk};
    end
  end

  // the queue takes the descriptor in the cycle it is offered, so queue_full already counts every earlier enqueue
  // The descriptor is offered even to a full queue, which refuses it by its own flag. This keeps the flag's loop
  // inside the queue, and the drop below is decided from the same flag.
  logic queue_hit;

  assign queue_hit = queue_full[desc_vault];
  assign enq_valid = desc_valid;
  assign enq_vault = desc_vault;
  assign enq_desc = {6'd0, desc, 1'b0, desc_kind};

  // drops
  logic        open_release;
  logic [3:0]  drop_en_q;
  logic [31:0] drop_chunk_q;
  logic [3:0]  drop_tokens_q;
  logic [3:0]  open_tokens;
  logic        full_drop;

  assign open_release = drop_open || cut_open;
  assign open_tokens = cut_open ? lng : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_en_q <= '0;
      drop_tokens_q <= '0;
      evt_malformed <= 1'b0;
      evt_boundary <= 1'b0;
      evt_cut <= 1'b0;
      evt_overflow <= 1'b0;
    end
    else begin
      drop_en_q <= open_release ? chunk_held : 4'd0;
      drop_tokens_q <= open_tokens + flit_tokens;
      evt_malformed <= drop_malformed;
      evt_boundary <= drop_boundary;
      evt_cut <= cut_open;
      evt_overflow <= drop_overflow;
    end
  end

  always_ff @(posedge clk) begin
    drop_chunk_q <= {chunk_list[3], chunk_list[2], chunk_list[1], chunk_list[0]};
  end

  // a queue-full drop only meets an open-packet drop when its packet is a read, so the chunk slots never collide
  assign full_drop = desc_valid && queue_hit;

  // The frees take a register of their own, so queue_full does not reach the free list in the same cycle. They still
  // land long before the tokens returned with them can bring a new packet in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_free_en <= '0;
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        drop_free_en[i] <= drop_en_q[i] || (full_drop && desc_chunk_held[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      drop_free_chunk[8*i +: 8] <= (full_drop && desc_chunk_held[i]) ? desc_chunks[8*i +: 8] : drop_chunk_q[8*i +: 8];
    end
  end

  assign drop_tok_count = drop_tokens_q + (full_drop ? desc_lng : 4'd0);
  assign evt_full = full_drop;
  assign evt_full_vault = desc_vault;

endmodule
