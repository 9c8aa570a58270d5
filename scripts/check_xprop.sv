// Unknown control outputs after reset

`timescale 1ns/1ps

module check_xprop_tb;

  localparam real HALF_PERIOD = 0.4545;
  localparam int PORTS = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 200;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [PORTS-1:0]       ing_valid = '0;
  logic [PORTS-1:0]       ing_sof = '0;
  logic [PORTS*128-1:0]   ing_data = '0;
  logic [PORTS*3-1:0]     ing_egress = '0;
  logic [PORTS*2-1:0]     ing_class = '0;
  wire  [PORTS-1:0]       ing_credit;
  wire  [PORTS-1:0]       ing_up;
  wire  [PORTS-1:0]       egr_valid;
  wire  [PORTS-1:0]       egr_sof;
  wire  [PORTS-1:0]       egr_up;
  wire  [PORTS*128-1:0]   egr_data;
  wire  [PORTS*2-1:0]     egr_class;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  wire         awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  logic        rready = 1'b0;
  wire  [15:0] scan_out;

  logic checking = 1'b0;
  int   unknown_cycles;
  int   checked_cycles;
  int   unknown_at_start;
  int   flits_sent;
  int   flits_seen;
  int   stalls;

  raisin_voq dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .ing_valid     (ing_valid),
    .ing_sof       (ing_sof),
    .ing_data      (ing_data),
    .ing_egress    (ing_egress),
    .ing_class     (ing_class),
    .ing_credit    (ing_credit),
    .ing_up        (ing_up),
    .egr_valid     (egr_valid),
    .egr_sof       (egr_sof),
    .egr_up        (egr_up),
    .egr_data      (egr_data),
    .egr_class     (egr_class),
    .egr_pause     ('0),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Generate both clocks in one process, so that their rising edges fall in one time step
  initial
    forever begin
      #HALF_PERIOD;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #HALF_PERIOD;
      core_clk = 1'b0;
    end

  function automatic logic [35:0] controls();
    return {ing_credit, ing_up, egr_valid, egr_sof, egr_up, awready, wready, bvalid, arready, rvalid, bresp,
            rresp};
  endfunction

  // Check the control outputs in the middle of every core cycle
  always @(negedge core_clk)
    if (checking) begin
      checked_cycles++;
      if ($isunknown(controls())) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("  %0t: unknown control output: ing_credit %b ing_up %b egr_valid %b egr_sof %b egr_up %b %s",
                   $time, ing_credit, ing_up, egr_valid, egr_sof, egr_up,
                   $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                             awready, wready, bvalid, bresp, arready, rvalid, rresp));
      end
    end

  // Count flits leaving
  always @(posedge core_clk)
    if (checking)
      for (int port = 0; port < PORTS; port++)
        if (egr_valid[port] === 1'b1 && egr_sof[port] === 1'b1)
          flits_seen++;

  // Note a handshake that never completes, and go on
  function automatic void stall(string message);
    stalls++;
    $display("  %0t: stalled, %s", $time, message);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Write one register and take its response
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    bit address_done = 0;
    bit data_done = 0;
    @(negedge core_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    wvalid = 1'b1;
    bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_done |= awvalid && awready === 1'b1;
      data_done |= wvalid && wready === 1'b1;
      @(negedge core_clk);
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      if (++waited > TIMEOUT_CYCLES) begin
        stall($sformatf("write to %h not accepted", address));
        return;
      end
    end
    do begin
      @(posedge cfg_clk);
      if (++waited > TIMEOUT_CYCLES) begin
        stall($sformatf("no write response from %h", address));
        return;
      end
    end while (bvalid !== 1'b1);
    @(negedge core_clk);
    bready = 1'b0;
  endtask

  // Read one register
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do begin
      @(posedge cfg_clk);
      if (++waited > TIMEOUT_CYCLES) begin
        stall($sformatf("read of %h not accepted", address));
        return;
      end
    end while (arready !== 1'b1);
    @(negedge core_clk);
    arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      if (++waited > TIMEOUT_CYCLES) begin
        stall($sformatf("no read data from %h", address));
        return;
      end
    end while (rvalid !== 1'b1);
    data = rdata;
    @(negedge core_clk);
    rready = 1'b0;
  endtask

  // Send one flit when the first credit comes
  task automatic send_flit(int port);
    int waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > TIMEOUT_CYCLES) begin
        stall($sformatf("no credit on ingress %0d", port));
        return;
      end
    end while (ing_credit[port] !== 1'b1);
    for (int beat = 0; beat < 16; beat++) begin
      @(negedge core_clk);
      ing_valid[port] = 1'b1;
      ing_sof[port] = beat == 0;
      ing_egress[port*3 +: 3] = 3'((port + 3) % PORTS);
      ing_class[port*2 +: 2] = 2'(port % 3);
      ing_data[port*128 +: 128] = {4{$urandom()}};
    end
    @(negedge core_clk);
    ing_valid[port] = 1'b0;
    ing_sof[port] = 1'b0;
    flits_sent++;
  endtask

  initial begin
    logic [31:0] identity;

    // Hold both resets for their minimum length
    $display("Resets low for %0d core and %0d cfg cycles", CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    wait_core(1);
    unknown_at_start = $countbits(controls(), 'x, 'z);
    $display("  %0d control bits unknown at the start", unknown_at_start);
    wait_core(CORE_RESET_CYCLES - 1);
    if (CFG_RESET_CYCLES * 2 > CORE_RESET_CYCLES)
      wait_core(CFG_RESET_CYCLES * 2 - CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Check from 40 core cycles after the release
    wait_core(SETTLE_CYCLES);
    checking = 1'b1;
    $display("Checking control outputs from %0d core cycles after the release", SETTLE_CYCLES);

    // Enable every port, read the identity, and send a flit on every ingress
    fork
      begin
        axi_write(12'h004, 32'h0000_ffff);
        $display("  %0t: ports enabled", $time);
        axi_read(12'h000, identity);
        $display("  %0t: ID reads %h", $time, identity);
        fork
          send_flit(0);
          send_flit(1);
          send_flit(2);
          send_flit(3);
          send_flit(4);
          send_flit(5);
          send_flit(6);
          send_flit(7);
        join
        $display("  %0t: %0d flits sent", $time, flits_sent);
      end
      wait_core(CHECK_CYCLES);
    join
    checking = 1'b0;

    $display("UP ing %b egr %b", ing_up, egr_up);
    $display("FLITS sent %0d seen %0d stalls %0d", flits_sent, flits_seen, stalls);
    $display("UNKNOWN at start %0d, in %0d of %0d cycles", unknown_at_start, unknown_cycles, checked_cycles);
    $display("XPROP DONE");
    $finish;
  end

endmodule
