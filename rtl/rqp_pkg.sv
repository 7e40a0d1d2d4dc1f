// ---------------------------------------------------------------------------
// rqp_pkg.sv
// Common sizes of the rotation datapath
// ---------------------------------------------------------------------------

package rqp_pkg;

  localparam int LANES      = 16;
  localparam int BLOCK_SIZE = 32;
  localparam int MANT_WIDTH = 12;
  localparam int COEF_WIDTH = 8;
  localparam int PROD_WIDTH = 20;
  localparam int ACC_WIDTH  = 24;

endpackage
