// Ingress manager

module ingress_manager
  import raisin_voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,

  // Ingress pins
  input  logic                     in_valid,
  input  logic                     in_sof,
  input  logic [BEAT_BITS-1:0]     in_data,
  input  logic [PORT_BITS-1:0]     in_egress,
  input  logic [CLASS_BITS-1:0]    in_class,
  output logic                     credit,
  output logic                     up,

  // Configuration
  input  logic                     enable,
  input  logic [NUM_PORTS-1:0]     egress_enable,
  input  logic [LIMIT_BITS-1:0]    credit_limit,

  // Matcher
  output logic [NUM_PORTS-1:0]     request,
  output logic                     can_match,
  output logic                     pend_started,
  input  logic                     accept_valid,
  input  logic [PORT_BITS-1:0]     accept_egress,

  // Crossbar input register
  output logic                     xi_valid,
  output logic                     xi_sof,
  output logic                     xi_last,
  output logic [CLASS_BITS-1:0]    xi_class,
  output logic [PORT_BITS-1:0]     xi_egress,
  output logic [BEAT_BITS-1:0]     xi_data,
  input  logic                     xi_taken,

  // Counter events and gate enable
  output logic                     rx_event,
  output logic                     disc_event,
  output logic [PORT_BITS-1:0]     disc_egress,
  output logic                     active
);

  localparam int WORD_BITS = 3;
  localparam int ADDRESS_BITS = SLOT_BITS + WORD_BITS;
  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam logic [3:0] LAST_BEAT = 4'(BEATS_PER_FLIT - 1);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS_PER_FLIT - 1);

  logic rst_q;

  // Input register
  logic                    in_valid_q;
  logic                    in_sof_q;
  logic [BEAT_BITS-1:0]    in_data_q;
  logic [PORT_BITS-1:0]    in_egress_q;
  logic [CLASS_BITS-1:0]   in_class_q;

  // Flit framing
  logic                    frame_open;
  logic [3:0]              frame_beat;
  logic [SLOT_BITS-1:0]    frame_slot;
  logic                    frame_drop;
  logic [PORT_BITS-1:0]    frame_egress;
  logic [CLASS_BITS-1:0]   frame_class;
  logic                    frame_start;
  logic                    frame_advance;
  logic                    frame_end;
  logic                    stored_start;
  logic                    received;
  logic [CLASS_BITS-1:0]   start_class;
  logic                    open_next;
  logic [3:0]              beat_next;
  logic                    boundary;

  // Free slots
  logic [SLOTS-1:0]        free_map;
  logic [COUNT_BITS-1:0]   free_count;
  logic [SLOTS-1:0]        free_below [SLOT_BITS+1];
  logic [SLOTS-1:0]        lowest_free;
  logic [SLOT_BITS-1:0]    free_slot;
  logic                    slot_available;
  logic [SLOTS-1:0]        taken_map;
  logic [SLOTS-1:0]        released_map;
  logic [SLOTS-1:0]        discarded_map;

  // Transport register
  logic                    transport_valid;
  logic [3:0]              transport_beat;
  logic [SLOT_BITS-1:0]    transport_slot;
  logic [PORT_BITS-1:0]    transport_egress;
  logic [CLASS_BITS-1:0]   transport_class;
  logic [NUM_PORTS-1:0]    transport_egress_hot;
  logic [NUM_CLASSES-1:0]  transport_class_hot;
  logic [BEAT_BITS-1:0]    transport_data;

  // Beat pairing and write staging
  logic [BEAT_BITS-1:0]    even_data;
  logic [2*BEAT_BITS-1:0]  stage_data;
  logic [SLOT_BITS-1:0]    stage_slot;
  logic [WORD_BITS-1:0]    stage_word;
  logic                    stage_pending;
  logic                    word_arriving;
  logic                    link_valid;

  // Macro command register and phase
  logic                    phase;
  logic                    write_go;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    command_enable;
  logic                    command_write;
  logic [ADDRESS_BITS-1:0] command_address;
  logic [BEAT_BITS-1:0]    read_low;
  logic [BEAT_BITS-1:0]    read_high;

  // Write progress
  logic [SLOT_BITS-1:0]    write_slot;
  logic [3:0]              write_words;
  logic [SLOTS-1:0]        complete;
  logic [SLOTS-1:0]        completed_map;
  logic                    write_final;

  // Credits
  logic [COUNT_BITS-1:0]   outstanding;
  logic                    credit_open;
  logic                    up_next;
  logic                    credit_next;

  // Counter event pulses
  logic                    rx_first;
  logic                    disc_first;

  // Queue and read engine connections
  logic                    accept_found;
  logic [SLOT_BITS-1:0]    accept_slot;
  logic [CLASS_BITS-1:0]   accept_class;
  logic                    discard;
  logic [SLOT_BITS-1:0]    discard_slot;
  logic [PORT_BITS-1:0]    discard_egress;
  logic                    read_go;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    release_valid;
  logic [SLOT_BITS-1:0]    release_slot;
  logic                    voq_busy;
  logic                    reader_busy;

  // Register the core reset locally
  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  // Capture the pins, ignoring beats during reset
  always_ff @(posedge clk) begin
    in_valid_q <= in_valid & !rst_q;
    in_sof_q <= in_sof;
    in_data_q <= in_data;
    in_egress_q <= in_egress;
    in_class_q <= in_class;
  end

  // Frame beats by count
  // A beat 0 takes a slot or, with none free, drops the whole flit.
  assign frame_start = in_valid_q & !frame_open & in_sof_q;
  assign frame_advance = in_valid_q & frame_open;
  assign frame_end = frame_advance & (frame_beat == LAST_BEAT);
  assign stored_start = frame_start & slot_available;
  assign received = frame_end & !frame_drop;
  assign start_class = (in_class_q == 2'd3) ? CLASS_NON_POSTED : in_class_q;
  assign open_next = frame_start | (frame_open & !frame_end);
  assign beat_next = frame_start ? 4'd1 : frame_beat + {3'b000, frame_advance};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      frame_open <= 1'b0;
      frame_beat <= '0;
    end else begin
      frame_open <= open_next;
      frame_beat <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_slot <= free_slot;
      frame_drop <= !slot_available;
      frame_egress <= in_egress_q;
      frame_class <= start_class;
    end
  end

  // Find the lowest free slot
  always_comb begin
    free_below[0] = free_map << 1;
    for (int level = 0; level < SLOT_BITS; level++) begin
      free_below[level+1] = free_below[level] | (free_below[level] << (1 << level));
    end
  end

  assign lowest_free = free_map & ~free_below[SLOT_BITS];
  assign slot_available = |free_map;

  always_comb begin
    free_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_slot = free_slot | ({SLOT_BITS{lowest_free[slot]}} & SLOT_BITS'(slot));
    end
  end

  // Take, release and discard slots
  assign taken_map = lowest_free & {SLOTS{stored_start}};
  assign released_map = release_valid ? SLOTS'(1) << release_slot : '0;
  assign discarded_map = discard ? SLOTS'(1) << discard_slot : '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_map <= '1;
      free_count <= COUNT_BITS'(SLOTS);
    end else begin
      free_map <= (free_map & ~taken_map) | released_map | discarded_map;
      free_count <= free_count - COUNT_BITS'(stored_start) + COUNT_BITS'(release_valid) + COUNT_BITS'(discard);
    end
  end

  // Carry stored beats to the macro column
  always_ff @(posedge clk) begin
    if (rst_q) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= stored_start | (frame_advance & !frame_drop);
    end
  end

  always_ff @(posedge clk) begin
    transport_beat <= frame_start ? '0 : frame_beat;
    transport_slot <= frame_start ? free_slot : frame_slot;
    transport_egress <= frame_start ? in_egress_q : frame_egress;
    transport_class <= frame_start ? start_class : frame_class;
    transport_egress_hot <= NUM_PORTS'(1) << (frame_start ? in_egress_q : frame_egress);
    transport_class_hot <= NUM_CLASSES'(1) << (frame_start ? start_class : frame_class);
    transport_data <= in_data_q;
  end

  // Pair beats into staged words
  assign word_arriving = transport_valid & transport_beat[0];
  assign link_valid = transport_valid & (transport_beat == 4'd1);

  always_ff @(posedge clk) begin
    if (transport_valid & !transport_beat[0]) begin
      even_data <= transport_data;
    end
    if (word_arriving) begin
      stage_data <= {transport_data, even_data};
      stage_slot <= transport_slot;
      stage_word <= transport_beat[3:1];
    end
  end

  // Alternate write and read cycles
  // Phase 0 cycles write and phase 1 cycles read. The phase runs only while the region clock runs, which
  // moves the cycles chosen but never the order of writes and reads.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Write staged words
  // A word waits at most one cycle, because the next one needs two more beats.
  assign write_go = phase & (stage_pending | word_arriving);
  assign write_address = stage_pending ? {stage_slot, stage_word} : {transport_slot, transport_beat[3:1]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_pending <= 1'b0;
      command_enable <= 1'b0;
    end else begin
      stage_pending <= (stage_pending | word_arriving) & !write_go;
      command_enable <= write_go | read_go;
    end
  end

  // Register the macro command
  // The address is selected by phase alone, because read_go settles late after an accept.
  always_ff @(posedge clk) begin
    if (write_go | read_go) begin
      command_write <= write_go;
      command_address <= phase ? write_address : read_address;
    end
  end

  sram_256x128 u_sram_lo (
    .clk   (clk),
    .ce    (command_enable),
    .we    (command_write),
    .addr  (command_address),
    .wdata (stage_data[BEAT_BITS-1:0]),
    .rdata (read_low)
  );

  sram_256x128 u_sram_hi (
    .clk   (clk),
    .ce    (command_enable),
    .we    (command_write),
    .addr  (command_address),
    .wdata (stage_data[2*BEAT_BITS-1:BEAT_BITS]),
    .rdata (read_high)
  );

  // Track written words
  assign write_final = write_go & (write_address[WORD_BITS-1:0] == LAST_WORD);
  assign completed_map = write_final ? SLOTS'(1) << write_address[ADDRESS_BITS-1:WORD_BITS] : '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_words <= '0;
      complete <= '0;
    end else begin
      if (write_go) begin
        write_words <= {1'b0, write_address[WORD_BITS-1:0]} + 4'd1;
      end
      complete <= (complete & ~taken_map) | completed_map;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      write_slot <= write_address[ADDRESS_BITS-1:WORD_BITS];
    end
  end

  ingress_voq u_voq (
    .clk             (clk),
    .rst             (rst_q),
    .link_valid      (link_valid),
    .link_slot       (transport_slot),
    .link_egress     (transport_egress),
    .link_class      (transport_class),
    .link_egress_hot (transport_egress_hot),
    .link_class_hot  (transport_class_hot),
    .complete        (complete),
    .egress_enable   (egress_enable),
    .accept_valid    (accept_valid),
    .accept_egress   (accept_egress),
    .accept_found    (accept_found),
    .accept_slot     (accept_slot),
    .accept_class    (accept_class),
    .discard         (discard),
    .discard_slot    (discard_slot),
    .discard_egress  (discard_egress),
    .request         (request),
    .busy            (voq_busy)
  );

  ingress_reader u_reader (
    .clk           (clk),
    .rst           (rst_q),
    .phase         (phase),
    .accept_valid  (accept_valid),
    .accept_egress (accept_egress),
    .accept_found  (accept_found),
    .accept_slot   (accept_slot),
    .accept_class  (accept_class),
    .complete      (complete),
    .write_slot    (write_slot),
    .write_words   (write_words),
    .read_go       (read_go),
    .read_address  (read_address),
    .read_low      (read_low),
    .read_high     (read_high),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .xi_valid      (xi_valid),
    .xi_sof        (xi_sof),
    .xi_last       (xi_last),
    .xi_class      (xi_class),
    .xi_egress     (xi_egress),
    .xi_data       (xi_data),
    .xi_taken      (xi_taken),
    .can_match     (can_match),
    .pend_started  (pend_started),
    .busy          (reader_busy)
  );

  // Find flit boundaries at the pins
  // The pin term is last in the cone, so that up falls exactly at a flit boundary even under back-to-back flits.
  assign boundary = open_next ? ((beat_next == LAST_BEAT) & in_valid) : !(in_valid & in_sof);

  // Move up at flit boundaries
  assign up_next = !rst_q & (up ? (enable | !boundary) : (enable & boundary));

  // Return credits
  // A credit goes back while the outstanding count is below both the limit and the free slots.
  assign credit_open = up & (outstanding < credit_limit) & (outstanding < free_count);
  assign credit_next = credit_open & up_next;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      up <= 1'b0;
      credit <= 1'b0;
      outstanding <= '0;
    end else begin
      up <= up_next;
      credit <= credit_next;
      if (!up) begin
        outstanding <= '0;
      end else if (frame_start & !credit_next) begin
        outstanding <= outstanding - COUNT_BITS'(outstanding != '0);
      end else if (credit_next & !frame_start) begin
        outstanding <= outstanding + 1'b1;
      end
    end
  end

  // Stretch counter events
  // Each event lasts two cycles, so that exactly one cfg_clk edge samples it.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rx_event <= 1'b0;
      rx_first <= 1'b0;
      disc_event <= 1'b0;
      disc_first <= 1'b0;
      disc_egress <= '0;
    end else begin
      rx_event <= received | rx_first;
      rx_first <= received;
      disc_event <= discard | disc_first;
      disc_first <= discard;
      if (discard) begin
        disc_egress <= discard_egress;
      end
    end
  end

  // Keep the region clock running
  assign active = rst_q
                | in_valid_q
                | frame_open
                | transport_valid
                | stage_pending
                | command_enable
                | (free_count != COUNT_BITS'(SLOTS))
                | credit_open
                | credit
                | (up != enable)
                | (!up & (outstanding != '0))
                | rx_event
                | disc_event
                | voq_busy
                | reader_busy;

endmodule
