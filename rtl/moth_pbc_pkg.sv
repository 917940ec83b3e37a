package moth_pbc_pkg;

  // sizing
  localparam int DECOMP_WIDTH = 16;
  localparam int LANES = 16;
  localparam int TILES = 4;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int RBUF_SLOTS = 64;
  localparam int L2_IDS = 16;
  localparam int PQ_ENTRIES = 256;
  localparam int BCAST_SLOTS = 4;
  localparam int LANE_CREDITS = 8;

  // widths
  localparam int ADDR_W = 40;
  localparam int TAG_W = 27;
  localparam int SET_W = 7;
  localparam int RECORD_W = 256;
  localparam int PRIM_W = 128;
  localparam int LANE_DATA_W = 128;
  localparam int CSR_ADDR_W = 12;
  localparam int CSR_DATA_W = 32;

  // primitive entry fields
  localparam int PRIM_ID_LSB = 0;
  localparam int PRIM_ID_W = 32;
  localparam int PRIM_VERTEX_LSB = 32;
  localparam int PRIM_VERTEX_W = 16;
  localparam int PRIM_ADDR_LSB = 48;
  localparam int PRIM_TILE_LSB = 88;
  localparam int PRIM_MASK_LSB = 90;
  localparam int PRIM_FORMAT_BIT = 106;

  // record formats
  localparam logic FORMAT_FP16 = 1'b0;
  localparam logic FORMAT_DELTA = 1'b1;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ID = 12'h00C;
  localparam logic [11:0] REG_PRIM_COUNT = 12'h010;
  localparam logic [11:0] REG_HIT_COUNT = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT = 12'h018;
  localparam logic [11:0] REG_MERGE_COUNT = 12'h01C;
  localparam logic [11:0] REG_L2_REQ_COUNT = 12'h020;
  localparam logic [11:0] REG_INPUT_STALL_COUNT = 12'h024;
  localparam logic [11:0] REG_LANE_STALL_COUNT = 12'h028;
  localparam logic [11:0] REG_L2_ERROR_INFO = 12'h02C;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4D50_0310;
  // the ID that the register mux of the frozen layout returns
  localparam logic [31:0] ID_LAYOUT = 32'h4D50_0110;

  // record queue ahead of the decompressor
  localparam int RECORD_FIFO_DEPTH = 4;
  localparam int RECORD_FIFO_PTR_W = 2;

  // cache core
  localparam int RELEASE_TOKENS = 9;
  localparam int FILL_WAIT_LIMIT = 8;
  localparam int SLOT_W = 6;
  localparam int RING_W = 9;

endpackage
