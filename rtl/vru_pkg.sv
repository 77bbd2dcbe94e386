package vru_pkg;

  // sizes
  localparam int VAULTS = 16;
  localparam int ADDR_BITS = 34;
  localparam int TAG_BITS = 9;
  localparam int CHUNKS = 256;
  localparam int BANKS = 8;
  localparam int BUF_ROWS = 128;
  localparam int QUEUE_DEPTH = 64;
  localparam int LINES = 64;
  localparam int TOKENS = 512;
  localparam int DRAIN_CYCLES = 64;
  localparam int CREDIT_BITS = 6;
  localparam int ID_BITS = 6;

  // spare clusters by region
  localparam int SPARE_CORE = 37;
  localparam int SPARE_LOOP = 94;
  localparam int SPARE_LNK = 3;
  localparam int SPARE_CFG = 1;

  // header fields
  localparam int HDR_CMD_LSB = 0;
  localparam int HDR_LNG_LSB = 8;
  localparam int HDR_TAG_LSB = 12;
  localparam int HDR_ADDR_LSB = 21;
  localparam int HDR_RSVD_LSB = 55;

  // command codes
  localparam logic [7:0] CMD_READ = 8'h10;
  localparam logic [7:0] CMD_WRITE = 8'h20;
  localparam logic [7:0] CMD_MASKED_WRITE = 8'h30;
  localparam logic [7:0] CMD_AMO_ADD = 8'h40;
  localparam logic [7:0] CMD_AMO_SWAP = 8'h41;
  localparam logic [7:0] CMD_AMO_OR = 8'h42;
  localparam logic [7:0] CMD_AMO_CAS = 8'h43;

  // descriptor kinds
  localparam logic [3:0] KIND_READ = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_MASKED_WRITE = 4'd2;
  localparam logic [3:0] KIND_AMO_ADD = 4'd4;
  localparam logic [3:0] KIND_AMO_SWAP = 4'd5;
  localparam logic [3:0] KIND_AMO_OR = 4'd6;
  localparam logic [3:0] KIND_AMO_CAS = 4'd7;

  // descriptor fields
  localparam int DESC_KIND_LSB = 0;
  localparam int DESC_SIZE_LSB = 4;
  localparam int DESC_ADDR_LSB = 7;
  localparam int DESC_TAG_LSB = 37;
  localparam int DESC_CHUNK_LSB = 46;
  localparam int DESC_LNG_LSB = 54;

  // request kinds on req_kind
  localparam logic [1:0] REQ_READ = 2'd0;
  localparam logic [1:0] REQ_WRITE = 2'd1;
  localparam logic [1:0] REQ_AMO_READ = 2'd2;
  localparam logic [1:0] REQ_WRITE_BACK = 2'd3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VAULT_MAP = 12'h004;
  localparam logic [11:0] REG_DROP_MALFORMED = 12'h010;
  localparam logic [11:0] REG_DROP_BOUNDARY = 12'h014;
  localparam logic [11:0] REG_DROP_CUT = 12'h018;
  localparam logic [11:0] REG_DROP_OVERFLOW = 12'h01C;
  localparam logic [11:0] REG_CRD_UNEXPECTED = 12'h020;
  localparam logic [11:0] REG_AMO_UNEXPECTED = 12'h024;
  localparam logic [11:0] REG_DROP_FULL = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5652_5503;
  localparam logic [4:0] VAULT_SHIFT_RESET = 5'd7;
  localparam logic [4:0] VAULT_SHIFT_MIN = 5'd7;
  localparam logic [4:0] VAULT_SHIFT_MAX = 5'd30;

endpackage
