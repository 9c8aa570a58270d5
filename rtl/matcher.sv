// Request-grant-accept matcher

module matcher
  import raisin_voq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  request,
  input  logic [NUM_PORTS-1:0]                 ing_can_match,
  input  logic [NUM_PORTS-1:0]                 pend_started,
  input  logic [NUM_PORTS-1:0]                 egr_can_match,
  input  logic [NUM_PORTS-1:0]                 egr_switched,
  input  logic [NUM_PORTS-1:0]                 egress_enable,
  input  logic [NUM_PORTS-1:0]                 egr_pause_q,
  output logic [NUM_PORTS-1:0]                 accept_valid,
  output logic [NUM_PORTS-1:0][PORT_BITS-1:0]  accept_egress,
  output logic [NUM_PORTS-1:0]                 conn_valid,
  output logic [NUM_PORTS-1:0][PORT_BITS-1:0]  conn_ingress,
  output logic                                 active
);

  localparam int ITERATIONS = 3;
  localparam int WAIT_LIMIT = 1024;
  localparam int WAIT_BITS  = $clog2(WAIT_LIMIT);

  typedef logic [NUM_PORTS-1:0] port_mask_t;

  // Pick the first candidate inside the priority mask, else the first of all
  function automatic port_mask_t pick_round_robin(port_mask_t candidates, port_mask_t priority_mask);
    logic [2*NUM_PORTS-1:0] doubled;
    logic [2*NUM_PORTS-1:0] covered;
    logic [2*NUM_PORTS-1:0] first;
    doubled = {candidates, candidates & priority_mask};
    covered = doubled;
    for (int span = 1; span < 2*NUM_PORTS; span = span * 2) begin
      covered = covered | (covered << span);
    end
    first = doubled & ~(covered << 1);
    return first[NUM_PORTS-1:0] | first[2*NUM_PORTS-1:NUM_PORTS];
  endfunction

  // Mark every port above the one-hot position
  function automatic port_mask_t ports_above(port_mask_t position);
    port_mask_t covered;
    covered = position;
    for (int span = 1; span < NUM_PORTS; span = span * 2) begin
      covered = covered | (covered << span);
    end
    return covered << 1;
  endfunction

  function automatic logic [PORT_BITS-1:0] encode(port_mask_t one_hot);
    logic [PORT_BITS-1:0] index;
    index = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      index = index | ({PORT_BITS{one_hot[k]}} & PORT_BITS'(k));
    end
    return index;
  endfunction

  logic                                          rst_q;
  logic [1:0]                                    iteration;
  logic                                          request_seen;
  port_mask_t                                    pend_ing;
  port_mask_t                                    pend_egr;
  port_mask_t [NUM_PORTS-1:0]                    grant_last;
  port_mask_t [NUM_PORTS-1:0]                    accept_last;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][WAIT_BITS-1:0] wait_count;
  port_mask_t [NUM_PORTS-1:0]                    wait_hold;

  logic                                          any_request;
  port_mask_t                                    ing_ready;
  port_mask_t                                    egr_ready;
  port_mask_t [NUM_PORTS-1:0]                    request_mask;
  port_mask_t [NUM_PORTS-1:0]                    live_request;
  port_mask_t [NUM_PORTS-1:0]                    contenders;
  port_mask_t [NUM_PORTS-1:0]                    grant;
  port_mask_t [NUM_PORTS-1:0]                    offers;
  port_mask_t [NUM_PORTS-1:0]                    accept;
  port_mask_t [NUM_PORTS-1:0]                    connect;
  port_mask_t                                    accept_any;
  port_mask_t                                    connect_any;
  port_mask_t [NUM_PORTS-1:0]                    served;

  // Qualify the ports that take part
  assign ing_ready = ing_can_match & ~pend_ing;
  assign egr_ready = egress_enable & ~egr_pause_q & egr_can_match & ~pend_egr;

  // Limit a holding ingress to the egress ports that it holds out for
  // A held ingress withdraws its other requests, so that no other egress wastes a grant on it.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      request_mask[i] = (|wait_hold[i]) ? wait_hold[i] : '1;
    end
  end

  // Form the requests of this iteration
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      live_request[i] = request[i] & request_mask[i] & egr_ready & {NUM_PORTS{ing_ready[i]}};
    end
  end

  // Grant one ingress at each egress
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        contenders[e][i] = live_request[i][e];
      end
      grant[e] = pick_round_robin(contenders[e], ports_above(grant_last[e]));
    end
  end

  // Accept one grant at each ingress
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        offers[i][e] = grant[e][i];
      end
      accept[i] = pick_round_robin(offers[i], ports_above(accept_last[i]));
      accept_any[i] = |accept[i];
    end
  end

  // Turn the accepts into connections
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        connect[e][i] = accept[i][e];
      end
      connect_any[e] = |connect[e];
    end
  end

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Register the match and the pending masks
  always_ff @(posedge clk) begin
    if (rst_q) begin
      accept_valid  <= '0;
      accept_egress <= '0;
      conn_valid    <= '0;
      conn_ingress  <= '0;
      pend_ing      <= '0;
      pend_egr      <= '0;
    end else begin
      accept_valid <= accept_any;
      conn_valid   <= connect_any;
      for (int i = 0; i < NUM_PORTS; i++) begin
        accept_egress[i] <= encode(accept[i]);
      end
      for (int e = 0; e < NUM_PORTS; e++) begin
        conn_ingress[e] <= encode(connect[e]);
      end
      pend_ing <= (pend_ing & ~pend_started) | accept_any;
      pend_egr <= (pend_egr & ~egr_switched) | connect_any;
    end
  end

  // Count the iterations while any request is up
  assign any_request = |request;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iteration    <= '0;
      request_seen <= 1'b0;
    end else begin
      request_seen <= any_request;
      if (!any_request || iteration == 2'(ITERATIONS - 1)) begin
        iteration <= '0;
      end else begin
        iteration <= iteration + 2'd1;
      end
    end
  end

  // Move the pointers on first-iteration accepts only
  always_ff @(posedge clk) begin
    if (rst_q) begin
      grant_last  <= '0;
      accept_last <= '0;
    end else if (iteration == 2'd0) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (accept_any[i]) begin
          accept_last[i] <= accept[i];
        end
      end
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (connect_any[e]) begin
          grant_last[e] <= connect[e];
        end
      end
    end
  end

  // Decode the connections made at the last edge
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      served[i] = {NUM_PORTS{accept_valid[i]}} & (port_mask_t'(1) << accept_egress[i]);
    end
  end

  // Time each request that waits on an enabled, running egress
  // The timer and hold clear one edge after the accept, which is harmless because the
  // ingress is then pending and takes no part in matching.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wait_count <= '0;
      wait_hold  <= '0;
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int e = 0; e < NUM_PORTS; e++) begin
          if (!request[i][e] || !egress_enable[e] || egr_pause_q[e] || served[i][e]) begin
            wait_count[i][e] <= '0;
            wait_hold[i][e]  <= 1'b0;
          end else if (wait_count[i][e] == WAIT_BITS'(WAIT_LIMIT - 1)) begin
            wait_hold[i][e] <= 1'b1;
          end else begin
            wait_count[i][e] <= wait_count[i][e] + WAIT_BITS'(1);
          end
        end
      end
    end
  end

  // Keep the gate open while any flop can change
  // A wait timer or the iteration count is non-zero only after a cycle with a request, so
  // request_seen covers clearing them when the last request drops.
  assign active = rst_q | any_request | request_seen | (|pend_ing) | (|pend_egr) | (|accept_valid) | (|conn_valid);

  // Check that no port gets a second pending connection
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ((pend_started & ~pend_ing) == '0)
        else $error("matcher: pend_started %b without a pending ingress (%b)", pend_started, pend_ing);
      assert ((egr_switched & ~pend_egr) == '0)
        else $error("matcher: egr_switched %b without a pending egress (%b)", egr_switched, pend_egr);
      assert ((accept_any & pend_ing) == '0)
        else $error("matcher: accept to an ingress that is already pending");
      assert ((connect_any & pend_egr) == '0)
        else $error("matcher: connection to an egress that is already pending");
    end
  end

endmodule
