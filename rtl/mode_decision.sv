// Mode decision prices each block as J = SATD + lambda x (header bits + rate) and keeps a
// candidate 0 block waiting until its candidate 1 arrives, then sends the cheaper one.
// Three stages compute the cost (rate product, bits, lambda product) and the fourth pairs
// and decides. The winners' header bits are summed for the row one cycle later, and
// row_closed follows the close token once that sum is final.
module mode_decision
  import rcmd_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                discard,
  input  logic [1:0][7:0]     cfg_rate_nz,

  input  logic                tbl_write,
  input  logic [1:0]          tbl_select,
  input  logic [5:0]          tbl_index,
  input  logic [15:0]         tbl_wdata,
  output logic [15:0]         lambda_rdata,

  input  logic                in_valid,
  input  logic [NZ_WIDTH-1:0] in_nz,
  input  block_info_t         in_info,
  input  logic                in_close,
  input  logic                in_close_break,

  output logic                md_valid,
  output logic                md_winner,
  output logic [5:0]          md_mode,
  output logic [31:0]         md_cost,
  output logic                md_row_end,

  output logic                row_closed,
  output logic [31:0]         row_hdr_bits,
  output logic                ev_pair_error,
  output logic                idle
);

  localparam int NUM_QP = 64;
  localparam int RATE_PRODUCT_WIDTH = NZ_WIDTH + 8;
  localparam int BITS_WIDTH = 17;

  // What the decision needs of a block
  typedef struct packed {
    logic        cand;
    logic [1:0]  size;
    logic [5:0]  mode;
    logic [11:0] hdr_bits;
    logic        row_end;
  } block_tag_t;

  // Lambda table, one gate per word
  logic [NUM_QP-1:0][15:0] lambda;

  for (genvar q = 0; q < NUM_QP; q++) begin : g_lambda
    logic        word_write;
    logic        word_clk;
    logic [15:0] word;

    assign word_write = tbl_write & (tbl_select == TABLE_LAMBDA) & (tbl_index == 6'(q));

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_write | core_rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (core_rst) begin
        word <= '0;
      end else begin
        word <= tbl_wdata;
      end
    end

    assign lambda[q] = word;
  end

  assign lambda_rdata = lambda[tbl_index];

  // Pipeline control
  logic valid1;
  logic valid2;
  logic valid3;
  logic close1;
  logic close2;
  logic close3;
  logic close_break1;
  logic close_break2;
  logic close_break3;
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid | in_close | valid1 | valid2 | valid3 | close1 | close2 | close3
                  | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (core_rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      close1 <= 1'b0;
      close2 <= 1'b0;
      close3 <= 1'b0;
      close_break1 <= 1'b0;
      close_break2 <= 1'b0;
      close_break3 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      close1 <= in_close;
      close2 <= close1;
      close3 <= close2;
      close_break1 <= in_close & in_close_break;
      close_break2 <= close_break1;
      close_break3 <= close_break2;
    end
  end

  // Stage 1: rate product, lambda of the row QP. The product's lowest three bits cannot
  // change the rounded rate, so they are not kept.
  logic [RATE_PRODUCT_WIDTH-4:0] rate_product;
  logic [RATE_PRODUCT_WIDTH-4:0] rate_product1;
  logic [15:0]                   lambda1;
  logic [23:0]                   satd1;
  block_tag_t                    tag;
  block_tag_t                    tag1;
  logic                          stage1_clk;

  assign rate_product = (RATE_PRODUCT_WIDTH - 3)'((RATE_PRODUCT_WIDTH'(in_nz)
                                                  * RATE_PRODUCT_WIDTH'(cfg_rate_nz[in_info.size[1]])) >> 3);

  assign tag.cand = in_info.cand;
  assign tag.size = in_info.size;
  assign tag.mode = in_info.mode;
  assign tag.hdr_bits = in_info.hdr_bits;
  assign tag.row_end = in_info.row_end;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (core_rst) begin
      rate_product1 <= '0;
      lambda1 <= '0;
      satd1 <= '0;
      tag1 <= '0;
    end else begin
      rate_product1 <= rate_product;
      lambda1 <= lambda[in_info.row_qp];
      satd1 <= in_info.satd;
      tag1 <= tag;
    end
  end

  // Stage 2: bits = header bits + rounded and saturated rate
  logic [RATE_PRODUCT_WIDTH-4:0] rate_rounded;
  logic [15:0]                   rate;
  logic [BITS_WIDTH-1:0]         bits2;
  logic [15:0]                   lambda2;
  logic [23:0]                   satd2;
  block_tag_t                    tag2;
  logic                          stage2_clk;

  assign rate_rounded = (rate_product1 + (RATE_PRODUCT_WIDTH - 3)'(1)) >> 1;
  assign rate = (rate_rounded[RATE_PRODUCT_WIDTH-4:16] != '0) ? '1 : rate_rounded[15:0];

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (core_rst) begin
      bits2 <= '0;
      lambda2 <= '0;
      satd2 <= '0;
      tag2 <= '0;
    end else begin
      bits2 <= BITS_WIDTH'(tag1.hdr_bits) + BITS_WIDTH'(rate);
      lambda2 <= lambda1;
      satd2 <= satd1;
      tag2 <= tag1;
    end
  end

  // Stage 3: lambda times each byte of bits. The SATD and the rounding term join the low
  // product before its lowest byte is dropped.
  logic [24:0] cost_high3;
  logic [24:0] cost_low3;
  block_tag_t  tag3;
  logic        stage3_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (core_rst) begin
      cost_high3 <= '0;
      cost_low3 <= '0;
      tag3 <= '0;
    end else begin
      cost_high3 <= 25'(lambda2) * 25'(bits2[BITS_WIDTH-1:8]);
      cost_low3 <= 25'((33'(lambda2) * 33'(bits2[7:0]) + 33'({satd2, 8'h80})) >> 8);
      tag3 <= tag2;
    end
  end

  // Waiting candidate 0 block
  logic        waiting;
  logic [31:0] wait_cost;
  logic [5:0]  wait_mode;
  logic [11:0] wait_hdr_bits;
  logic [1:0]  wait_size;

  // Stage 4: pairing and decision. The cost stays below 2^26, so its saturation to 32 bits
  // needs no logic. The comparison with the waiting cost is made from the two product
  // halves, beside the cost adder and not after it.
  logic [31:0] cost3;
  logic        block_c0;
  logic        block_c1;
  logic        lone_c0;
  logic        lone_c1;
  logic        paired;
  logic        break_c0;
  logic        c1_wins;
  logic        decide;
  logic        winner;
  logic [11:0] winner_hdr_bits;

  assign block_c0 = valid3 & ~tag3.cand;
  assign block_c1 = valid3 & tag3.cand;
  assign lone_c0 = block_c0 & waiting;
  assign lone_c1 = block_c1 & ~waiting;
  assign paired = block_c1 & waiting;
  assign break_c0 = close3 & close_break3 & waiting;
  assign cost3 = 32'(cost_high3) + 32'(cost_low3);
  assign c1_wins = 1'((34'(cost_high3) + 34'(cost_low3) - 34'(wait_cost)) >> 33);
  assign winner = lone_c1 | (paired & c1_wins);
  assign decide = lone_c0 | block_c1 | break_c0;
  assign winner_hdr_bits = winner ? tag3.hdr_bits : wait_hdr_bits;

  logic wait_clk;

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (block_c0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (core_rst) begin
      wait_cost <= '0;
      wait_mode <= '0;
      wait_hdr_bits <= '0;
      wait_size <= '0;
    end else begin
      wait_cost <= cost3;
      wait_mode <= tag3.mode;
      wait_hdr_bits <= tag3.hdr_bits;
      wait_size <= tag3.size;
    end
  end

  logic        decision_clk;
  logic [11:0] decided_hdr_bits;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decide | core_rst),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (core_rst) begin
      md_winner <= 1'b0;
      md_mode <= '0;
      md_cost <= '0;
      md_row_end <= 1'b0;
      decided_hdr_bits <= '0;
    end else begin
      md_winner <= winner;
      md_mode <= winner ? tag3.mode : wait_mode;
      md_cost <= winner ? cost3 : wait_cost;
      md_row_end <= block_c1 ? tag3.row_end : break_c0;
      decided_hdr_bits <= winner_hdr_bits;
    end
  end

  // Row state: decision pulses, header bits of the row, row close
  logic row_fresh;
  logic row_start;
  logic close4;
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid3 | close3 | md_valid | ev_pair_error | row_start | close4 | row_closed
                  | discard | core_rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (core_rst || discard) begin
      waiting <= 1'b0;
      md_valid <= 1'b0;
      ev_pair_error <= 1'b0;
      row_fresh <= 1'b1;
      row_start <= 1'b0;
      close4 <= 1'b0;
      row_closed <= 1'b0;
    end else begin
      md_valid <= decide;
      ev_pair_error <= lone_c0 | lone_c1 | break_c0
                     | (paired & (tag3.size != wait_size));
      close4 <= close3;
      row_closed <= close4;

      if (block_c0) begin
        waiting <= 1'b1;
      end else if (block_c1 || break_c0) begin
        waiting <= 1'b0;
      end

      row_start <= valid3 & row_fresh;
      if (close4) begin
        row_fresh <= 1'b1;
      end else if (valid3) begin
        row_fresh <= 1'b0;
      end
    end
  end

  // Header bits of the row, saturated
  logic [32:0] hdr_sum;
  logic        hdr_clk;

  assign hdr_sum = {1'b0, row_start ? 32'd0 : row_hdr_bits} + (md_valid ? 33'(decided_hdr_bits) : 33'd0);

  clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (row_start | md_valid | discard | core_rst),
    .test_enable (scan_en),
    .gated_clk   (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    if (core_rst || discard) begin
      row_hdr_bits <= '0;
    end else begin
      row_hdr_bits <= hdr_sum[32] ? '1 : hdr_sum[31:0];
    end
  end

  assign idle = ~(valid1 | valid2 | valid3 | close1 | close2 | close3 | close4 | md_valid
                  | row_start);

endmodule
