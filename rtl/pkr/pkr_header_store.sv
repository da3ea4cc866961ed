// Row header records held in row order until their header beat is formed.
module pkr_header_store
  import raja_pkg::*;
#(
  parameter int ROW_DEPTH_RECORDS = 32,
  parameter int READING_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hdr_valid,
  input  logic [4:0]   hdr_row,
  input  logic         hdr_layer,
  input  logic [15:0]  hdr_reading,
  input  logic [23:0]  hdr_angle,
  input  logic [1:0]   hdr_tag,
  input  logic [7:0]   hdr_errors,

  output logic         available,          // a record not yet claimed by a row start
  input  logic         claim,
  output logic [3:0]   claim_slot,
  output logic [127:0] header_beat,        // record at the read side
  input  logic         advance
);

  localparam int ROW_BITS = $clog2(ROW_DEPTH_RECORDS);
  localparam int READING_BITS = $clog2(READING_DEPTH);

  // Reading number, angle and tag are shared by the 64 rows of a reading, so they are
  // kept once per reading, taken with the row 0 layer 0 record.
  typedef struct packed {
    logic [7:0] errors;
    logic [4:0] row;
    logic       layer;
  } row_record_t;

  typedef struct packed {
    logic [15:0] reading;
    logic [23:0] angle;
    logic [1:0]  tag;
  } reading_record_t;

  // INPUT REGISTERS
  logic            record_valid;
  row_record_t     record_row;
  reading_record_t record_reading;
  logic            input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= hdr_valid;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (hdr_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    record_row <= '{errors: hdr_errors, row: hdr_row, layer: hdr_layer};
    record_reading <= '{reading: hdr_reading, angle: hdr_angle, tag: hdr_tag};
  end

  // ROW RECORDS
  row_record_t           row_records [ROW_DEPTH_RECORDS];
  logic [ROW_BITS-1:0]   row_write_pointer;
  logic [ROW_BITS-1:0]   row_claim_pointer;
  logic [ROW_BITS-1:0]   row_read_pointer;
  logic [ROW_BITS:0]     row_count;           // written, not yet read
  logic                  reading_start;

  assign reading_start = record_valid && record_row.row == 5'd0 && !record_row.layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_pointer <= '0;
      row_claim_pointer <= '0;
      row_read_pointer <= '0;
      row_count <= '0;
    end else begin
      row_write_pointer <= row_write_pointer + ROW_BITS'(record_valid);
      row_claim_pointer <= row_claim_pointer + ROW_BITS'(claim);
      row_read_pointer <= row_read_pointer + ROW_BITS'(advance);
      row_count <= row_count + (ROW_BITS+1)'(record_valid) - (ROW_BITS+1)'(advance);
    end
  end

  for (genvar e = 0; e < ROW_DEPTH_RECORDS; e++) begin : g_row
    logic        record_clk;
    row_record_t stored;

    clock_gate u_record_gate (
      .clk       (clk),
      .enable    (record_valid && row_write_pointer == ROW_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= record_row;
    end

    assign row_records[e] = stored;
  end

  assign available = (row_claim_pointer != row_write_pointer);
  assign claim_slot = {row_records[row_claim_pointer].row[2:0], row_records[row_claim_pointer].layer};

  // READING RECORDS
  reading_record_t         reading_records [READING_DEPTH];
  logic [READING_BITS-1:0] reading_write_pointer;
  logic [READING_BITS-1:0] reading_read_pointer;
  logic [READING_BITS:0]   reading_count;
  row_record_t             current_row;
  reading_record_t         current_reading;
  logic                    reading_end;

  assign current_row = row_records[row_read_pointer];
  assign current_reading = reading_records[reading_read_pointer];
  assign reading_end = advance && current_row.row == 5'd31 && current_row.layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_write_pointer <= '0;
      reading_read_pointer <= '0;
      reading_count <= '0;
    end else begin
      reading_write_pointer <= reading_write_pointer + READING_BITS'(reading_start);
      reading_read_pointer <= reading_read_pointer + READING_BITS'(reading_end);
      reading_count <= reading_count + (READING_BITS+1)'(reading_start) - (READING_BITS+1)'(reading_end);
    end
  end

  for (genvar e = 0; e < READING_DEPTH; e++) begin : g_reading
    logic            record_clk;
    reading_record_t stored;

    clock_gate u_record_gate (
      .clk       (clk),
      .enable    (reading_start && reading_write_pointer == READING_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= record_reading;
    end

    assign reading_records[e] = stored;
  end

  // HEADER BEAT
  always_comb begin
    header_beat = '0;
    header_beat[15:0] = current_reading.reading;
    header_beat[39:16] = current_reading.angle;
    header_beat[44:40] = current_row.row;
    header_beat[45] = current_row.layer;
    header_beat[47:46] = current_reading.tag;
    header_beat[55:48] = current_row.errors;
    header_beat[127:112] = HEADER_MARK;
  end

  // CHECKS
  // Checks start once the reset has been low for sixteen cycles, an unknown
  // reset counting as high. Every register is random before the first reset,
  // the reset tree's included, and a random tree holds the reset low for a
  // few cycles only.
  logic [4:0] reset_cycles;
  logic       checks_armed;

  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!reset_cycles[4]) begin
        reset_cycles <= reset_cycles + 5'd1;
      end
    end else begin
      reset_cycles <= '0;
    end
    if (reset_cycles[4]) begin
      checks_armed <= 1'b1;
    end
  end

  row_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    record_valid |-> (32'(row_count) < ROW_DEPTH_RECORDS || advance));

  reading_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    reading_start |-> (32'(reading_count) < READING_DEPTH || reading_end));

  reading_present : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    advance |-> (reading_count != '0));

endmodule
