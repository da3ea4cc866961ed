// Sizes and formats shared by every Raja-DAS level.
package raja_pkg;

  // SIZING
  localparam int L = 3;                          // samples per cycle per COR (1, 2 or 3)

  // DETECTOR GEOMETRY
  localparam int MODULES = 8;
  localparam int CORS = 4;
  localparam int ROWS = 32;
  localparam int LAYERS = 2;
  localparam int MODULE_COLUMNS = 64;
  localparam int COR_COLUMNS = 128;
  localparam int CHIP_COLUMNS = 512;

  // SAMPLE FORMATS
  localparam int SAMPLE_BITS = 20;               // link and corrected sample
  localparam int CORRECTED_BITS = 21;            // {bad, sample}
  localparam int OUTPUT_BITS = 16;
  localparam int COEFF_BITS = 16;

  // LINK AND UPLINK
  localparam int LINK_BITS = 48;
  localparam int LINK_DATA_BEATS = 32;
  localparam int UPLINK_BITS = 128;
  localparam int UPLINK_DATA_BEATS = 64;
  localparam logic [15:0] HEADER_MARK = 16'hDA5A;

  // PASS TIMING
  localparam int SLOTS_PER_HALF = (MODULE_COLUMNS + L - 1) / L;
  localparam int SLOTS_PER_PASS = 2 * SLOTS_PER_HALF;

  // CALIBRATION
  localparam int CAL_BANKS = 8;
  localparam int CAL_DEPTH = 256;
  localparam int CAL_WORD_BITS = 128;
  localparam int CAL_ENTRY_BITS = 32;
  localparam int PIXELS_PER_COR = LAYERS * ROWS * COR_COLUMNS;

  // PACKER
  localparam int ROW_SLOTS = 16;
  localparam int ROW_BANKS = 8;
  localparam int ROW_DEPTH = 256;
  localparam int ROW_WORD_BITS = 64;

  // REGISTER PORT
  localparam int CFG_ADDR_BITS = 16;
  localparam int CFG_DATA_BITS = 32;
  localparam int COR_REG_ADDR_BITS = 14;

  // SCAN
  localparam int SCAN_COR_CHAINS = 16;
  localparam int SCAN_PKR_CHAINS = 8;
  localparam int SCAN_OWN_CHAINS = 12;           // top's own chains, the last one in cfg_clk
  localparam int SCAN_TOP_CHAINS = CORS * SCAN_COR_CHAINS + SCAN_PKR_CHAINS + SCAN_OWN_CHAINS;

endpackage
