// Raisin-VOQ top level

module raisin_voq
  import raisin_voq_pkg::*;
#(
  parameter int OQ_DEPTH = 2
) (
  // Clocks and resets
  input  logic                                     core_clk,
  input  logic                                     cfg_clk,
  input  logic                                     scan_clk,
  input  logic                                     core_rst_n,
  input  logic                                     cfg_rst_n,

  // Ingress ports
  input  logic [NUM_PORTS-1:0]                     ing_valid,
  input  logic [NUM_PORTS-1:0]                     ing_sof,
  input  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]      ing_data,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]      ing_egress,
  input  logic [NUM_PORTS-1:0][CLASS_BITS-1:0]     ing_class,
  output logic [NUM_PORTS-1:0]                     ing_credit,
  output logic [NUM_PORTS-1:0]                     ing_up,

  // Egress ports
  output logic [NUM_PORTS-1:0]                     egr_valid,
  output logic [NUM_PORTS-1:0]                     egr_sof,
  output logic [NUM_PORTS-1:0][BEAT_BITS-1:0]      egr_data,
  output logic [NUM_PORTS-1:0][CLASS_BITS-1:0]     egr_class,
  output logic [NUM_PORTS-1:0]                     egr_up,
  input  logic [NUM_PORTS-1:0]                     egr_pause,

  // AXI4-Lite
  input  logic [11:0]                              s_axi_awaddr,
  input  logic                                     s_axi_awvalid,
  output logic                                     s_axi_awready,
  input  logic [31:0]                              s_axi_wdata,
  input  logic [3:0]                               s_axi_wstrb,
  input  logic                                     s_axi_wvalid,
  output logic                                     s_axi_wready,
  output logic [1:0]                               s_axi_bresp,
  output logic                                     s_axi_bvalid,
  input  logic                                     s_axi_bready,
  input  logic [11:0]                              s_axi_araddr,
  input  logic                                     s_axi_arvalid,
  output logic                                     s_axi_arready,
  output logic [31:0]                              s_axi_rdata,
  output logic [1:0]                               s_axi_rresp,
  output logic                                     s_axi_rvalid,
  input  logic                                     s_axi_rready,

  // Test
  input  logic                                     test_mode,
  input  logic                                     scan_en,
  input  logic [15:0]                              scan_in,
  output logic [15:0]                              scan_out
);

  // Clocks and resets
  logic                                  clk_core;
  logic                                  clk_cfg;
  logic [NUM_PORTS-1:0]                  gclk_ing;
  logic [NUM_PORTS-1:0]                  gclk_egr;
  logic                                  gclk_mx;
  logic                                  core_rst;
  logic                                  cfg_rst;

  // Configuration in both domains
  logic [2*NUM_PORTS-1:0]                port_enable;
  logic [NUM_PORTS-1:0][LIMIT_BITS-1:0]  credit_limit;
  logic [2*NUM_PORTS-1:0]                port_enable_core;
  logic [NUM_PORTS-1:0][LIMIT_BITS-1:0]  credit_limit_core;
  logic [NUM_PORTS-1:0]                  egr_pause_q;

  // Gate enable terms
  logic [NUM_PORTS-1:0]                  ing_active;
  logic [NUM_PORTS-1:0]                  egr_active;
  logic                                  mx_active;
  logic                                  matcher_active;
  logic                                  crossbar_active;

  // Ingress to matcher
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]   request;
  logic [NUM_PORTS-1:0]                  ing_can_match;
  logic [NUM_PORTS-1:0]                  pend_started;
  logic [NUM_PORTS-1:0]                  accept_valid;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   accept_egress;

  // Matcher to crossbar
  logic [NUM_PORTS-1:0]                  conn_valid;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   conn_ingress;
  logic [NUM_PORTS-1:0]                  egr_can_match;
  logic [NUM_PORTS-1:0]                  egr_switched;
  logic [NUM_PORTS-1:0]                  egr_busy;

  // Crossbar input registers
  logic [NUM_PORTS-1:0]                  xi_valid;
  logic [NUM_PORTS-1:0]                  xi_sof;
  logic [NUM_PORTS-1:0]                  xi_last;
  logic [NUM_PORTS-1:0][CLASS_BITS-1:0]  xi_class;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   xi_egress;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]   xi_data;
  logic [NUM_PORTS-1:0]                  xi_taken;

  // Crossbar output registers
  logic [NUM_PORTS-1:0]                  xo_valid;
  logic [NUM_PORTS-1:0]                  xo_sof;
  logic [NUM_PORTS-1:0]                  xo_last;
  logic [NUM_PORTS-1:0][CLASS_BITS-1:0]  xo_class;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]   xo_data;
  logic [NUM_PORTS-1:0]                  hold;

  // Counter events
  logic [NUM_PORTS-1:0]                  rx_event;
  logic [NUM_PORTS-1:0]                  tx_event;
  logic [NUM_PORTS-1:0]                  disc_event;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   disc_egress;

  clock_root u_clock_root (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .ing_valid         (ing_valid),
    .ing_active        (ing_active),
    .egr_active        (egr_active),
    .mx_active         (mx_active),
    .port_enable       (port_enable),
    .credit_limit      (credit_limit),
    .egr_pause         (egr_pause),
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .gclk_ing          (gclk_ing),
    .gclk_egr          (gclk_egr),
    .gclk_mx           (gclk_mx),
    .core_rst          (core_rst),
    .cfg_rst           (cfg_rst),
    .port_enable_core  (port_enable_core),
    .credit_limit_core (credit_limit_core),
    .egr_pause_q       (egr_pause_q)
  );

  // Ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    ingress_manager u_ingress (
      .clk           (gclk_ing[p]),
      .core_rst      (core_rst),
      .in_valid      (ing_valid[p]),
      .in_sof        (ing_sof[p]),
      .in_data       (ing_data[p]),
      .in_egress     (ing_egress[p]),
      .in_class      (ing_class[p]),
      .credit        (ing_credit[p]),
      .up            (ing_up[p]),
      .enable        (port_enable_core[p]),
      .egress_enable (port_enable_core[2*NUM_PORTS-1:NUM_PORTS]),
      .credit_limit  (credit_limit_core[p]),
      .request       (request[p]),
      .can_match     (ing_can_match[p]),
      .pend_started  (pend_started[p]),
      .accept_valid  (accept_valid[p]),
      .accept_egress (accept_egress[p]),
      .xi_valid      (xi_valid[p]),
      .xi_sof        (xi_sof[p]),
      .xi_last       (xi_last[p]),
      .xi_class      (xi_class[p]),
      .xi_egress     (xi_egress[p]),
      .xi_data       (xi_data[p]),
      .xi_taken      (xi_taken[p]),
      .rx_event      (rx_event[p]),
      .disc_event    (disc_event[p]),
      .disc_egress   (disc_egress[p]),
      .active        (ing_active[p])
    );

    egress_queue #(
      .DEPTH (OQ_DEPTH)
    ) u_egress (
      .clk       (gclk_egr[p]),
      .core_rst  (core_rst),
      .xo_valid  (xo_valid[p]),
      .xo_sof    (xo_sof[p]),
      .xo_last   (xo_last[p]),
      .xo_class  (xo_class[p]),
      .xo_data   (xo_data[p]),
      .hold      (hold[p]),
      .pause     (egr_pause[p]),
      .enable    (port_enable_core[NUM_PORTS+p]),
      .conn_busy (egr_busy[p]),
      .out_valid (egr_valid[p]),
      .out_sof   (egr_sof[p]),
      .out_class (egr_class[p]),
      .out_data  (egr_data[p]),
      .up        (egr_up[p]),
      .tx_event  (tx_event[p]),
      .active    (egr_active[p])
    );
  end

  matcher u_matcher (
    .clk           (gclk_mx),
    .core_rst      (core_rst),
    .request       (request),
    .ing_can_match (ing_can_match),
    .pend_started  (pend_started),
    .egr_can_match (egr_can_match),
    .egr_switched  (egr_switched),
    .egress_enable (port_enable_core[2*NUM_PORTS-1:NUM_PORTS]),
    .egr_pause_q   (egr_pause_q),
    .accept_valid  (accept_valid),
    .accept_egress (accept_egress),
    .conn_valid    (conn_valid),
    .conn_ingress  (conn_ingress),
    .active        (matcher_active)
  );

  crossbar u_crossbar (
    .clk           (gclk_mx),
    .core_rst      (core_rst),
    .xi_valid      (xi_valid),
    .xi_sof        (xi_sof),
    .xi_last       (xi_last),
    .xi_class      (xi_class),
    .xi_egress     (xi_egress),
    .xi_data       (xi_data),
    .xi_taken      (xi_taken),
    .conn_valid    (conn_valid),
    .conn_ingress  (conn_ingress),
    .hold          (hold),
    .xo_valid      (xo_valid),
    .xo_sof        (xo_sof),
    .xo_last       (xo_last),
    .xo_class      (xo_class),
    .xo_data       (xo_data),
    .egr_can_match (egr_can_match),
    .egr_switched  (egr_switched),
    .egr_busy      (egr_busy),
    .active        (crossbar_active)
  );

  assign mx_active = matcher_active | crossbar_active;

  reg_block u_reg_block (
    .clk           (clk_cfg),
    .rst           (cfg_rst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .rx_event      (rx_event),
    .tx_event      (tx_event),
    .disc_event    (disc_event),
    .disc_egress   (disc_egress),
    .ing_up        (ing_up),
    .egr_up        (egr_up),
    .port_enable   (port_enable),
    .credit_limit  (credit_limit)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
