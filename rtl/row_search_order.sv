// Drain address order. The window is walked from its highest bin down for size class
// 0 and then 1, followed by the side range and the rest range in the same way. An empty
// side or rest range is skipped, so one instance also serves the bank sweep.
module row_search_order (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic       start,
  input  logic       advance,
  input  logic [5:0] window_high,
  input  logic [5:0] window_low,
  input  logic [5:0] side_high,
  input  logic [5:0] side_low,
  input  logic       side_empty,
  input  logic [5:0] rest_high,
  input  logic [5:0] rest_low,
  input  logic       rest_empty,
  output logic       running,
  output logic       in_window,
  output logic       in_side,
  output logic       size_class,
  output logic [5:0] bin,
  output logic       range_end,
  output logic       final_address
);

  logic [5:0] range_low;
  logic       more_after_window;
  logic       more_after_side;

  assign range_low = in_window ? window_low : (in_side ? side_low : rest_low);
  assign range_end = bin == range_low;

  assign more_after_window = ~(side_empty & rest_empty);
  assign more_after_side = ~rest_empty;

  assign final_address = running
                       & range_end
                       & size_class
                       & (in_window ? ~more_after_window : (in_side ? ~more_after_side : 1'b1));

  // Sequencer
  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (core_rst | start | (running & advance)),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (core_rst) begin
      running <= 1'b0;
      in_window <= 1'b0;
      in_side <= 1'b0;
      size_class <= 1'b0;
      bin <= '0;
    end else if (start) begin
      running <= 1'b1;
      in_window <= 1'b1;
      in_side <= 1'b0;
      size_class <= 1'b0;
      bin <= window_high;
    end else if (!range_end) begin
      bin <= bin - 6'd1;
    end else if (!size_class) begin
      size_class <= 1'b1;
      bin <= in_window ? window_high : (in_side ? side_high : rest_high);
    end else if (final_address) begin
      running <= 1'b0;
      in_window <= 1'b0;
      in_side <= 1'b0;
      size_class <= 1'b0;
    end else if (in_window & ~side_empty) begin
      in_window <= 1'b0;
      in_side <= 1'b1;
      size_class <= 1'b0;
      bin <= side_high;
    end else begin
      in_window <= 1'b0;
      in_side <= 1'b0;
      size_class <= 1'b0;
      bin <= rest_high;
    end
  end

endmodule
