diff --git a/tb/dcc_bench_pkg.sv b/tb/dcc_bench_pkg.sv
index 7d07b6b..3159428 100644
--- a/tb/dcc_bench_pkg.sv
+++ b/tb/dcc_bench_pkg.sv
@@ -175,6 +175,44 @@ package dcc_bench_pkg;
     allowed_selects[channel] = 64'd1 << value;
   endfunction
 
+  // Pairing switch of each channel. During a change the old value stands
+  // until the CTRL data byte is taken on the ring and the new one once
+  // STATUS bit 0 reads 0; between them the block may use either, changing
+  // once. The window edges start at the largest cycle, so that a change not
+  // yet sent allows only the old value.
+
+  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;
+
+  bit pair_off [CHANNELS];
+  bit pair_off_before [CHANNELS];
+  longint unsigned switch_sent [CHANNELS];
+  longint unsigned switch_settled [CHANNELS];
+  bit switch_changed [CHANNELS];
+  int switch_old_placements [CHANNELS];
+  int switch_new_placements [CHANNELS];
+  longint unsigned switch_last_old [CHANNELS];
+  longint unsigned switch_first_new [CHANNELS];
+
+  // Set the switch while no placement can be in flight
+  function automatic void set_pair_off(int channel, bit value);
+    pair_off[channel] = value;
+    pair_off_before[channel] = value;
+    switch_sent[channel] = 0;
+    switch_settled[channel] = 0;
+  endfunction
+
+  function automatic void begin_pair_off_change(int channel, bit value);
+    pair_off_before[channel] = pair_off[channel];
+    pair_off[channel] = value;
+    switch_sent[channel] = NEVER;
+    switch_settled[channel] = NEVER;
+    switch_changed[channel] = 0;
+    switch_old_placements[channel] = 0;
+    switch_new_placements[channel] = 0;
+    switch_last_old[channel] = 0;
+    switch_first_new[channel] = NEVER;
+  endfunction
+
   function automatic int channel_of_select(int unsigned value);
     for (int k = 0; k < CHANNELS; k++)
       if (channel_select[k] == value)
@@ -186,6 +224,8 @@ package dcc_bench_pkg;
 
   class block_store;
     block_t blocks[int unsigned];
+    longint unsigned returned[int unsigned];
+    longint unsigned write_started = 0;
     bit garbage = 0;
     longint unsigned garbage_seed = 0;
 
@@ -289,7 +329,16 @@ package dcc_bench_pkg;
   function automatic void check_block_write(int channel, int unsigned index, block_t old_block,
                                             block_t new_block);
     string fault;
-    bit matched = 0;
+    bit fits [2] = '{0, 0};
+    int slot_of [2] = '{0, 0};
+    longint unsigned decided_after = 0;
+    bit old_value;
+    bit new_value;
+    bit old_allowed;
+    bit new_allowed;
+    bit used;
+    string outcome;
+    string reason;
     int slot;
     logic [10:0] tag;
     line_t line;
@@ -320,16 +369,19 @@ package dcc_bench_pkg;
       return;
     end
 
-    for (int s = 0; s < 2 && !matched; s++) begin
-      if (!slot_valid(new_block, s))
-        continue;
-      if (normalized(place_line(old_block, s, slot_tag(new_block, s), slot_line(new_block, s),
-                                slot_dirty(new_block, s))) == normalized(new_block)) begin
-        matched = 1;
-        slot = s;
+    // Try the placement under each value of the switch
+    for (int v = 0; v < 2; v++) begin
+      for (int s = 0; s < 2 && !fits[v]; s++) begin
+        if (!slot_valid(new_block, s))
+          continue;
+        if (normalized(place_line(old_block, s, slot_tag(new_block, s), slot_line(new_block, s),
+                                  slot_dirty(new_block, s), v[0])) == normalized(new_block)) begin
+          fits[v] = 1;
+          slot_of[v] = s;
+        end
       end
     end
