// Zero QP of each lane's magnitude: the lowest q with THRESHOLD[q] > magnitude, or 64.
// The first stage compares every magnitude with all 64 thresholds at once, the second
// encodes the lowest hit. The threshold table lives here, beside its 512 comparators,
// and is written over the narrow configuration bus.
module zero_qp
  import rcmd_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_rst,
  input  logic                           scan_en,

  input  logic                           tbl_write,
  input  logic [1:0]                     tbl_select,
  input  logic [5:0]                     tbl_index,
  input  logic [15:0]                    tbl_wdata,
  output logic [15:0]                    threshold_rdata,

  input  logic                           in_valid,
  input  logic [NUM_LANES*MAG_WIDTH-1:0] in_mag,
  input  beat_info_t                     in_info,
  input  logic                           in_close,
  input  logic                           in_close_break,

  output logic                           out_valid,
  output logic [NUM_LANES*Z_WIDTH-1:0]   out_z,
  output logic [NUM_LANES*MAG_WIDTH-1:0] out_mag,
  output beat_info_t                     out_info,
  output logic                           out_close,
  output logic                           out_close_break,

  output logic                           idle
);

  localparam int NUM_QP = 64;

  // Threshold table, one gate per word
  logic [NUM_QP-1:0][15:0] threshold;

  for (genvar q = 0; q < NUM_QP; q++) begin : g_threshold
    logic        word_write;
    logic        word_clk;
    logic [15:0] word;

    assign word_write = tbl_write & (tbl_select == TABLE_THRESHOLD) & (tbl_index == 6'(q));

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_write | core_rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (core_rst) begin
        word <= '0;
      end else begin
        word <= tbl_wdata;
      end
    end

    assign threshold[q] = word;
  end

  assign threshold_rdata = threshold[tbl_index];

  // Control
  logic valid1;
  logic close1;
  logic close_break1;
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid | in_close | valid1 | close1 | out_valid | out_close | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      valid1 <= 1'b0;
      close1 <= 1'b0;
      close_break1 <= 1'b0;
      out_valid <= 1'b0;
      out_close <= 1'b0;
      out_close_break <= 1'b0;
    end else begin
      valid1 <= in_valid;
      close1 <= in_close;
      close_break1 <= in_close & in_close_break;
      out_valid <= valid1;
      out_close <= close1;
      out_close_break <= close_break1;
    end
  end

  // Stage 1: compare with every threshold
  logic [NUM_LANES-1:0][NUM_QP-1:0] above;
  logic [NUM_LANES-1:0][NUM_QP-1:0] above1;
  logic [NUM_LANES*MAG_WIDTH-1:0]   mag1;
  beat_info_t                       info1;
  logic                             stage1_clk;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_compare
    for (genvar q = 0; q < NUM_QP; q++) begin : g_qp
      assign above[lane][q] = threshold[q] > in_mag[lane*MAG_WIDTH +: MAG_WIDTH];
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (core_rst) begin
      above1 <= '0;
      mag1 <= '0;
      info1 <= '0;
    end else begin
      above1 <= above;
      mag1 <= in_mag;
      info1 <= in_info;
    end
  end

  // Stage 2: lowest hit
  logic [NUM_LANES*Z_WIDTH-1:0] zero;
  logic                         stage2_clk;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_encode
    logic [7:0]      group_hit;
    logic [7:0][2:0] group_lowest;
    logic [2:0]      first_group;

    // Lowest hit inside each group of eight, then the lowest group with a hit
    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group_hit[g] = |above1[lane][8*g +: 8];
        group_lowest[g] = '0;
        for (int b = 7; b >= 0; b--) begin
          if (above1[lane][8*g + b]) begin
            group_lowest[g] = 3'(b);
          end
        end
      end

      first_group = '0;
      for (int g = 7; g >= 0; g--) begin
        if (group_hit[g]) begin
          first_group = 3'(g);
        end
      end
    end

    assign zero[lane*Z_WIDTH +: Z_WIDTH] = (group_hit == '0)
                                         ? Z_WIDTH'(NUM_QP)
                                         : {1'b0, first_group, group_lowest[first_group]};
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (core_rst) begin
      out_z <= '0;
      out_mag <= '0;
      out_info <= '0;
    end else begin
      out_z <= zero;
      out_mag <= mag1;
      out_info <= info1;
    end
  end

  assign idle = ~(valid1 | close1 | out_valid | out_close);

endmodule
