// Scan shift through all 16 chains of the routed netlist at once
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks at 100 MHz, in phase as in shift mode. A run with hclk early stands for
  // the two trees' skew, which only the lockup latches cover.
  real hclk_lead_ps = 0.0;

  always #5 clk = ~clk;

  initial begin
    void'($value$plusargs("hclk_lead_ps=%f", hclk_lead_ps));
    #(5.0 - hclk_lead_ps / 1000.0);
    forever begin
      hclk = ~hclk;
      #5;
    end
  end

  // Functional inputs held idle, resets released, test pins in shift
  rcmd dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .coef_valid   (1'b0),
    .coef_ready   (),
    .coef_data    ('0),
    .coef_last    (1'b0),
    .blk_cand     (1'b0),
    .blk_size     ('0),
    .blk_mode     ('0),
    .blk_hdr_bits ('0),
    .blk_satd     ('0),
    .blk_channel  ('0),
    .blk_row      ('0),
    .blk_row_end  (1'b0),
    .la_valid     (1'b0),
    .la_ready     (),
    .la_data      ('0),
    .md_valid     (),
    .md_winner    (),
    .md_mode      (),
    .md_cost      (),
    .md_row_end   (),
    .rq_valid     (),
    .rq_qp        (),
    .rq_channel   (),
    .rq_row       (),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hburst       ('0),
    .hprot        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .test_mode    (1'b1)
  );

  // Traced chains: flops in the netlist, then length and inversion of each chain
  logic [31:0] table_words [0:2*CHAINS];
  int          flop_count;
  int          traced_length [CHAINS];
  logic        traced_inversion [CHAINS];

  // Shift record: what went in before each rising edge, what came out after it
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  int flush_end;
  int marker_edge;
  int data_start;
  int data_end;
  int shifts;

  function automatic logic data_bit(int chain, int position, int unsigned random_word);
    // Walking one with its own phase in each chain, then random bits
    if (position < 2 * (CHAINS + 1)) begin
      return position % (CHAINS + 1) == chain;
    end
    return random_word[0];
  endfunction

  initial begin
    string  table_file;
    int     shortest;
    int     longest;
    int     depth;
    int     length_sum;
    int     failed_chains;
    int     seed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains=FILE with the traced chains");
    end
    table_words[0] = 'x;
    $readmemh(table_file, table_words);
    if ($isunknown(table_words[0])) begin
      $fatal(1, "no chain table in %s", table_file);
    end
    flop_count = table_words[0];
    for (int i = 0; i < CHAINS; i++) begin
      traced_length[i] = table_words[1 + 2 * i];
      traced_inversion[i] = table_words[2 + 2 * i][0];
    end

    // Balanced chains: each holds the share of the flops rounded down or up
    shortest = flop_count / CHAINS;
    longest = (flop_count + CHAINS - 1) / CHAINS;
    depth = longest + MARGIN;
    foreach (traced_length[i]) begin
      if (traced_length[i] > depth - MARGIN) begin
        depth = traced_length[i] + MARGIN;
      end
    end

    // Flush with zeros, one marker, then the data and a drain of zeros
    flush_end = depth;
    marker_edge = flush_end + 1;
    data_start = marker_edge + depth + 1;
    data_end = data_start + 2 * depth - 1;
    shifts = data_end + depth;
    stimulus = new[shifts + 1];
    response = new[shifts + 1];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (stimulus[edge_index]) begin
      stimulus[edge_index] = '0;
      if (edge_index == marker_edge) begin
        stimulus[edge_index] = '1;
      end else if (edge_index >= data_start && edge_index <= data_end) begin
        for (int i = 0; i < CHAINS; i++) begin
          stimulus[edge_index][i] = data_bit(i, edge_index - data_start, $urandom());
        end
      end
    end

    // Shift: sample each output after its rising edge, then drive the next input
    scan_in = stimulus[1];
    for (int edge_index = 1; edge_index <= shifts; edge_index++) begin
      @(negedge clk);
      response[edge_index] = scan_out;
      if (edge_index < shifts) begin
        scan_in = stimulus[edge_index + 1];
      end
    end

    // Judge each chain
    length_sum = 0;
    failed_chains = 0;
    for (int i = 0; i < CHAINS; i++) begin
      logic  settled;
      int    measured_length;
      int    mismatches;
      int    first_mismatch;
      string faults;

      // Length: shifts from the marker going in to its first bit coming out
      settled = response[flush_end][i];
      measured_length = 0;
      for (int edge_index = marker_edge; edge_index < data_start; edge_index++) begin
        if (measured_length == 0 && !$isunknown(settled) && response[edge_index][i] === !settled) begin
          measured_length = edge_index - marker_edge + 1;
        end
      end

      // Every bit against its input, once the traced length has been shifted
      mismatches = 0;
      first_mismatch = 0;
      if (traced_length[i] > 0) begin
        for (int edge_index = traced_length[i]; edge_index <= shifts; edge_index++) begin
          if (response[edge_index][i] !==
              (stimulus[edge_index - traced_length[i] + 1][i] ^ traced_inversion[i])) begin
            if (mismatches == 0) begin
              first_mismatch = edge_index;
            end
            mismatches++;
          end
        end
      end

      faults = "";
      if (traced_length[i] == 0) begin
        faults = {faults, ", no traced chain"};
      end else if (traced_length[i] < shortest || traced_length[i] > longest) begin
        faults = {faults, $sformatf(", traced length outside %0d to %0d", shortest, longest)};
      end
      if ($isunknown(settled)) begin
        faults = {faults, ", unknown after flush"};
      end else if (traced_length[i] > 0 && settled !== traced_inversion[i]) begin
        faults = {faults, $sformatf(", inversion %0d against traced %0d", settled, traced_inversion[i])};
      end
      if (traced_length[i] > 0 && measured_length != traced_length[i]) begin
        faults = {faults, $sformatf(", length %0d against traced %0d", measured_length, traced_length[i])};
      end
      if (mismatches > 0) begin
        faults = {faults, $sformatf(", %0d bits wrong from shift %0d", mismatches, first_mismatch)};
      end

      length_sum += measured_length;
      if (faults == "") begin
        $display("chain %2d PASS length %0d inversion %0d", i, measured_length, settled);
      end else begin
        $display("chain %2d FAIL length %0d inversion %b%s", i, measured_length, settled, faults);
        failed_chains++;
      end
    end

    // Every flop on exactly one chain
    $display("hclk %0.0f ps ahead of clk", hclk_lead_ps);
    if (failed_chains == 0 && length_sum == flop_count) begin
      $display("SCAN PASS %0d chains, %0d of %0d flops, %0d shifts", CHAINS, length_sum, flop_count,
               shifts);
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d of %0d flops, %0d shifts", failed_chains, CHAINS,
               length_sum, flop_count, shifts);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
