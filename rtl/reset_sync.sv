// Reset synchronizer: asserts at once, releases on the clock
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the reset straight from the pin. The bypass is built from kit cells so
  // that synthesis adds no consensus term, which would carry the pin to every register in
  // functional mode past the case analysis on test_mode.
  logic pin_reset;
  logic functional;

  INVx1_ASAP7_75t_R u_pin_inverter (
    .A (arst_n),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (second_stage),
    .Y  (rst)
  );

endmodule
