// Configuration registers and flit counters

module reg_block
  import raisin_voq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [11:0]                          s_axi_awaddr,
  input  logic                                 s_axi_awvalid,
  output logic                                 s_axi_awready,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  input  logic                                 s_axi_wvalid,
  output logic                                 s_axi_wready,
  output logic [1:0]                           s_axi_bresp,
  output logic                                 s_axi_bvalid,
  input  logic                                 s_axi_bready,
  input  logic [11:0]                          s_axi_araddr,
  input  logic                                 s_axi_arvalid,
  output logic                                 s_axi_arready,
  output logic [31:0]                          s_axi_rdata,
  output logic [1:0]                           s_axi_rresp,
  output logic                                 s_axi_rvalid,
  input  logic                                 s_axi_rready,
  input  logic [NUM_PORTS-1:0]                 rx_event,
  input  logic [NUM_PORTS-1:0]                 tx_event,
  input  logic [NUM_PORTS-1:0]                 disc_event,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]  disc_egress,
  input  logic [NUM_PORTS-1:0]                 ing_up,
  input  logic [NUM_PORTS-1:0]                 egr_up,
  output logic [2*NUM_PORTS-1:0]               port_enable,
  output logic [NUM_PORTS-1:0][LIMIT_BITS-1:0] credit_limit
);

  localparam int WORD_BITS  = 10;
  localparam int COUNT_BITS = 32;
  localparam int SUM_BITS   = PORT_BITS + 1;

  // Register map in 32-bit words
  localparam logic [WORD_BITS-1:0] WORD_ID            = 10'h000;
  localparam logic [WORD_BITS-1:0] WORD_PORT_ENABLE   = 10'h001;
  localparam logic [WORD_BITS-1:0] WORD_PORT_STATUS   = 10'h002;
  localparam logic [WORD_BITS-1:0] WORD_CREDIT_LIMIT  = 10'h004;
  localparam logic [WORD_BITS-1:0] WORD_RX_COUNT      = 10'h010;
  localparam logic [WORD_BITS-1:0] WORD_TX_COUNT      = 10'h018;
  localparam logic [WORD_BITS-1:0] WORD_DISCARD_COUNT = 10'h020;

  localparam logic [LIMIT_BITS-1:0] LIMIT_RESET = LIMIT_BITS'(SLOTS);

  // Interface state
  logic                                 running;
  logic                                 aw_held;
  logic                                 w_held;
  logic                                 b_pending;
  logic                                 r_pending;
  logic [WORD_BITS-1:0]                 write_word;
  logic [15:0]                          write_data;
  logic [1:0]                           write_strobe;
  logic [31:0]                          read_data;

  // Register contents
  logic [2*NUM_PORTS-1:0]               port_status;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] rx_count;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] tx_count;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] discard_count;
  logic [NUM_PORTS-1:0]                 discard_seen;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]  discard_port;
  logic [NUM_PORTS-1:0][SUM_BITS-1:0]   discard_sum;

  // Handshake terms
  logic                                 aw_accept;
  logic                                 w_accept;
  logic                                 ar_accept;
  logic                                 write_now;
  logic                                 limit_valid;
  logic [WORD_BITS-1:0]                 read_word;
  logic [31:0]                          read_value;

  // Open the interface one edge after reset ends
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Drive the handshake signals
  // Each is forced low while rst is high, so no transfer completes on the edge that applies the reset.
  assign s_axi_awready = running && !rst && !aw_held && !b_pending;
  assign s_axi_wready  = running && !rst && !w_held && !b_pending;
  assign s_axi_bvalid  = b_pending && !rst;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_arready = running && !rst && !r_pending;
  assign s_axi_rvalid  = r_pending && !rst;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = read_data;

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept  = s_axi_wvalid && s_axi_wready;
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign write_now = aw_held && w_held;

  // Hold the write address and data until both have arrived
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_held <= 1'b1;
      end else if (write_now) begin
        aw_held <= 1'b0;
      end
      if (w_accept) begin
        w_held <= 1'b1;
      end else if (write_now) begin
        w_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (w_accept) begin
      write_data   <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  // Respond to the write in the cycle it takes effect
  always_ff @(posedge clk) begin
    if (rst) begin
      b_pending <= 1'b0;
    end else if (write_now) begin
      b_pending <= 1'b1;
    end else if (s_axi_bready) begin
      b_pending <= 1'b0;
    end
  end

  // Write the port enables by byte lane
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= '0;
    end else if (write_now && write_word == WORD_PORT_ENABLE) begin
      if (write_strobe[0]) begin
        port_enable[NUM_PORTS-1:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        port_enable[2*NUM_PORTS-1:NUM_PORTS] <= write_data[15:8];
      end
    end
  end

  // Write a credit limit only with a value from 1 to 32
  assign limit_valid = write_strobe[0] && write_data[7:0] != 8'd0 && write_data[7:0] <= 8'(SLOTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_limit <= {NUM_PORTS{LIMIT_RESET}};
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (write_now && limit_valid && write_word == WORD_CREDIT_LIMIT + WORD_BITS'(p)) begin
          credit_limit[p] <= write_data[LIMIT_BITS-1:0];
        end
      end
    end
  end

  // Sample the port status from the core
  always_ff @(posedge clk) begin
    if (rst) begin
      port_status <= '0;
    end else begin
      port_status <= {egr_up, ing_up};
    end
  end

  // Count received and sent flits
  // Each core event is a two-cycle pulse that exactly one edge of this clock samples.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_count <= '0;
      tx_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rx_event[p]) begin
          rx_count[p] <= rx_count[p] + 1'b1;
        end
        if (tx_event[p]) begin
          tx_count[p] <= tx_count[p] + 1'b1;
        end
      end
    end
  end

  // Sample the discard events
  // The sum over eight ingress ports takes a whole cfg cycle, so the events are registered first.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_seen <= '0;
      discard_port <= '0;
    end else begin
      discard_seen <= disc_event;
      discard_port <= disc_egress;
    end
  end

  // Add the discards for each egress port
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      discard_sum[e] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (discard_seen[i] && discard_port[i] == PORT_BITS'(e)) begin
          discard_sum[e] = discard_sum[e] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_count <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        discard_count[e] <= discard_count[e] + COUNT_BITS'(discard_sum[e]);
      end
    end
  end

  // Select the register to read
  assign read_word = s_axi_araddr[11:2];

  // Build the read data as an AND-OR of one-hot selects, so the late address sees a shallow mux
  always_comb begin
    read_value = '0;
    read_value |= {32{read_word == WORD_ID}} & ID_VALUE;
    read_value |= {32{read_word == WORD_PORT_ENABLE}} & 32'(port_enable);
    read_value |= {32{read_word == WORD_PORT_STATUS}} & 32'(port_status);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_value |= {32{read_word == WORD_CREDIT_LIMIT + WORD_BITS'(p)}} & 32'(credit_limit[p]);
      read_value |= {32{read_word == WORD_RX_COUNT + WORD_BITS'(p)}} & rx_count[p];
      read_value |= {32{read_word == WORD_TX_COUNT + WORD_BITS'(p)}} & tx_count[p];
      read_value |= {32{read_word == WORD_DISCARD_COUNT + WORD_BITS'(p)}} & discard_count[p];
    end
  end

  // Capture the read data at the address handshake
  // A write applied at the same edge is not yet visible, so the read returns the value before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      r_pending <= 1'b0;
      read_data <= '0;
    end else if (ar_accept) begin
      r_pending <= 1'b1;
      read_data <= read_value;
    end else if (s_axi_rready) begin
      r_pending <= 1'b0;
    end
  end

endmodule
