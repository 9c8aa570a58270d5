// Raisin-VOQ reference model

package raisin_voq_ref_pkg;

  localparam int NUM_PORTS = 8;
  localparam int BEATS_PER_FLIT = 16;
  localparam int SLOTS = 32;
  localparam int NUM_CLASSES = 3;
  localparam int CLASS_POSTED = 0;
  localparam int CLASS_NON_POSTED = 1;
  localparam int CLASS_COMPLETION = 2;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_PORT_ENABLE = 'h004;
  localparam int ADDR_PORT_STATUS = 'h008;
  localparam int ADDR_CREDIT_LIMIT = 'h010;
  localparam int ADDR_RX_COUNT = 'h040;
  localparam int ADDR_TX_COUNT = 'h060;
  localparam int ADDR_DISCARD_COUNT = 'h080;
  localparam bit [31:0] ID_VALUE = 32'h5256_0001;

  // Margins in core cycles. A counter shows an event to a read whose AR
  // handshake completes COUNT_DELAY cycles later, and the outputs are low
  // from cycle RESET_SPAN after core_rst_n falls.
  localparam longint CONFIG_DELAY = 6;
  localparam longint COUNT_DELAY = 8;
  localparam longint SETTLE = 12;
  localparam longint RESET_SPAN = 4;
  localparam longint NEVER = 64'h1000_0000_0000;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic int stored_class_of(int sent_class);
    return (sent_class == 3) ? CLASS_NON_POSTED : sent_class;
  endfunction

  class flit_record;
    int unsigned uid;
    int ingress;
    int egress;
    int sent_class;
    int stored_class;
    longint arrival;
    longint start_cycle;
    longint sof_cycle;
    int beats_sent;
    longint beat_time[BEATS_PER_FLIT];
    bit delivered;
    bit candidate;
    bit count_unsure;
    bit protocol_break;
    bit [63:0] key;
  endclass

  // Queues are kept inside objects and reached through a handle, because
  // the simulator mishandles methods of queues in an indexed array.
  class flit_fifo;
    flit_record items[$];
  endclass

  class flit_request;
    int egress;
    int flit_class;
    bit force_start;
    flit_record started;
  endclass

  class request_fifo;
    flit_request items[$];
  endclass

  class event_log;
    longint times[$];
    bit sure[$];

    function void clear();
      times.delete();
      sure.delete();
    endfunction

    function void add(longint when, bit is_sure);
      times.push_back(when);
      sure.push_back(is_sure);
    endfunction

    // Count sure events up to a cycle
    function int low(longint last_cycle);
      int count;
      count = 0;
      foreach (times[k])
        if (sure[k] && times[k] <= last_cycle)
          count++;
      return count;
    endfunction

    // Count every event up to a cycle
    function int high(longint last_cycle);
      int count;
      count = 0;
      foreach (times[k])
        if (times[k] <= last_cycle)
          count++;
      return count;
    endfunction

    // Mark events from a cycle on as unsure
    function void blur(longint from);
      foreach (times[k])
        if (times[k] >= from)
          sure[k] = 1'b0;
    endfunction
  endclass

  class shadow_register;
    bit [31:0] value;
    bit [31:0] previous;
    longint handshake;

    function void reset_to(bit [31:0] reset_value);
      value = reset_value;
      previous = reset_value;
      handshake = -10;
    endfunction

    function void update(bit [31:0] new_value, longint handshake_cfg);
      previous = value;
      value = new_value;
      handshake = handshake_cfg;
    endfunction

    // A write whose last handshake is in cfg cycle h takes effect at the
    // edge that ends cycle h+1, and a read returns the value of its AR cycle.
    function bit read_ok(bit [31:0] data, longint ar_cfg);
      if (ar_cfg >= handshake + 2)
        return data == value;
      return data == previous;
    endfunction
  endclass

  class voq_reference;

    longint cycle;
    int error_count;
    string first_error;
    bit checking;
    bit [63:0] salt;
    int unsigned next_uid;

    // flits the block holds, by the low half of beat 0
    flit_record live[bit [63:0]];
    int unsigned gone[bit [63:0]];
    flit_fifo order[NUM_PORTS * NUM_PORTS * NUM_CLASSES];
    longint arrivals[NUM_PORTS];
    int pending[NUM_PORTS];
    int stored_total;
    int delivered_total;
    int discarded_total;
    int lost_total;

    // egress side
    flit_record open_flit[NUM_PORTS];
    int open_beat[NUM_PORTS];
    bit pause_before[NUM_PORTS];
    longint disable_effect[NUM_PORTS];
    int late_starts[NUM_PORTS];
    bit egress_off[NUM_PORTS];
    longint egress_off_until[NUM_PORTS];

    // sender side
    int held[NUM_PORTS];
    bit up_before[NUM_PORTS];
    bit sender_open[NUM_PORTS];
    bit open_before[NUM_PORTS];
    bit open_while_down[NUM_PORTS];
    bit started_now[NUM_PORTS];
    bit down_before[NUM_PORTS];
    int first_low_starts;
    int most_late_starts;
    longint last_beat[NUM_PORTS];
    longint last_end[NUM_PORTS];
    int ingress_flits[NUM_PORTS];
    int egress_flits[NUM_PORTS];

    // registers and counters
    shadow_register port_enable;
    shadow_register credit_limit[NUM_PORTS];
    bit [15:0] enable_previous;
    longint enable_seen_from;
    int limit_previous[NUM_PORTS];
    longint limit_seen_from[NUM_PORTS];
    longint enable_changed[2 * NUM_PORTS];

    // port state predicted for the next cycle
    bit predicted;
    longint exact_after;
    bit [NUM_PORTS-1:0] ing_next;
    bit [NUM_PORTS-1:0] egr_high_next;
    bit [NUM_PORTS-1:0] egr_low_next;
    int credits_due[NUM_PORTS];
    longint last_done[NUM_PORTS];
    longint last_resolve[NUM_PORTS];
    event_log rx_log[NUM_PORTS];
    event_log tx_log[NUM_PORTS];
    event_log discard_log[NUM_PORTS];

    // resets
    bit core_in_reset;
    longint core_reset_start;
    longint core_reset_end;
    bit cfg_in_reset;
    longint unsure_from;
    longint unsure_until;

    // pin history for PORT_STATUS
    bit [15:0] status_history[16];

    // measurements
    int max_latency;
    int latency_count;
    bit track_latency;
    int wait_bound;
    bit [NUM_PORTS-1:0] wait_mask;
    int max_wait;
    bit trace;

    function new(bit [63:0] seed);
      salt = mix64(seed ^ 64'h5256_0001_0000_0000);
      next_uid = 1;
      checking = 1'b0;
      error_count = 0;
      first_error = "";
      port_enable = new;
      port_enable.reset_to(0);
      enable_previous = '0;
      enable_seen_from = 0;
      predicted = 1'b0;
      exact_after = NEVER;
      foreach (credit_limit[i]) begin
        credit_limit[i] = new;
        credit_limit[i].reset_to(SLOTS);
        limit_previous[i] = SLOTS;
        limit_seen_from[i] = 0;
        credits_due[i] = 0;
        last_done[i] = -1000;
        last_resolve[i] = -1000;
        rx_log[i] = new;
        tx_log[i] = new;
        discard_log[i] = new;
        held[i] = 0;
        pending[i] = 0;
        arrivals[i] = 0;
        open_flit[i] = null;
        open_beat[i] = 0;
        pause_before[i] = 1'b0;
        up_before[i] = 1'b0;
        sender_open[i] = 1'b0;
        open_before[i] = 1'b0;
        open_while_down[i] = 1'b0;
        started_now[i] = 1'b0;
        down_before[i] = 1'b0;
        last_beat[i] = -100;
        last_end[i] = -100;
        egress_off[i] = 1'b0;
        egress_off_until[i] = -1;
        disable_effect[i] = -1;
        late_starts[i] = 0;
        ingress_flits[i] = 0;
        egress_flits[i] = 0;
      end
      foreach (order[k])
        order[k] = new;
      foreach (enable_changed[b])
        enable_changed[b] = 0;
      foreach (status_history[k])
        status_history[k] = '0;
      cycle = 0;
      core_in_reset = 1'b0;
      cfg_in_reset = 1'b0;
      core_reset_start = -1000;
      core_reset_end = 0;
      unsure_from = -1;
      unsure_until = -1;
      stored_total = 0;
      delivered_total = 0;
      discarded_total = 0;
      lost_total = 0;
      max_latency = 0;
      latency_count = 0;
      track_latency = 1'b0;
      wait_bound = 0;
      wait_mask = '0;
      max_wait = 0;
      trace = 1'b0;
      first_low_starts = 0;
      most_late_starts = 0;
    endfunction

    function void error(string message);
      string line;
      line = $sformatf("cycle %0d: %s", cycle, message);
      if (error_count == 0)
        first_error = line;
      error_count++;
      $display("ERROR %s", line);
    endfunction

    function int order_index(int ingress, int egress, int stored_class);
      return (ingress * NUM_PORTS + egress) * NUM_CLASSES + stored_class;
    endfunction

    function bit counts_unsure();
      return cfg_in_reset || core_in_reset || (cycle >= unsure_from && cycle <= unsure_until);
    endfunction

    // Advance to the next core cycle
    function void tick();
      cycle++;
      foreach (open_before[i]) begin
        open_before[i] = sender_open[i];
        down_before[i] = open_while_down[i];
      end
      foreach (egress_off[j])
        if (egress_off[j] && egress_off_until[j] >= 0 && cycle > egress_off_until[j])
          egress_off[j] = 1'b0;
    endfunction

    // Beat data of a flit
    function bit [127:0] beat_data(flit_record flit, int beat);
      bit [63:0] seed;
      seed = salt ^ {flit.uid, 28'd0, beat[3:0]};
      return {mix64(seed ^ 64'h9e37_79b9_7f4a_7c15), mix64(seed)};
    endfunction

    // PORT_ENABLE bit as the core sees it in a cycle
    function bit enable_seen(int index, longint when);
      return (when >= enable_seen_from) ? port_enable.value[index] : enable_previous[index];
    endfunction

    // CREDIT_LIMIT as the core sees it in a cycle
    function int limit_seen(int port, longint when);
      return (when >= limit_seen_from[port]) ? int'(credit_limit[port].value[5:0]) : limit_previous[port];
    endfunction

    // Record a flit whose beat 0 goes out now
    function flit_record new_flit(int ingress, int egress, int sent_class, bit protocol_break);
      flit_record flit;
      flit_fifo fifo;
      bit [127:0] first_beat;
      flit = new;
      do begin
        flit.uid = next_uid++;
        first_beat = beat_data(flit, 0);
        flit.key = first_beat[63:0];
      end while (live.exists(flit.key) || gone.exists(flit.key));
      flit.ingress = ingress;
      flit.egress = egress;
      flit.sent_class = sent_class;
      flit.stored_class = stored_class_of(sent_class);
      flit.arrival = arrivals[ingress]++;
      flit.start_cycle = cycle;
      flit.beats_sent = 0;
      flit.protocol_break = protocol_break;
      flit.candidate = egress_off[egress];
      flit.count_unsure = flit.candidate && counts_unsure();
      live[flit.key] = flit;
      fifo = order[order_index(ingress, egress, flit.stored_class)];
      fifo.items.push_back(flit);
      if (trace)
        $display("[%0d] ingress %0d: flit %0d for egress %0d, class %0d, candidate %0d", cycle, ingress, flit.uid, egress, sent_class, flit.candidate);
      if (!flit.candidate)
        pending[ingress]++;
      stored_total++;
      credits_due[ingress] = 0;
      if (!protocol_break) begin
        if (held[ingress] <= 0)
          error($sformatf("ingress %0d: testbench started a flit without a credit", ingress));
        held[ingress]--;
      end
      started_now[ingress] = 1'b1;
      return flit;
    endfunction

    // Record one ingress beat sent now
    function void ingress_beat(flit_record flit, int beat);
      if (trace && beat == BEATS_PER_FLIT - 1)
        $display("[%0d] ingress %0d: flit %0d beat 15", cycle, flit.ingress, flit.uid);
      flit.beat_time[beat] = cycle;
      flit.beats_sent = beat + 1;
      last_beat[flit.ingress] = cycle;
      sender_open[flit.ingress] = (beat != BEATS_PER_FLIT - 1);
      if (beat == BEATS_PER_FLIT - 1) begin
        rx_log[flit.ingress].add(cycle, !counts_unsure());
        ingress_flits[flit.ingress]++;
        last_end[flit.ingress] = cycle;
        open_while_down[flit.ingress] = 1'b0;
      end
    endfunction

    // Drop the sender's open flit, as at a core reset
    function void abandon_sender(int ingress);
      sender_open[ingress] = 1'b0;
      open_while_down[ingress] = 1'b0;
    endfunction

    // Make every flit for an egress a discard candidate
    function void mark_candidates(int egress, bit unsure);
      foreach (live[key]) begin
        flit_record flit;
        flit = live[key];
        if (flit.egress == egress && !flit.delivered) begin
          if (!flit.candidate)
            pending[flit.ingress]--;
          flit.candidate = 1'b1;
          flit.count_unsure = flit.count_unsure || unsure;
        end
      end
    endfunction

    // Take a candidate as discarded
    function void resolve_discard(flit_record flit);
      if (!live.exists(flit.key))
        return;
      live.delete(flit.key);
      gone[flit.key] = flit.uid;
      discard_log[flit.egress].add(cycle, !flit.count_unsure);
      discarded_total++;
      last_resolve[flit.ingress] = cycle;
    endfunction

    // Check the egress beat of one cycle
    function void egress_sample(int port, logic valid, logic sof, logic [127:0] data, logic [1:0] beat_class, logic up);
      flit_record flit;
      if (!checking)
        return;
      if (!core_in_reset) begin
        if (sof === 1'b1 && valid !== 1'b1)
          error($sformatf("egress %0d: egr_sof high without egr_valid", port));
        if (valid === 1'b1 && pause_before[port])
          error($sformatf("egress %0d: beat in the cycle after egr_pause", port));
        if (valid === 1'b1 && up !== 1'b1)
          error($sformatf("egress %0d: beat while egr_up is low", port));
      end
      if (valid !== 1'b1)
        return;

      // Start a flit
      if (sof === 1'b1) begin
        if (open_flit[port] != null) begin
          error($sformatf("egress %0d: beat 0 of a new flit after beat %0d of flit %0d", port, open_beat[port] - 1, open_flit[port].uid));
          open_flit[port] = null;
        end
        if (!live.exists(data[63:0])) begin
          if (gone.exists(data[63:0]))
            error($sformatf("egress %0d: flit %0d left a second time or after it was counted as discarded or lost", port, gone[data[63:0]]));
          else
            error($sformatf("egress %0d: beat 0 %h is not beat 0 of any stored flit", port, data));
          return;
        end
        flit = live[data[63:0]];
        if (trace)
          $display("[%0d] egress %0d: flit %0d from ingress %0d starts", cycle, port, flit.uid, flit.ingress);
        start_delivery(port, flit, data, beat_class);
        return;
      end

      // Check a later beat
      flit = open_flit[port];
      if (flit == null) begin
        error($sformatf("egress %0d: beat without egr_sof outside a flit (data %h)", port, data));
        return;
      end
      check_beat(port, flit, open_beat[port], data, beat_class);
      open_beat[port]++;
      if (open_beat[port] == BEATS_PER_FLIT)
        finish_delivery(port, flit);
    endfunction

    function void check_beat(int port, flit_record flit, int beat, logic [127:0] data, logic [1:0] beat_class);
      bit [127:0] expected;
      expected = beat_data(flit, beat);
      if (data !== expected)
        error($sformatf("egress %0d: flit %0d (ingress %0d) beat %0d is %h, expected %h", port, flit.uid, flit.ingress, beat, data, expected));
      if (beat_class !== flit.stored_class[1:0])
        error($sformatf("egress %0d: flit %0d beat %0d has egr_class %0d, expected %0d", port, flit.uid, beat, beat_class, flit.stored_class));
      if (flit.beats_sent <= beat || flit.beat_time[beat] >= cycle)
        error($sformatf("egress %0d: flit %0d beat %0d left before it was sent", port, flit.uid, beat));
    endfunction

    function void start_delivery(int port, flit_record flit, logic [127:0] data, logic [1:0] beat_class);
      flit_fifo fifo;
      int latency;
      if (flit.egress != port)
        error($sformatf("egress %0d: flit %0d from ingress %0d was sent for egress %0d", port, flit.uid, flit.ingress, flit.egress));
      check_beat(port, flit, 0, data, beat_class);

      // Count flits that start after a disable took effect
      if (disable_effect[port] >= 0 && cycle > disable_effect[port]) begin
        late_starts[port]++;
        if (late_starts[port] > most_late_starts)
          most_late_starts = late_starts[port];
        if (late_starts[port] > 2)
          error($sformatf("egress %0d: flit %0d is the %0dth to start after the egress was disabled", port, flit.uid, late_starts[port]));
      end

      // Check order per ingress, egress and class
      fifo = order[order_index(flit.ingress, flit.egress, flit.stored_class)];
      while (fifo.items.size() > 0 && fifo.items[0] != flit) begin
        flit_record earlier;
        earlier = fifo.items.pop_front();
        if (earlier.candidate)
          resolve_discard(earlier);
        else
          error($sformatf("egress %0d: flit %0d (ingress %0d, class %0d) left before earlier flit %0d of the same ingress, egress and class", port, flit.uid, flit.ingress, flit.stored_class, earlier.uid));
      end
      if (fifo.items.size() > 0)
        void'(fifo.items.pop_front());

      // Hold a completion behind earlier posted flits
      if (flit.stored_class == CLASS_COMPLETION) begin
        fifo = order[order_index(flit.ingress, flit.egress, CLASS_POSTED)];
        while (fifo.items.size() > 0 && fifo.items[0].arrival < flit.arrival) begin
          flit_record earlier;
          earlier = fifo.items.pop_front();
          if (earlier.candidate)
            resolve_discard(earlier);
          else
            error($sformatf("egress %0d: completion %0d from ingress %0d left before earlier posted flit %0d", port, flit.uid, flit.ingress, earlier.uid));
        end
      end

      // Record the wait and latency
      latency = int'(cycle - flit.start_cycle);
      if (track_latency) begin
        latency_count++;
        if (latency > max_latency)
          max_latency = latency;
      end
      if (wait_mask[flit.ingress] && latency > max_wait)
        max_wait = latency;
      if (wait_bound > 0 && wait_mask[flit.ingress] && latency > wait_bound)
        error($sformatf("egress %0d: flit %0d from ingress %0d waited %0d cycles, bound %0d", port, flit.uid, flit.ingress, latency, wait_bound));

      live.delete(flit.key);
      gone[flit.key] = flit.uid;
      if (!flit.candidate)
        pending[flit.ingress]--;
      flit.delivered = 1'b1;
      flit.sof_cycle = cycle;
      delivered_total++;
      open_flit[port] = flit;
      open_beat[port] = 1;
    endfunction

    function void finish_delivery(int port, flit_record flit);
      tx_log[port].add(cycle, !counts_unsure());
      egress_flits[port]++;
      last_done[flit.ingress] = cycle;
      open_flit[port] = null;
      open_beat[port] = 0;
    endfunction

    // Check the credit and ing_up of one ingress port in this cycle
    function void ingress_sample(int port, logic credit, logic up);
      bit judge;
      judge = checking && !core_in_reset;

      // Check that ing_up changes only at a flit boundary
      if (judge && up_before[port] && up === 1'b0 && open_before[port])
        error($sformatf("ingress %0d: ing_up fell while a flit was partly received", port));
      if (judge && !up_before[port] && up === 1'b1 && down_before[port])
        error($sformatf("ingress %0d: ing_up rose before the flit started while it was low had ended", port));

      // Count and check a credit pulse
      if (credit === 1'b1) begin
        if (judge && (!up_before[port] || up !== 1'b1))
          error($sformatf("ingress %0d: ing_credit with ing_up low in this cycle or the one before", port));
        held[port]++;
        if (credits_due[port] > 0)
          credits_due[port]--;
        if (judge) begin
          int stored;
          stored = (pending[port] > 0) ? pending[port] - 1 : 0;
          if (held[port] > limit_seen(port, cycle - 1))
            error($sformatf("ingress %0d: sender holds %0d credits, CREDIT_LIMIT seen by the core is %0d", port, held[port], limit_seen(port, cycle - 1)));
          if (held[port] > SLOTS || held[port] + stored > SLOTS)
            error($sformatf("ingress %0d: sender holds %0d credits while at least %0d of 32 slots are in use", port, held[port], stored));
        end
      end else if (credits_due[port] > 0 && up === 1'b1) begin
        if (judge)
          error($sformatf("ingress %0d: no credit although ing_up rose with no flits held and %0d more credits are due", port, credits_due[port]));
        credits_due[port] = 0;
      end
      if (up !== 1'b1) begin
        held[port] = 0;
        credits_due[port] = 0;
      end

      // Expect credits in the cycles after ing_up rises with nothing held
      if (!up_before[port] && up === 1'b1 && no_flits_held(port))
        credits_due[port] = limit_seen(port, cycle);

      // Note a flit started with ing_up low, which is stored whole
      if (started_now[port])
        open_while_down[port] = (up !== 1'b1);
      if (started_now[port] && up_before[port] && up !== 1'b1)
        first_low_starts++;
      started_now[port] = 1'b0;
      up_before[port] = (up === 1'b1);
    endfunction

    function bit no_flits_held(int port);
      foreach (live[key])
        if (live[key].ingress == port)
          return 1'b0;
      foreach (open_flit[j])
        if (open_flit[j] != null && open_flit[j].ingress == port)
          return 1'b0;
      return cycle > last_done[port] + 4 && cycle > last_resolve[port] + 150 && cycle > core_reset_end + 3;
    endfunction

    // Check ing_up and egr_up against the rules, and predict the next cycle
    function void port_sample(logic [NUM_PORTS-1:0] ing_up, logic [NUM_PORTS-1:0] egr_up, logic [NUM_PORTS-1:0] egr_valid);
      for (int k = 15; k > 0; k--)
        status_history[k] = status_history[k - 1];
      status_history[0] = {egr_up, ing_up};

      // Compare with the prediction
      if (checking && !core_in_reset && predicted && cycle > exact_after) begin
        for (int i = 0; i < NUM_PORTS; i++)
          if (ing_up[i] !== ing_next[i])
            error($sformatf("ingress %0d: ing_up is %b, expected %b from PORT_ENABLE bit %0d as the core sees it and the flit boundary", i, ing_up[i], ing_next[i], i));
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (egr_high_next[j] && egr_up[j] !== 1'b1)
            error($sformatf("egress %0d: egr_up is %b, expected high (PORT_ENABLE bit %0d seen set, or a flit still leaving)", j, egr_up[j], NUM_PORTS + j));
          if (egr_low_next[j] && egr_up[j] !== 1'b0)
            error($sformatf("egress %0d: egr_up is %b, expected low with PORT_ENABLE bit %0d seen clear", j, egr_up[j], NUM_PORTS + j));
        end
      end

      // Predict the next cycle
      for (int i = 0; i < NUM_PORTS; i++)
        ing_next[i] = sender_open[i] ? (ing_up[i] === 1'b1) : enable_seen(i, cycle);
      for (int j = 0; j < NUM_PORTS; j++) begin
        egr_high_next[j] = 1'b0;
        egr_low_next[j] = 1'b0;
        if (enable_seen(NUM_PORTS + j, cycle))
          egr_high_next[j] = 1'b1;
        else if (egr_up[j] !== 1'b1)
          egr_low_next[j] = 1'b1;
        else if (egr_valid[j] === 1'b1 || open_flit[j] != null)
          egr_high_next[j] = 1'b1;
      end
      predicted = !core_in_reset;
    endfunction

    // Register write handshaken, before it takes effect
    function void write_issue(int address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] next;
      address = address & 'hffc;
      if (address != ADDR_PORT_ENABLE)
        return;
      next = enable_after(data, strobe);
      for (int j = 0; j < NUM_PORTS; j++)
        if (port_enable.value[NUM_PORTS + j] && !next[NUM_PORTS + j]) begin
          egress_off[j] = 1'b1;
          egress_off_until[j] = -1;
          mark_candidates(j, counts_unsure());
        end
    endfunction

    function bit [31:0] enable_after(bit [31:0] data, bit [3:0] strobe);
      bit [31:0] next;
      next = port_enable.value;
      if (strobe[0])
        next[7:0] = data[7:0];
      if (strobe[1])
        next[15:8] = data[15:8];
      return next;
    endfunction

    // Register write taken effect. The core sees it from the cycle after
    // the edge at which BVALID rose.
    function void write_done(int address, bit [31:0] data, bit [3:0] strobe, longint handshake_cfg, longint seen_from);
      address = address & 'hffc;
      if (address == ADDR_PORT_ENABLE) begin
        bit [31:0] next;
        next = enable_after(data, strobe);
        for (int b = 0; b < 2 * NUM_PORTS; b++)
          if (next[b] != port_enable.value[b])
            enable_changed[b] = cycle;
        for (int j = 0; j < NUM_PORTS; j++) begin
          if (!port_enable.value[NUM_PORTS + j] && next[NUM_PORTS + j]) begin
            egress_off_until[j] = cycle + CONFIG_DELAY + 4;
            disable_effect[j] = -1;
          end
          if (port_enable.value[NUM_PORTS + j] && !next[NUM_PORTS + j]) begin
            disable_effect[j] = cycle + CONFIG_DELAY;
            late_starts[j] = 0;
          end
        end
        enable_previous = enable_seen_now();
        enable_seen_from = seen_from;
        port_enable.update(next, handshake_cfg);
      end
      if (address >= ADDR_CREDIT_LIMIT && address < ADDR_CREDIT_LIMIT + 4 * NUM_PORTS) begin
        int port;
        port = (address - ADDR_CREDIT_LIMIT) / 4;
        limit_previous[port] = limit_seen(port, cycle);
        limit_seen_from[port] = seen_from;
        credits_due[port] = 0;
        if (strobe[0] && int'(data[7:0]) >= 1 && int'(data[7:0]) <= SLOTS)
          credit_limit[port].update({26'd0, data[5:0]}, handshake_cfg);
        else
          credit_limit[port].update(credit_limit[port].value, handshake_cfg);
      end
    endfunction

    function bit [15:0] enable_seen_now();
      bit [15:0] seen;
      for (int b = 0; b < 2 * NUM_PORTS; b++)
        seen[b] = enable_seen(b, cycle);
      return seen;
    endfunction

    // Check read data against the registers and counters
    function void read_check(int address, logic [31:0] data, longint ar_cfg, longint ar_cycle);
      int port;
      address = address & 'hffc;
      port = (address >> 2) & 7;
      if ($isunknown(data)) begin
        error($sformatf("read of 0x%03h returned %h", address, data));
        return;
      end
      if (address == ADDR_ID) begin
        if (data !== ID_VALUE)
          error($sformatf("ID reads %h, expected %h", data, ID_VALUE));
      end else if (address == ADDR_PORT_ENABLE) begin
        if (!port_enable.read_ok(data, ar_cfg))
          error($sformatf("PORT_ENABLE reads %h, expected %h (before the last write %h)", data, port_enable.value, port_enable.previous));
      end else if (address == ADDR_PORT_STATUS) begin
        check_status(data, ar_cycle);
      end else if (address >= ADDR_CREDIT_LIMIT && address < ADDR_CREDIT_LIMIT + 32) begin
        port = (address - ADDR_CREDIT_LIMIT) >> 2;
        if (!credit_limit[port].read_ok(data, ar_cfg))
          error($sformatf("CREDIT_LIMIT[%0d] reads %h, expected %h (before the last write %h)", port, data, credit_limit[port].value, credit_limit[port].previous));
      end else if (address >= ADDR_RX_COUNT && address < ADDR_RX_COUNT + 32) begin
        check_count($sformatf("RX_COUNT[%0d]", port), data, rx_log[port].low(ar_cycle + 1 - COUNT_DELAY), rx_log[port].high(ar_cycle + 1));
      end else if (address >= ADDR_TX_COUNT && address < ADDR_TX_COUNT + 32) begin
        check_count($sformatf("TX_COUNT[%0d]", port), data, tx_log[port].low(ar_cycle + 1 - COUNT_DELAY), tx_log[port].high(ar_cycle + 1));
      end else if (address >= ADDR_DISCARD_COUNT && address < ADDR_DISCARD_COUNT + 32) begin
        check_count($sformatf("DISCARD_COUNT[%0d]", port), data, discard_log[port].low(ar_cycle - 2 * SETTLE), discard_log[port].high(cycle) + candidates_for(port));
      end else begin
        if (data !== 32'd0)
          error($sformatf("unmapped address 0x%03h reads %h", address, data));
      end
    endfunction

    function void check_count(string name, logic [31:0] data, int low, int high);
      if (data < low || data > high)
        error($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
    endfunction

    // PORT_STATUS shows the pins of cycle E-3, where E is the edge that
    // completes the AR handshake, one cycle after the AR handshake step
    function void check_status(logic [31:0] data, longint ar_cycle);
      int back;
      back = int'(cycle - (ar_cycle - 2));
      if (back < 0 || back > 15) begin
        error($sformatf("PORT_STATUS read checked %0d cycles after its AR handshake", cycle - ar_cycle));
        return;
      end
      if (data !== {16'd0, status_history[back]})
        error($sformatf("PORT_STATUS reads %h, the pins were %h in cycle E-3", data, status_history[back]));
    endfunction

    function int candidates_for(int egress);
      int count;
      count = 0;
      foreach (live[key])
        if (live[key].candidate && live[key].egress == egress)
          count++;
      return count;
    endfunction

    // Core reset asserted
    function void core_reset_assert();
      core_in_reset = 1'b1;
      core_reset_start = cycle;
      predicted = 1'b0;
      exact_after = NEVER;
      foreach (rx_log[i]) begin
        rx_log[i].blur(cycle - 3);
        tx_log[i].blur(cycle - 3);
        discard_log[i].blur(cycle - 3);
      end
    endfunction

    // Core reset has acted: every flit and partial flit is gone
    function void core_reset_clear();
      foreach (live[key]) begin
        flit_record flit;
        flit = live[key];
        if (flit.candidate)
          discard_log[flit.egress].add(cycle, 1'b0);
        gone[key] = flit.uid;
        lost_total++;
      end
      live.delete();
      foreach (order[k]) begin
        flit_fifo fifo;
        fifo = order[k];
        fifo.items.delete();
      end
      foreach (open_flit[j]) begin
        open_flit[j] = null;
        open_beat[j] = 0;
        late_starts[j] = 0;
      end
      foreach (pending[i]) begin
        pending[i] = 0;
        held[i] = 0;
      end
    endfunction

    function void core_reset_release();
      core_in_reset = 1'b0;
      core_reset_end = cycle;
      exact_after = cycle + 3;
      unsure_from = core_reset_start - 3;
      unsure_until = cycle + RESET_SPAN;
    endfunction

    // Cfg reset asserted: registers return to reset values from cfg cycle 3,
    // and the core sees that one edge later
    function void cfg_reset_assert(longint first_edge);
      cfg_in_reset = 1'b1;
      foreach (rx_log[i]) begin
        rx_log[i].clear();
        tx_log[i].clear();
        discard_log[i].clear();
      end
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (port_enable.value[NUM_PORTS + j])
          disable_effect[j] = first_edge + 5 + CONFIG_DELAY;
        late_starts[j] = 0;
        egress_off[j] = 1'b1;
        egress_off_until[j] = -1;
        mark_candidates(j, 1'b1);
      end
      foreach (live[key])
        if (live[key].candidate)
          live[key].count_unsure = 1'b1;
      for (int b = 0; b < 2 * NUM_PORTS; b++)
        if (port_enable.value[b])
          enable_changed[b] = cycle;
      enable_previous = enable_seen_now();
      enable_seen_from = first_edge + 5;
      port_enable.reset_to(0);
      foreach (credit_limit[i]) begin
        limit_previous[i] = limit_seen(i, cycle);
        limit_seen_from[i] = first_edge + 5;
        credits_due[i] = 0;
        credit_limit[i].reset_to(SLOTS);
      end
    endfunction

    function void cfg_reset_release();
      cfg_in_reset = 1'b0;
      unsure_from = cycle - 2 * RESET_SPAN;
      if (unsure_until < cycle + RESET_SPAN)
        unsure_until = cycle + RESET_SPAN;
    endfunction

    // Flits still waiting that are not discard candidates
    function int waiting();
      int count;
      count = 0;
      foreach (live[key])
        if (!live[key].candidate)
          count++;
      return count;
    endfunction

    // Flits from one ingress to one egress still waiting
    function int waiting_for(int ingress, int egress);
      int count;
      count = 0;
      foreach (live[key])
        if (!live[key].candidate && live[key].ingress == ingress && live[key].egress == egress)
          count++;
      return count;
    endfunction

    function bit egress_idle();
      foreach (open_flit[j])
        if (open_flit[j] != null)
          return 1'b0;
      return 1'b1;
    endfunction

    // Check the quiet state after a drain
    function void quiet_check(logic [NUM_PORTS-1:0] ing_up, logic [NUM_PORTS-1:0] egr_up);
      foreach (live[key]) begin
        flit_record flit;
        flit = live[key];
        if (!flit.candidate)
          error($sformatf("flit %0d from ingress %0d to egress %0d, class %0d, sent at cycle %0d, never left", flit.uid, flit.ingress, flit.egress, flit.sent_class, flit.start_cycle));
      end
      foreach (live[key])
        resolve_discard(live[key]);
      foreach (order[k]) begin
        flit_fifo fifo;
        fifo = order[k];
        fifo.items.delete();
      end
      foreach (open_flit[j])
        if (open_flit[j] != null)
          error($sformatf("egress %0d: flit %0d stopped after beat %0d", j, open_flit[j].uid, open_beat[j] - 1));
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (ing_up[i] !== port_enable.value[i])
          error($sformatf("ingress %0d: ing_up is %b at rest, PORT_ENABLE bit is %b", i, ing_up[i], port_enable.value[i]));
        if (egr_up[i] !== port_enable.value[NUM_PORTS + i])
          error($sformatf("egress %0d: egr_up is %b at rest, PORT_ENABLE bit is %b", i, egr_up[i], port_enable.value[NUM_PORTS + i]));
        if (ing_up[i] === 1'b1 && held[i] < int'(credit_limit[i].value[5:0]))
          error($sformatf("ingress %0d: sender holds %0d credits at rest, CREDIT_LIMIT is %0d", i, held[i], credit_limit[i].value[5:0]));
      end
    endfunction

  endclass

endpackage
