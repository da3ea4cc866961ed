// Correction partition: calibration, window, interpolation, crosstalk and linearity of two modules.
module cor
  import raja_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SCAN_COR_CHAINS-1:0]    scan_in,
  output logic [SCAN_COR_CHAINS-1:0]    scan_out,

  // NEIGHBOURS
  input  logic                          outer_w,
  input  logic                          outer_e,

  // ADMITTED SLOTS
  input  logic                          in_valid,
  input  logic                          in_half,
  input  logic [5:0]                    in_col,
  input  logic [L-1:0]                  in_lanes,
  input  logic [L*SAMPLE_BITS-1:0]      in_sample,
  input  logic [L-1:0]                  in_bad,
  input  logic [4:0]                    in_row,
  input  logic                          in_layer,
  input  logic                          in_flush,

  // EDGE EXCHANGE
  output logic                          edge_w_valid,
  output logic [CORRECTED_BITS-1:0]     edge_w_data,
  output logic                          edge_e_valid,
  output logic [CORRECTED_BITS-1:0]     edge_e_data,
  input  logic                          nbr_w_valid,
  input  logic [CORRECTED_BITS-1:0]     nbr_w_data,
  input  logic                          nbr_e_valid,
  input  logic [CORRECTED_BITS-1:0]     nbr_e_data,

  // REGISTER PORT
  input  logic                          reg_valid,
  input  logic                          reg_we,
  input  logic [COR_REG_ADDR_BITS-1:0]  reg_addr,
  input  logic [CFG_DATA_BITS-1:0]      reg_wdata,
  output logic                          reg_done,
  output logic [CFG_DATA_BITS-1:0]      reg_rdata,

  // CORRECTED ROWS
  output logic                          out_valid,
  output logic [4:0]                    out_row,
  output logic                          out_layer,
  output logic [L-1:0]                  out_lanes,
  output logic [L*7-1:0]                out_col,
  output logic [L*OUTPUT_BITS-1:0]      out_data,
  output logic                          out_end
);

  localparam int SB = CORRECTED_BITS;
  localparam int VB = 3 * SB + 1;
  localparam int LEAD = (L == 1) ? 2 : 1;
  localparam int LAST_STEP = SLOTS_PER_HALF - 1 + LEAD;
  localparam int WRAP_LANE = 63 - (SLOTS_PER_HALF - 1) * L;
  localparam int LANE_STAGES = 13;              // window register to output register

  // LOCAL RESET
  // The reset from the top's tree is registered once more here, so that its
  // fan-out inside the partition gets a whole cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CALIBRATION LOOKUP
  logic [CAL_BANKS-1:0]     bank_busy;
  logic [CAL_BANKS-1:0]     port_enable;
  logic                     port_write;
  logic [7:0]               port_address;
  logic [CAL_WORD_BITS-1:0] port_write_data;
  logic                     port_read;
  logic [2:0]               port_bank;
  logic                     port_word_valid;
  logic                     lookup_valid;
  logic                     lookup_half;
  logic [5:0]               lookup_col;
  logic [L-1:0]             lookup_lanes;
  logic [L*SAMPLE_BITS-1:0] lookup_sample;
  logic [L-1:0]             lookup_bad;
  logic [4:0]               lookup_row;
  logic                     lookup_layer;
  logic                     lookup_flush;
  logic [L-1:0][2:0]        lookup_entry;
  logic [CAL_WORD_BITS-1:0] even_word;
  logic [CAL_WORD_BITS-1:0] odd_word;

  cor_calibration u_calibration (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_half         (in_half),
    .in_col          (in_col),
    .in_lanes        (in_lanes),
    .in_sample       (in_sample),
    .in_bad          (in_bad),
    .in_row          (in_row),
    .in_layer        (in_layer),
    .in_flush        (in_flush),
    .bank_busy       (bank_busy),
    .port_enable     (port_enable),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_read       (port_read),
    .port_bank       (port_bank),
    .port_word_valid (port_word_valid),
    .lookup_valid    (lookup_valid),
    .lookup_half     (lookup_half),
    .lookup_col      (lookup_col),
    .lookup_lanes    (lookup_lanes),
    .lookup_sample   (lookup_sample),
    .lookup_bad      (lookup_bad),
    .lookup_row      (lookup_row),
    .lookup_layer    (lookup_layer),
    .lookup_flush    (lookup_flush),
    .lookup_entry    (lookup_entry),
    .even_word       (even_word),
    .odd_word        (odd_word)
  );

  // OFFSET AND GAIN
  logic [L*SB-1:0] corrected;

  for (genvar i = 0; i < L; i++) begin : gain_lane
    cor_offset_gain u_offset_gain (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .lookup_valid (lookup_valid & lookup_lanes[i] & ~lookup_flush),
      .even_word    (even_word),
      .odd_word     (odd_word),
      .odd_bank     (lookup_entry[i][2]),
      .entry_index  (lookup_entry[i][1:0]),
      .sample       (lookup_sample[i*SAMPLE_BITS +: SAMPLE_BITS]),
      .ingress_bad  (lookup_bad[i]),
      .corrected    (corrected[i*SB +: SB])
    );
  end

  // SLOT CONTROL THROUGH OFFSET AND GAIN
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [5:0] col;
    logic [4:0] row;
    logic       layer;
    logic       flush;
  } slot_t;

  slot_t gain_slot [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_slot[0] <= '0;
      gain_slot[1] <= '0;
      gain_slot[2] <= '0;
    end else begin
      gain_slot[0] <= '{valid: lookup_valid, half: lookup_half, col: lookup_col, row: lookup_row,
                        layer: lookup_layer, flush: lookup_flush};
      gain_slot[1] <= gain_slot[0];
      gain_slot[2] <= gain_slot[1];
    end
  end

  // WINDOW
  logic                 window_valid;
  logic [L-1:0]         window_lanes;
  logic                 window_half;
  logic [6:0]           window_step;
  logic [4:0]           window_row;
  logic                 window_layer;
  logic                 window_end;
  logic                 window_north;
  logic                 window_south;
  logic [L-1:0][VB-1:0] window_west;
  logic [L-1:0][VB-1:0] window_centre;
  logic [L-1:0][VB-1:0] window_east;

  cor_window u_window (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .outer_w       (outer_w),
    .outer_e       (outer_e),
    .slot_valid    (gain_slot[2].valid),
    .slot_half     (gain_slot[2].half),
    .slot_col      (gain_slot[2].col),
    .slot_row      (gain_slot[2].row),
    .slot_layer    (gain_slot[2].layer),
    .slot_flush    (gain_slot[2].flush),
    .slot_sample   (corrected),
    .edge_w_valid  (edge_w_valid),
    .edge_w_data   (edge_w_data),
    .edge_e_valid  (edge_e_valid),
    .edge_e_data   (edge_e_data),
    .nbr_w_valid   (nbr_w_valid),
    .nbr_w_data    (nbr_w_data),
    .nbr_e_valid   (nbr_e_valid),
    .nbr_e_data    (nbr_e_data),
    .window_valid  (window_valid),
    .window_lanes  (window_lanes),
    .window_half   (window_half),
    .window_step   (window_step),
    .window_row    (window_row),
    .window_layer  (window_layer),
    .window_end    (window_end),
    .window_north  (window_north),
    .window_south  (window_south),
    .window_west   (window_west),
    .window_centre (window_centre),
    .window_east   (window_east)
  );

  // REGISTER BLOCK
  logic [COEFF_BITS-1:0] k0;
  logic [COEFF_BITS-1:0] k1;
  logic [COEFF_BITS-1:0] k2;
  logic [COEFF_BITS-1:0] k3;
  logic [23:0]           k1_digits;
  logic [23:0]           k2_digits;
  logic [23:0]           k3_digits;
  logic [COEFF_BITS-1:0] a0_a;
  logic [COEFF_BITS-1:0] a0_b;
  logic [23:0]           a1_a_digits;
  logic [23:0]           a1_b_digits;
  logic [23:0]           a2_a_digits;
  logic [23:0]           a2_b_digits;
  logic [L-1:0]          nogood;

  cor_registers u_registers (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .bank_busy       (bank_busy),
    .port_enable     (port_enable),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_read       (port_read),
    .port_bank       (port_bank),
    .port_word_valid (port_word_valid),
    .even_word       (even_word),
    .odd_word        (odd_word),
    .k0              (k0),
    .k1              (k1),
    .k2              (k2),
    .k3              (k3),
    .k1_digits       (k1_digits),
    .k2_digits       (k2_digits),
    .k3_digits       (k3_digits),
    .a0_a            (a0_a),
    .a0_b            (a0_b),
    .a1_a_digits     (a1_a_digits),
    .a1_b_digits     (a1_b_digits),
    .a2_a_digits     (a2_a_digits),
    .a2_b_digits     (a2_b_digits),
    .nogood          (nogood)
  );

  // ROW CONTROL THROUGH THE LANES
  typedef struct packed {
    logic         valid;
    logic [L-1:0] lanes;
    logic         end_of_row;
    logic         half;
    logic [6:0]   step;
    logic [4:0]   row;
    logic         layer;
  } control_t;

  control_t lane_control [1:LANE_STAGES-1];

  // MODULE COEFFICIENTS
  // The set of the lanes' module is chosen a cycle before each product, so
  // that no select sits in front of the partial products.
  logic [COEFF_BITS-1:0] module_a0;
  logic [23:0]           module_a1_digits;
  logic [23:0]           module_a2_digits;

  always_ff @(posedge clk) begin
    module_a0 <= lane_control[6].half ? a0_b : a0_a;
    module_a1_digits <= lane_control[6].half ? a1_b_digits : a1_a_digits;
    module_a2_digits <= lane_control[9].half ? a2_b_digits : a2_a_digits;
  end

  // CORRECTION LANES
  logic [L*OUTPUT_BITS-1:0] lane_result;

  for (genvar i = 0; i < L; i++) begin : correction_lane
    logic                   crosstalk_valid;
    logic [SAMPLE_BITS-1:0] crosstalk;

    cor_correction u_correction (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .window_valid  (window_lanes[i]),
      .window_north  (window_north),
      .window_south  (window_south),
      .window_west   (window_west[i]),
      .window_centre (window_centre[i]),
      .window_east   (window_east[i]),
      .k0            (k0),
      .k1            (k1),
      .k2            (k2),
      .k3            (k3),
      .k1_digits     (k1_digits),
      .k2_digits     (k2_digits),
      .k3_digits     (k3_digits),
      .nogood        (nogood[i]),
      .result_valid  (crosstalk_valid),
      .result        (crosstalk)
    );

    cor_linearity u_linearity (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .value_valid (crosstalk_valid),
      .value       (crosstalk),
      .a0          (module_a0),
      .a1_digits   (module_a1_digits),
      .a2_digits   (module_a2_digits),
      .result      (lane_result[i*OUTPUT_BITS +: OUTPUT_BITS])
    );
  end

  // ROW CONTROL THROUGH THE LANES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 1; k < LANE_STAGES; k++) begin
        lane_control[k] <= '0;
      end
    end else begin
      lane_control[1] <= '{valid: window_valid, lanes: window_lanes, end_of_row: window_end, half: window_half,
                           step: window_step, row: window_row, layer: window_layer};
      for (int k = 2; k < LANE_STAGES; k++) begin
        lane_control[k] <= lane_control[k-1];
      end
    end
  end

  // OUTPUT REGISTERS
  control_t          last;
  logic [L*7-1:0]    column_next;

  assign last = lane_control[LANE_STAGES-1];

  always_comb begin
    for (int i = 0; i < L; i++) begin
      if (int'(last.step) == LAST_STEP && i == WRAP_LANE) begin
        column_next[i*7 +: 7] = {last.half, 6'd0};
      end else begin
        column_next[i*7 +: 7] = {last.half, 6'((int'(last.step) - LEAD) * L + 1 + i)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_lanes <= '0;
      out_end <= 1'b0;
    end else begin
      out_valid <= last.valid;
      out_lanes <= last.lanes;
      out_end <= last.valid & last.end_of_row;
    end
  end

  always_ff @(posedge clk) begin
    if (last.valid) begin
      out_row <= last.row;
      out_layer <= last.layer;
      out_col <= column_next;
    end
  end

  assign out_data = lane_result;

endmodule
