// Receive one module link, check its packets and hold the samples for the sequencer.
module link_ingress
  import raja_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // link pins
  input  logic [LINK_BITS-1:0]   lnk_tdata,
  input  logic                   lnk_tvalid,
  input  logic                   lnk_tlast,
  output logic                   lnk_tready,

  // readings known to the sequencer
  input  logic [1:0]             open_reading,   // number of the open reading, modulo 4
  input  logic                   open_valid,
  input  logic [1:0]             open_tag,
  input  logic                   next_valid,
  input  logic [1:0]             next_tag,

  // timeout closure
  input  logic                   close_valid,
  input  logic [1:0]             close_reading,

  // admitted slot of this link's half, and its samples two cycles later
  input  logic                   admit_valid,
  input  logic [1:0]             admit_lanes,    // lanes of the slot, 1 to L
  output logic [L*SAMPLE_BITS-1:0] lane_sample,
  output logic [L-1:0]           lane_bad,

  // events
  output logic                   push_event,
  output logic                   status_valid,
  output logic                   status_error,
  output logic                   error_event,
  output logic                   timeout_event,
  output logic                   owing          // last pass taken, its CRC beat still due
);

  typedef enum logic [1:0] {
    SYNC,
    DATA,
    CHECK,
    PAD
  } mode_t;

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 2 * SAMPLE_BITS + 1;

  // SEQUENCER INPUTS
  // Every input from the sequencer is registered here, next to the link,
  // and the decisions below start from these copies.
  logic       seen_open_valid;
  logic [1:0] seen_open_reading;
  logic [1:0] seen_open_tag;
  logic       seen_next_valid;
  logic [1:0] seen_next_tag;
  logic       seen_admit;
  logic [1:0] seen_admit_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_open_valid <= 1'b0;
      seen_open_reading <= '0;
      seen_next_valid <= 1'b0;
      seen_admit <= 1'b0;
    end else begin
      seen_open_valid <= open_valid;
      seen_open_reading <= open_reading;
      seen_next_valid <= next_valid;
      seen_admit <= admit_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_open_tag <= open_tag;
    seen_next_tag <= next_tag;
    seen_admit_lanes <= admit_lanes;
  end

  // INPUT BUFFER
  // Four beats in a ring. The pins move only the write index and the framer
  // only the read index, and each index carries a wrap bit.
  // tready is registered from the fill the buffer will have after this cycle
  // if the framer takes nothing, so it never waits for the framer's decision.
  // Four entries keep a link that sends a beat every cycle at full rate,
  // although tready ignores the take of the same cycle.
  localparam int HELD = 4;

  logic [48:0] held_beat [HELD];
  logic [2:0]  write_index;
  logic [1:0]  write_ahead;           // low bits of the write index plus one
  logic [2:0]  read_index;
  logic [HELD-1:0] read_select;       // read index, one-hot
  logic        held_full;
  logic        held_three;
  logic [48:0] head;
  logic        accept;
  logic        take;

  assign accept = lnk_tvalid && lnk_tready;

  // The head is picked by a one-hot copy of the read index, which spares the
  // framer's path a decode of the index.
  always_comb begin
    head = '0;
    for (int e = 0; e < HELD; e++) begin
      head = head | (held_beat[e] & {49{read_select[e]}});
    end
  end

  // The buffer never holds more than four beats, so the low index bits give
  // the fill modulo four and the wrap bits tell four from none.
  assign held_full = write_index[1:0] == read_index[1:0] && write_index[2] != read_index[2];
  assign held_three = write_ahead == read_index[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_ahead <= 2'd1;
      lnk_tready <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= write_index + 3'd1;
        write_ahead <= write_ahead + 2'd1;
      end
      lnk_tready <= !held_full && !(held_three && accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      read_select <= HELD'(1);
    end else if (take) begin
      read_index <= read_index + 3'd1;
      read_select <= {read_select[HELD-2:0], read_select[HELD-1]};
    end
  end

  for (genvar e = 0; e < HELD; e++) begin : g_held
    logic        gated_clk;
    logic [48:0] stored_beat;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && write_index[1:0] == e[1:0]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_beat <= {lnk_tlast, lnk_tdata};
    end

    assign held_beat[e] = stored_beat;
  end

  logic       head_valid;
  logic       head_last;
  logic [4:0] head_row;
  logic       head_layer;
  logic [1:0] head_tag;

  assign head_valid = (write_index != read_index);
  assign head_last = head[48];
  assign head_row = head[44:40];
  assign head_layer = head[45];
  assign head_tag = head[47:46];

  // FRAMER STATE
  mode_t       mode;
  logic [5:0]  pass;
  logic [4:0]  beat;
  logic [1:0]  reading;
  logic [1:0]  reading_tag;           // tag of the collected reading, once started
  logic        close_rest;
  logic        reported;
  logic        long_packet;
  logic        packet_start;          // the head beat follows a tlast beat
  logic        abandoned;             // the link left its last reading early
  logic [1:0]  abandoned_tag;
  logic [31:0] crc;
  logic        term_valid;            // a data term not yet in the CRC

  mode_t       mode_next;
  logic [5:0]  pass_next;
  logic [4:0]  beat_next;
  logic [1:0]  reading_next;
  logic        moving_on;
  logic        close_rest_next;
  logic        reported_next;
  logic        long_next;

  logic [3:0]  fifo_count;
  logic        fifo_space;
  logic        push;
  logic        push_pad;
  logic        status_now;
  logic        status_error_now;
  logic        error_now;

  assign fifo_space = !fifo_count[3];

  // TARGET READING
  // The link's reading is looked up in the sequencer's queue one cycle
  // ahead, for its reading number and for the one after it, which is taken
  // in the cycle after the link moves on.
  logic [1:0] lead;                   // reading number less the open one, modulo 4
  logic       same_valid;
  logic [1:0] same_tag;
  logic       ahead_valid;
  logic [1:0] ahead_tag;
  logic       moved_on;
  logic       target_valid;
  logic [1:0] target_tag;

  assign lead = reading - seen_open_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_valid <= 1'b0;
      ahead_valid <= 1'b0;
      moved_on <= 1'b0;
    end else begin
      same_valid <= (lead == 2'd0 && seen_open_valid) || (lead == 2'd1 && seen_next_valid);
      ahead_valid <= (lead == 2'd3 && seen_open_valid) || (lead == 2'd0 && seen_next_valid);
      moved_on <= moving_on;
    end
  end

  always_ff @(posedge clk) begin
    same_tag <= (lead == 2'd0) ? seen_open_tag : seen_next_tag;
    ahead_tag <= (lead == 2'd3) ? seen_open_tag : seen_next_tag;
  end

  assign target_valid = moved_on ? ahead_valid : same_valid;
  assign target_tag = moved_on ? ahead_tag : same_tag;

  // CLOSURE
  // A closure is matched with the link's reading as it is registered, for
  // the reading number and for the one after, like the target above.
  logic close_same;
  logic close_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_same <= 1'b0;
      close_ahead <= 1'b0;
    end else begin
      close_same <= close_valid && close_reading == reading;
      close_ahead <= close_valid && close_reading == reading + 2'd1;
    end
  end

  // HEADER CHECKS
  // Beats after a reading's first packet are checked against the tag that
  // packet carried, so that the beats that end its last packet are judged
  // the same after the sequencer has ended the reading. The tlast beat that
  // ends a packet of data beats is the CRC beat, and its header is not
  // checked.
  logic       header_expected;
  logic       header_first;
  logic       crc_good;
  logic       close_now;
  logic [1:0] collected_tag;

  assign header_expected = head_tag == reading_tag && head_row == pass[5:1] && head_layer == pass[0];
  assign header_first = target_valid && head_tag == target_tag && head_row == 5'd0 && !head_layer;
  assign crc_good = (head[31:0] == ~crc);
  assign close_now = moved_on ? close_ahead : close_same;
  assign collected_tag = (mode == SYNC) ? target_tag : reading_tag;

  // Beats of a reading this link left early are dropped at once; any other
  // beat waits until its reading is open or queued.
  logic leftover;

  assign leftover = abandoned && (head_tag == abandoned_tag || !packet_start);

  always_comb begin
    logic advance;
    logic rest;

    mode_next = mode;
    pass_next = pass;
    beat_next = beat;
    reading_next = reading;
    moving_on = 1'b0;
    close_rest_next = close_rest;
    reported_next = reported;
    long_next = long_packet;
    take = 1'b0;
    push = 1'b0;
    push_pad = 1'b0;
    status_now = 1'b0;
    status_error_now = 1'b0;
    error_now = 1'b0;
    advance = 1'b0;
    rest = close_rest;

    case (mode)
      SYNC: begin
        if (close_now) begin
          mode_next = PAD;
          pass_next = '0;
          beat_next = '0;
          rest = 1'b1;
          reported_next = 1'b0;
        end else if (head_valid && (target_valid || leftover)) begin
          if (!header_first || !packet_start) begin
            take = 1'b1;
          end else if (head_last) begin
            take = 1'b1;
            status_now = 1'b1;
            status_error_now = 1'b1;
            error_now = 1'b1;
            reported_next = 1'b1;
            mode_next = PAD;
            pass_next = '0;
            beat_next = '0;
          end else if (fifo_space) begin
            take = 1'b1;
            push = 1'b1;
            pass_next = '0;
            beat_next = 5'd1;
            reported_next = 1'b0;
            long_next = 1'b0;
            mode_next = DATA;
          end
        end
      end

      DATA: begin
        if (close_now) begin
          status_now = !reported;
          status_error_now = 1'b1;
          reported_next = 1'b1;
          rest = 1'b1;
          mode_next = PAD;
        end else if (head_valid) begin
          if (head_last && (beat != 5'd0 || header_expected)) begin
            take = 1'b1;
            status_now = 1'b1;
            status_error_now = 1'b1;
            error_now = 1'b1;
            reported_next = 1'b1;
            mode_next = PAD;
          end else if (!header_expected) begin
            take = 1'b1;
            status_now = 1'b1;
            status_error_now = 1'b1;
            error_now = 1'b1;
            reported_next = 1'b1;
            rest = 1'b1;
            mode_next = PAD;
          end else if (fifo_space) begin
            take = 1'b1;
            push = 1'b1;
            beat_next = beat + 5'd1;
            if (beat == 5'd31) begin
              mode_next = CHECK;
            end
          end
        end
      end

      CHECK: begin
        if (close_now) begin
          status_now = 1'b1;
          status_error_now = 1'b1;
          rest = 1'b1;
          advance = 1'b1;
        end else if (head_valid && !term_valid) begin
          take = 1'b1;
          if (head_last) begin
            status_now = 1'b1;
            status_error_now = !crc_good || long_packet;
            error_now = !crc_good || long_packet;
            advance = 1'b1;
          end else if (!header_expected) begin
            status_now = 1'b1;
            status_error_now = 1'b1;
            error_now = 1'b1;
            rest = 1'b1;
            advance = 1'b1;
          end else begin
            long_next = 1'b1;
          end
        end
      end

      default: begin
        if (close_now) begin
          rest = 1'b1;
        end
        if (!reported) begin
          status_now = 1'b1;
          status_error_now = 1'b1;
          reported_next = 1'b1;
        end
        if (fifo_space) begin
          push = 1'b1;
          push_pad = 1'b1;
          beat_next = beat + 5'd1;
          if (beat == 5'd31) begin
            advance = 1'b1;
          end
        end
      end
    endcase

    close_rest_next = rest;

    // next pass, or the end of this link's reading
    if (advance) begin
      beat_next = '0;
      reported_next = 1'b0;
      long_next = 1'b0;
      if (pass == 6'd63) begin
        mode_next = SYNC;
        pass_next = '0;
        reading_next = reading + 2'd1;
        moving_on = 1'b1;
        close_rest_next = 1'b0;
      end else begin
        pass_next = pass + 6'd1;
        mode_next = rest ? PAD : DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mode == SYNC) begin
      reading_tag <= target_tag;
    end
    if (close_rest_next && !close_rest) begin
      abandoned_tag <= collected_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SYNC;
      pass <= '0;
      beat <= '0;
      reading <= '0;
      close_rest <= 1'b0;
      reported <= 1'b0;
      long_packet <= 1'b0;
      packet_start <= 1'b1;
      abandoned <= 1'b0;
      push_event <= 1'b0;
      status_valid <= 1'b0;
      status_error <= 1'b0;
      error_event <= 1'b0;
      timeout_event <= 1'b0;
      owing <= 1'b0;
    end else begin
      mode <= mode_next;
      pass <= pass_next;
      beat <= beat_next;
      reading <= reading_next;
      close_rest <= close_rest_next;
      reported <= reported_next;
      long_packet <= long_next;
      // A closure ends the packet the link was taking, so that the module's
      // next packet can start the following reading.
      if (take) begin
        packet_start <= head_last;
      end else if (close_now && (mode == DATA || mode == CHECK)) begin
        packet_start <= 1'b1;
      end
      if (mode == SYNC && mode_next != SYNC) begin
        abandoned <= 1'b0;
      end else if (close_rest_next && !close_rest) begin
        abandoned <= 1'b1;
      end
      push_event <= push;
      status_valid <= status_now;
      status_error <= status_error_now;
      error_event <= error_now;
      timeout_event <= close_now;
      owing <= mode_next == CHECK && pass == 6'd63;
    end
  end

  // PACKET CRC
  // A data beat's term is reduced in the cycle it is taken and folded into
  // the CRC in the next, which keeps the feedback to a few XOR levels. The
  // CRC beat therefore waits a cycle when it follows the last data beat at
  // once.
  logic [31:0] term;
  logic        term_first;
  logic [31:0] data_term;
  logic [31:0] carried;
  logic        term_clk;
  logic        crc_clk;

  link_crc u_data_term (
    .crc_in  (32'd0),
    .data    (head[47:0]),
    .crc_out (data_term)
  );

  link_crc u_carry (
    .crc_in  (term_first ? 32'hFFFF_FFFF : crc),
    .data    (48'd0),
    .crc_out (carried)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= push && !push_pad;
    end
  end

  clock_gate u_term_gate (
    .clk       (clk),
    .enable    (push && !push_pad),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= data_term;
    term_first <= (beat == 5'd0);
  end

  clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (term_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= carried ^ term;
  end

  // SAMPLE FIFO
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  read_half;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [2:0]            freed;
  logic [2:0]            consumed;

  assign write_entry = push_pad ? {1'b1, {(2 * SAMPLE_BITS){1'b0}}} : {1'b0, head[2*SAMPLE_BITS-1:0]};
  assign consumed = {2'b00, read_half} + {1'b0, seen_admit_lanes};
  assign freed = seen_admit ? {1'b0, consumed[2:1]} : 3'd0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] stored_entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == e[2:0]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_entry <= write_entry;
    end

    assign entries[e] = stored_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_half <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (seen_admit) begin
        read_pointer <= read_pointer + freed;
        read_half <= consumed[0];
      end
      fifo_count <= fifo_count + {3'b000, push} - {1'b0, freed};
    end
  end

  // LANE GEARBOX
  logic [ENTRY_BITS-1:0]    first_entry;
  logic [ENTRY_BITS-1:0]    second_entry;
  logic [SAMPLE_BITS-1:0]   window_sample [4];
  logic                     window_bad [4];
  logic [L*SAMPLE_BITS-1:0] slot_sample;
  logic [L-1:0]             slot_bad;
  logic                     lane_clk;

  assign first_entry = entries[read_pointer];
  assign second_entry = entries[read_pointer + 3'd1];

  assign window_sample[0] = first_entry[SAMPLE_BITS-1:0];
  assign window_sample[1] = first_entry[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign window_sample[2] = second_entry[SAMPLE_BITS-1:0];
  assign window_sample[3] = second_entry[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign window_bad[0] = first_entry[ENTRY_BITS-1];
  assign window_bad[1] = first_entry[ENTRY_BITS-1];
  assign window_bad[2] = second_entry[ENTRY_BITS-1];
  assign window_bad[3] = second_entry[ENTRY_BITS-1];

  for (genvar i = 0; i < L; i++) begin : g_lane
    logic lane_used;

    assign lane_used = (i < seen_admit_lanes);
    assign slot_sample[i*SAMPLE_BITS +: SAMPLE_BITS] = lane_used ? window_sample[i + read_half] : '0;
    assign slot_bad[i] = lane_used && window_bad[i + read_half];
  end

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (seen_admit),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_sample <= slot_sample;
    lane_bad <= slot_bad;
  end

endmodule
