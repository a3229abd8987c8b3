// Configuration and status registers of the core, reached from the bus bridge. A request
// is decoded in its first cycle while the table address goes out to the table owners, and
// it is checked, written and answered in the second, so reg_done follows reg_req by two
// cycles. Protected registers refuse writes unless intake is disabled and the pipeline is
// idle, and every write that changes the data path sends its pulse once the new value is out.
module config_regs
  import rcmd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,

  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [9:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_done,
  output logic [31:0]                           reg_rdata,
  output logic                                  reg_error,
  output logic                                  core_ready,

  output logic                                  cfg_enable,
  output logic                                  cfg_four_channel,
  output logic [1:0][7:0]                       cfg_rate_nz,
  output logic [1:0][15:0]                      cfg_est_a,
  output logic [1:0][15:0]                      cfg_est_b,
  output logic [31:0]                           cfg_bucket_size,
  output logic [31:0]                           cfg_bucket_drain,
  output logic [31:0]                           cfg_default_target,
  output logic [15:0]                           cfg_default_ratio,
  output logic [QP_WIDTH-1:0]                   cfg_init_qp,
  output logic                                  init_qp_load,
  output logic                                  mode_change,
  output logic                                  discard,

  output logic                                  tbl_write,
  output logic [1:0]                            tbl_select,
  output logic [5:0]                            tbl_index,
  output logic [15:0]                           tbl_wdata,
  input  logic [15:0]                           threshold_rdata,
  input  logic [15:0]                           lambda_rdata,
  input  logic [15:0]                           inv_step_rdata,

  input  logic                                  pipe_idle,
  input  logic                                  banks_ready,
  input  logic                                  ev_row_break,
  input  logic                                  ev_pair_error,
  input  logic                                  ev_la_missing,
  input  logic                                  ev_bucket_overflow,
  input  logic                                  ev_row_saturated,
  input  logic                                  ev_la_stale,
  input  logic [NUM_CHANNELS-1:0][QP_WIDTH-1:0] channel_qp,
  input  logic [NUM_CHANNELS-1:0][31:0]         channel_fullness
);

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_INIT_QP = 10'h002;
  localparam logic [9:0] ADDRESS_BUCKET_SIZE = 10'h003;
  localparam logic [9:0] ADDRESS_BUCKET_DRAIN = 10'h004;
  localparam logic [9:0] ADDRESS_RATE_NZ = 10'h005;
  localparam logic [9:0] ADDRESS_EST_A = 10'h006;
  localparam logic [9:0] ADDRESS_EST_B = 10'h007;
  localparam logic [9:0] ADDRESS_DEFAULT_TARGET = 10'h008;
  localparam logic [9:0] ADDRESS_DEFAULT_RATIO = 10'h009;

  localparam logic [QP_WIDTH-1:0] INIT_QP_RESET = QP_WIDTH'(32);
  localparam logic [15:0] DEFAULT_RATIO_RESET = 16'h1000;

  // Register indices of the decoded request
  localparam int SELECT_CTRL = 0;
  localparam int SELECT_STATUS = 1;
  localparam int SELECT_INIT_QP = 2;
  localparam int SELECT_BUCKET_SIZE = 3;
  localparam int SELECT_BUCKET_DRAIN = 4;
  localparam int SELECT_RATE_NZ = 5;
  localparam int SELECT_EST_A = 6;
  localparam int SELECT_EST_B = 7;
  localparam int SELECT_DEFAULT_TARGET = 8;
  localparam int SELECT_DEFAULT_RATIO = 9;
  localparam int SELECT_ROW_QP = 10;
  localparam int SELECT_FULLNESS = 11;
  localparam int SELECT_TABLE = 12;
  localparam int SELECT_COUNT = 13;

  // Address decode
  logic [SELECT_COUNT-1:0] request_select;
  logic                    request_table;
  logic                    request_protected;

  always_comb begin
    request_select = '0;
    request_select[SELECT_CTRL] = reg_addr == ADDRESS_CTRL;
    request_select[SELECT_STATUS] = reg_addr == ADDRESS_STATUS;
    request_select[SELECT_INIT_QP] = reg_addr == ADDRESS_INIT_QP;
    request_select[SELECT_BUCKET_SIZE] = reg_addr == ADDRESS_BUCKET_SIZE;
    request_select[SELECT_BUCKET_DRAIN] = reg_addr == ADDRESS_BUCKET_DRAIN;
    request_select[SELECT_RATE_NZ] = reg_addr == ADDRESS_RATE_NZ;
    request_select[SELECT_EST_A] = reg_addr == ADDRESS_EST_A;
    request_select[SELECT_EST_B] = reg_addr == ADDRESS_EST_B;
    request_select[SELECT_DEFAULT_TARGET] = reg_addr == ADDRESS_DEFAULT_TARGET;
    request_select[SELECT_DEFAULT_RATIO] = reg_addr == ADDRESS_DEFAULT_RATIO;
    request_select[SELECT_ROW_QP] = reg_addr[9:2] == 8'h04;
    request_select[SELECT_FULLNESS] = reg_addr[9:2] == 8'h05;
    request_select[SELECT_TABLE] = request_table;
  end

  assign request_table = (reg_addr[9:8] == 2'b00) & (reg_addr[7:6] != 2'b00);

  // CTRL is protected only in a write that changes four_channel
  assign request_protected = (request_select[SELECT_CTRL] & (reg_wdata[1] != cfg_four_channel))
                           | (|request_select[SELECT_DEFAULT_RATIO:SELECT_INIT_QP])
                           | request_table;

  // Decode stage
  logic                    decode_clk;
  logic                    decode_valid;
  logic [SELECT_COUNT-1:0] decode_select;
  logic                    decode_write;
  logic                    decode_protected;
  logic [1:0]              decode_channel;
  logic                    decode_idle;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (reg_req | decode_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (core_rst) begin
      decode_valid <= 1'b0;
      decode_select <= '0;
      decode_write <= 1'b0;
      decode_protected <= 1'b0;
      decode_channel <= '0;
      decode_idle <= 1'b0;
    end else begin
      decode_valid <= reg_req;
      decode_select <= request_select;
      decode_write <= reg_write;
      decode_protected <= request_protected;
      decode_channel <= reg_addr[1:0];
      decode_idle <= pipe_idle;
    end
  end

  // Table address and write data
  logic table_address_clk;

  clock_gate u_table_address_gate (
    .clk         (clk),
    .enable      ((reg_req & request_table) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (table_address_clk)
  );

  always_ff @(posedge table_address_clk) begin
    if (core_rst) begin
      tbl_select <= TABLE_THRESHOLD;
      tbl_index <= '0;
      tbl_wdata <= '0;
    end else begin
      tbl_select <= reg_addr[7:6] - 2'd1;
      tbl_index <= reg_addr[5:0];
      tbl_wdata <= reg_wdata[15:0];
    end
  end

  // Access check
  logic mapped;
  logic locked;
  logic access_error;
  logic write_allowed;

  assign mapped = |decode_select;
  assign locked = cfg_enable | ~decode_idle;
  assign access_error = ~mapped | ~banks_ready | (decode_write & decode_protected & locked);
  assign write_allowed = decode_valid & decode_write & ~access_error;

  // Write strobes
  logic write_ctrl;
  logic write_status;
  logic write_init_qp;
  logic write_bucket_size;
  logic write_bucket_drain;
  logic write_rate_nz;
  logic write_est_a;
  logic write_est_b;
  logic write_default_target;
  logic write_default_ratio;
  logic write_table;
  logic channel_mode_change;

  assign write_ctrl = write_allowed & decode_select[SELECT_CTRL];
  assign write_status = write_allowed & decode_select[SELECT_STATUS];
  assign write_init_qp = write_allowed & decode_select[SELECT_INIT_QP];
  assign write_bucket_size = write_allowed & decode_select[SELECT_BUCKET_SIZE];
  assign write_bucket_drain = write_allowed & decode_select[SELECT_BUCKET_DRAIN];
  assign write_rate_nz = write_allowed & decode_select[SELECT_RATE_NZ];
  assign write_est_a = write_allowed & decode_select[SELECT_EST_A];
  assign write_est_b = write_allowed & decode_select[SELECT_EST_B];
  assign write_default_target = write_allowed & decode_select[SELECT_DEFAULT_TARGET];
  assign write_default_ratio = write_allowed & decode_select[SELECT_DEFAULT_RATIO];
  assign write_table = write_allowed & decode_select[SELECT_TABLE];
  assign channel_mode_change = write_ctrl & (reg_wdata[1] != cfg_four_channel);

  // CTRL
  logic ctrl_clk;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | core_rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (core_rst) begin
      cfg_enable <= 1'b0;
      cfg_four_channel <= 1'b0;
    end else begin
      cfg_enable <= reg_wdata[0];
      cfg_four_channel <= reg_wdata[1];
    end
  end

  // INIT_QP
  logic init_qp_clk;

  clock_gate u_init_qp_gate (
    .clk         (clk),
    .enable      (write_init_qp | core_rst),
    .test_enable (scan_en),
    .gated_clk   (init_qp_clk)
  );

  always_ff @(posedge init_qp_clk) begin
    if (core_rst) begin
      cfg_init_qp <= INIT_QP_RESET;
    end else begin
      cfg_init_qp <= reg_wdata[QP_WIDTH-1:0];
    end
  end

  // BUCKET_SIZE
  logic bucket_size_clk;

  clock_gate u_bucket_size_gate (
    .clk         (clk),
    .enable      (write_bucket_size | core_rst),
    .test_enable (scan_en),
    .gated_clk   (bucket_size_clk)
  );

  always_ff @(posedge bucket_size_clk) begin
    if (core_rst) begin
      cfg_bucket_size <= '0;
    end else begin
      cfg_bucket_size <= reg_wdata;
    end
  end

  // BUCKET_DRAIN
  logic bucket_drain_clk;

  clock_gate u_bucket_drain_gate (
    .clk         (clk),
    .enable      (write_bucket_drain | core_rst),
    .test_enable (scan_en),
    .gated_clk   (bucket_drain_clk)
  );

  always_ff @(posedge bucket_drain_clk) begin
    if (core_rst) begin
      cfg_bucket_drain <= '0;
    end else begin
      cfg_bucket_drain <= reg_wdata;
    end
  end

  // RATE_NZ
  logic rate_nz_clk;

  clock_gate u_rate_nz_gate (
    .clk         (clk),
    .enable      (write_rate_nz | core_rst),
    .test_enable (scan_en),
    .gated_clk   (rate_nz_clk)
  );

  always_ff @(posedge rate_nz_clk) begin
    if (core_rst) begin
      cfg_rate_nz <= '0;
    end else begin
      cfg_rate_nz <= reg_wdata[15:0];
    end
  end

  // EST_A
  logic est_a_clk;

  clock_gate u_est_a_gate (
    .clk         (clk),
    .enable      (write_est_a | core_rst),
    .test_enable (scan_en),
    .gated_clk   (est_a_clk)
  );

  always_ff @(posedge est_a_clk) begin
    if (core_rst) begin
      cfg_est_a <= '0;
    end else begin
      cfg_est_a <= reg_wdata;
    end
  end

  // EST_B
  logic est_b_clk;

  clock_gate u_est_b_gate (
    .clk         (clk),
    .enable      (write_est_b | core_rst),
    .test_enable (scan_en),
    .gated_clk   (est_b_clk)
  );

  always_ff @(posedge est_b_clk) begin
    if (core_rst) begin
      cfg_est_b <= '0;
    end else begin
      cfg_est_b <= reg_wdata;
    end
  end

  // DEFAULT_TARGET
  logic default_target_clk;

  clock_gate u_default_target_gate (
    .clk         (clk),
    .enable      (write_default_target | core_rst),
    .test_enable (scan_en),
    .gated_clk   (default_target_clk)
  );

  always_ff @(posedge default_target_clk) begin
    if (core_rst) begin
      cfg_default_target <= '0;
    end else begin
      cfg_default_target <= reg_wdata;
    end
  end

  // DEFAULT_RATIO
  logic default_ratio_clk;

  clock_gate u_default_ratio_gate (
    .clk         (clk),
    .enable      (write_default_ratio | core_rst),
    .test_enable (scan_en),
    .gated_clk   (default_ratio_clk)
  );

  always_ff @(posedge default_ratio_clk) begin
    if (core_rst) begin
      cfg_default_ratio <= DEFAULT_RATIO_RESET;
    end else begin
      cfg_default_ratio <= reg_wdata[15:0];
    end
  end

  // Sticky status bits
  logic [4:0] status_event;
  logic [4:0] status_sticky;
  logic [4:0] status_clear;
  logic       status_clk;

  assign status_event = {ev_la_stale,
                         ev_row_saturated,
                         ev_bucket_overflow,
                         ev_la_missing,
                         ev_row_break | ev_pair_error};
  assign status_clear = write_status ? reg_wdata[12:8] : 5'd0;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((|status_event) | write_status | core_rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // A new event wins over a clear in the same cycle
  always_ff @(posedge status_clk) begin
    if (core_rst) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_event;
    end
  end

  // Read data
  logic [31:0] read_data;
  logic [15:0] table_rdata;

  always_comb begin
    case (tbl_select)
      TABLE_LAMBDA: table_rdata = lambda_rdata;
      TABLE_INV_STEP: table_rdata = inv_step_rdata;
      default: table_rdata = threshold_rdata;
    endcase
  end

  always_comb begin
    read_data = '0;
    if (decode_select[SELECT_CTRL]) begin
      read_data = read_data | {30'd0, cfg_four_channel, cfg_enable};
    end
    if (decode_select[SELECT_STATUS]) begin
      read_data = read_data | {19'd0, status_sticky, 6'd0, banks_ready, decode_idle};
    end
    if (decode_select[SELECT_INIT_QP]) begin
      read_data = read_data | 32'(cfg_init_qp);
    end
    if (decode_select[SELECT_BUCKET_SIZE]) begin
      read_data = read_data | cfg_bucket_size;
    end
    if (decode_select[SELECT_BUCKET_DRAIN]) begin
      read_data = read_data | cfg_bucket_drain;
    end
    if (decode_select[SELECT_RATE_NZ]) begin
      read_data = read_data | {16'd0, cfg_rate_nz};
    end
    if (decode_select[SELECT_EST_A]) begin
      read_data = read_data | cfg_est_a;
    end
    if (decode_select[SELECT_EST_B]) begin
      read_data = read_data | cfg_est_b;
    end
    if (decode_select[SELECT_DEFAULT_TARGET]) begin
      read_data = read_data | cfg_default_target;
    end
    if (decode_select[SELECT_DEFAULT_RATIO]) begin
      read_data = read_data | {16'd0, cfg_default_ratio};
    end
    if (decode_select[SELECT_ROW_QP]) begin
      read_data = read_data | 32'(channel_qp[decode_channel]);
    end
    if (decode_select[SELECT_FULLNESS]) begin
      read_data = read_data | channel_fullness[decode_channel];
    end
    if (decode_select[SELECT_TABLE]) begin
      read_data = read_data | {16'd0, table_rdata};
    end
  end

  // Answer and pulses
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (decode_valid | reg_done | core_rst),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (core_rst) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      tbl_write <= 1'b0;
      discard <= 1'b0;
      mode_change <= 1'b0;
      init_qp_load <= 1'b0;
    end else begin
      reg_done <= decode_valid;
      reg_rdata <= read_data;
      reg_error <= access_error;
      tbl_write <= write_table;
      discard <= (write_table & (tbl_select == TABLE_THRESHOLD)) | channel_mode_change;
      mode_change <= channel_mode_change;
      init_qp_load <= write_init_qp;
    end
  end

  // Core ready from one register, so that a single foreign signal enters the bridge's
  // synchronizer
  logic ready_clk;

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (core_rst | (core_ready ^ banks_ready)),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= banks_ready;
    end
  end

endmodule
