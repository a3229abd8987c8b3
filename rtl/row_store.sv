// Lookahead store. A record waits in a one-entry input register until its entry of the
// row SRAM is free and is then written there. A late record is dropped instead, one whose
// row already has its QP or lies up to 128 rows behind the open row. A lookup reads the
// SRAM ahead of any write, answers two cycles later from the SRAM or from the input
// register, and frees the entry it used.
module row_store
  import rcmd_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        cfg_four_channel,
  input  logic        mode_change,
  input  logic        la_valid,
  output logic        la_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] la_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        row_open,
  input  logic [1:0]  row_channel,
  input  logic [7:0]  row_number,
  input  logic        lookup_req,
  input  logic [1:0]  lookup_channel,
  input  logic [7:0]  lookup_row,
  output logic        lookup_done,
  output logic        lookup_hit,
  output logic [31:0] lookup_target,
  output logic [15:0] lookup_ratio,
  output logic        ev_la_stale
);

  localparam int RECORD_WIDTH = 58;
  localparam int NUM_WORDS = 16;

  // Input register
  logic                    held_valid;
  logic [RECORD_WIDTH-1:0] held_record;
  logic [1:0]              held_channel;
  logic [7:0]              held_row;
  logic [7:0]              held_entry;
  logic                    take;

  assign la_ready = ~held_valid & ~core_rst;
  assign take = la_valid & la_ready;

  assign held_row = held_record[55:48];
  assign held_channel = cfg_four_channel ? held_record[57:56] : 2'd0;
  assign held_entry = cfg_four_channel ? {held_channel, held_row[5:0]} : held_row;

  // Channel state
  logic [NUM_CHANNELS-1:0]       open_valid;
  logic [NUM_CHANNELS-1:0][7:0]  open_row;
  logic [NUM_CHANNELS-1:0]       looked_up;

  // Valid bits
  logic [NUM_WORDS-1:0][15:0] entry_valid;
  logic [255:0]               entry_valid_flat;

  assign entry_valid_flat = entry_valid;

  // Lookup in flight
  logic       lookup_pending;
  logic [7:0] lookup_entry;
  logic [7:0] pending_entry;
  logic [7:0] pending_row;

  assign lookup_entry = cfg_four_channel ? {lookup_channel, lookup_row[5:0]} : lookup_row;

  // Stale rule
  // Row numbers wrap at 256, so a record whose distance ahead of the open row has its top
  // bit set is taken as up to 128 rows late and dropped, not kept for a later ring. Each
  // channel's late bit comes from its own open-row flops, and the held record's channel
  // picks one of the four at the end: a distance taken after the channel's select is a
  // select and a subtraction in series, which missed setup in ECO 1 on release 1.1.
  logic [7:0]              held_open_row;
  logic [NUM_CHANNELS-1:0] channel_late;
  logic                    stale;

  always_comb begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      logic [7:0] distance;
      distance = held_row - open_row[channel];
      channel_late[channel] = distance[7];
    end
  end

  assign held_open_row = open_row[held_channel];
  assign stale = open_valid[held_channel]
               & ((held_row == held_open_row)
                  | (looked_up[held_channel] & (held_row == held_open_row + 8'd1))
                  | channel_late[held_channel]);

  // Lookup answer, one cycle after the SRAM read
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic        pending_valid;
  logic        sram_hit;
  logic        forward_hit;

  assign pending_valid = entry_valid_flat[pending_entry];
  assign sram_hit = lookup_pending & pending_valid & (ram_rdata[55:48] == pending_row);
  assign forward_hit = lookup_pending
                     & ~pending_valid
                     & held_valid
                     & (held_entry == pending_entry)
                     & (held_row == pending_row);

  // A forwarded record would also read as stale, so forwarding wins. The write also waits
  // out a row_open cycle, so that a record for the row being opened is judged stale first.
  logic drop_stale;
  logic write_now;

  assign drop_stale = held_valid & stale & ~forward_hit & ~mode_change;
  assign write_now = held_valid
                   & ~stale
                   & ~entry_valid_flat[held_entry]
                   & ~lookup_req
                   & ~lookup_pending
                   & ~row_open
                   & ~mode_change;

  // First row of a channel frees its own entry
  logic       first_row;
  logic [7:0] row_entry;

  assign first_row = row_open & ~open_valid[row_channel];
  assign row_entry = cfg_four_channel ? {row_channel, row_number[5:0]} : row_number;

  // Row SRAM, lookup first
  row_ram u_row_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (lookup_req | write_now),
    .write      (write_now),
    .addr       (lookup_req ? lookup_entry : held_entry),
    .write_data ({{(64 - RECORD_WIDTH){1'b0}}, held_record}),
    .read_data  (ram_rdata)
  );

  // Control
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_rst | mode_change | take | held_valid | lookup_req | lookup_pending
                  | lookup_done | ev_la_stale),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst | mode_change) begin
      held_valid <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_done <= 1'b0;
      ev_la_stale <= 1'b0;
    end else begin
      if (take) begin
        held_valid <= 1'b1;
      end else if (write_now | drop_stale | forward_hit) begin
        held_valid <= 1'b0;
      end

      lookup_pending <= lookup_req;
      lookup_done <= lookup_pending;
      ev_la_stale <= drop_stale;
    end
  end

  // Held record
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (core_rst | take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (core_rst) begin
      held_record <= '0;
    end else begin
      held_record <= la_data[RECORD_WIDTH-1:0];
    end
  end

  // Entry and row of the lookup
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (core_rst | lookup_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (core_rst) begin
      pending_entry <= '0;
      pending_row <= '0;
    end else begin
      pending_entry <= lookup_entry;
      pending_row <= lookup_row;
    end
  end

  // Answer
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (core_rst | lookup_pending),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (core_rst) begin
      lookup_hit <= 1'b0;
      lookup_target <= '0;
      lookup_ratio <= '0;
    end else begin
      lookup_hit <= sram_hit | forward_hit;
      lookup_target <= sram_hit ? ram_rdata[47:16] : held_record[47:16];
      lookup_ratio <= sram_hit ? ram_rdata[15:0] : held_record[15:0];
    end
  end

  // Channel state
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    logic       channel_clk;
    logic       opens;
    logic       searched;
    logic       is_open;
    logic [7:0] row;
    logic       next_looked_up;

    assign opens = row_open & (row_channel == channel);
    assign searched = lookup_req & (lookup_channel == channel);

    clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (core_rst | mode_change | opens | searched),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (core_rst | mode_change) begin
        is_open <= 1'b0;
        row <= '0;
        next_looked_up <= 1'b0;
      end else if (opens) begin
        is_open <= 1'b1;
        row <= row_number;
        next_looked_up <= 1'b0;
      end else begin
        next_looked_up <= 1'b1;
      end
    end

    assign open_valid[channel] = is_open;
    assign open_row[channel] = row;
    assign looked_up[channel] = next_looked_up;
  end

  // Valid bits, gated per word
  for (genvar word = 0; word < NUM_WORDS; word++) begin : g_valid
    logic        word_clk;
    logic        set_here;
    logic        clear_used;
    logic        clear_first;
    logic [15:0] bits;

    assign set_here = write_now & (held_entry[7:4] == word);
    assign clear_used = sram_hit & (pending_entry[7:4] == word);
    assign clear_first = first_row & (row_entry[7:4] == word);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (core_rst | mode_change | set_here | clear_used | clear_first),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (core_rst | mode_change) begin
        bits <= '0;
      end else begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          if (set_here & (held_entry[3:0] == 4'(bit_index))) begin
            bits[bit_index] <= 1'b1;
          end
          if (clear_used & (pending_entry[3:0] == 4'(bit_index))) begin
            bits[bit_index] <= 1'b0;
          end
          if (clear_first & (row_entry[3:0] == 4'(bit_index))) begin
            bits[bit_index] <= 1'b0;
          end
        end
      end
    end

    assign entry_valid[word] = bits;
  end

endmodule
