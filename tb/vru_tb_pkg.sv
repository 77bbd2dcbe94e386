package vru_tb_pkg;

  // expected record, laid out as in the generated expect files
  typedef struct packed {
    logic [3:0] reason;
    logic [3:0] kind_of_record;
    logic [15:0] packet;
    logic [3:0] tokens;
    logic [1:0] id_rule;
    logic [3:0] vault;
    logic [1:0] kind;
    logic [8:0] tag;
    logic [28:0] addr;
    logic [31:0] be;
    logic [255:0] data;
  } record_t;

  localparam logic [3:0] REC_REQUEST = 4'd0;
  localparam logic [3:0] REC_WRITE_BACK = 4'd1;
  localparam logic [3:0] REC_DROP = 4'd2;
  localparam logic [3:0] REC_END = 4'd15;

  localparam logic [1:0] ID_ZERO = 2'd0;
  localparam logic [1:0] ID_SLOT = 2'd1;
  localparam logic [1:0] ID_LINE = 2'd2;

  localparam int DROP_MALFORMED = 0;
  localparam int DROP_BOUNDARY = 1;
  localparam int DROP_CUT = 2;
  localparam int DROP_OVERFLOW = 3;
  localparam int DROP_FULL = 4;

  localparam logic [1:0] REQ_READ = 2'd0;
  localparam logic [1:0] REQ_WRITE = 2'd1;
  localparam logic [1:0] REQ_AMO_READ = 2'd2;
  localparam logic [1:0] REQ_WRITE_BACK = 2'd3;

  // packet classes
  localparam int CLS_READ = 0;
  localparam int CLS_WRITE = 1;
  localparam int CLS_ATOMIC = 2;
  localparam int CLS_DROPPED = 3;

  // flit as the link model holds it
  typedef struct packed {
    logic [7:0] gap;
    logic [3:0] spend;
    logic sop;
    logic eop;
    logic [127:0] data;
    logic first;
    logic [31:0] packet;
    logic host_rule;
    logic [3:0] vault;
  } link_flit_t;

  // packet waiting for the link process to build it
  typedef struct packed {
    logic [7:0] cmd;
    logic [33:0] addr;
    logic [7:0] gap;
    logic [127:0] operand;
    logic use_operand;
    logic [15:0] byte_mask;
    logic expect_full;
    logic host_rule;
    logic [31:0] packet;
  } build_request_t;

  // per packet state of the scoreboard
  typedef struct packed {
    logic [3:0] vault;
    logic [1:0] cls;
    logic [26:0] region;
    logic [3:0] mask;
    logic [3:0] requests;
    logic [3:0] issued;
    logic [3:0] owed;
    logic live;
    logic sent;
    logic done;
    logic [5:0] slot;
    logic slot_known;
    logic [5:0] line;
    logic line_back;
    logic [63:0] amo_cycle;
    logic [1:0] operation;
    logic half;
    logic [127:0] operand;
  } packet_info_t;

  // credit or line return waiting in the switch model
  typedef struct packed {
    logic [63:0] due;
    logic hold;
    logic [31:0] packet;
    logic [3:0] vault;
    logic retire;
    logic [5:0] id;
    logic [127:0] data;
  } return_t;

  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic logic [127:0] line_init(input logic [29:0] line_addr);
    logic [63:0] low;
    logic [63:0] high;
    low = 64'(line_addr) * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
    high = (low ^ 64'hF0F0_F0F0_F0F0_F0F0) * 64'd3;
    return {high, low};
  endfunction

  // operation: 0 add, 1 swap, 2 or, 3 compare-and-swap
  function automatic logic [127:0] atomic_alu(input logic [1:0] operation, input logic [127:0] line,
                                              input logic [127:0] operand);
    case (operation)
      2'd0: return {line[127:64] + operand[127:64], line[63:0] + operand[63:0]};
      2'd1: return operand;
      2'd2: return line | operand;
      default: return {line[127:64], (line[63:0] == operand[63:0]) ? operand[127:64] : line[63:0]};
    endcase
  endfunction

  function automatic logic [63:0] make_header(input logic [7:0] cmd, input logic [3:0] lng,
                                               input logic [8:0] tag, input logic [33:0] addr,
                                               input logic [8:0] reserved);
    return {reserved, addr, tag, lng, cmd};
  endfunction

  // size in bytes and LNG of a command; size 0 when the code is unknown
  function automatic void decode(input logic [7:0] cmd, output int size, output int lng, output int cls,
                                 output logic [1:0] operation);
    size = 0;
    lng = 0;
    cls = CLS_DROPPED;
    operation = 2'd0;
    if (cmd >= 8'h10 && cmd <= 8'h17) begin
      size = 16 * (int'(cmd) - 'h10 + 1);
      lng = 1;
      cls = CLS_READ;
    end else if (cmd >= 8'h20 && cmd <= 8'h27) begin
      size = 16 * (int'(cmd) - 'h20 + 1);
      lng = int'(cmd) - 'h20 + 2;
      cls = CLS_WRITE;
    end else if (cmd == 8'h30) begin
      size = 16;
      lng = 2;
      cls = CLS_WRITE;
    end else if (cmd >= 8'h40 && cmd <= 8'h43) begin
      size = 16;
      lng = 2;
      cls = CLS_ATOMIC;
      operation = cmd[1:0];
    end
  endfunction

endpackage
