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

  // admitted slot, first pipeline stage
  input  logic                   admit_valid,
  input  logic [1:0]             admit_lanes,    // lanes of the slot, 1 to L
  output logic [L*SAMPLE_BITS-1:0] lane_sample,
  output logic [L-1:0]           lane_bad,

  // events
  output logic                   push_event,
  output logic                   status_valid,
  output logic                   status_error,
  output logic                   error_event
);

  typedef enum logic [1:0] {
    SYNC,
    DATA,
    CHECK,
    PAD
  } mode_t;

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 2 * SAMPLE_BITS + 1;

  // INPUT SKID BUFFER
  logic [1:0]  held_count;
  logic [48:0] head;
  logic [48:0] spare;
  logic        accept;
  logic        take;
  logic [1:0]  held_count_next;

  assign accept = lnk_tvalid && lnk_tready;

  always_comb begin
    held_count_next = held_count;
    if (accept && !take) begin
      held_count_next = held_count + 2'd1;
    end else if (take && !accept) begin
      held_count_next = held_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      lnk_tready <= 1'b0;
    end else begin
      held_count <= held_count_next;
      lnk_tready <= (held_count_next <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (held_count == 2'd0 || (held_count == 2'd1 && take)) begin
      if (accept) begin
        head <= {lnk_tlast, lnk_tdata};
      end
    end else if (take) begin
      head <= spare;
    end
    if (accept && held_count == 2'd1 && !take) begin
      spare <= {lnk_tlast, lnk_tdata};
    end
  end

  logic       head_valid;
  logic       head_last;
  logic [4:0] head_row;
  logic       head_layer;
  logic [1:0] head_tag;

  assign head_valid = (held_count != 2'd0);
  assign head_last = head[48];
  assign head_row = head[44:40];
  assign head_layer = head[45];
  assign head_tag = head[47:46];

  // FRAMER STATE
  mode_t       mode;
  logic [5:0]  pass;
  logic [4:0]  beat;
  logic [1:0]  reading;
  logic        close_rest;
  logic        reported;
  logic        long_packet;
  logic        packet_start;          // the head beat follows a tlast beat
  logic        abandoned;             // the link left its last reading early
  logic [1:0]  abandoned_tag;
  logic [31:0] crc;

  mode_t       mode_next;
  logic [5:0]  pass_next;
  logic [4:0]  beat_next;
  logic [1:0]  reading_next;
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

  // expected reading and header
  logic       target_open;
  logic       target_valid;
  logic [1:0] target_tag;
  logic       header_expected;
  logic       header_first;
  logic       crc_good;
  logic       close_now;

  assign target_open = (reading == open_reading);
  assign target_valid = target_open ? open_valid : (next_valid && reading == open_reading + 2'd1);
  assign target_tag = target_open ? open_tag : next_tag;
  assign header_expected = target_valid && head_tag == target_tag && head_row == pass[5:1] && head_layer == pass[0];
  assign header_first = target_valid && head_tag == target_tag && head_row == 5'd0 && !head_layer;
  assign crc_good = (head[31:0] == ~crc);
  assign close_now = close_valid && close_reading == reading;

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
          if (!header_expected) begin
            take = 1'b1;
            status_now = 1'b1;
            status_error_now = 1'b1;
            error_now = 1'b1;
            reported_next = 1'b1;
            rest = 1'b1;
            mode_next = PAD;
          end else if (head_last) begin
            take = 1'b1;
            status_now = 1'b1;
            status_error_now = 1'b1;
            error_now = 1'b1;
            reported_next = 1'b1;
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
        end else if (head_valid) begin
          take = 1'b1;
          if (!header_expected) begin
            status_now = 1'b1;
            status_error_now = 1'b1;
            error_now = 1'b1;
            rest = 1'b1;
            advance = 1'b1;
          end else if (head_last) begin
            status_now = 1'b1;
            status_error_now = !crc_good || long_packet;
            error_now = !crc_good || long_packet;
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
        close_rest_next = 1'b0;
      end else begin
        pass_next = pass + 6'd1;
        mode_next = rest ? PAD : DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_rest_next && !close_rest) begin
      abandoned_tag <= target_tag;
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
    end else begin
      mode <= mode_next;
      pass <= pass_next;
      beat <= beat_next;
      reading <= reading_next;
      close_rest <= close_rest_next;
      reported <= reported_next;
      long_packet <= long_next;
      if (take) begin
        packet_start <= head_last;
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
    end
  end

  // PACKET CRC
  logic [31:0] crc_start;
  logic [31:0] crc_next;

  assign crc_start = (beat == 5'd0) ? 32'hFFFF_FFFF : crc;

  link_crc u_crc (
    .crc_in  (crc_start),
    .data    (head[47:0]),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (push && !push_pad) begin
      crc <= crc_next;
    end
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
  assign consumed = {2'b00, read_half} + {1'b0, admit_lanes};
  assign freed = admit_valid ? {1'b0, consumed[2:1]} : 3'd0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == e[2:0]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entries[e] <= write_entry;
    end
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
      if (admit_valid) begin
        read_pointer <= read_pointer + freed;
        read_half <= consumed[0];
      end
      fifo_count <= fifo_count + {3'b000, push} - {1'b0, freed};
    end
  end

  // LANE GEARBOX
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [SAMPLE_BITS-1:0] window_sample [4];
  logic                   window_bad [4];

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

    assign lane_used = (i < admit_lanes);
    assign lane_sample[i*SAMPLE_BITS +: SAMPLE_BITS] = lane_used ? window_sample[i + read_half] : '0;
    assign lane_bad[i] = lane_used && window_bad[i + read_half];
  end

endmodule
