// Buffer model and QP choice. Each estimate is scaled by the lookahead ratio into the
// predicted bits of the next row. The first estimate, at the row QP, also sets the new
// bucket fullness, which is ready before the next candidates are judged against it. The
// chosen candidate is kept as the estimates pass, since they do not come in order.
module row_search_choice
  import rcmd_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst,
  input  logic                               scan_en,
  input  logic                               start,
  input  logic                               est_valid,
  input  logic [$clog2(NUM_CANDIDATES)-1:0]  est_candidate,
  input  logic [QP_WIDTH-1:0]                est_qp,
  input  logic                               est_last,
  input  logic [31:0]                        est_bits,
  input  logic [15:0]                        ratio,
  input  logic [31:0]                        target,
  input  logic [31:0]                        fullness,
  input  logic [31:0]                        bucket_size,
  input  logic [31:0]                        bucket_drain,
  output logic                               result_valid,
  output logic                               result_overflow,
  output logic [QP_WIDTH-1:0]                result_qp,
  output logic [31:0]                        result_fullness
);

  localparam int CANDIDATE_WIDTH = $clog2(NUM_CANDIDATES);
  localparam int CENTER = NUM_CANDIDATES / 2;

  // Tags of each stage: 1 to 3 prediction, 4 eligibility and distance
  localparam int STAGES = 4;

  logic [STAGES:1]                      stage_valid;
  logic [STAGES:1][CANDIDATE_WIDTH-1:0] stage_candidate;
  logic [STAGES:1][QP_WIDTH-1:0]        stage_qp;
  logic [STAGES:1]                      stage_last;

  logic [31:0]        product_low;
  logic [31:0]        product_high;
  logic [35:0]        pred_wide;
  logic [31:0]        pred;
  logic signed [34:0] fill_sum;
  logic [33:0]        limit;
  logic               eligible;
  logic [31:0]        distance;

  // Prediction, rounded at bit 12
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] product_sum;
  // verilator lint_on UNUSEDSIGNAL

  assign product_sum = 48'(product_low) + {product_high, 16'd0} + 48'd2048;

  // Bucket after this row
  logic center;

  assign center = est_valid & (est_candidate == CANDIDATE_WIDTH'(CENTER));

  // Best candidate so far
  logic                       best_found;
  logic [31:0]                best_distance;
  logic [CANDIDATE_WIDTH-1:0] best_candidate;
  logic [QP_WIDTH-1:0]        best_qp;
  logic                       better;

  // On equal distance the higher candidate wins
  assign better = stage_valid[4]
                & eligible
                & (~best_found
                   | (distance < best_distance)
                   | ((distance == best_distance) & (stage_candidate[4] > best_candidate)));

  logic choice_clk;

  clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (core_rst | start | est_valid | (|stage_valid) | result_valid),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
      best_found <= 1'b0;
      result_valid <= 1'b0;
      result_overflow <= 1'b0;
      result_qp <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], est_valid};

      if (start) begin
        best_found <= 1'b0;
      end else if (better) begin
        best_found <= 1'b1;
      end

      // The last candidate is the highest, the one taken on overflow
      result_valid <= stage_valid[4] & stage_last[4];
      if (stage_valid[4] & stage_last[4]) begin
        result_overflow <= ~(best_found | better);
        result_qp <= (better | ~best_found) ? stage_qp[4] : best_qp;
      end
    end
  end

  always_ff @(posedge choice_clk) begin
    stage_candidate[1] <= est_candidate;
    stage_qp[1] <= est_qp;
    stage_last[1] <= est_last;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_candidate[stage] <= stage_candidate[stage-1];
      stage_qp[stage] <= stage_qp[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end

    // Stage 1
    product_low <= est_bits[15:0] * ratio;
    product_high <= est_bits[31:16] * ratio;
    if (center) begin
      fill_sum <= $signed({3'b000, fullness})
                + $signed({3'b000, est_bits})
                - $signed({3'b000, bucket_drain});
    end

    // Stage 2
    pred_wide <= product_sum[47:12];
    if (fill_sum < 0) begin
      result_fullness <= '0;
    end else if (fill_sum > $signed({3'b000, bucket_size})) begin
      result_fullness <= bucket_size;
    end else begin
      result_fullness <= fill_sum[31:0];
    end

    // Stage 3: the fullness never exceeds the bucket size, so the limit is not negative
    pred <= (|pred_wide[35:32]) ? '1 : pred_wide[31:0];
    limit <= 34'(bucket_size) + 34'(bucket_drain) - 34'(result_fullness);

    // Stage 4
    eligible <= 34'(pred) <= limit;
    distance <= (pred >= target) ? pred - target : target - pred;

    if (better) begin
      best_distance <= distance;
      best_candidate <= stage_candidate[4];
      best_qp <= stage_qp[4];
    end
  end

endmodule
