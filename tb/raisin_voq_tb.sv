// Raisin-VOQ testbench

`timescale 1ns / 1ps

module raisin_voq_tb;

  import raisin_voq_ref_pkg::*;

  localparam int MAX_ERRORS = 5;
  localparam longint STALL_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 80000;
  localparam int PERMUTATIONS = 64;
  localparam int HOLD_CYCLES = 1024;
  localparam int HOLD_SERVED = 1300;
  localparam int FLIT_BOUND = 2048;

  // Clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  // Ingress ports
  logic [NUM_PORTS-1:0] ing_valid;
  logic [NUM_PORTS-1:0] ing_sof;
  logic [NUM_PORTS-1:0][127:0] ing_data;
  logic [NUM_PORTS-1:0][2:0] ing_egress;
  logic [NUM_PORTS-1:0][1:0] ing_class;
  wire [NUM_PORTS-1:0] ing_credit;
  wire [NUM_PORTS-1:0] ing_up;

  // Egress ports
  wire [NUM_PORTS-1:0] egr_valid;
  wire [NUM_PORTS-1:0] egr_sof;
  wire [NUM_PORTS-1:0][127:0] egr_data;
  wire [NUM_PORTS-1:0][1:0] egr_class;
  wire [NUM_PORTS-1:0] egr_up;
  logic [NUM_PORTS-1:0] egr_pause;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  // Test
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  raisin_voq dut (.*);

  // Run settings
  string test_name;
  int seed;
  bit prime;
  real period_ns;
  real high_ns;
  real low_ns;
  real offset_ns;
  voq_reference model;
  event step_done;
  longint cycle_now;
  bit cfg_edge;
  bit x_checks;
  bit sva_on;
  longint last_progress;

  // Sender of each ingress port
  flit_record sender_flit[NUM_PORTS];
  int sender_beat[NUM_PORTS];
  request_fifo requests[NUM_PORTS];
  bit auto_on[NUM_PORTS];
  int auto_left[NUM_PORTS];
  int auto_mode[NUM_PORTS];
  bit [NUM_PORTS-1:0] auto_mask[NUM_PORTS];
  int auto_fixed[NUM_PORTS];
  int auto_sent[NUM_PORTS];
  int gap_percent[NUM_PORTS];
  int idle_percent[NUM_PORTS];
  int stray_percent[NUM_PORTS];
  bit sender_hold[NUM_PORTS];
  int stop_beat[NUM_PORTS];
  int stop_left[NUM_PORTS];
  bit noise;
  int class_weight[4];
  int permutation[PERMUTATIONS][NUM_PORTS];
  int permutation_block;

  // Lanes of the DR3 pattern, in which A streams to Y, B streams to X and A holds a flit for X
  int lane_count;
  int lane_a[NUM_PORTS / 2];
  int lane_b[NUM_PORTS / 2];
  int lane_x[NUM_PORTS / 2];
  int lane_y[NUM_PORTS / 2];
  int shortest_hold;
  int longest_hold;

  // Egress pause
  int pause_mode[NUM_PORTS];
  bit pause_level[NUM_PORTS];
  int pause_percent[NUM_PORTS];
  int pause_longest[NUM_PORTS];
  int pause_left[NUM_PORTS];
  int edge_hold[NUM_PORTS];
  bit edge_armed[NUM_PORTS];
  int edge_left[NUM_PORTS];
  bit last_beat_now[NUM_PORTS];

  // Resets
  bit core_reset_active;
  longint core_reset_at;
  longint core_release_at;
  bit junk_on;
  int stray_after_reset;
  bit cfg_reset_active;
  int cfg_edges_in_reset;
  int since_release;
  longint third_edge;

  // Measurement window
  bit measuring;
  longint window_cycles;
  int window_ingress[NUM_PORTS];
  int window_egress[NUM_PORTS];
  bit flit_beat[NUM_PORTS];

  // AXI master
  longint cfg_count;
  bit write_busy;
  bit aw_sent;
  bit w_sent;
  bit b_risen;
  int write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int aw_wait;
  int w_wait;
  int b_delay;
  int b_wait;
  longint aw_cycle;
  longint w_cycle;
  longint b_rise_core;
  bit read_busy;
  bit ar_sent;
  bit r_risen;
  int read_address;
  int r_delay;
  int r_wait;
  longint ar_cycle;
  longint ar_core;
  logic [31:0] read_value;
  logic [31:0] r_first;
  bit read_check_on;

  // Clocks
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    offset_ns = real'(period_ps / 4) / 1000.0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // Step once per core cycle, a quarter period after the edge
  always @(posedge core_clk) begin
    #(offset_ns);
    step();
    ->step_done;
  end

  task automatic step();
    model.tick();
    cycle_now = model.cycle;
    cfg_edge = (cfg_clk === 1'b1);
    drive_ingress();
    sample_outputs();
    drive_pause();
    if (cfg_edge)
      axi_drive();
    else
      axi_sample();
    measure();
    watch();
  endtask

  // Ingress drivers

  function automatic bit [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int pick_class();
    int total;
    int roll;
    total = class_weight[0] + class_weight[1] + class_weight[2] + class_weight[3];
    roll = $urandom_range(total - 1);
    for (int c = 0; c < 4; c++) begin
      if (roll < class_weight[c])
        return c;
      roll -= class_weight[c];
    end
    return 0;
  endfunction

  function automatic int pick_egress(int port);
    int choices[$];
    case (auto_mode[port])
      1: return permutation[(auto_sent[port] / permutation_block) % PERMUTATIONS][port];
      2: return auto_fixed[port];
      default: begin
        for (int j = 0; j < NUM_PORTS; j++)
          if (auto_mask[port][j])
            choices.push_back(j);
        if (choices.size() == 0)
          return 0;
        return choices[$urandom_range(choices.size() - 1)];
      end
    endcase
  endfunction

  // Start a flit if the sender may
  function automatic void try_start(int port);
    int egress;
    int flit_class;
    bit force_start;
    bit from_spec;
    request_fifo fifo;
    flit_request request;
    fifo = requests[port];
    from_spec = fifo.items.size() > 0;
    if (!from_spec && !(auto_on[port] && auto_left[port] != 0))
      return;
    force_start = from_spec && fifo.items[0].force_start;
    if (!force_start) begin
      if (sender_hold[port] || model.held[port] <= 0 || !model.up_before[port])
        return;
      if (idle_percent[port] > 0 && $urandom_range(99) < idle_percent[port])
        return;
    end
    if (from_spec) begin
      request = fifo.items.pop_front();
      egress = request.egress;
      flit_class = request.flit_class;
    end else begin
      egress = pick_egress(port);
      flit_class = pick_class();
      auto_sent[port]++;
      if (auto_left[port] > 0)
        auto_left[port]--;
    end
    sender_flit[port] = model.new_flit(port, egress, flit_class, force_start);
    sender_beat[port] = 0;
    if (from_spec)
      request.started = sender_flit[port];
  endfunction

  task automatic drive_ingress();
    for (int i = 0; i < NUM_PORTS; i++) begin
      flit_record flit;

      // Drive idle inputs
      flit_beat[i] = 1'b0;
      ing_valid[i] = 1'b0;
      ing_sof[i] = noise ? 1'($urandom) : 1'b0;
      ing_data[i] = noise ? random128() : '0;
      ing_egress[i] = noise ? 3'($urandom) : 3'd0;
      ing_class[i] = noise ? 2'($urandom) : 2'd0;

      // Drive junk while the core is in reset
      if (core_reset_active) begin
        if (junk_on) begin
          ing_valid[i] = 1'($urandom);
          ing_sof[i] = 1'($urandom);
          ing_data[i] = random128();
          ing_egress[i] = 3'($urandom);
          ing_class[i] = 2'($urandom);
        end
        continue;
      end

      // Send a beat outside a flit, which the block drops
      if (sender_flit[i] == null && ((stray_after_reset > 0 && model.held[i] == 0) || (stray_percent[i] > 0 && $urandom_range(99) < stray_percent[i]))) begin
        ing_valid[i] = 1'b1;
        ing_sof[i] = 1'b0;
        ing_data[i] = random128();
        continue;
      end

      if (sender_flit[i] == null)
        try_start(i);
      flit = sender_flit[i];
      if (flit == null)
        continue;

      // Stop after a set beat for a set time
      if (sender_beat[i] == stop_beat[i] + 1 && stop_left[i] > 0) begin
        stop_left[i]--;
        continue;
      end

      // Leave a gap inside a flit
      if (sender_beat[i] > 0 && gap_percent[i] > 0 && $urandom_range(99) < gap_percent[i])
        continue;

      ing_valid[i] = 1'b1;
      flit_beat[i] = 1'b1;
      ing_data[i] = model.beat_data(flit, sender_beat[i]);
      if (sender_beat[i] == 0) begin
        ing_sof[i] = 1'b1;
        ing_egress[i] = 3'(flit.egress);
        ing_class[i] = 2'(flit.sent_class);
      end else if (!noise) begin
        ing_sof[i] = 1'b0;
      end
      model.ingress_beat(flit, sender_beat[i]);
      sender_beat[i]++;
      if (sender_beat[i] == BEATS_PER_FLIT)
        sender_flit[i] = null;
    end
    if (stray_after_reset > 0)
      stray_after_reset--;
  endtask

  // Output sampling

  task automatic sample_outputs();
    // Check for unknown control outputs
    if (x_checks) begin
      if ($isunknown({ing_credit, ing_up, egr_valid, egr_sof, egr_up}))
        model.error($sformatf("unknown flit control output: ing_credit %b ing_up %b egr_valid %b egr_sof %b egr_up %b", ing_credit, ing_up, egr_valid, egr_sof, egr_up));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        model.error("unknown AXI control output");
    end

    // Check the outputs from cycle 4 of a core reset to cycle 3 after it
    if ((core_reset_active && cycle_now >= core_reset_at + RESET_SPAN) || (!core_reset_active && cycle_now <= core_release_at + 3)) begin
      if (ing_credit !== '0 || ing_up !== '0 || egr_valid !== '0 || egr_up !== '0)
        model.error($sformatf("core reset: ing_credit %b ing_up %b egr_valid %b egr_up %b, expected all low", ing_credit, ing_up, egr_valid, egr_up));
    end
    if (core_reset_active && cycle_now == core_reset_at + RESET_SPAN)
      model.core_reset_clear();
    if (!core_reset_active || cycle_now < core_reset_at + RESET_SPAN) begin
      for (int j = 0; j < NUM_PORTS; j++) begin
        bit was_open;
        was_open = model.open_flit[j] != null;
        model.egress_sample(j, egr_valid[j], egr_sof[j], egr_data[j], egr_class[j], egr_up[j]);
        last_beat_now[j] = (egr_valid[j] === 1'b1) && model.open_flit[j] == null && (was_open || egr_sof[j] === 1'b1);
        if (egr_valid[j] === 1'b1)
          last_progress = cycle_now;
      end
    end

    // Check credits and port state
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (model.trace && (ing_up[i] === 1'b1) != model.up_before[i])
        progress($sformatf("ingress %0d: ing_up %b", i, ing_up[i]));
      model.ingress_sample(i, ing_credit[i], ing_up[i]);
    end
    model.port_sample(ing_up, egr_up, egr_valid);
  endtask

  // Egress pause

  task automatic drive_pause();
    for (int j = 0; j < NUM_PORTS; j++) begin
      bit level;
      case (pause_mode[j])
        1: level = pause_level[j];
        2: begin
          if (pause_left[j] == 0 && $urandom_range(99) < pause_percent[j])
            pause_left[j] = $urandom_range(pause_longest[j], 1);
          level = pause_left[j] > 0;
          if (pause_left[j] > 0)
            pause_left[j]--;
        end
        default: level = 1'b0;
      endcase

      // Pause in the cycle of a flit's last beat
      if (edge_armed[j] && last_beat_now[j]) begin
        edge_armed[j] = 1'b0;
        edge_left[j] = edge_hold[j];
      end
      if (edge_left[j] > 0) begin
        level = 1'b1;
        edge_left[j]--;
      end

      egr_pause[j] = level;
      model.pause_before[j] = level;
    end
  endtask

  // AXI4-Lite master. Outputs are sampled and valids driven a quarter core
  // period after each cfg_clk edge. Handshakes are judged one core cycle
  // later, when every input of that cfg cycle has settled.

  task automatic axi_drive();
    cfg_count++;
    if (cfg_rst_n !== 1'b1) begin
      since_release = 0;
      cfg_edges_in_reset++;
    end else if (since_release < 1000) begin
      since_release++;
    end

    // Check the outputs in and just after a cfg reset
    if ((cfg_rst_n !== 1'b1 && cfg_edges_in_reset >= 3) || (since_release >= 1 && since_release <= 2)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        model.error($sformatf("cfg reset: AWREADY %b WREADY %b ARREADY %b BVALID %b RVALID %b, expected all low", s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    if (since_release == 3)
      third_edge = cfg_count;
    if (since_release == 3 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
      model.error($sformatf("third cfg_clk edge after cfg reset: AWREADY %b WREADY %b ARREADY %b, expected high so that handshakes complete at the fourth", s_axi_awready, s_axi_wready, s_axi_arready));

    // Check the handshake rules
    if (since_release >= 3 && model.checking) begin
      if (s_axi_awready !== !(write_busy && aw_sent))
        model.error($sformatf("AWREADY is %b with AW held or B pending %b", s_axi_awready, write_busy && aw_sent));
      if (s_axi_wready !== !(write_busy && w_sent))
        model.error($sformatf("WREADY is %b with W held or B pending %b", s_axi_wready, write_busy && w_sent));
      if (s_axi_arready !== !(read_busy && ar_sent))
        model.error($sformatf("ARREADY is %b with R pending %b", s_axi_arready, read_busy && ar_sent));
      if (!(write_busy && aw_sent && w_sent) || cfg_count < (aw_cycle > w_cycle ? aw_cycle : w_cycle) + 2) begin
        if (s_axi_bvalid !== 1'b0)
          model.error("BVALID high before the cycle after both AW and W are held");
      end else if (s_axi_bvalid !== 1'b1) begin
        model.error($sformatf("BVALID low %0d cfg cycles after the later of the AW and W handshakes", cfg_count - (aw_cycle > w_cycle ? aw_cycle : w_cycle)));
      end
      if (!(read_busy && ar_sent)) begin
        if (s_axi_rvalid !== 1'b0)
          model.error("RVALID high without a read");
      end else if (s_axi_rvalid !== 1'b1) begin
        model.error($sformatf("RVALID low %0d cfg cycles after the AR handshake", cfg_count - ar_cycle));
      end else if (r_risen && s_axi_rdata !== r_first) begin
        model.error("RDATA changed while RVALID waited for RREADY");
      end
    end
    if (s_axi_rvalid === 1'b1 && !r_risen) begin
      r_risen = 1'b1;
      r_first = s_axi_rdata;
    end

    // Note a write that took effect at this edge, seen by the core next cycle
    if (write_busy && aw_sent && w_sent && s_axi_bvalid === 1'b1 && !b_risen) begin
      b_risen = 1'b1;
      b_rise_core = cycle_now;
      if (model.trace)
        progress($sformatf("write of %h to 0x%03h takes effect", write_data, write_address));
      model.write_done(write_address, write_data, write_strobe, aw_cycle > w_cycle ? aw_cycle : w_cycle, cycle_now + 1);
    end

    // Drive the write channel
    if (aw_wait > 0)
      aw_wait--;
    if (w_wait > 0)
      w_wait--;
    s_axi_awvalid = write_busy && !aw_sent && aw_wait == 0;
    s_axi_wvalid = write_busy && !w_sent && w_wait == 0;
    s_axi_awaddr = s_axi_awvalid ? 12'(write_address) : (noise ? 12'($urandom) : 12'd0);
    s_axi_wdata = s_axi_wvalid ? write_data : (noise ? $urandom : 32'd0);
    s_axi_wstrb = s_axi_wvalid ? write_strobe : (noise ? 4'($urandom) : 4'd0);
    if (s_axi_bvalid === 1'b1 && b_wait > 0)
      b_wait--;
    s_axi_bready = (b_wait == 0);

    // Drive the read channel
    s_axi_arvalid = read_busy && !ar_sent;
    s_axi_araddr = s_axi_arvalid ? 12'(read_address) : (noise ? 12'($urandom) : 12'd0);
    if (s_axi_rvalid === 1'b1 && r_wait > 0)
      r_wait--;
    s_axi_rready = (r_wait == 0);
  endtask

  task automatic axi_sample();
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_sent = 1'b1;
      aw_cycle = cfg_count;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      w_sent = 1'b1;
      w_cycle = cfg_count;
    end
    if (write_busy && aw_sent && w_sent && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (s_axi_bresp !== 2'b00)
        model.error($sformatf("BRESP %b for a write to 0x%03h", s_axi_bresp, write_address));
      write_busy = 1'b0;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_sent = 1'b1;
      ar_cycle = cfg_count;
      ar_core = cycle_now;
    end
    if (read_busy && ar_sent && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (s_axi_rresp !== 2'b00)
        model.error($sformatf("RRESP %b for a read of 0x%03h", s_axi_rresp, read_address));
      read_value = s_axi_rdata;
      if (read_check_on)
        model.read_check(read_address, s_axi_rdata, ar_cycle, ar_core);
      read_busy = 1'b0;
    end
  endtask

  task automatic axi_write(int address, bit [31:0] data, bit [3:0] strobe = 4'hf, int aw_delay = 0, int w_delay = 0, int response_delay = 0);
    while (write_busy)
      @(step_done);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    aw_wait = aw_delay;
    w_wait = w_delay;
    b_wait = response_delay;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    b_risen = 1'b0;
    model.write_issue(address, data, strobe);
    write_busy = 1'b1;
    while (write_busy)
      @(step_done);
  endtask

  task automatic axi_read(int address, output logic [31:0] data, input bit check = 1'b1, input int response_delay = 0);
    while (read_busy)
      @(step_done);
    read_address = address;
    read_check_on = check;
    r_wait = response_delay;
    ar_sent = 1'b0;
    r_risen = 1'b0;
    read_busy = 1'b1;
    while (read_busy)
      @(step_done);
    data = read_value;
  endtask

  task automatic axi_check(int address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  // Measurement and watchdog

  task automatic measure();
    if (!measuring)
      return;
    window_cycles++;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (flit_beat[p])
        window_ingress[p]++;
      if (egr_valid[p] === 1'b1)
        window_egress[p]++;
    end
  endtask

  task automatic watch();
    if (model.error_count >= MAX_ERRORS)
      finish_run();
    if (cycle_now > CYCLE_LIMIT) begin
      model.error($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (cycle_now % 256 == 0 && cycle_now - last_progress > STALL_LIMIT && model.waiting() > 0) begin
      model.error($sformatf("watchdog: no egress beat for %0d cycles with %0d flits waiting", cycle_now - last_progress, model.waiting()));
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("[%0d] %s: %0d flits stored, %0d delivered, %0d discarded, %0d lost to resets", cycle_now, test_name, model.stored_total, model.delivered_total, model.discarded_total, model.lost_total);
    if (model.error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.error_count);
      $error("BENCH FAIL: %s", model.first_error);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Helpers for the runs

  task automatic wait_cycles(int count);
    repeat (count)
      @(step_done);
  endtask

  function automatic void progress(string message);
    $display("[%0d] %s", cycle_now, message);
  endfunction

  function automatic void sender_defaults();
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b0;
      auto_left[i] = -1;
      auto_mode[i] = 0;
      auto_mask[i] = '1;
      auto_fixed[i] = i;
      gap_percent[i] = 0;
      idle_percent[i] = 0;
      stray_percent[i] = 0;
      sender_hold[i] = 1'b0;
      stop_beat[i] = -1;
      stop_left[i] = 0;
    end
    class_weight[0] = 50;
    class_weight[1] = 25;
    class_weight[2] = 25;
    class_weight[3] = 0;
  endfunction

  function automatic void pause_defaults();
    for (int j = 0; j < NUM_PORTS; j++) begin
      pause_mode[j] = 0;
      pause_level[j] = 1'b0;
      pause_left[j] = 0;
      pause_percent[j] = 0;
      pause_longest[j] = 1;
      edge_armed[j] = 1'b0;
      edge_left[j] = 0;
    end
  endfunction

  function automatic void stop_senders();
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b0;
      stray_percent[i] = 0;
    end
  endfunction

  // Queue a flit and return its request, which names the flit once it starts
  function automatic flit_request queue_flit(int port, int egress, int flit_class, bit force_start = 1'b0);
    request_fifo fifo;
    flit_request request;
    request = new;
    request.egress = egress;
    request.flit_class = flit_class;
    request.force_start = force_start;
    request.started = null;
    fifo = requests[port];
    fifo.items.push_back(request);
    return request;
  endfunction

  function automatic void send(int port, int egress, int flit_class, bit force_start = 1'b0);
    void'(queue_flit(port, egress, flit_class, force_start));
  endfunction

  // Send flits from one ingress to one egress at full rate
  function automatic void stream(int port, int egress);
    auto_on[port] = 1'b1;
    auto_mode[port] = 2;
    auto_fixed[port] = egress;
    auto_left[port] = -1;
    gap_percent[port] = 0;
    idle_percent[port] = 0;
  endfunction

  function automatic void hold_pause(int egress, bit level);
    pause_mode[egress] = 1;
    pause_level[egress] = level;
  endfunction

  // Cycles from beat 0 in to beat 0 out of a queued flit, -1 while it waits
  function automatic int flit_wait(flit_request request);
    if (request.started == null || !request.started.delivered)
      return -1;
    return int'(request.started.sof_cycle - request.started.start_cycle);
  endfunction

  function automatic int queued(int port);
    request_fifo fifo;
    fifo = requests[port];
    return fifo.items.size();
  endfunction

  function automatic bit senders_idle();
    for (int i = 0; i < NUM_PORTS; i++) begin
      request_fifo fifo;
      fifo = requests[i];
      if (sender_flit[i] != null || fifo.items.size() > 0 || (auto_on[i] && auto_left[i] != 0))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic set_enable(bit [15:0] enables);
    axi_write(ADDR_PORT_ENABLE, {16'd0, enables});
  endtask

  task automatic set_limit(int port, bit [31:0] value, bit [3:0] strobe = 4'hf);
    axi_write(ADDR_CREDIT_LIMIT + 4 * port, value, strobe);
  endtask

  // Wait until ing_up and egr_up show the enables
  task automatic wait_up(bit [15:0] expected, int timeout = 200);
    int waited;
    waited = 0;
    while ({egr_up, ing_up} !== expected) begin
      @(step_done);
      waited++;
      if (waited > timeout) begin
        model.error($sformatf("egr_up %b ing_up %b after %0d cycles, expected %b", egr_up, ing_up, timeout, expected));
        return;
      end
    end
  endtask

  // Wait until every port that is up holds its full credits
  task automatic wait_credits(int timeout = 200);
    int waited;
    bit full;
    waited = 0;
    do begin
      @(step_done);
      waited++;
      full = 1'b1;
      for (int i = 0; i < NUM_PORTS; i++)
        if (ing_up[i] === 1'b1 && model.held[i] < int'(model.credit_limit[i].value[5:0]))
          full = 1'b0;
      if (waited > timeout) begin
        model.error("credits not returned after the ports came up");
        return;
      end
    end while (!full);
  endtask

  task automatic bring_up(bit [15:0] enables = 16'hffff);
    set_enable(enables);
    wait_up(enables);
    wait_credits();
  endtask

  // Wait until every flit has left or is a discard candidate
  task automatic wait_drain(int timeout = 3000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle_now;
    while (quiet < 100) begin
      @(step_done);
      if (senders_idle() && model.waiting() == 0 && model.egress_idle())
        quiet++;
      else
        quiet = 0;
      if (cycle_now - start > longint'(timeout)) begin
        model.error($sformatf("drain: %0d flits still waiting after %0d cycles", model.waiting(), timeout));
        return;
      end
    end
  endtask

  task automatic read_counters();
    for (int p = 0; p < NUM_PORTS; p++) begin
      axi_check(ADDR_RX_COUNT + 4 * p);
      axi_check(ADDR_TX_COUNT + 4 * p);
      axi_check(ADDR_DISCARD_COUNT + 4 * p);
    end
  endtask

  // Drain, check the rest state and every register
  task automatic settle_and_check(int timeout = 3000);
    stop_senders();
    pause_defaults();
    wait_drain(timeout);
    sender_defaults();
    model.quiet_check(ing_up, egr_up);
    wait_cycles(int'(2 * SETTLE));
    read_counters();
    axi_check(ADDR_PORT_ENABLE);
    axi_check(ADDR_PORT_STATUS);
    for (int p = 0; p < NUM_PORTS; p++)
      axi_check(ADDR_CREDIT_LIMIT + 4 * p);
  endtask

  // Wait until a queued flit has left, and report it if it has not
  task automatic wait_delivered(flit_request request, int timeout, string label);
    longint start;
    start = cycle_now;
    while (request.started == null || !request.started.delivered) begin
      @(step_done);
      if (cycle_now - start > longint'(timeout)) begin
        if (request.started == null)
          model.error($sformatf("%s: flit for egress %0d, class %0d, not started after %0d cycles", label, request.egress, request.flit_class, timeout));
        else
          model.error($sformatf("%s: flit %0d from ingress %0d for egress %0d, class %0d, first beat in cycle %0d, not delivered after %0d cycles", label, request.started.uid, request.started.ingress, request.egress, request.flit_class, request.started.start_cycle, timeout));
        return;
      end
    end
  endtask

  // Wait until an egress shows a given beat of a queued flit
  task automatic wait_beat(int egress, flit_request request, int beat, int timeout, string label);
    longint start;
    start = cycle_now;
    while (!(request.started != null && model.open_flit[egress] == request.started && model.open_beat[egress] == beat + 1)) begin
      @(step_done);
      if (cycle_now - start > longint'(timeout)) begin
        model.error($sformatf("%s: beat %0d of the flit for egress %0d not seen within %0d cycles", label, beat, egress, timeout));
        return;
      end
    end
  endtask

  function automatic void start_window();
    measuring = 1'b1;
    window_cycles = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      window_ingress[p] = 0;
      window_egress[p] = 0;
    end
  endfunction

  // Cycles per flit of the slowest port and direction in a set
  function automatic real window_figure(bit [NUM_PORTS-1:0] ingress_set, bit [NUM_PORTS-1:0] egress_set);
    int worst;
    worst = int'(window_cycles);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (ingress_set[p] && window_ingress[p] < worst)
        worst = window_ingress[p];
      if (egress_set[p] && window_egress[p] < worst)
        worst = window_egress[p];
    end
    if (worst == 0)
      return 1.0e9;
    return 16.0 * real'(window_cycles) / real'(worst);
  endfunction

  function automatic void print_window();
    string line;
    line = $sformatf("window of %0d cycles, beats in:", window_cycles);
    for (int p = 0; p < NUM_PORTS; p++)
      line = {line, $sformatf(" %0d", window_ingress[p])};
    line = {line, ", out:"};
    for (int p = 0; p < NUM_PORTS; p++)
      line = {line, $sformatf(" %0d", window_egress[p])};
    progress(line);
  endfunction

  function automatic void make_permutations();
    for (int k = 0; k < PERMUTATIONS; k++) begin
      int order[$];
      for (int p = 0; p < NUM_PORTS; p++)
        order.push_back(p);
      order.shuffle();
      for (int p = 0; p < NUM_PORTS; p++)
        permutation[k][p] = order[p];
    end
  endfunction

  // Resets

  task automatic core_reset(int length, int release_phase);
    progress($sformatf("core reset for %0d cycles", length));
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_at = cycle_now;
    model.core_reset_assert();
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (sender_flit[i] != null)
        model.abandon_sender(i);
      sender_flit[i] = null;
    end
    wait_cycles(int'(RESET_SPAN));
    junk_on = 1'b1;
    wait_cycles(length - int'(RESET_SPAN) - 2);
    junk_on = 1'b0;
    wait_cycles(2);
    while ((cfg_clk === 1'b1) != (release_phase == 0))
      @(step_done);
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_at = cycle_now;
    model.core_reset_release();
    stray_after_reset = 8;
    progress($sformatf("core reset released in phase %0d", release_phase));
  endtask

  // A core reset asserted with the cfg reset is released core_offset cycles
  // before it, or after it when the offset is negative
  task automatic cfg_reset(int length_cfg, int release_phase, bit with_core = 1'b0, int core_offset = 0);
    string which;
    which = with_core ? "cfg and core resets" : "cfg reset";
    progress($sformatf("%s for %0d cfg cycles", which, length_cfg));
    cfg_rst_n = 1'b0;
    cfg_reset_active = 1'b1;
    cfg_edges_in_reset = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    model.cfg_reset_assert(cfg_edge ? cycle_now + 2 : cycle_now + 1);
    if (with_core) begin
      core_rst_n = 1'b0;
      core_reset_active = 1'b1;
      core_reset_at = cycle_now;
      model.core_reset_assert();
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (sender_flit[i] != null)
          model.abandon_sender(i);
        sender_flit[i] = null;
      end
    end
    wait_cycles(2 * length_cfg);
    if (with_core && core_offset > 0) begin
      release_core();
      wait_cycles(core_offset);
    end
    while ((cfg_clk === 1'b1) != (release_phase == 0))
      @(step_done);
    cfg_rst_n = 1'b1;
    cfg_reset_active = 1'b0;
    model.cfg_reset_release();
    progress($sformatf("cfg reset released in phase %0d", release_phase));
    if (with_core && core_offset == 0)
      release_core();
    if (with_core && core_offset < 0)
      fork
        begin
          wait_cycles(-core_offset);
          release_core();
        end
      join_none
  endtask

  task automatic release_core();
    core_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_at = cycle_now;
    model.core_reset_release();
    progress("core reset released");
  endtask

  // Write and read in the first cfg cycle whose handshakes may complete
  task automatic first_access(bit [15:0] enables);
    while (!(since_release == 2 && cfg_edge))
      @(step_done);
    @(step_done);
    fork
      axi_write(ADDR_PORT_ENABLE, {16'd0, enables});
      axi_check(ADDR_ID);
    join
    if (aw_cycle != third_edge || w_cycle != third_edge || ar_cycle != third_edge)
      model.error($sformatf("first access after cfg reset: AW, W and AR handshakes at cfg edges %0d, %0d and %0d after the release, expected 4", aw_cycle - third_edge + 4, w_cycle - third_edge + 4, ar_cycle - third_edge + 4));
    else
      progress("first access after cfg reset: AW, W and AR handshakes at the fourth cfg_clk edge");
  endtask

  // Play the DR3 pattern on every lane and time A's flit for X
  // Y is released 8 cycles before X, so A and Y always enter the matcher while X is mid-flit, and A's
  // request to X is refused until its hold is due. A's flit must then leave after the hold threshold and
  // within a few flit times of it.
  task automatic run_lanes(string label, bit with_completion = 1'b0);
    flit_request watched[NUM_PORTS / 2];
    bit timed[NUM_PORTS / 2];
    int left;

    // Queue backlogs behind paused egress ports
    for (int k = 0; k < lane_count; k++) begin
      hold_pause(lane_x[k], 1'b1);
      hold_pause(lane_y[k], 1'b1);
      stream(lane_a[k], lane_y[k]);
      stream(lane_b[k], lane_x[k]);
      timed[k] = 1'b0;
    end
    wait_cycles(160);

    // Release Y, then X eight cycles later
    for (int k = 0; k < lane_count; k++)
      pause_level[lane_y[k]] = 1'b0;
    wait_cycles(8);
    for (int k = 0; k < lane_count; k++)
      pause_level[lane_x[k]] = 1'b0;
    wait_cycles(96);

    // Give A its flit for X
    for (int k = 0; k < lane_count; k++) begin
      watched[k] = queue_flit(lane_a[k], lane_x[k], CLASS_POSTED);
      if (with_completion)
        send(lane_a[k], lane_x[k], CLASS_COMPLETION);
    end

    // Time each flit for X
    left = lane_count;
    while (left > 0) begin
      @(step_done);
      for (int k = 0; k < lane_count; k++) begin
        int waited;
        if (timed[k] || watched[k].started == null)
          continue;
        waited = flit_wait(watched[k]);
        if (waited < 0 && cycle_now - watched[k].started.start_cycle <= longint'(HOLD_SERVED))
          continue;
        timed[k] = 1'b1;
        left--;
        if (waited < 0) begin
          model.error($sformatf("%s: flit of ingress %0d for egress %0d still waiting after %0d cycles while ingress %0d streams to egress %0d", label, lane_a[k], lane_x[k], HOLD_SERVED, lane_b[k], lane_x[k]));
          continue;
        end
        if (waited < shortest_hold)
          shortest_hold = waited;
        if (waited > longest_hold)
          longest_hold = waited;
        if (waited < HOLD_CYCLES)
          model.error($sformatf("%s: flit of ingress %0d for egress %0d left after %0d cycles, before its request had been refused for %0d", label, lane_a[k], lane_x[k], waited, HOLD_CYCLES));
      end
    end

    // Stop the lanes and let them drain
    for (int k = 0; k < lane_count; k++) begin
      auto_on[lane_a[k]] = 1'b0;
      auto_on[lane_b[k]] = 1'b0;
      pause_mode[lane_x[k]] = 0;
      pause_mode[lane_y[k]] = 0;
    end
    left = 0;
    while (!lanes_drained()) begin
      @(step_done);
      if (++left > 3000) begin
        model.error($sformatf("%s: lanes not drained after 3000 cycles", label));
        break;
      end
    end
  endtask

  function automatic bit lanes_drained();
    for (int k = 0; k < lane_count; k++) begin
      if (sender_flit[lane_a[k]] != null || sender_flit[lane_b[k]] != null || queued(lane_a[k]) > 0)
        return 1'b0;
      if (model.waiting_for(lane_a[k], lane_x[k]) + model.waiting_for(lane_a[k], lane_y[k]) + model.waiting_for(lane_b[k], lane_x[k]) > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Write every register before a power window
  // Registers without reset stay unknown in simulation until traffic writes them, and the power analysis
  // can't count switching behind an unknown value. Slots are taken lowest first, so the second fill frees
  // one slot at egress 0 to put a flit behind slot 31. The random pauses fill the egress queues and leave
  // accepts pending behind stalled reads.
  task automatic prime_registers();
    progress("prime: a completion in every slot, behind paused egress ports");
    for (int j = 0; j < NUM_PORTS; j++)
      hold_pause(j, 1'b1);
    for (int i = 0; i < NUM_PORTS; i++)
      repeat (SLOTS) send(i, (i + 1) % NUM_PORTS, CLASS_COMPLETION);
    while (!senders_idle())
      @(step_done);
    pause_defaults();
    wait_drain();

    progress("prime: a flit in every VOQ and one behind every slot");
    for (int j = 0; j < NUM_PORTS; j++)
      hold_pause(j, 1'b1);
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int e = 0; e < NUM_PORTS; e++)
        for (int c = 0; c < NUM_CLASSES; c++)
          send(i, e, c);
      repeat (SLOTS - NUM_PORTS * NUM_CLASSES + 1) send(i, 1 + i % (NUM_PORTS - 1), CLASS_POSTED);
    end
    for (int i = 0; i < NUM_PORTS; i++)
      while (queued(i) > 1 || sender_flit[i] != null)
        @(step_done);
    pause_level[0] = 1'b0;
    while (!senders_idle())
      @(step_done);
    pause_defaults();
    wait_drain();

    progress("prime: random traffic with random pauses on every egress");
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 0;
      gap_percent[i] = 5;
      pause_mode[i] = 2;
      pause_percent[i] = 8;
      pause_longest[i] = 24;
    end
    wait_cycles(1500);
    settle_and_check();
    for (int i = 0; i < NUM_PORTS; i++)
      auto_sent[i] = 0;
  endtask

  // Runs

  task automatic run_workload();
    real figure;
    bit opened;
    int ingress_before[NUM_PORTS];
    int egress_before[NUM_PORTS];
    progress("workload: every port at full rate, egress permutation every 4 flits");
    bring_up();
    if (prime)
      prime_registers();
    for (int p = 0; p < NUM_PORTS; p++) begin
      ingress_before[p] = model.ingress_flits[p];
      egress_before[p] = model.egress_flits[p];
    end
    make_permutations();
    permutation_block = 4;
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 1;
      auto_left[i] = 120;
      sender_hold[i] = 1'b1;
    end
    @(step_done);
    for (int i = 0; i < NUM_PORTS; i++)
      sender_hold[i] = 1'b0;

    // Open the window when every port has moved 8 flits each way
    opened = 1'b0;
    while (!opened) begin
      @(step_done);
      opened = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (model.ingress_flits[p] - ingress_before[p] < 8 || model.egress_flits[p] - egress_before[p] < 8)
          opened = 1'b0;
    end
    start_window();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));

    // Close it when the first sender has sent its last flit
    while (measuring) begin
      @(step_done);
      for (int p = 0; p < NUM_PORTS; p++)
        if (auto_left[p] == 0 && sender_flit[p] == null)
          measuring = 1'b0;
    end
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    print_window();
    figure = window_figure('1, '1);
    $display("FIGURE cycles_per_flit %0.2f", figure);
    settle_and_check();
  endtask

  task automatic run_latency();
    progress("latency: single flits through an idle switch");
    bring_up();
    model.track_latency = 1'b1;
    for (int n = 0; n < 32; n++) begin
      int ingress;
      int egress;
      ingress = n % NUM_PORTS;
      egress = (ingress + 1 + n / NUM_PORTS * 2) % NUM_PORTS;
      send(ingress, egress, n % 3);
      wait_cycles(1);
      while (model.waiting() > 0 || !model.egress_idle() || !senders_idle())
        @(step_done);
      wait_cycles(8 + n % 3);
    end

    // Time lone flits after idle times of both parities
    // The gates of an idle block are closed, so the write phase that a lone flit meets depends on the flits
    // before it, with a period of at most two, and never on the idle time. A gate left open makes the
    // latency follow the parity of the idle time instead.
    progress("latency: lone flits after idle times of both parities");
    for (int ingress = 0; ingress < NUM_PORTS; ingress++) begin
      flit_request lone[4];
      int waited[4];
      for (int n = 0; n < 4; n++) begin
        wait_cycles(20 + n);
        if (n == 3)
          while ((cycle_now + 1 - lone[1].started.start_cycle) % 2 == 0)
            @(step_done);
        lone[n] = queue_flit(ingress, (ingress + 3) % NUM_PORTS, CLASS_POSTED);
        wait_cycles(1);
        while (model.waiting() > 0 || !model.egress_idle() || !senders_idle())
          @(step_done);
        waited[n] = flit_wait(lone[n]);
      end
      progress($sformatf("ingress %0d: lone flits took %0d, %0d, %0d and %0d cycles to their first beat out", ingress, waited[0], waited[1], waited[2], waited[3]));
      if ((lone[3].started.start_cycle - lone[1].started.start_cycle) % 2 == 0)
        model.error($sformatf("ingress %0d: lone flits 1 and 3 started an even number of cycles apart", ingress));
      if (waited[3] != waited[1])
        model.error($sformatf("ingress %0d: lone flit took %0d cycles after an idle time of the other parity, %0d before, so its write phase ran while the block was idle", ingress, waited[3], waited[1]));
    end
    model.track_latency = 1'b0;
    progress($sformatf("%0d flits, largest first-beat latency %0d cycles", model.latency_count, model.max_latency));
    $display("FIGURE latency_cycles %0d", model.max_latency);
    if (model.max_latency > 15)
      model.error($sformatf("uncontended latency %0d cycles, more than 15", model.max_latency));
    settle_and_check();
  endtask

  task automatic run_idle();
    int beats_before;
    longint start_ns;
    progress("idle: every port up, no flits");
    bring_up();
    if (prime)
      prime_registers();
    wait_cycles(50);
    beats_before = model.delivered_total;
    start_ns = longint'($realtime);
    $display("FIGURE idle_start_ns %0d", start_ns);
    wait_cycles(2200);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    for (int i = 0; i < NUM_PORTS; i++)
      if (model.held[i] != SLOTS)
        model.error($sformatf("ingress %0d: %0d credits after the idle time, expected 32", i, model.held[i]));
    if (model.delivered_total != beats_before)
      model.error("flits left during the idle time");
    settle_and_check();
  endtask

  task automatic run_pause();
    real figure;
    progress("pause: egress 3 paused for 1500 cycles, others at full rate");
    bring_up();
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 2;
      auto_fixed[i] = (i + 3) % NUM_PORTS;
    end
    wait_cycles(200);
    pause_mode[3] = 1;
    pause_level[3] = 1'b1;
    wait_cycles(300);
    start_window();
    wait_cycles(1000);
    measuring = 1'b0;
    print_window();
    figure = window_figure(8'b1111_1110, 8'b1111_0111);
    progress($sformatf("other ports during the pause: %0.2f cycles per flit", figure));
    if (figure > 16.5)
      model.error($sformatf("ports not behind the paused egress slowed to %0.2f cycles per flit", figure));
    wait_cycles(200);
    pause_mode[3] = 0;
    wait_cycles(300);
    settle_and_check();

    progress("pause: random traffic with random pauses on every egress");
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 0;
      gap_percent[i] = 5;
      pause_mode[i] = 2;
      pause_percent[i] = 8;
      pause_longest[i] = 24;
    end
    wait_cycles(1500);
    settle_and_check();

    progress("pause: egress 0 paused for 50 cycles at each beat of a flit with the next one behind it");
    for (int beat = 0; beat < BEATS_PER_FLIT - 1; beat++) begin
      flit_request first;
      flit_request second;
      first = queue_flit(0, 0, CLASS_POSTED);
      second = queue_flit(0, 0, CLASS_POSTED);
      wait_beat(0, first, beat, 400, "pause at a beat");
      hold_pause(0, 1'b1);
      wait_cycles(50);
      pause_level[0] = 1'b0;
      wait_delivered(second, 400, "pause at a beat");
    end
    settle_and_check();

    progress("pause: a freed slot refilled while beats of its previous flit wait behind a paused egress");
    hold_pause(2, 1'b1);
    repeat (SLOTS - 1) send(0, 2, CLASS_POSTED);
    while (queued(0) > 0 || sender_flit[0] != null)
      @(step_done);
    stream(3, 1);
    for (int beat = 0; beat < BEATS_PER_FLIT - 1; beat++) begin
      flit_request first;
      flit_request refill;
      flit_request next;

      // Pause egress 0 inside the only flit not held for egress 2, so the refill can take its slot
      first = queue_flit(0, 0, CLASS_POSTED);
      refill = queue_flit(0, 1, CLASS_POSTED);
      next = queue_flit(0, 0, CLASS_POSTED);
      wait_beat(0, first, beat, 600, "pause refill");
      hold_pause(0, 1'b1);

      // Check that egress 1 keeps full rate meanwhile
      wait_cycles(32);
      start_window();
      wait_cycles(128);
      measuring = 1'b0;
      figure = window_figure('0, 8'b0000_0010);
      if (figure > 16.5)
        model.error($sformatf("pause refill: egress 1 at %0.2f cycles per flit while egress 0 was paused at beat %0d of a flit from ingress 0", figure, beat + 1));
      pause_level[0] = 1'b0;
      wait_delivered(refill, 600, "pause refill");
      wait_delivered(next, 600, "pause refill");
    end
    progress("pause: every refill and following flit delivered whole");
    settle_and_check();

    progress("pause: the sender stops for 30 cycles inside a flit cut through to an idle egress");
    for (int k = 0; k < 7; k++) begin
      flit_request cut;
      stop_beat[0] = 2 * k + 1;
      stop_left[0] = 30;
      cut = queue_flit(0, 4, CLASS_POSTED);
      wait_delivered(cut, 200, "pause cut-through");
    end
    settle_and_check();
  endtask

  task automatic run_ordering();
    progress("ordering: completions behind posted flits, more than 128 posted between completions");
    bring_up();

    // Queue flits from ingress 0 to egress 1 whose posted counts wrap
    send(0, 1, CLASS_COMPLETION);
    repeat (130) send(0, 1, CLASS_POSTED);
    send(0, 1, CLASS_COMPLETION);
    send(0, 1, CLASS_NON_POSTED);
    send(0, 1, CLASS_COMPLETION);
    repeat (10) send(0, 1, CLASS_POSTED);
    send(0, 1, CLASS_COMPLETION);
    send(0, 1, 3);
    send(0, 1, CLASS_COMPLETION);

    // Run mixed traffic on ingress 6 and 7
    for (int i = 6; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mask[i] = 8'b1100_1101;
      gap_percent[i] = 10;
      idle_percent[i] = 20;
      class_weight[3] = 5;
    end

    // Play DR3 with A = 2, B = 3, X = 4 and Y = 5, A sending a posted flit and a completion to X
    lane_count = 1;
    lane_a[0] = 2;
    lane_b[0] = 3;
    lane_x[0] = 4;
    lane_y[0] = 5;
    shortest_hold = FLIT_BOUND;
    longest_hold = 0;
    model.wait_bound = FLIT_BOUND;
    model.wait_mask = 8'b0000_0100;
    for (int trial = 0; trial < 4; trial++) begin
      if (trial == 1) begin
        hold_pause(1, 1'b1);
        progress("ordering: egress 1 paused while flits for it queue");
      end
      progress($sformatf("ordering: ingress 2 streams to egress 5 and sends a posted flit and a completion to egress 4, trial %0d", trial));
      run_lanes("ordering", 1'b1);
      if (trial == 2)
        pause_mode[1] = 0;
    end
    progress($sformatf("ordering: posted flits of ingress 2 for egress 4 left %0d to %0d cycles after their first beat", shortest_hold, longest_hold));
    progress($sformatf("ordering: longest wait of ingress 2 flits %0d cycles", model.max_wait));
    settle_and_check(4000);
    model.wait_bound = 0;

    progress("ordering: a completion ahead of a posted backlog waits for no later posted flit");
    class_weight[0] = 100;
    class_weight[1] = 0;
    class_weight[2] = 0;
    for (int round = 0; round < 2; round++) begin
      flit_request first[NUM_PORTS / 2];
      int ingress[NUM_PORTS / 2];
      int egress[NUM_PORTS / 2];
      int longest;

      // Queue a completion, then posted flits that outrun the egress shared with a second port
      for (int k = 0; k < NUM_PORTS / 2; k++) begin
        ingress[k] = 2 * k + round;
        egress[k] = (ingress[k] + 1) % NUM_PORTS;
        hold_pause(egress[k], 1'b1);
        first[k] = queue_flit(ingress[k], egress[k], CLASS_COMPLETION);
        stream(ingress[k], egress[k]);
        stream(2 * k + 1 - round, egress[k]);
      end
      wait_cycles(160);
      for (int k = 0; k < NUM_PORTS / 2; k++)
        pause_level[egress[k]] = 1'b0;
      wait_cycles(600);
      longest = 0;
      for (int k = 0; k < NUM_PORTS / 2; k++) begin
        int waited;
        waited = flit_wait(first[k]);
        if (waited > longest)
          longest = waited;
        if (waited < 0 || waited > 400)
          model.error($sformatf("ordering: completion of ingress %0d for egress %0d still waiting after 400 cycles behind posted flits that arrived after it", ingress[k], egress[k]));
      end
      progress($sformatf("ordering: completions ahead of posted backlogs left within %0d cycles, round %0d", longest, round));
      stop_senders();
      pause_defaults();
      wait_drain();
    end
    settle_and_check();

    progress("ordering: two posted flits back to back behind egress 0, released in each cycle of a 40-cycle window");
    for (int offset = 0; offset < 40; offset++) begin
      flit_request first;
      flit_request second;
      hold_pause(0, 1'b1);
      first = queue_flit(0, 0, CLASS_POSTED);
      second = queue_flit(0, 0, CLASS_POSTED);
      while (first.started == null)
        @(step_done);
      wait_cycles(offset);
      pause_level[0] = 1'b0;
      wait_delivered(second, 300, "ordering release");
    end
    settle_and_check();

    progress("ordering: all ports, all classes, gaps, pauses and noise");
    noise = 1'b1;
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 0;
      auto_mask[i] = '1;
      gap_percent[i] = 10;
      idle_percent[i] = 10;
      stray_percent[i] = 3;
      pause_mode[i] = 2;
      pause_percent[i] = 5;
      pause_longest[i] = 30;
    end
    class_weight[0] = 40;
    class_weight[1] = 20;
    class_weight[2] = 35;
    class_weight[3] = 5;
    wait_cycles(1200);
    settle_and_check();
    noise = 1'b0;
  endtask

  task automatic run_enables();
    logic [31:0] data;
    progress("enables: ingress ports disabled and enabled mid-flit");
    bring_up();
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 2;
      auto_fixed[i] = (i + 1) % NUM_PORTS;
      gap_percent[i] = (i < 4) ? 0 : 15;
    end
    for (int round = 0; round < 4; round++) begin
      wait_cycles(40 + $urandom_range(15));
      set_enable(16'hff00);
      wait_up(16'hff00, 100);
      wait_cycles($urandom_range(20, 2));
      set_enable(16'hffff);
      wait_up(16'hffff, 100);
    end
    wait_cycles(60);
    progress($sformatf("enables: %0d flits started in the first cycle with ing_up low", model.first_low_starts));
    settle_and_check();

    progress("enables: a flit started after ing_up fell is stored and delivered");
    set_enable(16'hfffd);
    wait_up(16'hfffd);
    send(1, 6, CLASS_POSTED, 1'b1);
    wait_cycles(60);
    set_enable(16'hffff);
    settle_and_check();

    progress("enables: egress 4 disabled under load with a pending connection");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        auto_on[i] = 1'b1;
        auto_mode[i] = 2;
        auto_fixed[i] = (i == 2 || i == 3) ? 4 : (i + 5) % NUM_PORTS;
        if (auto_fixed[i] == 4 && i != 2 && i != 3)
          auto_fixed[i] = 7;
        gap_percent[i] = 0;
      end
      wait_cycles(80 + round * 5 + $urandom_range(7));
      set_enable(16'hefff);
      wait_cycles(40);
      auto_fixed[2] = 6;
      auto_fixed[3] = 0;
      wait_up(16'hefff, 300);
      wait_cycles(60);
      set_enable(16'hffff);
      auto_fixed[2] = 4;
      auto_fixed[3] = 4;
      wait_cycles(60);
    end
    progress($sformatf("enables: up to %0d flits started on egress 4 after its disable took effect", model.most_late_starts));
    settle_and_check();

    progress("enables: ingress 2 enabled again with 12 slots full");
    pause_mode[6] = 1;
    pause_level[6] = 1'b1;
    repeat (12) send(2, 6, CLASS_POSTED);
    wait_cycles(300);
    set_enable(16'hfffb);
    wait_up(16'hfffb);
    wait_cycles(10);
    set_enable(16'hffff);
    wait_up(16'hffff);
    wait_cycles(60);
    progress($sformatf("ingress 2 holds %0d credits with 12 slots full", model.held[2]));
    if (model.held[2] < 20)
      model.error($sformatf("ingress 2: %0d credits returned with 12 of 32 slots full, expected 20", model.held[2]));
    pause_mode[6] = 0;
    settle_and_check();

    progress("enables: credit limits changed under traffic, out-of-range writes");
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 0;
      auto_mask[i] = '1;
      gap_percent[i] = 0;
      pause_mode[i] = 2;
      pause_percent[i] = 4;
      pause_longest[i] = 40;
    end
    wait_cycles(100);
    set_limit(1, 4);
    set_limit(2, 1);
    set_limit(3, 16);
    wait_cycles(150);
    set_limit(1, 32);
    set_limit(4, 2);
    set_limit(2, 7);
    wait_cycles(150);
    set_limit(4, 31);
    set_limit(5, 0);
    set_limit(5, 33);
    set_limit(5, 'h3f);
    set_limit(5, 'h41);
    set_limit(5, 'hff);
    set_limit(5, 'h5, 4'b1110);
    set_limit(6, 'h120);
    set_limit(7, 'h103);
    wait_cycles(150);
    settle_and_check();
    for (int p = 0; p < NUM_PORTS; p++)
      set_limit(p, 32);

    progress("enables: egress 5 disabled with flits from every ingress queued");
    pause_mode[5] = 1;
    pause_level[5] = 1'b1;
    for (int i = 0; i < NUM_PORTS; i++) begin
      repeat (6) send(i, 5, i % 3);
      send(i, (i + 2) % NUM_PORTS == 5 ? 0 : (i + 2) % NUM_PORTS, CLASS_POSTED);
    end
    wait_cycles(300);
    set_enable(16'hdfff);
    wait_cycles(20);
    pause_mode[5] = 0;
    wait_up(16'hdfff, 500);
    settle_and_check();
    progress($sformatf("egress 5: %0d flits discarded so far", model.discarded_total));
    set_enable(16'hffff);
    wait_up(16'hffff);
    repeat (3) send(0, 5, CLASS_POSTED);
    settle_and_check();

    progress("enables: every egress disabled and enabled mid-flit");
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 2;
      auto_fixed[i] = (i + 3) % NUM_PORTS;
    end
    for (int round = 0; round < 3; round++) begin
      wait_cycles(50 + $urandom_range(15));
      set_enable(16'h00ff);
      wait_cycles(30 + $urandom_range(10));
      set_enable(16'hffff);
    end
    axi_read(ADDR_PORT_ENABLE, data);
    settle_and_check();

    progress("enables: ingress 0 disabled at each beat of a flit in a back-to-back stream");
    stream(0, 2);
    for (int beat = 0; beat < BEATS_PER_FLIT; beat++) begin
      while (sender_beat[0] != (beat == 0 ? BEATS_PER_FLIT : beat))
        @(step_done);
      set_enable(16'hfffe);
      wait_up(16'hfffe, 100);
      set_enable(16'hffff);
      wait_up(16'hffff, 100);
    end
    progress($sformatf("enables: %0d flits started in the first cycle with ing_up low so far", model.first_low_starts));
    settle_and_check();

    progress("enables: ingress 0 with all 32 slots full, disabled and enabled, its limit lowered and raised under traffic");
    hold_pause(0, 1'b1);
    repeat (SLOTS) send(0, 0, CLASS_POSTED);
    while (queued(0) > 0 || sender_flit[0] != null)
      @(step_done);
    set_enable(16'hfffe);
    wait_up(16'hfffe);
    set_enable(16'hffff);
    wait_up(16'hffff);
    wait_cycles(20);
    stream(0, 0);
    pause_level[0] = 1'b0;
    set_limit(0, 3);
    wait_cycles(120);
    set_limit(0, 32);
    wait_cycles(120);
    set_limit(0, 1);
    wait_cycles(120);
    set_limit(0, 32);
    wait_cycles(120);
    settle_and_check();

    progress("enables: egress 1 disabled in each cycle of a 40-cycle window around a match from ingress 0");
    for (int round = 0; round < 80; round++) begin
      flit_request first;
      first = queue_flit(0, 1, CLASS_POSTED);
      if (round >= 40)
        send(0, 1, CLASS_POSTED);
      while (first.started == null)
        @(step_done);
      wait_cycles(round % 40);
      set_enable(16'hfdff);
      wait_up(16'hfdff, 300);
      wait_cycles(150);
      set_enable(16'hffff);
      wait_up(16'hffff);
    end
    settle_and_check();

    progress("enables: ingress 0 and 2 discard flits for egress 1, arrivals offset over a 40-cycle window");
    set_enable(16'hfdff);
    wait_up(16'hfdff, 300);
    for (int offset = -20; offset < 20; offset++) begin
      send(offset < 0 ? 2 : 0, 1, CLASS_POSTED);
      wait_cycles(offset < 0 ? -offset : offset);
      send(offset < 0 ? 0 : 2, 1, CLASS_POSTED);
      wait_cycles(200);
    end
    set_enable(16'hffff);
    wait_up(16'hffff);
    settle_and_check();

    progress("enables: a completion and 70 posted flits discarded for egress 1, which then carries new traffic");
    set_enable(16'hfdff);
    wait_up(16'hfdff, 300);
    send(0, 1, CLASS_COMPLETION);
    repeat (70) send(0, 1, CLASS_POSTED);
    while (queued(0) > 0 || sender_flit[0] != null)
      @(step_done);
    wait_cycles(300);
    set_enable(16'hffff);
    wait_up(16'hffff);
    begin
      flit_request posted;
      flit_request completion;
      posted = queue_flit(0, 1, CLASS_POSTED);
      completion = queue_flit(0, 1, CLASS_COMPLETION);
      repeat (4) send(0, 1, CLASS_POSTED);
      wait_delivered(posted, 300, "enables fair discard");
      wait_delivered(completion, 300, "enables fair discard");
    end
    settle_and_check();
  endtask

  task automatic run_matcher();
    real figure;
    progress("matcher: idle ingress ports queued for one busy egress");
    bring_up();
    model.wait_bound = FLIT_BOUND;
    model.wait_mask = '1;

    // Keep ingress 0 backlogged for egress 3 longer than the bound
    hold_pause(3, 1'b1);
    stream(0, 3);
    auto_left[0] = 170;
    wait_cycles(150);
    pause_level[3] = 1'b0;
    for (int n = 0; n < 25; n++) begin
      int ingress;
      ingress = 1 + n % 6;
      wait_cycles($urandom_range(20, 1));
      send(ingress, 3, n % 3);
    end
    while (auto_left[0] != 0)
      @(step_done);
    settle_and_check();
    progress($sformatf("matcher: longest wait %0d cycles", model.max_wait));

    progress("matcher: pairs ending in step against a third port, each ingress and egress pair as A and X");
    shortest_hold = FLIT_BOUND;
    longest_hold = 0;
    lane_count = NUM_PORTS / 2;
    for (int round = 0; round < 2 * NUM_PORTS; round++) begin
      int half;
      int shift;
      half = round / NUM_PORTS;
      shift = round % NUM_PORTS;
      for (int k = 0; k < lane_count; k++) begin
        lane_a[k] = 2 * k + half;
        lane_b[k] = 2 * k + 1 - half;
        lane_x[k] = (lane_a[k] + shift) % NUM_PORTS;
        lane_y[k] = (lane_x[k] + 1) % NUM_PORTS;
      end
      run_lanes("matcher");
    end
    progress($sformatf("matcher: flits of A for X left %0d to %0d cycles after their first beat", shortest_hold, longest_hold));
    settle_and_check();

    progress("matcher: a busy egress does not hold back other traffic of an ingress before the hold is due");
    for (int round = 0; round < NUM_PORTS / 2; round++) begin
      int ingress[2];
      int busy[2];
      int idle[2];
      longint opened;
      for (int lane = 0; lane < 2; lane++) begin
        ingress[lane] = round + 4 * lane;
        busy[lane] = (ingress[lane] + 5) % NUM_PORTS;
        idle[lane] = (ingress[lane] + 6) % NUM_PORTS;

        // Stream three other ports into the busy egress
        for (int n = 1; n <= 3; n++)
          stream((ingress[lane] + n) % NUM_PORTS, busy[lane]);

        // Queue 20 flits for the busy egress ahead of a stream to the idle one
        repeat (20) send(ingress[lane], busy[lane], CLASS_POSTED);
        stream(ingress[lane], idle[lane]);
      end
      opened = cycle_now;
      while (queued(ingress[0]) > 0 || queued(ingress[1]) > 0)
        @(step_done);
      wait_cycles(48);
      start_window();
      wait_cycles(480);
      measuring = 1'b0;
      print_window();
      for (int lane = 0; lane < 2; lane++) begin
        progress($sformatf("ingress %0d to idle egress %0d while queued for busy egress %0d: %0d beats in %0d cycles, ending %0d cycles after the first flit for the busy egress was queued", ingress[lane], idle[lane], busy[lane], window_egress[idle[lane]], window_cycles, cycle_now - opened));
        if (window_egress[idle[lane]] * 2 < window_cycles)
          model.error($sformatf("ingress %0d sent only %0d beats to idle egress %0d in %0d cycles while its request to busy egress %0d waited less than %0d cycles", ingress[lane], window_egress[idle[lane]], idle[lane], window_cycles, busy[lane], HOLD_CYCLES));
      end
      stop_senders();
      wait_drain();
    end
    settle_and_check();
    model.wait_bound = 0;

    progress("matcher: a paused egress does not hold back other traffic of an ingress");
    for (int i = 1; i <= 2; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 2;
      auto_fixed[i] = 5;
    end
    repeat (3) send(0, 5, CLASS_POSTED);
    auto_on[0] = 1'b1;
    auto_mode[0] = 2;
    auto_fixed[0] = 6;
    wait_cycles(1200);
    auto_on[1] = 1'b0;
    auto_on[2] = 1'b0;
    pause_mode[5] = 1;
    pause_level[5] = 1'b1;
    repeat (3) send(0, 5, CLASS_POSTED);
    progress("matcher: egress 5 paused with flits of ingress 0 waiting for it");
    wait_cycles(200);
    start_window();
    wait_cycles(2000);
    measuring = 1'b0;
    print_window();
    figure = window_figure(8'b0000_0001, 8'b0100_0000);
    progress($sformatf("ingress 0 to egress 6 while egress 5 is paused: %0.2f cycles per flit", figure));
    if (figure > 16.5)
      model.error($sformatf("ingress 0 to egress 6 slowed to %0.2f cycles per flit while egress 5 was paused", figure));
    pause_mode[5] = 0;
    settle_and_check();

    progress("matcher: every ingress backlogged for every egress");
    model.wait_bound = FLIT_BOUND;
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 0;
      auto_mask[i] = '1;
    end
    wait_cycles(300);
    start_window();
    wait_cycles(1200);
    measuring = 1'b0;
    print_window();
    progress($sformatf("uniform backlog: %0.2f cycles per flit at the slowest egress", window_figure('0, '1)));
    settle_and_check();
    model.wait_bound = 0;
  endtask

  task automatic mixed_traffic();
    for (int i = 0; i < NUM_PORTS; i++) begin
      auto_on[i] = 1'b1;
      auto_mode[i] = 0;
      auto_mask[i] = '1;
      gap_percent[i] = 5;
      pause_mode[i] = 2;
      pause_percent[i] = 3;
      pause_longest[i] = 20;
    end
  endtask

  task automatic run_reset_core();
    progress("reset_core: core reset alone in mid-traffic");
    bring_up();
    set_limit(3, 5);
    for (int round = 0; round < 4; round++) begin
      mixed_traffic();
      wait_cycles(200 + $urandom_range(40));
      fork
        core_reset(16, round % 2);
        begin
          wait_cycles(8);
          axi_check(ADDR_PORT_ENABLE);
          axi_check(ADDR_PORT_STATUS);
          axi_check(ADDR_CREDIT_LIMIT + 12);
        end
      join
      wait_up(16'hffff, 40);
      wait_cycles(150);
    end
    settle_and_check();
  endtask

  task automatic run_reset_cfg();
    progress("reset_cfg: cfg reset alone in mid-traffic");
    bring_up();
    for (int round = 0; round < 4; round++) begin
      set_limit(round, 3 + round);
      mixed_traffic();
      wait_cycles(200 + $urandom_range(40));
      cfg_reset(8, round % 2);
      first_access(16'hffff);
      wait_up(16'hffff, 100);
      read_counters();
      wait_cycles(150);
    end
    settle_and_check();
  endtask

  task automatic run_reset_both();
    progress("reset_both: core and cfg resets together in mid-traffic");
    bring_up();
    for (int round = 0; round < 4; round++) begin
      int offset;
      offset = (round == 2) ? 3 : (round == 3) ? -5 : 0;
      mixed_traffic();
      wait_cycles(200 + $urandom_range(40));
      cfg_reset(8, round % 2, 1'b1, offset);
      first_access(16'hffff);
      wait_up(16'hffff, 100);
      wait_cycles(150);
    end
    settle_and_check();
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] last;
    int addresses[$];
    progress("axi: reset values and unmapped addresses");
    axi_check(ADDR_ID);
    axi_check(ADDR_PORT_ENABLE);
    axi_check(ADDR_PORT_STATUS);
    for (int p = 0; p < NUM_PORTS; p++)
      axi_check(ADDR_CREDIT_LIMIT + 4 * p);
    read_counters();
    addresses = '{'h00c, 'h030, 'h03c, 'h0a0, 'h0fc, 'h100, 'h404, 'h7f0, 'hffc, 'h0a3};
    foreach (addresses[k]) begin
      axi_write(addresses[k], 32'hffff_ffff);
      axi_check(addresses[k]);
    end
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_PORT_STATUS, 32'hffff);
    axi_write(ADDR_RX_COUNT, 32'h1234);
    axi_write(ADDR_TX_COUNT + 4, 32'h1234);
    axi_write(ADDR_DISCARD_COUNT + 8, 32'h1234);
    axi_check(ADDR_ID);
    axi_check(ADDR_PORT_STATUS);
    read_counters();

    progress("axi: write strobes");
    axi_write(ADDR_PORT_ENABLE, 32'hffff_ffff, 4'b0001);
    axi_check(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'hffff_ff00, 4'b1110);
    axi_check(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0000, 4'b1100);
    axi_check(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0000, 4'b0001);
    axi_check(ADDR_PORT_ENABLE);
    set_limit(0, 32'h0000_0009, 4'b0010);
    axi_check(ADDR_CREDIT_LIMIT);
    set_limit(0, 32'h0000_0009, 4'b0001);
    axi_check(ADDR_CREDIT_LIMIT);
    set_limit(1, 32'hffff_ff11, 4'b1111);
    axi_check(ADDR_CREDIT_LIMIT + 4);
    set_limit(0, 32);
    set_limit(1, 32);

    progress("axi: address bits 1 and 0 ignored");
    axi_write(ADDR_PORT_ENABLE + 2, 32'h0000_0300, 4'b0010);
    axi_check(ADDR_PORT_ENABLE + 1);
    axi_check(ADDR_PORT_ENABLE);
    set_limit(5, 32'd17);
    axi_write(ADDR_CREDIT_LIMIT + 4 * 5 + 3, 32'd9);
    axi_check(ADDR_CREDIT_LIMIT + 4 * 5 + 1);
    axi_check(ADDR_ID + 3);
    axi_check(ADDR_RX_COUNT + 2);
    set_limit(5, 32);
    set_enable(16'h0000);

    progress("axi: read and write in the same cycle");
    fork
      axi_write(ADDR_PORT_ENABLE, 32'h0000_a5a5);
      axi_check(ADDR_PORT_ENABLE);
    join
    axi_check(ADDR_PORT_ENABLE);
    fork
      set_limit(6, 12);
      axi_check(ADDR_CREDIT_LIMIT + 24);
    join
    axi_check(ADDR_CREDIT_LIMIT + 24);
    set_limit(6, 32);

    progress("axi: AW and W apart, late BREADY and RREADY");
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0f0f, 4'hf, 3, 0);
    axi_check(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_f0f0, 4'hf, 0, 4);
    axi_check(ADDR_PORT_ENABLE);
    axi_write(ADDR_PORT_ENABLE, 32'h0000_0000, 4'hf, 1, 1, 5);
    axi_read(ADDR_ID, data, 1'b1, 4);
    fork
      axi_write(ADDR_CREDIT_LIMIT + 8, 32'd20, 4'hf, 2, 0, 2);
      axi_read(ADDR_CREDIT_LIMIT + 8, data, 1'b1, 3);
    join
    axi_check(ADDR_CREDIT_LIMIT + 8);
    set_limit(2, 32);

    progress("axi: counters read while they count");
    bring_up();
    auto_on[0] = 1'b1;
    auto_mode[0] = 2;
    auto_fixed[0] = 1;
    auto_on[4] = 1'b1;
    auto_mode[4] = 2;
    auto_fixed[4] = 1;
    last = 0;
    for (int n = 0; n < 40; n++) begin
      axi_read(ADDR_RX_COUNT, data);
      if (data < last)
        model.error($sformatf("RX_COUNT[0] went back from %0d to %0d", last, data));
      last = data;
      axi_check(ADDR_TX_COUNT + 4);
      axi_check(ADDR_PORT_STATUS);
    end
    settle_and_check();
  endtask

  task automatic run_pause_edge();
    progress("pause_edge: egr_pause rises with the last beat of a flit into an empty queue");
    bring_up();
    for (int j = 0; j < NUM_PORTS; j++) begin
      int hold;
      int ingress;
      hold = 1 + (j % 4) * 3;
      ingress = (j + 2) % NUM_PORTS;
      edge_hold[j] = hold;
      edge_armed[j] = 1'b1;
      send(ingress, j, CLASS_POSTED);
      while (edge_armed[j] || edge_left[j] > 0 || model.waiting() > 0)
        @(step_done);
      wait_cycles(20 + j);
      send(ingress, j, CLASS_POSTED);
      send((ingress + 1) % NUM_PORTS, j, CLASS_COMPLETION);
      wait_cycles(80);
      if (model.waiting() > 0)
        model.error($sformatf("egress %0d: no flit left within 80 cycles after egr_pause rose at a last beat for %0d cycles", j, hold));
    end
    settle_and_check();
  endtask

  // Assertions

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_assert
    a_sof_in_beat : assert property (@(posedge core_clk) disable iff (!sva_on || core_reset_active) egr_sof[p] |-> egr_valid[p])
      else model.error($sformatf("assertion: egress %0d egr_sof without egr_valid", p));
    a_pause_stops : assert property (@(posedge core_clk) disable iff (!sva_on || core_reset_active) egr_pause[p] |=> !egr_valid[p])
      else model.error($sformatf("assertion: egress %0d beat after egr_pause", p));
    a_beat_up : assert property (@(posedge core_clk) disable iff (!sva_on || core_reset_active) egr_valid[p] |-> egr_up[p])
      else model.error($sformatf("assertion: egress %0d beat with egr_up low", p));
    a_credit_up : assert property (@(posedge core_clk) disable iff (!sva_on || core_reset_active) ing_credit[p] |-> $past(ing_up[p]))
      else model.error($sformatf("assertion: ingress %0d credit after ing_up was low", p));
  end

  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new(64'(seed) ^ 64'($urandom));
    model.trace = $test$plusargs("trace");
    prime = $test$plusargs("prime");

    // Drive idle inputs
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ing_valid = '0;
    ing_sof = '0;
    ing_data = '0;
    ing_egress = '0;
    ing_class = '0;
    egr_pause = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    x_checks = 1'b0;
    sva_on = 1'b0;
    noise = 1'b0;
    last_progress = 0;
    core_reset_active = 1'b1;
    core_reset_at = 2;
    core_release_at = -100;
    cfg_reset_active = 1'b1;
    cfg_edges_in_reset = 0;
    since_release = 0;
    junk_on = 1'b0;
    stray_after_reset = 0;
    measuring = 1'b0;
    cfg_count = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    ar_sent = 1'b0;
    b_risen = 1'b0;
    r_risen = 1'b0;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    r_wait = 0;
    aw_cycle = 0;
    w_cycle = 0;
    ar_cycle = 0;
    permutation_block = 4;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sender_flit[p] = null;
      sender_beat[p] = 0;
      requests[p] = new;
      auto_sent[p] = 0;
      edge_hold[p] = 0;
      last_beat_now[p] = 1'b0;
    end
    sender_defaults();
    pause_defaults();
    model.core_reset_assert();
    model.cfg_in_reset = 1'b1;

    // Reset both domains at power-on
    progress($sformatf("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns));
    wait_cycles(8);
    x_checks = 1'b1;
    model.checking = 1'b1;
    wait_cycles(16);
    while (cfg_clk !== 1'b1)
      @(step_done);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_at = cycle_now;
    cfg_reset_active = 1'b0;
    model.core_reset_release();
    model.cfg_reset_release();
    model.core_reset_clear();
    while (since_release < 3)
      @(step_done);
    sva_on = 1'b1;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "idle": run_idle();
      "pause": run_pause();
      "ordering": run_ordering();
      "enables": run_enables();
      "matcher": run_matcher();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      "axi": run_axi();
      "pause_edge": run_pause_edge();
      default: model.error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
