// Inverse quantizer step table, one clock gate per word
module row_search_inv_step
  import rcmd_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                tbl_write,
  input  logic [1:0]          tbl_select,
  input  logic [5:0]          tbl_index,
  input  logic [15:0]         tbl_wdata,
  output logic [15:0]         inv_step_rdata,
  input  logic [QP_WIDTH-1:0] read_qp,
  output logic [15:0]         read_step
);

  logic [63:0][15:0] table_words;
  logic              table_write;

  assign table_write = tbl_write & (tbl_select == TABLE_INV_STEP);

  for (genvar index = 0; index < 64; index++) begin : g_word
    logic        word_clk;
    logic        load;
    logic [15:0] word;

    assign load = table_write & (tbl_index == index);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (core_rst | load),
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

    assign table_words[index] = word;
  end

  assign inv_step_rdata = table_words[tbl_index];
  assign read_step = table_words[read_qp];

endmodule