-    if (!matched) begin
+    if (!fits[0] && !fits[1]) begin
       // Split the message, since a format string must be one literal in Verilator
       report_error({$sformatf("channel %0d block write to index %0h is no placement of one line",
                               channel, index),
@@ -337,6 +389,50 @@ package dcc_bench_pkg;
       return;
     end
 
+    // Hold the value used to the port rule. The decision falls after the
+    // second beat of the block read and before the first beat of this write.
+    if (hbm[channel].returned.exists(index))
+      decided_after = hbm[channel].returned[index];
+    old_value = pair_off_before[channel];
+    new_value = pair_off[channel];
+    old_allowed = !switch_changed[channel] && !(decided_after > switch_settled[channel]);
+    new_allowed = old_value == new_value || hbm[channel].write_started > switch_sent[channel];
+    if (fits[old_value] && old_allowed) begin
+      used = old_value;
+    end else if (fits[new_value] && new_allowed) begin
+      used = new_value;
+    end else begin
+      outcome = fits[0] ? "kept" : "dropped";
+      if (old_value == new_value)
+        reason = "";
+      else if (fits[new_value])
+        reason = " before the CTRL data byte was taken";
+      else if (switch_changed[channel])
+        reason = " after the change point";
+      else
+        reason = " after STATUS showed the copy taken";
+      report_error({$sformatf("channel %0d block write to index %0h %s its partner (pair_off %0d) where pair_off %0d is due",
+                              channel, index, outcome, fits[1], !fits[1]),
+                    reason,
+                    old_value == new_value ? "" :
+                    $sformatf(" (change to %0d: data byte at cycle %0d, copy taken by %0d, block read at %0d)",
+                              new_value, switch_sent[channel], switch_settled[channel],
+                              decided_after)});
+      used = fits[1];
+    end
+    if (old_value != new_value && fits[0] != fits[1]) begin
+      if (used == new_value) begin
+        switch_changed[channel] = 1;
+        switch_new_placements[channel]++;
+        if (cycle < switch_first_new[channel])
+          switch_first_new[channel] = cycle;
+      end else begin
+        switch_old_placements[channel]++;
+        switch_last_old[channel] = cycle;
+      end
+    end
+    slot = slot_of[used];
+
     tag = slot_tag(new_block, slot);
     line = slot_line(new_block, slot);
     dirty = slot_dirty(new_block, slot);
@@ -348,7 +444,7 @@ package dcc_bench_pkg;
       report_error($sformatf("channel %0d placed line %0h clean with data it never held: %s%s",
                              channel, address, hex_line(line), owners(line)));
 
-    evicted = evicted_slots(old_block, slot, tag, line);
+    evicted = evicted_slots(old_block, slot, tag, line, used);
     for (int t = 0; t < 2; t++) begin
       if (!evicted[t] || !slot_dirty(old_block, t))
         continue;
@@ -579,6 +675,9 @@ package dcc_bench_pkg;
     int gap = 0;
     int out_ready = 100;
     int received = 0;
+    longint unsigned received_cycle = 0;
+    int taken = 0;
+    longint unsigned taken_cycle = 0;
 
     // Bytes that follow a whole packet before the next start of packet
     bit trailing_allowed = 0;
@@ -681,6 +780,64 @@ package dcc_bench_pkg;
     wait_status(hop, control[0]);
   endtask
 
+  // Change the pairing switch of a running partition: write CTRL and note
+  // when its data byte is taken, then when STATUS bit 0 reads 0 again
+
+  task automatic send_pair_off_change(int channel, int hop, logic [7:0] control);
+    int target = ring.taken + ring.bytes_to_send.size() + 3;
+
+    begin_pair_off_change(channel, control[2]);
+    fork
+      ring_write(hop, 6'h01, control);
+      begin
+        while (ring.taken < target)
+          @(ring_tick);
+        switch_sent[channel] = ring.taken_cycle;
+      end
+    join
+  endtask
+
+  // The copy is confirmed by the first STATUS read after the write that
+  // shows bit 0 as 0, at the transfer of its data byte
+  task automatic settle_pair_off_change(int channel, int hop, bit open);
+    logic [7:0] status;
+
+    for (int i = 0; i < 60 && switch_settled[channel] == NEVER; i++) begin
+      ring_read(hop, 6'h08, status);
+      if (status[0] === 1'b0)
+        switch_settled[channel] = ring.received_cycle;
+      else
+        wait_ring_cycles(2);
+    end
+    if (switch_settled[channel] == NEVER)
+      report_error($sformatf("STATUS at hop %0d never showed the copy of CTRL taken", hop));
+    wait_status(hop, open);
+  endtask
+
+  // Report where a change took effect; a run that aims placements at both
+  // sides of it asks for both to be seen
+  function automatic void report_pair_off_change(int channel, bit both_sides);
+    note($sformatf("channel %0d pair_off %0d to %0d: CTRL data byte taken at cycle %0d, copy taken by cycle %0d; %0d placements used the old value (last at %0d), %0d the new (first at %0d)",
+                   channel, pair_off_before[channel], pair_off[channel], switch_sent[channel],
+                   switch_settled[channel], switch_old_placements[channel],
+                   switch_last_old[channel], switch_new_placements[channel],
+                   switch_first_new[channel] == NEVER ? 0 : switch_first_new[channel]));
+    if (both_sides && (switch_old_placements[channel] == 0 || switch_new_placements[channel] == 0))
+      report_error($sformatf("channel %0d pair_off change was not seen on both sides", channel));
+  endfunction
+
+  // A block written with pair_off set holds the new line alone
+  function automatic void check_alone(int channel, logic [23:0] index, logic [10:0] tag, bit odd);
+    block_t block = hbm[channel].read(index);
+
+    if (!line_hit(block, odd, tag))
+      report_error($sformatf("channel %0d block %0h does not hold line %0d of tag %0h", channel,
+                             index, odd, tag));
+    else if (slot_valid(block, !odd))
+      report_error($sformatf("channel %0d block %0h holds two lines with pair_off 1: %04h %04h",
+                             channel, index, metadata(block, 0), metadata(block, 1)));
+  endfunction
+
   function automatic void create_state(longint unsigned seed);
     run_seed = seed;
     rng = new(seed);
@@ -689,6 +846,7 @@ package dcc_bench_pkg;
       axi[k] = new;
       hbm_link[k] = new;
       set_channel_select(k, 0);
+      set_pair_off(k, 0);
       sweep_expected[k] = 0;
       sweep_last[k] = 0;
       swept_blocks[k] = 0;
diff --git a/tb/dcc_channel_tb.sv b/tb/dcc_channel_tb.sv
index 8dde628..2bbcffb 100644
--- a/tb/dcc_channel_tb.sv
+++ b/tb/dcc_channel_tb.sv
@@ -433,17 +433,59 @@ module dcc_channel_tb;
     return line_address(tag, index, channel_select[0][5:0], odd);
   endfunction
 
-  // Workload: a read-hit phase, then a write phase to distinct blocks
+  // Write CTRL and wait for the core's copy, holding placements meanwhile
+  // to the port rule of the pairing switch
+  task automatic write_control(logic [7:0] control);
+    send_pair_off_change(0, 0, control);
+    settle_pair_off_change(0, 0, control[0]);
+  endtask
+
+  // Lines placed per 1,000 cycles, from the first block write of a phase to its last
+  function automatic real placement_rate();
+    hbm_port link = hbm_link[0];
+
+    return link.last_write_cycle > link.first_write_cycle ?
+           (link.writes_in_window - 1) * 1000.0 / real'(link.last_write_cycle - link.first_write_cycle) :
+           0.0;
+  endfunction
+
+  // Run a phase of writes with pair_off set, each placement costing the
+  // writeback of the dirty partner that it evicts
+  task automatic pair_off_phase(string name, int lines, int writebacks_start,
+                                int writebacks_expected, output real rate);
+    wait_channel(0);
+    wait_rest(1);
+    if (hbm_link[0].writes_in_window != lines)
+      report_error($sformatf("%s phase placed %0d blocks for %0d writes", name,
+                             hbm_link[0].writes_in_window, lines));
+    if (far.writebacks - writebacks_start != writebacks_expected)
+      report_error($sformatf("%s phase sent %0d writebacks, expected %0d", name,
+                             far.writebacks - writebacks_start, writebacks_expected));
+    rate = placement_rate();
+    note($sformatf("%s phase: %0d blocks written from cycle %0d to %0d", name,
+                   hbm_link[0].writes_in_window, hbm_link[0].first_write_cycle,
+                   hbm_link[0].last_write_cycle));
+    check_at_rest();
+  endtask
+
+  // Workload: a read-hit phase, then a write phase to distinct blocks, both
+  // with pair_off 0; then with pair_off 1 a phase that writes both lines of
+  // each pair and one that rewrites the two lines of one pair in turn
 
   task automatic test_workload();
     localparam int HITS = 480;
     localparam int WRITES = 320;
+    localparam int PAIRED = 320;
+    localparam int ALTERNATING = 64;
     axi_request requests[$];
     longint unsigned first;
     longint unsigned last;
     int misses;
+    int writebacks;
     real hit_rate;
     real write_rate;
+    real paired_rate;
+    real alternating_rate;
 
     start(6'h15);
     for (int b = 0; b < HITS / 2; b++)
@@ -485,8 +527,32 @@ module dcc_channel_tb;
                    hbm_link[0].last_write_cycle));
     check_at_rest();
 
+    // Groups of 16 blocks take their even lines first, so that every odd
+    // line evicts a dirty partner while the placements still overlap. Far
+    // memory answers at once, so that only the partition and its link
+    // limit the rate.
+    write_control(8'h05);
+    far.response_chance = 100;
+    note($sformatf("paired phase: both lines of %0d pairs with pair_off 1", PAIRED / 2));
+    hbm_link[0].writes_in_window = 0;
+    writebacks = far.writebacks;
+    for (int i = 0; i < PAIRED; i++)
+      void'(write(0, 6'(i % 16), address_of(11'h2D1, 24'h03000 + 24'(16 * (i / 32) + i % 16),
+                                              (i / 16) % 2), rng.compressible_line()));
+    pair_off_phase("paired", PAIRED, writebacks, PAIRED / 2, paired_rate);
+
+    note($sformatf("alternating phase: the two lines of one pair rewritten %0d times in turn",
+                   ALTERNATING));
+    hbm_link[0].writes_in_window = 0;
+    writebacks = far.writebacks;
+    for (int i = 0; i < ALTERNATING; i++)
+      void'(write(0, 6'(i % 16), address_of(11'h2D2, 24'h03400, i % 2), rng.compressible_line()));
+    pair_off_phase("alternating", ALTERNATING, writebacks, ALTERNATING - 1, alternating_rate);
+
     $display("FIGURE hit_blocks_per_kcycle %0.1f", hit_rate);
     $display("FIGURE write_lines_per_kcycle %0.1f", write_rate);
+    $display("FIGURE paired_write_lines_per_kcycle %0.1f", paired_rate);
+    $display("FIGURE alternating_write_lines_per_kcycle %0.1f", alternating_rate);
   endtask
 
   // Hit latency, one read at a time, every encoding in both slots
@@ -757,6 +823,86 @@ module dcc_channel_tb;
     check_at_rest();
   endtask
 
+  // With pair_off set a placement never keeps its partner. A dirty partner
+  // is written back and a clean one dropped, and blocks that held two lines
+  // before the switch are still read.
+  task automatic pair_off_evictions(logic [23:0] base);
+    int misses;
+    int writebacks;
+    line_address_t partner;
+
+    note("pairs written with pair_off 0, and pairs preloaded");
+    for (int b = 0; b < 8; b++) begin
+      void'(write(0, 6'(b), address_of(11'h030, base + 24'(b), 0), rng.compressible_line()));
+      void'(write(0, 6'(b), address_of(11'h030, base + 24'(b), 1), rng.compressible_line()));
+    end
+    for (int b = 0; b < 4; b++)
+      preload_block(0, base + 24'h10 + 24'(b), 11'h031, 1, rng.compressible_line(), b % 2, 1,
+                    rng.compressible_line(), 0);
+    wait_channel(0);
+    wait_rest(1);
+    for (int b = 0; b < 8; b++)
+      if (!line_hit(hbm[0].read(base + 24'(b)), 0, 11'h030) ||
+          !line_hit(hbm[0].read(base + 24'(b)), 1, 11'h030))
+        report_error($sformatf("block %0h does not hold both lines written with pair_off 0",
+                               base + 24'(b)));
+
+    note("pair_off set, and the pairs from before the switch read back");
+    write_control(8'h05);
+    ring_expect(0, 6'h01, 8'h05);
+    misses = far.misses;
+    for (int b = 0; b < 4; b++) begin
+      void'(read(0, 6'(b), address_of(11'h031, base + 24'h10 + 24'(b), 0)));
+      void'(read(0, 6'(b), address_of(11'h031, base + 24'h10 + 24'(b), 1)));
+    end
+    wait_channel(0);
+    if (far.misses != misses)
+      report_error($sformatf("blocks holding two lines from before the switch sent %0d misses",
+                             far.misses - misses));
+
+    note("a write to one line of each pair evicts its dirty partner");
+    writebacks = far.writebacks;
+    for (int b = 0; b < 8; b++)
+      void'(write(0, 6'(b), address_of(11'h030, base + 24'(b), b % 2),
+                  b < 6 ? rng.compressible_line() : rng.line_of_kind(5)));
+    wait_channel(0);
+    wait_rest(1);
+    if (far.writebacks - writebacks != 8)
+      report_error($sformatf("%0d writebacks for 8 evicted dirty partners", far.writebacks - writebacks));
+    for (int b = 0; b < 8; b++) begin
+      check_alone(0, base + 24'(b), 11'h030, b % 2);
+      partner = line_of(11'h030, base + 24'(b), !(b % 2));
+      if (far_read(partner) !== history(partner).latest())
+        report_error($sformatf("far memory does not hold the evicted partner %0h", partner));
+    end
+
+    note("a write beside a clean partner drops it");
+    writebacks = far.writebacks;
+    for (int b = 0; b < 4; b++)
+      void'(write(0, 6'(b), address_of(11'h031, base + 24'h10 + 24'(b), 0), rng.compressible_line()));
+    wait_channel(0);
+    wait_rest(1);
+    if (far.writebacks != writebacks)
+      report_error($sformatf("%0d writebacks for clean partners", far.writebacks - writebacks));
+    for (int b = 0; b < 4; b++)
+      check_alone(0, base + 24'h10 + 24'(b), 11'h031, 0);
+    check_at_rest();
+
+    note("both lines of every pair read back with pair_off 1");
+    for (int b = 0; b < 8; b++) begin
+      void'(read(0, 6'(b), address_of(11'h030, base + 24'(b), 0)));
+      void'(read(0, 6'(b), address_of(11'h030, base + 24'(b), 1)));
+    end
+    for (int b = 0; b < 4; b++) begin
+      void'(read(0, 6'(8 + b), address_of(11'h031, base + 24'h10 + 24'(b), 0)));
+      void'(read(0, 6'(8 + b), address_of(11'h031, base + 24'h10 + 24'(b), 1)));
+    end
+    wait_channel(0);
+    wait_rest(1);
+    check_at_rest();
+    write_control(8'h01);
+  endtask
+
   task automatic test_miss();
     start(6'h15);
     misses_and_fills();
@@ -770,6 +916,7 @@ module dcc_channel_tb;
     writebacks_in_reverse(24'h00700);
     fill_into_other_tag(24'h00780);
     all_tags_in_use(24'h00800);
+    pair_off_evictions(24'h00880);
   endtask
 
   // Ordering and requests that meet
@@ -1073,6 +1220,17 @@ module dcc_channel_tb;
     ring_expect(0, 6'h09, 8'h00);
     ring_expect(0, 6'h08, 8'h00, 8'h11);
 
+    // A CTRL write starts a copy, so the probe is made with the port closed
+    note("bring-up probe of CTRL bit 2, then the real setting");
+    write_control(8'h04);
+    ring_expect(0, 6'h01, 8'h04);
+    ring_expect(0, 6'h00, 8'hD1);
+    write_control(8'hFC);
+    ring_expect(0, 6'h01, 8'h04);
+    write_control(8'h00);
+    ring_expect(0, 6'h01, 8'h00);
+    ring_expect(0, 6'h08, 8'h00, 8'h11);
+
     note("writes and reads with the ring stalling");
     ring.gap = 40;
     ring.out_ready = 40;
@@ -1121,10 +1279,10 @@ module dcc_channel_tb;
     ring_expect(0, 6'h02, 8'h2A);
     ring.trailing_allowed = 0;
 
-    note("configuration reaches the core");
+    note("configuration reaches the core, with pair_off set");
     set_channel_select(0, 6'h2A);
-    ring_write(0, 6'h01, 8'h01);
-    wait_status(0, 1);
+    write_control(8'h05);
+    ring_expect(0, 6'h01, 8'h05);
     wait_request(read(0, 6'd1, address_of(11'h01A, 24'h00D00, 0)));
 
     note("ring access in the first ring cycle after a ring reset");
@@ -1163,9 +1321,12 @@ module dcc_channel_tb;
       report_error("bytes after a ring reset and before a start of packet were not dropped");
     ring_expect(0, 6'h09, 8'h00);
 
-    note("traffic after the ring resets");
+    note("traffic after the ring resets, the core keeping pair_off");
     wait_request(read(0, 6'd1, address_of(11'h01A, 24'h00D01, 1)));
+    void'(write(0, 6'd2, address_of(11'h01A, 24'h00D02, 0), rng.compressible_line()));
+    void'(write(0, 6'd2, address_of(11'h01A, 24'h00D02, 1), rng.compressible_line()));
     wait_rest(1);
+    check_alone(0, 24'h00D02, 11'h01A, 1);
     check_at_rest();
   endtask
 
@@ -1202,11 +1363,11 @@ module dcc_channel_tb;
     ring_write(0, 6'h03, 8'd15);
     ring_write(0, 6'h04, 8'h00);
     ring_write(0, 6'h05, 8'h00);
-    ring_write(0, 6'h01, 8'h03);
+    ring_write(0, 6'h01, 8'h07);
     wait_status(0, 1);
     if (swept_blocks[0] != 16)
       report_error($sformatf("the first sweep wrote %0d empty blocks, expected 16", swept_blocks[0]));
-    ring_write(0, 6'h01, 8'h03);
+    ring_write(0, 6'h01, 8'h07);
     wait_status(0, 1);
     random_requests(0, 40, base, 4, 2, 0);
     wait_channel(0);
@@ -1257,6 +1418,10 @@ module dcc_channel_tb;
     check_at_rest();
     ring_expect(0, 6'h02, 8'h07);
 
+    // The core's copy returns to 0 in the reset and is taken again from CTRL
+    note("pair_off set before the second core reset");
+    write_control(8'h05);
+
     note("core reset alone asserted between two edges, in mid-traffic");
     random_requests(0, 300, 24'h00E40, 6, 3, 5);
     wait_cycles(500);
@@ -1276,6 +1441,18 @@ module dcc_channel_tb;
     check_at_rest();
     ring_expect(0, 6'h02, 8'h07);
 
+    note("pair_off back from CTRL after the core reset");
+    ring_expect(0, 6'h01, 8'h05);
+    for (int b = 0; b < 4; b++) begin
+      void'(write(0, 6'(b), address_of(11'h046, 24'h00E60 + 24'(b), 0), rng.compressible_line()));
+      void'(write(0, 6'(b), address_of(11'h046, 24'h00E60 + 24'(b), 1), rng.compressible_line()));
+    end
+    wait_channel(0);
+    wait_rest(1);
+    for (int b = 0; b < 4; b++)
+      check_alone(0, 24'h00E60 + 24'(b), 11'h046, 1);
+    check_at_rest();
+
     sweep_after_core_reset(24'h00E80);
   endtask
 
@@ -1771,6 +1948,39 @@ module dcc_channel_tb;
     fill_at_b(24'h03600);
   endtask
 
+  // The switch is changed twice while writes to both lines of eight pairs,
+  // and reads of them, stream in. Both lines are placed first, so that
+  // every placement finds its partner in the block and each block written
+  // shows the value that its decision used. CTRL is written once a third
+  // of the stream is placed.
+  task automatic pair_off_in_traffic(logic [23:0] base);
+    logic [7:0] control [2] = '{8'h05, 8'h01};
+    int written;
+
+    for (int i = 0; i < 16; i++)
+      void'(write(0, 6'(i % 8), address_of(11'h0E1, base + 24'(i % 8), i / 8), rng.compressible_line()));
+    wait_channel(0);
+    wait_rest(1);
+    foreach (control[c]) begin
+      note($sformatf("CTRL written to %02h in mid-traffic", control[c]));
+      written = hbm_link[0].blocks_written;
+      for (int i = 0; i < 160; i++) begin
+        void'(write(0, 6'(i % 8), address_of(11'h0E1, base + 24'(i % 8), (i / 8) % 2),
+                    rng.compressible_line()));
+        if (i % 4 == 3)
+          void'(read(0, 6'(8 + i % 8), address_of(11'h0E1, base + 24'(rng.below(8)),
+                                                  rng.below(2))));
+      end
+      while (hbm_link[0].blocks_written < written + 50)
+        @(core_tick);
+      write_control(control[c]);
+      wait_channel(0, 60000);
+      wait_rest(1);
+      report_pair_off_change(0, 1);
+      check_at_rest();
+    end
+  endtask
+
   // Mixed random traffic
 
   task automatic test_random();
@@ -1789,6 +1999,7 @@ module dcc_channel_tb;
     wait_channel(0, 60000);
     wait_rest(1);
     check_at_rest();
+    pair_off_in_traffic(24'h00100);
   endtask
 
   // Run
diff --git a/tb/dcc_hbm_model.sv b/tb/dcc_hbm_model.sv
index 0647172..5624b9c 100644
--- a/tb/dcc_hbm_model.sv
+++ b/tb/dcc_hbm_model.sv
@@ -72,6 +72,7 @@ module dcc_hbm_model
           report_error($sformatf("channel %0d HBM write beat 0 to %0h before beat 1 to %0h",
                                  CHANNEL, hbm_tx_write_index, write_index));
         write_open = 1;
+        hbm[CHANNEL].write_started = cycle;
         write_index = hbm_tx_write_index;
         write_first_beat = hbm_tx_data;
       end else if (!write_open) begin
@@ -150,6 +151,7 @@ module dcc_hbm_model
           receive_beat = 1;
           hbm_link[CHANNEL].last_block_cycle = cycle;
         end else begin
+          hbm[CHANNEL].returned[reads[0].index] = cycle;
           void'(reads.pop_front());
           receive_beat = 0;
           hbm_link[CHANNEL].pending_reads--;
diff --git a/tb/dcc_ref_pkg.sv b/tb/dcc_ref_pkg.sv
index 56d9016..fe493a8 100644
--- a/tb/dcc_ref_pkg.sv
+++ b/tb/dcc_ref_pkg.sv
@@ -188,18 +188,20 @@ package dcc_ref_pkg;
     return slot_valid(block, slot) && slot_tag(block, slot) == tag;
   endfunction
 
-  // Place a line into its block
+  // Place a line into its block. With pair_off set a placement never keeps
+  // a partner, so the new line takes the block alone.
 
-  function automatic bit keeps_partner(block_t old_block, int slot, logic [10:0] tag, line_t line);
+  function automatic bit keeps_partner(block_t old_block, int slot, logic [10:0] tag, line_t line,
+                                       bit pair_off = 0);
     int other = 1 - slot;
     logic [2:0] other_encoding = slot_encoding(old_block, other);
 
-    return encoding_of(line) != ENCODING_RAW && slot_valid(old_block, other) &&
+    return !pair_off && encoding_of(line) != ENCODING_RAW && slot_valid(old_block, other) &&
            other_encoding != ENCODING_RAW && slot_tag(old_block, other) == tag;
   endfunction
 
   function automatic block_t place_line(block_t old_block, int slot, logic [10:0] tag,
-                                        line_t line, bit dirty);
+                                        line_t line, bit dirty, bit pair_off = 0);
     block_t block = '0;
     logic [2:0] encoding = encoding_of(line);
     int other = 1 - slot;
@@ -209,7 +211,7 @@ package dcc_ref_pkg;
       block[575:64] = line;
     end else begin
       block[64 + 256*slot +: 256] = pack_slot(line, encoding);
-      if (keeps_partner(old_block, slot, tag, line)) begin
+      if (keeps_partner(old_block, slot, tag, line, pair_off)) begin
         block[16*other +: 16] = metadata(old_block, other);
         block[64 + 256*other +: 256] = slot_payload(old_block, other);
       end
@@ -220,7 +222,7 @@ package dcc_ref_pkg;
   // Slots of the old block whose line leaves it when a line is placed
 
   function automatic bit [1:0] evicted_slots(block_t old_block, int slot, logic [10:0] tag,
-                                            line_t line);
+                                            line_t line, bit pair_off = 0);
     bit [1:0] evicted = '0;
 
     for (int t = 0; t < 2; t++) begin
@@ -228,7 +230,7 @@ package dcc_ref_pkg;
         continue;
       if (t == slot && slot_tag(old_block, t) == tag)
         continue;
-      if (t != slot && keeps_partner(old_block, slot, tag, line))
+      if (t != slot && keeps_partner(old_block, slot, tag, line, pair_off))
         continue;
       evicted[t] = 1;
     end
diff --git a/tb/dcc_ring_driver.sv b/tb/dcc_ring_driver.sv
index 6a42288..92ecfec 100644
--- a/tb/dcc_ring_driver.sv
+++ b/tb/dcc_ring_driver.sv
@@ -52,6 +52,7 @@ module dcc_ring_driver
     if (packet_bytes == 3) begin
       ring.packets_received.push_back(packet);
       ring.received++;
+      ring.received_cycle = cycle;
       packet_bytes = -1;
     end
   endfunction
@@ -79,8 +80,11 @@ module dcc_ring_driver
         receive(ring_out_sop, ring_out_data);
       ring_out_ready <= pace.chance(ring.out_ready);
 
-      if (ring_in_valid && ring_in_ready === 1'b1)
+      if (ring_in_valid && ring_in_ready === 1'b1) begin
         void'(ring.bytes_to_send.pop_front());
+        ring.taken++;
+        ring.taken_cycle = cycle;
+      end
       if (ring_in_valid && ring_in_ready !== 1'b1) begin
         ring_in_valid <= 1;
       end else if ((ring_in_valid && ring_in_ready === 1'b1 && ring.bytes_to_send.size() != 0) ||
diff --git a/tb/dcc_top_tb.sv b/tb/dcc_top_tb.sv
index abc5115..1c3962f 100644
--- a/tb/dcc_top_tb.sv
+++ b/tb/dcc_top_tb.sv
@@ -483,17 +483,99 @@ module dcc_top_tb;
       wait_channel(k, limit);
   endtask
 
-  // Workload on every channel at once: a read-hit phase, then a write phase
+  // Write CTRL of every partition back to back, noting when each data byte
+  // is taken, then wait for every core's copy. Placements meanwhile are
+  // held to the port rule of the pairing switch.
+  task automatic write_controls(logic [7:0] control [CHANNELS]);
+    int first = ring.taken + ring.bytes_to_send.size();
+    int received = ring.received;
+
+    ring.packets_received.delete();
+    for (int k = 0; k < CHANNELS; k++) begin
+      begin_pair_off_change(k, control[k][2]);
+      ring.bytes_to_send.push_back({1'b1, 8'(k + 1)});
+      ring.bytes_to_send.push_back({1'b0, 8'h81});
+      ring.bytes_to_send.push_back({1'b0, control[k]});
+    end
+    for (int k = 0; k < CHANNELS; k++) begin
+      while (ring.taken < first + 3 * (k + 1))
+        @(ring_tick);
+      switch_sent[k] = ring.taken_cycle;
+    end
+    for (int i = 0; i < 100 && ring.received < received + CHANNELS; i++)
+      @(ring_tick);
+    if (ring.received != received + CHANNELS)
+      report_error($sformatf("%0d of %0d CTRL writes answered", ring.received - received, CHANNELS));
+    foreach (ring.packets_received[i])
+      if (ring.packets_received[i] !== {control[i], 8'hC1, 8'h00})
+        report_error($sformatf("CTRL write %0d came back as %06h", i, ring.packets_received[i]));
+    ring.packets_received.delete();
+    for (int k = 0; k < CHANNELS; k++)
+      settle_pair_off_change(k, k + 1, control[k][0]);
+  endtask
+
+  // The same CTRL value on every partition
+  task automatic write_control_everywhere(logic [7:0] value);
+    logic [7:0] control [CHANNELS];
+
+    foreach (control[k])
+      control[k] = value;
+    write_controls(control);
+  endtask
+
+  // Lines placed per 1,000 cycles on a channel, from the first block write
+  // of a phase to its last
+  function automatic real placement_rate(int channel);
+    hbm_port link = hbm_link[channel];
+
+    return link.last_write_cycle > link.first_write_cycle ?
+           (link.writes_in_window - 1) * 1000.0 / real'(link.last_write_cycle - link.first_write_cycle) :
+           0.0;
+  endfunction
+
+  // End a phase of writes with pair_off set, each placement costing the
+  // writeback of the dirty partner that it evicts, and give the slowest
+  // channel's rate
+  task automatic pair_off_phase(string name, int lines, int writebacks_start,
+                                int writebacks_expected, output real slowest);
+    real rate;
+
+    slowest = 1.0e9;
+    wait_all();
+    wait_rest(CHANNELS);
+    if (far.writebacks - writebacks_start != CHANNELS * writebacks_expected)
+      report_error($sformatf("%s phase sent %0d writebacks, expected %0d", name,
+                             far.writebacks - writebacks_start, CHANNELS * writebacks_expected));
+    for (int k = 0; k < CHANNELS; k++) begin
+      if (hbm_link[k].writes_in_window != lines)
+        report_error($sformatf("channel %0d %s phase placed %0d blocks for %0d writes", k, name,
+                               hbm_link[k].writes_in_window, lines));
+      rate = placement_rate(k);
+      note($sformatf("channel %0d: %0.1f %s lines per kcycle", k, rate, name));
+      if (rate < slowest)
+        slowest = rate;
+    end
+    check_at_rest();
+  endtask
+
+  // Workload on every channel at once: a read-hit phase, then a write phase,
+  // both with pair_off 0; then with pair_off 1 a phase that writes both
+  // lines of each pair and one that rewrites the two lines of one pair in turn
 
   task automatic test_workload();
     localparam int HITS = 480;
     localparam int WRITES = 320;
+    localparam int PAIRED = 320;
+    localparam int ALTERNATING = 64;
     axi_request requests [CHANNELS][$];
     longint unsigned first;
     longint unsigned last;
+    int writebacks;
     real rate;
     real hit_rate = 1.0e9;
     real write_rate = 1.0e9;
+    real paired_rate;
+    real alternating_rate;
 
     start();
     for (int k = 0; k < CHANNELS; k++)
@@ -546,8 +628,38 @@ module dcc_top_tb;
     end
     check_at_rest();
 
+    // Groups of 16 blocks take their even lines first, so that every odd
+    // line evicts a dirty partner while the placements still overlap. Far
+    // memory answers at once, so that only the partitions and the chains
+    // limit the rate.
+    write_control_everywhere(8'h05);
+    far.response_chance = 100;
+    note($sformatf("paired phase: both lines of %0d pairs with pair_off 1 on every channel",
+                   PAIRED / 2));
+    for (int k = 0; k < CHANNELS; k++)
+      hbm_link[k].writes_in_window = 0;
+    writebacks = far.writebacks;
+    for (int i = 0; i < PAIRED; i++)
+      for (int k = 0; k < CHANNELS; k++)
+        void'(write(k, 6'(i % 16), byte_address(k, 11'h2D1, 24'h03000 + 24'(16 * (i / 32) + i % 16),
+                                                (i / 16) % 2), rng.compressible_line()));
+    pair_off_phase("paired", PAIRED, writebacks, PAIRED / 2, paired_rate);
+    note($sformatf("paired phase: far memory's last answer at cycle %0d", far.last_activity_cycle));
+
+    note($sformatf("alternating phase: the two lines of one pair rewritten %0d times in turn on every channel",
+                   ALTERNATING));
+    for (int k = 0; k < CHANNELS; k++)
+      hbm_link[k].writes_in_window = 0;
+    writebacks = far.writebacks;
+    for (int i = 0; i < ALTERNATING; i++)
+      for (int k = 0; k < CHANNELS; k++)
+        void'(write(k, 6'(i % 16), byte_address(k, 11'h2D2, 24'h03400, i % 2), rng.compressible_line()));
+    pair_off_phase("alternating", ALTERNATING, writebacks, ALTERNATING - 1, alternating_rate);
+
     $display("FIGURE hit_blocks_per_kcycle %0.1f", hit_rate);
     $display("FIGURE write_lines_per_kcycle %0.1f", write_rate);
+    $display("FIGURE paired_write_lines_per_kcycle %0.1f", paired_rate);
+    $display("FIGURE alternating_write_lines_per_kcycle %0.1f", alternating_rate);
   endtask
 
   // Hit latency on each channel, one read at a time, from the first edge at
@@ -600,6 +712,99 @@ module dcc_top_tb;
     $display("FIGURE hit_latency_cycles %0d", overall);
   endtask
 
+  // With pair_off set a placement never keeps its partner. A dirty partner
+  // is written back and a clean one dropped, and blocks that held two lines
+  // before the switch are still read.
+  task automatic pair_off_evictions(logic [23:0] base);
+    int misses;
+    int writebacks;
+    line_address_t partner;
+
+    note("pairs written with pair_off 0, and pairs preloaded, on every channel");
+    for (int b = 0; b < 8; b++)
+      for (int k = 0; k < CHANNELS; k++) begin
+        void'(write(k, 6'(b), byte_address(k, 11'h030, base + 24'(b), 0), rng.compressible_line()));
+        void'(write(k, 6'(b), byte_address(k, 11'h030, base + 24'(b), 1), rng.compressible_line()));
+      end
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < CHANNELS; k++)
+        preload_block(k, base + 24'h10 + 24'(b), 11'h031, 1, rng.compressible_line(), b % 2, 1,
+                      rng.compressible_line(), 0);
+    wait_all();
+    wait_rest(CHANNELS);
+    for (int b = 0; b < 8; b++)
+      for (int k = 0; k < CHANNELS; k++)
+        if (!line_hit(hbm[k].read(base + 24'(b)), 0, 11'h030) ||
+            !line_hit(hbm[k].read(base + 24'(b)), 1, 11'h030))
+          report_error($sformatf("channel %0d block %0h does not hold both lines written with pair_off 0",
+                                 k, base + 24'(b)));
+
+    note("pair_off set on every channel, and the pairs from before the switch read back");
+    write_control_everywhere(8'h05);
+    for (int k = 0; k < CHANNELS; k++)
+      ring_expect(k + 1, 6'h01, 8'h05);
+    misses = far.misses;
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < CHANNELS; k++) begin
+        void'(read(k, 6'(b), byte_address(k, 11'h031, base + 24'h10 + 24'(b), 0)));
+        void'(read(k, 6'(b), byte_address(k, 11'h031, base + 24'h10 + 24'(b), 1)));
+      end
+    wait_all();
+    if (far.misses != misses)
+      report_error($sformatf("blocks holding two lines from before the switch sent %0d misses",
+                             far.misses - misses));
+
+    note("a write to one line of each pair evicts its dirty partner");
+    writebacks = far.writebacks;
+    for (int b = 0; b < 8; b++)
+      for (int k = 0; k < CHANNELS; k++)
+        void'(write(k, 6'(b), byte_address(k, 11'h030, base + 24'(b), b % 2),
+                    b < 6 ? rng.compressible_line() : rng.line_of_kind(5)));
+    wait_all();
+    wait_rest(CHANNELS);
+    if (far.writebacks - writebacks != 8 * CHANNELS)
+      report_error($sformatf("%0d writebacks for %0d evicted dirty partners", far.writebacks - writebacks,
+                             8 * CHANNELS));
+    for (int b = 0; b < 8; b++)
+      for (int k = 0; k < CHANNELS; k++) begin
+        check_alone(k, base + 24'(b), 11'h030, b % 2);
+        partner = line_address(11'h030, base + 24'(b), 6'(select_of(k)), !(b % 2));
+        if (far_read(partner) !== history(partner).latest())
+          report_error($sformatf("far memory does not hold the evicted partner %0h", partner));
+      end
+
+    note("a write beside a clean partner drops it");
+    writebacks = far.writebacks;
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < CHANNELS; k++)
+        void'(write(k, 6'(b), byte_address(k, 11'h031, base + 24'h10 + 24'(b), 0),
+                    rng.compressible_line()));
+    wait_all();
+    wait_rest(CHANNELS);
+    if (far.writebacks != writebacks)
+      report_error($sformatf("%0d writebacks for clean partners", far.writebacks - writebacks));
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < CHANNELS; k++)
+        check_alone(k, base + 24'h10 + 24'(b), 11'h031, 0);
+    check_at_rest();
+
+    note("both lines of every pair read back with pair_off 1");
+    for (int b = 0; b < 8; b++)
+      for (int k = 0; k < CHANNELS; k++) begin
+        void'(read(k, 6'(b), byte_address(k, 11'h030, base + 24'(b), 0)));
+        void'(read(k, 6'(b), byte_address(k, 11'h030, base + 24'(b), 1)));
+      end
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < CHANNELS; k++) begin
+        void'(read(k, 6'(8 + b), byte_address(k, 11'h031, base + 24'h10 + 24'(b), 0)));
+        void'(read(k, 6'(8 + b), byte_address(k, 11'h031, base + 24'h10 + 24'(b), 1)));
+      end
+    wait_all();
+    wait_rest(CHANNELS);
+    check_at_rest();
+    write_control_everywhere(8'h01);
+  endtask
+
   // Misses, evictions and writebacks on every channel through one far-memory port
 
   task automatic test_miss();
@@ -728,6 +933,7 @@ module dcc_top_tb;
     wait_all();
     wait_rest(CHANNELS);
     check_at_rest();
+    pair_off_evictions(24'h00680);
   endtask
 
   // Configuration ring through all nine nodes
@@ -785,6 +991,7 @@ module dcc_top_tb;
 
   task automatic test_ring();
     int received;
+    logic [7:0] control [CHANNELS];
 
     start(0);
     note("identity and scratch of every node");
@@ -795,6 +1002,20 @@ module dcc_top_tb;
       ring_expect(hop, 6'h01, 8'h00);
       ring_expect(hop, 6'h05, 8'hFF);
     end
+
+    // A CTRL write starts a copy, so the probe is made with the ports closed
+    note("bring-up probe of CTRL bit 2 on every partition, then the real setting");
+    write_control_everywhere(8'h04);
+    for (int hop = 1; hop <= CHANNELS; hop++)
+      ring_expect(hop, 6'h01, 8'h04);
+    write_control_everywhere(8'hFC);
+    for (int hop = 1; hop <= CHANNELS; hop++)
+      ring_expect(hop, 6'h01, 8'h04);
+    write_control_everywhere(8'h00);
+    for (int hop = 1; hop <= CHANNELS; hop++) begin
+      ring_expect(hop, 6'h01, 8'h00);
+      ring_expect(hop, 6'h00, 8'hD1);
+    end
     ring.gap = 30;
     ring.out_ready = 50;
     for (int hop = 0; hop <= CHANNELS; hop++)
@@ -830,21 +1051,22 @@ module dcc_top_tb;
     ring.trailing_allowed = 0;
     ring_expect(0, 6'h09, 8'h3C);
 
-    note("settings reach every core");
+    note("settings reach every core, pair_off set on the odd channels");
     for (int k = 0; k < CHANNELS; k++) begin
       set_channel_select(k, select_of(k));
       ring_write(k + 1, 6'h02, 8'(select_of(k)));
-      ring_write(k + 1, 6'h01, 8'h01);
+      control[k] = k % 2 == 0 ? 8'h01 : 8'h05;
     end
+    write_controls(control);
     for (int k = 0; k < CHANNELS; k++)
-      wait_status(k + 1, 1);
+      ring_expect(k + 1, 6'h01, control[k]);
     for (int k = 0; k < CHANNELS; k++)
       void'(read(k, 6'd1, byte_address(k, 11'h01A, 24'h00D00, k % 2)));
     wait_all();
 
     note("every port closed, then opened again");
     for (int k = 0; k < CHANNELS; k++)
-      ring_write(k + 1, 6'h01, 8'h00);
+      ring_write(k + 1, 6'h01, control[k] & 8'hFE);
     for (int k = 0; k < CHANNELS; k++)
       wait_status(k + 1, 0);
     for (int k = 0; k < CHANNELS; k++) begin
@@ -853,7 +1075,7 @@ module dcc_top_tb;
     end
     check_closed(100);
     for (int k = 0; k < CHANNELS; k++)
-      ring_write(k + 1, 6'h01, 8'h01);
+      ring_write(k + 1, 6'h01, control[k]);
     for (int k = 0; k < CHANNELS; k++)
       wait_status(k + 1, 1);
     wait_all();
@@ -881,7 +1103,19 @@ module dcc_top_tb;
     for (int k = 0; k < CHANNELS; k++)
       void'(read(k, 6'd1, byte_address(k, 11'h01A, 24'h00D01, k % 2)));
     wait_all();
+
+    note("both lines of a pair written after the ring reset, each core keeping its pair_off");
+    for (int k = 0; k < CHANNELS; k++) begin
+      void'(write(k, 6'd2, byte_address(k, 11'h01A, 24'h00D02, 0), rng.compressible_line()));
+      void'(write(k, 6'd2, byte_address(k, 11'h01A, 24'h00D02, 1), rng.compressible_line()));
+    end
+    wait_all();
     wait_rest(CHANNELS);
+    for (int k = 0; k < CHANNELS; k++)
+      if (pair_off[k])
+        check_alone(k, 24'h00D02, 11'h01A, 1);
+      else if (!line_hit(hbm[k].read(24'h00D02), 0, 11'h01A))
+        report_error($sformatf("channel %0d dropped a partner with pair_off 0", k));
     check_at_rest();
   endtask
 
@@ -891,6 +1125,10 @@ module dcc_top_tb;
     axi_request first [CHANNELS];
 
     start();
+
+    // The cores' copies return to 0 in the reset and are taken again from CTRL
+    note("pair_off set on every channel before the core reset");
+    write_control_everywhere(8'h05);
     far.response_chance = 50;
     for (int k = 0; k < CHANNELS; k++)
       random_requests(k, 120, 24'h00E00, 4, 3, 5);
@@ -916,6 +1154,21 @@ module dcc_top_tb;
     for (int k = 0; k < CHANNELS; k++)
       ring_expect(k + 1, 6'h02, 8'(select_of(k)));
 
+    note("pair_off back from CTRL after the core reset");
+    for (int k = 0; k < CHANNELS; k++)
+      ring_expect(k + 1, 6'h01, 8'h05);
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < CHANNELS; k++) begin
+        void'(write(k, 6'(b), byte_address(k, 11'h046, 24'h00E60 + 24'(b), 0), rng.compressible_line()));
+        void'(write(k, 6'(b), byte_address(k, 11'h046, 24'h00E60 + 24'(b), 1), rng.compressible_line()));
+      end
+    wait_all();
+    wait_rest(CHANNELS);
+    for (int b = 0; b < 4; b++)
+      for (int k = 0; k < CHANNELS; k++)
+        check_alone(k, 24'h00E60 + 24'(b), 11'h046, 1);
+    check_at_rest();
+
     both_resets_in_traffic();
   endtask
 
@@ -988,6 +1241,8 @@ module dcc_top_tb;
         first_accesses(first, 24'h00E81);
       end
     join
+    for (int k = 0; k < CHANNELS; k++)
+      set_pair_off(k, 0);
     far_offer_in_reset = 0;
     check_first_ring_access(8'h00);
     check_closed(100);
@@ -1294,6 +1549,43 @@ module dcc_top_tb;
     check_at_rest();
   endtask
 
+  // The switch is changed twice on every channel while writes to both
+  // lines of eight pairs, and reads of them, stream in. Both lines are
+  // placed first, so that every placement finds its partner in the block
+  // and each block written shows the value that its decision used. CTRL is
+  // written once a third of the stream is placed on channel 0.
+  task automatic pair_off_in_traffic(logic [23:0] base);
+    logic [7:0] control [2] = '{8'h05, 8'h01};
+    int written;
+
+    for (int i = 0; i < 16; i++)
+      for (int k = 0; k < CHANNELS; k++)
+        void'(write(k, 6'(i % 8), byte_address(k, 11'h0E1, base + 24'(i % 8), i / 8),
+                    rng.compressible_line()));
+    wait_all();
+    wait_rest(CHANNELS);
+    foreach (control[c]) begin
+      note($sformatf("CTRL of every partition written to %02h in mid-traffic", control[c]));
+      written = hbm_link[0].blocks_written;
+      for (int i = 0; i < 160; i++)
+        for (int k = 0; k < CHANNELS; k++) begin
+          void'(write(k, 6'(i % 8), byte_address(k, 11'h0E1, base + 24'(i % 8), (i / 8) % 2),
+                      rng.compressible_line()));
+          if (i % 4 == 3)
+            void'(read(k, 6'(8 + i % 8), byte_address(k, 11'h0E1, base + 24'(rng.below(8)),
+                                                      rng.below(2))));
+        end
+      while (hbm_link[0].blocks_written < written + 50)
+        @(core_tick);
+      write_control_everywhere(control[c]);
+      wait_all(60000);
+      wait_rest(CHANNELS);
+      for (int k = 0; k < CHANNELS; k++)
+        report_pair_off_change(k, 1);
+      check_at_rest();
+    end
+  endtask
+
   // Mixed random traffic on every channel
 
   task automatic test_random();
@@ -1315,6 +1607,7 @@ module dcc_top_tb;
     wait_all(60000);
     wait_rest(CHANNELS);
     check_at_rest();
+    pair_off_in_traffic(24'h00100);
   endtask
 
   // Sweep of every channel from undefined HBM contents
