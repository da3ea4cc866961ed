`timescale 1ns/1ps

module scan_shift_tb;

  // LEVEL AND CHAINS
  parameter int WIDTH = 16;                // scan ports of the level
  parameter int MARGIN = 64;               // shifts compared after each chain fills
  localparam int MAX_LENGTH = 4096;

  // The clocks run at different periods, so that a chain with a flop on the
  // wrong clock loses bits.
  localparam real CLK_PERIOD = 10.0;
  localparam real CFG_PERIOD = 13.0;

  // Each table word: bit 31 chain present, bit 17 on cfg_clk, bit 16 inverting, bits 15:0 length
  logic [31:0] chain_table [WIDTH];
  string table_file = "chains.hex";

  // CLOCKS AND CONTROLS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(CFG_PERIOD / 4.0);
    forever begin
      #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  // DUT
  // The level sits in a wrapper written by the driver, which ties every
  // other input low. A shifting scan flop and a clock gate held open by
  // scan_en never see them.
  scan_level u_level (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // RESULTS
  int errors = 0;
  int chains = 0;
  logic [WIDTH-1:0] done = '0;

  initial begin
    void'($value$plusargs("chains=%s", table_file));
    $readmemh(table_file, chain_table);
    for (int i = 0; i < WIDTH; i++) begin
      if (chain_table[i] === 'x) begin
        $fatal(1, "chain table %s has no entry for port %0d", table_file, i);
      end
      if (chain_table[i][31]) begin
        chains++;
      end
    end
  end

  // SHIFT AND COMPARE
  // A chain starts from X in four states, so its output must stay X until
  // exactly its length of shifts has passed, then show the pattern.
  for (genvar i = 0; i < WIDTH; i++) begin : g_port
    wire shift_clock = chain_table[i][17] ? cfg_clk : clk;
    logic pattern [MAX_LENGTH + MARGIN];
    int length;
    int shifts = 0;
    int early = 0;
    int wrong = 0;

    initial begin
      logic [31:0] state;
      #0;
      length = chain_table[i][15:0];
      state = 32'h9E37_79B9 ^ (i + 1);
      for (int k = 0; k < MAX_LENGTH + MARGIN; k++) begin
        state = xorshift(state);
        pattern[k] = state[7];
      end
      if (!chain_table[i][31]) begin
        done[i] = 1'b1;
      end
      else if (length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "port %0d: chain length %0d out of range", i, length);
      end
      else begin
        scan_in[i] = pattern[0];
      end
    end

    always @(negedge shift_clock) begin
      if (chain_table[i][31] && !done[i]) begin
        logic expected;
        shifts++;
        if (shifts < length) begin
          if (scan_out[i] !== 1'bx) begin
            early++;
          end
        end
        else begin
          expected = pattern[shifts - length] ^ chain_table[i][16];
          if (scan_out[i] !== expected) begin
            wrong++;
            if (wrong <= 4) begin
              $display("port %0d shift %0d: scan_out %b, expected %b", i, shifts, scan_out[i], expected);
            end
          end
        end
        scan_in[i] = pattern[shifts];
        if (shifts == length + MARGIN - 1) begin
          $display("port %0d: %s, length %0d, %0d compared, %0d wrong, %0d known before filling",
                   i, chain_table[i][17] ? "cfg_clk" : "clk", length, MARGIN, wrong, early);
          errors += wrong + early;
          done[i] = 1'b1;
        end
      end
    end
  end

  // END
  initial begin
    #1;
    wait (&done);
    $display("summary: %0d chains shifted, %0d errors", chains, errors);
    if (errors == 0 && chains > 0) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
