// Egress output queue

module egress_queue
  import raisin_voq_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  xo_valid,
  input  logic                  xo_sof,
  input  logic                  xo_last,
  input  logic [CLASS_BITS-1:0] xo_class,
  input  logic [BEAT_BITS-1:0]  xo_data,
  output logic                  hold,
  input  logic                  pause,
  input  logic                  enable,
  input  logic                  conn_busy,
  output logic                  out_valid,
  output logic                  out_sof,
  output logic [CLASS_BITS-1:0] out_class,
  output logic [BEAT_BITS-1:0]  out_data,
  output logic                  up,
  output logic                  tx_event,
  output logic                  active
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  localparam logic [COUNT_BITS-1:0] ALMOST_FULL = COUNT_BITS'(DEPTH - 1);

  // Reject depths outside the supported range
  if (DEPTH < 2 || DEPTH > 9) begin : g_depth_check
    $error("egress_queue: DEPTH must lie between 2 and 9");
  end

  logic                             rst_q;

  // Queue storage
  logic [DEPTH-1:0]                 entry_sof;
  logic [DEPTH-1:0]                 entry_last;
  logic [DEPTH-1:0][CLASS_BITS-1:0] entry_class;
  logic [DEPTH-1:0][BEAT_BITS-1:0]  entry_data;
  logic [DEPTH-1:0]                 write_select;
  logic [DEPTH-1:0]                 read_select;
  logic [COUNT_BITS-1:0]            count;
  logic                             out_last;

  // Beat movement at the next edge
  logic                             stored;
  logic                             take;
  logic                             load;
  logic                             push;
  logic                             pop;
  logic                             drained;
  logic                             next_sof;
  logic                             next_last;
  logic [CLASS_BITS-1:0]            next_class;
  logic [BEAT_BITS-1:0]             next_data;
  logic                             head_sof;
  logic                             head_last;
  logic [CLASS_BITS-1:0]            head_class;
  logic [BEAT_BITS-1:0]             head_data;

  // Register the reset on the regional clock
  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Decide what moves at the next edge
  // Use the pause pin directly, because a pause flop in this gated region could be left set when the gate closes.
  // The pin arrives late, so it only selects among terms that come from flops.
  assign stored = (count != '0);
  assign take   = xo_valid && !hold;
  assign load   = (stored || take) && !pause;
  assign push   = take && (stored || pause);
  assign pop    = stored && !pause;

  // Read the oldest beat through a one-hot AND-OR mux
  always_comb begin
    head_sof   = 1'b0;
    head_last  = 1'b0;
    head_class = '0;
    head_data  = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_sof   |= read_select[k] && entry_sof[k];
      head_last  |= read_select[k] && entry_last[k];
      head_class |= {CLASS_BITS{read_select[k]}} & entry_class[k];
      head_data  |= {BEAT_BITS{read_select[k]}} & entry_data[k];
    end
  end

  // Bypass the crossbar beat when the queue is empty
  assign next_sof   = stored ? head_sof   : xo_sof;
  assign next_last  = stored ? head_last  : xo_last;
  assign next_class = stored ? head_class : xo_class;
  assign next_data  = stored ? head_data  : xo_data;

  // Write a crossbar beat into the queue
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_select[k]) begin
        entry_sof[k]   <= xo_sof;
        entry_last[k]  <= xo_last;
        entry_class[k] <= xo_class;
        entry_data[k]  <= xo_data;
      end
    end
  end

  // Rotate the one-hot pointers and count the beats held
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Hold the crossbar while the queue is full
  // Raise hold with the push that fills the last entry, because the crossbar acts on it one edge later.
  // The queue can fill only while paused.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      hold <= 1'b0;
    end else begin
      hold <= pause && (hold || (take && count == ALMOST_FULL));
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_last  <= 1'b0;
      out_class <= '0;
    end else begin
      out_valid <= load;
      out_sof   <= load && next_sof;
      out_last  <= load && next_last;
      if (load) begin
        out_class <= next_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= next_data;
    end
  end

  // Pulse tx_event for two cycles from the last beat on the pins
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tx_event <= 1'b0;
    end else begin
      tx_event <= (load && next_last) || out_last;
    end
  end

  // Follow the port enable, and drop up only once the port has drained
  assign drained = !conn_busy && !xo_valid && !stored && !out_valid;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      up <= 1'b0;
    end else if (enable) begin
      up <= 1'b1;
    end else if (drained) begin
      up <= 1'b0;
    end
  end

  // Keep the regional clock running while any flop may change
  assign active = xo_valid || conn_busy || stored || out_valid || tx_event || (enable != up) || rst_q;

endmodule
