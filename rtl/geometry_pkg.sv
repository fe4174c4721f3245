// ----------------------------------------------------------------------------
// geometry_pkg.sv : token codes of the geometry front end
// ----------------------------------------------------------------------------
package geometry_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // --------------------------------------------------------------------------
  // Parser and transform tokens
  // --------------------------------------------------------------------------
  // Points carry {y[23:0], x[23:0]}. Aperture vertices carry
  // {address[7:0], vy[15:0], vx[15:0]} in data[39:0].
  localparam logic [3:0] TOK_FRAME         = 4'd0;
  localparam logic [3:0] TOK_BAND          = 4'd1;
  localparam logic [3:0] TOK_EOF           = 4'd2;
  localparam logic [3:0] TOK_APER_VERTEX   = 4'd3;
  localparam logic [3:0] TOK_CONTOUR       = 4'd4;
  localparam logic [3:0] TOK_FLASH         = 4'd5;
  localparam logic [3:0] TOK_DRAW          = 4'd6;
  localparam logic [3:0] TOK_CONTOUR_START = 4'd7;
  localparam logic [3:0] TOK_CONTOUR_NEXT  = 4'd8;
  localparam logic [3:0] TOK_FLASH_POINT   = 4'd9;
  localparam logic [3:0] TOK_DRAW_A        = 4'd10;
  localparam logic [3:0] TOK_DRAW_B        = 4'd11;

  localparam int TOK_DATA_WIDTH = 48;

  // --------------------------------------------------------------------------
  // Header fields in token data
  // --------------------------------------------------------------------------
  // CONTOUR : [1:0] layer
  // FLASH   : [1:0] layer, [9:2] base, [15:10] size, [21:16] first, [27:22] count
  // DRAW    : [1:0] layer, [9:2] base, [15:10] size, [21:16] lo, [27:22] hi,
  //           [35:28] first, [43:36] count
  // FRAME   : [3:0] polarity (inserted by the transform)

  // --------------------------------------------------------------------------
  // Expander to bucket manager
  // --------------------------------------------------------------------------
  // EDGE data: [60:58] bin, [57:55] line in band, [54:0] bucket record [54:0]
  localparam logic [1:0] EDGE_RECORD = 2'd0;
  localparam logic [1:0] EDGE_FRAME  = 2'd1;
  localparam logic [1:0] EDGE_BAND   = 2'd2;
  localparam logic [1:0] EDGE_EOF    = 2'd3;

  localparam int EDGE_DATA_WIDTH = 61;

  /* verilator lint_on UNUSEDPARAM */

endpackage
