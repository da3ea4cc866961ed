// Packer: row store of corrected samples and the row packet uplink.
module pkr
  import raja_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       scan_mode,
  input  logic [SCAN_PKR_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PKR_CHAINS-1:0] scan_out,

  input  logic                       cor0_valid,
  input  logic [4:0]                 cor0_row,
  input  logic                       cor0_layer,
  input  logic [L-1:0]               cor0_lanes,
  input  logic [L*7-1:0]             cor0_col,
  input  logic [L*16-1:0]            cor0_data,
  input  logic                       cor0_end,

  input  logic                       cor1_valid,
  input  logic [4:0]                 cor1_row,
  input  logic                       cor1_layer,
  input  logic [L-1:0]               cor1_lanes,
  input  logic [L*7-1:0]             cor1_col,
  input  logic [L*16-1:0]            cor1_data,
  input  logic                       cor1_end,

  input  logic                       cor2_valid,
  input  logic [4:0]                 cor2_row,
  input  logic                       cor2_layer,
  input  logic [L-1:0]               cor2_lanes,
  input  logic [L*7-1:0]             cor2_col,
  input  logic [L*16-1:0]            cor2_data,
  input  logic                       cor2_end,

  input  logic                       cor3_valid,
  input  logic [4:0]                 cor3_row,
  input  logic                       cor3_layer,
  input  logic [L-1:0]               cor3_lanes,
  input  logic [L*7-1:0]             cor3_col,
  input  logic [L*16-1:0]            cor3_data,
  input  logic                       cor3_end,

  input  logic                       hdr_valid,
  input  logic [4:0]                 hdr_row,
  input  logic                       hdr_layer,
  input  logic [15:0]                hdr_reading,
  input  logic [23:0]                hdr_angle,
  input  logic [1:0]                 hdr_tag,
  input  logic [7:0]                 hdr_errors,

  output logic                       release_valid,
  output logic [3:0]                 release_slot,

  output logic [127:0]               upl_tdata,
  output logic                       upl_tvalid,
  output logic                       upl_tlast,
  input  logic                       upl_tready
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // The reset port is registered once here, so that it reaches the control registers
  // from a local flop rather than through the port budget.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // COR STREAMS
  // A slot is named by row bits 2:0 and the layer, so row bits 4:3 of the streams are
  // not needed here.
  logic [CORS-1:0]       cor_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CORS*5-1:0]     cor_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CORS-1:0]       cor_layer;
  logic [CORS*L-1:0]     cor_lanes;
  logic [CORS*L*7-1:0]   cor_col;
  logic [CORS*L*16-1:0]  cor_data;
  logic [CORS-1:0]       cor_end;

  assign cor_valid = {cor3_valid, cor2_valid, cor1_valid, cor0_valid};
  assign cor_row = {cor3_row, cor2_row, cor1_row, cor0_row};
  assign cor_layer = {cor3_layer, cor2_layer, cor1_layer, cor0_layer};
  assign cor_lanes = {cor3_lanes, cor2_lanes, cor1_lanes, cor0_lanes};
  assign cor_col = {cor3_col, cor2_col, cor1_col, cor0_col};
  assign cor_data = {cor3_data, cor2_data, cor1_data, cor0_data};
  assign cor_end = {cor3_end, cor2_end, cor1_end, cor0_end};

  // WRITE QUEUES
  logic [CORS*4-1:0]  queue_count;
  logic [CORS-1:0]    first_valid;
  logic [CORS*3-1:0]  first_bank;
  logic [CORS*8-1:0]  first_address;
  logic [CORS-1:0]    first_last;
  logic [CORS-1:0]    second_valid;
  logic [CORS*3-1:0]  second_bank;
  logic [CORS*8-1:0]  second_address;
  logic [CORS-1:0]    second_last;
  logic [CORS*2-1:0]  pop_count;
  logic [CORS*64-1:0] even_data;
  logic [CORS*64-1:0] odd_data;

  for (genvar k = 0; k < CORS; k++) begin : g_queue
    pkr_write_queue #(
      .COR_INDEX (k)
    ) u_queue (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .cor_valid      (cor_valid[k]),
      .cor_row        (cor_row[k*5 +: 3]),
      .cor_layer      (cor_layer[k]),
      .cor_lanes      (cor_lanes[k*L +: L]),
      .cor_col        (cor_col[k*L*7 +: L*7]),
      .cor_data       (cor_data[k*L*16 +: L*16]),
      .cor_end        (cor_end[k]),
      .count          (queue_count[k*4 +: 4]),
      .first_valid    (first_valid[k]),
      .first_bank     (first_bank[k*3 +: 3]),
      .first_address  (first_address[k*8 +: 8]),
      .first_last     (first_last[k]),
      .second_valid   (second_valid[k]),
      .second_bank    (second_bank[k*3 +: 3]),
      .second_address (second_address[k*8 +: 8]),
      .second_last    (second_last[k]),
      .pop_count      (pop_count[k*2 +: 2]),
      .even_data      (even_data[k*64 +: 64]),
      .odd_data       (odd_data[k*64 +: 64])
    );
  end

  // BANK GRANT
  logic                   read_valid;
  logic [1:0]             read_pair;
  logic [7:0]             read_address;
  logic [ROW_BANKS-1:0]   select_enable;
  logic [ROW_BANKS-1:0]   select_write;
  logic [ROW_BANKS*2-1:0] select_cor;
  logic [ROW_BANKS*8-1:0] select_address;
  logic [CORS-1:0]        done_valid;
  logic [CORS*4-1:0]      done_slot;

  pkr_bank_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (reset_n),
    .count          (queue_count),
    .first_valid    (first_valid),
    .first_bank     (first_bank),
    .first_address  (first_address),
    .first_last     (first_last),
    .second_valid   (second_valid),
    .second_bank    (second_bank),
    .second_address (second_address),
    .second_last    (second_last),
    .pop_count      (pop_count),
    .read_valid     (read_valid),
    .read_pair      (read_pair),
    .read_address   (read_address),
    .select_enable  (select_enable),
    .select_write   (select_write),
    .select_cor     (select_cor),
    .select_address (select_address),
    .done_valid     (done_valid),
    .done_slot      (done_slot)
  );

  // ROW BANKS
  logic [ROW_BANKS*64-1:0] bank_data;

  pkr_row_store u_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .select_enable  (select_enable),
    .select_write   (select_write),
    .select_cor     (select_cor),
    .select_address (select_address),
    .even_data      (even_data),
    .odd_data       (odd_data),
    .bank_data      (bank_data)
  );

  // HEADER RECORDS
  logic         header_available;
  logic [3:0]   header_slot;
  logic         header_claim;
  logic [127:0] header_beat;
  logic         header_advance;

  pkr_header_store u_headers (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_row     (hdr_row),
    .hdr_layer   (hdr_layer),
    .hdr_reading (hdr_reading),
    .hdr_angle   (hdr_angle),
    .hdr_tag     (hdr_tag),
    .hdr_errors  (hdr_errors),
    .available   (header_available),
    .claim       (header_claim),
    .claim_slot  (header_slot),
    .header_beat (header_beat),
    .advance     (header_advance)
  );

  // UPLINK
  pkr_uplink u_uplink (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .header_available (header_available),
    .header_slot      (header_slot),
    .header_claim     (header_claim),
    .header_beat      (header_beat),
    .header_advance   (header_advance),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_address     (read_address),
    .bank_data        (bank_data),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .upl_tdata        (upl_tdata),
    .upl_tvalid       (upl_tvalid),
    .upl_tlast        (upl_tlast),
    .upl_tready       (upl_tready)
  );

endmodule
