diff --git a/design.json b/design.json
index 1c5fc15..117568b 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=reset_cfg",
       "+test=reset_both",
       "+test=axi",
-      "+test=pause_edge"
+      "+test=pause_edge",
+      "+test=counter_clear"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/raisin_voq_pkg.sv b/rtl/raisin_voq_pkg.sv
index 33810a7..9fc3d8a 100644
--- a/rtl/raisin_voq_pkg.sv
+++ b/rtl/raisin_voq_pkg.sv
@@ -18,6 +18,6 @@ package raisin_voq_pkg;
   localparam logic [1:0] CLASS_NON_POSTED = 2'd1;
   localparam logic [1:0] CLASS_COMPLETION = 2'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'h5256_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5256_0002;
 
 endpackage
diff --git a/rtl/reg_block.sv b/rtl/reg_block.sv
index 3601257..1a910a7 100644
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -66,6 +66,9 @@ module reg_block
   logic [NUM_PORTS-1:0]                 discard_seen;
   logic [NUM_PORTS-1:0][PORT_BITS-1:0]  discard_port;
   logic [NUM_PORTS-1:0][SUM_BITS-1:0]   discard_sum;
+  logic [NUM_PORTS-1:0]                 rx_clear;
+  logic [NUM_PORTS-1:0]                 tx_clear;
+  logic [NUM_PORTS-1:0]                 discard_clear;
 
   // Handshake terms
   logic                                 aw_accept;
@@ -179,18 +182,32 @@ module reg_block
     end
   end
 
+  // Decode the writes that clear a counter
+  always_comb begin
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      rx_clear[p] = write_now && write_word == WORD_RX_COUNT + WORD_BITS'(p);
+      tx_clear[p] = write_now && write_word == WORD_TX_COUNT + WORD_BITS'(p);
+      discard_clear[p] = write_now && write_word == WORD_DISCARD_COUNT + WORD_BITS'(p);
+    end
+  end
+
   // Count received and sent flits
   // Each core event is a two-cycle pulse that exactly one edge of this clock samples.
+  // A clear keeps the event sampled at its own edge, so that no event is lost.
   always_ff @(posedge clk) begin
     if (rst) begin
       rx_count <= '0;
       tx_count <= '0;
     end else begin
       for (int p = 0; p < NUM_PORTS; p++) begin
-        if (rx_event[p]) begin
+        if (rx_clear[p]) begin
+          rx_count[p] <= COUNT_BITS'(rx_event[p]);
+        end else if (rx_event[p]) begin
           rx_count[p] <= rx_count[p] + 1'b1;
         end
-        if (tx_event[p]) begin
+        if (tx_clear[p]) begin
+          tx_count[p] <= COUNT_BITS'(tx_event[p]);
+        end else if (tx_event[p]) begin
           tx_count[p] <= tx_count[p] + 1'b1;
         end
       end
@@ -226,7 +243,11 @@ module reg_block
       discard_count <= '0;
     end else begin
       for (int e = 0; e < NUM_PORTS; e++) begin
-        discard_count[e] <= discard_count[e] + COUNT_BITS'(discard_sum[e]);
+        if (discard_clear[e]) begin
+          discard_count[e] <= COUNT_BITS'(discard_sum[e]);
+        end else begin
+          discard_count[e] <= discard_count[e] + COUNT_BITS'(discard_sum[e]);
+        end
       end
     end
   end
diff --git a/tb/raisin_voq_ref_pkg.sv b/tb/raisin_voq_ref_pkg.sv
index 31ba816..e8051dd 100644
--- a/tb/raisin_voq_ref_pkg.sv
+++ b/tb/raisin_voq_ref_pkg.sv
@@ -17,7 +17,7 @@ package raisin_voq_ref_pkg;
   localparam int ADDR_RX_COUNT = 'h040;
   localparam int ADDR_TX_COUNT = 'h060;
   localparam int ADDR_DISCARD_COUNT = 'h080;
-  localparam bit [31:0] ID_VALUE = 32'h5256_0001;
+  localparam bit [31:0] ID_VALUE = 32'h5256_0002;
 
   // Margins in core cycles. A counter shows an event to a read whose AR
   // handshake completes COUNT_DELAY cycles later, and the outputs are low
@@ -26,6 +26,12 @@ package raisin_voq_ref_pkg;
   localparam longint COUNT_DELAY = 8;
   localparam longint SETTLE = 12;
   localparam longint RESET_SPAN = 4;
