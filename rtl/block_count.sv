// Block count finds, for each block, how many of its coefficients are nonzero at the row
// QP, and keeps the row's count and magnitude sum of binned coefficients per size class.
// Beats go through three stages: lane compares and partial sums, block accumulation and
// the last magnitude adds, then the block result and the row totals. Close tokens take
// the same three cycles, so they stay in stream order.
module block_count
  import rcmd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_rst,
  input  logic                                   scan_en,
  input  logic                                   discard,

  input  logic                                   in_valid,
  input  logic [NUM_LANES*Z_WIDTH-1:0]           in_z,
  input  logic [NUM_LANES*MAG_WIDTH-1:0]         in_mag,
  input  beat_info_t                             in_info,
  input  logic                                   in_close,
  input  logic                                   in_close_break,

  output logic                                   out_valid,
  output logic [NZ_WIDTH-1:0]                    out_nz,
  output block_info_t                            out_info,
  output logic                                   out_close,
  output logic                                   out_close_break,

  output logic [1:0][TOTAL_COUNT_WIDTH-1:0]      total_count,
  output logic [1:0][TOTAL_SUM_WIDTH-1:0]        total_sum,

  output logic                                   idle
);

  localparam int LANE_COUNT_WIDTH = $clog2(NUM_LANES + 1);
  localparam int PAIR_SUM_WIDTH = MAG_WIDTH + 1;
  localparam int BEAT_SUM_WIDTH = MAG_WIDTH + $clog2(NUM_LANES);

  // Control
  logic valid1;
  logic valid2;
  logic close1;
  logic close2;
  logic close_break1;
  logic close_break2;
  logic row_fresh;
  logic fresh1;
  logic fresh2;
  logic last2;
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid | in_close | valid1 | valid2 | close1 | close2 | out_valid | out_close
                  | discard | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // A row starts with the first beat after a close token, a reset or a discard
  always_ff @(posedge control_clk) begin
    if (core_rst || discard) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      close1 <= 1'b0;
      close2 <= 1'b0;
      close_break1 <= 1'b0;
      close_break2 <= 1'b0;
      out_valid <= 1'b0;
      out_close <= 1'b0;
      out_close_break <= 1'b0;
      row_fresh <= 1'b1;
      fresh1 <= 1'b0;
      fresh2 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      close1 <= in_close;
      close2 <= close1;
      close_break1 <= in_close & in_close_break;
      close_break2 <= close_break1;
      out_valid <= valid2 & last2;
      out_close <= close2;
      out_close_break <= close_break2;

      if (in_close) begin
        row_fresh <= 1'b1;
      end else if (in_valid) begin
        row_fresh <= 1'b0;
      end
      fresh1 <= in_valid & row_fresh;
      fresh2 <= fresh1;
    end
  end

  // Stage 1: lane compares and pair sums
  logic [NUM_LANES-1:0]                    nonzero;
  logic [NUM_LANES-1:0]                    binned;
  logic [NUM_LANES/2-1:0][PAIR_SUM_WIDTH-1:0] pair_sum;
  logic [LANE_COUNT_WIDTH-1:0]             beat_nz;
  logic [LANE_COUNT_WIDTH-1:0]             beat_binned;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [Z_WIDTH-1:0] z;

    assign z = in_z[lane*Z_WIDTH +: Z_WIDTH];
    assign nonzero[lane] = z > Z_WIDTH'(in_info.row_qp);
    assign binned[lane] = in_info.bin_enable & (z != '0);
  end

  for (genvar pair = 0; pair < NUM_LANES / 2; pair++) begin : g_pair
    logic [MAG_WIDTH-1:0] low;
    logic [MAG_WIDTH-1:0] high;

    assign low = binned[2*pair] ? in_mag[2*pair*MAG_WIDTH +: MAG_WIDTH] : '0;
    assign high = binned[2*pair+1] ? in_mag[(2*pair+1)*MAG_WIDTH +: MAG_WIDTH] : '0;
    assign pair_sum[pair] = PAIR_SUM_WIDTH'(low) + PAIR_SUM_WIDTH'(high);
  end

  always_comb begin
    beat_nz = '0;
    beat_binned = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      beat_nz += LANE_COUNT_WIDTH'(nonzero[lane]);
      beat_binned += LANE_COUNT_WIDTH'(binned[lane]);
    end
  end

  logic [LANE_COUNT_WIDTH-1:0]                beat_nz1;
  logic [LANE_COUNT_WIDTH-1:0]                beat_binned1;
  logic [NUM_LANES/2-1:0][PAIR_SUM_WIDTH-1:0] pair_sum1;
  logic                                       first1;
  logic                                       last1;
  block_info_t                                info1;
  logic                                       stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (core_rst) begin
      beat_nz1 <= '0;
      beat_binned1 <= '0;
      pair_sum1 <= '0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      info1 <= '0;
    end else begin
      beat_nz1 <= beat_nz;
      beat_binned1 <= beat_binned;
      pair_sum1 <= pair_sum;
      first1 <= in_info.first;
      last1 <= in_info.last;
      info1.size <= in_info.size;
      info1.cand <= in_info.cand;
      info1.mode <= in_info.mode;
      info1.hdr_bits <= in_info.hdr_bits;
      info1.satd <= in_info.satd;
      info1.row_end <= in_info.row_end;
      info1.row_qp <= in_info.row_qp;
    end
  end

  // Stage 2: block count and beat sum
  logic [NZ_WIDTH:0]           block_sum;
  logic [NZ_WIDTH-1:0]         block_nz;
  logic [NZ_WIDTH-1:0]         block_nz2;
  logic [BEAT_SUM_WIDTH-1:0]   beat_sum2;
  logic [LANE_COUNT_WIDTH-1:0] beat_binned2;
  block_info_t                 info2;
  logic                        stage2_clk;

  assign block_sum = (first1 ? '0 : {1'b0, block_nz2}) + (NZ_WIDTH + 1)'(beat_nz1);
  assign block_nz = block_sum[NZ_WIDTH] ? '1 : block_sum[NZ_WIDTH-1:0];

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (core_rst) begin
      block_nz2 <= '0;
      beat_sum2 <= '0;
      beat_binned2 <= '0;
      last2 <= 1'b0;
      info2 <= '0;
    end else begin
      block_nz2 <= block_nz;
      beat_sum2 <= BEAT_SUM_WIDTH'(pair_sum1[0]) + BEAT_SUM_WIDTH'(pair_sum1[1])
                 + BEAT_SUM_WIDTH'(pair_sum1[2]) + BEAT_SUM_WIDTH'(pair_sum1[3]);
      beat_binned2 <= beat_binned1;
      last2 <= last1;
      info2 <= info1;
    end
  end

  // Stage 3: block result
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((valid2 & last2) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (core_rst) begin
      out_nz <= '0;
      out_info <= '0;
    end else begin
      out_nz <= block_nz2;
      out_info <= info2;
    end
  end

  // Stage 3: row totals per size class
  for (genvar s = 0; s < 2; s++) begin : g_total
    logic update;
    logic total_clk;

    assign update = valid2 & (info2.size[1] == 1'(s));

    clock_gate u_total_gate (
      .clk         (clk),
      .enable      (update | fresh2 | discard | core_rst),
      .test_enable (scan_en),
      .gated_clk   (total_clk)
    );

    logic [TOTAL_COUNT_WIDTH-1:0] count;
    logic [TOTAL_SUM_WIDTH-1:0]   sum;

    always_ff @(posedge total_clk) begin
      if (core_rst || discard) begin
        count <= '0;
        sum <= '0;
      end else if (update) begin
        count <= (fresh2 ? '0 : count) + TOTAL_COUNT_WIDTH'(beat_binned2);
        sum <= (fresh2 ? '0 : sum) + TOTAL_SUM_WIDTH'(beat_sum2);
      end else begin
        count <= '0;
        sum <= '0;
      end
    end

    assign total_count[s] = count;
    assign total_sum[s] = sum;
  end

  assign idle = ~(valid1 | valid2 | close1 | close2 | out_valid | out_close);

endmodule
