`timescale 1ns/1ps

module reset_x_pkr_tb;

  import raja_pkg::*;

  // CLOCK AND RESET LENGTH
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
  logic                       scan_en = 1'b0;
  logic                       scan_mode = 1'b0;
  logic [SCAN_PKR_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_PKR_CHAINS-1:0] scan_out;
  logic [CORS-1:0]            cor_valid = '0;
  logic [4:0]                 cor_row = '0;
  logic                       cor_layer = 1'b0;
  logic [L-1:0]               cor_lanes = '0;
  logic [L*7-1:0]             cor_col = '0;
  logic [L*16-1:0]            cor_data = '0;
  logic                       cor_end = 1'b0;
  logic                       hdr_valid = 1'b0;
  logic [4:0]                 hdr_row = '0;
  logic                       hdr_layer = 1'b0;
  logic [15:0]                hdr_reading = '0;
  logic [23:0]                hdr_angle = '0;
  logic [1:0]                 hdr_tag = '0;
  logic [7:0]                 hdr_errors = '0;
  wire                        release_valid;
  wire  [3:0]                 release_slot;
  wire  [127:0]               upl_tdata;
  wire                        upl_tvalid;
  wire                        upl_tlast;
  logic                       upl_tready = 1'b1;

  // DUT
  pkr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cor0_valid    (cor_valid[0]),
    .cor0_row      (cor_row),
    .cor0_layer    (cor_layer),
    .cor0_lanes    (cor_lanes),
    .cor0_col      (cor_col),
    .cor0_data     (cor_data),
    .cor0_end      (cor_end),
    .cor1_valid    (cor_valid[1]),
    .cor1_row      (cor_row),
    .cor1_layer    (cor_layer),
    .cor1_lanes    (cor_lanes),
    .cor1_col      (cor_col),
    .cor1_data     (cor_data),
    .cor1_end      (cor_end),
    .cor2_valid    (cor_valid[2]),
    .cor2_row      (cor_row),
    .cor2_layer    (cor_layer),
    .cor2_lanes    (cor_lanes),
    .cor2_col      (cor_col),
    .cor2_data     (cor_data),
    .cor2_end      (cor_end),
    .cor3_valid    (cor_valid[3]),
    .cor3_row      (cor_row),
    .cor3_layer    (cor_layer),
    .cor3_lanes    (cor_lanes),
    .cor3_col      (cor_col),
    .cor3_data     (cor_data),
    .cor3_end      (cor_end),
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

  // CONTROL OUTPUTS
  localparam int CONTROLS = 3;
  wire [CONTROLS-1:0] controls = {upl_tlast, upl_tvalid, release_valid};
  string control_names [CONTROLS] = '{"release_valid", "upl_tvalid", "upl_tlast"};

  // RESET SEQUENCE
  logic reset_done = 1'b0;

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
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
