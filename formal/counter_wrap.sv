// Counter wrap and clear properties of the register block

module counter_wrap
  import raisin_voq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [11:0]                          s_axi_awaddr,
  input  logic                                 s_axi_awvalid,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  input  logic                                 s_axi_wvalid,
  input  logic                                 s_axi_bready,
  input  logic [11:0]                          s_axi_araddr,
  input  logic                                 s_axi_arvalid,
  input  logic                                 s_axi_rready,
  input  logic [NUM_PORTS-1:0]                 rx_event,
  input  logic [NUM_PORTS-1:0]                 tx_event,
  input  logic [NUM_PORTS-1:0]                 disc_event,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]  disc_egress,
  input  logic [NUM_PORTS-1:0]                 ing_up,
  input  logic [NUM_PORTS-1:0]                 egr_up
);

  logic                                 awready;
  logic                                 wready;
  logic [1:0]                           bresp;
  logic                                 bvalid;
  logic                                 arready;
  logic [31:0]                          rdata;
  logic [1:0]                           rresp;
  logic                                 rvalid;
  logic [2*NUM_PORTS-1:0]               port_enable;
  logic [NUM_PORTS-1:0][LIMIT_BITS-1:0] credit_limit;

  reg_block dut (
    .clk           (clk),
    .rst           (rst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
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

  // Values of the cycle before each edge
  logic                                 started = 1'b0;
  logic                                 past_rst;
  logic                                 past_write;
  logic [9:0]                           past_word;
  logic [NUM_PORTS-1:0]                 past_rx_event;
  logic [NUM_PORTS-1:0][31:0]           past_rx_count;
  logic [NUM_PORTS-1:0]                 past_tx_event;
  logic [NUM_PORTS-1:0][31:0]           past_tx_count;
  logic [NUM_PORTS-1:0]                 past_discard_seen;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]  past_discard_port;
  logic [NUM_PORTS-1:0][31:0]           past_discard_count;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst <= rst;
    past_write <= dut.aw_held && dut.w_held;
    past_word <= dut.write_word;
    past_rx_event <= rx_event;
    past_rx_count <= dut.rx_count;
    past_tx_event <= tx_event;
    past_tx_count <= dut.tx_count;
    past_discard_seen <= dut.discard_seen;
    past_discard_port <= dut.discard_port;
    past_discard_count <= dut.discard_count;
  end

  // Check each counter after an edge, from any state before it
  always_comb begin
    if (started && !past_rst) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        automatic logic cleared = past_write && past_word == 10'h010 + 10'(p);
        automatic logic tx_cleared = past_write && past_word == 10'h018 + 10'(p);
        automatic logic [31:0] sum = '0;
        automatic logic discard_cleared = past_write && past_word == 10'h020 + 10'(p);
        for (int i = 0; i < NUM_PORTS; i++) begin
          sum = sum + 32'(past_discard_seen[i] && past_discard_port[i] == PORT_BITS'(p));
        end
        if (cleared) begin
          assert (dut.rx_count[p] == 32'(past_rx_event[p]));
        end else begin
          assert (dut.rx_count[p] == past_rx_count[p] + 32'(past_rx_event[p]));
        end
        if (tx_cleared) begin
          assert (dut.tx_count[p] == 32'(past_tx_event[p]));
        end else begin
          assert (dut.tx_count[p] == past_tx_count[p] + 32'(past_tx_event[p]));
        end
        if (discard_cleared) begin
          assert (dut.discard_count[p] == sum);
        end else begin
          assert (dut.discard_count[p] == past_discard_count[p] + sum);
        end
      end
    end
  end

endmodule
