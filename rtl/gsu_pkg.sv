// ============================================================================
// gsu_pkg.sv : shared sizes, opcodes and field positions
// ============================================================================

package gsu_pkg;

  // Sizes
  localparam int VAULTS       = 4;
  localparam int QUEUE_DEPTH  = 26;
  localparam int UNIT_AW      = 34;
  localparam int VAULT_AW     = 32;
  localparam int TAG_W        = 8;
  localparam int SLOT_TAG_W   = 6;
  localparam int LINE_W       = 512;
  localparam int ELEM_W       = 64;
  localparam int DSW_W        = 288;

  // Opcodes of a request header beat
  localparam logic [3:0] OP_GATHER_STRIDED  = 4'h1;
  localparam logic [3:0] OP_SCATTER_STRIDED = 4'h2;
  localparam logic [3:0] OP_GATHER_INDEXED  = 4'h3;
  localparam logic [3:0] OP_SCATTER_INDEXED = 4'h4;
  localparam logic [3:0] OP_CONFIG          = 4'hF;

  // Header beat fields
  localparam int HDR_OP_LSB       = 0;
  localparam int HDR_SIZE_BIT     = 4;
  localparam int HDR_COUNT_LSB    = 16;
  localparam int HDR_STRIDE_LSB   = 32;
  localparam int HDR_BASE_LSB     = 64;
  localparam int HDR_INDEX_LSB    = 128;

  // Configuration beat fields
  localparam int CFG_VAULT_SHIFT_LSB = 32;
  localparam int CFG_BANK_SHIFT_LSB  = 40;
  localparam int CFG_BUSY_LSB        = 48;

  // Configuration reset values and legal ranges
  localparam logic [3:0] VAULT_SHIFT_RESET = 4'd3;
  localparam logic [4:0] BANK_SHIFT_RESET  = 5'd3;
  localparam logic [5:0] BUSY_RESET        = 6'd8;
  localparam int VAULT_SHIFT_MIN = 3;
  localparam int VAULT_SHIFT_MAX = 12;
  localparam int BANK_SHIFT_MIN  = 3;
  localparam int BANK_SHIFT_MAX  = 24;
  localparam int BUSY_MIN        = 1;

endpackage
