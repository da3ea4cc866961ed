`timescale 1ns/1ps

module pkr_port_tb;

  import raja_pkg::*;

  localparam int UPLINK_DEPTH = 32768;
  localparam int PACKET_BEATS = UPLINK_DATA_BEATS + 2;
  localparam int ROW_PACKETS = ROWS * LAYERS;
  localparam int HALF_SLOTS = SLOTS_PER_HALF;
  localparam int PASS_SLOTS = SLOTS_PER_PASS;
  localparam int MAX_DELAY = 16;
  localparam int RESET_CYCLES = 64;

  // RUN OPTIONS
  real   period_ns = 0.709;
  int    seed = 1;
  string case_name = "workload";
  int    stall_pct = 0;
  int    bubble_pct = 0;
  int    hold = 0;                      // cycles the uplink stays held with every row slot busy
  int    delay [CORS];
  longint cycle = 0;
  int    errors = 0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    real half_period;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    forever begin
      #(half_period) clk = 1'b1;
      #(period_ns - half_period) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  typedef struct packed {
    logic                    valid;
    logic [4:0]              row;
    logic                    layer;
    logic [L-1:0]            lanes;
    logic [L*7-1:0]          col;
    logic [L*OUTPUT_BITS-1:0] data;
    logic                    last;
  } stream_t;

  stream_t      stream [CORS];
  logic         hdr_valid = 1'b0;
  logic [4:0]   hdr_row = '0;
  logic         hdr_layer = 1'b0;
  logic [15:0]  hdr_reading = '0;
  logic [23:0]  hdr_angle = '0;
  logic [1:0]   hdr_tag = '0;
  logic [7:0]   hdr_errors = '0;
  logic         release_valid;
  logic [3:0]   release_slot;
  logic [127:0] upl_tdata;
  logic         upl_tvalid;
  logic         upl_tlast;
  logic         upl_tready = 1'b0;
  logic [SCAN_PKR_CHAINS-1:0] scan_out;

  pkr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .cor0_valid    (stream[0].valid),
    .cor0_row      (stream[0].row),
    .cor0_layer    (stream[0].layer),
    .cor0_lanes    (stream[0].lanes),
    .cor0_col      (stream[0].col),
    .cor0_data     (stream[0].data),
    .cor0_end      (stream[0].last),
    .cor1_valid    (stream[1].valid),
    .cor1_row      (stream[1].row),
    .cor1_layer    (stream[1].layer),
    .cor1_lanes    (stream[1].lanes),
    .cor1_col      (stream[1].col),
    .cor1_data     (stream[1].data),
    .cor1_end      (stream[1].last),
    .cor2_valid    (stream[2].valid),
    .cor2_row      (stream[2].row),
    .cor2_layer    (stream[2].layer),
    .cor2_lanes    (stream[2].lanes),
    .cor2_col      (stream[2].col),
    .cor2_data     (stream[2].data),
    .cor2_end      (stream[2].last),
    .cor3_valid    (stream[3].valid),
    .cor3_row      (stream[3].row),
    .cor3_layer    (stream[3].layer),
    .cor3_lanes    (stream[3].lanes),
    .cor3_col      (stream[3].col),
    .cor3_data     (stream[3].data),
    .cor3_end      (stream[3].last),
    .hdr_valid     (hdr_valid),
    .hdr_row       (hdr_row),
    .hdr_layer     (hdr_layer),
    .hdr_reading   (hdr_reading),
    .hdr_angle     (hdr_angle),
    .hdr_tag       (hdr_tag),
    .hdr_errors    (hdr_errors),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .upl_tdata     (upl_tdata),
    .upl_tvalid    (upl_tvalid),
    .upl_tlast     (upl_tlast),
    .upl_tready    (upl_tready)
  );

  // REPORTING
  int beats_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    $display("summary: %0d errors, %0d uplink beats checked", errors, beats_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1;
  logic [31:0] ready_state = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic random_below(input int limit, output int value);
    random_state = xorshift(random_state);
    value = int'(random_state % limit);
  endtask

  // CASE DATA
  // The model's uplink packets give both the COR samples and the row records.
  logic [131:0] uplink [UPLINK_DEPTH];
  logic [31:0]  counts [13];
  int           uplink_count = 0;
  int           packets = 0;

  function automatic logic [15:0] row_sample(input int packet, input int column);
    logic [127:0] beat;
    beat = uplink[packet * PACKET_BEATS + 1 + column / 8][127:0];
    return beat[(column % 8) * 16 +: 16];
  endfunction

  // WINDOW ORDER
  // Every COR gets the same window slot in the same cycle, and its output
  // reaches PKR after its own fixed delay.
  typedef struct packed {
    logic       valid;
    logic [9:0] packet;
    logic [6:0] slot;
  } step_t;

  step_t history [MAX_DELAY + 1];

  function automatic stream_t cor_output(input int k, input step_t step);
    stream_t out;
    int half;
    int index;
    out = '0;
    if (!step.valid) begin
      return out;
    end
    half = int'(step.slot) % 2;
    index = int'(step.slot) / 2;
    out.valid = 1'b1;
    out.row = 5'((int'(step.packet) % ROW_PACKETS) / 2);
    out.layer = step.packet[0];
    out.last = (int'(step.slot) == PASS_SLOTS - 1);
    for (int j = 0; j < L; j++) begin
      int module_column;
      module_column = index * L + 1 + j;
      if (module_column <= MODULE_COLUMNS) begin
        int column;
        column = half * MODULE_COLUMNS + ((module_column == MODULE_COLUMNS) ? 0 : module_column);
        out.lanes[j] = 1'b1;
        out.col[j*7 +: 7] = 7'(column);
        out.data[j*16 +: 16] = row_sample(int'(step.packet), k * COR_COLUMNS + column);
      end else begin
        out.col[j*7 +: 7] = 7'(int'(step.slot) * 5 + j);
        out.data[j*16 +: 16] = 16'(int'(step.packet) * 977 + j);
      end
    end
    return out;
  endfunction

  step_t current = '0;

  always @(posedge clk) begin
    history[0] <= current;
    for (int d = 1; d <= MAX_DELAY; d++) begin
      history[d] <= history[d-1];
    end
  end

  always_comb begin
    for (int k = 0; k < CORS; k++) begin
      stream[k] = cor_output(k, history[delay[k]]);
    end
  end

  // ROW SLOTS
  logic [ROW_SLOTS-1:0] busy = '0;
  logic [ROW_SLOTS-1:0] taken = '0;

  always @(posedge clk) begin
    logic [ROW_SLOTS-1:0] next;
    next = busy | taken;
    if (release_valid === 1'b1 && rst_n) begin
      if (!busy[release_slot]) begin
        fail($sformatf("release of row slot %0d, which holds no row", release_slot));
      end
      next[release_slot] = 1'b0;
    end
    busy <= rst_n ? next : '0;
  end

  function automatic int slot_of(input int packet);
    return ((packet % ROW_PACKETS) / 2 % 8) * 2 + packet % 2;
  endfunction

  // Rows go out in row order, each once its slot is free.
  int rows_started = 0;

  task automatic send_rows();
    for (int packet = 0; packet < packets; packet++) begin
      int slot;
      slot = slot_of(packet);
      @(negedge clk);
      current = '0;
      taken = '0;
      while (busy[slot]) begin
        @(negedge clk);
      end
      rows_started = packet + 1;
      for (int s = 0; s < PASS_SLOTS; s++) begin
        int roll;
        random_below(100, roll);
        while (roll < bubble_pct) begin
          current = '0;
          taken = '0;
          @(negedge clk);
          random_below(100, roll);
        end
        current.valid = 1'b1;
        current.packet = 10'(packet);
        current.slot = 7'(s);
        taken = (s == 0) ? ROW_SLOTS'(1) << slot : '0;
        @(negedge clk);
      end
      current = '0;
      taken = '0;
    end
  endtask

  // ROW RECORDS
  // A row's record follows its first window slot by a random time, in row order.
  logic traffic_on = 1'b0;

  initial begin : records
    wait (traffic_on);
    for (int packet = 0; packet < packets; packet++) begin
      logic [127:0] header;
      int wait_cycles;
      while (rows_started <= packet) begin
        @(negedge clk);
      end
      random_below(80, wait_cycles);
      repeat (wait_cycles) @(negedge clk);
      header = uplink[packet * PACKET_BEATS][127:0];
      hdr_valid = 1'b1;
      hdr_reading = header[15:0];
      hdr_angle = header[39:16];
      hdr_row = header[44:40];
      hdr_layer = header[45];
      hdr_tag = header[47:46];
      hdr_errors = header[55:48];
      @(negedge clk);
      hdr_valid = 1'b0;
      random_state = xorshift(random_state);
      {hdr_reading, hdr_errors, hdr_row} = random_state[28:0];
    end
  end

  // UPLINK HOLD
  // With a hold the uplink is not ready from reset until every row slot has
  // been busy for that many cycles, so the sender must wait for a release.
  logic holding = 1'b0;
  int   full_cycles = 0;

  always @(posedge clk) begin
    if (holding && busy == '1) begin
      full_cycles <= full_cycles + 1;
      if (full_cycles + 1 >= hold) begin
        holding <= 1'b0;
        $display("uplink released at cycle %0d, after %0d cycles with every row slot busy", cycle, hold);
      end
    end
  end

  // UPLINK
  int  expect_index = 0;
  logic pending = 1'b0;
  logic [128:0] held = '0;
  logic [1:0] crc_taken = '0;
  logic [3:0] crc_slot [2];

  always @(posedge clk) begin
    // A row slot is released two cycles after the row's CRC beat is taken.
    if (rst_n && crc_taken[1] && release_valid !== 1'b1) begin
      fail("no row slot released two cycles after a CRC beat was taken");
    end else if (rst_n && !crc_taken[1] && release_valid !== 1'b0) begin
      fail("row slot released without a CRC beat taken two cycles before");
    end else if (rst_n && crc_taken[1] && release_slot !== crc_slot[1]) begin
      fail($sformatf("release of row slot %0d, expected %0d", release_slot, crc_slot[1]));
    end
    crc_taken <= {crc_taken[0], rst_n && upl_tvalid === 1'b1 && upl_tready && upl_tlast === 1'b1};
    crc_slot[0] <= 4'(slot_of(expect_index / PACKET_BEATS));
    crc_slot[1] <= crc_slot[0];

    ready_state = xorshift(ready_state);
    if (rst_n && upl_tvalid === 1'b1) begin
      if (pending && {upl_tlast, upl_tdata} != held) begin
        fail("uplink beat changed before it was taken");
      end
      if (upl_tready) begin
        if (expect_index >= uplink_count) begin
          fail("uplink beat beyond the expected packets");
        end else if ({upl_tlast, upl_tdata} != uplink[expect_index][128:0]) begin
          fail($sformatf("uplink beat %0d (packet %0d beat %0d): %0b %h, expected %0b %h", expect_index,
                         expect_index / PACKET_BEATS, expect_index % PACKET_BEATS, upl_tlast, upl_tdata,
                         uplink[expect_index][128], uplink[expect_index][127:0]));
        end
        expect_index++;
        beats_checked++;
      end
    end else if (rst_n && pending) begin
      fail("uplink beat withdrawn before it was taken");
    end
    pending <= rst_n && upl_tvalid === 1'b1 && !upl_tready;
    held <= {upl_tlast, upl_tdata};
    upl_tready <= !holding && (ready_state % 100) >= stall_pct;
  end

  // RESET CHECKS
  // PKR registers its reset once, so upl_tvalid and release_valid are 0 from
  // the second edge at which rst_n is low.
  int low_edges = 0;

  always @(posedge clk) begin
    if (low_edges >= 2 && (upl_tvalid !== 1'b0 || release_valid !== 1'b0)) begin
      fail("valid output in reset");
    end
    low_edges = rst_n ? 0 : low_edges + 1;
  end

  // WATCHDOG
  longint idle = 0;

  always @(posedge clk) begin
    idle <= (upl_tvalid && upl_tready) ? 0 : idle + 1;
    if (idle == 20000) begin
      fail($sformatf("watchdog: no uplink beat for 20000 cycles, %0d of %0d beats taken", expect_index, uplink_count));
      finish_run();
    end
  end

  // MAIN
  initial begin : main
    string text;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("bubble_pct=%d", bubble_pct));
    void'($value$plusargs("hold=%d", hold));
    holding = (hold > 0);
    delay = '{2, 1, 1, 2};
    if ($value$plusargs("delays=%s", text)) begin
      void'($sscanf(text, "%d,%d,%d,%d", delay[0], delay[1], delay[2], delay[3]));
    end
    for (int k = 0; k < CORS; k++) begin
      if (delay[k] < 0 || delay[k] > MAX_DELAY) begin
        fail($sformatf("delay %0d of COR %0d out of range", delay[k], k));
        finish_run();
      end
    end
    random_state = xorshift(32'(seed) * 32'h9E3779B1 + 32'h7F4A7C15);
    ready_state = xorshift(random_state ^ 32'h5bd1e995);
    $display("PKR port bench: case %s, seed %0d, delays %0d %0d %0d %0d, uplink stall %0d%%, bubbles %0d%%, hold %0d",
             case_name, seed, delay[0], delay[1], delay[2], delay[3], stall_pct, bubble_pct, hold);

    $readmemh({"tests/cases/", case_name, "/counts.hex"}, counts);
    uplink_count = int'(counts[9]);
    if (uplink_count == 0 || uplink_count > UPLINK_DEPTH || uplink_count % PACKET_BEATS != 0) begin
      fail($sformatf("case %s: %0d uplink beats", case_name, uplink_count));
      finish_run();
    end
    $readmemh({"tests/cases/", case_name, "/uplink.hex"}, uplink, 0, uplink_count - 1);
    packets = uplink_count / PACKET_BEATS;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    traffic_on = 1'b1;
    send_rows();
    while (expect_index < uplink_count) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (busy != '0) begin
      fail($sformatf("row slots %b never released", busy));
    end
    finish_run();
  end

endmodule
