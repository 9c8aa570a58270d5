// Scan shift testbench

`timescale 1ns/1ps

module check_scan_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 65536;
  localparam real HALF_PERIOD = 5.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [DEPTH];
  logic [CHAINS-1:0] expected [DEPTH];
  int                cycles;
  int                checked [CHAINS];
  int                wrong [CHAINS];
  string             path;

  raisin_voq dut (
    .core_clk      (1'b0),
    .cfg_clk       (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .ing_valid     ('0),
    .ing_sof       ('0),
    .ing_data      ('0),
    .ing_egress    ('0),
    .ing_class     ('0),
    .ing_credit    (),
    .ing_up        (),
    .egr_valid     (),
    .egr_sof       (),
    .egr_up        (),
    .egr_data      (),
    .egr_class     (),
    .egr_pause     ('0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    // Load the patterns
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > DEPTH)
      $fatal(1, "SCAN FAIL: no valid +cycles");
    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "SCAN FAIL: no +stimulus");
    $readmemb(path, stimulus, 0, cycles - 1);
    if (!$value$plusargs("expected=%s", path))
      $fatal(1, "SCAN FAIL: no +expected");
    $readmemb(path, expected, 0, cycles - 1);
    $display("Shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift, driving on the falling edge and comparing after the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected[cycle][chain]);
          end
        end
      end
      if ((cycle + 1) % 500 == 0)
        $display("  %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d checked %0d wrong %0d", chain, checked[chain], wrong[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
