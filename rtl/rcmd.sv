// Rate control and mode decision, top level
module rcmd
  import rcmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // West: coefficients and descriptors
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [127:0] coef_data,
  input  logic         coef_last,
  input  logic         blk_cand,
  input  logic [1:0]   blk_size,
  input  logic [5:0]   blk_mode,
  input  logic [11:0]  blk_hdr_bits,
  input  logic [23:0]  blk_satd,
  input  logic [1:0]   blk_channel,
  input  logic [7:0]   blk_row,
  input  logic         blk_row_end,

  // North: lookahead
  input  logic         la_valid,
  output logic         la_ready,
  input  logic [63:0]  la_data,

  // East: decisions and row QP
  output logic         md_valid,
  output logic         md_winner,
  output logic [5:0]   md_mode,
  output logic [31:0]  md_cost,
  output logic         md_row_end,
  output logic         rq_valid,
  output logic [5:0]   rq_qp,
  output logic [1:0]   rq_channel,
  output logic [7:0]   rq_row,

  // South: AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // South: scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic fabric_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst       (fabric_rst)
  );

  // Register access in the core domain
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        core_ready;

  ahb_bridge u_ahb_bridge (
    .hclk       (hclk),
    .fabric_rst (fabric_rst),
    .hresetn    (hresetn),
    .clk        (clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .core_ready (core_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  // Configuration
  logic                                  cfg_enable;
  logic                                  cfg_four_channel;
  logic [1:0][7:0]                       cfg_rate_nz;
  logic [1:0][15:0]                      cfg_est_a;
  logic [1:0][15:0]                      cfg_est_b;
  logic [31:0]                           cfg_bucket_size;
  logic [31:0]                           cfg_bucket_drain;
  logic [31:0]                           cfg_default_target;
  logic [15:0]                           cfg_default_ratio;
  logic [QP_WIDTH-1:0]                   cfg_init_qp;
  logic                                  init_qp_load;
  logic                                  mode_change;
  logic                                  discard;
  logic                                  tbl_write;
  logic [1:0]                            tbl_select;
  logic [5:0]                            tbl_index;
  logic [15:0]                           tbl_wdata;
  logic [15:0]                           threshold_rdata;
  logic [15:0]                           lambda_rdata;
  logic [15:0]                           inv_step_rdata;
  logic                                  pipe_idle;
  logic                                  banks_ready;
  logic                                  ev_row_break;
  logic                                  ev_pair_error;
  logic                                  ev_la_missing;
  logic                                  ev_bucket_overflow;
  logic                                  ev_row_saturated;
  logic                                  ev_la_stale;
  logic [NUM_CHANNELS-1:0][QP_WIDTH-1:0] channel_qp;
  logic [NUM_CHANNELS-1:0][31:0]         channel_fullness;

  config_regs u_config (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .core_ready         (core_ready),
    .cfg_enable         (cfg_enable),
    .cfg_four_channel   (cfg_four_channel),
    .cfg_rate_nz        (cfg_rate_nz),
    .cfg_est_a          (cfg_est_a),
    .cfg_est_b          (cfg_est_b),
    .cfg_bucket_size    (cfg_bucket_size),
    .cfg_bucket_drain   (cfg_bucket_drain),
    .cfg_default_target (cfg_default_target),
    .cfg_default_ratio  (cfg_default_ratio),
    .cfg_init_qp        (cfg_init_qp),
    .init_qp_load       (init_qp_load),
    .mode_change        (mode_change),
    .discard            (discard),
    .tbl_write          (tbl_write),
    .tbl_select         (tbl_select),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .threshold_rdata    (threshold_rdata),
    .lambda_rdata       (lambda_rdata),
    .inv_step_rdata     (inv_step_rdata),
    .pipe_idle          (pipe_idle),
    .banks_ready        (banks_ready),
    .ev_row_break       (ev_row_break),
    .ev_pair_error      (ev_pair_error),
    .ev_la_missing      (ev_la_missing),
    .ev_bucket_overflow (ev_bucket_overflow),
    .ev_row_saturated   (ev_row_saturated),
    .ev_la_stale        (ev_la_stale),
    .channel_qp         (channel_qp),
    .channel_fullness   (channel_fullness)
  );

  // Intake
  logic                            in_valid;
  logic [NUM_LANES*MAG_WIDTH-1:0]  in_mag;
  beat_info_t                      in_info;
  logic                            in_close;
  logic                            in_close_break;
  logic                            row_open;
  logic [1:0]                      row_channel;
  logic [7:0]                      row_number;
  logic [QP_WIDTH-1:0]             row_qp;
  logic                            banks_done;
  logic                            intake_idle;

  coef_intake u_coef_intake (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_data        (coef_data),
    .coef_last        (coef_last),
    .blk_cand         (blk_cand),
    .blk_size         (blk_size),
    .blk_mode         (blk_mode),
    .blk_hdr_bits     (blk_hdr_bits),
    .blk_satd         (blk_satd),
    .blk_channel      (blk_channel),
    .blk_row          (blk_row),
    .blk_row_end      (blk_row_end),
    .cfg_enable       (cfg_enable),
    .cfg_four_channel (cfg_four_channel),
    .discard          (discard),
    .channel_qp       (channel_qp),
    .banks_done       (banks_done),
    .out_valid        (in_valid),
    .out_mag          (in_mag),
    .out_info         (in_info),
    .out_close        (in_close),
    .out_close_break  (in_close_break),
    .row_open         (row_open),
    .row_channel      (row_channel),
    .row_number       (row_number),
    .row_qp           (row_qp),
    .ev_row_break     (ev_row_break),
    .ev_row_saturated (ev_row_saturated),
    .idle             (intake_idle)
  );

  // Zero QP
  logic                            zq_valid;
  logic [NUM_LANES*Z_WIDTH-1:0]    zq_z;
  logic [NUM_LANES*MAG_WIDTH-1:0]  zq_mag;
  beat_info_t                      zq_info;
  logic                            zq_close;
  logic                            zq_close_break;
  logic                            zero_qp_idle;

  zero_qp u_zero_qp (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .tbl_write       (tbl_write),
    .tbl_select      (tbl_select),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .threshold_rdata (threshold_rdata),
    .in_valid        (in_valid),
    .in_mag          (in_mag),
    .in_info         (in_info),
    .in_close        (in_close),
    .in_close_break  (in_close_break),
    .out_valid       (zq_valid),
    .out_z           (zq_z),
    .out_mag         (zq_mag),
    .out_info        (zq_info),
    .out_close       (zq_close),
    .out_close_break (zq_close_break),
    .idle            (zero_qp_idle)
  );

  // Histogram lanes
  logic                                    drain_valid;
  logic [BIN_WIDTH-1:0]                    drain_bin;
  logic [NUM_LANES-1:0]                    drain_rdata_valid;
  logic [NUM_LANES-1:0][COUNT_WIDTH-1:0]   drain_count;
  logic [NUM_LANES-1:0][SUM_WIDTH-1:0]     drain_sum;
  logic [NUM_LANES-1:0]                    lane_idle;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    hist_lane u_hist_lane (
      .clk               (clk),
      .core_rst          (core_rst),
      .scan_en           (scan_en),
      .in_valid          (zq_valid),
      .in_z              (zq_z[lane*Z_WIDTH +: Z_WIDTH]),
      .in_mag            (zq_mag[lane*MAG_WIDTH +: MAG_WIDTH]),
      .in_size_class     (zq_info.size[1]),
      .in_bin_enable     (zq_info.bin_enable),
      .drain_valid       (drain_valid),
      .drain_bin         (drain_bin),
      .drain_rdata_valid (drain_rdata_valid[lane]),
      .drain_count       (drain_count[lane]),
      .drain_sum         (drain_sum[lane]),
      .idle              (lane_idle[lane])
    );
  end

  // Block counts and row totals
  logic                                        bc_valid;
  logic [NZ_WIDTH-1:0]                         bc_nz;
  block_info_t                                 bc_info;
  logic                                        bc_close;
  logic                                        bc_close_break;
  logic [1:0][TOTAL_COUNT_WIDTH-1:0]           total_count;
  logic [1:0][TOTAL_SUM_WIDTH-1:0]             total_sum;
  logic                                        block_count_idle;

  block_count u_block_count (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .discard         (discard),
    .in_valid        (zq_valid),
    .in_z            (zq_z),
    .in_mag          (zq_mag),
    .in_info         (zq_info),
    .in_close        (zq_close),
    .in_close_break  (zq_close_break),
    .out_valid       (bc_valid),
    .out_nz          (bc_nz),
    .out_info        (bc_info),
    .out_close       (bc_close),
    .out_close_break (bc_close_break),
    .total_count     (total_count),
    .total_sum       (total_sum),
    .idle            (block_count_idle)
  );

  // Mode decision
  logic        row_closed;
  logic [31:0] row_hdr_bits;
  logic        mode_decision_idle;

  mode_decision u_mode_decision (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .discard        (discard),
    .cfg_rate_nz    (cfg_rate_nz),
    .tbl_write      (tbl_write),
    .tbl_select     (tbl_select),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .lambda_rdata   (lambda_rdata),
    .in_valid       (bc_valid),
    .in_nz          (bc_nz),
    .in_info        (bc_info),
    .in_close       (bc_close),
    .in_close_break (bc_close_break),
    .md_valid       (md_valid),
    .md_winner      (md_winner),
    .md_mode        (md_mode),
    .md_cost        (md_cost),
    .md_row_end     (md_row_end),
    .row_closed     (row_closed),
    .row_hdr_bits   (row_hdr_bits),
    .ev_pair_error  (ev_pair_error),
    .idle           (mode_decision_idle)
  );

  // Row search
  logic                       lookup_req;
  logic [1:0]                 lookup_channel;
  logic [7:0]                 lookup_row;
  logic                       lookup_done;
  logic                       lookup_hit;
  logic [31:0]                lookup_target;
  logic [15:0]                lookup_ratio;
  logic                       row_search_idle;

  row_search u_row_search (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .cfg_four_channel   (cfg_four_channel),
    .cfg_est_a          (cfg_est_a),
    .cfg_est_b          (cfg_est_b),
    .cfg_bucket_size    (cfg_bucket_size),
    .cfg_bucket_drain   (cfg_bucket_drain),
    .cfg_default_target (cfg_default_target),
    .cfg_default_ratio  (cfg_default_ratio),
    .cfg_init_qp        (cfg_init_qp),
    .init_qp_load       (init_qp_load),
    .mode_change        (mode_change),
    .discard            (discard),
    .tbl_write          (tbl_write),
    .tbl_select         (tbl_select),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .inv_step_rdata     (inv_step_rdata),
    .row_closed         (row_closed),
    .row_hdr_bits       (row_hdr_bits),
    .row_channel        (row_channel),
    .row_number         (row_number),
    .row_qp             (row_qp),
    .total_count        (total_count),
    .total_sum          (total_sum),
    .lane_idle          (lane_idle),
    .drain_valid        (drain_valid),
    .drain_bin          (drain_bin),
    .drain_rdata_valid  (drain_rdata_valid),
    .drain_count        (drain_count),
    .drain_sum          (drain_sum),
    .lookup_req         (lookup_req),
    .lookup_channel     (lookup_channel),
    .lookup_row         (lookup_row),
    .lookup_done        (lookup_done),
    .lookup_hit         (lookup_hit),
    .lookup_target      (lookup_target),
    .lookup_ratio       (lookup_ratio),
    .rq_valid           (rq_valid),
    .rq_qp              (rq_qp),
    .rq_channel         (rq_channel),
    .rq_row             (rq_row),
    .channel_qp         (channel_qp),
    .channel_fullness   (channel_fullness),
    .banks_done         (banks_done),
    .banks_ready        (banks_ready),
    .ev_la_missing      (ev_la_missing),
    .ev_bucket_overflow (ev_bucket_overflow),
    .idle               (row_search_idle)
  );

  // Lookahead store
  row_store u_row_store (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .cfg_four_channel (cfg_four_channel),
    .mode_change      (mode_change),
    .la_valid         (la_valid),
    .la_ready         (la_ready),
    .la_data          (la_data),
    .row_open         (row_open),
    .row_channel      (row_channel),
    .row_number       (row_number),
    .lookup_req       (lookup_req),
    .lookup_channel   (lookup_channel),
    .lookup_row       (lookup_row),
    .lookup_done      (lookup_done),
    .lookup_hit       (lookup_hit),
    .lookup_target    (lookup_target),
    .lookup_ratio     (lookup_ratio),
    .ev_la_stale      (ev_la_stale)
  );

  assign pipe_idle = intake_idle
                   & zero_qp_idle
                   & (&lane_idle)
                   & block_count_idle
                   & mode_decision_idle
                   & row_search_idle;

endmodule