+  localparam longint DISCARD_LIMIT = 128;
+
+  // A clear at core edge C keeps an RX event from cycle C-4 and a TX event
+  // from cycle C-2 on, and removes the earlier ones
+  localparam longint RX_CLEAR_LEAD = 4;
+  localparam longint TX_CLEAR_LEAD = 2;
   localparam longint NEVER = 64'h1000_0000_0000;
 
   function automatic bit [63:0] mix64(bit [63:0] value);
@@ -56,6 +62,7 @@ package raisin_voq_ref_pkg;
     longint beat_time[BEATS_PER_FLIT];
     bit delivered;
     bit candidate;
+    longint candidate_from;
     bit count_unsure;
     bit protocol_break;
     bit [63:0] key;
@@ -80,34 +87,104 @@ package raisin_voq_ref_pkg;
 
   class event_log;
     longint times[$];
+    longint firsts[$];
     bit sure[$];
 
-    function void clear();
+    // Clear edges in order. An event whose first possible cycle is at least
+    // keep_lead before a clear edge is counted after it, and one whose last
+    // possible cycle is remove_lag or more before it is removed.
+    longint clears[$];
+    longint keep_lead;
+    longint remove_lag;
+
+    function new(longint keep, longint remove);
+      keep_lead = keep;
+      remove_lag = remove;
+    endfunction
+
+    function void reset();
       times.delete();
+      firsts.delete();
       sure.delete();
+      clears.delete();
     endfunction
 
     function void add(longint when, bit is_sure);
-      times.push_back(when);
+      add_span(when, when, is_sure);
+    endfunction
+
+    // Add an event known only to lie between two cycles
+    function void add_span(longint first, longint last, bit is_sure);
+      times.push_back(last);
+      firsts.push_back(first);
       sure.push_back(is_sure);
     endfunction
 
-    // Count sure events up to a cycle
-    function int low(longint last_cycle);
+    function void clear_at(longint when);
+      clears.push_back(when);
+    endfunction
+
+    // Latest clear edge before the AR edge of a read
+    function longint clear_before(longint read_edge);
+      longint found;
+      found = -NEVER;
+      foreach (clears[k])
+        if (clears[k] < read_edge)
+          found = clears[k];
+      return found;
+    endfunction
+
+    function bit kept(int k, longint clear_edge);
+      return firsts[k] >= clear_edge - keep_lead;
+    endfunction
+
+    function bit removed(int k, longint clear_edge);
+      return times[k] <= clear_edge - remove_lag;
+    endfunction
+
+    // Count sure events up to a cycle that a read must show
+    function int low(longint last_cycle, longint read_edge);
+      int count;
+      longint clear_edge;
+      count = 0;
+      clear_edge = clear_before(read_edge);
+      foreach (times[k])
+        if (sure[k] && times[k] <= last_cycle && kept(k, clear_edge))
+          count++;
+      return count;
+    endfunction
+
+    // Count every event up to a cycle that a read may show
+    function int high(longint last_cycle, longint read_edge);
       int count;
+      longint clear_edge;
       count = 0;
+      clear_edge = clear_before(read_edge);
       foreach (times[k])
-        if (sure[k] && times[k] <= last_cycle)
+        if (times[k] <= last_cycle && !removed(k, clear_edge))
           count++;
       return count;
     endfunction
 
-    // Count every event up to a cycle
-    function int high(longint last_cycle);
+    // Counter value after a cfg edge, for events timed at the pins. The
+    // events counted by edge K are those that a clear at K+2 removes.
+    function int exact(longint counted_edge);
       int count;
+      longint clear_edge;
       count = 0;
+      clear_edge = clear_before(counted_edge + 1);
       foreach (times[k])
-        if (times[k] <= last_cycle)
+        if (times[k] <= counted_edge + 2 - remove_lag && !removed(k, clear_edge))
+          count++;
+      return count;
+    endfunction
+
+    // Count events kept by a clear, whenever they come
+    function int since(longint clear_edge);
+      int count;
+      count = 0;
+      foreach (times[k])
+        if (!removed(k, clear_edge))
           count++;
       return count;
     endfunction
@@ -252,9 +329,12 @@ package raisin_voq_ref_pkg;
         credits_due[i] = 0;
         last_done[i] = -1000;
         last_resolve[i] = -1000;
