// Strobe queue, slot admission to the four CORs and the silent-link timeout.
module reading_sequencer
  import raja_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // reading strobe pins
  input  logic                rdg_strobe,
  input  logic [23:0]         rdg_angle,

  // control registers
  input  logic                run,
  input  logic [23:0]         timeout,

  // link FIFO fill, links owing their last CRC beat, packer slot release
  input  logic [MODULES-1:0]  push_event,
  input  logic [MODULES-1:0]  owing,
  input  logic                release_valid,
  input  logic [3:0]          release_slot,

  // admitted slot
  output logic                admit_valid,
  output logic                admit_half,
  output logic [5:0]          admit_col,
  output logic [1:0]          admit_lanes,
  output logic [4:0]          admit_row,
  output logic                admit_layer,
  output logic                admit_flush,

  // readings for ingress and headers
  output logic [1:0]          open_reading,   // number of the open reading, modulo 4
  output logic                open_valid,
  output logic [1:0]          open_tag,
  output logic [23:0]         open_angle,
  output logic                next_valid,
  output logic [1:0]          next_tag,
  output logic [23:0]         next_angle,
  output logic [1:0]          last_tag,
  output logic [23:0]         last_angle,

  // timeout closure
  output logic                close_valid,
  output logic [MODULES-1:0]  close_links,
  output logic [1:0]          close_reading,  // open reading number, modulo 4

  // events and status
  output logic                strobe_drop,
  output logic                reading_done,
  output logic [1:0]          strobes_queued
);

  localparam int PASSES = 2 * ROWS + 2;
  localparam int LAST_SLOT = SLOTS_PER_PASS - 1;
  localparam int LAST_POSITION = SLOTS_PER_HALF - 1;
  localparam int SLOT_BITS = $clog2(SLOTS_PER_PASS);

  // STROBE CAPTURE
  logic        strobe_in;
  logic [23:0] angle_in;
  logic [1:0]  strobe_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_in <= 1'b0;
    end else begin
      strobe_in <= rdg_strobe;
    end
  end

  always_ff @(posedge clk) begin
    angle_in <= rdg_angle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_count <= '0;
    end else if (strobe_in) begin
      strobe_count <= strobe_count + 2'd1;
    end
  end

  // SLOT POSITION
  // The decodes of the slot counters are kept as registers, because they
  // steer the admit decision and everything it loads.
  logic [6:0]           pass;
  logic [SLOT_BITS-1:0] slot;
  logic                 half;
  logic [5:0]           position;
  logic                 flush;
  logic                 first_slot;
  logic                 last_slot;
  logic                 last_pass;
  logic [1:0]           lanes;
  logic [1:0]           following_lanes;
  logic [4:0]           row;

  assign half = slot[0];
  assign position = 6'(slot >> 1);
  assign flush = pass[6];
  assign row = flush ? 5'd31 : pass[5:1];

  // the lane count of the slot after this one, which ends each half at L = 3
  assign following_lanes = (L == 3 && (slot == SLOT_BITS'(2 * LAST_POSITION - 1) || slot == SLOT_BITS'(2 * LAST_POSITION)))
                         ? 2'd1 : 2'(L);

  // ADMIT RULE
  logic [4:0]          credit [MODULES];
  logic [MODULES-1:0]  short_of_samples;
  logic [MODULES-1:0]  waiting;
  logic                links_ready;
  logic                slot_free;
  logic                room;
  logic                held;
  logic                owed;                 // a link owed its last CRC beat in the cycle before
  logic                admit_next;
  logic                reading_end;

  for (genvar m = 0; m < MODULES; m++) begin : g_short
    assign short_of_samples[m] = (credit[m] < {3'b000, lanes});
    assign waiting[m] = !flush && short_of_samples[m] && (m % 2 == 0 ? !half : half);
  end

  // The last flush slot waits until no link owes the CRC beat of its last
  // pass. Every link has then finished the reading before the next one
  // opens, so a closure always names the reading the link collects.
  assign links_ready = (waiting == '0);
  assign room = !first_slot || slot_free;
  assign admit_next = open_valid && room && links_ready && !(last_slot && last_pass && owed);
  assign held = open_valid && room && !links_ready;
  assign reading_end = admit_next && last_slot && last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 1'b0;
    end else begin
      owed <= (owing != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= '0;
      slot <= '0;
      first_slot <= 1'b1;
      last_slot <= 1'b0;
      last_pass <= 1'b0;
      lanes <= 2'(L);
    end else if (admit_next) begin
      if (last_slot) begin
        slot <= '0;
        pass <= last_pass ? 7'd0 : pass + 7'd1;
        first_slot <= 1'b1;
        last_slot <= 1'b0;
        last_pass <= (pass == 7'(PASSES - 2));
        lanes <= 2'(L);
      end else begin
        slot <= slot + SLOT_BITS'(1);
        first_slot <= 1'b0;
        last_slot <= (slot == SLOT_BITS'(LAST_SLOT - 1));
        lanes <= following_lanes;
      end
    end
  end

  // LINK CREDITS
  for (genvar m = 0; m < MODULES; m++) begin : g_credit
    logic [4:0] filled;
    logic [4:0] drained;

    assign filled = credit[m] + (push_event[m] ? 5'd2 : 5'd0);
    assign drained = filled - {3'b000, lanes};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[m] <= '0;
      end else if (admit_next && !flush && (m % 2 == 0 ? !half : half)) begin
        credit[m] <= drained;
      end else begin
        credit[m] <= filled;
      end
    end
  end

  // PACKER SLOTS
  // The row slots of this pass and of the following one are kept as
  // registers, so that a release only has to pass the slot select.
  logic [15:0] busy;
  logic [15:0] busy_cleared;
  logic [3:0]  this_index;
  logic        this_needs;
  logic [3:0]  following_index;
  logic        following_needs;
  logic [6:0]  third_pass;
  logic        free_this;
  logic        free_following;
  logic        advanced;

  function automatic logic [6:0] pass_after(input logic [6:0] p);
    return (p == 7'(PASSES - 1)) ? 7'd0 : p + 7'd1;
  endfunction

  // a pass windows the row before its own, so the first two passes need no slot
  function automatic logic needs_slot(input logic [6:1] p);
    return p[6] || p[5:1] != 5'd0;
  endfunction

  // pass bit 6 marks a flush pass, bits 3:0 hold the row's low bits and the layer
  function automatic logic [3:0] slot_of(input logic [4:0] p);
    return p[4] ? {3'b111, p[0]} : {p[3:1] - 3'd1, p[0]};
  endfunction

  assign busy_cleared = busy & ~(release_valid ? (16'd1 << release_slot) : 16'd0);
  assign third_pass = pass_after(pass_after(pass));
  assign slot_free = advanced ? free_following : free_this;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      this_index <= slot_of(5'd0);
      this_needs <= 1'b0;
      following_index <= slot_of(5'd1);
      following_needs <= 1'b0;
      free_this <= 1'b0;
      free_following <= 1'b0;
      advanced <= 1'b0;
    end else begin
      busy <= busy_cleared | ((admit_next && first_slot && this_needs) ? (16'd1 << this_index) : 16'd0);
      if (admit_next && last_slot) begin
        this_index <= following_index;
        this_needs <= following_needs;
        following_index <= slot_of({third_pass[6], third_pass[3:0]});
        following_needs <= needs_slot(third_pass[6:1]);
      end
      free_this <= !this_needs || !busy_cleared[this_index];
      free_following <= !following_needs || !busy_cleared[following_index];
      advanced <= admit_next && last_slot;
    end
  end

  // ADMIT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_valid <= 1'b0;
    end else begin
      admit_valid <= admit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_next) begin
      admit_half <= half;
      admit_col <= 6'(position * L);
      admit_lanes <= lanes;
      admit_row <= row;
      admit_layer <= pass[0];
      admit_flush <= flush;
    end
  end

  // SILENT-LINK TIMEOUT
  // The compare with TIMEOUT is split over two cycles, six-bit groups into
  // registers and their merge in the next cycle. The merge stands for the
  // timer and TIMEOUT of the cycle before, as the registered compare did, so
  // closures keep their cycle and a lowered TIMEOUT still fires.
  // Besides a slot held for samples, the timer runs in the flush passes
  // while a link owes the CRC beat of its last pass. Flush slots admitted
  // meanwhile do not restart it.
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 24 / GROUPS;

  logic [23:0]        timer;
  logic [GROUPS-1:0]  group_above;
  logic [GROUPS-1:0]  group_equal;
  logic               restarted;           // the timer restarted in the cycle before
  logic               at_timeout;
  logic               expired;
  logic [MODULES-1:0] closed;
  logic [MODULES-1:0] to_close;
  logic               draining;
  logic               running;
  logic               restart;
  logic               expire_now;

  always_comb begin
    at_timeout = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      at_timeout = group_above[g] || (group_equal[g] && at_timeout);
    end
  end

  assign draining = flush && (owing & ~closed) != '0;
  assign running = held || draining;
  assign expired = !restarted && at_timeout;
  assign expire_now = running && expired;
  assign restart = (admit_next && !draining) || expire_now;
  assign to_close = (waiting | (flush ? owing : '0)) & ~closed;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_above[g] <= timer[g*GROUP_BITS +: GROUP_BITS] > timeout[g*GROUP_BITS +: GROUP_BITS];
      group_equal[g] <= timer[g*GROUP_BITS +: GROUP_BITS] == timeout[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      restarted <= 1'b1;
      closed <= '0;
      close_valid <= 1'b0;
      close_links <= '0;
    end else begin
      if (restart) begin
        timer <= '0;
      end else if (running) begin
        timer[11:0] <= timer[11:0] + 12'd1;
        if (timer[11:0] == 12'hFFF) begin
          timer[23:12] <= timer[23:12] + 12'd1;
        end
      end
      restarted <= restart;
      if (reading_end) begin
        closed <= '0;
      end else if (expire_now) begin
        closed <= closed | to_close;
      end
      close_valid <= expire_now && to_close != '0;
      close_links <= expire_now ? to_close : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (expire_now) begin
      close_reading <= open_reading;
    end
  end

  // STROBE QUEUE
  // Entries fill from 0, so the count is read off the valid bits. The end of
  // the reading only selects between counts decoded ahead of it.
  logic [2:0]  queue_valid;
  logic [1:0]  queue_tag [3];
  logic [23:0] queue_angle [3];
  logic [3:0]  count_is;                   // entries held now, one-hot
  logic [3:0]  after_is;                   // entries held after a closing reading, one-hot
  logic        enqueue;

  assign count_is[0] = !queue_valid[0];
  assign count_is[1] = queue_valid[0] && !queue_valid[1];
  assign count_is[2] = queue_valid[1] && !queue_valid[2];
  assign count_is[3] = queue_valid[2];
  assign after_is = reading_end ? {1'b0, count_is[3:1]} : count_is;
  assign enqueue = strobe_in && run && !after_is[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      strobe_drop <= 1'b0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        logic shifted;
        shifted = reading_end ? (e < 2 ? queue_valid[e+1] : 1'b0) : queue_valid[e];
        queue_valid[e] <= shifted || (enqueue && after_is[e]);
      end
      strobe_drop <= strobe_in && run && after_is[3];
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_queue
    logic        load;
    logic        gated_clk;
    logic [1:0]  tag_source;
    logic [23:0] angle_source;
    logic [1:0]  tag;
    logic [23:0] angle;

    assign load = (enqueue && after_is[e]) || (reading_end && e < 2);

    if (e < 2) begin : g_shift
      assign tag_source = (enqueue && after_is[e]) ? strobe_count : queue_tag[e+1];
      assign angle_source = (enqueue && after_is[e]) ? angle_in : queue_angle[e+1];
    end else begin : g_last
      assign tag_source = strobe_count;
      assign angle_source = angle_in;
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag <= tag_source;
      angle <= angle_source;
    end

    assign queue_tag[e] = tag;
    assign queue_angle[e] = angle;
  end

  always_ff @(posedge clk) begin
    if (reading_end) begin
      last_tag <= queue_tag[0];
      last_angle <= queue_angle[0];
    end
  end

  // READING COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_reading <= '0;
      reading_done <= 1'b0;
    end else begin
      if (reading_end) begin
        open_reading <= open_reading + 2'd1;
      end
      reading_done <= reading_end;
    end
  end

  assign open_valid = queue_valid[0];
  assign open_tag = queue_tag[0];
  assign open_angle = queue_angle[0];
  assign next_valid = queue_valid[1];
  assign next_tag = queue_tag[1];
  assign next_angle = queue_angle[1];
  assign strobes_queued = 2'(queue_valid[1]) + 2'(queue_valid[2]);

endmodule
