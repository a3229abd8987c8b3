--- a/tb/rcmd_tb.sv
+++ b/tb/rcmd_tb.sv
@@ -106,6 +106,7 @@
   reference model;
   stimulus stim;
   string test_name;
+  string cases_dir;
   int unsigned seed;
 
   // hready is the hreadyout of the slave whose data phase is on the bus. Until a test adds
@@ -185,6 +186,13 @@
   longint last_beat_cycle;
   longint offer_cycle;
   longint row_end_cycles [$];
+  longint row_first_beat_cycle;
+  longint row_last_beat_cycle;
+  longint open_gap;
+  longint break_beat_cycle;
+  bit restart_pending;
+  longint restart_cycle;
+  longint restart_gap;
   longint records_taken;
   bit ready_check;
   bit ready_window;
@@ -211,6 +219,7 @@
   bit stream_advance;
   int beats_waiting;
   int beat_ended;
+  int unsigned rows_opened_before;
 
   always @(posedge clk) begin
     beat_taken = coef_valid === 1'b1 && coef_ready === 1'b1;
@@ -222,12 +231,24 @@
       if (rst_n !== 1'b1) begin
         report::fail("a beat was taken while rst_n is low");
       end
+      if (restart_pending) begin
+        restart_cycle = cycle;
+        restart_gap = cycle - break_beat_cycle;
+        restart_pending = 0;
+      end
+      rows_opened_before = model.rows_opened;
       beat_ended = model.take_beat(bus_beat);
       if (beats_taken == 0) begin
         first_beat_cycle = cycle;
       end
+      if (model.rows_opened != rows_opened_before) begin
+        open_gap = cycle - row_last_beat_cycle;
+        row_first_beat_cycle = cycle;
+      end
       if (beat_ended == 2) begin
         longint end_cycle;
+        break_beat_cycle = cycle;
+        restart_pending = 1;
         end_cycle = (offer_cycle - 1 > last_beat_cycle) ? offer_cycle - 1 : last_beat_cycle;
         row_end_cycles.push_back(end_cycle);
       end
@@ -235,6 +256,7 @@
       last_beat_cycle = cycle;
       if (beat_ended == 1) begin
         row_end_cycles.push_back(cycle);
+        row_last_beat_cycle = cycle;
       end
       if (beat_ended != 0) begin
         ready_window = 1;
@@ -295,6 +317,8 @@
   longint floating_record_cycle;
   bit floating_record_taken;
   int stale_drops;
+  longint record_offer_cycle;
+  longint longest_record_wait;
 
   bit record_taken;
   bit record_advance;
@@ -309,6 +333,9 @@
       if (rst_n !== 1'b1) begin
         report::fail("a record was taken while rst_n is low");
       end
+      if (cycle - record_offer_cycle > longest_record_wait) begin
+        longest_record_wait = cycle - record_offer_cycle;
+      end
       if (bus_record_floating) begin
         floating_record_taken = 1;
         floating_record_cycle = cycle;
@@ -341,6 +368,7 @@
           bus_record_floating = record_item.floating;
           la_data <= record_item.data;
           la_valid <= 1'b1;
+          record_offer_cycle = cycle + 1;
         end else begin
           la_valid <= 1'b0;
         end
@@ -361,6 +389,7 @@
   bit alternative_seen;
   row_qp_t alternative_result;
   logic [5:0] alternative_qp_seen;
+  logic [5:0] qp_seen [4][256];
 
   always @(posedge clk) begin
     if (outputs_checked && rst_n === 1'b1) begin
@@ -416,6 +445,8 @@
     row_qps_seen++;
     if ($isunknown({rq_qp, rq_channel, rq_row})) begin
       report::fail("rq_* unknown with rq_valid");
+    end else begin
+      qp_seen[rq_channel][rq_row] = rq_qp;
     end
     if (row_end_cycles.size() == 0) begin
       report::fail("rq_valid with no row ended");
@@ -456,6 +487,9 @@
       alternative_result = wanted;
       alternative_qp_seen = rq_qp;
       alternative_seen = 1;
+      if (rq_qp === wanted.qp || rq_qp === wanted.alternative_qp) begin
+        model.settle_alternative(wanted, rq_qp);
+      end
       wanted.qp = rq_qp;
     end
     if ({rq_qp, rq_channel, rq_row} !== {wanted.qp, wanted.channel, wanted.row}) begin
@@ -1108,7 +1142,7 @@
     @(posedge clk);
     wait_ready();
 
-    path = {"tests/cases/", name, ".cfg"};
+    path = {cases_dir, "/", name, ".cfg"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       report::fail({"cannot open ", path});
@@ -1119,7 +1153,7 @@
     end
     $fclose(fd);
 
-    path = {"tests/cases/", name, ".md"};
+    path = {cases_dir, "/", name, ".md"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       report::fail({"cannot open ", path});
@@ -1142,7 +1176,7 @@
     end
     $fclose(fd);
 
-    path = {"tests/cases/", name, ".rq"};
+    path = {cases_dir, "/", name, ".rq"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       report::fail({"cannot open ", path});
@@ -1165,7 +1199,7 @@
     end
     $fclose(fd);
 
-    path = {"tests/cases/", name, ".end"};
+    path = {cases_dir, "/", name, ".end"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       report::fail({"cannot open ", path});
@@ -1177,7 +1211,7 @@
     end
     $fclose(fd);
 
-    path = {"tests/cases/", name, ".la"};
+    path = {cases_dir, "/", name, ".la"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       report::fail({"cannot open ", path});
@@ -1194,7 +1228,7 @@
     end
     $fclose(fd);
 
-    path = {"tests/cases/", name, ".beats"};
+    path = {cases_dir, "/", name, ".beats"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       report::fail({"cannot open ", path});
@@ -1352,36 +1386,54 @@
     string outcome;
     logic [31:0] status;
     bit error;
+    bit late_dropped;
 
-    // A full ring ahead across the wrap of the running row number, then the entries of
-    // rows 141 to 162 used again
+    // Records 127 rows ahead across the wrap of the running row number. A record 128 rows
+    // ahead reads as late and is dropped, so the first row stays open until the source has
+    // reached 127 ahead. The late record has a target of 0, which would show in the QP of
+    // its row if it were kept.
     configure(32'h0100_0000, 32'h0000_2000, 32'h0000_2000);
-    rows = 278;
+    rows = 130;
     start = 8'd140;
+    stim.push_record(stim.make_record(0, start + 8'd128, 32'd0, 16'h1000), 0, 1, 4);
     for (int j = 1; j <= rows; j++) begin
       longint wait_beats;
-      wait_beats = (j <= 255) ? 1 : 4 * (j - 255) + 1;
+      wait_beats = (j <= 127) ? 1 : 4 * (j - 127) + 1;
       stim.push_record(stim.random_record(0, start + 8'(j)), 0, wait_beats,
-                  (j <= 255) ? 4 : 12);
+                  (j <= 127) ? 4 : 12);
     end
     for (int j = 0; j < rows; j++) begin
-      stim.push_pair(2'd0, 0, start + 8'(j), 1, j + 1);
+      stim.push_pair(2'd0, 0, start + 8'(j), 1, (j == 0) ? 128 : j + 2);
+      if (j == 0) begin
+        wait_records_taken(1, 400, late_dropped);
+        wait_cycles(4);
+        reg_read(ADDR_STATUS, status, error);
+        late_dropped = late_dropped && status[STATUS_LA_STALE] === 1'b1;
+        report::count();
+        if (!late_dropped) begin
+          report::fail($sformatf("record 128 rows ahead of open row %0d not dropped with la_stale (STATUS %0h)",
+                         start, status));
+        end
+        reg_write(ADDR_STATUS, 32'h0000_1000);
+      end
       if (j == 6) begin
         wait_stream_done();
         report::count();
-        if (records_taken < 255) begin
-          report::fail($sformatf("only %0d records taken a ring ahead", records_taken));
+        if (records_taken < 128) begin
+          report::fail($sformatf("only %0d records taken 127 rows ahead", records_taken));
         end
       end
     end
-    finish_stream("full ring");
+    finish_stream("127 rows ahead");
     report::count();
-    if (model.records_used != rows || stale_drops != 0) begin
-      report::fail($sformatf("full ring: %0d records used of %0d, %0d stale", model.records_used, rows,
-                     stale_drops));
-    end else begin
-      report::pass($sformatf("full ring: every one of %0d records used once", rows));
+    if (model.records_used != rows || stale_drops != 1) begin
+      report::fail($sformatf("127 rows ahead: %0d records used of %0d, %0d stale", model.records_used,
+                     rows, stale_drops));
+    end else if (late_dropped) begin
+      report::pass($sformatf("every one of %0d records up to 127 rows ahead used once, and one 128 rows ahead dropped as stale",
+                     rows));
     end
+    reg_write(ADDR_STATUS, 32'h0000_1F00);
 
     // A record offered d cycles after the row's last beat: used or reported missing
     reg_write(ADDR_CTRL, 32'd0);
@@ -1460,6 +1512,7 @@
                      first_miss - 1));
     end
     model.la_stale = 0;
+    rule_two_deadline(start);
 
     // A missing record, then a stale one for the open row
     reg_write(ADDR_CTRL, 32'd0);
@@ -1549,6 +1602,74 @@
     end
   endtask
 
+  // A row ended by rule 2 looks up its next row 15 cycles after the beat that ends it,
+  // however long after the row's last beat that beat comes. Here it comes 40 cycles after,
+  // and carries no coefficient, so the scoreboard can count it before the row QP is known.
+  task automatic rule_two_deadline(inout logic [7:0] start);
+    longint beats_before;
+    logic [31:0] status;
+    bit error;
+    bit used;
+    bit expected;
+    int offset;
+    int tried;
+    string outcome;
+    beat_t head;
+
+    tried = 0;
+    for (int delay = 14; delay <= 15; delay++) begin
+      beats_before = beats_taken + stim.beats.size();
+      stim.push_pair(2'd0, 0, start, 0);
+      head = stim.descriptor(0, 2'd0, 0, start + 8'd1, 1);
+      stim.push_beat(head, 40);
+      head.last = 1;
+      stim.push_beat(head);
+      head = stim.descriptor(1, 2'd0, 0, start + 8'd1, 1);
+      stim.push_beat(head);
+      head.last = 1;
+      stim.push_beat(head);
+      floating_record_taken = 0;
+      alternative_seen = 0;
+      model.alternative_valid = 1;
+      model.alternative_record = stim.make_record(0, start + 8'd1, 32'hFFFF_FFFF, 16'h1000);
+      stim.push_record(model.alternative_record, 0, beats_before + 5, delay, 1);
+      stim.push_record(stim.random_record(0, start + 8'd2), 0, beats_before + 6, 4);
+      wait_stream_done();
+      wait_records_done();
+      wait_idle();
+      reg_read(ADDR_STATUS, status, error);
+      report::count();
+      if (!alternative_seen || !floating_record_taken) begin
+        report::fail($sformatf("rule 2 trial at delay %0d gave no row QP or did not take its record", delay));
+        break;
+      end
+      offset = int'(floating_record_cycle - break_beat_cycle);
+      used = !status[STATUS_LA_MISSING];
+      expected = offset <= 14;
+      outcome = used ? "used" : "missing, then stale";
+      if (used != expected) begin
+        report::fail($sformatf("row ended by rule 2: a record taken %0d cycles after the beat that ends it was %s",
+                       offset, outcome));
+      end else if (used ? (status[STATUS_LA_STALE] || alternative_qp_seen !== alternative_result.alternative_qp)
+                        : (!status[STATUS_LA_STALE] || alternative_qp_seen !== alternative_result.qp)) begin
+        report::fail($sformatf("row ended by rule 2: record taken at +%0d, but STATUS %0h and QP %0d (used %0d, missed %0d)",
+                       offset, status, alternative_qp_seen, alternative_result.alternative_qp,
+                       alternative_result.qp));
+      end else if (offset == 14 || offset == 15) begin
+        tried++;
+      end
+      $display("row ended by rule 2, record taken %0d cycles after the beat that ends it: %s", offset, outcome);
+      reg_write(ADDR_STATUS, 32'h0000_1F00);
+      start = start + 8'd2;
+    end
+    report::count();
+    if (tried != 2) begin
+      report::fail("row ended by rule 2: the records at 14 and 15 cycles after the beat that ends it were not both tried");
+    end else begin
+      report::pass("row ended by rule 2: a record 14 cycles after the beat that ends it is used, one 15 cycles after is missed");
+    end
+  endtask
+
   // Forwarding: bins hit at distances 1 to 5
 
   task automatic test_forwarding();
@@ -2300,6 +2421,7 @@
   task automatic test_pairing_reset();
     logic [31:0] status;
     bit error;
+    int unsigned used_before;
 
     configure(32'h0100_0000, 32'h0000_4000, 32'h0000_4000);
     for (int r = 1; r <= 6; r++) begin
@@ -2328,7 +2450,8 @@
     stim.push_pair(2'd0, 0, 2, 1);
     finish_stream("lost last pair");
 
-    // Row 3 is discarded by a threshold write in mid-row, then sent again
+    // Row 3 is discarded by a threshold write in mid-row, then sent again, and its search
+    // still finds the record of row 4
     reg_write(ADDR_CTRL, 32'd1);
     stim.push_pair(2'd2, 0, 3, 0);
     stim.push_block(stim.descriptor(0, 2'd2, 0, 3, 0));
@@ -2337,9 +2460,17 @@
     wait_idle();
     write_threshold(10, {16'd0, realistic_threshold(10) + 16'd1});
     reg_write(ADDR_CTRL, 32'd1);
+    used_before = model.records_used;
     stim.push_pair(2'd1, 0, 3, 0);
     stim.push_pair(2'd0, 0, 3, 1);
     finish_stream("row sent again after a discard");
+    reg_read(ADDR_STATUS, status, error);
+    report::count();
+    if (status[STATUS_LA_MISSING] !== 1'b0 || model.records_used != used_before + 1) begin
+      report::fail($sformatf("row 4 did not use its record after row 3 was sent again (STATUS %0h)", status));
+    end else begin
+      report::pass("row 4 uses its record after row 3 was discarded and sent again");
+    end
 
     // Four channels: a row ended by the next channel's first beat
     reg_write(ADDR_CTRL, 32'd0);
@@ -2374,6 +2505,431 @@
     stim.stall_percent = 0;
   endtask
 
+  // Late lookahead records
+
+  // Without thresholds every coefficient falls in bin 63, and the candidates' estimates
+  // differ only by the inverse step, which here falls with the QP. A target of all ones
+  // then picks the lowest candidate QP and a target of 0 the highest, so each row QP shows
+  // whether the row's own record was used.
+  task automatic late_configure();
+    reg_write(ADDR_CTRL, 32'd0);
+    for (int q = 0; q < 64; q++) begin
+      reg_write(ADDR_INV_STEP + 12'(4 * q), 32'(16'hFFFF - 16'(512 * q)));
+    end
+    reg_write(ADDR_EST_B, 32'hFFFF_FFFF);
+    reg_write(ADDR_BUCKET_SIZE, 32'hFFFF_FFFF);
+    reg_write(ADDR_DEFAULT_TARGET, 32'd0);
+    reg_write(ADDR_CTRL, 32'd1);
+  endtask
+
+  function automatic logic [63:0] own_record(logic [1:0] channel, logic [7:0] row);
+    return stim.make_record(channel, row, 32'hFFFF_FFFF, 16'($urandom_range(16'h0800, 16'h2000)));
+  endfunction
+
+  function automatic logic [63:0] late_record(logic [1:0] channel, logic [7:0] row);
+    return stim.make_record(channel, row, 32'd0, 16'h1000);
+  endfunction
+
+  task automatic wait_rows_opened(int unsigned count);
+    while (model.rows_opened < count) begin
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic wait_records_taken(longint count, int limit, output bit taken);
+    int cycles;
+    cycles = 0;
+    while (records_taken < count && cycles < limit) begin
+      @(posedge clk);
+      cycles++;
+    end
+    taken = records_taken >= count;
+  endtask
+
+  // One record offered on its own, then STATUS.la_stale, which only a late record sets
+  task automatic offer_record(logic [63:0] record, bit late, inout bit right);
+    logic [1:0] channel;
+    logic [7:0] open_row;
+    logic [7:0] ahead;
+    logic [31:0] status;
+    bit error;
+    bit taken;
+    string seen;
+    string wanted;
+    channel = model.record_channel(record);
+    open_row = model.channel_open_row[channel];
+    ahead = record[55:48] - open_row;
+    stim.push_record(record);
+    wait_records_taken(records_taken + 1, 400, taken);
+    wait_cycles(4);
+    reg_read(ADDR_STATUS, status, error);
+    report::count();
+    if (!taken) begin
+      report::fail($sformatf("record for row %0d of channel %0d, %0d rows ahead of open row %0d: not taken",
+                     record[55:48], channel, ahead, open_row));
+      right = 0;
+    end else if (status[STATUS_LA_STALE] !== late) begin
+      seen = status[STATUS_LA_STALE] ? "dropped with la_stale" : "kept";
+      wanted = late ? "dropped with la_stale" : "kept";
+      report::fail($sformatf("record for row %0d of channel %0d, %0d rows ahead of open row %0d: %s, expected %s",
+                     record[55:48], channel, ahead, open_row, seen, wanted));
+      right = 0;
+    end
+    reg_write(ADDR_STATUS, 32'h0000_1000);
+  endtask
+
+  // Records left waiting once the beats have ended are a failure. A channel mode write
+  // then empties the input register, so that the run can go on.
+  task automatic finish_late(string where);
+    int cycles;
+    bit four_channel;
+    wait_stream_done();
+    cycles = 0;
+    while ((stim.records.size() > 0 || la_valid === 1'b1) && cycles < 4000) begin
+      @(posedge clk);
+      cycles++;
+    end
+    if (stim.records.size() > 0 || la_valid === 1'b1) begin
+      report::fail($sformatf("%s: %0d records still waiting at la_ready low", where,
+                     stim.records.size() + 1));
+      stim.records.delete();
+      la_valid <= 1'b0;
+      four_channel = model.four_channel;
+      reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b0});
+      wait_idle();
+      reg_write(ADDR_CTRL, {30'd0, !four_channel, 1'b0});
+      reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b0});
+      reg_write(ADDR_CTRL, {30'd0, four_channel, 1'b1});
+    end
+    finish_stream(where);
+  endtask
+
+  task automatic check_row_record(logic [1:0] channel, logic [7:0] row, string record, inout bit right);
+    report::count();
+    if (qp_seen[channel][row] !== model.qp_of_row[channel][row]) begin
+      report::fail($sformatf("row %0d of channel %0d took QP %0d, expected %0d from %s", row, channel,
+                     qp_seen[channel][row], model.qp_of_row[channel][row], record));
+      right = 0;
+    end
+  endtask
+
+  // No record waits for an entry, so the stream only waits out a write or a lookup
+  task automatic check_record_waits(string where, inout bit right);
+    report::count();
+    if (longest_record_wait > 8) begin
+      report::fail($sformatf("%s: a record waited %0d cycles at la_ready low", where, longest_record_wait));
+      right = 0;
+    end
+    $display("%s: the longest wait of a record was %0d cycles", where, longest_record_wait);
+  endtask
+
+  // A record for the row after the open one plus 127 is judged against the open row until
+  // the store opens the next row. Its offset counts edges from the given edge, and it is
+  // late below the given offset.
+  task automatic judge_window_edge(logic [63:0] record, longint from_cycle, int kept_from,
+                                   inout int last_dropped, inout int first_kept);
+    logic [31:0] status;
+    bit error;
+    int cycles;
+    int offset;
+    bit dropped;
+    string seen;
+    string wanted;
+    cycles = 0;
+    while (!floating_record_taken && cycles < 400) begin
+      @(posedge clk);
+      cycles++;
+    end
+    report::count();
+    if (!floating_record_taken) begin
+      report::fail($sformatf("record for row %0d at the window's edge not taken", record[55:48]));
+      return;
+    end
+    offset = int'(floating_record_cycle - from_cycle);
+    wait_cycles(4);
+    reg_read(ADDR_STATUS, status, error);
+    dropped = status[STATUS_LA_STALE];
+    seen = dropped ? "dropped with la_stale" : "kept";
+    wanted = (offset < kept_from) ? "dropped with la_stale" : "kept";
+    if (dropped != (offset < kept_from)) begin
+      report::fail($sformatf("record for row %0d taken at edge %0d of row %0d: %s, expected %s", record[55:48],
+                     offset, record[55:48] - 8'd127, seen, wanted));
+    end
+    $display("record for row %0d, taken at edge %0d of row %0d: %s", record[55:48], offset,
+             record[55:48] - 8'd127, seen);
+    if (dropped) begin
+      reg_write(ADDR_STATUS, 32'h0000_1000);
+      stim.push_record(record);
+      last_dropped = (offset > last_dropped) ? offset : last_dropped;
+    end else begin
+      void'(model.take_record(record));
+      first_kept = (offset < first_kept) ? offset : first_kept;
+    end
+  endtask
+
+  task automatic check_window_edge(int last_dropped, int first_kept, int kept_from, string counted_from);
+    report::count();
+    if (last_dropped != kept_from - 1 || first_kept != kept_from) begin
+      report::fail($sformatf("window edge: counting from %s, the last record dropped was taken at edge %0d and the first kept at %0d, expected %0d and %0d",
+                     counted_from, last_dropped, first_kept, kept_from - 1, kept_from));
+    end else begin
+      report::pass($sformatf("window edge: counting from %s, a record for the row plus 127 is dropped at edge %0d and kept at edge %0d",
+                     counted_from, kept_from - 1, kept_from));
+    end
+  endtask
+
+  // One channel, rows 200 to 454 (modulo 256). With row 200 open, records 255, 254 and
+  // 128 rows ahead are late and dropped, and those 127 and 2 rows ahead are kept. The
+  // source then runs 127 rows ahead, and rows 328, 454 and 455, whose entries the late
+  // records would hold, use their own.
+  //
+  // The record of row r + 127 is offered around the edge at which row r opens in the
+  // store, for rows 208 to 212 two edges after the row's first beat is taken. Rows 216 to
+  // 220 open by rule 2: their first beat waits in intake until the banks are clear, and
+  // the row opens at the edge after the first edge at which coef_ready is high again, when
+  // its second beat is taken. Row 216 measures that delay for rows 217 to 220.
+  task automatic late_one_channel();
+    int rows;
+    int edge_trial;
+    int restart_trial;
+    logic [7:0] first;
+    longint beats_before;
+    longint records_before;
+    int unsigned opened_before;
+    int unsigned used_before;
+    int last_dropped;
+    int first_kept;
+    int restart_dropped;
+    int restart_kept;
+    int offsets [5] = '{-1, 0, 1, 2, 3};
+    logic [63:0] edge_record;
+    bit right;
+
+    rows = 255;
+    edge_trial = 8;
+    restart_trial = 17;
+    first = 8'd200;
+    beats_before = beats_taken;
+    records_before = records_taken;
+    opened_before = model.rows_opened;
+    used_before = model.records_used;
+    longest_record_wait = 0;
+    for (int j = 0; j < rows; j++) begin
+      bit next_breaks;
+      next_breaks = j >= restart_trial - 2 && j < restart_trial + 3;
+      stim.push_pair(2'd0, 0, first + 8'(j), !next_breaks, (j == 0) ? int'(records_before) + 130 : 0);
+    end
+    wait_rows_opened(opened_before + 1);
+    wait_cycles(4);
+    right = 1;
+    offer_record(late_record(0, first - 8'd1), 1, right);
+    offer_record(late_record(0, first - 8'd2), 1, right);
+    offer_record(late_record(0, first - 8'd128), 1, right);
+    offer_record(own_record(0, first + 8'd127), 0, right);
+    offer_record(own_record(0, first + 8'd2), 0, right);
+    report::count();
+    if (right) begin
+      report::pass("one channel: records 255, 254 and 128 rows ahead of the open row dropped with la_stale, 127 and 2 ahead kept");
+    end
+    stim.push_record(own_record(0, first + 8'd1));
+    for (int j = 3; j < 127; j++) begin
+      stim.push_record(own_record(0, first + 8'(j)));
+    end
+
+    last_dropped = -100;
+    first_kept = 100;
+    restart_dropped = -100;
+    restart_kept = 100;
+    for (int j = 1; j < rows; j++) begin
+      bit by_rule_two;
+      wait_rows_opened(opened_before + j + 1);
+      by_rule_two = j >= restart_trial - 1 && j < restart_trial + 4;
+      if (by_rule_two) begin
+        while (beats_taken < beats_before + 4 * j + 2) begin
+          @(posedge clk);
+        end
+      end
+      if (j >= edge_trial && j < edge_trial + 5) begin
+        judge_window_edge(edge_record, row_first_beat_cycle, 2, last_dropped, first_kept);
+      end else if (j >= restart_trial && j < restart_trial + 4) begin
+        judge_window_edge(edge_record, restart_cycle, 1, restart_dropped, restart_kept);
+      end else if (j + 127 <= rows) begin
+        stim.push_record(own_record(0, first + 8'(j + 127)), 0, beats_before + 4 * j + (by_rule_two ? 2 : 1), 4);
+      end
+      if (j + 1 >= edge_trial && j + 1 < edge_trial + 5) begin
+        edge_record = own_record(0, first + 8'(j + 128));
+        floating_record_taken = 0;
+        stim.push_record(edge_record, 0, beats_before + 4 * j + 4,
+                         int'(open_gap) + offsets[j + 1 - edge_trial], 1);
+      end else if (j + 1 >= restart_trial && j + 1 < restart_trial + 4) begin
+        edge_record = own_record(0, first + 8'(j + 128));
+        floating_record_taken = 0;
+        stim.push_record(edge_record, 0, beats_before + 4 * j + 5,
+                         int'(restart_gap) + offsets[j + 1 - restart_trial], 1);
+      end
+    end
+    finish_late("late records, one channel");
+    check_window_edge(last_dropped, first_kept, 2, "the edge at which a row's first beat is taken");
+    check_window_edge(restart_dropped, restart_kept, 1,
+                      "the first edge at which coef_ready is high again after a row ended by rule 2");
+    right = 1;
+    report::count();
+    if (model.records_used - used_before != rows) begin
+      report::fail($sformatf("one channel: %0d of %0d rows used their records in the scoreboard",
+                     model.records_used - used_before, rows));
+      right = 0;
+    end
+    check_row_record(0, first + 8'd128, "its own record, not the late one taken with row 200 open", right);
+    check_row_record(0, first + 8'd254, "its own record, not the late one taken with row 200 open", right);
+    check_row_record(0, first + 8'd255, "its own record, not the late one taken with row 200 open", right);
+    check_record_waits("one channel", right);
+    if (right) begin
+      report::pass("one channel: every row to 454 used its own record, rows 328, 454 and 455 too");
+    end
+  endtask
+
+  // Four channels. With row 144 of channel 2 open, its record for row 143 is late and is
+  // dropped. Channel 2 then runs to row 335 with its source 60 rows ahead, and the others
+  // run a row after each of its rows 207, 271 and 335, which share their entry with row
+  // 143. Every entry of channel 2 is used three times, so a valid bit left set after its
+  // lookup, or one that changes when another entry of its word does, shows.
+  task automatic late_four_channel();
+    logic [1:0] order_channel [$];
+    logic [7:0] order_row [$];
+    logic [7:0] first;
+    logic [7:0] other_first [4] = '{8'd10, 8'd30, 8'd0, 8'd230};
+    longint beats_before;
+    longint records_before;
+    int unsigned opened_before;
+    int unsigned used_before;
+    logic [31:0] status;
+    bit error;
+    bit right;
+
+    reg_write(ADDR_CTRL, 32'd0);
+    wait_idle();
+    reg_write(ADDR_CTRL, 32'd2);
+    reg_write(ADDR_CTRL, 32'd3);
+    first = 8'd144;
+    for (int k = 0; k < 192; k++) begin
+      order_channel.push_back(2'd2);
+      order_row.push_back(first + 8'(k));
+      if (k % 64 == 63) begin
+        for (int c = 0; c < 4; c++) begin
+          if (c != 2) begin
+            order_channel.push_back(2'(c));
+            order_row.push_back(other_first[c] + 8'(k / 64));
+          end
+        end
+      end
+    end
+    beats_before = beats_taken;
+    records_before = records_taken;
+    opened_before = model.rows_opened;
+    used_before = model.records_used;
+    longest_record_wait = 0;
+    foreach (order_row[i]) begin
+      stim.push_pair(2'd0, order_channel[i], order_row[i], 1, (i == 0) ? int'(records_before) + 2 : 0);
+    end
+    wait_rows_opened(opened_before + 1);
+    wait_cycles(4);
+    right = 1;
+    offer_record(late_record(2, first - 8'd1), 1, right);
+    foreach (order_row[i]) begin
+      int gate;
+      gate = (i > 60) ? i - 60 : 0;
+      stim.push_record(own_record(order_channel[i], order_row[i] + 8'd1), 0, beats_before + 4 * gate + 1, 4);
+    end
+    finish_late("late records, four channels");
+    reg_read(ADDR_STATUS, status, error);
+    report::count();
+    if (status[STATUS_LA_MISSING] !== 1'b0) begin
+      report::fail($sformatf("four channels: STATUS %0h, a row took the default record", status));
+      right = 0;
+    end
+    report::count();
+    if (model.records_used - used_before != order_row.size()) begin
+      report::fail($sformatf("four channels: %0d of %0d rows used their records in the scoreboard",
+                     model.records_used - used_before, order_row.size()));
+      right = 0;
+    end
+    check_row_record(2, first + 8'd63, "its own record, not the late one of row 143", right);
+    check_row_record(2, first + 8'd127, "its own record, not the late one of row 143", right);
+    check_row_record(2, first + 8'd191, "its own record, not the late one of row 143", right);
+    check_record_waits("four channels", right);
+    if (right) begin
+      report::pass("four channels: row 143 dropped with row 144 open, and every record of the four channels used through row 335");
+    end
+  endtask
+
+  // Channel 1 from row 33. With it open, records 255, 254 and 128 rows ahead are late and
+  // dropped, and those 127 and 2 rows ahead are kept. The record 127 ahead holds the entry
+  // of row 96, which therefore takes the default record, and is used by its own row 160.
+  task automatic late_ring_of_64();
+    int rows;
+    logic [7:0] first;
+    longint beats_before;
+    longint records_before;
+    int unsigned opened_before;
+    int unsigned used_before;
+    bit right;
+    bit taken;
+
+    rows = 127;
+    first = 8'd33;
+    beats_before = beats_taken;
+    records_before = records_taken;
+    opened_before = model.rows_opened;
+    used_before = model.records_used;
+    longest_record_wait = 0;
+    for (int j = 0; j < rows; j++) begin
+      stim.push_pair(2'd0, 1, first + 8'(j), 1, (j == 0) ? int'(records_before) + 5 : 0);
+    end
+    wait_rows_opened(opened_before + 1);
+    wait_cycles(4);
+    right = 1;
+    offer_record(late_record(1, first - 8'd1), 1, right);
+    offer_record(late_record(1, first - 8'd2), 1, right);
+    offer_record(late_record(1, first - 8'd128), 1, right);
+    stim.push_record(own_record(1, first + 8'd1));
+    wait_records_taken(records_before + 4, 400, taken);
+    offer_record(own_record(1, first + 8'd127), 0, right);
+    offer_record(own_record(1, first + 8'd2), 0, right);
+    report::count();
+    if (right) begin
+      report::pass("four channels: records 255, 254 and 128 rows ahead of the open row dropped with la_stale, 127 and 2 ahead kept");
+    end
+    for (int j = 3; j < rows; j++) begin
+      if (j != 63) begin
+        stim.push_record(own_record(1, first + 8'(j)), 0, beats_before + 4 * ((j > 62) ? j - 62 : 0) + 1, 4);
+      end
+    end
+    finish_late("late records, ring of 64");
+    right = 1;
+    report::count();
+    if (model.records_used - used_before != rows - 1) begin
+      report::fail($sformatf("ring of 64: %0d of %0d rows used their records in the scoreboard",
+                     model.records_used - used_before, rows - 1));
+      right = 0;
+    end
+    check_row_record(1, first + 8'd63, "the default record, its entry holding row 160", right);
+    check_row_record(1, first + 8'd127, "the record taken 127 rows ahead", right);
+    check_record_waits("ring of 64", right);
+    if (right) begin
+      report::pass("four channels: the record 127 rows ahead was left by the lookup of row 96 and used by row 160");
+    end
+  endtask
+
+  // Each part starts with STATUS clear, so that its reads of la_stale are its own
+  task automatic test_late_records();
+    late_configure();
+    late_one_channel();
+    reg_write(ADDR_STATUS, 32'h0000_1F00);
+    late_four_channel();
+    reg_write(ADDR_STATUS, 32'h0000_1F00);
+    late_ring_of_64();
+  endtask
+
   // Watchdog
 
   initial begin
@@ -2421,6 +2977,15 @@
     floating_record_cycle = 0;
     floating_record_taken = 0;
     stale_drops = 0;
+    record_offer_cycle = 0;
+    longest_record_wait = 0;
+    row_first_beat_cycle = 0;
+    row_last_beat_cycle = 0;
+    open_gap = 0;
+    break_beat_cycle = 0;
+    restart_pending = 0;
+    restart_cycle = 0;
+    restart_gap = 0;
     record_taken = 0;
     record_advance = 0;
     worst_latency = 0;
@@ -2432,6 +2997,9 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases_dir=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -2451,6 +3019,7 @@
       "pairing_reset": test_pairing_reset();
       "interleave": test_interleave();
       "random": test_random();
+      "late_records": test_late_records();
       default: report::fail({"unknown test ", test_name});
     endcase
     if (row_qps_seen > 0) begin
--- a/tb/rcmd_scoreboard.sv
+++ b/tb/rcmd_scoreboard.sv
@@ -189,6 +189,10 @@
     int unsigned rows_searched;
     int unsigned records_used;
     int unsigned decisions_made;
+    int unsigned rows_opened;
+
+    // QP issued for each row of each channel
+    bit [5:0] qp_of_row [4][256];
 
     function new();
       reset();
@@ -455,18 +459,19 @@
       return four_channel ? record[57:56] : 2'd0;
     endfunction
 
+    // Late: the open row, the row after it once looked up, and the 128 rows before it
     function bit is_stale(bit [63:0] record);
       bit [1:0] channel;
-      bit [7:0] row;
+      bit [7:0] distance;
       channel = record_channel(record);
-      row = record[55:48];
+      distance = record[55:48] - channel_open_row[channel];
       if (!channel_started[channel]) begin
         return 0;
       end
-      if (row == channel_open_row[channel]) begin
+      if (distance == 8'd0 || distance[7]) begin
         return 1;
       end
-      if (channel_looked_up[channel] && row == channel_open_row[channel] + 8'd1) begin
+      if (channel_looked_up[channel] && distance == 8'd1) begin
         return 1;
       end
       return 0;
@@ -518,6 +523,7 @@
 
     function void open_row(bit [1:0] channel, bit [7:0] row);
       int entry;
+      rows_opened++;
       row_is_open = 1;
       row_channel = channel;
       row_number = row;
@@ -701,6 +707,15 @@
       next_fullness = filled[31:0];
     endfunction
 
+    // The QP that the block gave a row whose record raced its lookup. The channel's next
+    // row may already be open here, when the row ended by rule 2.
+    function void settle_alternative(row_qp_t result, bit [5:0] qp);
+      channel_qp[result.channel] = qp;
+      if (row_is_open && row_channel == result.channel && row_number == result.row) begin
+        row_qp = qp;
+      end
+    endfunction
+
     function void search_row();
       bit [5:0] candidate_qp [NUM_CANDIDATES];
       longint unsigned est [NUM_CANDIDATES];
@@ -777,6 +792,7 @@
       end
       result.qp = qp;
       row_qps.push_back(result);
+      qp_of_row[row_channel][next_row] = qp;
       channel_qp[row_channel] = qp;
       fullness[row_channel] = next_fullness;
       rows_searched++;
