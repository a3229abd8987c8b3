// Transaction-level reference of the block for the testbench
package rcmd_scoreboard;

  localparam int NUM_CANDIDATES = 8;
  localparam int ROW_BEAT_LIMIT = (1 << 24) - 1;

  // Register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_INIT_QP = 12'h008;
  localparam logic [11:0] ADDR_BUCKET_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_BUCKET_DRAIN = 12'h010;
  localparam logic [11:0] ADDR_RATE_NZ = 12'h014;
  localparam logic [11:0] ADDR_EST_A = 12'h018;
  localparam logic [11:0] ADDR_EST_B = 12'h01C;
  localparam logic [11:0] ADDR_DEFAULT_TARGET = 12'h020;
  localparam logic [11:0] ADDR_DEFAULT_RATIO = 12'h024;
  localparam logic [11:0] ADDR_ROW_QP = 12'h040;
  localparam logic [11:0] ADDR_FULLNESS = 12'h050;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h100;
  localparam logic [11:0] ADDR_LAMBDA = 12'h200;
  localparam logic [11:0] ADDR_INV_STEP = 12'h300;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_PAIR_ERROR = 8;
  localparam int STATUS_LA_MISSING = 9;
  localparam int STATUS_BUCKET_OVERFLOW = 10;
  localparam int STATUS_ROW_SATURATED = 11;
  localparam int STATUS_LA_STALE = 12;

  typedef struct {
    logic [127:0] data;
    logic last;
    logic cand;
    logic [1:0] size;
    logic [5:0] mode;
    logic [11:0] hdr_bits;
    logic [23:0] satd;
    logic [1:0] channel;
    logic [7:0] row;
    logic row_end;
  } beat_t;

  typedef struct {
    logic winner;
    logic [5:0] mode;
    logic [31:0] cost;
    logic row_end;
  } decision_t;

  typedef struct {
    logic [5:0] qp;
    logic [1:0] channel;
    logic [7:0] row;
    bit has_alternative;
    logic [5:0] alternative_qp;
  } row_qp_t;

  typedef struct {
    logic cand;
    logic [1:0] size;
    logic [5:0] mode;
    logic [11:0] hdr_bits;
    logic [23:0] satd;
    logic row_end;
    logic [31:0] cost;
  } block_t;

  // Check counts of the run
  class report;
    static int errors;
    static int checks;

    static function void fail(string message);
      errors++;
      $error("CHECK FAIL at %0t ns: %s", $realtime, message);
    endfunction

    static function void pass(string message);
      checks++;
      $display("CHECK ok: %s", message);
    endfunction

    static function void count();
      checks++;
    endfunction
  endclass

  // Meetings of a STATUS clear and an event on one bit in one core cycle, as a probe inside
  // the block sees them. Only the four-state run of the bench binds the probe, because the
  // bench itself keeps to the ports.
  class status_probe;
    static bit attached;
    static int tag;
    static int meetings [$];
  endclass

  function automatic longint unsigned round_shift(longint unsigned value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'd1 << (shift - 1))) >> shift;
  endfunction

  function automatic longint unsigned saturate(longint unsigned value, int width);
    longint unsigned limit;
    limit = (64'd1 << width) - 1;
    return (value > limit) ? limit : value;
  endfunction

  function automatic int clamp_qp(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 63) begin
      return 63;
    end
    return value;
  endfunction

  class reference;

    // Configuration
    bit enable;
    bit four_channel;
    bit [5:0] init_qp;
    bit [31:0] bucket_size;
    bit [31:0] bucket_drain;
    bit [7:0] rate_nz [2];
    bit [15:0] est_a [2];
    bit [15:0] est_b [2];
    bit [31:0] default_target;
    bit [15:0] default_ratio;
    bit [15:0] threshold [64];
    bit [15:0] lambda [64];
    bit [15:0] inv_step [64];

    // Zero QP of every magnitude, rebuilt after a threshold write
    byte unsigned zero_qp_of [32769];
    bit zero_table_stale;

    // Sticky status
    bit pair_error;
    bit la_missing;
    bit bucket_overflow;
    bit row_saturated;
    bit la_stale;

    // Channel state
    bit [5:0] channel_qp [4];
    bit [31:0] fullness [4];
    bit channel_started [4];
    bit [7:0] channel_open_row [4];
    bit channel_looked_up [4];

    // Row store
    bit entry_valid [256];
    bit [63:0] entry_record [256];
    bit held_valid;
    bit [63:0] held_record;

    // Open row
    bit row_is_open;
    bit [1:0] row_channel;
    bit [7:0] row_number;
    bit [5:0] row_qp;
    longint unsigned row_beats;
    longint unsigned bin_count [2][64];
    longint unsigned bin_sum [2][64];
    longint unsigned row_header_bits;

    // Block in progress and the waiting candidate 0
    bit in_block;
    block_t current;
    int unsigned current_nonzero;
    bit waiting_valid;
    block_t waiting;

    // A record whose arrival may fall on either side of the next lookup
    bit alternative_valid;
    bit [63:0] alternative_record;

    // Expected outputs
    decision_t decisions [$];
    row_qp_t row_qps [$];

    // Counters for the bench
    int unsigned rows_searched;
    int unsigned records_used;
    int unsigned decisions_made;
    int unsigned rows_opened;

    // QP issued for each row of each channel
    bit [5:0] qp_of_row [4][256];

    function new();
      reset();
    endfunction

    function void reset();
      enable = 0;
      four_channel = 0;
      init_qp = 6'd32;
      bucket_size = 0;
      bucket_drain = 0;
      default_target = 0;
      default_ratio = 16'h1000;
      for (int s = 0; s < 2; s++) begin
        rate_nz[s] = 0;
        est_a[s] = 0;
        est_b[s] = 0;
      end
      for (int q = 0; q < 64; q++) begin
        threshold[q] = 0;
        lambda[q] = 0;
        inv_step[q] = 0;
      end
      zero_table_stale = 1;
      pair_error = 0;
      la_missing = 0;
      bucket_overflow = 0;
      row_saturated = 0;
      la_stale = 0;
      for (int c = 0; c < 4; c++) begin
        channel_qp[c] = 6'd32;
        fullness[c] = 0;
        channel_started[c] = 0;
        channel_open_row[c] = 0;
        channel_looked_up[c] = 0;
      end
      for (int e = 0; e < 256; e++) begin
        entry_valid[e] = 0;
        entry_record[e] = 0;
      end
      held_valid = 0;
      held_record = 0;
      row_is_open = 0;
      clear_bins();
      in_block = 0;
      waiting_valid = 0;
      alternative_valid = 0;
      decisions.delete();
      row_qps.delete();
    endfunction

    function void clear_bins();
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 64; b++) begin
          bin_count[s][b] = 0;
          bin_sum[s][b] = 0;
        end
      end
      row_beats = 0;
      row_header_bits = 0;
    endfunction

    function void build_zero_table();
      for (int m = 0; m <= 32768; m++) begin
        int z;
        z = 64;
        for (int q = 0; q < 64; q++) begin
          if (threshold[q] > m) begin
            z = q;
            break;
          end
        end
        zero_qp_of[m] = z[7:0];
      end
      zero_table_stale = 0;
    endfunction

    // Registers

    function bit is_mapped(bit [11:0] addr);
      if (addr[1:0] != 0) begin
        return 0;
      end
      if (addr <= ADDR_DEFAULT_RATIO) begin
        return 1;
      end
      if (addr >= ADDR_ROW_QP && addr < ADDR_FULLNESS + 16) begin
        return 1;
      end
      if (addr >= ADDR_THRESHOLD && addr < ADDR_INV_STEP + 256) begin
        return 1;
      end
      return 0;
    endfunction

    function bit is_protected_write(bit [11:0] addr, bit [31:0] data);
      if (addr == ADDR_CTRL) begin
        return data[1] != four_channel;
      end
      if (addr >= ADDR_INIT_QP && addr <= ADDR_DEFAULT_RATIO) begin
        return 1;
      end
      if (addr >= ADDR_THRESHOLD && addr < ADDR_INV_STEP + 256) begin
        return 1;
      end
      return 0;
    endfunction

    // Response of a write with the pipeline idle as given
    function bit write_refused(bit [11:0] addr, bit [31:0] data, bit idle);
      if (!is_mapped(addr)) begin
        return 1;
      end
      if (is_protected_write(addr, data) && (enable || !idle)) begin
        return 1;
      end
      return 0;
    endfunction

    function bit [31:0] status_value(bit idle);
      bit [31:0] value;
      value = 0;
      value[STATUS_IDLE] = idle;
      value[STATUS_READY] = 1;
      value[STATUS_PAIR_ERROR] = pair_error;
      value[STATUS_LA_MISSING] = la_missing;
      value[STATUS_BUCKET_OVERFLOW] = bucket_overflow;
      value[STATUS_ROW_SATURATED] = row_saturated;
      value[STATUS_LA_STALE] = la_stale;
      return value;
    endfunction

    function bit [31:0] read_value(bit [11:0] addr);
      int index;
      index = int'(addr[7:2]);
      if (addr == ADDR_CTRL) begin
        return {30'd0, four_channel, enable};
      end
      if (addr == ADDR_STATUS) begin
        return status_value(1);
      end
      if (addr == ADDR_INIT_QP) begin
        return {26'd0, init_qp};
      end
      if (addr == ADDR_BUCKET_SIZE) begin
        return bucket_size;
      end
      if (addr == ADDR_BUCKET_DRAIN) begin
        return bucket_drain;
      end
      if (addr == ADDR_RATE_NZ) begin
        return {16'd0, rate_nz[1], rate_nz[0]};
      end
      if (addr == ADDR_EST_A) begin
        return {est_a[1], est_a[0]};
      end
      if (addr == ADDR_EST_B) begin
        return {est_b[1], est_b[0]};
      end
      if (addr == ADDR_DEFAULT_TARGET) begin
        return default_target;
      end
      if (addr == ADDR_DEFAULT_RATIO) begin
        return {16'd0, default_ratio};
      end
      if (addr >= ADDR_ROW_QP && addr < ADDR_ROW_QP + 16) begin
        return {26'd0, channel_qp[index % 4]};
      end
      if (addr >= ADDR_FULLNESS && addr < ADDR_FULLNESS + 16) begin
        return fullness[index % 4];
      end
      if (addr >= ADDR_THRESHOLD && addr < ADDR_THRESHOLD + 256) begin
        return {16'd0, threshold[index]};
      end
      if (addr >= ADDR_LAMBDA && addr < ADDR_LAMBDA + 256) begin
        return {16'd0, lambda[index]};
      end
      if (addr >= ADDR_INV_STEP && addr < ADDR_INV_STEP + 256) begin
        return {16'd0, inv_step[index]};
      end
      return 0;
    endfunction

    // A write that the block answered with OKAY
    function void apply_write(bit [11:0] addr, bit [31:0] data);
      int index;
      index = int'(addr[7:2]);
      if (addr == ADDR_CTRL) begin
        enable = data[0];
        if (data[1] != four_channel) begin
          four_channel = data[1];
          change_mode();
          discard_row();
        end
      end else if (addr == ADDR_STATUS) begin
        if (data[STATUS_PAIR_ERROR]) pair_error = 0;
        if (data[STATUS_LA_MISSING]) la_missing = 0;
        if (data[STATUS_BUCKET_OVERFLOW]) bucket_overflow = 0;
        if (data[STATUS_ROW_SATURATED]) row_saturated = 0;
        if (data[STATUS_LA_STALE]) la_stale = 0;
      end else if (addr == ADDR_INIT_QP) begin
        init_qp = data[5:0];
        for (int c = 0; c < 4; c++) begin
          channel_qp[c] = init_qp;
        end
      end else if (addr == ADDR_BUCKET_SIZE) begin
        bucket_size = data;
      end else if (addr == ADDR_BUCKET_DRAIN) begin
        bucket_drain = data;
      end else if (addr == ADDR_RATE_NZ) begin
        rate_nz[0] = data[7:0];
        rate_nz[1] = data[15:8];
      end else if (addr == ADDR_EST_A) begin
        est_a[0] = data[15:0];
        est_a[1] = data[31:16];
      end else if (addr == ADDR_EST_B) begin
        est_b[0] = data[15:0];
        est_b[1] = data[31:16];
      end else if (addr == ADDR_DEFAULT_TARGET) begin
        default_target = data;
      end else if (addr == ADDR_DEFAULT_RATIO) begin
        default_ratio = data[15:0];
      end else if (addr >= ADDR_THRESHOLD && addr < ADDR_THRESHOLD + 256) begin
        threshold[index] = data[15:0];
        zero_table_stale = 1;
        discard_row();
      end else if (addr >= ADDR_LAMBDA && addr < ADDR_LAMBDA + 256) begin
        lambda[index] = data[15:0];
      end else if (addr >= ADDR_INV_STEP && addr < ADDR_INV_STEP + 256) begin
        inv_step[index] = data[15:0];
      end
    endfunction

    function void change_mode();
      for (int e = 0; e < 256; e++) begin
        entry_valid[e] = 0;
      end
      held_valid = 0;
      for (int c = 0; c < 4; c++) begin
        fullness[c] = 0;
        channel_qp[c] = init_qp;
        channel_started[c] = 0;
        channel_looked_up[c] = 0;
      end
    endfunction

    function void discard_row();
      row_is_open = 0;
      in_block = 0;
      waiting_valid = 0;
      clear_bins();
    endfunction

    // Row store

    function int entry_of(bit [1:0] channel, bit [7:0] row);
      if (four_channel) begin
        return int'({channel, row[5:0]});
      end
      return int'(row);
    endfunction

    function bit [1:0] record_channel(bit [63:0] record);
      return four_channel ? record[57:56] : 2'd0;
    endfunction

    // Late: the open row, the row after it once looked up, and the 128 rows before it
    function bit is_stale(bit [63:0] record);
      bit [1:0] channel;
      bit [7:0] distance;
      channel = record_channel(record);
      distance = record[55:48] - channel_open_row[channel];
      if (!channel_started[channel]) begin
        return 0;
      end
      if (distance == 8'd0 || distance[7]) begin
        return 1;
      end
      if (channel_looked_up[channel] && distance == 8'd1) begin
        return 1;
      end
      return 0;
    endfunction

    // A record taken at la_valid and la_ready; returns 1 when it was dropped as stale
    function bit take_record(bit [63:0] record);
      int entry;
      if (is_stale(record)) begin
        la_stale = 1;
        return 1;
      end
      entry = entry_of(record_channel(record), record[55:48]);
      if (entry_valid[entry] || held_valid) begin
        held_valid = 1;
        held_record = record;
      end else begin
        entry_valid[entry] = 1;
        entry_record[entry] = record;
      end
      return 0;
    endfunction

    // A held record is checked again when it leaves the input register, since a lookup may
    // have set its row's QP in the meantime
    function void write_held_record();
      int entry;
      if (!held_valid) begin
        return;
      end
      if (is_stale(held_record)) begin
        la_stale = 1;
        held_valid = 0;
        return;
      end
      entry = entry_of(record_channel(held_record), held_record[55:48]);
      if (!entry_valid[entry]) begin
        entry_valid[entry] = 1;
        entry_record[entry] = held_record;
        held_valid = 0;
      end
    endfunction

    // Intake

    function int unsigned zero_qp(bit [15:0] magnitude);
      return zero_qp_of[magnitude];
    endfunction

    function void open_row(bit [1:0] channel, bit [7:0] row);
      int entry;
      rows_opened++;
      row_is_open = 1;
      row_channel = channel;
      row_number = row;
      row_qp = channel_qp[channel];
      clear_bins();
      if (!channel_started[channel]) begin
        entry = entry_of(channel, row);
        entry_valid[entry] = 0;
        channel_started[channel] = 1;
        write_held_record();
      end
      channel_open_row[channel] = row;
      channel_looked_up[channel] = 0;
    endfunction

    function bit [31:0] block_cost(bit size_class, bit [11:0] hdr_bits, bit [23:0] satd,
                                   int unsigned nonzero, bit [5:0] qp);
      longint unsigned n;
      longint unsigned rate;
      longint unsigned bits;
      longint unsigned cost;
      n = saturate(nonzero, 16);
      rate = saturate(round_shift(n * rate_nz[size_class], 4), 16);
      bits = hdr_bits + rate;
      cost = saturate(satd + round_shift(lambda[qp] * bits, 8), 32);
      return cost[31:0];
    endfunction

    function void emit(block_t block, bit winner, bit row_end);
      decision_t decision;
      decision.winner = winner;
      decision.mode = block.mode;
      decision.cost = block.cost;
      decision.row_end = row_end;
      decisions.push_back(decision);
      row_header_bits = saturate(row_header_bits + block.hdr_bits, 32);
      decisions_made++;
    endfunction

    function void decide(block_t block);
      if (block.cand == 0) begin
        if (waiting_valid) begin
          pair_error = 1;
          emit(waiting, 0, 0);
        end
        waiting = block;
        waiting_valid = 1;
        return;
      end
      if (!waiting_valid) begin
        pair_error = 1;
        emit(block, 1, block.row_end);
        return;
      end
      if (waiting.size != block.size) begin
        pair_error = 1;
      end
      if (block.cost < waiting.cost) begin
        emit(block, 1, block.row_end);
      end else begin
        emit(waiting, 0, block.row_end);
      end
      waiting_valid = 0;
    endfunction

    // A beat taken at coef_valid and coef_ready.
    // Returns 1 when the beat ended its row by rule 1, 2 when it ended the open row by rule 2.
    function int take_beat(beat_t beat);
      int result;
      bit size_class;
      result = 0;
      if (zero_table_stale) begin
        build_zero_table();
      end
      if (!in_block) begin
        bit [1:0] channel;
        channel = four_channel ? beat.channel : 2'd0;
        if (row_is_open && (channel != row_channel || beat.row != row_number)) begin
          close_row(1);
          result = 2;
        end
        if (!row_is_open) begin
          open_row(channel, beat.row);
        end
        in_block = 1;
        current.cand = beat.cand;
        current.size = beat.size;
        current.mode = beat.mode;
        current.hdr_bits = beat.hdr_bits;
        current.satd = beat.satd;
        current.row_end = beat.row_end & beat.cand;
        current_nonzero = 0;
      end
      size_class = current.size[1];
      row_beats++;
      if (row_beats > ROW_BEAT_LIMIT) begin
        row_saturated = 1;
      end
      for (int lane = 0; lane < 8; lane++) begin
        bit [15:0] coefficient;
        bit [15:0] magnitude;
        int unsigned z;
        coefficient = beat.data[16*lane +: 16];
        magnitude = coefficient[15] ? (~coefficient + 16'd1) : coefficient;
        z = zero_qp(magnitude);
        if (z > row_qp) begin
          current_nonzero++;
        end
        if (z != 0 && row_beats <= ROW_BEAT_LIMIT) begin
          bin_count[size_class][z - 1]++;
          bin_sum[size_class][z - 1] += magnitude;
        end
      end
      if (beat.last) begin
        in_block = 0;
        current.cost = block_cost(size_class, current.hdr_bits, current.satd,
                                  current_nonzero, row_qp);
        decide(current);
        if (current.row_end) begin
          close_row(0);
          result = 1;
        end
      end
      return result;
    endfunction

    // Row search

    function void close_row(bit by_break);
      if (by_break) begin
        pair_error = 1;
        if (waiting_valid) begin
          emit(waiting, 0, 1);
          waiting_valid = 0;
        end
      end
      search_row();
      row_is_open = 0;
      clear_bins();
    endfunction

    function void choose(bit [15:0] ratio, bit [31:0] target, longint unsigned est [NUM_CANDIDATES],
                         bit [5:0] candidate_qp [NUM_CANDIDATES], output bit [5:0] qp,
                         output bit [31:0] next_fullness, output bit overflow);
      longint signed filled;
      longint signed size;
      longint signed drain;
      int chosen;
      longint signed best_distance;
      size = longint'(bucket_size);
      drain = longint'(bucket_drain);
      filled = longint'(fullness[row_channel]) + longint'(est[NUM_CANDIDATES / 2]) - drain;
      if (filled < 0) begin
        filled = 0;
      end
      if (filled > size) begin
        filled = size;
      end
      chosen = -1;
      best_distance = 0;
      for (int k = 0; k < NUM_CANDIDATES; k++) begin
        longint signed predicted;
        longint signed full;
        longint signed distance;
        predicted = longint'(saturate(round_shift(est[k] * ratio, 12), 32));
        full = filled + predicted - drain;
        distance = predicted - longint'(target);
        if (distance < 0) begin
          distance = -distance;
        end
        if (full <= size && (chosen < 0 || distance <= best_distance)) begin
          chosen = k;
          best_distance = distance;
        end
      end
      overflow = chosen < 0;
      if (chosen < 0) begin
        chosen = NUM_CANDIDATES - 1;
      end
      qp = candidate_qp[chosen];
      next_fullness = filled[31:0];
    endfunction

    // The QP that the block gave a row whose record raced its lookup. The channel's next
    // row may already be open here, when the row ended by rule 2.
    function void settle_alternative(row_qp_t result, bit [5:0] qp);
      channel_qp[result.channel] = qp;
      if (row_is_open && row_channel == result.channel && row_number == result.row) begin
        row_qp = qp;
      end
    endfunction

    function void search_row();
      bit [5:0] candidate_qp [NUM_CANDIDATES];
      longint unsigned est [NUM_CANDIDATES];
      bit [7:0] next_row;
      int entry;
      bit [63:0] record;
      bit hit;
      row_qp_t result;
      bit [5:0] qp;
      bit [31:0] next_fullness;
      bit overflow;

      for (int k = 0; k < NUM_CANDIDATES; k++) begin
        longint unsigned count [2];
        longint unsigned sum [2];
        longint unsigned scaled_b [2];
        longint unsigned raw;
        int q;
        q = clamp_qp(int'(row_qp) + k - NUM_CANDIDATES / 2);
        candidate_qp[k] = q[5:0];
        for (int s = 0; s < 2; s++) begin
          count[s] = 0;
          sum[s] = 0;
          for (int b = q; b < 64; b++) begin
            count[s] += bin_count[s][b];
            sum[s] += bin_sum[s][b];
          end
          scaled_b[s] = saturate(round_shift(est_b[s] * inv_step[q], 16), 16);
        end
        raw = est_a[0] * count[0] + est_a[1] * count[1] + scaled_b[0] * sum[0]
            + scaled_b[1] * sum[1];
        est[k] = saturate(round_shift(raw, 8) + row_header_bits, 32);
      end

      // Lookup of the next row
      next_row = row_number + 8'd1;
      entry = entry_of(row_channel, next_row);
      hit = 0;
      record = 0;
      if (entry_valid[entry] && entry_record[entry][55:48] == next_row) begin
        hit = 1;
        record = entry_record[entry];
        entry_valid[entry] = 0;
      end else if (!entry_valid[entry] && held_valid && held_record[55:48] == next_row
                   && record_channel(held_record) == row_channel) begin
        hit = 1;
        record = held_record;
        held_valid = 0;
      end
      channel_looked_up[row_channel] = 1;
      write_held_record();

      result.channel = row_channel;
      result.row = next_row;
      result.has_alternative = 0;
      result.alternative_qp = 0;
      if (!hit && alternative_valid) begin
        bit [31:0] unused_fullness;
        bit unused_overflow;
        choose(alternative_record[15:0], alternative_record[47:16], est, candidate_qp,
               result.alternative_qp, unused_fullness, unused_overflow);
        result.has_alternative = 1;
      end
      alternative_valid = 0;
      if (hit) begin
        records_used++;
        choose(record[15:0], record[47:16], est, candidate_qp, qp, next_fullness, overflow);
      end else begin
        la_missing = 1;
        choose(default_ratio, default_target, est, candidate_qp, qp, next_fullness, overflow);
      end
      if (overflow) begin
        bucket_overflow = 1;
      end
      result.qp = qp;
      row_qps.push_back(result);
      qp_of_row[row_channel][next_row] = qp;
      channel_qp[row_channel] = qp;
      fullness[row_channel] = next_fullness;
      rows_searched++;
    endfunction

  endclass

endpackage
