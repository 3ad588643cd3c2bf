diff --git a/tb/arosa_tb.sv b/tb/arosa_tb.sv
index 7979280..1523448 100644
--- a/tb/arosa_tb.sv
+++ b/tb/arosa_tb.sv
@@ -479,6 +479,15 @@ module arosa_tb;
 
   reply_t replies[$];
 
+  // CMD bit 3 clears DROPS as well. The bench knows when the clear takes
+  // effect only within bounds, from the moment the write is queued to a
+  // margin after its last byte has moved.
+  localparam real CLEAR_LATENCY_NS = 500.0;
+
+  realtime clear_low     = 0;
+  realtime clear_high    = 0;
+  bit      clear_pending = 1'b0;
+
   function automatic void send_bytes(input int values[$]);
     foreach (values[i])
       host.send(8'(values[i]));
@@ -488,11 +497,19 @@ module arosa_tb;
     send_bytes('{HDR_WRITE, address, (data >> 8) & 255, data & 255});
     if (address != REG_CMD)
       shadow[address] = data & 'hFFFF;
+    else if ((data & CMD_CLEAR) != 0) begin
+      clear_low     = $realtime;
+      clear_pending = 1'b1;
+    end
   endfunction
 
   task automatic wait_sent();
     while (host.send_queue.size() > 0)
       @(negedge host_clk);
+    if (clear_pending) begin
+      clear_high    = $realtime + CLEAR_LATENCY_NS;
+      clear_pending = 1'b0;
+    end
   endtask
 
   task automatic write_reg(input int address, input int data);
@@ -1005,6 +1022,33 @@ module arosa_tb;
   int audit_trailing_drops = 0;
   int audit_trailing_maybe = 0;
   int audit_known_drops = 0;
+  int audit_clear_maybe = 0;
+
+  // Where a drop is counted against the last clear: 0 before it, 1 after
+  // it, 2 near enough that DROPS may or may not hold it. The count follows
+  // the last frame of the block by up to the capture latency and the
+  // frames that a full FIFO holds.
+  localparam real DROP_LATENCY_NS = 20000.0;
+
+  localparam int DROP_CLEARED = 0;
+  localparam int DROP_KEPT    = 1;
+  localparam int DROP_NEAR    = 2;
+
+  function automatic int drop_side(input group_t group, input realtime era_end);
+    realtime high = clear_pending ? era_end : clear_high;
+    if (group.complete_time > high)
+      return DROP_KEPT;
+    if (group.complete_time + DROP_LATENCY_NS < clear_low)
+      return DROP_CLEARED;
+    return DROP_NEAR;
+  endfunction
+
+  function automatic void count_drop(input int side);
+    if (side == DROP_KEPT)
+      audit_known_drops++;
+    else if (side == DROP_NEAR)
+      audit_clear_maybe++;
+  endfunction
 
   function automatic void audit_drops(input int audit_era, input realtime era_end);
     int write_slot = 0;
@@ -1015,6 +1059,7 @@ module arosa_tb;
     audit_trailing_drops = 0;
     audit_trailing_maybe = 0;
     audit_known_drops = 0;
+    audit_clear_maybe = 0;
     for (int g = 0; g < groups.size(); g++) begin
       group_t group = groups[g];
       realtime t_low, t_high;
@@ -1085,16 +1130,21 @@ module arosa_tb;
                          group.tag, write_slot));
         if (!must)
           audit_unsure++;
-        audit_known_drops++;
+        count_drop(drop_side(group, era_end));
       end else if (group.outcome == OUTCOME_OVERRUN) begin
-        audit_known_drops++;
+        count_drop(drop_side(group, era_end));
       end else if (group.outcome == OUTCOME_UNQUEUED) begin
         write_slot = (write_slot + 1) % 4;
       end else begin
-        if (must)
-          audit_trailing_drops++;
-        else if (may) begin
-          audit_trailing_maybe++;
+        int side = drop_side(group, era_end);
+        if (must) begin
+          if (side == DROP_KEPT)
+            audit_trailing_drops++;
+          else if (side == DROP_NEAR)
+            audit_trailing_maybe++;
+        end else if (may) begin
+          if (side != DROP_CLEARED)
+            audit_trailing_maybe++;
           lost = 1'b1;
         end else
           write_slot = (write_slot + 1) % 4;
@@ -1107,12 +1157,13 @@ module arosa_tb;
   // DROPS against the drops that the tags and the audit show
   task automatic check_drops();
     int drops, status;
+    int least, most;
     audit_drops(era, $realtime);
+    least = audit_known_drops + audit_trailing_drops;
+    most  = least + audit_trailing_maybe + audit_clear_maybe;
     read_reg(REG_DROPS, drops);
