// ============================================================================
// rfd_tb_pkg.sv
// Testbench constants for the rfd_top bench
// ============================================================================

package rfd_tb_pkg;

  // --------------------------------------------------------------------------
  // Block sizes
  // --------------------------------------------------------------------------
  localparam int LANES             = 4;
  localparam int FIFOS             = 2 * LANES;
  localparam int SLOTS             = 128;
  localparam int LUMA_OUT_BEATS    = 160;
  localparam int CHROMA_OUT_BEATS  = 80;
  localparam int TILE_OUT_BEATS    = 240;
  localparam int TILE_CYCLES_LIMIT = 1170;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_LANE_ENABLE   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h008;
  localparam logic [11:0] ADDRESS_FORMAT        = 12'h00C;
  localparam logic [11:0] ADDRESS_ERR_LENGTH    = 12'h010;
  localparam logic [11:0] ADDRESS_ERR_PROTOCOL  = 12'h014;
  localparam logic [11:0] ADDRESS_TILES_DONE    = 12'h018;

  localparam logic [31:0] ID_VALUE              = 32'h5246_4401;
  localparam logic [31:0] FORMAT_VALUE          = 32'h040A_2040;
  localparam logic [3:0]  ALL_LANES             = 4'hF;

  // --------------------------------------------------------------------------
  // Reset timing
  // --------------------------------------------------------------------------
  // A port must be held low from the sixth edge of its own clock after a
  // reset is asserted. Three synchronizer stages, the register that joins
  // the core and fabric copies into the path reset, and the port register.
  localparam int  HOLD_EDGES        = 5;
  localparam real RESET_MINIMUM_NS  = 80.0;

endpackage
