// Shared sizes and codes of the codec.
package zvc_pkg;

  // SIZING
  localparam int LANES = 16;  // written as a localparam: the target must find no LANES line to set
  parameter int VALUES = 64;           // values in a line
  parameter int HALF_VALUES = 32;      // values in one 512-bit beat
  parameter int DATA_W = 512;
  parameter int STRB_W = DATA_W / 8;
  parameter int LINE_W = 13;           // line index inside one slice
  parameter int SLICES = 4;
  parameter int SCAN_CHAINS = 8;       // chains at each level

  // AXI4
  parameter int AXI_ADDR_W = 40;
  parameter int AXI_ID_W = 6;
  parameter int AXI_LEN_W = 8;
  parameter logic [2:0] AXI_SIZE_64B = 3'd6;
  parameter logic [1:0] AXI_BURST_INCR = 2'b01;
  parameter logic [1:0] AXI_RESP_OKAY = 2'b00;

  // SLICE RESOURCES
  parameter int ROB_SLOTS = 64;
  parameter int SLOT_W = 6;
  parameter int TRACKER_ENTRIES = 32;
  parameter int TRACKER_W = 5;
  parameter int SECTOR_W = 256;
  parameter int LINE_BITS = 1024;

  // TABLE
  parameter int BANKS = 8;
  parameter int BANK_WORDS = 256;
  parameter int BANK_ADDR_W = 8;
  parameter int BANK_DATA_W = 64;

  // SIZE CODES
  parameter logic [3:0] CODE_RAW = 4'h0;   // also the value after initialization
  parameter logic [3:0] CODE_ZERO = 4'hF;
  // 4'h1 to 4'h4: bitmap and packed values in that many sectors; other codes load as RAW

  // REGISTER PORT
  parameter int REG_ADDR_W = 8;
  parameter int REG_DATA_W = 32;

endpackage
