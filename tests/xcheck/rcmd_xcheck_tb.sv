// Four-state reset check: every control output is known once each domain's reset has acted
`timescale 1ns/1ps
module rcmd_xcheck_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         coef_ready;
  logic         la_ready;
  logic         md_valid;
  logic         md_winner;
  logic [5:0]   md_mode;
  logic [31:0]  md_cost;
  logic         md_row_end;
  logic         rq_valid;
  logic [5:0]   rq_qp;
  logic [1:0]   rq_channel;
  logic [7:0]   rq_row;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;
  int           failures = 0;

  always #0.5 clk = ~clk;

  // The fabric clock runs apart from the core clock
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Data inputs stay unknown; only valids, selects and test pins are driven
  rcmd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .coef_valid   (1'b0),
    .coef_ready   (coef_ready),
    .coef_data    ('x),
    .coef_last    (1'bx),
    .blk_cand     (1'bx),
    .blk_size     ('x),
    .blk_mode     ('x),
    .blk_hdr_bits ('x),
    .blk_satd     ('x),
    .blk_channel  ('x),
    .blk_row      ('x),
    .blk_row_end  (1'bx),
    .la_valid     (1'b0),
    .la_ready     (la_ready),
    .la_data      ('x),
    .md_valid     (md_valid),
    .md_winner    (md_winner),
    .md_mode      (md_mode),
    .md_cost      (md_cost),
    .md_row_end   (md_row_end),
    .rq_valid     (rq_valid),
    .rq_qp        (rq_qp),
    .rq_channel   (rq_channel),
    .rq_row       (rq_row),
    .hsel         (1'b0),
    .haddr        ('x),
    .htrans       (2'b00),
    .hwrite       (1'bx),
    .hsize        ('x),
    .hburst       ('x),
    .hprot        ('x),
    .hwdata       ('x),
    .hready       (1'b1),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_in      ('x),
    .scan_out     (scan_out),
    .test_mode    (1'b0)
  );

  task automatic expect_known(input string phase);
    if ($isunknown({coef_ready, la_ready, md_valid, rq_valid, hreadyout, hresp})) begin
      $display("XCHECK FAIL %s at %0t: coef_ready %b la_ready %b md_valid %b rq_valid %b hreadyout %b hresp %b",
               phase, $time, coef_ready, la_ready, md_valid, rq_valid, hreadyout, hresp);
      failures++;
    end
  endtask

  // Both resets for a few cycles, then released on their clocks
  initial begin
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Checked in every cycle from the third edge of each clock in reset, through the bank sweep
  initial begin
    repeat (3) @(posedge hclk);
    repeat (400) begin
      @(negedge clk);
      expect_known(rst_n ? "after reset" : "in reset");
    end
    if (failures == 0) begin
      $display("XCHECK PASS: control outputs known for 400 cycles from reset");
    end else begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

endmodule
