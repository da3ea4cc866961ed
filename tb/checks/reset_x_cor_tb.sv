`timescale 1ns/1ps

module reset_x_cor_tb;

  import raja_pkg::*;

  // CLOCK AND RESET LENGTH
  // The partition's reset comes from the top's registered tree, which passes
  // the core reset on with its length, so the minimum is 64 cycles here too.
  localparam real CLK_PERIOD = 0.709;
  localparam int RESET_CYCLES = 64;
  localparam int PREAMBLE_CYCLES = 8;        // reset X before it falls

  int check_cycles = 400;                    // cycles checked after the reset ends

  logic clk = 1'b0;
  logic rst_n = 1'bx;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  // IDLE INPUTS
  logic                         outer_w = 1'b0;
  logic                         outer_e = 1'b0;
  logic                         scan_en = 1'b0;
  logic                         scan_mode = 1'b0;
  logic [SCAN_COR_CHAINS-1:0]   scan_in = '0;
  wire  [SCAN_COR_CHAINS-1:0]   scan_out;
  logic                         in_valid = 1'b0;
  logic                         in_half = 1'b0;
  logic [5:0]                   in_col = '0;
  logic [L-1:0]                 in_lanes = '0;
  logic [L*SAMPLE_BITS-1:0]     in_sample = '0;
  logic [L-1:0]                 in_bad = '0;
  logic [4:0]                   in_row = '0;
  logic                         in_layer = 1'b0;
  logic                         in_flush = 1'b0;
  wire                          edge_w_valid;
  wire  [CORRECTED_BITS-1:0]    edge_w_data;
  wire                          edge_e_valid;
  wire  [CORRECTED_BITS-1:0]    edge_e_data;
  logic                         nbr_w_valid = 1'b0;
  logic [CORRECTED_BITS-1:0]    nbr_w_data = '0;
  logic                         nbr_e_valid = 1'b0;
  logic [CORRECTED_BITS-1:0]    nbr_e_data = '0;
  logic                         reg_valid = 1'b0;
  logic                         reg_we = 1'b0;
  logic [COR_REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [CFG_DATA_BITS-1:0]     reg_wdata = '0;
  wire                          reg_done;
  wire  [CFG_DATA_BITS-1:0]     reg_rdata;
  wire                          out_valid;
  wire  [4:0]                   out_row;
  wire                          out_layer;
  wire  [L-1:0]                 out_lanes;
  wire  [L*7-1:0]               out_col;
  wire  [L*OUTPUT_BITS-1:0]     out_data;
  wire                          out_end;

  // DUT
  cor dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .outer_w      (outer_w),
    .outer_e      (outer_e),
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

  // CONTROL OUTPUTS
  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] controls = {reg_done, edge_e_valid, edge_w_valid, out_end, out_valid};
  string control_names [CONTROLS] = '{"out_valid", "out_end", "edge_w_valid", "edge_e_valid", "reg_done"};

  // RESET SEQUENCE
  logic reset_done = 1'b0;

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    if ($test$plusargs("outer_w")) begin
      outer_w = 1'b1;
    end
    if ($test$plusargs("outer_e")) begin
      outer_e = 1'b1;
    end
    repeat (PREAMBLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    reset_done = 1'b1;
    repeat (check_cycles) @(posedge clk);
    finish_run();
  end

  // CHECKS
  int unknown [CONTROLS];
  int active [CONTROLS];
  int checked_cycles = 0;

  always @(negedge clk) begin
    if (reset_done) begin
      checked_cycles++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) begin
            $display("%s is %b at %0t, %0d cycles after the reset", control_names[i], controls[i], $realtime, checked_cycles);
          end
          unknown[i]++;
        end
        else if (controls[i] !== 1'b0) begin
          active[i]++;
        end
      end
    end
  end

  // END
  task automatic finish_run();
    int errors;
    int notes;
    errors = 0;
    notes = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] > 0 || active[i] > 0) begin
        $display("%s: %0d cycles X or Z, %0d cycles at 1", control_names[i], unknown[i], active[i]);
      end
      errors += unknown[i];
      notes += (active[i] > 0);
    end
    $display("summary: %0d control outputs over %0d cycles, %0d errors, %0d outputs at 1 with idle inputs",
             CONTROLS, checked_cycles, errors, notes);
    if (errors == 0) begin
      $display("RESET X PASS");
    end
    else begin
      $error("RESET X FAIL");
    end
    $finish;
  endtask

endmodule
