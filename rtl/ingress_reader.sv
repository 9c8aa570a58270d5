// Ingress read engine

module ingress_reader
  import raisin_voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     phase,

  // Accept and the head it took
  input  logic                     accept_valid,
  input  logic [PORT_BITS-1:0]     accept_egress,
  input  logic                     accept_found,
  input  logic [SLOT_BITS-1:0]     accept_slot,
  input  logic [CLASS_BITS-1:0]    accept_class,

  // Write progress
  input  logic [SLOTS-1:0]         complete,
  input  logic [SLOT_BITS-1:0]     write_slot,
  input  logic [3:0]               write_words,

  // Macro read port
  output logic                     read_go,
  output logic [7:0]               read_address,
  input  logic [BEAT_BITS-1:0]     read_low,
  input  logic [BEAT_BITS-1:0]     read_high,
  output logic                     release_valid,
  output logic [SLOT_BITS-1:0]     release_slot,

  // Crossbar input register
  output logic                     xi_valid,
  output logic                     xi_sof,
  output logic                     xi_last,
  output logic [CLASS_BITS-1:0]    xi_class,
  output logic [PORT_BITS-1:0]     xi_egress,
  output logic [BEAT_BITS-1:0]     xi_data,
  input  logic                     xi_taken,

  // Matcher status
  output logic                     can_match,
  output logic                     pend_started,
  output logic                     busy
);

  localparam int WORD_BITS = 3;
  localparam int BUFFER_DEPTH = 4;
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS_PER_FLIT - 1);

  // Running and pending flits
  logic                    run_valid;
  logic [SLOT_BITS-1:0]    run_slot;
  logic [WORD_BITS-1:0]    run_word;
  logic [PORT_BITS-1:0]    run_egress;
  logic [CLASS_BITS-1:0]   run_class;
  logic                    pend_valid;
  logic [SLOT_BITS-1:0]    pend_slot;
  logic [PORT_BITS-1:0]    pend_egress;
  logic [CLASS_BITS-1:0]   pend_class;

  // Read decision
  logic [3:0]              committed;
  logic                    room;
  logic                    read_window;
  logic                    run_ready;
  logic                    ready_q;
  logic                    run_read;
  logic                    run_final;
  logic                    take_accept;
  logic                    engine_free;
  logic                    bypass;
  logic                    start_pending;
  logic                    start_accept;
  logic [SLOT_BITS-1:0]    read_slot;
  logic [WORD_BITS-1:0]    read_word;
  logic [PORT_BITS-1:0]    read_egress;
  logic [CLASS_BITS-1:0]   read_class;

  // Read in the command register
  logic                    issue_valid;
  logic                    issue_first;
  logic                    issue_last;
  logic [SLOT_BITS-1:0]    issue_slot;
  logic [PORT_BITS-1:0]    issue_egress;
  logic [CLASS_BITS-1:0]   issue_class;

  // Read data on the macro outputs
  logic                    data_valid;
  logic                    data_first;
  logic                    data_last;
  logic [PORT_BITS-1:0]    data_egress;
  logic [CLASS_BITS-1:0]   data_class;

  // Beat buffer behind the macros
  logic [BEAT_BITS-1:0]    buffer_data   [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_sof;
  logic [BUFFER_DEPTH-1:0] buffer_last;
  logic [PORT_BITS-1:0]    buffer_egress [BUFFER_DEPTH];
  logic [CLASS_BITS-1:0]   buffer_class  [BUFFER_DEPTH];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              buffer_count;
  logic                    stored;

  // Next beat for XI
  logic                    xi_free;
  logic                    xi_load;
  logic [BEAT_BITS-1:0]    next_data;
  logic                    next_sof;
  logic                    next_last;
  logic [PORT_BITS-1:0]    next_egress;
  logic [CLASS_BITS-1:0]   next_class;

  // Progress of the running flit into XI
  logic                    run_seen;
  logic [4:0]              beats_left;
  logic                    near_end;
  logic                    can_match_next;

  // Check room for both beats
  // The count includes beats already on their way. Five places (XI and four entries) cover the three edges
  // from decision to capture, so reads keep one beat per cycle.
  assign committed = {3'b000, xi_valid} + {1'b0, buffer_count} + {2'b00, data_valid, 1'b0};
  assign room = committed <= 4'd3;
  assign read_window = !phase;

  // Check that the word is written
  // A write counts once it is in the command register. The test is registered in the read cycle before
  // each decision. A flit started at a write-cycle edge reads word 0 first, which is written by then.
  assign run_ready = ready_q | (run_word == '0);
  assign run_read = read_window & run_valid & run_ready & room;
  assign run_final = run_read & (run_word == LAST_WORD);

  // Start the next flit
  // A flit starts when the last read of the running flit is issued. An accept into an idle engine reads
  // word 0 at once. Its write is at least two cycles old, because a request is registered after the link
  // and an accept after the request.
  assign take_accept = accept_valid & accept_found;
  assign engine_free = !run_valid | run_final;
  assign bypass = read_window & take_accept & !run_valid & !pend_valid & room;
  assign start_pending = engine_free & pend_valid;
  assign start_accept = engine_free & !pend_valid & take_accept;

  assign read_go = run_read | bypass;
  assign read_slot = run_valid ? run_slot : accept_slot;
  assign read_word = run_valid ? run_word : '0;
  assign read_egress = run_valid ? run_egress : accept_egress;
  assign read_class = run_valid ? run_class : accept_class;
  assign read_address = {read_slot, read_word};

  always_ff @(posedge clk) begin
    ready_q <= complete[run_slot] | ((run_slot == write_slot) & ({1'b0, run_word} < write_words));
  end

  // Update running and pending flits
  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      pend_valid <= 1'b0;
      pend_started <= 1'b0;
    end else begin
      run_valid <= start_pending | start_accept | (run_valid & !run_final);
      pend_valid <= (take_accept & !start_accept) | (pend_valid & !start_pending);
      pend_started <= start_pending | start_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      run_slot <= pend_slot;
      run_egress <= pend_egress;
      run_class <= pend_class;
      run_word <= '0;
    end else if (start_accept) begin
      run_slot <= accept_slot;
      run_egress <= accept_egress;
      run_class <= accept_class;
      run_word <= bypass ? WORD_BITS'(1) : '0;
    end else if (run_read) begin
      run_word <= run_word + 1'b1;
    end
    if (take_accept & !start_accept) begin
      pend_slot <= accept_slot;
      pend_egress <= accept_egress;
      pend_class <= accept_class;
    end
  end

  // Follow each read to the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issue_valid <= read_go;
      data_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      issue_first <= read_word == '0;
      issue_last <= read_word == LAST_WORD;
      issue_slot <= read_slot;
      issue_egress <= read_egress;
      issue_class <= read_class;
    end
    if (issue_valid) begin
      data_first <= issue_first;
      data_last <= issue_last;
      data_egress <= issue_egress;
      data_class <= issue_class;
    end
  end

  // Release the slot on its last read
  assign release_valid = issue_valid & issue_last;
  assign release_slot = issue_slot;

  // Write both halves into the buffer
  // The low beat also goes straight to XI when the buffer is empty and is then popped at once, so that the
  // buffer write enables never wait for xi_taken.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic write_low;
    logic write_high;

    assign write_low = data_valid & (write_pointer == 2'(entry));
    assign write_high = data_valid & (write_pointer + 2'd1 == 2'(entry));

    always_ff @(posedge clk) begin
      if (write_low) begin
        buffer_data[entry] <= read_low;
        buffer_sof[entry] <= data_first;
        buffer_last[entry] <= 1'b0;
        buffer_egress[entry] <= data_egress;
        buffer_class[entry] <= data_class;
      end else if (write_high) begin
        buffer_data[entry] <= read_high;
        buffer_sof[entry] <= 1'b0;
        buffer_last[entry] <= data_last;
        buffer_egress[entry] <= data_egress;
        buffer_class[entry] <= data_class;
      end
    end
  end

  // Choose the oldest beat for XI
  assign stored = buffer_count != '0;
  assign xi_free = !xi_valid | xi_taken;
  assign xi_load = xi_free & (stored | data_valid);
  assign next_data = stored ? buffer_data[read_pointer] : read_low;
  assign next_sof = stored ? buffer_sof[read_pointer] : data_first;
  assign next_last = stored & buffer_last[read_pointer];
  assign next_egress = stored ? buffer_egress[read_pointer] : data_egress;
  assign next_class = stored ? buffer_class[read_pointer] : data_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      write_pointer <= write_pointer + {data_valid, 1'b0};
      read_pointer <= read_pointer + {1'b0, xi_load};
      buffer_count <= buffer_count + {1'b0, data_valid, 1'b0} - {2'b00, xi_load};
    end
  end

  // Load XI, also when taken
  always_ff @(posedge clk) begin
    if (rst) begin
      xi_valid <= 1'b0;
      xi_sof <= 1'b0;
      xi_last <= 1'b0;
      xi_egress <= '0;
      xi_class <= '0;
    end else begin
      xi_valid <= xi_load | (xi_valid & !xi_taken);
      if (xi_load) begin
        xi_sof <= next_sof;
        xi_last <= next_last;
        xi_egress <= next_egress;
        xi_class <= next_class;
      end
    end
  end

  // Load XI data
  // The data loads whenever XI is free, so that the wide enable waits for xi_taken alone.
  always_ff @(posedge clk) begin
    if (xi_free) begin
      xi_data <= next_data;
    end
  end

  // Count beats left to load
  // A flit starts only after the sof of the one before has reached XI, so the two never meet in one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_seen <= 1'b0;
    end else if (start_pending | start_accept) begin
      run_seen <= 1'b0;
    end else if (xi_load & next_sof) begin
      run_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else if (xi_load & next_sof) begin
      beats_left <= 5'(BEATS_PER_FLIT - 1);
    end else if (xi_load & (beats_left != '0)) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  // Offer the port to the matcher
  // The port is offered near the end of its flit, unless XI is stalled.
  assign near_end = run_seen & (beats_left <= 5'(BEATS_PER_FLIT / 2));
  assign can_match_next = !pend_valid & !(xi_valid & !xi_taken) & (!run_valid | near_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      can_match <= 1'b0;
    end else begin
      can_match <= can_match_next;
    end
  end

  assign busy = run_valid | pend_valid | issue_valid | data_valid | stored | xi_valid | pend_started
              | (can_match == rst);

endmodule
