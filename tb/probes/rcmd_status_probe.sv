// Bound into the configuration registers by the four-state bench run alone
module rcmd_status_probe (
  input logic       clk,
  input logic       write_status,
  input logic [4:0] status_clear,
  input logic [4:0] status_event
);

  import rcmd_scoreboard::*;

  initial begin
    status_probe::attached = 1;
  end

  // Sampled mid-cycle, where the gated register clocks have settled
  always @(negedge clk) begin
    if (write_status === 1'b1 && (status_clear & status_event) != 5'd0) begin
      status_probe::meetings.push_back(status_probe::tag);
    end
  end

endmodule

bind config_regs rcmd_status_probe u_status_probe (
  .clk          (clk),
  .write_status (write_status),
  .status_clear (status_clear),
  .status_event (status_event)
);
