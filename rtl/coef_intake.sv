// Coefficient intake takes beats into a one-beat hold register, tracks blocks and rows,
// and passes each beat on with its lane magnitudes and its block's descriptor. The port
// side sees a row end as the beat is taken (rule 1 from the descriptor, rule 2 from a new
// channel or row number) and drops coef_ready at once, so the beat that breaks a row is
// the only one held. It waits in the hold register while the row closes and the banks
// are cleared, and then opens the next row.
module coef_intake
  import rcmd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,

  input  logic                                  coef_valid,
  output logic                                  coef_ready,
  input  logic [NUM_LANES*MAG_WIDTH-1:0]        coef_data,
  input  logic                                  coef_last,
  input  logic                                  blk_cand,
  input  logic [1:0]                            blk_size,
  input  logic [5:0]                            blk_mode,
  input  logic [11:0]                           blk_hdr_bits,
  input  logic [23:0]                           blk_satd,
  input  logic [1:0]                            blk_channel,
  input  logic [7:0]                            blk_row,
  input  logic                                  blk_row_end,

  input  logic                                  cfg_enable,
  input  logic                                  cfg_four_channel,
  input  logic                                  discard,
  input  logic [NUM_CHANNELS-1:0][QP_WIDTH-1:0] channel_qp,
  input  logic                                  banks_done,

  output logic                                  out_valid,
  output logic [NUM_LANES*MAG_WIDTH-1:0]        out_mag,
  output beat_info_t                            out_info,
  output logic                                  out_close,
  output logic                                  out_close_break,

  output logic                                  row_open,
  output logic [1:0]                            row_channel,
  output logic [7:0]                            row_number,
  output logic [QP_WIDTH-1:0]                   row_qp,

  output logic                                  ev_row_break,
  output logic                                  ev_row_saturated,
  output logic                                  idle
);

  typedef enum logic [1:0] {
    RUN,
    CLOSE,
    WAIT_BANKS
  } state_t;

  // Local copy of the enable, so coef_ready comes from registers
  logic enable_q;
  logic enable_clk;

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      ((cfg_enable ^ enable_q) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (core_rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  // Port side: block and row tracking as beats are taken
  logic       ready_q;
  logic       take;
  logic       port_first;
  logic       port_row_open;
  logic [1:0] port_channel;
  logic [7:0] port_row;
  logic [1:0] take_channel;
  logic       new_row;
  logic       take_opens;
  logic       take_breaks;
  logic       take_ends;
  logic       block_row_end;
  logic       hold_valid;
  logic       hold_ends;

  // The held block's descriptor, loaded with each first beat
  logic       hold_cand;
  logic [1:0] hold_size;
  logic [5:0] hold_mode;
  logic [11:0] hold_hdr_bits;
  logic [23:0] hold_satd;
  logic [1:0] hold_channel;
  logic [7:0] hold_row;
  logic       hold_row_end;

  assign coef_ready = ready_q & enable_q & ~core_rst;
  assign take = coef_valid & coef_ready;

  assign take_channel = cfg_four_channel ? blk_channel : 2'd0;
  assign new_row = ~port_row_open | (take_channel != port_channel) | (blk_row != port_row);
  assign take_opens = take & port_first & new_row;
  assign take_breaks = take & port_first & port_row_open & new_row;

  assign block_row_end = port_first ? (blk_cand & blk_row_end) : (hold_cand & hold_row_end);
  assign take_ends = take & coef_last & block_row_end;

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take | banks_done | discard | core_rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (core_rst || discard) begin
      ready_q <= 1'b0;
      port_first <= 1'b1;
      port_row_open <= 1'b0;
    end else begin
      if (take) begin
        port_first <= coef_last;
      end

      if (take_ends) begin
        port_row_open <= 1'b0;
      end else if (take_opens) begin
        port_row_open <= 1'b1;
      end

      // A beat that ends its row as it opens it keeps intake stopped for a second search
      if (take_breaks || take_ends) begin
        ready_q <= 1'b0;
      end else if (banks_done) begin
        ready_q <= ~(hold_valid & hold_ends);
      end
    end
  end

  logic port_row_clk;

  clock_gate u_port_row_gate (
    .clk         (clk),
    .enable      (take_opens | core_rst),
    .test_enable (scan_en),
    .gated_clk   (port_row_clk)
  );

  always_ff @(posedge port_row_clk) begin
    if (core_rst) begin
      port_channel <= '0;
      port_row <= '0;
    end else begin
      port_channel <= take_channel;
      port_row <= blk_row;
    end
  end

  // Hold register
  logic [NUM_LANES*MAG_WIDTH-1:0] hold_data;
  logic                           hold_first;
  logic                           hold_last;
  logic                           hold_opens;
  logic                           hold_breaks;
  logic                           pass;
  logic                           close_now;
  state_t                         state;
  logic                           hold_data_clk;
  logic                           hold_block_clk;

  clock_gate u_hold_data_gate (
    .clk         (clk),
    .enable      (take | core_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_data_clk)
  );

  always_ff @(posedge hold_data_clk) begin
    if (core_rst) begin
      hold_data <= '0;
      hold_first <= 1'b0;
      hold_last <= 1'b0;
      hold_opens <= 1'b0;
      hold_ends <= 1'b0;
    end else begin
      hold_data <= coef_data;
      hold_first <= port_first;
      hold_last <= coef_last;
      hold_opens <= take_opens;
      hold_ends <= take_ends;
    end
  end

  clock_gate u_hold_block_gate (
    .clk         (clk),
    .enable      ((take & port_first) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_block_clk)
  );

  always_ff @(posedge hold_block_clk) begin
    if (core_rst) begin
      hold_cand <= 1'b0;
      hold_size <= '0;
      hold_mode <= '0;
      hold_hdr_bits <= '0;
      hold_satd <= '0;
      hold_channel <= '0;
      hold_row <= '0;
      hold_row_end <= 1'b0;
    end else begin
      hold_cand <= blk_cand;
      hold_size <= blk_size;
      hold_mode <= blk_mode;
      hold_hdr_bits <= blk_hdr_bits;
      hold_satd <= blk_satd;
      hold_channel <= take_channel;
      hold_row <= blk_row;
      hold_row_end <= blk_row_end;
    end
  end

  // Control: hold occupancy, row state and the output pulses
  logic                      control_clk;
  logic [ROW_BEAT_WIDTH-1:0] row_beats;
  logic                      bin_enable;
  logic [QP_WIDTH-1:0]       open_qp;

  assign pass = hold_valid & (state == RUN) & ~hold_breaks;
  assign close_now = (state == CLOSE) | (hold_valid & (state == RUN) & hold_breaks);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (take | hold_valid | (state != RUN) | out_valid | out_close | discard | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst || discard) begin
      hold_valid <= 1'b0;
      hold_breaks <= 1'b0;
      state <= WAIT_BANKS;
      out_valid <= 1'b0;
      out_close <= 1'b0;
      out_close_break <= 1'b0;
      row_open <= 1'b0;
      ev_row_break <= 1'b0;
      ev_row_saturated <= 1'b0;
    end else begin
      out_valid <= pass;
      out_close <= close_now;
      out_close_break <= close_now & (state == RUN);
      row_open <= pass & hold_opens;
      ev_row_break <= close_now & (state == RUN);
      ev_row_saturated <= pass & ~bin_enable;

      if (take) begin
        hold_valid <= 1'b1;
        hold_breaks <= take_breaks;
      end else if (pass) begin
        hold_valid <= 1'b0;
      end else if (close_now) begin
        hold_breaks <= 1'b0;
      end

      case (state)
        RUN: begin
          if (close_now) begin
            state <= WAIT_BANKS;
          end else if (pass && hold_ends) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          state <= WAIT_BANKS;
        end
        default: begin
          if (banks_done) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // Row registers
  logic row_clk;
  logic beat_count_clk;

  assign open_qp = channel_qp[hold_channel];

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((pass & hold_opens) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (core_rst) begin
      row_channel <= '0;
      row_number <= '0;
      row_qp <= '0;
    end else begin
      row_channel <= hold_channel;
      row_number <= hold_row;
      row_qp <= open_qp;
    end
  end

  // Beats of the row, saturating
  assign bin_enable = hold_opens | (row_beats != '1);

  clock_gate u_beat_count_gate (
    .clk         (clk),
    .enable      (pass | core_rst),
    .test_enable (scan_en),
    .gated_clk   (beat_count_clk)
  );

  always_ff @(posedge beat_count_clk) begin
    if (core_rst) begin
      row_beats <= '0;
    end else if (hold_opens) begin
      row_beats <= ROW_BEAT_WIDTH'(1);
    end else if (bin_enable) begin
      row_beats <= row_beats + ROW_BEAT_WIDTH'(1);
    end
  end

  // Output beat
  logic [NUM_LANES*MAG_WIDTH-1:0] magnitude;
  beat_info_t                     info;
  logic                           out_clk;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_magnitude
    logic [MAG_WIDTH-1:0] value;

    assign value = hold_data[lane*MAG_WIDTH +: MAG_WIDTH];
    assign magnitude[lane*MAG_WIDTH +: MAG_WIDTH] = value[MAG_WIDTH-1] ? (~value + MAG_WIDTH'(1)) : value;
  end

  always_comb begin
    info.first = hold_first;
    info.last = hold_last;
    info.bin_enable = bin_enable;
    info.size = hold_size;
    info.cand = hold_cand;
    info.mode = hold_mode;
    info.hdr_bits = hold_hdr_bits;
    info.satd = hold_satd;
    info.row_end = hold_row_end & hold_cand;
    info.row_qp = hold_opens ? open_qp : row_qp;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pass | core_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_rst) begin
      out_mag <= '0;
      out_info <= '0;
    end else begin
      out_mag <= magnitude;
      out_info <= info;
    end
  end

  assign idle = ~(hold_valid | out_valid | out_close | (state == CLOSE));

endmodule
