// ============================================================================
// txr_pkg.sv  Sizes and field widths of Blencathra-TXR
// ============================================================================

package txr_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SLICES          = 8;
  localparam int QUEUES          = 128;
  localparam int QUEUE_BITS      = 7;
  localparam int RING_SLOTS      = 8;
  localparam int BANKS           = 4;
  localparam int LOG_CREDITS     = 6;
  localparam int OUT_DEPTH       = 4;
  localparam int OUT_CREDITS     = 7;
  localparam int REFETCH_CREDITS = 8;
  localparam int GUARD_LIMIT     = 5;
  localparam int HISTORY         = 4;
  localparam int SLICE_CHAINS    = 4;
  localparam int TOP_CHAINS      = 8;

  // ==========================================================================
  // Field widths
  // ==========================================================================
  localparam int TAG_BITS        = 12;
  localparam int INDEX_BITS      = 16;
  localparam int EPOCH_BITS      = 3;
  localparam int GUARD_BITS      = 3;
  localparam int COUNT_BITS      = 4;
  localparam int SLOT_BITS       = 3;
  localparam int GLOBAL_QUEUE_BITS = 10;
  localparam int SLICE_BITS      = 3;

  localparam int MISS_BITS       = 40;
  localparam int TOKEN_BITS      = 32;
  localparam int LOG_BITS        = 38;
  localparam int OUT_BITS        = 37;
  localparam int REFETCH_BITS    = 40;
  localparam int INSPECT_BITS    = 23;

  // ==========================================================================
  // Slice counters and pointers
  // ==========================================================================
  localparam int BANK_BITS        = 2;
  localparam int LOG_USED_BITS    = 3;
  localparam int OUT_POINTER_BITS = 2;
  localparam int OUT_USED_BITS    = 3;
  localparam int CREDIT_BITS      = 3;

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = 32'h5458_5201;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_MISSES      = 12'h00C;
  localparam logic [11:0] ADDR_REFETCHES   = 12'h010;
  localparam logic [11:0] ADDR_RETRANSLATES = 12'h014;
  localparam logic [11:0] ADDR_UNMAPPED    = 12'h018;
  localparam logic [11:0] ADDR_INSPECT_QUEUE = 12'h01C;
  localparam logic [11:0] ADDR_INSPECT_STATE = 12'h020;
  localparam logic [11:0] ADDR_RELEASE     = 12'h024;

endpackage
