// Sizes and shared types of the rate-control and mode-decision block
package rcmd_pkg;

  localparam int NUM_LANES = 8;
  localparam int NUM_CANDIDATES = 8;
  localparam int NUM_CHANNELS = 4;

  localparam int QP_WIDTH = 6;
  localparam int Z_WIDTH = 7;
  localparam int BIN_WIDTH = 7;
  localparam int MAG_WIDTH = 16;
  localparam int COUNT_WIDTH = 24;
  localparam int SUM_WIDTH = 40;
  localparam int TOTAL_COUNT_WIDTH = 27;
  localparam int TOTAL_SUM_WIDTH = 43;
  localparam int NZ_WIDTH = 16;
  localparam int ROW_BEAT_WIDTH = 24;

  // Table select on the narrow configuration bus
  localparam logic [1:0] TABLE_THRESHOLD = 2'd0;
  localparam logic [1:0] TABLE_LAMBDA = 2'd1;
  localparam logic [1:0] TABLE_INV_STEP = 2'd2;

  // Sideband that travels with each beat
  typedef struct packed {
    logic first;
    logic last;
    logic bin_enable;
    logic [1:0] size;
    logic cand;
    logic [5:0] mode;
    logic [11:0] hdr_bits;
    logic [23:0] satd;
    logic row_end;
    logic [QP_WIDTH-1:0] row_qp;
  } beat_info_t;

  // Descriptor of a finished block
  typedef struct packed {
    logic [1:0] size;
    logic cand;
    logic [5:0] mode;
    logic [11:0] hdr_bits;
    logic [23:0] satd;
    logic row_end;
    logic [QP_WIDTH-1:0] row_qp;
  } block_info_t;

endpackage
