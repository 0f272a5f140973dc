// Remapper package

package udc_pkg;

  // kernel size, chosen at trial synthesis
  parameter int TAPS = 8;
  parameter int CW = (TAPS <= 12) ? 10 : (128 / TAPS);

  // tap positions, nearest first, in pairs opposite the kernel centre
  parameter int TAP_DY [16] = '{0, 0, 1, 1, -1, 2, 0, 1, -1, 2, 1, 0, -1, 2, -1, 2};
  parameter int TAP_DX [16] = '{0, 1, 0, 1, 0, 1, -1, 2, 1, 0, -1, 2, -1, 2, 2, -1};

  // widths
  parameter int PIX_W = 10;
  parameter int RGB_W = 30;
  parameter int WORD_W = 24;
  parameter int INDEX_W = 12;
  parameter int GAIN_W = 10;
  parameter int ALPHA_W = 8;

  // colour codes
  parameter logic [1:0] COLOUR_R = 2'd0;
  parameter logic [1:0] COLOUR_G = 2'd1;
  parameter logic [1:0] COLOUR_B = 2'd2;
  parameter logic [1:0] COLOUR_NONE = 2'd3;

  // table numbers
  parameter logic [1:0] TABLE_TILE = 2'd0;
  parameter logic [1:0] TABLE_OUTLINE = 2'd1;
  parameter logic [1:0] TABLE_COEF_0 = 2'd2;
  parameter logic [1:0] TABLE_COEF_1 = 2'd3;

  // emitter attributes carried beside the datapath
  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [1:0] colour;
    logic [1:0] phase_x;
    logic [1:0] phase_y;
    logic [GAIN_W-1:0] gain;
    logic [ALPHA_W-1:0] alpha;
    logic bank;
  } emitter_t;

  // window columns of an issued emitter's four tap columns
  typedef logic [3:0][2:0] tap_columns_t;

  // issued emitter, one a lane
  typedef struct packed {
    logic valid;
    emitter_t emitter;
    tap_columns_t columns;
  } issue_t;

endpackage
