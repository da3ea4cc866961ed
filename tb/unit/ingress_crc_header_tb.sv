`timescale 1ns/1ps
module ingress_crc_header_tb;
  import raja_pkg::*;

  localparam logic [20:0] PADDED = 21'h100000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] lnk_tdata = '0;
  logic        lnk_tvalid = 1'b0;
  logic        lnk_tlast = 1'b0;
  logic        lnk_tready;
  logic        next_valid = 1'b0;
  logic        admit_valid = 1'b0;
  logic [1:0]  admit_lanes = 2'(L);
  logic [L*SAMPLE_BITS-1:0] lane_sample;
  logic [L-1:0] lane_bad;
  logic        push_event;
  logic        status_valid;
  logic        status_error;
  logic        error_event;
  logic        timeout_event;
  logic        owing;

  always #0.5 clk = !clk;

  link_ingress u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lnk_tdata     (lnk_tdata),
    .lnk_tvalid    (lnk_tvalid),
    .lnk_tlast     (lnk_tlast),
    .lnk_tready    (lnk_tready),
    .open_reading  (2'd0),
    .open_valid    (1'b1),
    .open_tag      (2'd0),
    .next_valid    (next_valid),
    .next_tag      (2'd1),
    .close_valid   (1'b0),
    .close_reading (2'd0),
    .admit_valid   (admit_valid),
    .admit_lanes   (admit_lanes),
    .lane_sample   (lane_sample),
    .lane_bad      (lane_bad),
    .push_event    (push_event),
    .status_valid  (status_valid),
    .status_error  (status_error),
    .error_event   (error_event),
    .timeout_event (timeout_event),
    .owing         (owing)
  );

  // REFERENCE CRC
  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [47:0] beat);
    for (int i = 0; i < 48; i++) begin
      crc = (crc[0] ^ beat[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [47:0] header(input int row, input int layer, input int tag);
    return {2'(tag), 1'(layer), 5'(row), 40'd0};
  endfunction

  // EXPECTED SAMPLES AND STATUS
  logic [20:0] expected_samples [$];
  logic        expected_status [$];
  int          errors = 0;
  int          error_events = 0;
  int          timeout_events = 0;
  int          statuses = 0;

  task automatic send_beat(input logic [47:0] data, input logic last);
    @(negedge clk);
    lnk_tdata = data;
    lnk_tlast = last;
    lnk_tvalid = 1'b1;
    @(posedge clk);
    while (!lnk_tready) begin
      @(posedge clk);
    end
    @(negedge clk);
    lnk_tvalid = 1'b0;
  endtask

  task automatic expect_padding(input int count);
    for (int s = 0; s < count; s++) begin
      expected_samples.push_back(PADDED);
    end
  endtask

  // One packet of pass (row, layer): data_beats data beats, the first 32 of them kept and covered
  // by the CRC, then a tlast beat whose header bits are crc_header. A data beat at changed_beat
  // (below data_beats) carries crc_header too, ends the packet as a missing tlast and is the last
  // beat sent here.
  task automatic send_packet(input int row, input int layer, input int tag, input int data_beats,
                             input logic [47:0] crc_header, input int changed_beat,
                             input logic expect_error);
    logic [31:0] crc;
    logic [47:0] beat;
    int kept;
    crc = 32'hFFFF_FFFF;
    kept = (changed_beat < data_beats) ? changed_beat : data_beats;
    kept = (kept > 32) ? 32 : kept;
    for (int j = 0; j < data_beats && j <= changed_beat; j++) begin
      beat = header(row, layer, tag);
      if (j == changed_beat) begin
        beat = crc_header;
      end
      beat[19:0] = 20'($urandom);
      beat[39:20] = 20'($urandom);
      if (j < 32) begin
        crc = crc_beat(crc, beat);
      end
      if (j < kept) begin
        expected_samples.push_back({1'b0, beat[19:0]});
        expected_samples.push_back({1'b0, beat[39:20]});
      end
      send_beat(beat, 1'b0);
    end
    expect_padding(64 - 2 * kept);
    expected_status.push_back(expect_error);
    if (changed_beat >= data_beats) begin
      send_beat(crc_header | {16'd0, ~crc}, 1'b1);
    end
  endtask

  // ADMISSION AND CHECKS
  // Slots follow the sequencer's split of a pass, so at L = 3 the last slot of each pass takes a
  // single lane. The ingress registers the admit and then the lanes, so a slot is checked on the
  // second falling edge after it.
  int         credit = 0;
  int         checked = 0;
  int         column = 0;
  logic       turn = 1'b0;
  logic [1:0] slot_lanes [2] = '{2'd0, 2'd0};

  always @(posedge clk) begin
    if (push_event) begin
      credit += 2;
    end
    if (status_valid) begin
      if (expected_status.size() == 0) begin
        $error("status %0d: none expected", statuses);
        errors++;
      end else if (expected_status.pop_front() != status_error) begin
        $error("status %0d: error %0d, expected the other", statuses, status_error);
        errors++;
      end
      statuses++;
    end
    if (error_event) begin
      error_events++;
    end
    if (timeout_event) begin
      timeout_events++;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < slot_lanes[1]; i++) begin
      logic [20:0] expected;
      logic [20:0] seen;
      seen = {lane_bad[i], lane_sample[i*SAMPLE_BITS +: SAMPLE_BITS]};
      expected = (expected_samples.size() > 0) ? expected_samples.pop_front() : 21'h1FFFFF;
      if (seen != expected) begin
        $error("sample %0d (pass %0d, column %0d): got %h, expected %h", checked, checked / 64,
               checked % 64, seen, expected);
        errors++;
      end
      checked++;
    end

    admit_valid = 1'b0;
    admit_lanes = 2'((64 - column < L) ? 64 - column : L);
    turn = !turn;
    if (rst_n && credit >= admit_lanes && turn) begin
      admit_valid = 1'b1;
      credit -= admit_lanes;
      column = (column + admit_lanes) % 64;
    end
    slot_lanes[1] = slot_lanes[0];
    slot_lanes[0] = admit_valid ? admit_lanes : 2'd0;
  end

  // TRAFFIC
  initial begin
    logic [47:0] cleared;
    cleared = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // full, short and long packets whose CRC beat carries another header
    send_packet(0, 0, 0, 32, header(0, 0, 0), 99, 1'b0);
    send_packet(0, 1, 0, 32, cleared, 99, 1'b0);
    send_packet(1, 0, 0, 32, header(1, 0, 0), 99, 1'b0);
    send_packet(1, 1, 0, 10, header(2, 0, 0), 99, 1'b1);
    send_packet(2, 0, 0, 32, header(2, 0, 0), 99, 1'b0);
    send_packet(2, 1, 0, 35, header(31, 1, 3), 99, 1'b1);
    send_packet(3, 0, 0, 32, header(3, 0, 2), 99, 1'b0);

    // a data beat with another header is a missing tlast, so the rest of the reading is padded
    send_packet(3, 1, 0, 32, header(4, 0, 0), 12, 1'b1);
    for (int p = 8; p < 64; p++) begin
      expected_status.push_back(1'b1);
      expect_padding(64);
    end
    for (int j = 13; j < 32; j++) begin
      send_beat(header(3, 1, 0) | 48'(j), 1'b0);
    end
    send_beat(header(3, 1, 0), 1'b1);
    wait (expected_status.size() == 0);

    // the next reading is taken from its row 0, layer 0 packet
    next_valid = 1'b1;
    send_packet(0, 0, 1, 32, header(5, 1, 0), 99, 1'b0);

    // a beat with another header after a 33rd data beat is a missing tlast too
    send_packet(0, 1, 1, 34, header(6, 0, 1), 33, 1'b1);
    for (int p = 2; p < 64; p++) begin
      expected_status.push_back(1'b1);
      expect_padding(64);
    end
    wait (expected_samples.size() == 0 && expected_status.size() == 0);
    repeat (10) @(posedge clk);

    // TOTALS
    if (timeout_events != 0) begin
      $error("%0d timeout events, expected none", timeout_events);
      errors++;
    end
    if (error_events != 4) begin
      $error("%0d error events, expected 4", error_events);
      errors++;
    end
    if (statuses != 128 || checked != 128 * 64) begin
      $error("%0d statuses and %0d samples checked, expected 128 and %0d", statuses, checked, 128 * 64);
      errors++;
    end
    $display("ingress_crc_header_tb: %0d statuses, %0d samples checked, %0d error events, %0d errors",
             statuses, checked, error_events, errors);
    if (errors != 0) begin
      $error("ingress_crc_header_tb FAILED");
    end else begin
      $display("ingress_crc_header_tb PASSED");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("ingress_crc_header_tb timed out with %0d statuses and %0d samples checked", statuses, checked);
    $finish;
  end

endmodule