-    if (drops < audit_known_drops + audit_trailing_drops
-        || drops > audit_known_drops + audit_trailing_drops + audit_trailing_maybe)
-      fail($sformatf("DROPS %0d, expected %0d to %0d", drops, audit_known_drops + audit_trailing_drops,
-                     audit_known_drops + audit_trailing_drops + audit_trailing_maybe));
+    if (drops < least || drops > most)
+      fail($sformatf("DROPS %0d, expected %0d to %0d", drops, least, most));
     read_reg(REG_STATUS, status);
     if (((status & ST_DROP) != 0) != (drops != 0))
       fail($sformatf("STATUS %04h with DROPS %0d", status, drops));
@@ -1152,6 +1203,7 @@ module arosa_tb;
     tag_next = 0;
     close_epoch();
     shadow_reset();
+    clear_pending = 1'b0;
     model = new();
     block_active = 1'b0;
     block_pass   = 0;
@@ -2159,10 +2211,17 @@ module arosa_tb;
   localparam real BURST_DELAY_NS = 2600.0;
 
   task automatic overrun_at_boundary();
-    int  drops, tag, group, done;
+    int  drops, status, tag, group, done;
     bit  lost;
+
+    // clear on an idle chip, with DROP and DROPS set by the blocks before
+    read_reg(REG_STATUS, status);
     read_reg(REG_DROPS, drops);
+    if ((status & (ST_BUSY | ST_DROP)) != ST_DROP || drops == 0)
+      fail($sformatf("STATUS %04h with DROPS %0d before the clear on an idle chip", status, drops));
     command(CMD_CLEAR);
+    check_reg(REG_STATUS, 0);
+    check_reg(REG_DROPS, 0);
     write_reg(REG_CTRL, ctrl_value(3, 2));
     tag   = tag_next & 255;
     group = groups.size();
@@ -2197,7 +2256,7 @@ module arosa_tb;
     wait_quiet(2000.0);
     check_block_reg(tag + 3, 1, 0);
     check_reg(REG_STATUS, ST_DROP | ST_OVERRUN);
-    check_reg(REG_DROPS, drops + (lost ? 2 : 1));
+    check_reg(REG_DROPS, lost ? 2 : 1);
     check_drops();
   endtask
 
@@ -2259,6 +2318,194 @@ module arosa_tb;
     check_reg(REG_STATUS, ST_DROP | ST_OVERRUN);
     check_drops();
     overrun_at_boundary();
