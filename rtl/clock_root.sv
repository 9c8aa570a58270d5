// Clock root, regional gates and reset synchronizers

module clock_root
  import raisin_voq_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                cfg_clk,
  input  logic                                scan_clk,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic                                core_rst_n,
  input  logic                                cfg_rst_n,
  input  logic [NUM_PORTS-1:0]                ing_valid,
  input  logic [NUM_PORTS-1:0]                ing_active,
  input  logic [NUM_PORTS-1:0]                egr_active,
  input  logic                                mx_active,
  input  logic [2*NUM_PORTS-1:0]              port_enable,
  input  logic [NUM_PORTS-1:0][LIMIT_BITS-1:0] credit_limit,
  input  logic [NUM_PORTS-1:0]                egr_pause,
  output logic                                clk_core,
  output logic                                clk_cfg,
  output logic [NUM_PORTS-1:0]                gclk_ing,
  output logic [NUM_PORTS-1:0]                gclk_egr,
  output logic                                gclk_mx,
  output logic                                core_rst,
  output logic                                cfg_rst,
  output logic [2*NUM_PORTS-1:0]              port_enable_core,
  output logic [NUM_PORTS-1:0][LIMIT_BITS-1:0] credit_limit_core,
  output logic [NUM_PORTS-1:0]                egr_pause_q
);

  // Select the scan clock in test mode
  clock_mux u_mux_core (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  clock_mux u_mux_cfg (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_cfg)
  );

  // Synchronize each reset into its own domain
  reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  reset_sync u_rst_cfg (
    .clk         (clk_cfg),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // Copy configuration and pause into the ungated core branch
  always_ff @(posedge clk_core) begin
    port_enable_core  <= port_enable;
    credit_limit_core <= credit_limit;
    egr_pause_q       <= egr_pause;
  end

  // Regional gates
  // The ingress enable takes ing_valid straight from the pin and must stay one gate deep.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_gate_ing
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (ing_valid[p] | ing_active[p] | core_rst),
      .test_enable (scan_en),
      .gclk        (gclk_ing[p])
    );
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_gate_egr
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (egr_active[p] | core_rst),
      .test_enable (scan_en),
      .gclk        (gclk_egr[p])
    );
  end

  clock_gate u_gate_mx (
    .clk         (clk_core),
    .enable      (mx_active | core_rst),
    .test_enable (scan_en),
    .gclk        (gclk_mx)
  );

endmodule
