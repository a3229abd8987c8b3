// Self-checking top-level testbench of the rate-control and mode-decision block
`timescale 1ns/1ps

module rcmd_tb;

  import rcmd_scoreboard::*;
  import rcmd_stimulus::*;

  // Clocks and resets
  real period_ns;
  real hclk_period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // Ports
  logic         coef_valid;
  logic         coef_ready;
  logic [127:0] coef_data;
  logic         coef_last;
  logic         blk_cand;
  logic [1:0]   blk_size;
  logic [5:0]   blk_mode;
  logic [11:0]  blk_hdr_bits;
  logic [23:0]  blk_satd;
  logic [1:0]   blk_channel;
  logic [7:0]   blk_row;
  logic         blk_row_end;
  logic         la_valid;
  logic         la_ready;
  logic [63:0]  la_data;
  logic         md_valid;
  logic         md_winner;
  logic [5:0]   md_mode;
  logic [31:0]  md_cost;
  logic         md_row_end;
  logic         rq_valid;
  logic [5:0]   rq_qp;
  logic [1:0]   rq_channel;
  logic [7:0]   rq_row;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         test_mode;

  rcmd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .coef_last    (coef_last),
    .blk_cand     (blk_cand),
    .blk_size     (blk_size),
    .blk_mode     (blk_mode),
    .blk_hdr_bits (blk_hdr_bits),
    .blk_satd     (blk_satd),
    .blk_channel  (blk_channel),
    .blk_row      (blk_row),
    .blk_row_end  (blk_row_end),
    .la_valid     (la_valid),
    .la_ready     (la_ready),
    .la_data      (la_data),
    .md_valid     (md_valid),
    .md_winner    (md_winner),
    .md_mode      (md_mode),
    .md_cost      (md_cost),
    .md_row_end   (md_row_end),
    .rq_valid     (rq_valid),
    .rq_qp        (rq_qp),
    .rq_channel   (rq_channel),
    .rq_row       (rq_row),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .test_mode    (test_mode)
  );

  reference model;
  stimulus stim;
  string test_name;
  string cases_dir;
  int unsigned seed;

  // hready is the hreadyout of the slave whose data phase is on the bus. Until a test adds
  // another slave, this block is the only one and the bus idles on it.
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_BLOCK,
    OWNER_OTHER
  } data_owner_t;

  bit other_slave_on;
  logic other_hsel;
  int other_waits;
  int other_waits_left;
  data_owner_t data_owner;

  assign hready = !other_slave_on ? hreadyout
                : (data_owner == OWNER_BLOCK) ? hreadyout
                : (data_owner == OWNER_OTHER) ? (other_waits_left == 0)
                : 1'b1;

  // The other slave inserts other_waits wait states into each of its transfers
  always @(posedge hclk) begin
    if (hready === 1'b1) begin
      if (hsel === 1'b1) begin
        data_owner <= OWNER_BLOCK;
      end else if (other_hsel === 1'b1 && htrans[1] === 1'b1) begin
        data_owner <= OWNER_OTHER;
        other_waits_left <= other_waits;
      end else begin
        data_owner <= OWNER_NONE;
      end
    end else if (other_waits_left > 0) begin
      other_waits_left <= other_waits_left - 1;
    end
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    // The fabric clock has its own period, 2.0 ns at every grade of the core clock
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) begin
      hclk_period_ns = 2.0;
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock runs at an odd phase to the core clock
  initial begin
    hclk = 0;
    #0.37;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // Cycle count of the core clock, advanced between rising edges
  longint cycle;
  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  // Coefficient stream

  beat_t bus_beat;
  bit gap_loaded;
  int gap_left;
  longint beats_taken;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint offer_cycle;
  longint row_end_cycles [$];
  longint row_first_beat_cycle;
  longint row_last_beat_cycle;
  longint open_gap;
  longint break_beat_cycle;
  bit restart_pending;
  longint restart_cycle;
  longint restart_gap;
  longint records_taken;
  bit ready_check;
  bit ready_window;
  longint ready_window_start;
  longint ready_restart_cycle;
  longint longest_pause;
  bit outputs_checked;
  bit case_mode;

  task automatic drive_beat(beat_t beat);
    coef_data <= beat.data;
    coef_last <= beat.last;
    blk_cand <= beat.cand;
    blk_size <= beat.size;
    blk_mode <= beat.mode;
    blk_hdr_bits <= beat.hdr_bits;
    blk_satd <= beat.satd;
    blk_channel <= beat.channel;
    blk_row <= beat.row;
    blk_row_end <= beat.row_end;
  endtask

  bit beat_taken;
  bit stream_advance;
  int beats_waiting;
  int beat_ended;
  int unsigned rows_opened_before;

  always @(posedge clk) begin
    beat_taken = coef_valid === 1'b1 && coef_ready === 1'b1;
    stream_advance = coef_valid !== 1'b1 || coef_ready === 1'b1;
    if (outputs_checked && rst_n === 1'b1 && $isunknown(coef_ready)) begin
      report::fail("coef_ready is unknown");
    end
    if (beat_taken) begin
      if (rst_n !== 1'b1) begin
        report::fail("a beat was taken while rst_n is low");
      end
      if (restart_pending) begin
        restart_cycle = cycle;
        restart_gap = cycle - break_beat_cycle;
        restart_pending = 0;
      end
      rows_opened_before = model.rows_opened;
      beat_ended = model.take_beat(bus_beat);
      if (beats_taken == 0) begin
        first_beat_cycle = cycle;
      end
      if (model.rows_opened != rows_opened_before) begin
        open_gap = cycle - row_last_beat_cycle;
        row_first_beat_cycle = cycle;
      end
      if (beat_ended == 2) begin
        longint end_cycle;
        break_beat_cycle = cycle;
        restart_pending = 1;
        end_cycle = (offer_cycle - 1 > last_beat_cycle) ? offer_cycle - 1 : last_beat_cycle;
        row_end_cycles.push_back(end_cycle);
      end
      beats_taken++;
      last_beat_cycle = cycle;
      if (beat_ended == 1) begin
        row_end_cycles.push_back(cycle);
        row_last_beat_cycle = cycle;
      end
      if (beat_ended != 0) begin
        ready_window = 1;
        ready_window_start = cycle;
      end
    end

    // Ready is held low only from a row end until the banks are clear
    if (ready_check) begin
      if (coef_ready === 1'b1) begin
        if (ready_window && cycle != ready_window_start) begin
          if (cycle - ready_window_start > longest_pause) begin
            longest_pause = cycle - ready_window_start;
          end
          ready_window = 0;
          ready_restart_cycle = cycle;
        end
      end else if (!ready_window) begin
        report::fail("coef_ready is low outside the row-end window, while enabled");
      end
    end

    if (stream_advance) begin
      if (stim.beats.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = stim.beats[0].gap;
          gap_loaded = 1;
        end
        if (gap_left > 0) begin
          gap_left--;
          coef_valid <= 1'b0;
        end else if (records_taken >= stim.beats[0].wait_records) begin
          stream_item_t beat_item;
          beat_item = stim.next_beat();
          beats_waiting = stim.beats.size();
          gap_loaded = 0;
          bus_beat = beat_item.beat;
          drive_beat(beat_item.beat);
          coef_valid <= 1'b1;
          offer_cycle = cycle + 1;
        end else begin
          coef_valid <= 1'b0;
        end
      end else begin
        coef_valid <= 1'b0;
      end
    end
  end

  // Lookahead stream

  logic [63:0] bus_record;
  bit bus_record_floating;
  bit record_gap_loaded;
  int record_gap_left;
  bit record_condition_met;
  longint record_condition_cycle;
  longint floating_record_cycle;
  bit floating_record_taken;
  int stale_drops;
  longint record_offer_cycle;
  longint longest_record_wait;

  bit record_taken;
  bit record_advance;

  always @(posedge clk) begin
    record_taken = la_valid === 1'b1 && la_ready === 1'b1;
    record_advance = la_valid !== 1'b1 || la_ready === 1'b1;
    if (outputs_checked && rst_n === 1'b1 && $isunknown(la_ready)) begin
      report::fail("la_ready is unknown");
    end
    if (record_taken) begin
      if (rst_n !== 1'b1) begin
        report::fail("a record was taken while rst_n is low");
      end
      if (cycle - record_offer_cycle > longest_record_wait) begin
        longest_record_wait = cycle - record_offer_cycle;
      end
      if (bus_record_floating) begin
        floating_record_taken = 1;
        floating_record_cycle = cycle;
      end else if (model.take_record(bus_record)) begin
        stale_drops++;
      end
      records_taken++;
    end

    if (record_advance) begin
      if (stim.records.size() > 0) begin
        if (!record_gap_loaded) begin
          record_gap_left = stim.records[0].gap;
          record_gap_loaded = 1;
          record_condition_met = 0;
        end
        if (!record_condition_met && beats_taken >= stim.records[0].wait_beats) begin
          record_condition_met = 1;
          record_condition_cycle = (stim.records[0].wait_beats > 0) ? last_beat_cycle : cycle;
        end
        if (record_gap_left > 0) begin
          record_gap_left--;
          la_valid <= 1'b0;
        end else if (record_condition_met
                     && cycle + 1 >= record_condition_cycle + stim.records[0].delay) begin
          record_item_t record_item;
          record_item = stim.next_record();
          record_gap_loaded = 0;
          bus_record = record_item.data;
          bus_record_floating = record_item.floating;
          la_data <= record_item.data;
          la_valid <= 1'b1;
          record_offer_cycle = cycle + 1;
        end else begin
          la_valid <= 1'b0;
        end
      end else begin
        la_valid <= 1'b0;
      end
    end
  end

  // Output monitors

  decision_t case_decisions [$];
  row_qp_t case_row_qps [$];
  longint worst_latency;
  longint best_latency;
  int decisions_seen;
  int row_qps_seen;
  bit alternative_seen;
  row_qp_t alternative_result;
  logic [5:0] alternative_qp_seen;
  logic [5:0] qp_seen [4][256];

  always @(posedge clk) begin
    if (outputs_checked && rst_n === 1'b1) begin
      if ($isunknown(md_valid) || $isunknown(rq_valid)) begin
        report::fail("md_valid or rq_valid is unknown");
      end
      if (md_valid === 1'b1) begin
        check_decision();
      end
      if (rq_valid === 1'b1) begin
        check_row_qp();
      end
    end
  end

  task automatic check_decision();
    decision_t wanted;
    decisions_seen++;
    if ($isunknown({md_winner, md_mode, md_cost, md_row_end})) begin
      report::fail("md_* unknown with md_valid");
    end
    if (case_mode) begin
      if (case_decisions.size() == 0) begin
        report::fail("a decision that the case file does not expect");
      end else begin
        wanted = case_decisions.pop_front();
        if ({md_winner, md_mode, md_cost, md_row_end}
            !== {wanted.winner, wanted.mode, wanted.cost, wanted.row_end}) begin
          report::fail($sformatf("decision %0d against the case file: seen winner %0d mode %0h cost %0h row_end %0d, expected %0d %0h %0h %0d",
                         decisions_seen, md_winner, md_mode, md_cost, md_row_end,
                         wanted.winner, wanted.mode, wanted.cost, wanted.row_end));
        end
      end
    end
    if (model.decisions.size() == 0) begin
      report::fail($sformatf("decision %0d not expected by the scoreboard (winner %0d cost %0h)",
                     decisions_seen, md_winner, md_cost));
      return;
    end
    wanted = model.decisions.pop_front();
    report::count();
    if ({md_winner, md_mode, md_cost, md_row_end}
        !== {wanted.winner, wanted.mode, wanted.cost, wanted.row_end}) begin
      report::fail($sformatf("decision %0d: seen winner %0d mode %0h cost %0h row_end %0d, expected %0d %0h %0h %0d",
                     decisions_seen, md_winner, md_mode, md_cost, md_row_end,
                     wanted.winner, wanted.mode, wanted.cost, wanted.row_end));
    end
  endtask

  task automatic check_row_qp();
    row_qp_t wanted;
    longint latency;
    row_qps_seen++;
    if ($isunknown({rq_qp, rq_channel, rq_row})) begin
      report::fail("rq_* unknown with rq_valid");
    end else begin
      qp_seen[rq_channel][rq_row] = rq_qp;
    end
    if (row_end_cycles.size() == 0) begin
      report::fail("rq_valid with no row ended");
    end else begin
      latency = cycle - row_end_cycles.pop_front();
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (best_latency == 0 || latency < best_latency) begin
        best_latency = latency;
      end
      report::count();
      if (latency > 176) begin
        report::fail($sformatf("row QP %0d left %0d cycles after the row's last beat, more than 176",
                       row_qps_seen, latency));
      end
    end
    if (case_mode) begin
      if (case_row_qps.size() == 0) begin
        report::fail("a row QP that the case file does not expect");
      end else begin
        wanted = case_row_qps.pop_front();
        if ({rq_qp, rq_channel, rq_row} !== {wanted.qp, wanted.channel, wanted.row}) begin
          report::fail($sformatf("row QP %0d against the case file: seen qp %0d channel %0d row %0d, expected %0d %0d %0d",
                         row_qps_seen, rq_qp, rq_channel, rq_row, wanted.qp, wanted.channel,
                         wanted.row));
        end
      end
    end
    if (model.row_qps.size() == 0) begin
      report::fail($sformatf("row QP %0d not expected by the scoreboard (qp %0d)", row_qps_seen, rq_qp));
      return;
    end
    wanted = model.row_qps.pop_front();
    report::count();
    if (wanted.has_alternative) begin
      // The record raced the lookup, so the test decides from STATUS which QP is right
      alternative_result = wanted;
      alternative_qp_seen = rq_qp;
      alternative_seen = 1;
      if (rq_qp === wanted.qp || rq_qp === wanted.alternative_qp) begin
        model.settle_alternative(wanted, rq_qp);
      end
      wanted.qp = rq_qp;
    end
    if ({rq_qp, rq_channel, rq_row} !== {wanted.qp, wanted.channel, wanted.row}) begin
      report::fail($sformatf("row QP %0d: seen qp %0d channel %0d row %0d, expected %0d %0d %0d",
                     row_qps_seen, rq_qp, rq_channel, rq_row, wanted.qp, wanted.channel,
                     wanted.row));
    end
  endtask

  // AHB-Lite master

  logic ahb_ready_seen;
  logic ahb_hready_seen;
  logic ahb_resp_seen;
  logic [31:0] ahb_rdata_seen;
  logic ahb_reset_seen;
  event ahb_edge;

  always @(posedge hclk) begin
    ahb_ready_seen = hreadyout;
    ahb_hready_seen = hready;
    ahb_resp_seen = hresp;
    ahb_rdata_seen = hrdata;
    ahb_reset_seen = hresetn;
    ->ahb_edge;
  end

  bit hreadyout_reported;

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      hreadyout_reported = 0;
    end else if (outputs_checked && hreadyout !== 1'b1 && !hreadyout_reported) begin
      hreadyout_reported = 1;
      report::fail("hreadyout is not high while hresetn is low");
    end
  end

  // ERROR is hresp high for two cycles with hreadyout low in the first, so hresp high with
  // hreadyout high is only its second cycle, and that cycle always follows the first
  bit error_first_seen;

  always @(posedge hclk) begin
    if (outputs_checked && hresetn === 1'b1) begin
      if (hresp === 1'b1 && hreadyout === 1'b1 && !error_first_seen) begin
        report::fail("hresp and hreadyout high without an ERROR cycle with hreadyout low before it");
      end
      if (error_first_seen && (hresp !== 1'b1 || hreadyout !== 1'b1)) begin
        report::fail($sformatf("ERROR's first cycle followed by hresp %b, hreadyout %b", hresp, hreadyout));
      end
    end
    error_first_seen = hresetn === 1'b1 && hresp === 1'b1 && hreadyout === 1'b0;
  end

  task automatic bus_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    hburst <= 3'd0;
    hprot <= 4'b0011;
  endtask

  // One transfer; aborted is set when hresetn was low at an edge of the transfer
  // With scramble set, hwdata changes after the first cycle of the data phase
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, input bit scramble,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    bit first_error_cycle;
    int waits;
    aborted = 0;
    error = 0;
    rdata = 0;
    @(ahb_edge);
    hsel <= 1'b1;
    haddr <= addr;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    hburst <= 3'd0;
    hprot <= 4'b0011;
    waits = 0;
    do begin
      @(ahb_edge);
      waits++;
      if (waits > 200) begin
        report::fail("address phase never taken");
        aborted = 1;
        bus_idle();
        return;
      end
    end while (ahb_ready_seen !== 1'b1);
    bus_idle();
    hwdata <= wdata;
    if (ahb_reset_seen !== 1'b1) begin
      aborted = 1;
      return;
    end
    first_error_cycle = 0;
    waits = 0;
    forever begin
      @(ahb_edge);
      if (ahb_reset_seen !== 1'b1) begin
        aborted = 1;
        return;
      end
      if ($isunknown({ahb_ready_seen, ahb_resp_seen})) begin
        report::fail($sformatf("hreadyout or hresp unknown in the data phase of %0h", addr));
      end
      if (ahb_ready_seen === 1'b1) begin
        break;
      end
      if (scramble) begin
        hwdata <= ~wdata;
      end
      first_error_cycle = ahb_resp_seen === 1'b1;
      waits++;
      if (waits > 400) begin
        report::fail($sformatf("access to %0h never completed", addr));
        aborted = 1;
        return;
      end
    end
    error = ahb_resp_seen === 1'b1;
    rdata = ahb_rdata_seen;
    if (error && !first_error_cycle) begin
      report::fail($sformatf("ERROR response to %0h without its first cycle (hresp high, hreadyout low)",
                     addr));
    end
    if (!error && first_error_cycle) begin
      report::fail($sformatf("hresp fell in the second cycle of an ERROR response to %0h", addr));
    end
  endtask

  // Every transfer goes through one process, so that the master is built once
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    bit scramble;
    logic [31:0] rdata;
    bit error;
    bit aborted;
  } ahb_command_t;

  ahb_command_t ahb_commands [$];
  ahb_command_t ahb_results [int];
  int ahb_issued;
  int ahb_completed;

  initial begin
    ahb_command_t command;
    ahb_issued = 0;
    ahb_completed = 0;
    forever begin
      while (ahb_commands.size() == 0) begin
        @(ahb_edge);
      end
      command = ahb_commands.pop_front();
      ahb_transfer(command.write, command.addr, command.size, command.wdata, command.scramble,
                   command.rdata, command.error, command.aborted);
      ahb_results[ahb_completed] = command;
      ahb_completed++;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit aborted, input bit scramble = 0);
    ahb_command_t command;
    int ticket;
    command.write = write;
    command.addr = addr;
    command.size = size;
    command.wdata = wdata;
    command.scramble = scramble;
    ticket = ahb_issued;
    ahb_issued++;
    ahb_commands.push_back(command);
    while (ahb_completed <= ticket) begin
      @(ahb_edge);
    end
    command = ahb_results[ticket];
    ahb_results.delete(ticket);
    rdata = command.rdata;
    error = command.error;
    aborted = command.aborted;
  endtask

  // A write that discards the open row starts a bank sweep, which leaves STATUS.idle alone
  // and shows only in coef_ready once intake is enabled. A discard during a sweep queues a
  // second one, and coef_ready must be high again at most this many cycles after the data
  // phase of the last discarding write ends.
  localparam int SWEEP_CYCLES = 270;

  bit sweep_pending;
  longint sweep_write_cycle;

  // Every write that the block answered with OKAY
  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    if ((addr == ADDR_CTRL && data[1] != model.four_channel)
        || (addr >= ADDR_THRESHOLD && addr < ADDR_LAMBDA)) begin
      sweep_pending = 1;
      sweep_write_cycle = cycle;
    end
    model.apply_write(addr, data);
  endfunction

  // With intake enabled after a discarding write, coef_ready rises once the banks are clear
  task automatic wait_sweep(output longint cycles);
    cycles = 0;
    if (!sweep_pending || !model.enable) begin
      return;
    end
    while (coef_ready !== 1'b1 && cycle - sweep_write_cycle <= SWEEP_CYCLES) begin
      @(posedge clk);
    end
    cycles = cycle - sweep_write_cycle;
    sweep_pending = 0;
    report::count();
    if (coef_ready !== 1'b1) begin
      report::fail($sformatf("coef_ready still low %0d cycles after the last discarding write", cycles));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    longint sweep_cycles;
    ahb_access(1, addr, 3'd2, data, unused, error, aborted);
    report::count();
    if (aborted) begin
      report::fail($sformatf("write of %0h to %0h aborted", data, addr));
      return;
    end
    if (error != expect_error) begin
      report::fail($sformatf("write of %0h to %0h ended %s, expected %s", data, addr,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (!error) begin
      note_write(addr, data);
      wait_sweep(sweep_cycles);
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    bit aborted;
    ahb_access(0, addr, 3'd2, 0, data, error, aborted);
    if (aborted) begin
      report::fail($sformatf("read of %0h aborted", addr));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] wanted, string name = "");
    logic [31:0] data;
    bit error;
    reg_read(addr, data, error);
    report::count();
    if (error) begin
      report::fail($sformatf("read of %s (%0h) ended ERROR", name, addr));
    end else if (data !== wanted) begin
      report::fail($sformatf("read of %s (%0h): seen %0h, expected %0h", name, addr, data, wanted));
    end
  endtask

  // Pipelined master on a bus shared with another slave. Each address phase follows the
  // previous one at once, so it waits out the data phase before it whenever hready is low.
  typedef struct {
    bit to_block;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int waits;
    int idle_first;
    bit error;
    logic [2:0] burst;
    bit sequential;
  } bus_op_t;

  function automatic bus_op_t block_op(bit write, logic [11:0] addr, logic [31:0] wdata = 0,
                                       int idle_first = 0, bit error = 0);
    bus_op_t op;
    op.to_block = 1;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.waits = 0;
    op.idle_first = idle_first;
    op.error = error;
    op.burst = 3'd0;
    op.sequential = 0;
    return op;
  endfunction

  function automatic bus_op_t other_op(bit write, logic [11:0] addr, logic [31:0] wdata, int waits);
    bus_op_t op;
    op.to_block = 0;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.waits = waits;
    op.idle_first = 0;
    op.error = 0;
    op.burst = 3'd0;
    op.sequential = 0;
    return op;
  endfunction

  bus_op_t bus_ops [$];
  int bus_next;
  int bus_address_op;
  int bus_idle_left;

  // An INCR16 write burst to the block, one word a beat from addr
  task automatic push_burst_write(logic [11:0] addr, logic [31:0] wdata [16]);
    for (int i = 0; i < 16; i++) begin
      bus_op_t op;
      op = block_op(1, addr + 12'(4 * i), wdata[i]);
      op.burst = 3'b111;
      op.sequential = i > 0;
      bus_ops.push_back(op);
    end
  endtask

  // The next operation goes on the bus once its IDLE cycles are spent, else IDLE does
  task automatic bus_present();
    if (bus_next < bus_ops.size() && bus_idle_left == 0) begin
      hsel <= bus_ops[bus_next].to_block;
      other_hsel <= !bus_ops[bus_next].to_block;
      haddr <= bus_ops[bus_next].addr;
      htrans <= bus_ops[bus_next].sequential ? 2'b11 : 2'b10;
      hburst <= bus_ops[bus_next].burst;
      hwrite <= bus_ops[bus_next].write;
      hsize <= 3'd2;
      other_waits <= bus_ops[bus_next].waits;
      bus_address_op = bus_next;
      bus_next++;
    end else begin
      hsel <= 1'b0;
      other_hsel <= 1'b0;
      htrans <= 2'b00;
      hburst <= 3'd0;
      hwrite <= 1'b0;
      bus_address_op = -1;
    end
  endtask

  task automatic shared_bus();
    int data_op;
    int data_waits;
    bit error_first_cycle;
    int edges;

    other_slave_on = 1;
    bus_next = 0;
    data_op = -1;
    bus_idle_left = bus_ops[0].idle_first;
    edges = 0;
    @(ahb_edge);
    bus_present();
    forever begin
      @(ahb_edge);
      edges++;
      if (edges > 2000) begin
        report::fail("the shared bus sequence did not end");
        break;
      end

      // Outside its own data phases the block is ready and answers nothing
      if (data_op < 0 || !bus_ops[data_op].to_block) begin
        report::count();
        if (ahb_ready_seen !== 1'b1 || ahb_resp_seen !== 1'b0) begin
          report::fail($sformatf("hreadyout %0b, hresp %0b while the block has no data phase (operation %0d)",
                         ahb_ready_seen, ahb_resp_seen, data_op));
        end
      end
      if (bus_address_op < 0 && bus_idle_left > 0) begin
        bus_idle_left--;
      end

      // Wait states: the address phase is held, and an IDLE may turn into the next transfer
      if (ahb_hready_seen !== 1'b1) begin
        if (data_op >= 0 && bus_ops[data_op].to_block) begin
          data_waits++;
          error_first_cycle = ahb_resp_seen === 1'b1;
        end
        if (bus_address_op < 0) begin
          bus_present();
        end
        continue;
      end

      // The data phase ends
      if (data_op >= 0 && bus_ops[data_op].to_block) begin
        bus_op_t op;
        bit error;
        op = bus_ops[data_op];
        error = ahb_resp_seen === 1'b1;
        report::count();
        if (error != op.error || (error && !error_first_cycle) || data_waits == 0) begin
          report::fail($sformatf("%s of %0h on the shared bus: %s after %0d wait states, expected %s",
                         op.write ? "write" : "read", op.addr, error ? "ERROR" : "OKAY", data_waits,
                         op.error ? "ERROR" : "OKAY"));
        end else if (!error && op.write) begin
          note_write(op.addr, op.wdata);
        end else if (!error && ahb_rdata_seen !== model.read_value(op.addr)) begin
          report::fail($sformatf("read of %0h on the shared bus: seen %0h, expected %0h", op.addr,
                         ahb_rdata_seen, model.read_value(op.addr)));
        end
      end

      // The address phase on the bus is taken, and the next one follows
      data_op = bus_address_op;
      data_waits = 0;
      error_first_cycle = 0;
      if (data_op >= 0) begin
        hwdata <= bus_ops[data_op].write ? bus_ops[data_op].wdata : 32'hFFFF_FFFF;
        if (bus_next < bus_ops.size()) begin
          bus_idle_left = bus_ops[bus_next].idle_first;
        end
      end
      bus_present();
      if (data_op < 0 && bus_address_op < 0 && bus_next >= bus_ops.size()) begin
        break;
      end
    end
    bus_idle();
    other_hsel <= 1'b0;
    @(ahb_edge);
    other_slave_on = 0;
  endtask

  // Waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream_done();
    while (stim.beats.size() > 0 || coef_valid === 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_records_done();
    while (stim.records.size() > 0 || la_valid === 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status, error);
      if (!error && status[STATUS_IDLE] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 5000) begin
        report::fail("STATUS.idle never rose");
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status, error);
      if (!error && status[STATUS_READY] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 1000) begin
        report::fail("STATUS.ready never rose");
        break;
      end
    end
  endtask

  // Waits for the stream to end and the block to go idle, then compares every result
  task automatic finish_stream(string where);
    wait_stream_done();
    wait_records_done();
    wait_idle();
    report::count();
    if (model.decisions.size() != 0) begin
      report::fail($sformatf("%s: %0d decisions expected but not seen", where, model.decisions.size()));
      model.decisions.delete();
    end
    if (model.row_qps.size() != 0) begin
      report::fail($sformatf("%s: %0d row QPs expected but not seen", where, model.row_qps.size()));
      model.row_qps.delete();
    end
    check_state(where);
  endtask

  task automatic check_state(string where);
    logic [11:0] addr;
    for (int i = 0; i < 9; i++) begin
      addr = (i == 0) ? ADDR_STATUS : (i < 5) ? ADDR_ROW_QP + 12'(4 * (i - 1))
                                              : ADDR_FULLNESS + 12'(4 * (i - 5));
      reg_expect(addr, (i == 0) ? model.status_value(1) : model.read_value(addr),
                 $sformatf("%s register %0h", where, addr));
    end
  endtask

  task automatic check_configuration(string where, bit tables = 1);
    for (logic [11:0] addr = 0; addr <= ADDR_DEFAULT_RATIO; addr += 4) begin
      if (addr != ADDR_STATUS) begin
        reg_expect(addr, model.read_value(addr), $sformatf("%s register %0h", where, addr));
      end
    end
    if (tables) begin
      for (int q = 0; q < 64; q++) begin
        reg_expect(ADDR_THRESHOLD + 12'(4 * q), model.read_value(ADDR_THRESHOLD + 12'(4 * q)),
                   $sformatf("%s THRESHOLD[%0d]", where, q));
        reg_expect(ADDR_LAMBDA + 12'(4 * q), model.read_value(ADDR_LAMBDA + 12'(4 * q)),
                   $sformatf("%s LAMBDA[%0d]", where, q));
        reg_expect(ADDR_INV_STEP + 12'(4 * q), model.read_value(ADDR_INV_STEP + 12'(4 * q)),
                   $sformatf("%s INV_STEP[%0d]", where, q));
      end
    end
  endtask

  // Resets

  task automatic core_reset_pulse(int cycles = 8);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.reset();
    row_end_cycles.delete();
    #(period_ns * 0.05);
    report::count();
    if (coef_ready !== 1'b0 || la_ready !== 1'b0) begin
      report::fail("coef_ready or la_ready still high in the cycle that rst_n fell");
    end
    repeat (cycles) begin
      @(posedge clk);
      if (coef_ready !== 1'b0 || la_ready !== 1'b0) begin
        report::fail("coef_ready or la_ready high while rst_n is low");
      end
      if (md_valid === 1'b1 || rq_valid === 1'b1) begin
        report::fail("md_valid or rq_valid pulsed while rst_n is low");
      end
    end
    rst_n <= 1'b1;
  endtask

  // Configuration

  function automatic logic [15:0] realistic_threshold(int q);
    int base [6] = '{8, 9, 10, 11, 13, 14};
    return 16'((base[q % 6] << (q / 6)) >> 1);
  endfunction

  function automatic logic [15:0] realistic_lambda(int q);
    real value;
    value = 146.0 * (2.0 ** ((q - 12) / 3.0));
    if (value > 65535.0) begin
      return 16'hFFFF;
    end
    return 16'($rtoi(value + 0.5));
  endfunction

  function automatic logic [15:0] realistic_inverse_step(int q);
    real value;
    value = 65536.0 / (2.0 ** ((q - 4) / 6.0));
    if (value > 65535.0) begin
      return 16'hFFFF;
    end
    return 16'($rtoi(value + 0.5));
  endfunction

  task automatic write_threshold(int q, logic [31:0] value);
    reg_write(ADDR_THRESHOLD + 12'(4 * q), value);
  endtask

  task automatic write_tables();
    for (int q = 0; q < 64; q++) begin
      reg_write(ADDR_LAMBDA + 12'(4 * q), {16'd0, realistic_lambda(q)});
      reg_write(ADDR_INV_STEP + 12'(4 * q), {16'd0, realistic_inverse_step(q)});
    end
    for (int q = 0; q < 64; q++) begin
      write_threshold(q, {16'd0, realistic_threshold(q)});
    end
  endtask

  // Without tables the reset values stay: every coefficient falls in bin 63 and costs are SATD
  task automatic configure(logic [31:0] bucket_size, logic [31:0] bucket_drain,
                           logic [31:0] default_target, bit four_channel = 0, bit tables = 1);
    reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b0});
    if (tables) begin
      write_tables();
    end
    reg_write(ADDR_RATE_NZ, 32'h0000_3028);
    reg_write(ADDR_EST_A, 32'h0300_0280);
    reg_write(ADDR_EST_B, 32'h0018_0010);
    reg_write(ADDR_BUCKET_SIZE, bucket_size);
    reg_write(ADDR_BUCKET_DRAIN, bucket_drain);
    reg_write(ADDR_DEFAULT_TARGET, default_target);
    reg_write(ADDR_DEFAULT_RATIO, 32'h0000_1000);
    reg_write(ADDR_INIT_QP, 32'd32);
    reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b1});
  endtask

  // Tests

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    coef_valid = 1'b0;
    la_valid = 1'b0;
    coef_data = 0;
    coef_last = 0;
    blk_cand = 0;
    blk_size = 0;
    blk_mode = 0;
    blk_hdr_bits = 0;
    blk_satd = 0;
    blk_channel = 0;
    blk_row = 0;
    blk_row_end = 0;
    la_data = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
    other_slave_on = 0;
    other_hsel = 0;
    other_waits = 0;
    other_waits_left = 0;
    data_owner = OWNER_NONE;
    scan_en = 0;
    scan_in = 0;
    test_mode = 0;
    repeat (6) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    outputs_checked = 1;
    wait_ready();
  endtask

  task automatic test_workload();
    longint row_beats;
    real per_cycle;
    row_beats = 184320;
    configure(32'h0400_0000, 32'h0018_0000, 32'h0018_0000);
    stim.push_record(stim.make_record(0, 1, 32'h0018_0000, 16'h1000));
    stim.push_record(stim.make_record(0, 2, 32'h0018_0000, 16'h1100));
    wait_records_done();
    ready_check = 1;
    stim.push_row(0, 0, row_beats);
    stim.push_row(0, 1, row_beats);
    wait_stream_done();
    wait_cycles(200);
    ready_check = 0;
    report::count();
    if (model.rows_searched != 2 || beats_taken != 2 * row_beats) begin
      report::fail($sformatf("workload took %0d beats and searched %0d rows", beats_taken,
                     model.rows_searched));
    end
    // Each row is counted with the pause after it, up to the cycle that intake could take
    // the next row's first beat, so the rate is that of a steady stream of rows
    if (ready_restart_cycle <= last_beat_cycle) begin
      report::fail("intake did not restart after the last row");
    end
    per_cycle = 8.0 * beats_taken / (ready_restart_cycle - first_beat_cycle);
    $display("FIGURE coef_per_cycle %0.4f", per_cycle);
    $display("row pause, longest: %0d cycles; %0d cycles from the first beat to the restart after the last row",
             longest_pause, ready_restart_cycle - first_beat_cycle);
    if (per_cycle < 7.9) begin
      report::fail($sformatf("throughput %0.4f coefficients a cycle, below 7.9", per_cycle));
    end
    finish_stream("workload");
    report::count();
    if (model.la_missing || model.records_used != 2) begin
      report::fail("workload rows did not use their records");
    end
  endtask

  // Case files

  task automatic play_case(string name);
    int fd;
    int count;
    logic [31:0] addr;
    logic [31:0] data;
    string path;
    beat_t beat;
    longint case_beats;
    int case_records;
    logic [31:0] end_addr [$];
    logic [31:0] end_data [$];

    $display("case %s", name);
    core_reset_pulse();
    @(posedge clk);
    wait_ready();

    path = {cases_dir, "/", name, ".cfg"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report::fail({"cannot open ", path});
      return;
    end
    while ($fscanf(fd, "%h %h\n", addr, data) == 2) begin
      reg_write(addr[11:0], data);
    end
    $fclose(fd);

    path = {cases_dir, "/", name, ".md"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report::fail({"cannot open ", path});
      return;
    end
    forever begin
      logic [31:0] winner;
      logic [31:0] mode;
      logic [31:0] cost;
      logic [31:0] row_end;
      decision_t decision;
      if ($fscanf(fd, "%h %h %h %h\n", winner, mode, cost, row_end) != 4) begin
        break;
      end
      decision.winner = winner[0];
      decision.mode = mode[5:0];
      decision.cost = cost;
      decision.row_end = row_end[0];
      case_decisions.push_back(decision);
    end
    $fclose(fd);

    path = {cases_dir, "/", name, ".rq"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report::fail({"cannot open ", path});
      return;
    end
    forever begin
      logic [31:0] qp;
      logic [31:0] channel;
      logic [31:0] row;
      row_qp_t result;
      if ($fscanf(fd, "%h %h %h\n", qp, channel, row) != 3) begin
        break;
      end
      result.qp = qp[5:0];
      result.channel = channel[1:0];
      result.row = row[7:0];
      result.has_alternative = 0;
      result.alternative_qp = 0;
      case_row_qps.push_back(result);
    end
    $fclose(fd);

    path = {cases_dir, "/", name, ".end"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report::fail({"cannot open ", path});
      return;
    end
    while ($fscanf(fd, "%h %h\n", addr, data) == 2) begin
      end_addr.push_back(addr);
      end_data.push_back(data);
    end
    $fclose(fd);

    path = {cases_dir, "/", name, ".la"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report::fail({"cannot open ", path});
      return;
    end
    case_records = 0;
    forever begin
      logic [63:0] record;
      if ($fscanf(fd, "%h\n", record) != 1) begin
        break;
      end
      stim.push_record(record);
      case_records++;
    end
    $fclose(fd);

    path = {cases_dir, "/", name, ".beats"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report::fail({"cannot open ", path});
      return;
    end
    case_beats = 0;
    forever begin
      logic [127:0] coefficients;
      logic [31:0] field [9];
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h\n", coefficients, field[0], field[1],
                      field[2], field[3], field[4], field[5], field[6], field[7], field[8]);
      if (count != 10) begin
        break;
      end
      beat.data = coefficients;
      beat.last = field[0][0];
      beat.cand = field[1][0];
      beat.size = field[2][1:0];
      beat.mode = field[3][5:0];
      beat.hdr_bits = field[4][11:0];
      beat.satd = field[5][23:0];
      beat.channel = field[6][1:0];
      beat.row = field[7][7:0];
      beat.row_end = field[8][0];
      stim.push_beat(beat);
      case_beats++;
    end
    $fclose(fd);
    $display("case %s: %0d beats, %0d records, %0d decisions, %0d row QPs", name, case_beats,
             case_records, case_decisions.size(), case_row_qps.size());
    report::count();
    if (case_beats == 0) begin
      report::fail({"case ", name, " has no beats"});
    end

    finish_stream({"case ", name});
    report::count();
    if (case_decisions.size() != 0 || case_row_qps.size() != 0) begin
      report::fail($sformatf("case %s: %0d decisions and %0d row QPs of the files not seen", name,
                     case_decisions.size(), case_row_qps.size()));
      case_decisions.delete();
      case_row_qps.delete();
    end
    for (int i = 0; i < end_addr.size(); i++) begin
      logic [31:0] seen;
      bit error;
      reg_read(end_addr[i][11:0], seen, error);
      report::count();
      if (error || seen !== end_data[i]) begin
        report::fail($sformatf("case %s: register %0h seen %0h, the file expects %0h", name,
                       end_addr[i], seen, end_data[i]));
      end
    end
  endtask

  task automatic test_cases();
    string names [6] = '{"basic", "extremes", "pairing", "four_channel", "bucket", "missing"};
    case_mode = 1;
    foreach (names[i]) begin
      play_case(names[i]);
    end
    case_mode = 0;
  endtask

  // Random gaps on both streams

  task automatic test_stalls();
    int rows;
    configure(32'h0000_8000, 32'h0000_0400, 32'h0000_0800);
    stim.stall_percent = 40;
    stim.stall_longest = 6;
    rows = 8;
    for (int r = 1; r <= rows; r++) begin
      stim.push_record(stim.random_record(0, 8'(r)), stim.random_gap() * 3);
    end
    ready_check = 1;
    for (int r = 0; r < rows; r++) begin
      stim.push_row(0, 8'(r), 4 * $urandom_range(40, 200), r + 1, 2);
    end
    wait_stream_done();
    ready_check = 0;
    finish_stream("stalls");
    stim.stall_percent = 0;
    threshold_sweep(8'(rows));
  endtask

  // One row at each row QP P, with magnitudes at THRESHOLD[P] - 1 and THRESHOLD[P] in every
  // lane. A wrong zero QP moves a count across P or P - 1, which the winner's cost, the
  // chosen QP or FULLNESS shows.
  task automatic threshold_sweep(logic [7:0] first_row);
    reg_write(ADDR_CTRL, 32'd0);
    wait_idle();
    reg_write(ADDR_BUCKET_SIZE, 32'hFFFF_FFFF);
    reg_write(ADDR_BUCKET_DRAIN, 32'd0);
    for (int qp = 0; qp < 64; qp++) begin
      reg_write(ADDR_INIT_QP, 32'(qp));
      reg_write(ADDR_CTRL, 32'd1);
      stim.push_threshold_row(first_row + 8'(qp), model.threshold[qp]);
      wait_stream_done();
      reg_write(ADDR_CTRL, 32'd0);
      wait_idle();
      reg_expect(ADDR_FULLNESS, model.fullness[0], $sformatf("FULLNESS after the row at QP %0d", qp));
    end
    finish_stream("threshold sweep");
  endtask

  // Four channels interleaved, with stalls

  task automatic test_interleave();
    int rounds;
    logic [7:0] first_row [4];
    int record_count;
    configure(32'h0000_8000, 32'h0000_0400, 32'h0000_0800, 1);
    stim.stall_percent = 25;
    stim.stall_longest = 4;
    rounds = 5;
    for (int c = 0; c < 4; c++) begin
      first_row[c] = 8'(61 + c);
    end
    record_count = 0;
    for (int k = 0; k < rounds; k++) begin
      for (int c = 0; c < 4; c++) begin
        stim.push_record(stim.random_record(2'(c), first_row[c] + 8'(k + 1)),
                    stim.random_gap());
      end
    end
    ready_check = 1;
    for (int k = 0; k < rounds; k++) begin
      for (int c = 0; c < 4; c++) begin
        record_count++;
        stim.push_row(2'(c), first_row[c] + 8'(k), 4 * $urandom_range(20, 80), record_count, 2);
      end
    end
    wait_stream_done();
    ready_check = 0;
    finish_stream("interleave");
    report::count();
    if (model.records_used != 4 * rounds || model.la_missing) begin
      report::fail($sformatf("interleaved rows used %0d records of %0d", model.records_used, 4 * rounds));
    end
    stim.stall_percent = 0;
  endtask

  // Lookahead

  task automatic test_lookahead();
    int rows;
    logic [7:0] start;
    longint beats_before;
    longint records_before;
    int outcomes [int];
    int first_miss;
    int last_hit;
    bit used;
    string outcome;
    logic [31:0] status;
    bit error;
    bit late_dropped;

    // Records 127 rows ahead across the wrap of the running row number. A record 128 rows
    // ahead reads as late and is dropped, so the first row stays open until the source has
    // reached 127 ahead. The late record has a target of 0, which would show in the QP of
    // its row if it were kept.
    configure(32'h0100_0000, 32'h0000_2000, 32'h0000_2000);
    rows = 130;
    start = 8'd140;
    stim.push_record(stim.make_record(0, start + 8'd128, 32'd0, 16'h1000), 0, 1, 4);
    for (int j = 1; j <= rows; j++) begin
      longint wait_beats;
      wait_beats = (j <= 127) ? 1 : 4 * (j - 127) + 1;
      stim.push_record(stim.random_record(0, start + 8'(j)), 0, wait_beats,
                  (j <= 127) ? 4 : 12);
    end
    for (int j = 0; j < rows; j++) begin
      stim.push_pair(2'd0, 0, start + 8'(j), 1, (j == 0) ? 128 : j + 2);
      if (j == 0) begin
        wait_records_taken(1, 400, late_dropped);
        wait_cycles(4);
        reg_read(ADDR_STATUS, status, error);
        late_dropped = late_dropped && status[STATUS_LA_STALE] === 1'b1;
        report::count();
        if (!late_dropped) begin
          report::fail($sformatf("record 128 rows ahead of open row %0d not dropped with la_stale (STATUS %0h)",
                         start, status));
        end
        reg_write(ADDR_STATUS, 32'h0000_1000);
      end
      if (j == 6) begin
        wait_stream_done();
        report::count();
        if (records_taken < 128) begin
          report::fail($sformatf("only %0d records taken 127 rows ahead", records_taken));
        end
      end
    end
    finish_stream("127 rows ahead");
    report::count();
    if (model.records_used != rows || stale_drops != 1) begin
      report::fail($sformatf("127 rows ahead: %0d records used of %0d, %0d stale", model.records_used,
                     rows, stale_drops));
    end else if (late_dropped) begin
      report::pass($sformatf("every one of %0d records up to 127 rows ahead used once, and one 128 rows ahead dropped as stale",
                     rows));
    end
    reg_write(ADDR_STATUS, 32'h0000_1F00);

    // A record offered d cycles after the row's last beat: used or reported missing
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_DEFAULT_TARGET, 32'd0);
    reg_write(ADDR_BUCKET_SIZE, 32'hFFFF_FFFF);
    reg_write(ADDR_CTRL, 32'd1);
    start = start + 8'(rows);
    first_miss = -1;
    last_hit = -1;
    for (int trial = 0; trial < 16; trial++) begin
      int delay;
      if (trial < 8) begin
        delay = (trial == 0) ? 0 : 2 << trial;
      end else begin
        if (first_miss < 0) begin
          break;
        end
        delay = first_miss - 8 + (trial - 8);
        if (delay >= first_miss || delay < 0) begin
          continue;
        end
      end
      if (outcomes.exists(delay)) begin
        continue;
      end
      beats_before = beats_taken + stim.beats.size();
      stim.push_spread_row(start);
      floating_record_taken = 0;
      alternative_seen = 0;
      model.alternative_valid = 1;
      model.alternative_record = stim.make_record(0, start + 8'd1, 32'hFFFF_FFFF, 16'h1000);
      stim.push_record(model.alternative_record, 0, beats_before + 32, delay, 1);
      wait_stream_done();
      wait_records_done();
      wait_idle();
      reg_read(ADDR_STATUS, status, error);
      report::count();
      if (!alternative_seen || !floating_record_taken) begin
        report::fail($sformatf("trial at delay %0d gave no row QP or did not take its record", delay));
        break;
      end
      used = !status[STATUS_LA_MISSING];
      outcomes[delay] = used;
      if (used) begin
        last_hit = (delay > last_hit) ? delay : last_hit;
        if (status[STATUS_LA_STALE] || alternative_qp_seen !== alternative_result.alternative_qp) begin
          report::fail($sformatf("record used at delay %0d, but STATUS %0h and QP %0d (expected %0d)",
                         delay, status, alternative_qp_seen, alternative_result.alternative_qp));
        end
        model.channel_qp[0] = alternative_result.alternative_qp;
      end else begin
        if (first_miss < 0 || delay < first_miss) begin
          first_miss = delay;
        end
        if (!status[STATUS_LA_STALE] || alternative_qp_seen !== alternative_result.qp) begin
          report::fail($sformatf("record missed at delay %0d, but STATUS %0h and QP %0d (expected %0d)",
                         delay, status, alternative_qp_seen, alternative_result.qp));
        end
      end
      outcome = used ? "used" : "missing, then stale";
      $display("record %0d cycles after the last beat (taken at cycle +%0d): %s", delay,
               floating_record_cycle - last_beat_cycle, outcome);
      reg_write(ADDR_STATUS, 32'h0000_1F00);
      start = start + 8'd1;
    end
    report::count();
    if (first_miss < 0 || last_hit < 0) begin
      report::fail("the lookup deadline was not found");
    end else if (last_hit > first_miss) begin
      report::fail($sformatf("a record at %0d cycles was used after one at %0d was missed", last_hit,
                     first_miss));
    end else if (!outcomes.exists(first_miss - 1) || !outcomes[first_miss - 1]) begin
      report::fail("the record one cycle before the deadline was not tried");
    end else begin
      report::pass($sformatf("record one cycle before it is needed (%0d cycles after the last beat) is used",
                     first_miss - 1));
    end
    model.la_stale = 0;
    rule_two_deadline(start);

    // A missing record, then a stale one for the open row
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_DEFAULT_TARGET, 32'h0000_2000);
    reg_write(ADDR_CTRL, 32'd1);
    stim.push_row(0, start, 64, 0, 2);
    start = start + 8'd1;
    beats_before = beats_taken + stim.beats.size();
    stim.push_record(stim.random_record(0, start + 8'd1));
    stim.push_record(stim.random_record(0, start), 0, beats_before + 1, 30);
    stim.push_row(0, start, 128, 0, 2);
    finish_stream("missing and stale");
    report::count();
    if (!model.la_missing || !model.la_stale) begin
      report::fail("the missing and stale records did not set their status bits in the scoreboard");
    end
    reg_write(ADDR_STATUS, 32'h0000_1F00);
    start = start + 8'd1;

    // A second record for the next row waits for its entry, and the lookup makes it stale
    stim.push_record(stim.random_record(0, start + 8'd1));
    stim.push_record(stim.random_record(0, start + 8'd1));
    wait_records_done();
    stim.push_row(0, start, 256, 0, 2);
    finish_stream("record held until its row was looked up");
    report::count();
    if (model.la_missing || !model.la_stale) begin
      report::fail("the held record did not turn stale in the scoreboard");
    end
    reg_write(ADDR_STATUS, 32'h0000_1F00);
    start = start + 8'd1;

    // Channel mode change with records held and a row open
    stim.push_record(stim.random_record(0, start + 8'd1));
    stim.push_record(stim.random_record(0, start + 8'd2));
    wait_records_done();
    stim.push_pair(2'd1, 0, start, 0);
    stim.push_block(stim.descriptor(0, 2'd1, 0, start, 0));
    wait_stream_done();
    reg_write(ADDR_CTRL, 32'd0);
    wait_idle();
    reg_write(ADDR_CTRL, 32'd3);
    check_state("after the mode change");
    // Channel 0 gets no new record, so an entry left valid by the change would show
    for (int c = 1; c < 4; c++) begin
      stim.push_record(stim.random_record(2'(c), 8'(start + 2 + c)));
    end
    for (int c = 0; c < 4; c++) begin
      stim.push_row(2'(c), 8'(start + 1 + c), 32, 0, 2);
    end
    finish_stream("four channels after the mode change");
    reg_write(ADDR_CTRL, 32'd2);
    wait_idle();
    reg_write(ADDR_CTRL, 32'd1);
    stim.push_record(stim.random_record(0, start + 8'd9));
    stim.push_row(0, start + 8'd8, 32, 1, 2);
    finish_stream("one channel after the mode change");

    // A ring of 64 full in four-channel mode: the next record waits and holds back another
    // channel's record until the row search frees its entry
    reg_write(ADDR_CTRL, 32'd0);
    wait_idle();
    reg_write(ADDR_CTRL, 32'd2);
    reg_write(ADDR_CTRL, 32'd3);
    beats_before = beats_taken;
    records_before = records_taken;
    for (int r = 1; r <= 65; r++) begin
      stim.push_record(stim.random_record(0, 8'(r)), 0, beats_before + 1, 5);
    end
    stim.push_record(stim.random_record(1, 8'd1));
    stim.push_row(0, 0, 1024, 0, 2);
    stim.push_row(1, 0, 32, 0, 2);
    while (beats_taken < beats_before + 600) begin
      @(posedge clk);
    end
    report::count();
    if (records_taken - records_before != 65 || la_ready !== 1'b0 || la_valid !== 1'b1) begin
      report::fail($sformatf("ring of 64 ahead: %0d records taken, la_ready %0d, expected 65 and 0",
                             records_taken - records_before, la_ready));
    end else begin
      report::pass("a record a ring ahead waits and holds back the next channel's record");
    end
    finish_stream("full ring of 64");
    report::count();
    if (records_taken - records_before != 66) begin
      report::fail("the held records were not taken after the row search freed their entry");
    end
  endtask

  // A row ended by rule 2 looks up its next row 15 cycles after the beat that ends it,
  // however long after the row's last beat that beat comes. Here it comes 40 cycles after,
  // and carries no coefficient, so the scoreboard can count it before the row QP is known.
  task automatic rule_two_deadline(inout logic [7:0] start);
    longint beats_before;
    logic [31:0] status;
    bit error;
    bit used;
    bit expected;
    int offset;
    int tried;
    string outcome;
    beat_t head;

    tried = 0;
    for (int delay = 14; delay <= 15; delay++) begin
      beats_before = beats_taken + stim.beats.size();
      stim.push_pair(2'd0, 0, start, 0);
      head = stim.descriptor(0, 2'd0, 0, start + 8'd1, 1);
      stim.push_beat(head, 40);
      head.last = 1;
      stim.push_beat(head);
      head = stim.descriptor(1, 2'd0, 0, start + 8'd1, 1);
      stim.push_beat(head);
      head.last = 1;
      stim.push_beat(head);
      floating_record_taken = 0;
      alternative_seen = 0;
      model.alternative_valid = 1;
      model.alternative_record = stim.make_record(0, start + 8'd1, 32'hFFFF_FFFF, 16'h1000);
      stim.push_record(model.alternative_record, 0, beats_before + 5, delay, 1);
      stim.push_record(stim.random_record(0, start + 8'd2), 0, beats_before + 6, 4);
      wait_stream_done();
      wait_records_done();
      wait_idle();
      reg_read(ADDR_STATUS, status, error);
      report::count();
      if (!alternative_seen || !floating_record_taken) begin
        report::fail($sformatf("rule 2 trial at delay %0d gave no row QP or did not take its record", delay));
        break;
      end
      offset = int'(floating_record_cycle - break_beat_cycle);
      used = !status[STATUS_LA_MISSING];
      expected = offset <= 14;
      outcome = used ? "used" : "missing, then stale";
      if (used != expected) begin
        report::fail($sformatf("row ended by rule 2: a record taken %0d cycles after the beat that ends it was %s",
                       offset, outcome));
      end else if (used ? (status[STATUS_LA_STALE] || alternative_qp_seen !== alternative_result.alternative_qp)
                        : (!status[STATUS_LA_STALE] || alternative_qp_seen !== alternative_result.qp)) begin
        report::fail($sformatf("row ended by rule 2: record taken at +%0d, but STATUS %0h and QP %0d (used %0d, missed %0d)",
                       offset, status, alternative_qp_seen, alternative_result.alternative_qp,
                       alternative_result.qp));
      end else if (offset == 14 || offset == 15) begin
        tried++;
      end
      $display("row ended by rule 2, record taken %0d cycles after the beat that ends it: %s", offset, outcome);
      reg_write(ADDR_STATUS, 32'h0000_1F00);
      start = start + 8'd2;
    end
    report::count();
    if (tried != 2) begin
      report::fail("row ended by rule 2: the records at 14 and 15 cycles after the beat that ends it were not both tried");
    end else begin
      report::pass("row ended by rule 2: a record 14 cycles after the beat that ends it is used, one 15 cycles after is missed");
    end
  endtask

  // Forwarding: bins hit at distances 1 to 5

  task automatic test_forwarding();
    reg_write(ADDR_CTRL, 32'd0);
    for (int q = 0; q < 64; q++) begin
      write_threshold(q, 32'(100 * (q + 1)));
      reg_write(ADDR_INV_STEP + 12'(4 * q), 32'h0000_FFFF);
      reg_write(ADDR_LAMBDA + 12'(4 * q), 32'(q * 8));
    end
    reg_write(ADDR_RATE_NZ, 32'h0000_1010);
    reg_write(ADDR_EST_A, 32'h0100_0100);
    reg_write(ADDR_EST_B, 32'h0100_0100);
    reg_write(ADDR_BUCKET_SIZE, 32'hFFFF_FFFF);
    reg_write(ADDR_BUCKET_DRAIN, 32'd0);
    reg_write(ADDR_DEFAULT_TARGET, 32'hFFFF_FFFF);
    reg_write(ADDR_CTRL, 32'd1);
    for (int distance = 1; distance <= 5; distance++) begin
      logic [31:0] fullness_before;
      fullness_before = model.fullness[0];
      stim.push_forwarding_row(8'(distance), distance);
      finish_stream($sformatf("distance %0d", distance));
      $display("distance %0d: the row estimate at the row QP is %0d", distance,
               model.fullness[0] - fullness_before);
    end
    for (int r = 6; r < 10; r++) begin
      stim.push_forwarding_row(8'(r), 0);
      finish_stream($sformatf("random stream on three bins, row %0d", r));
    end

    // Sums past 2^28 in every lane, forwarded at every distance. At row QP 60 bin 63 is in
    // the candidate window, so the drained sums reach the estimate and not only the clear.
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_INIT_QP, 32'd60);
    reg_write(ADDR_CTRL, 32'd1);
    stim.push_large_sum_row(8'd10, 8192, 256, 16'd250, 16'd350);
    finish_stream("sums past 2^28");
  endtask

  // Configuration registers

  task automatic test_config();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    logic [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC,
                                   12'h400, 12'h800, 12'hFFC, 12'h07C};

    // Reset values
    check_configuration("after reset");
    check_state("after reset");
    sweeps_keep_idle();

    // Table and register readback
    for (int q = 0; q < 64; q++) begin
      write_threshold(q, $urandom());
      reg_write(ADDR_LAMBDA + 12'(4 * q), $urandom());
      reg_write(ADDR_INV_STEP + 12'(4 * q), $urandom());
    end
    reg_write(ADDR_INIT_QP, 32'hFFFF_FFC5);
    reg_write(ADDR_BUCKET_SIZE, $urandom());
    reg_write(ADDR_BUCKET_DRAIN, $urandom());
    reg_write(ADDR_RATE_NZ, $urandom());
    reg_write(ADDR_EST_A, $urandom());
    reg_write(ADDR_EST_B, $urandom());
    reg_write(ADDR_DEFAULT_TARGET, $urandom());
    reg_write(ADDR_DEFAULT_RATIO, $urandom());
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    check_configuration("readback");
    check_state("INIT_QP sets every row QP");

    // Read-only registers ignore writes
    reg_write(ADDR_ROW_QP, 32'd7);
    reg_write(ADDR_FULLNESS + 12'd8, 32'h1234);
    reg_write(ADDR_STATUS, 32'h0000_0003);
    check_state("read-only registers after writes");

    // Protected writes while enabled
    reg_write(ADDR_CTRL, 32'd1);
    reg_write(ADDR_THRESHOLD + 12'd20, 32'h1111, 1);
    reg_write(ADDR_LAMBDA + 12'd20, 32'h2222, 1);
    reg_write(ADDR_INV_STEP + 12'd20, 32'h3333, 1);
    reg_write(ADDR_INIT_QP, 32'd3, 1);
    reg_write(ADDR_BUCKET_SIZE, 32'd5, 1);
    reg_write(ADDR_BUCKET_DRAIN, 32'd5, 1);
    reg_write(ADDR_RATE_NZ, 32'd5, 1);
    reg_write(ADDR_EST_A, 32'd5, 1);
    reg_write(ADDR_EST_B, 32'd5, 1);
    reg_write(ADDR_DEFAULT_TARGET, 32'd5, 1);
    reg_write(ADDR_DEFAULT_RATIO, 32'd5, 1);
    reg_write(ADDR_CTRL, 32'd3, 1);
    reg_write(ADDR_CTRL, 32'd1);
    check_configuration("after writes while enabled");

    // Protected writes while busy: a row search runs after the row's last beat
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_RATE_NZ, 32'h0000_3028);
    reg_write(ADDR_EST_A, 32'h0300_0280);
    reg_write(ADDR_EST_B, 32'h0018_0010);
    reg_write(ADDR_BUCKET_SIZE, 32'h0100_0000);
    reg_write(ADDR_CTRL, 32'd1);
    stim.push_record(stim.random_record(0, 1));
    wait_records_done();
    stim.push_row(0, 0, 1024, 0, 2);
    while (beats_taken < 1024) begin
      @(posedge clk);
    end
    reg_write(ADDR_CTRL, 32'd0);
    begin
      logic [31:0] status_before;
      logic [31:0] status_after;
      reg_read(ADDR_STATUS, status_before, error);
      reg_write(ADDR_THRESHOLD + 12'd40, 32'h0000_0777, 1);
      reg_write(ADDR_BUCKET_SIZE, 32'h0000_0777, 1);
      reg_read(ADDR_STATUS, status_after, error);
      report::count();
      if (status_before[STATUS_IDLE] !== 1'b0 || status_after[STATUS_IDLE] !== 1'b0) begin
        report::fail($sformatf("the writes while busy were not bracketed by STATUS.idle 0 (%0h, %0h)",
                       status_before, status_after));
      end else begin
        report::pass("table and register writes while busy end in ERROR");
      end
    end
    finish_stream("writes while busy");
    check_configuration("after writes while busy");

    // Unmapped and non-word accesses
    foreach (unmapped[i]) begin
      ahb_access(0, unmapped[i], 3'd2, 0, data, error, aborted);
      report::count();
      if (!error) report::fail($sformatf("read of unmapped %0h ended OKAY", unmapped[i]));
      ahb_access(1, unmapped[i], 3'd2, 32'hFFFF_FFFF, data, error, aborted);
      report::count();
      if (!error) report::fail($sformatf("write of unmapped %0h ended OKAY", unmapped[i]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1, ADDR_BUCKET_SIZE, 3'(size), 32'h0000_0BAD, data, error, aborted);
      report::count();
      if (!error) report::fail($sformatf("write with hsize %0d ended OKAY", size));
      ahb_access(0, ADDR_BUCKET_SIZE, 3'(size), 0, data, error, aborted);
      report::count();
      if (!error) report::fail($sformatf("read with hsize %0d ended OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1, ADDR_BUCKET_SIZE + 12'(offset), 3'd2, 32'h0000_0BAD, data, error, aborted);
      report::count();
      if (!error) report::fail($sformatf("write to %0h ended OKAY", ADDR_BUCKET_SIZE + offset));
      ahb_access(0, ADDR_THRESHOLD + 12'(offset), 3'd2, 0, data, error, aborted);
      report::count();
      if (!error) report::fail($sformatf("read of %0h ended OKAY", ADDR_THRESHOLD + offset));
    end
    check_configuration("after unmapped and non-word accesses", 0);

    // IDLE and BUSY transfers
    for (int kind = 0; kind < 2; kind++) begin
      @(ahb_edge);
      hsel <= 1'b1;
      haddr <= ADDR_BUCKET_SIZE;
      htrans <= 2'(kind);
      hwrite <= 1'b1;
      hsize <= 3'd2;
      hwdata <= 32'h0000_0BAD;
      repeat (3) begin
        @(ahb_edge);
        report::count();
        if (ahb_ready_seen !== 1'b1 || ahb_resp_seen !== 1'b0) begin
          report::fail($sformatf("%s transfer not answered with a zero-wait OKAY", kind ? "BUSY" : "IDLE"));
        end
      end
      bus_idle();
    end
    check_configuration("after IDLE and BUSY transfers", 0);

    // Write data is taken in the first cycle of the data phase
    ahb_access(1, ADDR_BUCKET_DRAIN, 3'd2, 32'h1357_9BDF, data, error, aborted, 1);
    report::count();
    if (error || aborted) begin
      report::fail("write with hwdata changing after its first data cycle did not end OKAY");
    end else begin
      model.apply_write(ADDR_BUCKET_DRAIN, 32'h1357_9BDF);
    end
    reg_expect(ADDR_BUCKET_DRAIN, 32'h1357_9BDF, "BUCKET_DRAIN written with hwdata changing");

    // Another slave on the bus. Its wait states hold an address phase to the block, and its
    // write data is on hwdata meanwhile, so an address phase taken early writes that data.
    // Its own transfers name the block's offsets, so one taken by the block shows too.
    bus_ops.delete();
    bus_ops.push_back(other_op(1, ADDR_BUCKET_DRAIN, 32'hBAD0_0001, 1));
    bus_ops.push_back(block_op(1, ADDR_DEFAULT_TARGET, 32'h0101_0001));
    bus_ops.push_back(block_op(0, ADDR_DEFAULT_TARGET));
    bus_ops.push_back(other_op(0, ADDR_DEFAULT_TARGET, 32'hBAD0_0002, 5));
    bus_ops.push_back(block_op(1, ADDR_BUCKET_DRAIN, 32'h0505_0005));
    bus_ops.push_back(other_op(1, ADDR_BUCKET_DRAIN, 32'hBAD0_0003, 3));
    bus_ops.push_back(block_op(0, ADDR_BUCKET_DRAIN, 0, 2));
    bus_ops.push_back(other_op(1, ADDR_EST_A, 32'hBAD0_0004, 4));
    bus_ops.push_back(block_op(1, 12'h028, 32'hBAD0_0005, 0, 1));
    bus_ops.push_back(other_op(0, ADDR_EST_A, 32'hBAD0_0006, 2));
    bus_ops.push_back(block_op(1, ADDR_EST_A, 32'h1234_5678));
    bus_ops.push_back(other_op(1, ADDR_EST_A, 32'hBAD0_0007, 0));
    bus_ops.push_back(block_op(0, ADDR_EST_A));
    bus_ops.push_back(other_op(1, ADDR_DEFAULT_TARGET, 32'hBAD0_0008, 6));
    bus_ops.push_back(other_op(1, ADDR_CTRL, 32'h0000_0003, 2));
    bus_ops.push_back(other_op(0, ADDR_STATUS, 32'hBAD0_0009, 1));
    bus_ops.push_back(block_op(0, ADDR_DEFAULT_TARGET, 0, 3));
    bus_ops.push_back(block_op(0, ADDR_CTRL));
    shared_bus();
    check_configuration("after transfers with another slave", 0);

    // Sticky status bits and write one to clear
    reg_write(ADDR_CTRL, 32'd1);
    stim.push_block(stim.descriptor(1, 2'd0, 0, 1, 0));
    stim.push_pair(2'd0, 0, 1, 1);
    finish_stream("pairing error and missing record");
    reg_read(ADDR_STATUS, status, error);
    report::count();
    if (status[STATUS_PAIR_ERROR] !== 1'b1 || status[STATUS_LA_MISSING] !== 1'b1) begin
      report::fail($sformatf("STATUS %0h lacks pair_error or la_missing", status));
    end
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_expect(ADDR_STATUS, model.status_value(1), "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h0000_0100);
    reg_expect(ADDR_STATUS, model.status_value(1), "STATUS after clearing pair_error");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, model.status_value(1), "STATUS after clearing all");
    reg_expect(ADDR_STATUS, 32'h0000_0003, "STATUS clear");
    status_meetings();
  endtask

  // STATUS read back to back for longer than the sweeps may take, then the given registers.
  // A read takes at least six hclk cycles, so at least 12 core cycles.
  task automatic push_sweep_reads(logic [11:0] addrs [$]);
    for (int i = 0; i < SWEEP_CYCLES / 12 + 2; i++) begin
      bus_ops.push_back(block_op(0, ADDR_STATUS));
    end
    foreach (addrs[i]) begin
      bus_ops.push_back(block_op(0, addrs[i]));
    end
  endtask

  // Bank sweeps against protected writes, with intake off and no beat sent. Each group
  // starts with a write that discards the open row, and the writes after it follow in the
  // next address phase that the bus allows.
  task automatic sweeps_keep_idle();
    logic [31:0] burst_data [16];
    logic [11:0] burst_addrs [$];
    longint sweep_cycles;

    // Threshold writes, then other protected registers
    bus_ops.delete();
    bus_ops.push_back(block_op(1, ADDR_THRESHOLD + 12'd20, 32'd100));
    bus_ops.push_back(block_op(1, ADDR_THRESHOLD + 12'd24, 32'd200));
    bus_ops.push_back(block_op(1, ADDR_LAMBDA + 12'd20, 32'h0000_1234));
    bus_ops.push_back(block_op(1, ADDR_INV_STEP + 12'd24, 32'h0000_8765));
    bus_ops.push_back(block_op(1, ADDR_BUCKET_SIZE, 32'h00AB_CDEF));
    bus_ops.push_back(block_op(1, ADDR_INIT_QP, 32'd17));
    bus_ops.push_back(block_op(1, ADDR_DEFAULT_RATIO, 32'h0000_0C00));
    push_sweep_reads('{ADDR_THRESHOLD + 12'd20, ADDR_THRESHOLD + 12'd24, ADDR_LAMBDA + 12'd20,
                       ADDR_INV_STEP + 12'd24, ADDR_BUCKET_SIZE, ADDR_INIT_QP, ADDR_DEFAULT_RATIO,
                       ADDR_ROW_QP});
    shared_bus();

    // A channel mode change, then protected writes
    bus_ops.delete();
    bus_ops.push_back(block_op(1, ADDR_CTRL, 32'd2));
    bus_ops.push_back(block_op(1, ADDR_THRESHOLD + 12'd28, 32'd300));
    bus_ops.push_back(block_op(1, ADDR_EST_A, 32'h0300_0280));
    bus_ops.push_back(block_op(1, ADDR_RATE_NZ, 32'h0000_3028));
    bus_ops.push_back(block_op(1, ADDR_DEFAULT_TARGET, 32'h0000_4321));
    push_sweep_reads('{ADDR_CTRL, ADDR_THRESHOLD + 12'd28, ADDR_EST_A, ADDR_RATE_NZ,
                       ADDR_DEFAULT_TARGET, ADDR_ROW_QP, ADDR_ROW_QP + 12'd12,
                       ADDR_FULLNESS + 12'd4});
    shared_bus();

    // An INCR16 burst of thresholds with intake enabled right after it
    bus_ops.delete();
    for (int i = 0; i < 16; i++) begin
      burst_data[i] = 32'(1000 + 37 * i);
      burst_addrs.push_back(ADDR_THRESHOLD + 12'(4 * (16 + i)));
    end
    push_burst_write(ADDR_THRESHOLD + 12'd64, burst_data);
    bus_ops.push_back(block_op(1, ADDR_CTRL, 32'd3));
    shared_bus();
    wait_sweep(sweep_cycles);
    $display("coef_ready high %0d cycles after the last write of the burst", sweep_cycles);
    bus_ops.delete();
    foreach (burst_addrs[i]) begin
      bus_ops.push_back(block_op(0, burst_addrs[i]));
    end
    shared_bus();
    reg_write(ADDR_CTRL, 32'd2);
  endtask

  // A write of one to a status bit against a new event on it. The write reaches the core
  // through the crossing, so its core cycle is found from the ports: a STATUS read started
  // at the same hclk edge samples the register in the cycle in which the write clears it.
  // The event is launched at core cycle offsets around the first that such a read misses,
  // and a write at that offset meets the event in its cycle.
  typedef enum int {
    EVENT_STALE,
    EVENT_LONE,
    EVENT_BREAK
  } status_event_t;

  logic [7:0] meet_row;

  task automatic launch_status_event(status_event_t kind);
    beat_t head;
    case (kind)
      EVENT_STALE: begin
        stim.push_record(stim.random_record(0, meet_row));
      end
      EVENT_LONE: begin
        stim.push_block(stim.descriptor(1, 2'd0, 0, meet_row, 0));
      end
      default: begin
        // Header bits keep every candidate over a bucket of size 0
        meet_row++;
        head = stim.descriptor(0, 2'd0, 0, meet_row, 0);
        head.hdr_bits = 12'd100;
        stim.push_block(head);
        head.cand = 1;
        stim.push_block(head);
      end
    endcase
  endtask

  task automatic wait_settled();
    int cycles;
    wait_stream_done();
    wait_records_done();
    cycles = 0;
    while ((model.decisions.size() > 0 || model.row_qps.size() > 0) && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    wait_cycles(16);
  endtask

  // The access starts `lead` hclk cycles after an hclk edge and the event `offset` core
  // cycles after it. A read gives the bit as it saw it, a write the bit as a read then finds it.
  task automatic status_trial(status_event_t kind, int index, bit write, int lead, int offset,
                              output bit seen);
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] unused;
    bit error;
    bit aborted;
    mask = 32'd1 << index;
    status_probe::tag = write ? offset : -1;
    @(ahb_edge);
    fork
      begin
        repeat (lead - 1) @(ahb_edge);
        ahb_transfer(write, ADDR_STATUS, 3'd2, write ? mask : 32'd0, 0, data, error, aborted);
      end
      begin
        repeat (offset) @(negedge clk);
        report::count();
        if ((kind == EVENT_STALE) ? (la_ready !== 1'b1) : (coef_ready !== 1'b1)) begin
          report::fail($sformatf("stream not ready when the event at offset %0d was launched", offset));
        end
        launch_status_event(kind);
      end
    join
    wait_settled();
    status_probe::tag = -1;
    reg_read(ADDR_STATUS, after, error);
    report::count();
    if (error || aborted) begin
      report::fail($sformatf("STATUS access at offset %0d ended ERROR", offset));
    end
    if ((after & ~mask & 32'h0000_1F00) !== (model.status_value(1) & ~mask & 32'h0000_1F00)) begin
      report::fail($sformatf("STATUS %0h after the trial at offset %0d, expected %0h apart from bit %0d",
                     after, offset, model.status_value(1), index));
    end
    if (!write && after[index] !== 1'b1) begin
      report::fail($sformatf("the event at offset %0d did not set STATUS bit %0d", offset, index));
    end
    seen = write ? after[index] : data[index];
    ahb_transfer(1, ADDR_STATUS, 3'd2, mask, 0, unused, error, aborted);
    model.apply_write(ADDR_STATUS, mask);
  endtask

  task automatic status_sweep(status_event_t kind, int index, int lead, string name);
    int low;
    int high;
    int turn;
    int turns;
    bit seen;
    bit read_seen [5];
    bit kept [5];
    string outcomes;

    // The first offset at which the read misses the event
    low = 0;
    high = 2 * lead + 64;
    status_trial(kind, index, 0, lead, low, seen);
    report::count();
    if (!seen) begin
      report::fail($sformatf("%s: a read %0d hclk cycles after the event missed it", name, lead));
      return;
    end
    status_trial(kind, index, 0, lead, high, seen);
    report::count();
    if (seen) begin
      report::fail($sformatf("%s: a read saw an event launched %0d cycles later", name, high));
      return;
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      status_trial(kind, index, 0, lead, middle, seen);
      if (seen) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    turn = high;

    // Reads and writes at the offsets around it
    status_probe::meetings.delete();
    turns = 0;
    outcomes = "";
    for (int k = 0; k < 5; k++) begin
      int offset;
      offset = turn - 2 + k;
      status_trial(kind, index, 0, lead, offset, read_seen[k]);
      status_trial(kind, index, 1, lead, offset, kept[k]);
      outcomes = {outcomes, $sformatf(" %0d", kept[k])};
      report::count();
      if (read_seen[k] != (offset < turn)) begin
        report::fail($sformatf("%s: a read at offset %0d saw %0d, against the reads before", name,
                       offset, read_seen[k]));
      end
      report::count();
      if (kept[k] != (offset >= turn)) begin
        string when;
        when = (offset == turn) ? "in the cycle of its clear"
             : (offset > turn) ? $sformatf("%0d cycles after its clear", offset - turn)
             : $sformatf("%0d cycles before its clear", turn - offset);
        report::fail($sformatf("%s: a write with the event %s left the bit %0d, expected %0d", name,
                       when, kept[k], offset >= turn));
      end
      if (k > 0 && !kept[k - 1] && kept[k]) begin
        turns++;
      end
    end

    // The outcome turns within one cycle step, so exactly one of these writes met its event
    // in one cycle
    $display("STATUS.%s: reads miss the event from offset %0d on; writes at offsets %0d to %0d leave%s",
             name, turn, turn - 2, turn + 2, outcomes);
    report::count();
    if (turns != 1) begin
      report::fail($sformatf("%s: the writes did not meet the event in one cycle", name));
    end
    if (status_probe::attached) begin
      string seen_inside;
      seen_inside = "";
      foreach (status_probe::meetings[i]) begin
        seen_inside = {seen_inside, $sformatf(" %0d", status_probe::meetings[i])};
      end
      $display("STATUS.%s: inside the block the clear met the event at offsets%s", name, seen_inside);
      report::count();
      if (status_probe::meetings.size() != 1 || status_probe::meetings[0] != turn) begin
        report::fail($sformatf("%s: the probe saw the clear meet the event at offsets%s, the ports at %0d",
                       name, seen_inside, turn));
      end
    end
  endtask

  task automatic status_meetings();
    reg_write(ADDR_CTRL, 32'd0);
    wait_idle();
    reg_write(ADDR_BUCKET_SIZE, 32'd0);
    reg_write(ADDR_BUCKET_DRAIN, 32'd0);
    reg_write(ADDR_DEFAULT_TARGET, 32'd0);
    reg_write(ADDR_DEFAULT_RATIO, 32'h0000_1000);
    reg_write(ADDR_CTRL, 32'd1);
    report::count();
    if ($test$plusargs("status_probe") && !status_probe::attached) begin
      report::fail("the status probe was asked for and is not bound");
    end else if (!status_probe::attached) begin
      $display("no status probe in this run: the meetings rest on the ports alone");
    end

    // A stale record and a lone candidate 1 block in an open row
    meet_row = 8'd2;
    stim.push_pair(2'd0, 0, meet_row, 0);
    wait_settled();
    status_sweep(EVENT_STALE, STATUS_LA_STALE, 4, "la_stale");
    status_sweep(EVENT_LONE, STATUS_PAIR_ERROR, 8, "pair_error (lone candidate 1)");

    // Rows ended by the next row's first beat, each after one pair, and searched with no
    // record and a bucket of size 0
    launch_status_event(EVENT_BREAK);
    wait_settled();
    status_sweep(EVENT_BREAK, STATUS_PAIR_ERROR, 4, "pair_error (row ended by rule 2)");
    status_sweep(EVENT_BREAK, STATUS_LA_MISSING, 80, "la_missing");
    status_sweep(EVENT_BREAK, STATUS_BUCKET_OVERFLOW, 80, "bucket_overflow");

    stim.push_pair(2'd0, 0, meet_row, 1);
    finish_stream("status meetings");
    reg_write(ADDR_STATUS, 32'h0000_1F00);
    reg_expect(ADDR_STATUS, 32'h0000_0003, "STATUS clear after the meetings");
  endtask

  // Core reset in mid-traffic

  task automatic traffic(logic [7:0] first, int rows, int row_beats);
    for (int r = 0; r < rows; r++) begin
      stim.push_record(stim.random_record(0, first + 8'(r + 1)));
    end
    for (int r = 0; r < rows; r++) begin
      stim.push_row(0, first + 8'(r), row_beats, 0, 2);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;

    configure(32'h0100_0000, 32'h0000_4000, 32'h0000_4000);
    traffic(0, 3, 400);

    // Records far ahead keep la_valid high when the reset comes
    for (int r = 150; r < 250; r++) begin
      stim.push_record(stim.random_record(0, 8'(r)), 0, 1);
    end
    while (beats_taken < 150 || stim.records.size() == 0) begin
      @(posedge clk);
    end
    report::count();
    if (coef_valid !== 1'b1 || la_valid !== 1'b1) begin
      report::fail("coef_valid and la_valid are not both high at the reset");
    end

    // Reset in mid-row with both streams held valid
    core_reset_pulse(10);
    fork
      begin
        logic [31:0] first_data;
        bit first_error;
        @(ahb_edge);
        ahb_access(0, ADDR_CTRL, 3'd2, 0, first_data, first_error, aborted);
        report::count();
        if (aborted || !first_error) begin
          report::fail("a core access in the first cycle after the core reset did not end in ERROR");
        end
      end
      begin
        longint released;
        released = cycle;
        @(posedge clk);
        report::count();
        if (coef_ready !== 1'b0 || la_ready !== 1'b0) begin
          report::fail("a stream was ready in the first cycle after the core reset, before the sweep");
        end
        while (coef_ready !== 1'b1 && la_ready !== 1'b1 && cycle < released + 1000) begin
          @(posedge clk);
        end
        // The interface defines la_ready by the input register and the core reset alone, so
        // it may rise during the sweep although the section on resets says otherwise
        $display("la_ready rose %0d cycles after the core reset ended", cycle - released);
        report::count();
        if (coef_ready === 1'b1) begin
          report::fail("coef_ready rose after the core reset while CTRL.enable is 0");
        end
      end
    join
    wait_ready();
    check_configuration("after core reset");
    check_state("after core reset");

    // A correct row after the sweep
    configure(32'h0100_0000, 32'h0000_4000, 32'h0000_4000, 0, 0);
    finish_stream("rows after the core reset");

    // Reset during a row search with an AHB write pending
    traffic(8'd20, 2, 200);
    while (row_end_cycles.size() == 0) begin
      @(posedge clk);
    end
    fork
      begin
        ahb_access(1, ADDR_STATUS, 3'd2, 32'h0000_1F00, data, error, aborted);
        report::count();
        if (aborted) report::fail("the write pending at the core reset did not end");
      end
      begin
        wait_cycles(3);
        core_reset_pulse(3);
      end
    join
    stim.beats.delete();
    stim.records.delete();
    wait_ready();
    check_configuration("after core reset during a row search", 0);
    check_state("after core reset during a row search");
    configure(32'h0100_0000, 32'h0000_4000, 32'h0000_4000, 0, 0);
    traffic(8'd40, 2, 200);
    finish_stream("rows after the second core reset");
    resets_across_accesses();
  endtask

  // A core reset that falls offset_ns after the address phase of an access to LAMBDA[q],
  // held for three core cycles. The access ends ERROR, or OKAY if the core completed it
  // first, and the reset then clears the table.
  task automatic access_across_reset(bit write, int q, logic [31:0] value, real offset_ns,
                                     output bit error, output bit wrong);
    logic [11:0] addr;
    logic [31:0] data;
    bit aborted;
    addr = ADDR_LAMBDA + 12'(4 * q);
    @(ahb_edge);
    fork
      ahb_transfer(write, addr, 3'd2, value, 0, data, error, aborted);
      begin
        repeat (2) @(ahb_edge);
        report::count();
        if (ahb_hready_seen !== 1'b1) begin
          report::fail("the address phase before the core reset was not taken at once");
        end
        #(offset_ns);
        rst_n = 1'b0;
        model.reset();
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    wrong = write ? !error : (!error && data !== value);
    report::count();
    if (aborted) begin
      report::fail($sformatf("access to LAMBDA[%0d] aborted by a core reset", q));
    end else if (wrong && write) begin
      report::fail($sformatf("refused write of LAMBDA[%0d] ended OKAY, core reset %0.2f ns after its address phase",
                     q, offset_ns));
    end else if (wrong) begin
      report::fail($sformatf("read of LAMBDA[%0d] ended OKAY with %0h, written %0h, core reset %0.2f ns after its address phase",
                     q, data, value, offset_ns));
    end
    wait_ready();
    reg_expect(addr, model.read_value(addr), $sformatf("LAMBDA[%0d] after the core reset", q));
  endtask

  // The core reset falls at steps of 250 ps from the address phase of a read of a value
  // just written, and of a write that is refused because intake is enabled
  task automatic resets_across_accesses();
    string outcomes;
    string name;
    bit error;
    bit wrong;
    reg_write(ADDR_CTRL, 32'd0);
    for (int write = 0; write < 2; write++) begin
      outcomes = "";
      for (int step = 0; step <= 100; step++) begin
        int q;
        logic [31:0] value;
        q = step % 64;
        value = {16'd0, 16'h8000 | 16'(step * 331)};
        if (write) begin
          reg_write(ADDR_CTRL, 32'd1);
        end else begin
          reg_write(ADDR_LAMBDA + 12'(4 * q), value);
        end
        access_across_reset(write[0], q, value, 0.25 * step, error, wrong);
        outcomes = {outcomes, wrong ? "X" : error ? "E" : "K"};
      end
      name = write ? "refused write" : "read";
      $display("core reset 0 to 25 ns after the address phase of a %s, in steps of 0.25 ns (E ERROR, K OKAY, X wrong):",
               name);
      $display("  %s", outcomes);
    end
  endtask

  // Fabric reset in mid-traffic

  task automatic fabric_reset_during(int offset_tenths, logic [11:0] addr, logic [31:0] wdata,
                                     bit garbage, output bit aborted, output bit error);
    logic [31:0] data;
    fork
      ahb_access(1, addr, 3'd2, wdata, data, error, aborted);
      begin
        @(ahb_edge);
        #(offset_tenths * hclk_period_ns / 10.0);
        hresetn = 1'b0;
        #(hclk_period_ns * 0.1);
        report::count();
        if (hreadyout !== 1'b1) begin
          hreadyout_reported = 1;
          report::fail("hreadyout not high right after hresetn fell");
        end
      end
    join
    // The bus keeps changing while the bridge is in reset
    repeat (6) begin
      @(ahb_edge);
      if (garbage) begin
        hsel <= 1'b1;
        htrans <= 2'b10;
        hwrite <= 1'b1;
        haddr <= $urandom_range(0, 1) ? ADDR_STATUS : ADDR_CTRL;
        hsize <= 3'd2;
        hwdata <= 32'h0000_1F00;
      end
    end
    @(ahb_edge);
    bus_idle();
    @(ahb_edge);
    hresetn <= 1'b1;
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    bit error;
    bit aborted;
    string outcome;

    configure(32'h0100_0000, 32'h0000_4000, 32'h0000_4000);

    // Sticky bits set first, so that a stray write one to clear would show
    stim.push_block(stim.descriptor(1, 2'd0, 0, 0, 1));
    finish_stream("sticky bits before the fabric resets");

    traffic(1, 3, 600);
    while (beats_taken < 300) begin
      @(posedge clk);
    end
    fabric_reset_during(3, ADDR_CTRL, 32'd1, 1, aborted, error);
    begin
      logic [31:0] first_data;
      bit first_error;
      // Address phase in the first cycle after the release
      hsel <= 1'b1;
      haddr <= ADDR_CTRL;
      htrans <= 2'b10;
      hwrite <= 1'b0;
      hsize <= 3'd2;
      @(ahb_edge);
      report::count();
      if (ahb_ready_seen !== 1'b1) begin
        report::fail("hreadyout low in the first cycle after hresetn rose");
      end
      bus_idle();
      do begin
        @(ahb_edge);
      end while (ahb_ready_seen !== 1'b1);
      report::count();
      if (ahb_resp_seen !== 1'b0 || ahb_rdata_seen !== 32'd1) begin
        report::fail($sformatf("read of CTRL in the first cycle after the fabric reset: resp %0d data %0h",
                       ahb_resp_seen, ahb_rdata_seen));
      end else begin
        report::pass("access in the first hclk cycle after the fabric reset");
      end
    end
    reg_write(ADDR_CTRL, 32'd1);
    finish_stream("traffic through a fabric reset");

    // A pending write of a whole word, reset at many points of the access
    reg_write(ADDR_CTRL, 32'd0);
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] new_value;
      old_value = model.bucket_size;
      new_value = {$urandom_range(0, 16'hFFFF), 16'(offset)};
      new_value = new_value ^ 32'hA5A5_0000;
      fabric_reset_during(offset * 4 + 5, ADDR_BUCKET_SIZE, new_value, offset % 2, aborted, error);
      reg_read(ADDR_BUCKET_SIZE, data, error);
      report::count();
      if (error) begin
        report::fail("BUCKET_SIZE read after a fabric reset ended ERROR");
      end else if (data === new_value) begin
        model.apply_write(ADDR_BUCKET_SIZE, new_value);
      end else if (data !== old_value) begin
        report::fail($sformatf("write cut by a fabric reset left %0h, neither %0h nor %0h", data,
                       old_value, new_value));
      end
      outcome = (data === new_value) ? "written" : "not written";
      $display("fabric reset %0d tenths of a cycle into a write: %s", offset * 4 + 5, outcome);
    end
    check_configuration("after fabric resets", 0);
    reg_write(ADDR_CTRL, 32'd1);
    traffic(8'd4, 1, 100);
    finish_stream("traffic after the fabric resets");
    test_mode_resets();
  endtask

  // In test mode the pins reset the logic directly, so a fabric reset of one hclk edge
  // clears the bridge at once. A read in the first cycle after it must see its own data.
  task automatic test_mode_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    longint beats_before;

    @(posedge clk);
    test_mode <= 1'b1;
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_DEFAULT_TARGET, 32'h0000_5A5A);
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = model.bucket_size;
      new_value = 32'hC3C3_0000 | 32'(offset);
      fork
        ahb_access(1, ADDR_BUCKET_SIZE, 3'd2, new_value, data, error, aborted);
        begin
          // The write's data phase starts at the third edge
          @(ahb_edge);
          repeat (2 + offset / 2) @(ahb_edge);
          #(hclk_period_ns * ((offset % 2) ? 0.7 : 0.2));
          hresetn = 1'b0;
          #(hclk_period_ns * 0.1);
          report::count();
          if (hreadyout !== 1'b1) begin
            report::fail("hreadyout not high right after hresetn fell in test mode");
          end
          @(ahb_edge);
          hresetn <= 1'b1;
          hsel <= 1'b1;
          haddr <= ADDR_DEFAULT_TARGET;
          htrans <= 2'b10;
          hwrite <= 1'b0;
          hsize <= 3'd2;
          @(ahb_edge);
          report::count();
          if (ahb_ready_seen !== 1'b1) begin
            report::fail("test mode: hreadyout low in the first cycle after hresetn rose");
          end
          bus_idle();
          do begin
            @(ahb_edge);
          end while (ahb_ready_seen !== 1'b1);
          report::count();
          if (ahb_resp_seen !== 1'b0 || ahb_rdata_seen !== 32'h0000_5A5A) begin
            report::fail($sformatf("test mode: read in the first cycle after fabric reset %0d: resp %0d data %0h",
                           offset, ahb_resp_seen, ahb_rdata_seen));
          end
        end
      join
      reg_read(ADDR_BUCKET_SIZE, data, error);
      report::count();
      if (error) begin
        report::fail("test mode: BUCKET_SIZE read after a fabric reset ended ERROR");
      end else if (data === new_value) begin
        model.apply_write(ADDR_BUCKET_SIZE, new_value);
      end else if (data !== old_value) begin
        report::fail($sformatf("test mode: write cut by a fabric reset left %0h, neither %0h nor %0h",
                       data, old_value, new_value));
      end
    end
    check_configuration("test mode, after fabric resets", 0);

    // Core reset in mid-row, then a row through the block
    reg_write(ADDR_CTRL, 32'd1);
    beats_before = beats_taken;
    traffic(8'd8, 1, 400);
    while (beats_taken < beats_before + 100) begin
      @(posedge clk);
    end
    core_reset_pulse(4);
    stim.beats.delete();
    stim.records.delete();

    // The input register is empty, so la_ready follows the pin at once
    @(posedge clk);
    report::count();
    if (la_ready !== 1'b1) begin
      report::fail("test mode: la_ready low in the first cycle after rst_n rose");
    end
    wait_ready();
    check_configuration("test mode, after a core reset", 0);
    check_state("test mode, after a core reset");
    configure(32'h0100_0000, 32'h0000_4000, 32'h0000_4000, 0, 0);
    traffic(8'd12, 1, 100);
    finish_stream("test mode, rows after a core reset");
  endtask

  // Pairing errors, a lost last pair and a discarded row

  task automatic test_pairing_reset();
    logic [31:0] status;
    bit error;
    int unsigned used_before;

    configure(32'h0100_0000, 32'h0000_4000, 32'h0000_4000);
    for (int r = 1; r <= 6; r++) begin
      stim.push_record(stim.random_record(0, 8'(r)));
    end
    wait_records_done();

    // Row 0: two candidate 0 blocks, a lone candidate 1, sizes that differ
    stim.push_pair(2'd1, 0, 0, 0);
    stim.push_block(stim.descriptor(0, 2'd1, 0, 0, 0));
    stim.push_pair(2'd2, 0, 0, 0);
    stim.push_block(stim.descriptor(1, 2'd0, 0, 0, 0));
    stim.push_block(stim.descriptor(0, 2'd1, 0, 0, 0));
    stim.push_block(stim.descriptor(1, 2'd2, 0, 0, 0));
    stim.push_pair(2'd0, 0, 0, 1);
    finish_stream("pairing errors");
    reg_read(ADDR_STATUS, status, error);
    report::count();
    if (status[STATUS_PAIR_ERROR] !== 1'b1) report::fail("pair_error not set");
    reg_write(ADDR_STATUS, 32'h0000_1F00);

    // Row 1 loses candidate 1 of its last pair; row 2 follows at once
    stim.push_pair(2'd2, 0, 1, 0);
    stim.push_block(stim.descriptor(0, 2'd1, 0, 1, 1));
    stim.push_pair(2'd1, 0, 2, 0);
    stim.push_pair(2'd0, 0, 2, 1);
    finish_stream("lost last pair");

    // Row 3 is discarded by a threshold write in mid-row, then sent again, and its search
    // still finds the record of row 4
    reg_write(ADDR_CTRL, 32'd1);
    stim.push_pair(2'd2, 0, 3, 0);
    stim.push_block(stim.descriptor(0, 2'd2, 0, 3, 0));
    wait_stream_done();
    reg_write(ADDR_CTRL, 32'd0);
    wait_idle();
    write_threshold(10, {16'd0, realistic_threshold(10) + 16'd1});
    reg_write(ADDR_CTRL, 32'd1);
    used_before = model.records_used;
    stim.push_pair(2'd1, 0, 3, 0);
    stim.push_pair(2'd0, 0, 3, 1);
    finish_stream("row sent again after a discard");
    reg_read(ADDR_STATUS, status, error);
    report::count();
    if (status[STATUS_LA_MISSING] !== 1'b0 || model.records_used != used_before + 1) begin
      report::fail($sformatf("row 4 did not use its record after row 3 was sent again (STATUS %0h)", status));
    end else begin
      report::pass("row 4 uses its record after row 3 was discarded and sent again");
    end

    // Four channels: a row ended by the next channel's first beat
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_CTRL, 32'd2);
    reg_write(ADDR_CTRL, 32'd3);
    stim.push_record(stim.random_record(0, 8'd11));
    stim.push_record(stim.random_record(1, 8'd21));
    wait_records_done();
    stim.push_pair(2'd1, 0, 10, 0);
    stim.push_pair(2'd1, 1, 20, 1);
    finish_stream("row ended by a channel change");
    unequal_sizes();
  endtask

  // One channel, a row open, then a last pair whose candidates have sizes of one class
  // that differ: compared as a pair, with pair_error set
  task automatic unequal_sizes();
    logic [1:0] first_size [2] = '{2'd0, 2'd2};
    logic [31:0] status;
    bit error;

    reg_write(ADDR_CTRL, 32'd2);
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
    reg_write(ADDR_STATUS, 32'h0000_1F00);
    for (int i = 0; i < 2; i++) begin
      logic [7:0] row;
      row = 8'(50 + i);
      stim.push_record(stim.random_record(0, row + 8'd1));
      wait_records_done();
      stim.push_pair(2'd1, 0, row, 0);
      stim.push_block(stim.descriptor(0, first_size[i], 0, row, 1));
      stim.push_block(stim.descriptor(1, first_size[i] + 2'd1, 0, row, 1));
      finish_stream($sformatf("pair of sizes %0d and %0d", first_size[i], first_size[i] + 2'd1));
      reg_read(ADDR_STATUS, status, error);
      report::count();
      if (error || status[STATUS_PAIR_ERROR] !== 1'b1) begin
        report::fail($sformatf("a candidate 1 block of size %0d after a candidate 0 of size %0d left STATUS %0h",
                       first_size[i] + 2'd1, first_size[i], status));
      end
      reg_write(ADDR_STATUS, 32'h0000_1F00);
    end
  endtask

  // Short rows of the workload generator with stalls, under a seed

  task automatic test_random();
    int rows;
    configure(32'h0020_0000, 32'h0000_8000, 32'h0000_8000);
    stim.stall_percent = $urandom_range(0, 30);
    stim.stall_longest = $urandom_range(1, 8);
    rows = 6;
    for (int r = 1; r <= rows; r++) begin
      if ($urandom_range(0, 5) != 0) begin
        stim.push_record(stim.random_record(0, 8'(100 + r)), stim.random_gap());
      end
    end
    wait_records_done();
    for (int r = 0; r < rows; r++) begin
      stim.push_row(0, 8'(100 + r), 4 * $urandom_range(100, 600), 0, 3);
    end
    finish_stream("random rows");
    stim.stall_percent = 0;
  endtask

  // Late lookahead records

  // Without thresholds every coefficient falls in bin 63, and the candidates' estimates
  // differ only by the inverse step, which here falls with the QP. A target of all ones
  // then picks the lowest candidate QP and a target of 0 the highest, so each row QP shows
  // whether the row's own record was used.
  task automatic late_configure();
    reg_write(ADDR_CTRL, 32'd0);
    for (int q = 0; q < 64; q++) begin
      reg_write(ADDR_INV_STEP + 12'(4 * q), 32'(16'hFFFF - 16'(512 * q)));
    end
    reg_write(ADDR_EST_B, 32'hFFFF_FFFF);
    reg_write(ADDR_BUCKET_SIZE, 32'hFFFF_FFFF);
    reg_write(ADDR_DEFAULT_TARGET, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
  endtask

  function automatic logic [63:0] own_record(logic [1:0] channel, logic [7:0] row);
    return stim.make_record(channel, row, 32'hFFFF_FFFF, 16'($urandom_range(16'h0800, 16'h2000)));
  endfunction

  function automatic logic [63:0] late_record(logic [1:0] channel, logic [7:0] row);
    return stim.make_record(channel, row, 32'd0, 16'h1000);
  endfunction

  task automatic wait_rows_opened(int unsigned count);
    while (model.rows_opened < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_records_taken(longint count, int limit, output bit taken);
    int cycles;
    cycles = 0;
    while (records_taken < count && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    taken = records_taken >= count;
  endtask

  // One record offered on its own, then STATUS.la_stale, which only a late record sets
  task automatic offer_record(logic [63:0] record, bit late, inout bit right);
    logic [1:0] channel;
    logic [7:0] open_row;
    logic [7:0] ahead;
    logic [31:0] status;
    bit error;
    bit taken;
    string seen;
    string wanted;
    channel = model.record_channel(record);
    open_row = model.channel_open_row[channel];
    ahead = record[55:48] - open_row;
    stim.push_record(record);
    wait_records_taken(records_taken + 1, 400, taken);
    wait_cycles(4);
    reg_read(ADDR_STATUS, status, error);
    report::count();
    if (!taken) begin
      report::fail($sformatf("record for row %0d of channel %0d, %0d rows ahead of open row %0d: not taken",
                     record[55:48], channel, ahead, open_row));
      right = 0;
    end else if (status[STATUS_LA_STALE] !== late) begin
      seen = status[STATUS_LA_STALE] ? "dropped with la_stale" : "kept";
      wanted = late ? "dropped with la_stale" : "kept";
      report::fail($sformatf("record for row %0d of channel %0d, %0d rows ahead of open row %0d: %s, expected %s",
                     record[55:48], channel, ahead, open_row, seen, wanted));
      right = 0;
    end
    reg_write(ADDR_STATUS, 32'h0000_1000);
  endtask

  // Records left waiting once the beats have ended are a failure. A channel mode write
  // then empties the input register, so that the run can go on.
  task automatic finish_late(string where);
    int cycles;
    bit four_channel;
    wait_stream_done();
    cycles = 0;
    while ((stim.records.size() > 0 || la_valid === 1'b1) && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    if (stim.records.size() > 0 || la_valid === 1'b1) begin
      report::fail($sformatf("%s: %0d records still waiting at la_ready low", where,
                     stim.records.size() + 1));
      stim.records.delete();
      la_valid <= 1'b0;
      four_channel = model.four_channel;
      reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b0});
      wait_idle();
      reg_write(ADDR_CTRL, {30'd0, !four_channel, 1'b0});
      reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b0});
      reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b1});
    end
    finish_stream(where);
  endtask

  task automatic check_row_record(logic [1:0] channel, logic [7:0] row, string record, inout bit right);
    report::count();
    if (qp_seen[channel][row] !== model.qp_of_row[channel][row]) begin
      report::fail($sformatf("row %0d of channel %0d took QP %0d, expected %0d from %s", row, channel,
                     qp_seen[channel][row], model.qp_of_row[channel][row], record));
      right = 0;
    end
  endtask

  // No record waits for an entry, so the stream only waits out a write or a lookup
  task automatic check_record_waits(string where, inout bit right);
    report::count();
    if (longest_record_wait > 8) begin
      report::fail($sformatf("%s: a record waited %0d cycles at la_ready low", where, longest_record_wait));
      right = 0;
    end
    $display("%s: the longest wait of a record was %0d cycles", where, longest_record_wait);
  endtask

  // A record for the row after the open one plus 127 is judged against the open row until
  // the store opens the next row. Its offset counts edges from the given edge, and it is
  // late below the given offset.
  task automatic judge_window_edge(logic [63:0] record, longint from_cycle, int kept_from,
                                   inout int last_dropped, inout int first_kept);
    logic [31:0] status;
    bit error;
    int cycles;
    int offset;
    bit dropped;
    string seen;
    string wanted;
    cycles = 0;
    while (!floating_record_taken && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    report::count();
    if (!floating_record_taken) begin
      report::fail($sformatf("record for row %0d at the window's edge not taken", record[55:48]));
      return;
    end
    offset = int'(floating_record_cycle - from_cycle);
    wait_cycles(4);
    reg_read(ADDR_STATUS, status, error);
    dropped = status[STATUS_LA_STALE];
    seen = dropped ? "dropped with la_stale" : "kept";
    wanted = (offset < kept_from) ? "dropped with la_stale" : "kept";
    if (dropped != (offset < kept_from)) begin
      report::fail($sformatf("record for row %0d taken at edge %0d of row %0d: %s, expected %s", record[55:48],
                     offset, record[55:48] - 8'd127, seen, wanted));
    end
    $display("record for row %0d, taken at edge %0d of row %0d: %s", record[55:48], offset,
             record[55:48] - 8'd127, seen);
    if (dropped) begin
      reg_write(ADDR_STATUS, 32'h0000_1000);
      stim.push_record(record);
      last_dropped = (offset > last_dropped) ? offset : last_dropped;
    end else begin
      void'(model.take_record(record));
      first_kept = (offset < first_kept) ? offset : first_kept;
    end
  endtask

  task automatic check_window_edge(int last_dropped, int first_kept, int kept_from, string counted_from);
    report::count();
    if (last_dropped != kept_from - 1 || first_kept != kept_from) begin
      report::fail($sformatf("window edge: counting from %s, the last record dropped was taken at edge %0d and the first kept at %0d, expected %0d and %0d",
                     counted_from, last_dropped, first_kept, kept_from - 1, kept_from));
    end else begin
      report::pass($sformatf("window edge: counting from %s, a record for the row plus 127 is dropped at edge %0d and kept at edge %0d",
                     counted_from, kept_from - 1, kept_from));
    end
  endtask

  // One channel, rows 200 to 454 (modulo 256). With row 200 open, records 255, 254 and
  // 128 rows ahead are late and dropped, and those 127 and 2 rows ahead are kept. The
  // source then runs 127 rows ahead, and rows 328, 454 and 455, whose entries the late
  // records would hold, use their own.
  //
  // The record of row r + 127 is offered around the edge at which row r opens in the
  // store, for rows 208 to 212 two edges after the row's first beat is taken. Rows 216 to
  // 220 open by rule 2: their first beat waits in intake until the banks are clear, and
  // the row opens at the edge after the first edge at which coef_ready is high again, when
  // its second beat is taken. Row 216 measures that delay for rows 217 to 220.
  task automatic late_one_channel();
    int rows;
    int edge_trial;
    int restart_trial;
    logic [7:0] first;
    longint beats_before;
    longint records_before;
    int unsigned opened_before;
    int unsigned used_before;
    int last_dropped;
    int first_kept;
    int restart_dropped;
    int restart_kept;
    int offsets [5] = '{-1, 0, 1, 2, 3};
    logic [63:0] edge_record;
    bit right;

    rows = 255;
    edge_trial = 8;
    restart_trial = 17;
    first = 8'd200;
    beats_before = beats_taken;
    records_before = records_taken;
    opened_before = model.rows_opened;
    used_before = model.records_used;
    longest_record_wait = 0;
    for (int j = 0; j < rows; j++) begin
      bit next_breaks;
      next_breaks = j >= restart_trial - 2 && j < restart_trial + 3;
      stim.push_pair(2'd0, 0, first + 8'(j), !next_breaks, (j == 0) ? int'(records_before) + 130 : 0);
    end
    wait_rows_opened(opened_before + 1);
    wait_cycles(4);
    right = 1;
    offer_record(late_record(0, first - 8'd1), 1, right);
    offer_record(late_record(0, first - 8'd2), 1, right);
    offer_record(late_record(0, first - 8'd128), 1, right);
    offer_record(own_record(0, first + 8'd127), 0, right);
    offer_record(own_record(0, first + 8'd2), 0, right);
    report::count();
    if (right) begin
      report::pass("one channel: records 255, 254 and 128 rows ahead of the open row dropped with la_stale, 127 and 2 ahead kept");
    end
    stim.push_record(own_record(0, first + 8'd1));
    for (int j = 3; j < 127; j++) begin
      stim.push_record(own_record(0, first + 8'(j)));
    end

    last_dropped = -100;
    first_kept = 100;
    restart_dropped = -100;
    restart_kept = 100;
    for (int j = 1; j < rows; j++) begin
      bit by_rule_two;
      wait_rows_opened(opened_before + j + 1);
      by_rule_two = j >= restart_trial - 1 && j < restart_trial + 4;
      if (by_rule_two) begin
        while (beats_taken < beats_before + 4 * j + 2) begin
          @(posedge clk);
        end
      end
      if (j >= edge_trial && j < edge_trial + 5) begin
        judge_window_edge(edge_record, row_first_beat_cycle, 2, last_dropped, first_kept);
      end else if (j >= restart_trial && j < restart_trial + 4) begin
        judge_window_edge(edge_record, restart_cycle, 1, restart_dropped, restart_kept);
      end else if (j + 127 <= rows) begin
        stim.push_record(own_record(0, first + 8'(j + 127)), 0, beats_before + 4 * j + (by_rule_two ? 2 : 1), 4);
      end
      if (j + 1 >= edge_trial && j + 1 < edge_trial + 5) begin
        edge_record = own_record(0, first + 8'(j + 128));
        floating_record_taken = 0;
        stim.push_record(edge_record, 0, beats_before + 4 * j + 4,
                         int'(open_gap) + offsets[j + 1 - edge_trial], 1);
      end else if (j + 1 >= restart_trial && j + 1 < restart_trial + 4) begin
        edge_record = own_record(0, first + 8'(j + 128));
        floating_record_taken = 0;
        stim.push_record(edge_record, 0, beats_before + 4 * j + 5,
                         int'(restart_gap) + offsets[j + 1 - restart_trial], 1);
      end
    end
    finish_late("late records, one channel");
    check_window_edge(last_dropped, first_kept, 2, "the edge at which a row's first beat is taken");
    check_window_edge(restart_dropped, restart_kept, 1,
                      "the first edge at which coef_ready is high again after a row ended by rule 2");
    right = 1;
    report::count();
    if (model.records_used - used_before != rows) begin
      report::fail($sformatf("one channel: %0d of %0d rows used their records in the scoreboard",
                     model.records_used - used_before, rows));
      right = 0;
    end
    check_row_record(0, first + 8'd128, "its own record, not the late one taken with row 200 open", right);
    check_row_record(0, first + 8'd254, "its own record, not the late one taken with row 200 open", right);
    check_row_record(0, first + 8'd255, "its own record, not the late one taken with row 200 open", right);
    check_record_waits("one channel", right);
    if (right) begin
      report::pass("one channel: every row to 454 used its own record, rows 328, 454 and 455 too");
    end
  endtask

  // Four channels. With row 144 of channel 2 open, its record for row 143 is late and is
  // dropped. Channel 2 then runs to row 335 with its source 60 rows ahead, and the others
  // run a row after each of its rows 207, 271 and 335, which share their entry with row
  // 143. Every entry of channel 2 is used three times, so a valid bit left set after its
  // lookup, or one that changes when another entry of its word does, shows.
  task automatic late_four_channel();
    logic [1:0] order_channel [$];
    logic [7:0] order_row [$];
    logic [7:0] first;
    logic [7:0] other_first [4] = '{8'd10, 8'd30, 8'd0, 8'd230};
    longint beats_before;
    longint records_before;
    int unsigned opened_before;
    int unsigned used_before;
    logic [31:0] status;
    bit error;
    bit right;

    reg_write(ADDR_CTRL, 32'd0);
    wait_idle();
    reg_write(ADDR_CTRL, 32'd2);
    reg_write(ADDR_CTRL, 32'd3);
    first = 8'd144;
    for (int k = 0; k < 192; k++) begin
      order_channel.push_back(2'd2);
      order_row.push_back(first + 8'(k));
      if (k % 64 == 63) begin
        for (int c = 0; c < 4; c++) begin
          if (c != 2) begin
            order_channel.push_back(2'(c));
            order_row.push_back(other_first[c] + 8'(k / 64));
          end
        end
      end
    end
    beats_before = beats_taken;
    records_before = records_taken;
    opened_before = model.rows_opened;
    used_before = model.records_used;
    longest_record_wait = 0;
    foreach (order_row[i]) begin
      stim.push_pair(2'd0, order_channel[i], order_row[i], 1, (i == 0) ? int'(records_before) + 2 : 0);
    end
    wait_rows_opened(opened_before + 1);
    wait_cycles(4);
    right = 1;
    offer_record(late_record(2, first - 8'd1), 1, right);
    foreach (order_row[i]) begin
      int gate;
      gate = (i > 60) ? i - 60 : 0;
      stim.push_record(own_record(order_channel[i], order_row[i] + 8'd1), 0, beats_before + 4 * gate + 1, 4);
    end
    finish_late("late records, four channels");
    reg_read(ADDR_STATUS, status, error);
    report::count();
    if (status[STATUS_LA_MISSING] !== 1'b0) begin
      report::fail($sformatf("four channels: STATUS %0h, a row took the default record", status));
      right = 0;
    end
    report::count();
    if (model.records_used - used_before != order_row.size()) begin
      report::fail($sformatf("four channels: %0d of %0d rows used their records in the scoreboard",
                     model.records_used - used_before, order_row.size()));
      right = 0;
    end
    check_row_record(2, first + 8'd63, "its own record, not the late one of row 143", right);
    check_row_record(2, first + 8'd127, "its own record, not the late one of row 143", right);
    check_row_record(2, first + 8'd191, "its own record, not the late one of row 143", right);
    check_record_waits("four channels", right);
    if (right) begin
      report::pass("four channels: row 143 dropped with row 144 open, and every record of the four channels used through row 335");
    end
  endtask

  // Channel 1 from row 33. With it open, records 255, 254 and 128 rows ahead are late and
  // dropped, and those 127 and 2 rows ahead are kept. The record 127 ahead holds the entry
  // of row 96, which therefore takes the default record, and is used by its own row 160.
  task automatic late_ring_of_64();
    int rows;
    logic [7:0] first;
    longint beats_before;
    longint records_before;
    int unsigned opened_before;
    int unsigned used_before;
    bit right;
    bit taken;

    rows = 127;
    first = 8'd33;
    beats_before = beats_taken;
    records_before = records_taken;
    opened_before = model.rows_opened;
    used_before = model.records_used;
    longest_record_wait = 0;
    for (int j = 0; j < rows; j++) begin
      stim.push_pair(2'd0, 1, first + 8'(j), 1, (j == 0) ? int'(records_before) + 5 : 0);
    end
    wait_rows_opened(opened_before + 1);
    wait_cycles(4);
    right = 1;
    offer_record(late_record(1, first - 8'd1), 1, right);
    offer_record(late_record(1, first - 8'd2), 1, right);
    offer_record(late_record(1, first - 8'd128), 1, right);
    stim.push_record(own_record(1, first + 8'd1));
    wait_records_taken(records_before + 4, 400, taken);
    offer_record(own_record(1, first + 8'd127), 0, right);
    offer_record(own_record(1, first + 8'd2), 0, right);
    report::count();
    if (right) begin
      report::pass("four channels: records 255, 254 and 128 rows ahead of the open row dropped with la_stale, 127 and 2 ahead kept");
    end
    for (int j = 3; j < rows; j++) begin
      if (j != 63) begin
        stim.push_record(own_record(1, first + 8'(j)), 0, beats_before + 4 * ((j > 62) ? j - 62 : 0) + 1, 4);
      end
    end
    finish_late("late records, ring of 64");
    right = 1;
    report::count();
    if (model.records_used - used_before != rows - 1) begin
      report::fail($sformatf("ring of 64: %0d of %0d rows used their records in the scoreboard",
                     model.records_used - used_before, rows - 1));
      right = 0;
    end
    check_row_record(1, first + 8'd63, "the default record, its entry holding row 160", right);
    check_row_record(1, first + 8'd127, "the record taken 127 rows ahead", right);
    check_record_waits("ring of 64", right);
    if (right) begin
      report::pass("four channels: the record 127 rows ahead was left by the lookup of row 96 and used by row 160");
    end
  endtask

  // Each part starts with STATUS clear, so that its reads of la_stale are its own
  task automatic test_late_records();
    late_configure();
    late_one_channel();
    reg_write(ADDR_STATUS, 32'h0000_1F00);
    late_four_channel();
    reg_write(ADDR_STATUS, 32'h0000_1F00);
    late_ring_of_64();
  endtask

  // Watchdog

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 1000.0;
    end
    #(limit_us * 1000.0);
    report::fail($sformatf("watchdog: the test did not finish in time (%0d beats and %0d records taken, %0d beats waiting, %0d row QPs)",
                           beats_taken, records_taken, beats_waiting, row_qps_seen));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new();
    stim = new();
    report::errors = 0;
    report::checks = 0;
    cycle = 0;
    bus_beat = '{default: 0};
    gap_loaded = 0;
    gap_left = 0;
    beats_taken = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    offer_cycle = 0;
    records_taken = 0;
    ready_check = 0;
    ready_window = 0;
    ready_window_start = 0;
    ready_restart_cycle = 0;
    longest_pause = 0;
    outputs_checked = 0;
    case_mode = 0;
    beat_taken = 0;
    stream_advance = 0;
    beats_waiting = 0;
    bus_record = 0;
    bus_record_floating = 0;
    record_gap_loaded = 0;
    record_gap_left = 0;
    record_condition_met = 0;
    record_condition_cycle = 0;
    floating_record_cycle = 0;
    floating_record_taken = 0;
    stale_drops = 0;
    record_offer_cycle = 0;
    longest_record_wait = 0;
    row_first_beat_cycle = 0;
    row_last_beat_cycle = 0;
    open_gap = 0;
    break_beat_cycle = 0;
    restart_pending = 0;
    restart_cycle = 0;
    restart_gap = 0;
    record_taken = 0;
    record_advance = 0;
    worst_latency = 0;
    best_latency = 0;
    decisions_seen = 0;
    row_qps_seen = 0;
    alternative_seen = 0;
    hreadyout_reported = 0;
    error_first_seen = 0;
    sweep_pending = 0;
    sweep_write_cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases_dir=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s, seed %0d, core clock period %0.3f ns, fabric clock period %0.3f ns",
             test_name, seed, period_ns, hclk_period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "stalls": test_stalls();
      "lookahead": test_lookahead();
      "forwarding": test_forwarding();
      "config": test_config();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "pairing_reset": test_pairing_reset();
      "interleave": test_interleave();
      "random": test_random();
      "late_records": test_late_records();
      default: report::fail({"unknown test ", test_name});
    endcase
    if (row_qps_seen > 0) begin
      $display("FIGURE rowqp_latency_cycles %0d", worst_latency);
      $display("row QP latency %0d to %0d cycles over %0d row QPs", best_latency, worst_latency, row_qps_seen);
    end
    $display("%0d checks, %0d failed, %0d decisions and %0d row QPs compared", report::checks, report::errors,
             decisions_seen, row_qps_seen);
    if (report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
