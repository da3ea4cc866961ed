// Unit bench of the packer: rows from four COR streams in window order.
module pkr_tb
  import raja_pkg::*;
#(
  parameter int ROWS_SENT = 2,
  parameter int READY_PERCENT = 66,
  parameter int ADMIT_PERCENT = 90
);

  logic clk;
  logic rst_n;

  logic [CORS-1:0]      cor_valid;
  logic [4:0]           cor_row [CORS];
  logic [CORS-1:0]      cor_layer;
  logic [L-1:0]         cor_lanes [CORS];
  logic [L*7-1:0]       cor_col [CORS];
  logic [L*16-1:0]      cor_data [CORS];
  logic [CORS-1:0]      cor_end;

  logic                 hdr_valid;
  logic [4:0]           hdr_row;
  logic                 hdr_layer;
  logic [15:0]          hdr_reading;
  logic [23:0]          hdr_angle;
  logic [1:0]           hdr_tag;
  logic [7:0]           hdr_errors;

  logic                 release_valid;
  logic [3:0]           release_slot;
  logic [127:0]         upl_tdata;
  logic                 upl_tvalid;
  logic                 upl_tlast;
  logic                 upl_tready;
  logic [SCAN_PKR_CHAINS-1:0] scan_out;

  pkr u_pkr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .cor0_valid    (cor_valid[0]),
    .cor0_row      (cor_row[0]),
    .cor0_layer    (cor_layer[0]),
    .cor0_lanes    (cor_lanes[0]),
    .cor0_col      (cor_col[0]),
    .cor0_data     (cor_data[0]),
    .cor0_end      (cor_end[0]),
    .cor1_valid    (cor_valid[1]),
    .cor1_row      (cor_row[1]),
    .cor1_layer    (cor_layer[1]),
    .cor1_lanes    (cor_lanes[1]),
    .cor1_col      (cor_col[1]),
    .cor1_data     (cor_data[1]),
    .cor1_end      (cor_end[1]),
    .cor2_valid    (cor_valid[2]),
    .cor2_row      (cor_row[2]),
    .cor2_layer    (cor_layer[2]),
    .cor2_lanes    (cor_lanes[2]),
    .cor2_col      (cor_col[2]),
    .cor2_data     (cor_data[2]),
    .cor2_end      (cor_end[2]),
    .cor3_valid    (cor_valid[3]),
    .cor3_row      (cor_row[3]),
    .cor3_layer    (cor_layer[3]),
    .cor3_lanes    (cor_lanes[3]),
    .cor3_col      (cor_col[3]),
    .cor3_data     (cor_data[3]),
    .cor3_end      (cor_end[3]),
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

  int beats_seen;
  int rows_seen;
  int releases_seen;
  int errors;
  logic [31:0] crc_state;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // REFERENCE
  function automatic logic [15:0] sample_value(int row, int layer, int column);
    int mixed;
    mixed = column * 40503 + row * 7919 + layer * 104729;
    return 16'(mixed ^ (mixed >> 7));
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] state, logic [127:0] beat);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 128; i++) begin
      value = (value >> 1) ^ ((value[0] ^ beat[i]) ? 32'hEDB88320 : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [127:0] header_of(int pass);
    logic [127:0] beat;
    beat = '0;
    beat[15:0] = 16'h0005;
    beat[39:16] = 24'hA1B2C3;
    beat[44:40] = 5'(pass / 2);
    beat[45] = 1'(pass);
    beat[47:46] = 2'd2;
    beat[55:48] = 8'(8'h11 << (pass % 5));
    beat[127:112] = HEADER_MARK;
    return beat;
  endfunction

  function automatic logic [127:0] data_of(int pass, int index);
    logic [127:0] beat;
    for (int s = 0; s < 8; s++) begin
      beat[s*16 +: 16] = sample_value(pass / 2, pass % 2, 8 * index + s);
    end
    return beat;
  endfunction

  // COR STREAMS
  // Pass n of the bench is row n/2, layer n mod 2. A pass starts only when its row slot
  // has been released. COR 3 runs one cycle behind the others, as an extra top register
  // would make it.
  int slot_number;
  int pass_number;
  logic admit;
  logic [CORS-1:0] admit_history;
  int slot_history [CORS];
  int pass_history [CORS];

  task automatic drive_cor(int k, logic active, int pass, int slot);
    int half;
    int index;
    int column;
    half = slot % 2;
    cor_valid[k] <= active;
    cor_row[k] <= 5'(pass / 2);
    cor_layer[k] <= 1'(pass);
    cor_end[k] <= active && slot == SLOTS_PER_PASS - 1;
    for (int l = 0; l < L; l++) begin
      index = (slot / 2) * L + l;
      column = 64 * half + (index + 1) % 64;
      cor_lanes[k][l] <= active && index < 64;
      cor_col[k][l*7 +: 7] <= 7'(column);
      cor_data[k][l*16 +: 16] <= sample_value(pass / 2, pass % 2, 128 * k + column);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_number <= 0;
      pass_number <= 0;
      admit <= 1'b0;
      admit_history <= '0;
      cor_valid <= '0;
    end else begin
      admit <= pass_number < ROWS_SENT
               && (slot_number != 0 || pass_number < releases_seen + ROW_SLOTS)
               && ($urandom_range(0, 99) < ADMIT_PERCENT);
      if (admit && !(slot_number == 0 && pass_number >= releases_seen + ROW_SLOTS)) begin
        if (slot_number == SLOTS_PER_PASS - 1) begin
          slot_number <= 0;
          pass_number <= pass_number + 1;
        end else begin
          slot_number <= slot_number + 1;
        end
      end
      admit_history <= {admit_history[CORS-2:0], admit};
      slot_history[0] <= slot_number;
      pass_history[0] <= pass_number;
      for (int k = 0; k < 3; k++) begin
        drive_cor(k, admit, pass_number, slot_number);
      end
      drive_cor(3, admit_history[0], pass_history[0], slot_history[0]);
    end
  end

  // HEADERS
  // The first header comes before its row is written, the others some time after.
  task automatic send_header(int pass);
    @(posedge clk);
    hdr_valid <= 1'b1;
    hdr_row <= 5'(pass / 2);
    hdr_layer <= 1'(pass);
    hdr_reading <= 16'h0005;
    hdr_angle <= 24'hA1B2C3;
    hdr_tag <= 2'd2;
    hdr_errors <= 8'(8'h11 << (pass % 5));
    @(posedge clk);
    hdr_valid <= 1'b0;
  endtask

  // UPLINK CHECK

  always @(posedge clk) begin
    upl_tready <= $urandom_range(0, 99) < READY_PERCENT;
    if (rst_n && upl_tvalid && upl_tready) begin
      logic [127:0] expected;
      logic         expected_last;
      expected_last = (beats_seen == 65);
      if (beats_seen == 0) begin
        expected = header_of(rows_seen);
        crc_state = crc_beat(32'hFFFFFFFF, expected);
      end else if (beats_seen <= 64) begin
        expected = data_of(rows_seen, beats_seen - 1);
        crc_state = crc_beat(crc_state, expected);
      end else begin
        expected = {96'd0, ~crc_state};
      end
      if (upl_tdata !== expected || upl_tlast !== expected_last) begin
        errors <= errors + 1;
        $error("row %0d beat %0d: got %h last %b, expected %h last %b", rows_seen, beats_seen,
               upl_tdata, upl_tlast, expected, expected_last);
      end
      if (beats_seen == 65) begin
        beats_seen <= 0;
        rows_seen <= rows_seen + 1;
      end else begin
        beats_seen <= beats_seen + 1;
      end
    end
    if (rst_n && release_valid) begin
      if (release_slot != 4'(releases_seen % ROW_SLOTS)) begin
        $error("release of slot %0d, expected %0d", release_slot, releases_seen);
      end
      releases_seen <= releases_seen + 1;
    end
  end

  initial begin
    rst_n = 1'b0;
    hdr_valid = 1'b0;
    upl_tready = 1'b0;
    beats_seen = 0;
    rows_seen = 0;
    releases_seen = 0;
    errors = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    send_header(0);
    fork
      begin
        for (int p = 1; p < ROWS_SENT; p++) begin
          wait (pass_number > p);
          repeat ($urandom_range(1, 60)) @(posedge clk);
          send_header(p);
        end
      end
    join_none
    fork
      wait (releases_seen == ROWS_SENT);
      begin
        repeat (2000 + 400 * ROWS_SENT) @(posedge clk);
        $error("timeout with %0d rows and %0d releases", rows_seen, releases_seen);
      end
    join_any
    repeat (10) @(posedge clk);
    if (rows_seen != ROWS_SENT || releases_seen != ROWS_SENT || errors != 0 || upl_tvalid) begin
      $error("FAIL: %0d rows, %0d releases, %0d beat errors", rows_seen, releases_seen, errors);
    end else begin
      $display("PASS: %0d rows of 66 beats, CRC and releases as expected, L = %0d", rows_seen, L);
    end
    $finish;
  end

endmodule