+    clear_walk();
+  endtask
+
+  // --------------------------------------------------------------------
+  // Flag clear moved across a drop
+  // --------------------------------------------------------------------
+
+  // A held block with two blocks queued protects every slot, so each
+  // block that follows is dropped and counted when its last frame
+  // arrives. That frame is placed at a fixed phase of core_clk, and the
+  // last byte of a CMD bit 3 write moves a given time from it. Registers
+  // are read at a pass boundary, the only time that a reply can pass the
+  // held block, so every step costs two passes.
+  //
+  // Steps of one host_clk period move the clear by two or three core
+  // cycles and can pass over both cycles in which it meets the drop. Four
+  // more steps, a third of a period apart, fill the two periods before
+  // the change, so that each core edge there is met once. The walk starts
+  // three periods before the change seen on metal revision 1 (170 ns
+  // after the last frame).
+  localparam int  WALK_PASSES       = 4;
+  localparam int  WALK_FIRST        = 6;
+  localparam int  WALK_SIDE         = 3;
+  localparam int  WALK_LIMIT        = 12;
+  localparam real WALK_TOLERANCE_NS = 1.0;
+  localparam real WALK_GAP_NS       = 10000.0;
+
+  int walk_group = 0;
+
+  function automatic int queued_blocks();
+    int count = 0;
+    for (int g = walk_group; g < groups.size(); g++)
+      if (groups[g].outcome == OUTCOME_UNKNOWN && !groups[g].started)
+        count++;
+    return count;
+  endfunction
+
+  // fills the queue behind the block in process, then holds the host
+  task automatic hold_protected();
+    host.tx_hold = 1'b1;
+    while (queued_blocks() < 2) begin
+      int count, needed, first;
+      count  = groups.size();
+      needed = 128 - members.size();
+      first  = push_frames(needed);
+      wait_frame_finished(first + needed - 1);
+      #(1.0);
+      if (groups.size() <= count)
+        fail("refill frames did not complete a block");
+    end
+  endtask
+
+  // Releases the host until both replies are in and the next packet has
+  // begun, so that the bench knows the block in process before the hold.
+  task automatic read_at_boundary(output int status, output int drops);
+    int tag, pass;
+    send_bytes('{HDR_READ, REG_STATUS, HDR_READ, REG_DROPS});
+    host.tx_hold = 1'b0;
+    while (replies.size() < 2)
+      @(negedge host_clk);
+    read_reply(REG_STATUS, status);
+    read_reply(REG_DROPS, drops);
+    tag  = block_tag;
+    pass = block_pass;
+    while (block_tag == tag && block_pass == pass)
+      @(header_event);
+    host.tx_hold = 1'b1;
+  endtask
+
+  // One drop with a clear whose last byte moves position ns after the
+  // last frame. The outcome is DROPS, 0 or 1.
+  task automatic clear_step(input real position, output int outcome);
+    int      first, count, status, drops;
+    real     host_offset;
+    realtime start, finish, launch, moved;
+
+    // a dropped block, its last frame placed
+    hold_protected();
+    first = push_frames(127, 16);
+    wait_frame_finished(first + 126);
+    count = groups.size();
+    host_offset = 0.5 * host_period - position;
+    host_offset -= host_period * $floor(host_offset / host_period);
+    if (host_offset < 0.5 * WALK_TOLERANCE_NS)
+      host_offset += host_period;
+    start = frame_slot($realtime + WALK_GAP_NS, host_offset, core_period / 2.0, WALK_TOLERANCE_NS);
+    placed_frame(start, finish);
+
+    // The write is queued just before the falling edge of host_clk that
+    // drives its first byte, so the last byte moves 3.5 periods later.
+    launch = host_fall + host_period * $floor((finish + position - 3.5 * host_period - host_fall) / host_period + 0.5);
+    moved  = launch + 3.5 * host_period;
+    if (launch - 2.0 < $realtime || host.send_queue.size() > 0)
+      fail($sformatf("clear at %0.1f ns cannot be placed", position));
+    #(launch - 2.0 - $realtime);
+    post_write(REG_CMD, CMD_CLEAR);
+    #(moved + 0.5 * host_period + 1.0 - $realtime);
+    if (host.send_queue.size() > 0)
+      fail($sformatf("clear at %0.1f ns did not move at %0.1f ns", position, moved));
+    wait_sent();
+
+    wait_frame_finished(first + 127);
+    #(1.0);
+    if (groups.size() <= count || groups[count].members[127] != first + 127)
+      fail("dropped block does not end with the placed frame");
+    groups[count].outcome = OUTCOME_DROPPED;
+
+    // the drop is counted within the wait
+    #(5000.0);
+    read_at_boundary(status, drops);
+    $display("clear walk at %0.1f ns after the last frame: STATUS %04h DROPS %0d", moved - finish, status, drops);
+    if (((status & ST_DROP) != 0) != (drops != 0) || drops > 1)
+      fail($sformatf("STATUS %04h with DROPS %0d after a clear %0.1f ns from a drop", status, drops, moved - finish));
+    outcome = drops;
+  endtask
+
+  // Steps up from the first offset until three clears leave both 0, then
+  // down until three leave DROPS at 1, then fills the two periods below
+  // the change. The outcome must change once along the walk.
+  task automatic clear_walk();
+    int  outcome;
+    int  kept         = 0;
+    int  cleared      = 0;
+    int  change       = WALK_FIRST;
+    bit  found        = 1'b0;
+    bit  fine_cleared = 1'b0;
+    real base, fine;
+    write_reg(REG_CTRL, ctrl_value(1, WALK_PASSES));
+    walk_group = groups.size();
+    void'(push_frames(128 - members.size(), 16));
+    wait_header(tag_next & 255, 1);
+
+    // host_clk periods
+    for (int offset = WALK_FIRST; cleared < WALK_SIDE; offset++) begin
+      if (offset > WALK_FIRST + WALK_LIMIT) begin
+        fail("clear walk found no offset at which the clear follows the drop");
+        break;
+      end
+      clear_step(offset * host_period, outcome);
+      if (outcome == 0) begin
+        if (!found)
+          change = offset;
+        found = 1'b1;
+        cleared++;
+      end else if (cleared > 0)
+        fail($sformatf("DROPS 1 after a clear at offset %0d, later than a clear that left it 0", offset));
+      else
+        kept++;
+    end
+
+    for (int offset = WALK_FIRST - 1; kept < WALK_SIDE; offset--) begin
+      if (offset < WALK_FIRST - WALK_LIMIT) begin
+        fail("clear walk found no offset at which the drop follows the clear");
+        break;
+      end
+      clear_step(offset * host_period, outcome);
+      if (outcome == 1)
+        kept++;
+      else if (kept > 0)
+        fail($sformatf("DROPS 0 after a clear at offset %0d, earlier than a clear that left it 1", offset));
+      else begin
+        change = offset;
+        cleared++;
+      end
+    end
+
+    // thirds of a period over the two periods below the change
+    base = (change - 2) * host_period;
+    for (int third = 1; third < 6; third++) begin
+      if (third == 3)
+        continue;
+      fine = base + third * host_period / 3.0;
+      clear_step(fine, outcome);
+      if (outcome == 1) begin
+        if (third > 3 && fine_cleared)
+          fail($sformatf("DROPS 1 after a clear %0.1f ns from a drop, later than a clear that left it 0", fine));
+        kept++;
+      end else if (third < 3)
+        fail($sformatf("DROPS 0 after a clear %0.1f ns from a drop, earlier than a clear that left it 1", fine));
+      else begin
+        fine_cleared = 1'b1;
+        cleared++;
+      end
+    end
+
+    $display("clear walk: %0d steps with DROPS 1 and DROP set, %0d with both 0", kept, cleared);
+    if (kept == 0 || cleared == 0)
+      fail("clear walk did not show both outcomes");
   endtask
 
   // --------------------------------------------------------------------
