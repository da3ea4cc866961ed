// Admitted-slot register, calibration banks and the bank-group select.
module cor_calibration
  import raja_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ADMITTED SLOT
  input  logic                       in_valid,
  input  logic                       in_half,
  input  logic [5:0]                 in_col,
  input  logic [L-1:0]               in_lanes,
  input  logic [L*SAMPLE_BITS-1:0]   in_sample,
  input  logic [L-1:0]               in_bad,
  input  logic [4:0]                 in_row,
  input  logic                       in_layer,
  input  logic                       in_flush,

  // REGISTER PORT ACCESS
  output logic [CAL_BANKS-1:0]       bank_busy,        // banks the slot reads in this cycle
  input  logic [CAL_BANKS-1:0]       port_enable,
  input  logic                       port_write,
  input  logic [7:0]                 port_address,
  input  logic [CAL_WORD_BITS-1:0]   port_write_data,
  input  logic                       port_read,
  input  logic [2:0]                 port_bank,
  output logic                       port_word_valid,

  // LOOKUP STAGE
  output logic                       lookup_valid,
  output logic                       lookup_half,
  output logic [5:0]                 lookup_col,
  output logic [L-1:0]               lookup_lanes,
  output logic [L*SAMPLE_BITS-1:0]   lookup_sample,
  output logic [L-1:0]               lookup_bad,
  output logic [4:0]                 lookup_row,
  output logic                       lookup_layer,
  output logic                       lookup_flush,
  output logic [L-1:0][2:0]          lookup_entry,     // {odd bank, entry in word} of each lane
  output logic [CAL_WORD_BITS-1:0]   even_word,
  output logic [CAL_WORD_BITS-1:0]   odd_word
);

  typedef struct packed {
    logic                     valid;
    logic                     half;
    logic [5:0]               col;
    logic [L-1:0]             lanes;
    logic [4:0]               row;
    logic                     layer;
    logic                     flush;
  } slot_t;

  typedef struct packed {
    logic [L*SAMPLE_BITS-1:0] sample;
    logic [L-1:0]             bad;
  } slot_data_t;

  // SLOT REGISTER
  slot_t      slot;
  slot_data_t slot_data;
  logic       slot_clock;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (slot_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= '{valid: in_valid, half: in_half, col: in_col, lanes: in_lanes, row: in_row, layer: in_layer,
                flush: in_flush};
    end
  end

  always_ff @(posedge slot_clock) begin
    slot_data <= '{sample: in_sample, bad: in_bad};
  end

  // BANK DECODE
  logic [CAL_BANKS-1:0] bank_read;
  logic [7:0]           bank_address [CAL_BANKS];
  logic [1:0]           group_read;
  logic [1:0]           group_index [2];

  always_comb begin
    logic [6:0] column;
    logic       lane_read;

    bank_read = '0;
    group_read = '0;
    for (int b = 0; b < CAL_BANKS; b++) begin
      bank_address[b] = {slot.layer, slot.row, slot.half, 1'b0};
    end
    group_index[0] = '0;
    group_index[1] = '0;
    for (int i = L - 1; i >= 0; i--) begin
      column = {slot.half, slot.col} + 7'(i);
      lane_read = slot.valid & ~slot.flush & slot.lanes[i];
      if (lane_read) begin
        bank_read[column[4:2]] = 1'b1;
        bank_address[column[4:2]] = {slot.layer, slot.row, column[6:5]};
        group_read[column[2]] = 1'b1;
        group_index[column[2]] = column[4:3];
      end
    end
  end

  assign bank_busy = bank_read;

  // BANK INPUT REGISTERS
  logic [CAL_BANKS-1:0] ram_enable;
  logic [CAL_BANKS-1:0] ram_write;
  logic [7:0]           ram_address [CAL_BANKS];
  logic [1:0]           group_read_issue;
  logic [1:0]           group_index_issue [2];
  logic                 port_read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      group_read_issue <= '0;
      port_read_issue <= 1'b0;
    end else begin
      ram_enable <= bank_read | port_enable;
      ram_write <= port_enable & {CAL_BANKS{port_write}};
      group_read_issue <= group_read | ({port_read & port_bank[0], port_read & ~port_bank[0]});
      port_read_issue <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < CAL_BANKS; b++) begin
      ram_address[b] <= bank_read[b] ? bank_address[b] : port_address;
    end
    for (int g = 0; g < 2; g++) begin
      group_index_issue[g] <= (port_read && port_bank[0] == g[0]) ? port_bank[2:1] : group_index[g];
    end
  end

  // CALIBRATION BANKS
  logic [CAL_WORD_BITS-1:0] bank_data [CAL_BANKS];

  for (genvar b = 0; b < CAL_BANKS; b++) begin : bank
    cal_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_enable[b]),
      .write      (ram_write[b]),
      .address    (ram_address[b]),
      .write_data (port_write_data),
      .read_data  (bank_data[b])
    );
  end

  // READ CYCLE
  logic [1:0] group_read_data;
  logic [1:0] group_index_data [2];
  logic       port_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_read_data <= '0;
      port_read_data <= 1'b0;
      port_word_valid <= 1'b0;
    end else begin
      group_read_data <= group_read_issue;
      port_read_data <= port_read_issue;
      port_word_valid <= port_read_data;
    end
  end

  always_ff @(posedge clk) begin
    group_index_data <= group_index_issue;
  end

  // BANK-GROUP SELECT
  // The bank read is registered after a 4:1 select per bank parity, because
  // the macro output leaves no room for the full 8:1 and the entry select.
  logic even_clock;
  logic odd_clock;

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (group_read_data[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clock)
  );

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (group_read_data[1]),
    .scan_en   (scan_en),
    .gated_clk (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    even_word <= bank_data[{group_index_data[0], 1'b0}];
  end

  always_ff @(posedge odd_clock) begin
    odd_word <= bank_data[{group_index_data[1], 1'b1}];
  end

  // SLOT PIPELINE
  slot_t      issue_slot;
  slot_t      data_slot;
  slot_t      lookup_slot;
  slot_data_t issue_data;
  slot_data_t read_data;
  slot_data_t lookup_data;
  logic       issue_clock;
  logic       data_clock;
  logic       lookup_clock;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (slot.valid),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (issue_slot.valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (data_slot.valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
      data_slot <= '0;
      lookup_slot <= '0;
    end else begin
      issue_slot <= slot;
      data_slot <= issue_slot;
      lookup_slot <= data_slot;
    end
  end

  always_ff @(posedge issue_clock) begin
    issue_data <= slot_data;
  end

  always_ff @(posedge data_clock) begin
    read_data <= issue_data;
  end

  // Entry selects are decoded a cycle early to keep the lane adder off the
  // entry select and offset subtraction.
  always_ff @(posedge lookup_clock) begin
    lookup_data <= read_data;
    for (int i = 0; i < L; i++) begin
      lookup_entry[i] <= data_slot.col[2:0] + 3'(i);
    end
  end

  assign lookup_valid = lookup_slot.valid;
  assign lookup_half = lookup_slot.half;
  assign lookup_col = lookup_slot.col;
  assign lookup_lanes = lookup_slot.lanes;
  assign lookup_row = lookup_slot.row;
  assign lookup_layer = lookup_slot.layer;
  assign lookup_flush = lookup_slot.flush;
  assign lookup_sample = lookup_data.sample;
  assign lookup_bad = lookup_data.bad;

endmodule
