// Stimulus of the testbench: beats and lookahead records in the order they are offered
package rcmd_stimulus;

  import rcmd_scoreboard::*;

  typedef struct {
    beat_t beat;
    int gap;
    int wait_records;
  } stream_item_t;

  typedef struct {
    logic [63:0] data;
    int gap;
    longint wait_beats;
    int delay;
    bit floating;
  } record_item_t;

  class stimulus;

    stream_item_t beats [$];
    record_item_t records [$];
    int stall_percent;
    int stall_longest;

    function new();
      stall_percent = 0;
      stall_longest = 1;
    endfunction

    function int random_gap();
      if (stall_percent == 0 || $urandom_range(0, 99) >= stall_percent) begin
        return 0;
      end
      return $urandom_range(1, stall_longest);
    endfunction

    function logic [15:0] realistic_coefficient();
      int unsigned magnitude;
      int unsigned pick;
      pick = $urandom_range(0, 99);
      if (pick < 45) begin
        return 16'd0;
      end
      if (pick < 99) begin
        magnitude = $urandom_range(1, 1 << $urandom_range(1, 8));
      end else begin
        magnitude = $urandom_range(1, 32768);
      end
      return $urandom_range(0, 1) ? 16'(-int'(magnitude)) : 16'(magnitude);
    endfunction

    function logic [127:0] realistic_beat();
      logic [127:0] data;
      for (int lane = 0; lane < 8; lane++) begin
        data[16*lane +: 16] = realistic_coefficient();
      end
      return data;
    endfunction

    function int beats_of(logic [1:0] size);
      return 2 << (2 * size);
    endfunction

    function beat_t descriptor(logic cand, logic [1:0] size, logic [1:0] channel, logic [7:0] row,
                               logic row_end);
      beat_t beat;
      beat.data = 0;
      beat.last = 0;
      beat.cand = cand;
      beat.size = size;
      beat.mode = 6'($urandom_range(0, 63));
      beat.hdr_bits = 12'($urandom_range(0, 255));
      beat.satd = 24'($urandom_range(0, 1 << $urandom_range(4, 20)));
      beat.channel = channel;
      beat.row = row;
      beat.row_end = row_end;
      return beat;
    endfunction

    function stream_item_t next_beat();
      return beats.pop_front();
    endfunction

    function record_item_t next_record();
      return records.pop_front();
    endfunction

    function void push_beat(beat_t beat, int gap = 0, int wait_records = 0);
      stream_item_t item;
      item.beat = beat;
      item.gap = gap;
      item.wait_records = wait_records;
      beats.push_back(item);
    endfunction

    // A block of realistic coefficients; its last beat waits for wait_records records
    function void push_block(beat_t head, int wait_records = 0);
      int count;
      count = beats_of(head.size);
      for (int i = 0; i < count; i++) begin
        beat_t beat;
        beat = head;
        beat.data = realistic_beat();
        beat.last = i == count - 1;
        push_beat(beat, random_gap(), (i == count - 1) ? wait_records : 0);
      end
    endfunction

    function void push_pair(logic [1:0] size, logic [1:0] channel, logic [7:0] row,
                            logic row_end, int wait_records = 0);
      push_block(descriptor(0, size, channel, row, row_end));
      push_block(descriptor(1, size, channel, row, row_end), row_end ? wait_records : 0);
    endfunction

    function logic [1:0] random_size(int largest = 3);
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 30 || largest == 0) begin
        return 2'd0;
      end
      if (pick < 65 || largest == 1) begin
        return 2'd1;
      end
      if (pick < 90 || largest == 2) begin
        return 2'd2;
      end
      return 2'd3;
    endfunction

    // A row of the given number of beats (a multiple of 4), ended by rule 1
    function void push_row(logic [1:0] channel, logic [7:0] row, longint row_beats,
                           int wait_records = 0, int largest = 3);
      longint left;
      left = row_beats;
      while (left > 4) begin
        logic [1:0] size;
        size = random_size(largest);
        while (2 * beats_of(size) > left - 4) begin
          size = size - 2'd1;
        end
        push_pair(size, channel, row, 0);
        left -= 2 * beats_of(size);
      end
      push_pair(2'd0, channel, row, 1, wait_records);
    endfunction

    // Hits on one bin at the given distance in beats, or a random stream on three bins
    function void push_forwarding_row(logic [7:0] row, int distance);
      for (int block = 0; block < 2; block++) begin
        for (int i = 0; i < 128; i++) begin
          beat_t beat;
          int index;
          beat = descriptor(block[0], 2'd3, 0, row, 1);
          beat.hdr_bits = 0;
          index = block * 128 + i;
          for (int lane = 0; lane < 7; lane++) begin
            int magnitude;
            if (distance == 0) begin
              int pick;
              pick = $urandom_range(0, 3);
              magnitude = (pick == 3) ? 0 : 5000 + 100 * pick + $urandom_range(0, 99);
            end else if ((index + lane) % distance == 0) begin
              magnitude = 5100 + $urandom_range(0, 99);
            end else begin
              magnitude = ((index + lane) % 2) ? 5200 + $urandom_range(0, 99) : 0;
            end
            beat.data[16*lane +: 16] = $urandom_range(0, 1) ? 16'(-magnitude) : 16'(magnitude);
          end
          // Lane 7 spreads over every bin, so that the estimate falls with the QP
          beat.data[127:112] = 16'(100 * (index % 64) + $urandom_range(0, 99));
          beat.last = i == 127;
          push_beat(beat);
        end
      end
    endfunction

    // Every lane hits one bin with -32768 until its sum passes 2^28, then at distances 2 to 5
    // between hits on two other bins
    function void push_large_sum_row(logic [7:0] row, int long_beats, int mixed_beats,
                                     logic [15:0] other_low, logic [15:0] other_high);
      int total;
      total = long_beats + mixed_beats;
      for (int index = 0; index < total; index++) begin
        beat_t beat;
        int pair;
        pair = index / 256;
        beat = descriptor((index / 128) % 2, 2'd3, 0, row, pair == (total - 1) / 256);
        beat.hdr_bits = 0;
        for (int lane = 0; lane < 8; lane++) begin
          int distance;
          int step;
          if (index < long_beats) begin
            beat.data[16*lane +: 16] = 16'h8000;
          end else begin
            step = index - long_beats;
            distance = 2 + (step / 32) % 4;
            if ((step + lane) % distance == 0) begin
              beat.data[16*lane +: 16] = 16'h8000;
            end else if ((step + lane) % distance == 1) begin
              beat.data[16*lane +: 16] = other_low;
            end else begin
              beat.data[16*lane +: 16] = 16'(-other_high);
            end
          end
        end
        beat.last = (index % 128) == 127;
        push_beat(beat);
      end
    endfunction

    // One pair at a row QP: candidate 0 loses on its SATD, and candidate 1 has every lane
    // at a threshold minus one and at the threshold, alternately signed
    function void push_threshold_row(logic [7:0] row, logic [15:0] threshold);
      beat_t beat;
      beat = descriptor(0, 2'd0, 0, row, 1);
      beat.hdr_bits = 0;
      beat.satd = 24'hFF_FFFF;
      for (int i = 0; i < 2; i++) begin
        beat.last = i == 1;
        push_beat(beat);
      end
      beat = descriptor(1, 2'd0, 0, row, 1);
      beat.hdr_bits = 0;
      beat.satd = 0;
      for (int i = 0; i < 2; i++) begin
        for (int lane = 0; lane < 8; lane++) begin
          logic [15:0] magnitude;
          magnitude = (i == 0) ? threshold - 16'd1 : threshold;
          beat.data[16*lane +: 16] = ((lane + i) % 2) ? 16'(-magnitude) : magnitude;
        end
        beat.last = i == 1;
        push_beat(beat);
      end
    endfunction

    // Two blocks of 16 beats with magnitudes spread over the whole table
    function void push_spread_row(logic [7:0] row);
      for (int i = 0; i < 32; i++) begin
        beat_t beat;
        beat = descriptor(i / 16, 2'd2, 0, row, 1);
        for (int lane = 0; lane < 8; lane++) begin
          beat.data[16*lane +: 16] = 16'($urandom_range(0, 6000));
        end
        beat.last = (i % 16) == 15;
        beat.hdr_bits = 0;
        push_beat(beat);
      end
    endfunction

    function logic [63:0] make_record(logic [1:0] channel, logic [7:0] row, logic [31:0] target,
                                      logic [15:0] ratio);
      return {6'd0, channel, row, target, ratio};
    endfunction

    function logic [63:0] random_record(logic [1:0] channel, logic [7:0] row);
      return make_record(channel, row, 32'($urandom_range(1000, 20000)),
                         16'($urandom_range(16'h0800, 16'h2000)));
    endfunction

    function void push_record(logic [63:0] data, int gap = 0, longint wait_beats = 0,
                              int delay = 0, bit floating = 0);
      record_item_t item;
      item.data = data;
      item.gap = gap;
      item.wait_beats = wait_beats;
      item.delay = delay;
      item.floating = floating;
      records.push_back(item);
    endfunction

  endclass

endpackage
