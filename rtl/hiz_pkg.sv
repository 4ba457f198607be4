// Seiad-HIZ shared constants
package hiz_pkg;

  // primitive fields
  localparam int PRIM_WIDTH = 384;
  localparam int EDGE_A_WIDTH = 18;
  localparam int EDGE_C_WIDTH = 40;
  localparam int EDGE_WIDTH = 76;
  localparam int PRIM_EDGE0 = 0;
  localparam int PRIM_EDGE1 = 76;
  localparam int PRIM_EDGE2 = 152;
  localparam int EDGE_A = 0;
  localparam int EDGE_B = 18;
  localparam int EDGE_C = 36;
  localparam int PRIM_ZC = 228;
  localparam int PRIM_ZX = 260;
  localparam int PRIM_ZY = 292;
  localparam int PRIM_ZMIN = 324;
  localparam int PRIM_ZMAX = 340;
  localparam int PRIM_QX0 = 356;
  localparam int PRIM_QX1 = 363;
  localparam int PRIM_QY0 = 370;
  localparam int PRIM_QY1 = 376;
  localparam int PRIM_DIR = 382;

  // target geometry
  localparam int QX_WIDTH = 7;
  localparam int QY_WIDTH = 6;
  localparam int DEPTH_WIDTH = 16;
  localparam int PLANE_WIDTH = 32;
  localparam int LANES = 8;
  localparam int WORD_WIDTH = 128;
  localparam int WORD_ADDR_WIDTH = 10;
  localparam int ROW_ADDR_WIDTH = 8;
  localparam int BANKS = 4;
  localparam int STATE_WIDTH = 64;

  // compare directions
  localparam logic DIR_LESS = 1'b0;
  localparam logic DIR_GREATER = 1'b1;

  // descriptor opcodes on the spine
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  // slice flow control
  localparam int SLICE_FIFO_DEPTH = 8;
  localparam int SLICE_SCAN_CHAINS = 4;

  // top scan chains: four per slice, three core, one APB
  localparam int TOP_CORE_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TARGET = 12'h00C;
  localparam logic [11:0] REG_CLEAR = 12'h010;
  localparam logic [11:0] REG_PRIMS = 12'h020;
  localparam logic [11:0] REG_QUADS = 12'h024;
  localparam logic [11:0] REG_HITS = 12'h028;
  localparam logic [11:0] REG_MISSES = 12'h02C;
  localparam logic [11:0] REG_LAT_LAST = 12'h030;
  localparam logic [11:0] REG_LAT_MAX = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4849_5A05;
  localparam logic [31:0] TARGET_RESET = 32'h0080_0020;
  localparam logic [31:0] CLEAR_RESET = 32'h0000_FFFF;

  // command codes
  localparam logic [2:0] CMD_CLEAR = 3'd1;
  localparam logic [2:0] CMD_FLUSH = 3'd2;
  localparam logic [2:0] CMD_READ = 3'd3;
  localparam logic [2:0] CMD_SNAPSHOT = 3'd4;

  // status bits
  localparam int STATUS_PENDING = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_VALID = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_DROPPED = 4;
  localparam int STATUS_REFUSED = 5;

endpackage