-        rx_log[i] = new;
-        tx_log[i] = new;
-        discard_log[i] = new;
+        rx_log[i] = new(RX_CLEAR_LEAD, RX_CLEAR_LEAD + 1);
+        tx_log[i] = new(TX_CLEAR_LEAD, TX_CLEAR_LEAD + 1);
+
+        // Time a discard by its flit and the disable alone, and take it as
+        // seen 2 * SETTLE cycles after the model resolves it
+        discard_log[i] = new(0, 2 * SETTLE + 1);
         held[i] = 0;
         pending[i] = 0;
         arrivals[i] = 0;
@@ -370,6 +450,7 @@ package raisin_voq_ref_pkg;
       flit.beats_sent = 0;
       flit.protocol_break = protocol_break;
       flit.candidate = egress_off[egress];
+      flit.candidate_from = cycle;
       flit.count_unsure = flit.candidate && counts_unsure();
       live[flit.key] = flit;
       fifo = order[order_index(ingress, egress, flit.stored_class)];
@@ -417,21 +498,30 @@ package raisin_voq_ref_pkg;
         flit_record flit;
         flit = live[key];
         if (flit.egress == egress && !flit.delivered) begin
-          if (!flit.candidate)
+          if (!flit.candidate) begin
             pending[flit.ingress]--;
+            flit.candidate_from = cycle;
+          end
           flit.candidate = 1'b1;
           flit.count_unsure = flit.count_unsure || unsure;
         end
       end
     endfunction
 
+    // First cycle in which a candidate can be discarded
+    function longint earliest_discard(flit_record flit);
+      if (flit.beats_sent < BEATS_PER_FLIT)
+        return flit.candidate_from;
+      return (flit.beat_time[BEATS_PER_FLIT - 1] > flit.candidate_from) ? flit.beat_time[BEATS_PER_FLIT - 1] : flit.candidate_from;
+    endfunction
+
     // Take a candidate as discarded
     function void resolve_discard(flit_record flit);
       if (!live.exists(flit.key))
         return;
       live.delete(flit.key);
       gone[flit.key] = flit.uid;
-      discard_log[flit.egress].add(cycle, !flit.count_unsure);
+      discard_log[flit.egress].add_span(earliest_discard(flit), cycle, !flit.count_unsure);
       discarded_total++;
       last_resolve[flit.ingress] = cycle;
     endfunction
@@ -722,6 +812,14 @@ package raisin_voq_ref_pkg;
         else
           credit_limit[port].update(credit_limit[port].value, handshake_cfg);
       end
+
+      // Clear a counter at this edge, whatever the data and strobes
+      if (address >= ADDR_RX_COUNT && address < ADDR_RX_COUNT + 4 * NUM_PORTS)
+        rx_log[(address - ADDR_RX_COUNT) / 4].clear_at(cycle);
+      if (address >= ADDR_TX_COUNT && address < ADDR_TX_COUNT + 4 * NUM_PORTS)
+        tx_log[(address - ADDR_TX_COUNT) / 4].clear_at(cycle);
+      if (address >= ADDR_DISCARD_COUNT && address < ADDR_DISCARD_COUNT + 4 * NUM_PORTS)
+        discard_log[(address - ADDR_DISCARD_COUNT) / 4].clear_at(cycle);
     endfunction
 
     function bit [15:0] enable_seen_now();
@@ -753,11 +851,11 @@ package raisin_voq_ref_pkg;
         if (!credit_limit[port].read_ok(data, ar_cfg))
           error($sformatf("CREDIT_LIMIT[%0d] reads %h, expected %h (before the last write %h)", port, data, credit_limit[port].value, credit_limit[port].previous));
       end else if (address >= ADDR_RX_COUNT && address < ADDR_RX_COUNT + 32) begin
-        check_count($sformatf("RX_COUNT[%0d]", port), data, rx_log[port].low(ar_cycle + 1 - COUNT_DELAY), rx_log[port].high(ar_cycle + 1));
+        check_count($sformatf("RX_COUNT[%0d]", port), data, rx_log[port].low(ar_cycle + 1 - COUNT_DELAY, ar_cycle + 1), rx_log[port].high(ar_cycle + 1, ar_cycle + 1));
       end else if (address >= ADDR_TX_COUNT && address < ADDR_TX_COUNT + 32) begin
-        check_count($sformatf("TX_COUNT[%0d]", port), data, tx_log[port].low(ar_cycle + 1 - COUNT_DELAY), tx_log[port].high(ar_cycle + 1));
+        check_count($sformatf("TX_COUNT[%0d]", port), data, tx_log[port].low(ar_cycle + 1 - COUNT_DELAY, ar_cycle + 1), tx_log[port].high(ar_cycle + 1, ar_cycle + 1));
       end else if (address >= ADDR_DISCARD_COUNT && address < ADDR_DISCARD_COUNT + 32) begin
