// Unit bench of one link ingress: CRC, framing, padding and resynchronisation.
`timescale 1ns/1ps
module top_ingress_tb;
  import raja_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] lnk_tdata = '0;
  logic        lnk_tvalid = 1'b0;
  logic        lnk_tlast = 1'b0;
  logic        lnk_tready;
  logic [1:0]  open_reading = 2'd0;
  logic        open_valid = 1'b1;
  logic [1:0]  open_tag = 2'd0;
  logic        next_valid = 1'b0;
  logic [1:0]  next_tag = 2'd1;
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
    .open_reading  (open_reading),
    .open_valid    (open_valid),
    .open_tag      (open_tag),
    .next_valid    (next_valid),
    .next_tag      (next_tag),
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
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++) begin
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  // EXPECTED SAMPLES AND STATUS
  logic [20:0] expected_samples [$];
  logic        expected_status [$];
  int          errors = 0;
  int          error_events = 0;
  int          timeout_events = 0;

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

  task automatic send_packet(input int row, input int layer, input int tag, input int data_beats,
                             input logic corrupt, input logic expect_error);
    logic [31:0] crc;
    logic [47:0] beat;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < data_beats; j++) begin
      beat[19:0] = 20'($urandom);
      beat[39:20] = 20'($urandom);
      beat[44:40] = 5'(row);
      beat[45] = 1'(layer);
      beat[47:46] = 2'(tag);
      for (int b = 0; b < 6; b++) begin
        crc = crc_byte(crc, beat[8*b +: 8]);
      end
      expected_samples.push_back({1'b0, beat[19:0]});
      expected_samples.push_back({1'b0, beat[39:20]});
      send_beat(beat, 1'b0);
    end
    for (int j = data_beats; j < 32; j++) begin
      expected_samples.push_back(21'h100000);
      expected_samples.push_back(21'h100000);
    end
    expected_status.push_back(expect_error);
    beat = {2'(tag), 1'(layer), 5'(row), 8'd0, ~crc ^ (corrupt ? 32'h0000_0100 : 32'd0)};
    send_beat(beat, 1'b1);
  endtask

  // ADMISSION AND CHECKS
  // Slots follow the sequencer's split of a pass, so at L = 3 the last slot
  // of each pass takes a single lane. The ingress registers the admit and
  // then the lanes, so a slot is checked on the second falling edge after it.
  int         credit = 0;
  int         checked = 0;
  int         column = 0;             // first column of the next slot
  logic       turn = 1'b0;
  logic [1:0] slot_lanes [2] = '{2'd0, 2'd0};  // lanes of the last two falling edges

  always @(posedge clk) begin
    if (push_event) begin
      credit += 2;
    end
    if (status_valid) begin
      if (expected_status.size() == 0) begin
        $error("unexpected status");
        errors++;
      end else if (expected_status.pop_front() != status_error) begin
        $error("status %0d, expected the other", status_error);
        errors++;
      end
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
      expected = expected_samples.pop_front();
      if ({lane_bad[i], lane_sample[i*SAMPLE_BITS +: SAMPLE_BITS]} != expected) begin
        $error("sample %0d: got %h, expected %h", checked, {lane_bad[i], lane_sample[i*SAMPLE_BITS +: SAMPLE_BITS]}, expected);
        errors++;
      end
      checked++;
    end
    for (int i = slot_lanes[1]; i < L; i++) begin
      if (slot_lanes[1] != 2'd0 && {lane_bad[i], lane_sample[i*SAMPLE_BITS +: SAMPLE_BITS]} != '0) begin
        $error("unused lane %0d not zero", i);
        errors++;
      end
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

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // good, corrupt CRC, short, good
    send_packet(0, 0, 0, 32, 1'b0, 1'b0);
    send_packet(0, 1, 0, 32, 1'b1, 1'b1);
    send_packet(1, 0, 0, 10, 1'b0, 1'b1);
    send_packet(1, 1, 0, 32, 1'b0, 1'b0);

    // wrong tag: the rest of the reading is padded and flagged
    for (int p = 4; p < 64; p++) begin
      expected_status.push_back(1'b1);
      for (int s = 0; s < 64; s++) begin
        expected_samples.push_back(21'h100000);
      end
    end
    send_beat({2'd3, 1'b0, 5'd2, 40'd0}, 1'b0);
    wait (expected_status.size() == 0);

    // the next reading is taken from its row 0, layer 0 packet
    next_valid = 1'b1;
    send_beat({2'd0, 1'b0, 5'd0, 40'd0}, 1'b1);
    send_packet(0, 0, 1, 32, 1'b0, 1'b0);
    wait (expected_samples.size() == 0 && expected_status.size() == 0);
    repeat (10) @(posedge clk);

    if (timeout_events != 0) begin
      $error("%0d timeout events, expected none", timeout_events);
      errors++;
    end

    if (error_events != 3) begin
      $error("error events %0d, expected 3", error_events);
      errors++;
    end
    if (checked != 65 * 64) begin
      $error("only %0d samples checked", checked);
      errors++;
    end
    $display("top_ingress_tb: %0d samples checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $error("top_ingress_tb FAILED");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("top_ingress_tb timed out");
    $finish;
  end

endmodule
