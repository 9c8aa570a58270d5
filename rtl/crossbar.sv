// Registered 8x8 crossbar

module crossbar
  import raisin_voq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic [NUM_PORTS-1:0]                  xi_valid,
  input  logic [NUM_PORTS-1:0]                  xi_sof,
  input  logic [NUM_PORTS-1:0]                  xi_last,
  input  logic [NUM_PORTS-1:0][CLASS_BITS-1:0]  xi_class,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   xi_egress,
  input  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]   xi_data,
  output logic [NUM_PORTS-1:0]                  xi_taken,
  input  logic [NUM_PORTS-1:0]                  conn_valid,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]   conn_ingress,
  input  logic [NUM_PORTS-1:0]                  hold,
  output logic [NUM_PORTS-1:0]                  xo_valid,
  output logic [NUM_PORTS-1:0]                  xo_sof,
  output logic [NUM_PORTS-1:0]                  xo_last,
  output logic [NUM_PORTS-1:0][CLASS_BITS-1:0]  xo_class,
  output logic [NUM_PORTS-1:0][BEAT_BITS-1:0]   xo_data,
  output logic [NUM_PORTS-1:0]                  egr_can_match,
  output logic [NUM_PORTS-1:0]                  egr_switched,
  output logic [NUM_PORTS-1:0]                  egr_busy,
  output logic                                  active
);

  localparam int COUNT_BITS     = $clog2(BEATS_PER_FLIT);
  localparam int NEAR_END_BEATS = 8;

  typedef logic [NUM_PORTS-1:0] port_mask_t;

  logic                                   rst_q;
  port_mask_t                             cur_valid;
  port_mask_t [NUM_PORTS-1:0]             cur_source;
  port_mask_t                             next_valid;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0]    next_source;
  logic [NUM_PORTS-1:0][COUNT_BITS-1:0]   beat_count;

  port_mask_t [NUM_PORTS-1:0]             xi_target;
  port_mask_t [NUM_PORTS-1:0]             take_source;
  port_mask_t                             take;
  port_mask_t                             take_last;
  port_mask_t                             cur_free;
  port_mask_t                             near_end;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]    beat_data;
  port_mask_t                             beat_sof;
  port_mask_t                             beat_last;
  logic [NUM_PORTS-1:0][CLASS_BITS-1:0]   beat_class;

  // Decode the egress of each input beat
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      xi_target[i] = {NUM_PORTS{xi_valid[i]}} & (port_mask_t'(1) << xi_egress[i]);
    end
  end

  // Take a beat from the current source of each egress
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        take_source[e][i] = cur_source[e][i] & xi_target[i][e] & !hold[e];
      end
      take[e] = |take_source[e];
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      xi_taken[i] = 1'b0;
      for (int e = 0; e < NUM_PORTS; e++) begin
        xi_taken[i] = xi_taken[i] | take_source[e][i];
      end
    end
  end

  // Select the beat of the current source
  // The select is the one-hot source register alone, so the 1,024 data bits pass one AND
  // and an OR tree, and the load enable settles beside them.
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      beat_data[e]  = '0;
      beat_sof[e]   = 1'b0;
      beat_last[e]  = 1'b0;
      beat_class[e] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        beat_data[e]  = beat_data[e] | ({BEAT_BITS{cur_source[e][i]}} & xi_data[i]);
        beat_sof[e]   = beat_sof[e] | (cur_source[e][i] & xi_sof[i]);
        beat_last[e]  = beat_last[e] | (cur_source[e][i] & xi_last[i]);
        beat_class[e] = beat_class[e] | ({CLASS_BITS{cur_source[e][i]}} & xi_class[i]);
      end
    end
  end

  assign take_last = take & beat_last;
  assign cur_free  = ~cur_valid | take_last;

  // Register the reset
  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Move connections into the current and next slots
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cur_valid    <= '0;
      cur_source   <= '0;
      next_valid   <= '0;
      next_source  <= '0;
      egr_switched <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (cur_free[e] && next_valid[e]) begin
          cur_valid[e]  <= 1'b1;
          cur_source[e] <= port_mask_t'(1) << next_source[e];
          next_valid[e] <= 1'b0;
        end else if (cur_free[e] && conn_valid[e]) begin
          cur_valid[e]  <= 1'b1;
          cur_source[e] <= port_mask_t'(1) << conn_ingress[e];
        end else if (cur_free[e]) begin
          cur_valid[e]  <= 1'b0;
          cur_source[e] <= '0;
        end else if (conn_valid[e]) begin
          next_valid[e]  <= 1'b1;
          next_source[e] <= conn_ingress[e];
        end
        egr_switched[e] <= cur_free[e] & (next_valid[e] | conn_valid[e]);
      end
    end
  end

  // Count the beats of the current flit
  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_count <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (take_last[e]) begin
          beat_count[e] <= '0;
        end else if (take[e]) begin
          beat_count[e] <= beat_count[e] + COUNT_BITS'(1);
        end
      end
    end
  end

  // Load the output registers unless the egress holds them
  always_ff @(posedge clk) begin
    if (rst_q) begin
      xo_valid <= '0;
      xo_sof   <= '0;
      xo_last  <= '0;
      xo_class <= '0;
    end else begin
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (!hold[e]) begin
          xo_valid[e] <= take[e];
        end
        if (take[e]) begin
          xo_sof[e]   <= beat_sof[e];
          xo_last[e]  <= beat_last[e];
          xo_class[e] <= beat_class[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      if (take[e]) begin
        xo_data[e] <= beat_data[e];
      end
    end
  end

  // Report the egress state to the matcher and the egress queue
  always_comb begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      near_end[e] = beat_count[e] >= COUNT_BITS'(BEATS_PER_FLIT - NEAR_END_BEATS);
    end
  end

  assign egr_can_match = ~next_valid & (~cur_valid | (near_end & ~hold));
  assign egr_busy      = cur_valid | next_valid | conn_valid;

  // Keep the gate open while any flop can change
  assign active = rst_q | (|cur_valid) | (|next_valid) | (|xo_valid) | (|conn_valid) | (|egr_switched);

  // Check the connection order and the flit framing
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert ((conn_valid & next_valid) == '0)
        else $error("crossbar: connection %b to an egress with one pending (%b)", conn_valid, next_valid);
      for (int e = 0; e < NUM_PORTS; e++) begin
        if (take[e]) begin
          assert (beat_sof[e] == (beat_count[e] == '0))
            else $error("crossbar: egress %0d beat %0d has sof %b", e, beat_count[e], beat_sof[e]);
          assert (beat_last[e] == (beat_count[e] == COUNT_BITS'(BEATS_PER_FLIT - 1)))
            else $error("crossbar: egress %0d beat %0d has last %b", e, beat_count[e], beat_last[e]);
        end
      end
    end
  end

endmodule
