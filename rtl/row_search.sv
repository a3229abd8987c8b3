// Row search. When a row closes and the lanes are empty, the eight banks are drained in
// lockstep and cleared: the candidate window first, then the smaller range beside it, then
// the rest. The lane sums feed per-candidate counts, an estimate unit and the buffer
// model, which issue the next row's QP well before the last bank address is cleared.
// After reset and on discard the same drain path sweeps every bank to zero.
module row_search
  import rcmd_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        core_rst,
  input  logic                                        scan_en,
  input  logic                                        cfg_four_channel,
  input  logic [1:0][15:0]                            cfg_est_a,
  input  logic [1:0][15:0]                            cfg_est_b,
  input  logic [31:0]                                 cfg_bucket_size,
  input  logic [31:0]                                 cfg_bucket_drain,
  input  logic [31:0]                                 cfg_default_target,
  input  logic [15:0]                                 cfg_default_ratio,
  input  logic [QP_WIDTH-1:0]                         cfg_init_qp,
  input  logic                                        init_qp_load,
  input  logic                                        mode_change,
  input  logic                                        discard,
  input  logic                                        tbl_write,
  input  logic [1:0]                                  tbl_select,
  input  logic [5:0]                                  tbl_index,
  input  logic [15:0]                                 tbl_wdata,
  output logic [15:0]                                 inv_step_rdata,
  input  logic                                        row_closed,
  input  logic [31:0]                                 row_hdr_bits,
  input  logic [1:0]                                  row_channel,
  input  logic [7:0]                                  row_number,
  input  logic [QP_WIDTH-1:0]                         row_qp,
  input  logic [1:0][TOTAL_COUNT_WIDTH-1:0]           total_count,
  input  logic [1:0][TOTAL_SUM_WIDTH-1:0]             total_sum,
  input  logic [NUM_LANES-1:0]                        lane_idle,
  output logic                                        drain_valid,
  output logic [BIN_WIDTH-1:0]                        drain_bin,
  input  logic [NUM_LANES-1:0]                        drain_rdata_valid,
  input  logic [NUM_LANES-1:0][COUNT_WIDTH-1:0]       drain_count,
  input  logic [NUM_LANES-1:0][SUM_WIDTH-1:0]         drain_sum,
  output logic                                        lookup_req,
  output logic [1:0]                                  lookup_channel,
  output logic [7:0]                                  lookup_row,
  input  logic                                        lookup_done,
  input  logic                                        lookup_hit,
  input  logic [31:0]                                 lookup_target,
  input  logic [15:0]                                 lookup_ratio,
  output logic                                        rq_valid,
  output logic [QP_WIDTH-1:0]                         rq_qp,
  output logic [1:0]                                  rq_channel,
  output logic [7:0]                                  rq_row,
  output logic [NUM_CHANNELS-1:0][QP_WIDTH-1:0]       channel_qp,
  output logic [NUM_CHANNELS-1:0][31:0]               channel_fullness,
  output logic                                        banks_done,
  output logic                                        banks_ready,
  output logic                                        ev_la_missing,
  output logic                                        ev_bucket_overflow,
  output logic                                        idle
);

  localparam int CANDIDATE_WIDTH = $clog2(NUM_CANDIDATES);
  localparam int HALF = NUM_CANDIDATES / 2;
  localparam int TAG_WIDTH = 10;

  // Control state
  logic sweep_request;
  logic sweeping;
  logic search_waiting;
  logic searching;
  logic drain_complete;
  logic record_ready;
  logic sums_done;
  logic estimate_started;
  logic result_done;

  // Window of the closing row
  logic [6:0] low_offset;
  logic [6:0] high_offset;
  logic [5:0] next_window_low;
  logic [5:0] next_window_high;
  logic       next_side_is_high;

  assign low_offset = {1'b0, row_qp} - 7'(HALF);
  assign high_offset = {1'b0, row_qp} + 7'(HALF - 1);
  assign next_window_low = low_offset[6] ? 6'd0 : low_offset[5:0];
  assign next_window_high = (high_offset > 7'd63) ? 6'd63 : high_offset[5:0];
  assign next_side_is_high = (6'd63 - next_window_high) < next_window_low;

  // Row under search
  logic [1:0]          search_channel;
  logic [7:0]          search_row;
  logic [QP_WIDTH-1:0] search_qp;
  logic [31:0]         search_hdr_bits;
  logic [5:0]          window_low;
  logic [5:0]          window_high;
  logic                side_is_high;

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (core_rst | row_closed),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (core_rst) begin
      search_channel <= '0;
      search_row <= '0;
      search_qp <= '0;
      search_hdr_bits <= '0;
      window_low <= '0;
      window_high <= '0;
      side_is_high <= 1'b0;
    end else begin
      search_channel <= cfg_four_channel ? row_channel : 2'd0;
      search_row <= row_number;
      search_qp <= row_qp;
      search_hdr_bits <= row_hdr_bits;
      window_low <= next_window_low;
      window_high <= next_window_high;
      side_is_high <= next_side_is_high;
    end
  end

  // Drain ranges, where a sweep takes all 64 bins as its window
  logic       sweep_start;
  logic       drain_start;
  logic       use_sweep;
  logic [5:0] order_window_high;
  logic [5:0] order_window_low;
  logic [5:0] order_side_high;
  logic [5:0] order_side_low;
  logic       order_side_empty;
  logic [5:0] order_rest_high;
  logic [5:0] order_rest_low;
  logic       order_rest_empty;
  logic       below_empty;
  logic       above_empty;

  assign use_sweep = sweep_start | sweeping;
  assign below_empty = window_low == 6'd0;
  assign above_empty = window_high == 6'd63;

  assign order_window_high = use_sweep ? 6'd63 : window_high;
  assign order_window_low = use_sweep ? 6'd0 : window_low;
  assign order_side_high = side_is_high ? 6'd63 : window_low - 6'd1;
  assign order_side_low = side_is_high ? window_high + 6'd1 : 6'd0;
  assign order_side_empty = use_sweep | (side_is_high ? above_empty : below_empty);
  assign order_rest_high = side_is_high ? window_low - 6'd1 : 6'd63;
  assign order_rest_low = side_is_high ? 6'd0 : window_high + 6'd1;
  assign order_rest_empty = use_sweep | (side_is_high ? below_empty : above_empty);

  // Read side
  logic       issue_running;
  logic       issue_class;
  logic [5:0] issue_bin;

  // verilator lint_off PINCONNECTEMPTY
  row_search_order u_issue_order (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .start         (sweep_start | drain_start),
    .advance       (1'b1),
    .window_high   (order_window_high),
    .window_low    (order_window_low),
    .side_high     (order_side_high),
    .side_low      (order_side_low),
    .side_empty    (order_side_empty),
    .rest_high     (order_rest_high),
    .rest_low      (order_rest_low),
    .rest_empty    (order_rest_empty),
    .running       (issue_running),
    .in_window     (),
    .in_side       (),
    .size_class    (issue_class),
    .bin           (issue_bin),
    .range_end     (),
    .final_address ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign drain_valid = issue_running;
  assign drain_bin = {issue_class, issue_bin};

  // Return side, in the same order as the reads
  logic       data_valid;
  logic       return_running;
  logic       return_window;
  logic       return_side;
  logic       return_class;
  logic [5:0] return_bin;
  logic       return_range_end;
  logic       return_final;

  assign data_valid = &drain_rdata_valid;

  row_search_order u_return_order (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .start         (sweep_start | drain_start),
    .advance       (data_valid),
    .window_high   (order_window_high),
    .window_low    (order_window_low),
    .side_high     (order_side_high),
    .side_low      (order_side_low),
    .side_empty    (order_side_empty),
    .rest_high     (order_rest_high),
    .rest_low      (order_rest_low),
    .rest_empty    (order_rest_empty),
    .running       (return_running),
    .in_window     (return_window),
    .in_side       (return_side),
    .size_class    (return_class),
    .bin           (return_bin),
    .range_end     (return_range_end),
    .final_address (return_final)
  );

  // Lane adder tree
  logic                         needed_last;
  logic                         tree_in_valid;
  logic                         tree_valid;
  logic [TAG_WIDTH-1:0]         tree_tag;
  logic [TOTAL_COUNT_WIDTH-1:0] tree_count;
  logic [TOTAL_SUM_WIDTH-1:0]   tree_sum;

  assign needed_last = return_range_end
                     & return_class
                     & (return_side | (return_window & order_side_empty));
  assign tree_in_valid = data_valid & searching & return_running & (return_window | return_side);

  row_search_tree #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_tree (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .in_valid  (tree_in_valid),
    .in_tag    ({needed_last, return_window, return_side, return_class, return_bin}),
    .in_count  (drain_count),
    .in_sum    (drain_sum),
    .out_valid (tree_valid),
    .out_tag   (tree_tag),
    .out_count (tree_count),
    .out_sum   (tree_sum)
  );

  // Candidate sums
  logic [1:0][NUM_CANDIDATES-1:0][TOTAL_COUNT_WIDTH-1:0] window_count;
  logic [1:0][NUM_CANDIDATES-1:0][TOTAL_SUM_WIDTH-1:0]   window_sum;
  logic [1:0][TOTAL_COUNT_WIDTH-1:0]                     above_count;
  logic [1:0][TOTAL_SUM_WIDTH-1:0]                       above_sum;
  logic                                                  sums_ready;

  row_search_sums u_sums (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .start        (drain_start),
    .in_valid     (tree_valid),
    .in_window    (tree_tag[8]),
    .in_side      (tree_tag[7]),
    .in_class     (tree_tag[6]),
    .in_bin       (tree_tag[5:0]),
    .in_final     (tree_tag[9]),
    .in_count     (tree_count),
    .in_sum       (tree_sum),
    .window_high  (window_high),
    .window_low   (window_low),
    .side_is_high (side_is_high),
    .total_count  (total_count),
    .total_sum    (total_sum),
    .window_count (window_count),
    .window_sum   (window_sum),
    .above_count  (above_count),
    .above_sum    (above_sum),
    .ready        (sums_ready)
  );

  // Inverse step table
  logic [QP_WIDTH-1:0] step_qp;
  logic [15:0]         step;

  row_search_inv_step u_inv_step (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .tbl_write      (tbl_write),
    .tbl_select     (tbl_select),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .inv_step_rdata (inv_step_rdata),
    .read_qp        (step_qp),
    .read_step      (step)
  );

  // Estimate
  logic                       estimate_start;
  logic                       est_valid;
  logic [CANDIDATE_WIDTH-1:0] est_candidate;
  logic [QP_WIDTH-1:0]        est_qp;
  logic                       est_last;
  logic [31:0]                est_bits;

  assign estimate_start = searching & sums_done & record_ready & ~estimate_started;

  row_search_estimate u_estimate (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .start         (estimate_start),
    .row_qp        (search_qp),
    .window_low    (window_low),
    .hdr_bits      (search_hdr_bits),
    .est_a         (cfg_est_a),
    .est_b         (cfg_est_b),
    .window_count  (window_count),
    .window_sum    (window_sum),
    .above_count   (above_count),
    .above_sum     (above_sum),
    .inv_step_qp   (step_qp),
    .inv_step      (step),
    .est_valid     (est_valid),
    .est_candidate (est_candidate),
    .est_qp        (est_qp),
    .est_last      (est_last),
    .est_bits      (est_bits)
  );

  // Lookahead record of the next row
  logic [31:0] record_target;
  logic [15:0] record_ratio;

  assign lookup_channel = search_channel;
  assign lookup_row = search_row + 8'd1;

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (core_rst | lookup_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (core_rst) begin
      record_target <= '0;
      record_ratio <= '0;
    end else begin
      record_target <= lookup_hit ? lookup_target : cfg_default_target;
      record_ratio <= lookup_hit ? lookup_ratio : cfg_default_ratio;
    end
  end

  // Buffer model and choice
  logic                result_valid;
  logic                result_overflow;
  logic [QP_WIDTH-1:0] result_qp;
  logic [31:0]         result_fullness;

  row_search_choice u_choice (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .start           (estimate_start),
    .est_valid       (est_valid),
    .est_candidate   (est_candidate),
    .est_qp          (est_qp),
    .est_last        (est_last),
    .est_bits        (est_bits),
    .ratio           (record_ratio),
    .target          (record_target),
    .fullness        (channel_fullness[search_channel]),
    .bucket_size     (cfg_bucket_size),
    .bucket_drain    (cfg_bucket_drain),
    .result_valid    (result_valid),
    .result_overflow (result_overflow),
    .result_qp       (result_qp),
    .result_fullness (result_fullness)
  );

  // Sequencing
  logic finish_search;
  logic finish_sweep;
  logic returned_all;

  assign sweep_start = sweep_request & ~sweeping & ~searching;
  assign drain_start = search_waiting & (&lane_idle) & ~sweep_request & ~sweeping & ~searching;
  assign returned_all = return_final & data_valid;
  assign finish_search = searching & drain_complete & result_done;
  assign finish_sweep = sweeping & drain_complete;

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_rst | discard | row_closed | sweep_request | sweeping | search_waiting
                  | searching | lookup_req | rq_valid | banks_done | ev_la_missing
                  | ev_bucket_overflow),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      sweep_request <= 1'b1;
      sweeping <= 1'b0;
      search_waiting <= 1'b0;
      searching <= 1'b0;
      drain_complete <= 1'b0;
      record_ready <= 1'b0;
      sums_done <= 1'b0;
      estimate_started <= 1'b0;
      result_done <= 1'b0;
      lookup_req <= 1'b0;
      rq_valid <= 1'b0;
      banks_done <= 1'b0;
      banks_ready <= 1'b0;
      ev_la_missing <= 1'b0;
      ev_bucket_overflow <= 1'b0;
    end else begin
      if (discard) begin
        sweep_request <= 1'b1;
      end else if (sweep_start) begin
        sweep_request <= 1'b0;
      end

      if (discard | drain_start) begin
        search_waiting <= 1'b0;
      end else if (row_closed) begin
        search_waiting <= 1'b1;
      end

      if (sweep_start) begin
        sweeping <= 1'b1;
      end else if (finish_sweep) begin
        sweeping <= 1'b0;
      end

      if (drain_start) begin
        searching <= 1'b1;
      end else if (finish_search) begin
        searching <= 1'b0;
      end

      if (sweep_start | drain_start) begin
        drain_complete <= 1'b0;
      end else if (returned_all) begin
        drain_complete <= 1'b1;
      end

      if (drain_start) begin
        record_ready <= 1'b0;
        sums_done <= 1'b0;
        estimate_started <= 1'b0;
        result_done <= 1'b0;
      end else begin
        record_ready <= record_ready | lookup_done;
        sums_done <= sums_done | sums_ready;
        estimate_started <= estimate_started | estimate_start;
        result_done <= result_done | result_valid;
      end

      // A discard that comes during a drain defers the bank clear to its sweep
      banks_done <= (finish_search | finish_sweep) & ~sweep_request & ~discard;
      if (finish_sweep & ~sweep_request & ~discard) begin
        banks_ready <= 1'b1;
      end

      lookup_req <= drain_start;
      rq_valid <= result_valid;
      ev_la_missing <= lookup_done & ~lookup_hit;
      ev_bucket_overflow <= result_valid & result_overflow;
    end
  end

  // Row QP output
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (core_rst | result_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (core_rst) begin
      rq_qp <= '0;
      rq_channel <= '0;
      rq_row <= '0;
    end else begin
      rq_qp <= result_qp;
      rq_channel <= search_channel;
      rq_row <= search_row + 8'd1;
    end
  end

  // Channel state
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    logic                channel_clk;
    logic                update;
    logic [QP_WIDTH-1:0] qp;
    logic [31:0]         fullness;

    assign update = result_valid & (search_channel == channel);

    clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (core_rst | init_qp_load | mode_change | update),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (core_rst) begin
        qp <= QP_WIDTH'(32);
        fullness <= '0;
      end else if (mode_change) begin
        qp <= cfg_init_qp;
        fullness <= '0;
      end else if (init_qp_load) begin
        qp <= cfg_init_qp;
      end else begin
        qp <= result_qp;
        fullness <= result_fullness;
      end
    end

    assign channel_qp[channel] = qp;
    assign channel_fullness[channel] = fullness;
  end

  // A sweep touches only the banks, which no register write reaches, so it leaves the
  // block idle and a run of protected table writes needs no wait between them.
  assign idle = ~(search_waiting | searching | row_closed);

endmodule
