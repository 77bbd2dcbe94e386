module vru_link_fifo (
  input  logic         clk_lnk,
  input  logic         rst_lnk_core_n,
  input  logic         rst_lnk_n,
  input  logic         scan_en,
  input  logic         lnk_valid,
  input  logic         lnk_sop,
  input  logic         lnk_eop,
  input  logic [127:0] lnk_data,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         out_valid,
  output logic         out_cut,
  output logic         out_sop,
  output logic         out_eop,
  output logic [127:0] out_data
);

  localparam int ENTRIES = 8;
  localparam int WIDTH = 131;

  // flit port registers
  logic         port_valid;
  logic         port_sop;
  logic         port_eop;
  logic [127:0] port_data;

  always_ff @(posedge clk_lnk) begin
    if (!rst_lnk_core_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= lnk_valid;
    end
  end

  always_ff @(posedge clk_lnk) begin
    port_sop <= lnk_sop;
    port_eop <= lnk_eop;
    port_data <= lnk_data;
  end

  // cut flag, set as a link reset begins and carried by the next flit
  logic cut_flag;
  logic link_reset_seen;
  logic write_en;

  // set on the first cycle of the reset only: the flits that follow the release can be written while the
  // synchronized reset still shows, and only the first of them may carry the mark
  always_ff @(posedge clk_lnk) begin
    if (!rst_lnk_core_n) begin
      cut_flag <= 1'b0;
      link_reset_seen <= 1'b0;
    end
    else begin
      link_reset_seen <= !rst_lnk_n;
      if (!rst_lnk_n && !link_reset_seen) begin
        cut_flag <= 1'b1;
      end
      else if (write_en) begin
        cut_flag <= 1'b0;
      end
    end
  end

  // write pointer
  logic [3:0] write_ptr;
  logic [3:0] write_gray;
  logic [3:0] read_gray_lnk;
  logic [3:0] write_ptr_next;
  logic       full;

  assign full = write_gray == {~read_gray_lnk[3:2], read_gray_lnk[1:0]};
  assign write_en = port_valid && !full;
  assign write_ptr_next = write_ptr + 4'd1;

  always_ff @(posedge clk_lnk) begin
    if (!rst_lnk_core_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end
    else if (write_en) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // entries, one clock gate each
  logic [ENTRIES-1:0]  entry_clk;
  logic [WIDTH-1:0]    entry [ENTRIES];
  logic [WIDTH-1:0]    write_word;

  assign write_word = {cut_flag, port_sop, port_eop, port_data};

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    vru_icg u_icg (
      .clk         (clk_lnk),
      .enable      (write_en && write_ptr[2:0] == i[2:0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_word;
    end

    assign entry[i] = word;
  end

  // pointer crossings
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;

  vru_sync #(
    .WIDTH (4)
  ) u_sync_write (
    .clk   (clk_core),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  vru_sync #(
    .WIDTH (4)
  ) u_sync_read (
    .clk   (clk_lnk),
    .d     (read_gray),
    .q     (read_gray_lnk)
  );

  // read side pops whenever not empty
  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;
  logic       empty;

  assign empty = read_gray == write_gray_core;
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= !empty;
      if (!empty) begin
        read_ptr <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!empty) begin
      {out_cut, out_sop, out_eop, out_data} <= entry[read_ptr[2:0]];
    end
  end

endmodule
