module vru_pkt_buf
  import vru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         buf_wr_en,
  input  logic [7:0]   buf_wr_chunk,
  input  logic [3:0]   buf_wr_word_en,
  input  logic [255:0] buf_wr_data,
  input  logic [7:0]   buf_rd_en,
  input  logic [55:0]  buf_rd_row,
  output logic [511:0] buf_rd_data,
  input  logic         chunk_take,
  output logic         chunk_avail,
  output logic [7:0]   chunk_id,
  input  logic [1:0]   free_en,
  input  logic [15:0]  free_chunk,
  input  logic [3:0]   drop_free_en,
  input  logic [31:0]  drop_free_chunk,
  input  logic         link_wr_en,
  input  logic [7:0]   link_wr_chunk,
  input  logic [7:0]   link_wr_next,
  input  logic [7:0]   link_rd_chunk,
  output logic [7:0]   link_rd_next
);

  localparam int GROUPS = CHUNKS / 16;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    vru_sram_2p_128x64 u_sram (
      .clk         (clk),
      .test_enable (scan_mode),
      .wr_en       (buf_wr_en && buf_wr_word_en[b % 4] && buf_wr_chunk[0] == 1'(b / 4)),
      .wr_addr     (buf_wr_chunk[7:1]),
      .wr_data     (buf_wr_data[64*(b%4)+63:64*(b%4)]),
      .rd_en       (buf_rd_en[b]),
      .rd_addr     (buf_rd_row[7*b+6:7*b]),
      .rd_data     (buf_rd_data[64*b+63:64*b])
    );
  end

  // chunks returned this cycle
  logic [CHUNKS-1:0] released;

  always_comb begin
    released = '0;
    for (int i = 0; i < 2; i++) begin
      if (free_en[i]) begin
        released[free_chunk[8*i+:8]] = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (drop_free_en[i]) begin
        released[drop_free_chunk[8*i+:8]] = 1'b1;
      end
    end
  end

  // lowest free chunk, found in groups of 16
  logic [CHUNKS-1:0] free_chunks;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [15:0]       bit_first [GROUPS];
  logic [3:0]        bit_index [GROUPS];
  logic [3:0]        group_index;
  logic [3:0]        low_index;
  logic [CHUNKS-1:0] first_chunk;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [15:0] bits;

    assign bits = free_chunks[16*g+15:16*g];
    assign group_any[g] = |bits;

    always_comb begin
      bit_first[g] = '0;
      bit_index[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (bits[i]) begin
          bit_first[g] = 16'd1 << i;
          bit_index[g] = 4'(i);
        end
      end
    end

    assign first_chunk[16*g+15:16*g] = group_first[g] ? bit_first[g] : 16'd0;
  end

  always_comb begin
    group_first = '0;
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first = 16'd1 << g;
        group_index = 4'(g);
      end
    end
  end

  always_comb begin
    low_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      low_index = low_index | (group_first[g] ? bit_index[g] : 4'd0);
    end
  end

  // offered chunk, kept out of the free set while offered
  logic refill;

  assign refill = (!chunk_avail || chunk_take) && group_any != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_chunks <= '1;
      chunk_avail <= 1'b0;
    end
    else begin
      if (refill) begin
        free_chunks <= (free_chunks & ~first_chunk) | released;
        chunk_avail <= 1'b1;
      end
      else begin
        free_chunks <= free_chunks | released;
        if (chunk_take) begin
          chunk_avail <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      chunk_id <= {group_index, low_index};
    end
  end

  // chunk link table
  logic [7:0] link_next [CHUNKS];

  always_ff @(posedge clk) begin
    if (link_wr_en) begin
      link_next[link_wr_chunk] <= link_wr_next;
    end
  end

  assign link_rd_next = link_next[link_rd_chunk];

endmodule
