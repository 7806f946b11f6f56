package cru_pkg;

  // sizing
  localparam int BANKS_PER_SLICE = 2;
  localparam int SLICES = 4;
  localparam int BANKS = SLICES * BANKS_PER_SLICE;
  localparam int BANK_BITS = (BANKS > 8) ? 4 : 3;
  localparam int BANK_IN_SLICE_BITS = 2;
  localparam int PORTS = 8;
  localparam int HAZARD_PORTS = 2;
  localparam int PENDING_ENTRIES = 24;

  // addresses
  localparam int ADDR_BITS = 40;
  localparam int WORD_BITS = 31;
  localparam int GRANULE_BITS = 36;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 21;
  localparam int NIBBLE_BITS = 5;
  localparam int COLOR_BITS = 4;
  localparam int ID_BITS = 8;
  localparam int PORT_BITS = 3;
  localparam int SLOT_BITS = 5;
  localparam int MASK_BITS = 32;
  localparam int DATA_BITS = 128;
  localparam int TAG_WORD_BITS = 64;

  // capability fields
  localparam int CAP_BITS = 128;
  localparam int CAP_ADDR_LSB = 0;
  localparam int CAP_COLOR_LSB = 64;
  localparam int CAP_EXP_LSB = 68;
  localparam int CAP_EXP_BITS = 6;
  localparam int CAP_BASE_LSB = 74;
  localparam int CAP_TOP_LSB = 88;
  localparam int CAP_MANTISSA_BITS = 14;
  localparam int CAP_PERMS_LSB = 102;
  localparam int CAP_PERMS_BITS = 16;
  localparam int CAP_MAX_EXP = 26;

  // bank operations
  localparam logic [1:0] OP_CHECK = 2'd0;
  localparam logic [1:0] OP_BUMP = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;

  // crossbar sources of a bank grant
  localparam int SOURCE_BITS = 4;
  localparam logic [3:0] SOURCE_SEQUENCER = 4'd8;
  localparam logic [3:0] SOURCE_FILL = 4'd9;

  // credits
  localparam int WAIT_CREDITS = 16;
  localparam int MISS_RESPONSE_CREDITS = 2;
  localparam int WRITEBACK_CREDITS = 4;
  localparam int MISS_ENTRIES = 8;
  localparam int WRITEBACK_ENTRIES = 4;

  // axi
  localparam int AXI_BANK_BITS = (BANKS_PER_SLICE > 1) ? $clog2(BANKS_PER_SLICE) : 1;
  localparam int AXI_WRITE_ID_BITS = AXI_BANK_BITS;
  localparam int AXI_READ_ID_BITS = AXI_BANK_BITS + 3;
  localparam int AXI_DATA_BITS = 128;
  localparam int AXI_STRB_BITS = 16;

  // apb
  localparam int APB_ADDR_LSB = 2;
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;

  // scan chains per level
  localparam int SLICE_SCAN_CHAINS = 5;
  localparam int ORDER_SCAN_CHAINS = 6;
  localparam int TOP_CLK_SCAN_CHAINS = 2;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + ORDER_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // event counters
  localparam int ORDER_EVENTS = 8;
  localparam int SLICE_EVENTS = 4;

endpackage