-        check_count($sformatf("DISCARD_COUNT[%0d]", port), data, discard_log[port].low(ar_cycle - 2 * SETTLE), discard_log[port].high(cycle) + candidates_for(port));
+        check_count($sformatf("DISCARD_COUNT[%0d]", port), data, discard_log[port].low(ar_cycle - 2 * SETTLE, ar_cycle + 1), discard_log[port].high(cycle, ar_cycle + 1) + candidates_for(port));
       end else begin
         if (data !== 32'd0)
           error($sformatf("unmapped address 0x%03h reads %h", address, data));
@@ -810,7 +908,7 @@ package raisin_voq_ref_pkg;
         flit_record flit;
         flit = live[key];
         if (flit.candidate)
-          discard_log[flit.egress].add(cycle, 1'b0);
+          discard_log[flit.egress].add_span(earliest_discard(flit), cycle, 1'b0);
         gone[key] = flit.uid;
         lost_total++;
       end
@@ -844,9 +942,9 @@ package raisin_voq_ref_pkg;
     function void cfg_reset_assert(longint first_edge);
       cfg_in_reset = 1'b1;
       foreach (rx_log[i]) begin
-        rx_log[i].clear();
-        tx_log[i].clear();
-        discard_log[i].clear();
+        rx_log[i].reset();
+        tx_log[i].reset();
+        discard_log[i].reset();
       end
       for (int j = 0; j < NUM_PORTS; j++) begin
         if (port_enable.value[NUM_PORTS + j])
@@ -909,14 +1007,20 @@ package raisin_voq_ref_pkg;
 
     // Check the quiet state after a drain
     function void quiet_check(logic [NUM_PORTS-1:0] ing_up, logic [NUM_PORTS-1:0] egr_up);
+      bit [63:0] keys[$];
       foreach (live[key]) begin
         flit_record flit;
         flit = live[key];
         if (!flit.candidate)
           error($sformatf("flit %0d from ingress %0d to egress %0d, class %0d, sent at cycle %0d, never left", flit.uid, flit.ingress, flit.egress, flit.sent_class, flit.start_cycle));
       end
+
+      // Resolve from a copy of the keys, because resolve_discard deletes
+      // from live and a foreach over live then stops early in Verilator
       foreach (live[key])
-        resolve_discard(live[key]);
+        keys.push_back(key);
+      foreach (keys[k])
+        resolve_discard(live[keys[k]]);
       foreach (order[k]) begin
         flit_fifo fifo;
         fifo = order[k];
diff --git a/tb/raisin_voq_tb.sv b/tb/raisin_voq_tb.sv
index 109a03b..9aa5a2b 100644
--- a/tb/raisin_voq_tb.sv
+++ b/tb/raisin_voq_tb.sv
@@ -13,6 +13,7 @@ module raisin_voq_tb;
   localparam int HOLD_CYCLES = 1024;
   localparam int HOLD_SERVED = 1300;
   localparam int FLIT_BOUND = 2048;
+  localparam int DISCARD_EGRESS = 7;
 
   // Clocks and resets
   logic core_clk;
@@ -2000,6 +2001,369 @@ module raisin_voq_tb;
     settle_and_check();
   endtask
 
+  // Counter clear
+
+  // Signed offset for a message, as in C+3 or C-2
+  function automatic string relative(longint offset);
+    return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // First cfg cycle at or after a core cycle
+  function automatic longint cfg_cycle_from(longint when);
+    if ((((when - cycle_now) % 2) == 0) == cfg_edge)
+      return when;
+    return when + 1;
+  endfunction
+
+  // Write a counter so that the clear takes effect at a given core edge
+  task automatic clear_at(int address, longint at_edge, bit [31:0] data, bit [3:0] strobe);
+    if (cycle_now > at_edge - 5)
+      model.error($sformatf("clear of 0x%03h for edge %0d asked for in cycle %0d", address, at_edge, cycle_now));
+    while (cycle_now < at_edge - 5)
+      @(step_done);
+    axi_write(address, data, strobe);
+    if (b_rise_core != at_edge)
+      model.error($sformatf("clear of 0x%03h took effect at edge %0d, planned for %0d", address, b_rise_core, at_edge));
+  endtask
+
+  // Read with the AR handshake completing at a given core edge
+  task automatic read_at(int address, longint at_edge, output logic [31:0] data);
+    if (cycle_now > at_edge - 3)
+      model.error($sformatf("read of 0x%03h for edge %0d asked for in cycle %0d", address, at_edge, cycle_now));
+    while (cycle_now < at_edge - 3)
+      @(step_done);
+    axi_read(address, data);
+    if (ar_core + 1 != at_edge)
+      model.error($sformatf("read of 0x%03h completed its AR handshake at edge %0d, planned for %0d", address, ar_core + 1, at_edge));
+  endtask
+
+  // Clear a counter near the beat 15 of the second of two back-to-back
+  // flits, whose event is planned delay cycles after the start. Offset is
+  // the planned clear edge minus that event cycle. Without late the counter
+  // is read at the clear edge and 4 and 8 cycles later, with late at 2 and
+  // 6 cycles later.
+  task automatic clear_near_flit(string name, int address, event_log log, int ingress, int egress, bit at_egress, longint delay, int offset, bit late, output int actual);
+    longint clear_edge;
+    longint previous;
+    longint event_cycle;
+    longint last_edge;
+    flit_request second;
+    logic [31:0] at_clear;
+    logic [31:0] after;
+    longint read_edges[$];
+    logic [31:0] read_values[$];
+
+    // Start so that the clear edge falls on a cfg edge
+    @(step_done);
+    if (cfg_cycle_from(cycle_now + delay + longint'(offset)) != cycle_now + delay + longint'(offset))
+      @(step_done);
+    clear_edge = cycle_now + delay + longint'(offset);
+    previous = log.clear_before(clear_edge);
+    send(ingress, egress, CLASS_POSTED);
+    second = queue_flit(ingress, egress, CLASS_POSTED);
+    fork
+      clear_at(address, clear_edge, $urandom, 4'($urandom));
+      begin
+        if (!late)
+          read_at(address, clear_edge, at_clear);
+        for (longint at = clear_edge + (late ? 2 : 4); at <= clear_edge + 8; at += 4) begin
+          logic [31:0] data;
+          read_at(address, at, data);
+          read_edges.push_back(at);
+          read_values.push_back(data);
+        end
+      end
+    join
+
+    // Wait for the event and read the counter once it is seen
+    while (second.started == null || (at_egress ? (!second.started.delivered || model.open_flit[egress] == second.started) : second.started.beats_sent < BEATS_PER_FLIT))
+      @(step_done);
+    event_cycle = log.times[log.times.size() - 1];
+    actual = int'(clear_edge - event_cycle);
+    wait_cycles(int'(COUNT_DELAY));
+    axi_read(address, after);
+    last_edge = ar_core + 1;
+
+    // Check the read at the clear edge and the sum
+    if (!late) begin
+      if (at_clear !== log.exact(clear_edge - 2))
+        model.error($sformatf("%s reads %0d at its clear edge %0d, expected the %0d events that the clear removes", name, at_clear, clear_edge, log.exact(clear_edge - 2)));
+      if (at_clear + after !== log.since(previous))
+        model.error($sformatf("%s: %0d read at the clear edge plus %0d after it, expected the %0d events since the previous clear", name, at_clear, after, log.since(previous)));
+    end
+
+    // Check the reads after the clear edge
+    foreach (read_edges[k])
+      if (read_values[k] !== log.exact(read_edges[k] - 2))
+        model.error($sformatf("%s reads %0d at edge C+%0d after a clear at edge %0d, expected %0d", name, read_values[k], read_edges[k] - clear_edge, clear_edge, log.exact(read_edges[k] - 2)));
+
+    // Check the side of the clear that the flit fell on
+    if (after !== log.exact(last_edge - 2))
+      model.error($sformatf("%s reads %0d after a clear at edge C = %0d with beat 15 in cycle C%s, expected %0d", name, after, clear_edge, relative(-longint'(actual)), log.exact(last_edge - 2)));
+    if (!late)
+      progress($sformatf("%s cleared with beat 15 in cycle C%s: %0d at the clear edge, %0d after it", name, relative(-longint'(actual)), at_clear, after));
+  endtask
+
+  // Sweep a clear over cycles -8 to 8 around a flit event
+  task automatic sweep_flit(string name, int address, event_log log, int ingress, int egress, bit at_egress, longint first_delay);
+    longint delay;
+    delay = first_delay;
+    for (int offset = -8; offset <= 8; offset++) begin
+      for (int late = 0; late < 2; late++) begin
+        int actual;
+        int tries;
+        tries = 0;
+        do begin
+          clear_near_flit(name, address, log, ingress, egress, at_egress, delay, offset, late[0], actual);
+          delay += longint'(offset) - longint'(actual);
+          tries++;
+        end while (actual != offset && tries < 4);
+        if (actual != offset)
+          model.error($sformatf("%s: no clear placed %0d cycles after the event in %0d tries", name, offset, tries));
+      end
+    end
+  endtask
+
+  // Send one flit from every ingress for egress DISCARD_EGRESS, with the
+  // beats 15 in cycle t, 16 cycles after the call
+  function automatic void send_discards();
+    for (int i = 0; i < NUM_PORTS; i++)
+      send(i, DISCARD_EGRESS, CLASS_POSTED);
+  endfunction
+
+  // Find the first read after t that sees all eight discards
+  task automatic time_discards(int before_total, output int after, output int seen_after);
+    longint beat_cycle;
+    logic [31:0] value;
+    @(step_done);
+    beat_cycle = cycle_now + 16;
+    send_discards();
+    seen_after = -1;
+    for (int n = 0; n < 100 && seen_after < 0; n++) begin
+      axi_read(ADDR_DISCARD_COUNT + 4 * DISCARD_EGRESS, value);
+      if (value == before_total + NUM_PORTS)
+        seen_after = int'(ar_core + 1 - beat_cycle);
+    end
+    after = int'(value);
+    if (seen_after < 0)
+      model.error($sformatf("DISCARD_COUNT[%0d] reads %0d, expected %0d after 8 discards", DISCARD_EGRESS, value, before_total + NUM_PORTS));
+  endtask
+
+  // Clear DISCARD_COUNT[DISCARD_EGRESS] at edge t+offset and return the
+  // count after the clear
+  task automatic clear_near_discards(int offset, bit late, int before_total, output int after);
+    int address;
+    longint beat_cycle;
+    longint clear_edge;
+    logic [31:0] at_clear;
+    logic [31:0] value;
+    longint read_edges[$];
+    logic [31:0] read_values[$];
+
+    address = ADDR_DISCARD_COUNT + 4 * DISCARD_EGRESS;
+    @(step_done);
+    if (cfg_cycle_from(cycle_now + 16 + longint'(offset)) != cycle_now + 16 + longint'(offset))
+      @(step_done);
+    beat_cycle = cycle_now + 16;
+    clear_edge = beat_cycle + longint'(offset);
+    send_discards();
+    fork
+      clear_at(address, clear_edge, $urandom, 4'($urandom));
+      begin
+        if (!late)
+          read_at(address, clear_edge, at_clear);
+        for (longint at = clear_edge + (late ? 2 : 4); at <= clear_edge + 8; at += 4) begin
+          read_at(address, at, value);
+          read_edges.push_back(at);
+          read_values.push_back(value);
+        end
+      end
+    join
+
+    // Read once every discard is seen
+    while (cycle_now < beat_cycle + DISCARD_LIMIT + COUNT_DELAY)
+      @(step_done);
+    axi_read(address, value);
+    after = int'(value);
+
+    // Check the sum and that no read after the clear shows the old count
+    if (!late && at_clear + value !== before_total + NUM_PORTS)
+      model.error($sformatf("DISCARD_COUNT[%0d]: %0d read at the clear edge plus %0d after it, expected the %0d discards since the previous clear", DISCARD_EGRESS, at_clear, value, before_total + NUM_PORTS));
+    if (value != 0 && value != NUM_PORTS)
+      model.error($sformatf("DISCARD_COUNT[%0d] holds %0d of the 8 discards of flits with equal timing after a clear at t%s", DISCARD_EGRESS, value, relative(longint'(offset))));
+    foreach (read_values[k])
+      if (read_values[k] > value || (k > 0 && read_values[k] < read_values[k - 1]))
+        model.error($sformatf("DISCARD_COUNT[%0d] reads %0d at edge C+%0d after a clear at edge %0d, and %0d once every discard is seen", DISCARD_EGRESS, read_values[k], read_edges[k] - clear_edge, clear_edge, value));
+    if (!late)
+      progress($sformatf("DISCARD_COUNT[%0d] cleared at t%s: %0d at the clear edge, %0d after it", DISCARD_EGRESS, relative(longint'(offset)), at_clear, value));
+  endtask
+
+  task automatic run_counter_clear();
+    int counter_base[3];
+    int unmapped[$];
+    int after;
+    int seen_after;
+    int removed_all;
+    int kept_all;
+    int last_kept;
+    longint reset_start;
+    longint clear_edge;
+    logic [31:0] data;
+
+    progress("counter_clear: ID and counters after reset");
+    axi_check(ADDR_ID);
+    read_counters();
+    bring_up();
+
+    progress("counter_clear: fill every counter with a different count");
+    for (int i = 0; i < NUM_PORTS; i++)
+      repeat (i + 1) send(i, (i + 3) % NUM_PORTS, CLASS_POSTED);
+    wait_drain();
+    set_enable(16'h00ff);
+    wait_up(16'h00ff, 300);
+    for (int i = 0; i < NUM_PORTS; i++)
+      for (int j = 0; j <= i; j++)
+        send(i, j, CLASS_POSTED);
+    while (!senders_idle())
+      @(step_done);
+    wait_cycles(200);
+    set_enable(16'hffff);
+    wait_up(16'hffff);
+    settle_and_check();
+
+    progress("counter_clear: writes to ID, PORT_STATUS and unmapped offsets clear nothing");
+    unmapped = '{'h00c, 'h030, 'h03c, 'h0a0, 'h0fc, 'h100, 'h440, 'h464, 'h888, 'hc40, 'hffc};
+    axi_write(ADDR_ID, 32'hffff_ffff);
+    axi_write(ADDR_PORT_STATUS, 32'hffff_ffff);
+    axi_write(ADDR_PORT_STATUS, 32'h0, 4'h0);
+    foreach (unmapped[k]) begin
+      axi_write(unmapped[k], 32'hffff_ffff);
+      axi_write(unmapped[k], 32'h0, 4'h0);
+    end
+    axi_check(ADDR_ID);
+    axi_check(ADDR_PORT_STATUS);
+    read_counters();
+
+    // Clear every RX count before any TX count, so that a clear that hits
+    // its neighbour of the other kind finds it still full
+    progress("counter_clear: clear each counter alone, with any data and strobes");
+    counter_base = '{ADDR_RX_COUNT, ADDR_TX_COUNT, ADDR_DISCARD_COUNT};
+    for (int kind = 0; kind < 3; kind++)
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        bit [31:0] value;
+        bit [3:0] strobe;
+        value = (p == 0) ? 32'h0 : (p == 1) ? 32'hffff_ffff : $urandom;
+        strobe = (p % 3 == 0) ? 4'h0 : 4'($urandom);
+        axi_write(counter_base[kind] + 4 * p + p % 4, value, strobe);
+        read_counters();
+      end
+
+    progress("counter_clear: RX_COUNT[1] cleared around the beat 15 of a flit on ingress 1");
+    sweep_flit("RX_COUNT[1]", ADDR_RX_COUNT + 4, model.rx_log[1], 1, 1, 1'b0, 32);
+    settle_and_check();
+
+    progress("counter_clear: TX_COUNT[3] cleared around the beat 15 of a flit on egress 3");
+    sweep_flit("TX_COUNT[3]", ADDR_TX_COUNT + 12, model.tx_log[3], 3, 3, 1'b1, 48);
+    settle_and_check();
+
+    // Time the discards from the counter, then sweep the clear over them.
+    // The timed read bounds their count edge from above only, so the sweep
+    // starts at t-8.
+    progress("counter_clear: DISCARD_COUNT[7] cleared around discards from every ingress");
+    set_enable(16'h7fff);
+    wait_up(16'h7fff, 300);
+    axi_read(ADDR_DISCARD_COUNT + 4 * DISCARD_EGRESS, data);
+    time_discards(int'(data), after, seen_after);
+    progress($sformatf("counter_clear: eight discards seen by a read at t+%0d", seen_after));
+    removed_all = 0;
+    kept_all = 0;
+    last_kept = -100;
+    for (int offset = -8; offset <= seen_after + 8; offset++)
+      for (int late = 0; late < 2; late++) begin
+        clear_near_discards(offset, late[0], after, after);
+        if (late == 0 && after == 0) begin
+          removed_all++;
+        end else if (late == 0 && after == NUM_PORTS) begin
+          kept_all++;
+          last_kept = offset;
+        end
+      end
+    progress($sformatf("discard sweep: %0d clears removed every discard and %0d kept all eight, the last at t+%0d", removed_all, kept_all, last_kept));
+    if (removed_all < 8 || kept_all < 9)
+      model.error("discard sweep did not reach 8 cycles on both sides of the count edge of the discards");
+    set_enable(16'hffff);
+    wait_up(16'hffff);
+    settle_and_check();
+
+    // Clear at core edge 8 of the reset, after the last count edge of the core
+    progress("counter_clear: RX_COUNT[4] cleared while the core is in reset");
+    repeat (3) send(4, 5, CLASS_POSTED);
+    wait_drain();
+    wait_cycles(int'(2 * SETTLE));
+    reset_start = cycle_now;
+    clear_edge = cfg_cycle_from(reset_start + 8);
+    fork
+      core_reset(40, 0);
+      clear_at(ADDR_RX_COUNT + 16, clear_edge, $urandom, 4'h0);
+      begin
+        read_at(ADDR_RX_COUNT + 16, clear_edge, data);
+        axi_check(ADDR_RX_COUNT + 16);
+        axi_check(ADDR_TX_COUNT + 20);
+        if (!core_reset_active)
+          model.error("reads after the clear in the core reset ended after it");
+      end
+    join
+    if (data !== model.rx_log[4].exact(clear_edge - 2))
+      model.error($sformatf("RX_COUNT[4] reads %0d at a clear in the core reset, expected %0d", data, model.rx_log[4].exact(clear_edge - 2)));
+    axi_read(ADDR_RX_COUNT + 16, data);
+    if (data !== 0)
+      model.error($sformatf("RX_COUNT[4] reads %0d after the core reset, cleared in it", data));
+    wait_up(16'hffff, 40);
+    axi_check(ADDR_RX_COUNT + 16);
+    repeat (2) send(4, 5, CLASS_POSTED);
+    settle_and_check();
+
+    // Close a flit on ingress 2 in core cycle R+offset, where cfg_rst_n rises
+    // at R, and clear RX_COUNT[2] with the first write that the block takes
+    progress("counter_clear: RX_COUNT[2] cleared by the first write after a cfg reset");
+    for (int offset = -2; offset <= 7; offset++) begin
+      longint release_cycle;
+      longint beat_cycle;
+      logic [31:0] after_reset;
+
+      // Start the flit 4 cycles before the reset, at a cfg cycle
+      while (cfg_cycle_from(cycle_now + 5) != cycle_now + 5)
+        @(step_done);
+      stop_beat[2] = BEATS_PER_FLIT - 2;
+      stop_left[2] = 5 + offset;
+      send(2, 2, CLASS_POSTED);
+      wait_cycles(5);
+      cfg_reset(8, 0);
+      release_cycle = cycle_now;
+      clear_edge = release_cycle + 10;
+      fork
+        clear_at(ADDR_RX_COUNT + 8, clear_edge, $urandom, 4'($urandom));
+        read_at(ADDR_RX_COUNT + 8, clear_edge, data);
+      join
+      if (aw_cycle != third_edge || w_cycle != third_edge)
+        model.error($sformatf("clear after a cfg reset: AW and W handshakes at cfg edges %0d and %0d after the release, expected 4", aw_cycle - third_edge + 4, w_cycle - third_edge + 4));
+      wait_cycles(int'(COUNT_DELAY));
+      axi_read(ADDR_RX_COUNT + 8, after_reset);
+
+      // Expect events counted at cfg edges 3 and 4 removed, and from edge 5 kept
+      beat_cycle = model.rx_log[2].times[model.rx_log[2].times.size() - 1];
+      if (data !== 32'(beat_cycle >= release_cycle + 2 && beat_cycle <= release_cycle + 5))
+        model.error($sformatf("RX_COUNT[2] reads %0d at the first clear after a cfg reset, with beat 15 in core cycle R%s", data, relative(beat_cycle - release_cycle)));
+      if (after_reset !== 32'(beat_cycle >= release_cycle + 6))
+        model.error($sformatf("RX_COUNT[2] reads %0d after the first clear after a cfg reset, with beat 15 in core cycle R%s", after_reset, relative(beat_cycle - release_cycle)));
+      progress($sformatf("RX_COUNT[2] with beat 15 in core cycle R%s: %0d at the clear edge, %0d after it", relative(beat_cycle - release_cycle), data, after_reset));
+      bring_up();
+      wait_drain();
+      wait_cycles(int'(DISCARD_LIMIT));
+    end
+    settle_and_check();
+  endtask
+
   // Assertions
 
   for (genvar p = 0; p < NUM_PORTS; p++) begin : g_assert
@@ -2120,6 +2484,7 @@ module raisin_voq_tb;
       "reset_both": run_reset_both();
       "axi": run_axi();
       "pause_edge": run_pause_edge();
+      "counter_clear": run_counter_clear();
       default: model.error($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
