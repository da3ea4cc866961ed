// Unit testbench of two neighbouring CORs against a behavioural model of the correction arithmetic.
`timescale 1ns / 1ps
module cor_tb #(
  parameter int EDGE_DELAY = 2             // top registers on each edge path
);
  import raja_pkg::*;

  localparam int HALF_SLOTS = SLOTS_PER_HALF;
  localparam int READINGS = 2;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // STIMULUS
  logic                     in_valid;
  logic                     in_half;
  logic [5:0]               in_col;
  logic [L-1:0]             in_lanes;
  logic [4:0]               in_row;
  logic                     in_layer;
  logic                     in_flush;
  logic [L*SAMPLE_BITS-1:0] in_sample [2];
  logic [L-1:0]             in_bad [2];

  logic                     reg_valid [2];
  logic                     reg_we [2];
  logic [13:0]              reg_addr [2];
  logic [31:0]              reg_wdata [2];
  logic                     reg_done [2];
  logic [31:0]              reg_rdata [2];

  logic                     out_valid [2];
  logic [4:0]               out_row [2];
  logic                     out_layer [2];
  logic [L-1:0]             out_lanes [2];
  logic [L*7-1:0]           out_col [2];
  logic [L*16-1:0]          out_data [2];
  logic                     out_end [2];

  logic                     edge_w_valid [2];
  logic [20:0]              edge_w_data [2];
  logic                     edge_e_valid [2];
  logic [20:0]              edge_e_data [2];
  logic [21:0]              east_pipe [EDGE_DELAY];   // COR 0 column 127 to COR 1
  logic [21:0]              west_pipe [EDGE_DELAY];   // COR 1 column 0 to COR 0

  always_ff @(posedge clk) begin
    east_pipe[0] <= {edge_e_valid[0], edge_e_data[0]};
    west_pipe[0] <= {edge_w_valid[1], edge_w_data[1]};
    for (int k = 1; k < EDGE_DELAY; k++) begin
      east_pipe[k] <= east_pipe[k-1];
      west_pipe[k] <= west_pipe[k-1];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : dut
    cor u_cor (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .scan_mode    (1'b0),
      .scan_in      ('0),
      .scan_out     (),
      .outer_w      (c == 0),
      .outer_e      (c == 1),
      .in_valid     (in_valid),
      .in_half      (in_half),
      .in_col       (in_col),
      .in_lanes     (in_lanes),
      .in_sample    (in_sample[c]),
      .in_bad       (in_bad[c]),
      .in_row       (in_row),
      .in_layer     (in_layer),
      .in_flush     (in_flush),
      .edge_w_valid (edge_w_valid[c]),
      .edge_w_data  (edge_w_data[c]),
      .edge_e_valid (edge_e_valid[c]),
      .edge_e_data  (edge_e_data[c]),
      .nbr_w_valid  (c == 1 ? east_pipe[EDGE_DELAY-1][21] : 1'b0),
      .nbr_w_data   (c == 1 ? east_pipe[EDGE_DELAY-1][20:0] : 21'd0),
      .nbr_e_valid  (c == 0 ? west_pipe[EDGE_DELAY-1][21] : 1'b0),
      .nbr_e_data   (c == 0 ? west_pipe[EDGE_DELAY-1][20:0] : 21'd0),
      .reg_valid    (reg_valid[c]),
      .reg_we       (reg_we[c]),
      .reg_addr     (reg_addr[c]),
      .reg_wdata    (reg_wdata[c]),
      .reg_done     (reg_done[c]),
      .reg_rdata    (reg_rdata[c]),
      .out_valid    (out_valid[c]),
      .out_row      (out_row[c]),
      .out_layer    (out_layer[c]),
      .out_lanes    (out_lanes[c]),
      .out_col      (out_col[c]),
      .out_data     (out_data[c]),
      .out_end      (out_end[c])
    );
  end

  // MODEL DATA
  int unsigned raw [READINGS][2][32][256];     // reading, layer, row, chip column
  bit          ingress_bad [READINGS][2][32][256];
  int unsigned entry [2][32][256];             // layer, row, chip column
  int          expected [READINGS][2][32][256];
  int          nogood_expected [2];
  int          coefficient [10];

  function automatic longint saturate(longint value, longint maximum);
    if (value < 0) return 0;
    if (value > maximum) return maximum;
    return value;
  endfunction

  function automatic longint reciprocal(int count);
    return (longint'(131072) + count) / (2 * count);
  endfunction

  function automatic longint signed16(int value);
    return longint'(signed'(16'(value)));
  endfunction

  task automatic build_expected(int reading);
    longint y [32][256];
    bit     bad [32][256];
    for (int layer = 0; layer < 2; layer++) begin
      for (int row = 0; row < 32; row++) begin
        for (int column = 0; column < 256; column++) begin
          longint d = longint'(raw[reading][layer][row][column]) - longint'(entry[layer][row][column] & 32'hFFFF);
          longint p = d * longint'((entry[layer][row][column] >> 16) & 32'h7FFF);
          y[row][column] = saturate((p + 8192) >>> 14, 1048575);
          bad[row][column] = entry[layer][row][column][31] | ingress_bad[reading][layer][row][column];
        end
      end
      for (int row = 0; row < 32; row++) begin
        for (int column = 0; column < 256; column++) begin
          longint value [3][3];
          bit     good [3][3];
          int     count = 0;
          longint sum = 0;
          longint v;
          longint neighbour [3][3];
          longint accumulator;
          longint x;
          longint q;
          int     module_index;
          longint a0;
          longint a1;
          longint a2;
          for (int dr = -1; dr <= 1; dr++) begin
            for (int dc = -1; dc <= 1; dc++) begin
              int r = row + dr;
              int c = column + dc;
              bit present = r >= 0 && r < 32 && c >= 0 && c < 256;
              good[dr+1][dc+1] = present && !bad[present ? r : 0][present ? c : 0];
              value[dr+1][dc+1] = present ? y[r][c] : 0;
              if ((dr != 0 || dc != 0) && good[dr+1][dc+1]) begin
                count++;
                sum += value[dr+1][dc+1];
              end
            end
          end
          v = y[row][column];
          if (bad[row][column]) begin
            if (count > 0) begin
              v = saturate((sum * reciprocal(count) + 32768) >> 16, 1048575);
            end else if (reading == 0 || reading == 1) begin
              nogood_expected[column / 128]++;
            end
          end
          for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < 3; j++) begin
              neighbour[i][j] = good[i][j] ? value[i][j] : v;
            end
          end
          accumulator = signed16(coefficient[0]) * v +
                        signed16(coefficient[1]) * (neighbour[1][0] + neighbour[1][2]) +
                        signed16(coefficient[2]) * (neighbour[0][1] + neighbour[2][1]) +
                        signed16(coefficient[3]) * (neighbour[0][0] + neighbour[0][2] + neighbour[2][0] + neighbour[2][2]);
          x = saturate((accumulator + 8192) >>> 14, 1048575);
          q = (x * x + 524288) >> 20;
          module_index = (column % 128) / 64;
          a0 = signed16(coefficient[4 + 3 * module_index]);
          a1 = signed16(coefficient[5 + 3 * module_index]);
          a2 = signed16(coefficient[6 + 3 * module_index]);
          accumulator = a0 * 262144 + a1 * x + a2 * q;
          expected[reading][layer][row][column] = int'(saturate((accumulator + 131072) >>> 18, 65535));
        end
      end
    end
  endtask

  // REGISTER PORT
  task automatic register_access(int c, bit write, int address, int data, output int result);
    @(negedge clk);
    reg_valid[c] = 1'b1;
    reg_we[c] = write;
    reg_addr[c] = 14'(address);
    reg_wdata[c] = data;
    do begin
      @(posedge clk);
    end while (!reg_done[c]);
    result = reg_rdata[c];
    @(negedge clk);
    reg_valid[c] = 1'b0;
    @(negedge clk);
  endtask

  // CALIBRATION PRELOAD
  function automatic logic [127:0] bank_word(int c, int bank, int address);
    logic [127:0] word;
    for (int q = 0; q < 4; q++) begin
      int pixel = ((address >> 2) * 32 + (address & 3) * 8 + bank) * 4 + q;
      int layer = pixel / 4096;
      int row = (pixel / 128) % 32;
      int column = pixel % 128 + 128 * c;
      word[32*q +: 32] = entry[layer][row][column];
    end
    return word;
  endfunction

  for (genvar b = 0; b < CAL_BANKS; b++) begin : preload
    task automatic load;
      for (int a = 0; a < 256; a++) begin
        dut[0].u_cor.u_calibration.bank[b].u_ram.u_ram.memory[a] = bank_word(0, b, a);
        dut[1].u_cor.u_calibration.bank[b].u_ram.u_ram.memory[a] = bank_word(1, b, a);
      end
    endtask
  end

  // PASSES
  int bubble_percent;

  task automatic send_pass(int reading, int row, int layer, bit flush);
    for (int slot = 0; slot < HALF_SLOTS; slot++) begin
      for (int half = 0; half < 2; half++) begin
        while ($urandom_range(99) < bubble_percent) begin
          @(negedge clk);
          in_valid = 1'b0;
        end
        @(negedge clk);
        in_valid = 1'b1;
        in_half = half[0];
        in_col = 6'(slot * L);
        in_row = 5'(row);
        in_layer = layer[0];
        in_flush = flush;
        for (int i = 0; i < L; i++) begin
          int column = slot * L + i;
          in_lanes[i] = column < 64;
          for (int c = 0; c < 2; c++) begin
            int chip_column = 128 * c + 64 * half + column;
            if (flush || column >= 64) begin
              in_sample[c][i*20 +: 20] = '0;
              in_bad[c][i] = 1'b0;
            end else begin
              in_sample[c][i*20 +: 20] = 20'(raw[reading][layer][row][chip_column]);
              in_bad[c][i] = ingress_bad[reading][layer][row][chip_column];
            end
          end
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_reading(int reading);
    for (int row = 0; row < 32; row++) begin
      for (int layer = 0; layer < 2; layer++) begin
        send_pass(reading, row, layer, 1'b0);
      end
    end
    send_pass(reading, 31, 0, 1'b1);
    send_pass(reading, 31, 1, 1'b1);
  endtask

  // OUTPUT CHECK
  int outputs [2];
  int ends [2];
  int errors;
  bit seen [READINGS][2][2][32][128];

  for (genvar c = 0; c < 2; c++) begin : monitor
    always @(posedge clk) begin : check
      int reading;
      int column;
      int value;
      int want;
      if (rst_n && out_valid[c]) begin
        for (int i = 0; i < L; i++) begin
          if (out_lanes[c][i]) begin
            reading = outputs[c] / 8192;
            column = int'(out_col[c][i*7 +: 7]);
            value = int'(out_data[c][i*16 +: 16]);
            want = expected[reading][out_layer[c]][out_row[c]][128 * c + column];
            if (seen[reading][c][out_layer[c]][out_row[c]][column]) begin
              $error("COR %0d reading %0d: layer %0d row %0d column %0d twice", c, reading, out_layer[c],
                     out_row[c], column);
              errors++;
            end
            seen[reading][c][out_layer[c]][out_row[c]][column] = 1'b1;
            if (value != want) begin
              if (errors < 20) begin
                $error("COR %0d reading %0d: layer %0d row %0d column %0d gave %0d, expected %0d", c, reading,
                       out_layer[c], out_row[c], column, value, want);
              end
              errors++;
            end
            outputs[c]++;
          end
        end
        if (out_end[c]) begin
          ends[c]++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int result;
    int pixel;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_flush = 1'b0;
    bubble_percent = 0;
    errors = 0;
    outputs = '{0, 0};
    ends = '{0, 0};
    nogood_expected = '{0, 0};
    for (int c = 0; c < 2; c++) begin
      reg_valid[c] = 1'b0;
      reg_we[c] = 1'b0;
      reg_addr[c] = '0;
      reg_wdata[c] = '0;
    end

    // Calibration: mostly good pixels, a bad cluster and a bad corner.
    for (int layer = 0; layer < 2; layer++) begin
      for (int row = 0; row < 32; row++) begin
        for (int column = 0; column < 256; column++) begin
          int offset;
          int gain;
          bit bad;
          offset = $urandom_range(4000);
          gain = $urandom_range(99) < 3 ? $urandom_range(32767) : 12000 + $urandom_range(8000);
          bad = $urandom_range(99) < 6;
          if (row >= 10 && row <= 12 && column >= 126 && column <= 130) bad = 1'b1;
          if (row <= 1 && column <= 1) bad = 1'b1;
          entry[layer][row][column] = {bad, 15'(gain), 16'(offset)};
        end
      end
    end
    for (int reading = 0; reading < READINGS; reading++) begin
      for (int layer = 0; layer < 2; layer++) begin
        for (int row = 0; row < 32; row++) begin
          for (int column = 0; column < 256; column++) begin
            raw[reading][layer][row][column] = $urandom_range(99) < 2 ? 1048575 : 20000 + $urandom_range(400000);
            ingress_bad[reading][layer][row][column] = $urandom_range(99) < 2;
          end
        end
      end
    end
    coefficient = '{15000, 700, -500, 300, -3, 16000, 900, 5, 16500, -700};

    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    preload[0].load();
    preload[1].load();
    preload[2].load();
    preload[3].load();
    preload[4].load();
    preload[5].load();
    preload[6].load();
    preload[7].load();

    // Reset values, then the test coefficients.
    register_access(0, 1'b0, 'h2000, 0, result);
    if (result != 16384) begin
      $error("k0 reset value %0d", result);
      errors++;
    end
    register_access(1, 1'b0, 'h2009, 0, result);
    if (result != 16384) begin
      $error("module B a1 reset value %0d", result);
      errors++;
    end
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) register_access(c, 1'b1, 'h2000 + k, coefficient[k], result);
      for (int k = 0; k < 3; k++) register_access(c, 1'b1, 'h2004 + k, coefficient[4 + k], result);
      for (int k = 0; k < 3; k++) register_access(c, 1'b1, 'h2008 + k, coefficient[7 + k], result);
    end
    register_access(1, 1'b0, 'h200A, 0, result);
    if (result != (coefficient[9] & 'hFFFF)) begin
      $error("module B a2 read back %h", result);
      errors++;
    end

    // Calibration entry written through the port and read back.
    pixel = (1 * 32 + 7) * 128 + 77;
    entry[1][7][128 + 77] = {1'b0, 15'd16384, 16'd100};
    register_access(1, 1'b1, pixel, entry[1][7][128 + 77], result);
    register_access(1, 1'b0, pixel, 0, result);
    if (result != entry[1][7][128 + 77]) begin
      $error("calibration entry read back %h, expected %h", result, entry[1][7][128 + 77]);
      errors++;
    end
    register_access(1, 1'b0, pixel + 1, 0, result);
    if (result != entry[1][7][128 + 78]) begin
      $error("neighbouring entry read back %h, expected %h", result, entry[1][7][128 + 78]);
      errors++;
    end

    for (int reading = 0; reading < READINGS; reading++) begin
      build_expected(reading);
    end

    // Reading 0 with bubbles and a register access during it, reading 1 back to back.
    fork
      begin
        bubble_percent = 30;
        send_reading(0);
        bubble_percent = 0;
        send_reading(1);
      end
      begin
        repeat (500) @(posedge clk);
        register_access(0, 1'b0, (0 * 32 + 3) * 128 + 9, 0, result);
        if (result != entry[0][3][9]) begin
          $error("entry read during a reading %h, expected %h", result, entry[0][3][9]);
          errors++;
        end
        register_access(0, 1'b1, (0 * 32 + 3) * 128 + 10, entry[0][3][10], result);
      end
    join
    repeat (60) @(posedge clk);

    for (int c = 0; c < 2; c++) begin
      if (outputs[c] != READINGS * 8192) begin
        $error("COR %0d gave %0d samples, expected %0d", c, outputs[c], READINGS * 8192);
        errors++;
      end
      if (ends[c] != READINGS * 64) begin
        $error("COR %0d gave %0d row ends, expected %0d", c, ends[c], READINGS * 64);
        errors++;
      end
      register_access(c, 1'b0, 'h2010, 0, result);
      if (result != nogood_expected[c]) begin
        $error("COR %0d NOGOOD %0d, expected %0d", c, result, nogood_expected[c]);
        errors++;
      end
    end

    // Calibration fill.
    register_access(0, 1'b1, 'h2020, 'h1234_5678, result);
    register_access(0, 1'b0, 4321, 0, result);
    if (result != 'h1234_5678) begin
      $error("entry after fill %h", result);
      errors++;
    end
    register_access(0, 1'b0, 8191, 0, result);
    if (result != 'h1234_5678) begin
      $error("last entry after fill %h", result);
      errors++;
    end

    $display("COR unit bench at L = %0d: %0d and %0d samples checked, %0d errors", L, outputs[0], outputs[1], errors);
    if (errors != 0) begin
      $error("COR unit bench failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

endmodule
