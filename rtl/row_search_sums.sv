// Candidate sums of one row. Window bins arrive from the highest down, so a running sum
// gives, at each bin, the count and magnitude sum of the window at or above it, which is
// stored in that bin's slot. The side range is accumulated per size class, and once its
// last bin is in, the sums above the window follow from it or from the row totals.
module row_search_sums
  import rcmd_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  core_rst,
  input  logic                                                  scan_en,
  input  logic                                                  start,
  input  logic                                                  in_valid,
  input  logic                                                  in_window,
  input  logic                                                  in_side,
  input  logic                                                  in_class,
  input  logic [5:0]                                            in_bin,
  input  logic                                                  in_final,
  input  logic [TOTAL_COUNT_WIDTH-1:0]                          in_count,
  input  logic [TOTAL_SUM_WIDTH-1:0]                            in_sum,
  input  logic [5:0]                                            window_high,
  input  logic [5:0]                                            window_low,
  input  logic                                                  side_is_high,
  input  logic [1:0][TOTAL_COUNT_WIDTH-1:0]                     total_count,
  input  logic [1:0][TOTAL_SUM_WIDTH-1:0]                       total_sum,
  output logic [1:0][NUM_CANDIDATES-1:0][TOTAL_COUNT_WIDTH-1:0] window_count,
  output logic [1:0][NUM_CANDIDATES-1:0][TOTAL_SUM_WIDTH-1:0]   window_sum,
  output logic [1:0][TOTAL_COUNT_WIDTH-1:0]                     above_count,
  output logic [1:0][TOTAL_SUM_WIDTH-1:0]                       above_sum,
  output logic                                                  ready
);

  // Running sum down the window
  logic                         window_valid;
  logic [TOTAL_COUNT_WIDTH-1:0] run_count;
  logic [TOTAL_SUM_WIDTH-1:0]   run_sum;
  logic [TOTAL_COUNT_WIDTH-1:0] next_count;
  logic [TOTAL_SUM_WIDTH-1:0]   next_sum;
  logic                         window_top;
  logic [5:0]                   slot;

  assign window_valid = in_valid & in_window;
  assign window_top = in_bin == window_high;
  assign next_count = in_count + (window_top ? '0 : run_count);
  assign next_sum = in_sum + (window_top ? '0 : run_sum);
  assign slot = in_bin - window_low;

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (core_rst | window_valid),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (core_rst) begin
      run_count <= '0;
      run_sum <= '0;
    end else begin
      run_count <= next_count;
      run_sum <= next_sum;
    end
  end

  // One slot per window bin and size class
  for (genvar size_class = 0; size_class < 2; size_class++) begin : g_class
    for (genvar index = 0; index < NUM_CANDIDATES; index++) begin : g_slot
      logic                         slot_clk;
      logic                         load;
      logic [TOTAL_COUNT_WIDTH-1:0] slot_count;
      logic [TOTAL_SUM_WIDTH-1:0]   slot_sum;

      assign load = window_valid & (in_class == size_class) & (slot == index);

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (core_rst | load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (core_rst) begin
          slot_count <= '0;
          slot_sum <= '0;
        end else begin
          slot_count <= next_count;
          slot_sum <= next_sum;
        end
      end

      assign window_count[size_class][index] = slot_count;
      assign window_sum[size_class][index] = slot_sum;
    end
  end

  // Side range
  logic                                 side_valid;
  logic [1:0][TOTAL_COUNT_WIDTH-1:0]    side_count;
  logic [1:0][TOTAL_SUM_WIDTH-1:0]      side_sum;

  assign side_valid = in_valid & in_side;

  logic side_clk;

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (core_rst | start | side_valid),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (core_rst | start) begin
      side_count <= '0;
      side_sum <= '0;
    end else begin
      side_count[in_class] <= side_count[in_class] + in_count;
      side_sum[in_class] <= side_sum[in_class] + in_sum;
    end
  end

  // Sums above the window
  logic final_seen;

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_rst | in_valid | final_seen | ready),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      final_seen <= 1'b0;
      ready <= 1'b0;
    end else begin
      final_seen <= in_valid & in_final;
      ready <= final_seen;
    end
  end

  logic above_clk;

  clock_gate u_above_gate (
    .clk         (clk),
    .enable      (core_rst | final_seen),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  // The row totals hold every binned coefficient, so above = total - window - below
  always_ff @(posedge above_clk) begin
    if (core_rst) begin
      above_count <= '0;
      above_sum <= '0;
    end else begin
      for (int size_class = 0; size_class < 2; size_class++) begin
        if (side_is_high) begin
          above_count[size_class] <= side_count[size_class];
          above_sum[size_class] <= side_sum[size_class];
        end else begin
          above_count[size_class] <= total_count[size_class]
                                   - window_count[size_class][0]
                                   - side_count[size_class];
          above_sum[size_class] <= total_sum[size_class]
                                 - window_sum[size_class][0]
                                 - side_sum[size_class];
        end
      end
    end
  end

endmodule
