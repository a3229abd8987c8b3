// Row estimate, one candidate a cycle. The candidate with the row QP goes first, so that
// the bucket can be updated before the other candidates reach the choice. Every product
// is split into 16 x 16 partial products, each given a stage of its own, and the partial
// sums are added in the stages that follow.
module row_search_estimate
  import rcmd_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  core_rst,
  input  logic                                                  scan_en,
  input  logic                                                  start,
  input  logic [QP_WIDTH-1:0]                                   row_qp,
  input  logic [5:0]                                            window_low,
  input  logic [31:0]                                           hdr_bits,
  input  logic [1:0][15:0]                                      est_a,
  input  logic [1:0][15:0]                                      est_b,
  input  logic [1:0][NUM_CANDIDATES-1:0][TOTAL_COUNT_WIDTH-1:0] window_count,
  input  logic [1:0][NUM_CANDIDATES-1:0][TOTAL_SUM_WIDTH-1:0]   window_sum,
  input  logic [1:0][TOTAL_COUNT_WIDTH-1:0]                     above_count,
  input  logic [1:0][TOTAL_SUM_WIDTH-1:0]                       above_sum,
  output logic [QP_WIDTH-1:0]                                   inv_step_qp,
  input  logic [15:0]                                           inv_step,
  output logic                                                  est_valid,
  output logic [$clog2(NUM_CANDIDATES)-1:0]                     est_candidate,
  output logic [QP_WIDTH-1:0]                                   est_qp,
  output logic                                                  est_last,
  output logic [31:0]                                           est_bits
);

  localparam int CANDIDATE_WIDTH = $clog2(NUM_CANDIDATES);
  localparam int CENTER = NUM_CANDIDATES / 2;
  localparam int STAGES = 10;

  // Tags of each stage
  logic [STAGES:1]                      stage_valid;
  logic [STAGES:1][CANDIDATE_WIDTH-1:0] stage_candidate;
  logic [STAGES:1]                      stage_last;
  logic [STAGES:2][QP_WIDTH-1:0]        stage_qp;

  // Candidate counter
  logic                       counting;
  logic [CANDIDATE_WIDTH-1:0] count_index;
  logic                       count_last;
  logic [CANDIDATE_WIDTH-1:0] order_candidate;

  assign count_last = count_index == CANDIDATE_WIDTH'(NUM_CANDIDATES - 1);

  always_comb begin
    if (count_index == '0) begin
      order_candidate = CANDIDATE_WIDTH'(CENTER);
    end else if (count_index <= CANDIDATE_WIDTH'(CENTER)) begin
      order_candidate = count_index - CANDIDATE_WIDTH'(1);
    end else begin
      order_candidate = count_index;
    end
  end

  // Candidate QP, clamped to 0 and 63
  logic signed [8:0] offset_qp;
  logic [5:0]        candidate_qp;

  assign offset_qp = $signed({3'b000, row_qp})
                   + $signed({1'b0, 8'(stage_candidate[1])})
                   - $signed(9'(CENTER));

  always_comb begin
    if (offset_qp < 0) begin
      candidate_qp = '0;
    end else if (offset_qp > 9'sd63) begin
      candidate_qp = 6'd63;
    end else begin
      candidate_qp = offset_qp[5:0];
    end
  end

  // Stage 2 registers
  logic [CANDIDATE_WIDTH-1:0] slot;

  // Stage 3 registers
  logic [1:0][TOTAL_COUNT_WIDTH-1:0] coef_count;
  logic [1:0][TOTAL_SUM_WIDTH-1:0]   coef_sum;
  logic [15:0]                       step;

  // Stage 4 registers
  logic [1:0][31:0]                  count_low_product;
  logic [1:0][26:0]                  count_high_product;
  logic [1:0][31:0]                  step_product;
  logic [1:0][TOTAL_SUM_WIDTH-1:0]   sum_at_4;

  // Stage 5 registers. The scaled step is held in one copy for each partial product, so
  // that no bit fans out to more than one 11-bit slice of the magnitude.
  logic [1:0][42:0]                  count_bits;
  logic [1:0][3:0][15:0]             scaled_step;
  logic [1:0][TOTAL_SUM_WIDTH-1:0]   sum_at_5;

  // Stage 6 registers
  logic [1:0][3:0][26:0]             sum_product;
  logic [43:0]                       count_total_at_6;

  // Stage 7 registers
  logic [1:0][58:0]                  sum_bits;
  logic [43:0]                       count_total_at_7;

  // Stage 8 registers
  logic [59:0]                       sum_total;
  logic [43:0]                       count_total_at_8;

  // Stage 9 and 10 registers
  logic [60:0]                       raw;

  assign inv_step_qp = stage_qp[2];

  // The header bits enter above the rounding bit, so one add rounds and adds them
  // verilator lint_off UNUSEDSIGNAL
  logic [61:0] rounded;
  // verilator lint_on UNUSEDSIGNAL

  assign rounded = {1'b0, raw} + {22'd0, hdr_bits, 8'h80};

  // Pipeline
  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (core_rst | start | counting | (|stage_valid)),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (core_rst) begin
      counting <= 1'b0;
      count_index <= '0;
      stage_valid <= '0;
    end else begin
      if (start) begin
        counting <= 1'b1;
        count_index <= '0;
      end else if (counting) begin
        counting <= ~count_last;
        count_index <= count_index + CANDIDATE_WIDTH'(1);
      end

      stage_valid <= {stage_valid[STAGES-1:1], counting};
    end
  end

  always_ff @(posedge estimate_clk) begin
    stage_candidate[1] <= order_candidate;
    stage_last[1] <= count_last;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_candidate[stage] <= stage_candidate[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
    stage_qp[2] <= candidate_qp;
    for (int stage = 3; stage <= STAGES; stage++) begin
      stage_qp[stage] <= stage_qp[stage-1];
    end

    // Stage 2: slot of the candidate's bin
    slot <= CANDIDATE_WIDTH'(candidate_qp - window_low);

    // Stage 3: counts and sums nonzero at the candidate QP
    for (int size_class = 0; size_class < 2; size_class++) begin
      coef_count[size_class] <= window_count[size_class][slot]
                              + above_count[size_class];
      coef_sum[size_class] <= window_sum[size_class][slot]
                            + above_sum[size_class];
    end
    step <= inv_step;

    // Stage 4: partial products of the count term, and EST_B x INV_STEP
    for (int size_class = 0; size_class < 2; size_class++) begin
      count_low_product[size_class] <= est_a[size_class] * coef_count[size_class][15:0];
      count_high_product[size_class] <= est_a[size_class] * coef_count[size_class][26:16];
      step_product[size_class] <= est_b[size_class] * step;
      sum_at_4[size_class] <= coef_sum[size_class];
    end

    // Stage 5: the rounded product cannot exceed 16 bits, so it needs no saturation
    for (int size_class = 0; size_class < 2; size_class++) begin
      count_bits[size_class] <= 43'(count_low_product[size_class])
                              + {count_high_product[size_class], 16'd0};
      for (int slice = 0; slice < 4; slice++) begin
        scaled_step[size_class][slice] <= step_product[size_class][31:16]
                                        + 16'(step_product[size_class][15]);
      end
      sum_at_5[size_class] <= sum_at_4[size_class];
    end

    // Stage 6: partial products of the magnitude term, in 11-bit slices
    for (int size_class = 0; size_class < 2; size_class++) begin
      sum_product[size_class][0] <= scaled_step[size_class][0] * sum_at_5[size_class][10:0];
      sum_product[size_class][1] <= scaled_step[size_class][1] * sum_at_5[size_class][21:11];
      sum_product[size_class][2] <= scaled_step[size_class][2] * sum_at_5[size_class][32:22];
      sum_product[size_class][3] <= 27'(scaled_step[size_class][3] * sum_at_5[size_class][42:33]);
    end
    count_total_at_6 <= 44'(count_bits[0]) + 44'(count_bits[1]);

    // Stage 7
    for (int size_class = 0; size_class < 2; size_class++) begin
      sum_bits[size_class] <= 59'(sum_product[size_class][0])
                            + 59'({sum_product[size_class][1], 11'd0})
                            + 59'({sum_product[size_class][2], 22'd0})
                            + 59'({sum_product[size_class][3], 33'd0});
    end
    count_total_at_7 <= count_total_at_6;

    // Stage 8
    sum_total <= 60'(sum_bits[0]) + 60'(sum_bits[1]);
    count_total_at_8 <= count_total_at_7;

    // Stage 9
    raw <= 61'(sum_total) + 61'(count_total_at_8);

    // Stage 10
    est_bits <= (|rounded[61:40]) ? '1 : rounded[39:8];
  end

  assign est_valid = stage_valid[STAGES];
  assign est_candidate = stage_candidate[STAGES];
  assign est_qp = stage_qp[STAGES];
  assign est_last = stage_last[STAGES];

endmodule
