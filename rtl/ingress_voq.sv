// Ingress VOQ lists

module ingress_voq
  import raisin_voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Flit linked with its first word
  input  logic                     link_valid,
  input  logic [SLOT_BITS-1:0]     link_slot,
  input  logic [PORT_BITS-1:0]     link_egress,
  input  logic [CLASS_BITS-1:0]    link_class,
  input  logic [NUM_PORTS-1:0]     link_egress_hot,
  input  logic [NUM_CLASSES-1:0]   link_class_hot,

  // Slot and egress state
  input  logic [SLOTS-1:0]         complete,
  input  logic [NUM_PORTS-1:0]     egress_enable,

  // Accept and the head it takes
  input  logic                     accept_valid,
  input  logic [PORT_BITS-1:0]     accept_egress,
  output logic                     accept_found,
  output logic [SLOT_BITS-1:0]     accept_slot,
  output logic [CLASS_BITS-1:0]    accept_class,

  // Head dropped for a disabled egress
  output logic                     discard,
  output logic [SLOT_BITS-1:0]     discard_slot,
  output logic [PORT_BITS-1:0]     discard_egress,

  output logic [NUM_PORTS-1:0]     request,
  output logic                     busy
);

  // Lists, one per egress and class
  logic [SLOT_BITS-1:0]   head        [NUM_PORTS][NUM_CLASSES];
  logic [SLOT_BITS-1:0]   tail        [NUM_PORTS][NUM_CLASSES];
  logic [NUM_CLASSES-1:0] nonempty    [NUM_PORTS];
  logic [SLOT_BITS-1:0]   next_slot   [SLOTS];

  // Completion ordering
  logic [ORDER_BITS-1:0]  record         [SLOTS];
  logic [ORDER_BITS-1:0]  posted_in      [NUM_PORTS];
  logic [ORDER_BITS-1:0]  posted_in_next [NUM_PORTS];
  logic [ORDER_BITS-1:0]  posted_out     [NUM_PORTS];
  logic [ORDER_BITS-1:0]  head_record    [NUM_PORTS];
  logic [ORDER_BITS-1:0]  order_gap      [NUM_PORTS];
  logic [NUM_CLASSES-1:0] eligible       [NUM_PORTS];

  // Class choice
  logic [CLASS_BITS-1:0]  last_class  [NUM_PORTS];
  logic [NUM_CLASSES-1:0] pick        [NUM_PORTS];
  logic [NUM_CLASSES-1:0] pick_q      [NUM_PORTS];
  logic [NUM_PORTS-1:0]   found_q;
  logic [NUM_CLASSES-1:0] accept_pick;
  logic [SLOT_BITS-1:0]   accept_head [NUM_CLASSES];
  logic                   taking;
  logic [PORT_BITS-1:0]   taking_egress;
  logic [CLASS_BITS-1:0]  taking_class;

  // Discard scan
  logic [NUM_PORTS-1:0]   enable_q;
  logic [NUM_PORTS-1:0]   disabled;
  logic [NUM_PORTS-1:0]   waiting;
  logic [PORT_BITS-1:0]   scan_egress;
  logic [CLASS_BITS-1:0]  scan_class;
  logic                   scan_hit;
  logic                   scan_move;
  logic                   discard_gap;

  // Dequeue, by accept or discard
  logic [PORT_BITS-1:0]   dequeue_egress;
  logic [CLASS_BITS-1:0]  dequeue_class;
  logic                   dequeue;
  logic [SLOT_BITS-1:0]   dequeue_head;
  logic [SLOT_BITS-1:0]   dequeue_next;
  logic                   dequeue_single;
  logic [ORDER_BITS-1:0]  dequeue_next_record;
  logic [NUM_CLASSES-1:0] dequeue_at  [NUM_PORTS];
  logic [NUM_CLASSES-1:0] enqueue_at  [NUM_PORTS];
  logic [SLOT_BITS-1:0]   link_tail;
  logic                   link_append;

  // Apply the completion rule
  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_eligible
    assign order_gap[e] = posted_out[e] - head_record[e];
    assign eligible[e][CLASS_POSTED] = nonempty[e][CLASS_POSTED];
    assign eligible[e][CLASS_NON_POSTED] = nonempty[e][CLASS_NON_POSTED];
    assign eligible[e][CLASS_COMPLETION] = nonempty[e][CLASS_COMPLETION] & !order_gap[e][ORDER_BITS-1];
  end

  // Precompute the next posted counts
  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_posted_in_next
    assign posted_in_next[e] = posted_in[e] + 1'b1;
  end

  // Pick the next class per egress
  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_pick
    logic [NUM_CLASSES-1:0] offered;
    logic                   after_posted;
    logic                   after_non_posted;
    logic                   after_completion;

    assign offered = eligible[e];
    assign after_posted = last_class[e] == CLASS_POSTED;
    assign after_non_posted = last_class[e] == CLASS_NON_POSTED;
    assign after_completion = last_class[e] == CLASS_COMPLETION;
    assign pick[e][CLASS_POSTED] = offered[CLASS_POSTED]
                                 & (after_completion
                                    | (after_non_posted & !offered[CLASS_COMPLETION])
                                    | (after_posted & !offered[CLASS_NON_POSTED] & !offered[CLASS_COMPLETION]));
    assign pick[e][CLASS_NON_POSTED] = offered[CLASS_NON_POSTED]
                                     & (after_posted
                                        | (after_completion & !offered[CLASS_POSTED])
                                        | (after_non_posted & !offered[CLASS_COMPLETION] & !offered[CLASS_POSTED]));
    assign pick[e][CLASS_COMPLETION] = offered[CLASS_COMPLETION]
                                     & (after_non_posted
                                        | (after_posted & !offered[CLASS_NON_POSTED])
                                        | (after_completion & !offered[CLASS_POSTED] & !offered[CLASS_NON_POSTED]));
  end

  // Register the picks
  // An accept selects among picks one cycle old. In that cycle heads are only added, because the
  // previous dequeue is several cycles back and a discard needs an egress the matcher no longer accepts.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      if (rst) begin
        pick_q[e] <= '0;
        found_q[e] <= 1'b0;
      end else begin
        pick_q[e] <= pick[e];
        found_q[e] <= |eligible[e];
      end
    end
  end

  // Hand the head to the reader
  assign accept_pick = pick_q[accept_egress];
  assign accept_found = found_q[accept_egress];
  assign accept_class = {accept_pick[CLASS_COMPLETION], accept_pick[CLASS_NON_POSTED]};

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_accept_head
    assign accept_head[c] = head[accept_egress][c];
  end

  always_comb begin
    accept_slot = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      accept_slot = accept_slot | ({SLOT_BITS{accept_pick[c]}} & accept_head[c]);
    end
  end

  // Dequeue at the next edge
  always_ff @(posedge clk) begin
    if (rst) begin
      taking <= 1'b0;
    end else begin
      taking <= accept_valid & accept_found;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      taking_egress <= accept_egress;
      taking_class <= accept_class;
    end
  end

  // Scan disabled egress lists
  // An enable must be low for two cycles, so that no accept already on its way meets a discard. No discard is
  // made while an accept is being taken off its list.
  assign disabled = ~egress_enable & ~enable_q;

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_waiting
    assign waiting[e] = disabled[e] & |nonempty[e];
  end

  // Look up head, successor and record
  assign dequeue_egress = taking ? taking_egress : scan_egress;
  assign dequeue_class = taking ? taking_class : scan_class;
  assign dequeue_head = head[dequeue_egress][dequeue_class];
  assign dequeue_next = next_slot[dequeue_head];
  assign dequeue_single = dequeue_head == tail[dequeue_egress][dequeue_class];
  assign dequeue_next_record = record[dequeue_next];

  assign scan_hit = disabled[scan_egress] & nonempty[scan_egress][scan_class] & complete[dequeue_head];
  assign scan_move = !taking & !scan_hit & |waiting;
  assign discard = scan_hit & !discard_gap & !accept_valid & !taking & !rst;
  assign discard_slot = dequeue_head;
  assign discard_egress = scan_egress;
  assign dequeue = taking | discard;

  for (genvar e = 0; e < NUM_PORTS; e++) begin : g_queue_strobe
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
      assign enqueue_at[e][c] = link_valid & link_egress_hot[e] & link_class_hot[c];
      assign dequeue_at[e][c] = dequeue & (dequeue_egress == PORT_BITS'(e)) & (dequeue_class == CLASS_BITS'(c));
    end
  end

  assign link_tail = tail[link_egress][link_class];
  assign link_append = link_valid & nonempty[link_egress][link_class];

  // Update heads and tails
  // A list emptied and refilled in one cycle takes the new slot as its head.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (dequeue_at[e][c]) begin
          head[e][c] <= dequeue_single ? link_slot : dequeue_next;
        end else if (enqueue_at[e][c] & !nonempty[e][c]) begin
          head[e][c] <= link_slot;
        end
        if (enqueue_at[e][c]) begin
          tail[e][c] <= link_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      if (rst) begin
        nonempty[e] <= '0;
      end else begin
        nonempty[e] <= (nonempty[e] & ~(dequeue_at[e] & {NUM_CLASSES{dequeue_single}})) | enqueue_at[e];
      end
    end
  end

  // Append and note records
  // A stale tail of an empty list is never written, because that slot may already sit inside another list.
  always_ff @(posedge clk) begin
    if (link_append) begin
      next_slot[link_tail] <= link_slot;
    end
    if (link_valid & (link_class == CLASS_COMPLETION)) begin
      record[link_slot] <= posted_in[link_egress];
    end
  end

  // Count posted flits and follow records
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      if (rst) begin
        posted_in[e] <= '0;
        posted_out[e] <= '0;
      end else begin
        if (enqueue_at[e][CLASS_POSTED]) begin
          posted_in[e] <= posted_in_next[e];
        end
        if (dequeue_at[e][CLASS_POSTED]) begin
          posted_out[e] <= posted_out[e] + 1'b1;
        end
      end
      if (dequeue_at[e][CLASS_COMPLETION]) begin
        head_record[e] <= dequeue_single ? posted_in[e] : dequeue_next_record;
      end else if (enqueue_at[e][CLASS_COMPLETION] & !nonempty[e][CLASS_COMPLETION]) begin
        head_record[e] <= posted_in[e];
      end
    end
  end

  // Move the class pointer on accepts only
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      if (rst) begin
        last_class[e] <= CLASS_COMPLETION;
      end else if (accept_valid & accept_found & (accept_egress == PORT_BITS'(e))) begin
        last_class[e] <= accept_class;
      end
    end
  end

  // Step the discard scan
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_egress <= '0;
      scan_class <= '0;
      discard_gap <= 1'b0;
      enable_q <= '0;
    end else begin
      discard_gap <= discard;
      enable_q <= egress_enable;
      if (scan_move) begin
        if (scan_class == CLASS_COMPLETION) begin
          scan_class <= CLASS_POSTED;
          scan_egress <= scan_egress + 1'b1;
        end else begin
          scan_class <= scan_class + 1'b1;
        end
      end
    end
  end

  // Register the requests
  // The egress of a head still being taken off its list asks nothing for that cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_PORTS; e++) begin
      request[e] <= !rst & egress_enable[e] & |eligible[e] & !(taking & (taking_egress == PORT_BITS'(e)));
    end
  end

  assign busy = discard_gap | taking | (egress_enable != enable_q);

endmodule
