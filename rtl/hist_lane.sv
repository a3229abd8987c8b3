// The histogram lane adds each binned magnitude into its bin of the lane's register file
// by read-modify-write, one update a cycle. Read data is registered in rd_q, and the
// one-cycle loop through sum_q adds to the newest copy of the bin: sum_q, write_q1 or
// write_q2 while an update of the same bin is in flight, else rd_q. A drain reads a bin,
// reports it and writes zero behind it through the same pipeline.
module hist_lane
  import rcmd_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [Z_WIDTH-1:0]     in_z,
  input  logic [MAG_WIDTH-1:0]   in_mag,
  input  logic                   in_size_class,
  input  logic                   in_bin_enable,

  input  logic                   drain_valid,
  input  logic [BIN_WIDTH-1:0]   drain_bin,
  output logic                   drain_rdata_valid,
  output logic [COUNT_WIDTH-1:0] drain_count,
  output logic [SUM_WIDTH-1:0]   drain_sum,

  output logic                   idle
);

  localparam int WORD_WIDTH = COUNT_WIDTH + SUM_WIDTH;

  // Request
  logic                 update;
  logic [BIN_WIDTH-1:0] update_bin;
  logic                 request;

  assign update = in_valid & in_bin_enable & (in_z != '0);
  assign update_bin = {in_size_class, in_z[5:0] - 6'd1};
  assign request = update | drain_valid;

  // Stage valid flags
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (request | valid1 | valid2 | valid3 | valid4 | valid5 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= request;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // Stage 1: read request
  logic [BIN_WIDTH-1:0] addr1;
  logic [MAG_WIDTH-1:0] mag1;
  logic                 clear1;
  logic                 stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (request | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (core_rst) begin
      addr1 <= '0;
      mag1 <= '0;
      clear1 <= 1'b0;
    end else begin
      addr1 <= drain_valid ? drain_bin : update_bin;
      mag1 <= in_mag;
      clear1 <= drain_valid;
    end
  end

  // Stage 2: read data
  logic [BIN_WIDTH-1:0] addr2;
  logic [MAG_WIDTH-1:0] mag2;
  logic                 clear2;
  logic                 stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (core_rst) begin
      addr2 <= '0;
      mag2 <= '0;
      clear2 <= 1'b0;
    end else begin
      addr2 <= addr1;
      mag2 <= mag1;
      clear2 <= clear1;
    end
  end

  // Bank
  logic [WORD_WIDTH-1:0] read_data;
  logic [BIN_WIDTH-1:0]  addr4;
  logic [WORD_WIDTH-1:0] sum_q;

  hist_ram u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (valid1),
    .read_addr    (addr1),
    .read_data    (read_data),
    .write_enable (valid4),
    .write_addr   (addr4),
    .write_data   (sum_q)
  );

  // Bypass selects, one cycle ahead of the loop
  logic [BIN_WIDTH-1:0] addr3;
  logic [BIN_WIDTH-1:0] addr5;
  logic                 hit_sum;
  logic                 hit_write1;
  logic                 hit_write2;

  assign hit_sum = valid3 & (addr2 == addr3);
  assign hit_write1 = valid4 & (addr2 == addr4);
  assign hit_write2 = valid5 & (addr2 == addr5);

  // Stage 3: registered read data and the loop operands
  logic [MAG_WIDTH-1:0]  mag3;
  logic                  clear3;
  logic [WORD_WIDTH-1:0] rd_q;
  logic                  select_sum;
  logic                  select_write1;
  logic                  select_write2;
  logic                  select_read;
  logic                  stage3_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (core_rst) begin
      addr3 <= '0;
      mag3 <= '0;
      clear3 <= 1'b0;
      rd_q <= '0;
      select_sum <= 1'b0;
      select_write1 <= 1'b0;
      select_write2 <= 1'b0;
      select_read <= 1'b0;
    end else begin
      addr3 <= addr2;
      mag3 <= mag2;
      clear3 <= clear2;
      rd_q <= read_data;
      select_sum <= hit_sum;
      select_write1 <= ~hit_sum & hit_write1;
      select_write2 <= ~hit_sum & ~hit_write1 & hit_write2;
      select_read <= ~hit_sum & ~hit_write1 & ~hit_write2;
    end
  end

  // Forwarding loop
  logic [WORD_WIDTH-1:0]  write_q1;
  logic [WORD_WIDTH-1:0]  write_q2;
  logic [WORD_WIDTH-1:0]  current;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [SUM_WIDTH-1:0]   sum_next;

  // One-hot AND-OR, so the unknown read data of a bin written at the same edge never
  // reaches the adder when write_q2 is selected.
  assign current = ({WORD_WIDTH{select_sum}} & sum_q)
                 | ({WORD_WIDTH{select_write1}} & write_q1)
                 | ({WORD_WIDTH{select_write2}} & write_q2)
                 | ({WORD_WIDTH{select_read}} & rd_q);

  assign count_next = current[WORD_WIDTH-1:SUM_WIDTH] + COUNT_WIDTH'(1);
  assign sum_next = current[SUM_WIDTH-1:0] + SUM_WIDTH'(mag3);

  // Stage 4: sum and bank write
  logic clear4;
  logic stage4_clk;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (core_rst) begin
      sum_q <= '0;
      addr4 <= '0;
      clear4 <= 1'b0;
    end else begin
      sum_q <= clear3 ? '0 : {count_next, sum_next};
      addr4 <= addr3;
      clear4 <= clear3;
    end
  end

  // Drain report
  logic drain_report;
  logic drain_clk;

  assign drain_report = valid3 & clear3;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_report | core_rst),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (core_rst) begin
      drain_count <= '0;
      drain_sum <= '0;
    end else begin
      drain_count <= current[WORD_WIDTH-1:SUM_WIDTH];
      drain_sum <= current[SUM_WIDTH-1:0];
    end
  end

  assign drain_rdata_valid = valid4 & clear4;

  // Writes in flight
  logic write1_clk;
  logic write2_clk;

  clock_gate u_write1_gate (
    .clk         (clk),
    .enable      (valid4 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (write1_clk)
  );

  always_ff @(posedge write1_clk) begin
    if (core_rst) begin
      write_q1 <= '0;
      addr5 <= '0;
    end else begin
      write_q1 <= sum_q;
      addr5 <= addr4;
    end
  end

  clock_gate u_write2_gate (
    .clk         (clk),
    .enable      (valid5 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (write2_clk)
  );

  always_ff @(posedge write2_clk) begin
    if (core_rst) begin
      write_q2 <= '0;
    end else begin
      write_q2 <= write_q1;
    end
  end

  // Only updates count: a sweep's drains touch the bank alone and leave the block idle
  assign idle = ~((valid1 & ~clear1) | (valid2 & ~clear2) | (valid3 & ~clear3) | (valid4 & ~clear4));

endmodule
