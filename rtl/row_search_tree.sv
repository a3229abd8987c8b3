// Adder tree over the eight lanes' drain data. The first register takes the trip from
// the far lanes, the next two add four lanes and then both halves. A tag travels
// alongside.
module row_search_tree
  import rcmd_pkg::*;
#(
  parameter int TAG_WIDTH = 10
) (
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,
  input  logic                                  in_valid,
  input  logic [TAG_WIDTH-1:0]                  in_tag,
  input  logic [NUM_LANES-1:0][COUNT_WIDTH-1:0] in_count,
  input  logic [NUM_LANES-1:0][SUM_WIDTH-1:0]   in_sum,
  output logic                                  out_valid,
  output logic [TAG_WIDTH-1:0]                  out_tag,
  output logic [TOTAL_COUNT_WIDTH-1:0]          out_count,
  output logic [TOTAL_SUM_WIDTH-1:0]            out_sum
);

  localparam int HALF_COUNT_WIDTH = COUNT_WIDTH + 2;
  localparam int HALF_SUM_WIDTH = SUM_WIDTH + 2;

  logic                                  trip_valid;
  logic [TAG_WIDTH-1:0]                  trip_tag;
  logic [NUM_LANES-1:0][COUNT_WIDTH-1:0] trip_count;
  logic [NUM_LANES-1:0][SUM_WIDTH-1:0]   trip_sum;

  logic                                  half_valid;
  logic [TAG_WIDTH-1:0]                  half_tag;
  logic [1:0][HALF_COUNT_WIDTH-1:0]      half_count;
  logic [1:0][HALF_SUM_WIDTH-1:0]        half_sum;

  // Sums of four lanes
  logic [1:0][HALF_COUNT_WIDTH-1:0] quad_count;
  logic [1:0][HALF_SUM_WIDTH-1:0]   quad_sum;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      quad_count[half] = HALF_COUNT_WIDTH'(trip_count[4*half])
                       + HALF_COUNT_WIDTH'(trip_count[4*half+1])
                       + HALF_COUNT_WIDTH'(trip_count[4*half+2])
                       + HALF_COUNT_WIDTH'(trip_count[4*half+3]);
      quad_sum[half] = HALF_SUM_WIDTH'(trip_sum[4*half])
                     + HALF_SUM_WIDTH'(trip_sum[4*half+1])
                     + HALF_SUM_WIDTH'(trip_sum[4*half+2])
                     + HALF_SUM_WIDTH'(trip_sum[4*half+3]);
    end
  end

  // Tree stages
  logic tree_clk;

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (core_rst | in_valid | trip_valid | half_valid | out_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    if (core_rst) begin
      trip_valid <= 1'b0;
      half_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      trip_valid <= in_valid;
      half_valid <= trip_valid;
      out_valid <= half_valid;
    end
  end

  always_ff @(posedge tree_clk) begin
    trip_tag <= in_tag;
    trip_count <= in_count;
    trip_sum <= in_sum;

    half_tag <= trip_tag;
    half_count <= quad_count;
    half_sum <= quad_sum;

    out_tag <= half_tag;
    out_count <= TOTAL_COUNT_WIDTH'(half_count[0]) + TOTAL_COUNT_WIDTH'(half_count[1]);
    out_sum <= TOTAL_SUM_WIDTH'(half_sum[0]) + TOTAL_SUM_WIDTH'(half_sum[1]);
  end

endmodule
