`timescale 1ns/1ps

module cor_port_tb;

  import raja_pkg::*;

  localparam int HALF_SLOTS = SLOTS_PER_HALF;
  localparam int PASS_SLOTS = SLOTS_PER_PASS;
  localparam int WINDOW_PASSES = ROWS * LAYERS + 2;   // flush passes included
  localparam int RESET_CYCLES = 64;
  localparam int REGISTER_LIMIT = 2000;               // cycles an access may take
  localparam int PIXELS = PIXELS_PER_COR;

  localparam logic [13:0] ADDR_K0 = 14'h2000;
  localparam logic [13:0] ADDR_SET_A = 14'h2004;
  localparam logic [13:0] ADDR_SET_B = 14'h2008;
  localparam logic [13:0] ADDR_NOGOOD = 14'h2010;
  localparam logic [13:0] ADDR_FILL = 14'h2020;

  // RUN OPTIONS
  real period_ns = 0.709;
  int seed = 1;
  int outer = 0;                                     // 1: no neighbour on either side
  longint cycle = 0;
  int errors = 0;
  int outputs_checked = 0;
  int edges_checked = 0;
  int accesses = 0;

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
  logic                         in_valid = 1'b0;
  logic                         in_half = 1'b0;
  logic [5:0]                   in_col = '0;
  logic [L-1:0]                 in_lanes = '0;
  logic [L*SAMPLE_BITS-1:0]     in_sample = '0;
  logic [L-1:0]                 in_bad = '0;
  logic [4:0]                   in_row = '0;
  logic                         in_layer = 1'b0;
  logic                         in_flush = 1'b0;
  logic                         edge_w_valid;
  logic [CORRECTED_BITS-1:0]    edge_w_data;
  logic                         edge_e_valid;
  logic [CORRECTED_BITS-1:0]    edge_e_data;
  logic                         nbr_w_valid;
  logic [CORRECTED_BITS-1:0]    nbr_w_data;
  logic                         nbr_e_valid;
  logic [CORRECTED_BITS-1:0]    nbr_e_data;
  logic                         reg_valid = 1'b0;
  logic                         reg_we = 1'b0;
  logic [COR_REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [CFG_DATA_BITS-1:0]     reg_wdata = '0;
  logic                         reg_done;
  logic [CFG_DATA_BITS-1:0]     reg_rdata;
  logic                         out_valid;
  logic [4:0]                   out_row;
  logic                         out_layer;
  logic [L-1:0]                 out_lanes;
  logic [L*7-1:0]               out_col;
  logic [L*OUTPUT_BITS-1:0]     out_data;
  logic                         out_end;
  logic [SCAN_COR_CHAINS-1:0]   scan_out;
  logic                         outer_tie;

  initial begin
    void'($value$plusargs("outer=%d", outer));
  end

  assign outer_tie = (outer != 0);

  cor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .outer_w      (outer_tie),
    .outer_e      (outer_tie),
    .in_valid     (in_valid),
    .in_half      (in_half),
    .in_col       (in_col),
    .in_lanes     (in_lanes),
    .in_sample    (in_sample),
    .in_bad       (in_bad),
    .in_row       (in_row),
    .in_layer     (in_layer),
    .in_flush     (in_flush),
    .edge_w_valid (edge_w_valid),
    .edge_w_data  (edge_w_data),
    .edge_e_valid (edge_e_valid),
    .edge_e_data  (edge_e_data),
    .nbr_w_valid  (nbr_w_valid),
    .nbr_w_data   (nbr_w_data),
    .nbr_e_valid  (nbr_e_valid),
    .nbr_e_data   (nbr_e_data),
    .reg_valid    (reg_valid),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .out_valid    (out_valid),
    .out_row      (out_row),
    .out_layer    (out_layer),
    .out_lanes    (out_lanes),
    .out_col      (out_col),
    .out_data     (out_data),
    .out_end      (out_end)
  );

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    $display("summary: %0d errors, %0d window slots, %0d edge samples and %0d register accesses checked",
             errors, outputs_checked, edges_checked, accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1;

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

  // PIXEL DATA
  // Columns -1 and 128 are the neighbours' edge samples, already corrected.
  int          sample [LAYERS][ROWS][COR_COLUMNS];
  logic        pad [LAYERS][ROWS][COR_COLUMNS];
  int          side_y [2][LAYERS][ROWS];             // 0 west, 1 east
  logic        side_bad [2][LAYERS][ROWS];
  logic [31:0] calibration [PIXELS];
  int          k [4];
  int          lin [2][3];                           // module A, module B

  task automatic new_reading();
    for (int l = 0; l < LAYERS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COR_COLUMNS; c++) begin
          int roll;
          int value;
          random_below(100, roll);
          random_below(1 << 20, value);
          if (roll < 60) begin
            value = 200000 + 300 * c + 5000 * r + (value % 20000);
          end else if (roll < 63) begin
            value = (1 << 20) - 1;
          end else if (roll < 66) begin
            value = 0;
          end
          sample[l][r][c] = value;
          random_below(100, roll);
          pad[l][r][c] = (roll == 0);
        end
        for (int s = 0; s < 2; s++) begin
          int roll;
          random_below(1 << 20, side_y[s][l][r]);
          random_below(100, roll);
          side_bad[s][l][r] = (roll < 8);
        end
      end
    end

    // a corner with no good neighbour, counted in NOGOOD
    pad[0][0][0] = 1'b1;
    pad[0][0][1] = 1'b1;
    pad[0][1][0] = 1'b1;
    pad[0][1][1] = 1'b1;
    side_bad[0][0][0] = 1'b1;
    side_bad[0][0][1] = 1'b1;
  endtask

  // ARITHMETIC
  typedef struct {
    logic present;
    logic bad;
    longint y;
  } pixel_t;

  function automatic longint clamp(input longint value, input longint high);
    return (value < 0) ? 0 : (value > high) ? high : value;
  endfunction

  function automatic pixel_t pixel(input int layer, input int row, input int column);
    pixel_t p;
    p.present = 1'b0;
    p.bad = 1'b0;
    p.y = 0;
    if (row < 0 || row >= ROWS) begin
      return p;
    end
    if (column < 0 || column >= COR_COLUMNS) begin
      int s;
      s = (column < 0) ? 0 : 1;
      if (outer_tie) begin
        return p;
      end
      p.present = 1'b1;
      p.bad = side_bad[s][layer][row];
      p.y = side_y[s][layer][row];
      return p;
    end
    begin
      logic [31:0] entry;
      longint product;
      entry = calibration[(layer * ROWS + row) * COR_COLUMNS + column];
      product = (longint'(sample[layer][row][column]) - longint'(entry[15:0])) * longint'(entry[30:16]);
      p.present = 1'b1;
      p.bad = entry[31] | pad[layer][row][column];
      p.y = clamp((product + (1 << 13)) >>> 14, (1 << 20) - 1);
    end
    return p;
  endfunction

  // z of one pixel, and whether its centre is bad with no good neighbour
  function automatic longint output_sample(input int layer, input int row, input int column, output logic no_good);
    pixel_t centre;
    pixel_t around [8];                              // W, E, N, S, NW, NE, SW, SE
    longint v;
    longint x;
    longint q;
    longint accumulator;
    longint values [8];
    int a [3];
    centre = pixel(layer, row, column);
    around[0] = pixel(layer, row, column - 1);
    around[1] = pixel(layer, row, column + 1);
    around[2] = pixel(layer, row - 1, column);
    around[3] = pixel(layer, row + 1, column);
    around[4] = pixel(layer, row - 1, column - 1);
    around[5] = pixel(layer, row - 1, column + 1);
    around[6] = pixel(layer, row + 1, column - 1);
    around[7] = pixel(layer, row + 1, column + 1);
    no_good = 1'b0;
    v = centre.y;
    if (centre.bad) begin
      longint sum;
      int n;
      sum = 0;
      n = 0;
      for (int i = 0; i < 8; i++) begin
        if (around[i].present && !around[i].bad) begin
          sum += around[i].y;
          n++;
        end
      end
      if (n == 0) begin
        no_good = 1'b1;
      end else begin
        longint reciprocal;
        reciprocal = ((1 << 17) + n) / (2 * n);
        v = clamp((sum * reciprocal + (1 << 15)) >> 16, (1 << 20) - 1);
      end
    end
    for (int i = 0; i < 8; i++) begin
      values[i] = (around[i].present && !around[i].bad) ? around[i].y : v;
    end
    accumulator = longint'(k[0]) * v + longint'(k[1]) * (values[0] + values[1])
                  + longint'(k[2]) * (values[2] + values[3])
                  + longint'(k[3]) * (values[4] + values[5] + values[6] + values[7]);
    x = clamp((accumulator + (1 << 13)) >>> 14, (1 << 20) - 1);
    a = lin[(column < MODULE_COLUMNS) ? 0 : 1];
    q = (x * x + (1 << 19)) >> 20;
    accumulator = (longint'(a[0]) <<< 18) + longint'(a[1]) * x + longint'(a[2]) * q;
    return clamp((accumulator + (1 << 17)) >>> 18, 65535);
  endfunction

  function automatic logic [20:0] corrected(input int layer, input int row, input int column);
    pixel_t p;
    p = pixel(layer, row, column);
    return {p.bad, 20'(p.y)};
  endfunction

  // EXPECTED OUTPUTS
  // One entry per window slot, in window order.
  typedef struct {
    logic [4:0]       row;
    logic             layer;
    logic [L-1:0]     lanes;
    logic [L*7-1:0]   col;
    logic [L*16-1:0]  data;
    logic             last;
  } output_t;

  output_t expected [$];
  int      expected_nogood = 0;
  int      edge_pass [2];                            // passes with samples seen per side
  int      edge_expected_passes = 0;
  int      edge_layer [ROWS * LAYERS];
  int      edge_row [ROWS * LAYERS];

  function automatic int wrap_column(input int module_column);
    return (module_column == MODULE_COLUMNS) ? 0 : module_column;
  endfunction

  task automatic expect_window_pass(input int row, input int layer);
    for (int s = 0; s < PASS_SLOTS; s++) begin
      output_t entry;
      int half;
      int index;
      half = s % 2;
      index = s / 2;
      entry.row = 5'(row);
      entry.layer = layer[0];
      entry.lanes = '0;
      entry.col = '0;
      entry.data = '0;
      entry.last = (s == PASS_SLOTS - 1);
      for (int j = 0; j < L; j++) begin
        int module_column;
        module_column = index * L + 1 + j;
        if (module_column <= MODULE_COLUMNS) begin
          int column;
          logic no_good;
          longint z;
          column = half * MODULE_COLUMNS + wrap_column(module_column);
          z = output_sample(layer, row, column, no_good);
          entry.lanes[j] = 1'b1;
          entry.col[j*7 +: 7] = 7'(column);
          entry.data[j*16 +: 16] = 16'(z);
          if (no_good) begin
            expected_nogood++;
          end
        end
      end
      expected.push_back(entry);
    end
  endtask

  // OUTPUT CHECKS
  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("output of row %0d layer %0d with none expected", out_row, out_layer));
      end else begin
        output_t entry;
        entry = expected.pop_front();
        outputs_checked++;
        if (out_row != entry.row || out_layer != entry.layer || out_lanes != entry.lanes || out_end != entry.last) begin
          fail($sformatf("output framing: row %0d layer %0d lanes %b end %0b, expected row %0d layer %0d lanes %b end %0b",
                         out_row, out_layer, out_lanes, out_end, entry.row, entry.layer, entry.lanes, entry.last));
        end
        for (int j = 0; j < L; j++) begin
          if (entry.lanes[j] && (out_col[j*7 +: 7] != entry.col[j*7 +: 7] || out_data[j*16 +: 16] != entry.data[j*16 +: 16])) begin
            fail($sformatf("row %0d layer %0d lane %0d: column %0d z %0d, expected column %0d z %0d",
                           entry.row, entry.layer, j, out_col[j*7 +: 7], out_data[j*16 +: 16],
                           entry.col[j*7 +: 7], entry.data[j*16 +: 16]));
          end
        end
      end
    end else if (rst_n && out_end === 1'b1) begin
      fail("out_end without out_valid");
    end
  end

  // EDGE SAMPLES AND NEIGHBOURS
  // The neighbours run the same slots, and their edge samples pass two
  // registers on the way here, as between the partitions.
  logic [21:0] west_pipe [2];
  logic [21:0] east_pipe [2];

  always @(posedge clk) begin
    logic [21:0] west_next;
    logic [21:0] east_next;
    west_next = '0;
    east_next = '0;
    for (int s = 0; s < 2; s++) begin
      logic valid;
      logic [20:0] data;
      valid = (s == 0) ? edge_w_valid : edge_e_valid;
      data = (s == 0) ? edge_w_data : edge_e_data;
      if (rst_n && valid === 1'b1) begin
        int n;
        n = edge_pass[s];
        if (n >= edge_expected_passes) begin
          fail($sformatf("%s edge sample with no pass to carry it", (s == 0) ? "west" : "east"));
        end else begin
          logic [20:0] want;
          want = corrected(edge_layer[n], edge_row[n], (s == 0) ? 0 : COR_COLUMNS - 1);
          edges_checked++;
          if (data != want) begin
            fail($sformatf("%s edge sample of pass %0d: %h, expected %h", (s == 0) ? "west" : "east", n, data, want));
          end
          if (s == 0) begin
            east_next = {1'b1, side_bad[1][edge_layer[n]][edge_row[n]], 20'(side_y[1][edge_layer[n]][edge_row[n]])};
          end else begin
            west_next = {1'b1, side_bad[0][edge_layer[n]][edge_row[n]], 20'(side_y[0][edge_layer[n]][edge_row[n]])};
          end
        end
        edge_pass[s] = n + 1;
      end
    end
    if (!rst_n || outer_tie) begin
      west_next = '0;
      east_next = '0;
    end
    west_pipe[0] <= west_next;
    west_pipe[1] <= west_pipe[0];
    east_pipe[0] <= east_next;
    east_pipe[1] <= east_pipe[0];
  end

  assign nbr_w_valid = west_pipe[1][21];
  assign nbr_w_data = west_pipe[1][20:0];
  assign nbr_e_valid = east_pipe[1][21];
  assign nbr_e_data = east_pipe[1][20:0];

  // RESET CHECKS
  // COR registers its reset once, so every valid output is 0 from the
  // second edge at which rst_n is low until the second edge after it rises.
  int low_edges = 0;
  int high_edges = 0;

  always @(posedge clk) begin
    if (low_edges >= 2 || (high_edges < 2 && low_edges == 0 && cycle > 2)) begin
      if (edge_w_valid !== 1'b0 || edge_e_valid !== 1'b0 || out_valid !== 1'b0 || reg_done !== 1'b0) begin
        fail($sformatf("valid output in reset: edge_w %b edge_e %b out %b reg_done %b",
                       edge_w_valid, edge_e_valid, out_valid, reg_done));
      end
    end
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges > 0) begin
        high_edges = 0;
      end
      low_edges = 0;
      if (high_edges < 2) begin
        high_edges++;
      end
    end
  end

  // REGISTER PORT
  // reg_done never rises without a request, and the read data stand with it.
  logic request_open = 1'b0;

  always @(posedge clk) begin
    if (rst_n && reg_done === 1'b1 && !request_open) begin
      fail("reg_done without a request");
    end
  end

  task automatic register_access(input logic write, input logic [13:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    int hold;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_open = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_done !== 1'b1 && waited < REGISTER_LIMIT);
    if (reg_done !== 1'b1) begin
      fail($sformatf("access to %h not done within %0d cycles", address, REGISTER_LIMIT));
    end
    read_data = reg_rdata;
    accesses++;

    // the top's registers return the acknowledge a few cycles later
    random_below(4, hold);
    repeat (hold) @(negedge clk);
    @(negedge clk);
    reg_valid = 1'b0;
    random_state = xorshift(random_state);
    reg_we = random_state[0];
    reg_addr = random_state[31:18];
    reg_wdata = xorshift(random_state);
    waited = 0;
    while (reg_done !== 1'b0 && waited < REGISTER_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    request_open = 1'b0;
  endtask

  task automatic register_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_expect(input logic [13:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    register_access(1'b0, address, 32'h0, data);
    if (data !== want) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, address, data, want));
    end
  endtask

  function automatic logic [31:0] coefficient_word(input int value);
    return {16'd0, 16'(value)};
  endfunction

  task automatic reset_coefficients();
    k = '{16384, 0, 0, 0};
    lin[0] = '{0, 16384, 0};
    lin[1] = '{0, 16384, 0};
  endtask

  task automatic check_coefficients(input string what);
    for (int i = 0; i < 4; i++) begin
      register_expect(ADDR_K0 + 14'(i), coefficient_word(k[i]), what);
    end
    for (int i = 0; i < 3; i++) begin
      register_expect(ADDR_SET_A + 14'(i), coefficient_word(lin[0][i]), what);
      register_expect(ADDR_SET_B + 14'(i), coefficient_word(lin[1][i]), what);
    end
  endtask

  task automatic load_coefficients(input int k0, input int k1, input int k2, input int k3,
                                   input int a0, input int a1, input int a2,
                                   input int b0, input int b1, input int b2);
    k = '{k0, k1, k2, k3};
    lin[0] = '{a0, a1, a2};
    lin[1] = '{b0, b1, b2};
    for (int i = 0; i < 4; i++) begin
      register_write(ADDR_K0 + 14'(i), {16'hFFFF, 16'(k[i])});
    end
    for (int i = 0; i < 3; i++) begin
      register_write(ADDR_SET_A + 14'(i), 32'(lin[0][i]));
      register_write(ADDR_SET_B + 14'(i), 32'(lin[1][i]));
    end
  endtask

  task automatic fill_calibration(input logic [31:0] entry);
    register_write(ADDR_FILL, entry);
    for (int p = 0; p < PIXELS; p++) begin
      calibration[p] = entry;
    end
  endtask

  task automatic write_entry(input int layer, input int row, input int column, input logic [31:0] entry);
    int p;
    p = (layer * ROWS + row) * COR_COLUMNS + column;
    register_write(14'(p), entry);
    calibration[p] = entry;
  endtask

  // SLOTS
  int bubble_pct = 10;

  task automatic admit_pass(input int pass);
    int row;
    int layer;
    logic flush;
    flush = (pass >= ROWS * LAYERS);
    row = flush ? ROWS - 1 : pass / 2;
    layer = pass % 2;
    if (!flush) begin
      edge_row[pass] = row;
      edge_layer[pass] = layer;
      edge_expected_passes = pass + 1;
    end
    if (pass >= 2) begin
      expect_window_pass(flush ? ROWS - 1 : row - 1, layer);
    end
    for (int s = 0; s < PASS_SLOTS; s++) begin
      int roll;
      int half;
      int index;
      random_below(100, roll);
      while (roll < bubble_pct) begin
        @(negedge clk);
        in_valid = 1'b0;
        random_below(100, roll);
      end
      half = s % 2;
      index = s / 2;
      @(negedge clk);
      in_valid = 1'b1;
      in_half = half[0];
      in_col = 6'(index * L);
      in_row = 5'(row);
      in_layer = layer[0];
      in_flush = flush;
      for (int j = 0; j < L; j++) begin
        int column;
        column = index * L + j;
        in_lanes[j] = (column < MODULE_COLUMNS);
        if (flush || column >= MODULE_COLUMNS) begin
          in_sample[j*SAMPLE_BITS +: SAMPLE_BITS] = '0;
          in_bad[j] = 1'b0;
        end else begin
          in_sample[j*SAMPLE_BITS +: SAMPLE_BITS] = 20'(sample[layer][row][half * MODULE_COLUMNS + column]);
          in_bad[j] = pad[layer][row][half * MODULE_COLUMNS + column];
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic start_reading();
    expected.delete();
    edge_pass = '{0, 0};
    edge_expected_passes = 0;
  endtask

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expected.size() > 0) begin
      fail($sformatf("%s: %0d window slots never came out", what, expected.size()));
    end
    if (edge_pass[0] != edge_expected_passes || edge_pass[1] != edge_expected_passes) begin
      fail($sformatf("%s: edge samples west %0d east %0d, expected %0d each", what, edge_pass[0], edge_pass[1],
                     edge_expected_passes));
    end
  endtask

  task automatic run_reading(input string what);
    start_reading();
    for (int pass = 0; pass < WINDOW_PASSES; pass++) begin
      admit_pass(pass);
    end
    drain(what);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reset_coefficients();
    expected_nogood = 0;
    expected.delete();
    repeat (4) @(negedge clk);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > 200000) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bubble_pct=%d", bubble_pct));
    random_state = xorshift(32'(seed) * 32'h9E3779B1 + 32'h7F4A7C15);
    reset_coefficients();
    $display("COR port bench: seed %0d, outer ties %0d, period %0.3f ns", seed, outer, period_ns);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // registers after reset
    check_coefficients("reset values");
    register_expect(ADDR_NOGOOD, 32'd0, "NOGOOD after reset");
    register_expect(14'h200B, 32'd0, "unmapped word");
    register_write(14'h2007, 32'hFFFF_FFFF);
    register_expect(14'h2007, 32'd0, "unmapped word after a write");

    // calibration and coefficients
    fill_calibration({1'b0, 15'd16900, 16'd1500});
    write_entry(0, 5, 17, {1'b1, 15'd16384, 16'd0});
    write_entry(1, 30, 127, {1'b0, 15'h7FFF, 16'hFFFF});
    write_entry(1, 12, 64, {1'b0, 15'd0, 16'd40});
    write_entry(0, 20, 63, {1'b1, 15'd12000, 16'd100});
    register_expect(14'((0 * ROWS + 5) * COR_COLUMNS + 17), {1'b1, 15'd16384, 16'd0}, "entry");
    register_expect(14'((0 * ROWS + 5) * COR_COLUMNS + 18), {1'b0, 15'd16900, 16'd1500}, "entry beside");
    load_coefficients(17000, -1093, 777, -2, -40, 16900, -150, 30, 16000, 120);
    check_coefficients("written values");

    // a reading, then NOGOOD read twice and cleared
    new_reading();
    run_reading("first reading");
    register_expect(ADDR_NOGOOD, 32'(expected_nogood), "NOGOOD");
    register_expect(ADDR_NOGOOD, 32'(expected_nogood), "NOGOOD read again");
    register_write(ADDR_NOGOOD, 32'h0);
    register_expect(ADDR_NOGOOD, 32'd0, "NOGOOD after clearing");
    expected_nogood = 0;

    // resets a few cycles after the last slot of a pass, and one in a busy pass
    for (int delay = 0; delay < 8; delay++) begin
      start_reading();
      admit_pass(0);
      repeat (delay) @(negedge clk);
      core_reset();
    end
    start_reading();
    for (int pass = 0; pass < 9; pass++) begin
      admit_pass(pass);
    end
    core_reset();
    check_coefficients("after core reset");
    register_expect(ADDR_NOGOOD, 32'd0, "NOGOOD after core reset");
    register_expect(14'((1 * ROWS + 30) * COR_COLUMNS + 127), {1'b0, 15'h7FFF, 16'hFFFF}, "entry after core reset");

    // a reading with reset coefficients and the calibration kept
    new_reading();
    run_reading("reading after reset");
    register_expect(ADDR_NOGOOD, 32'(expected_nogood), "NOGOOD after the second reading");

    finish_run();
  end

endmodule
