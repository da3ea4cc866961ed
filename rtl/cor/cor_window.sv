// Line buffers, edge exchange and the 3x3 window of the previous row.
module cor_window
  import raja_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             outer_w,
  input  logic                             outer_e,

  // CORRECTED SLOT
  input  logic                             slot_valid,
  input  logic                             slot_half,
  input  logic [5:0]                       slot_col,
  input  logic [4:0]                       slot_row,
  input  logic                             slot_layer,
  input  logic                             slot_flush,
  input  logic [L*CORRECTED_BITS-1:0]      slot_sample,

  // EDGE EXCHANGE
  output logic                             edge_w_valid,
  output logic [CORRECTED_BITS-1:0]        edge_w_data,
  output logic                             edge_e_valid,
  output logic [CORRECTED_BITS-1:0]        edge_e_data,
  input  logic                             nbr_w_valid,
  input  logic [CORRECTED_BITS-1:0]        nbr_w_data,
  input  logic                             nbr_e_valid,
  input  logic [CORRECTED_BITS-1:0]        nbr_e_data,

  // WINDOW
  output logic                             window_valid,
  output logic [L-1:0]                     window_lanes,
  output logic                             window_half,
  output logic [6:0]                       window_step,
  output logic [4:0]                       window_row,
  output logic                             window_layer,
  output logic                             window_end,
  output logic                             window_north,    // row r-1 exists
  output logic                             window_south,    // row r+1 exists
  output logic [L-1:0][3*CORRECTED_BITS:0] window_west,
  output logic [L-1:0][3*CORRECTED_BITS:0] window_centre,
  output logic [L-1:0][3*CORRECTED_BITS:0] window_east
);

  localparam int SB = CORRECTED_BITS;
  localparam int VB = 3 * SB + 1;                        // {present, row r-1, row r, row r+1}
  localparam int HALF_SLOTS = SLOTS_PER_HALF;
  localparam int LEAD = (L == 1) ? 2 : 1;                // slots of a half from a column to its window
  localparam int TAIL = 2 * LEAD;
  localparam int LAST_STEP = HALF_SLOTS - 1 + LEAD;
  localparam int WRAP_LANE = 63 - (HALF_SLOTS - 1) * L;  // lane of the half's first column
  localparam int HEAD_POSITION = (L == 3) ? 1 : 0;
  localparam int POSITIONS = (L == 3) ? 3 : 2;
  localparam int CARRIED = (L == 1) ? 2 : L;
  localparam int EDGE_SLOT = 63 / L;
  localparam int EDGE_LANE = 63 % L;
  localparam int STAGES = 6;                             // step to window assembly, the window lag

  typedef struct packed {
    logic       head;
    logic       window;
    logic       half;
    logic [6:0] step;
    logic [5:0] row;      // row of the streaming pass, 32 in a flush pass
    logic       layer;
    logic       flush;
  } step_t;

  function automatic logic [1:0] modulo3(logic [5:0] value);
    return 2'(value % 6'd3);
  endfunction

  // SLOT POSITION
  logic [SB-1:0] sample [L];
  logic [5:0]    slot_index;
  logic [5:0]    pass_row;

  for (genvar i = 0; i < L; i++) begin : unpack
    assign sample[i] = slot_sample[i*SB +: SB];
  end

  assign slot_index = slot_col / 6'(L);
  assign pass_row = slot_flush ? 6'd32 : {1'b0, slot_row};

  // EDGE EXCHANGE
  logic          produce_w;
  logic          produce_e;
  logic [2:0]    west_tag;           // {layer, row modulo 3} of the next west sample
  logic [2:0]    east_tag;
  logic [SB-1:0] west_store [2][3];
  logic [SB-1:0] east_store [2][3];

  // Neighbour samples are registered at the port before they are stored.
  logic          west_valid;
  logic [SB-1:0] west_data;
  logic          east_valid;
  logic [SB-1:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= nbr_w_valid;
      east_valid <= nbr_e_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= nbr_w_data;
    east_data <= nbr_e_data;
  end

  assign produce_w = slot_valid & ~slot_flush & ~slot_half & (slot_index == 6'd0);
  assign produce_e = slot_valid & ~slot_flush & slot_half & (slot_index == 6'(EDGE_SLOT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_w_valid <= 1'b0;
      edge_e_valid <= 1'b0;
    end else begin
      edge_w_valid <= produce_w;
      edge_e_valid <= produce_e;
    end
  end

  // Both neighbours run the same slots, so a neighbour sample belongs to the
  // pass in which this COR sent its own sample of the same edge.
  always_ff @(posedge clk) begin
    if (produce_w) begin
      edge_w_data <= sample[0];
      east_tag <= {slot_layer, modulo3(pass_row)};
    end
    if (produce_e) begin
      edge_e_data <= sample[EDGE_LANE];
      west_tag <= {slot_layer, modulo3(pass_row)};
    end
    if (west_valid) begin
      west_store[west_tag[2]][west_tag[1:0]] <= west_data;
    end
    if (east_valid) begin
      east_store[east_tag[2]][east_tag[1:0]] <= east_data;
    end
  end

  // STEP SAMPLES
  logic [CARRIED-1:0][SB-1:0] slot_data;

  if (L == 2) begin : pair
    assign slot_data[0] = sample[0];
    assign slot_data[1] = sample[1];
  end else begin : carry
    logic [SB-1:0] previous [2];     // last lane of the half's previous slot

    always_ff @(posedge clk) begin
      if (slot_valid) begin
        previous[slot_half] <= sample[L-1];
      end
    end

    if (L == 1) begin : single
      assign slot_data[0] = (slot_index == 6'd1) ? previous[slot_half] : sample[0];
      assign slot_data[1] = sample[0];
    end else begin : triple
      assign slot_data[0] = previous[slot_half];
      assign slot_data[1] = sample[0];
      assign slot_data[2] = sample[1];
    end
  end

  // SLOT STEPS
  step_t slot_step;

  always_comb begin
    slot_step.head = slot_valid && slot_index == 6'(LEAD - 1);
    slot_step.window = slot_valid && slot_index >= 6'(LEAD);
    slot_step.half = slot_half;
    slot_step.step = {1'b0, slot_index};
    slot_step.row = pass_row;
    slot_step.layer = slot_layer;
    slot_step.flush = slot_flush;
  end

  // TAIL STEPS
  // The last window steps of a pass need no later slot, so they follow the
  // pass's last slot on fixed cycles, bubbles or not.
  logic [2:0] tail_count;
  logic [2:0] tail_index;
  logic       last_slot;
  logic [5:0] tail_row;
  logic       tail_layer;
  logic       tail_flush;
  step_t      tail_step;

  assign last_slot = slot_valid & slot_half & (slot_index == 6'(HALF_SLOTS - 1));
  assign tail_index = 3'(TAIL) - tail_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_count <= '0;
    end else if (last_slot) begin
      tail_count <= 3'(TAIL);
    end else if (tail_count != 3'd0) begin
      tail_count <= tail_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_slot) begin
      tail_row <= pass_row;
      tail_layer <= slot_layer;
      tail_flush <= slot_flush;
    end
  end

  always_comb begin
    tail_step.head = 1'b0;
    tail_step.window = tail_count != 3'd0;
    tail_step.half = tail_index[0];
    tail_step.step = 7'(HALF_SLOTS) + 7'(tail_index[2:1]);
    tail_step.row = tail_row;
    tail_step.layer = tail_layer;
    tail_step.flush = tail_flush;
  end

  // STEP PIPELINE
  step_t                      slot_stage [1:STAGES];
  step_t                      tail_stage [1:STAGES];
  logic [CARRIED-1:0][SB-1:0] data_stage [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        slot_stage[k] <= '0;
        tail_stage[k] <= '0;
      end
    end else begin
      slot_stage[1] <= slot_step;
      tail_stage[1] <= tail_step;
      for (int k = 2; k <= STAGES; k++) begin
        slot_stage[k] <= slot_stage[k-1];
        tail_stage[k] <= tail_stage[k-1];
      end
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : data_pipe
    logic                       data_enable;
    logic                       data_clock;
    logic [CARRIED-1:0][SB-1:0] data_register;

    if (k == 1) begin : first
      assign data_enable = slot_step.head | slot_step.window;
      always_ff @(posedge data_clock) begin
        data_register <= slot_data;
      end
    end else begin : later
      assign data_enable = slot_stage[k-1].head | slot_stage[k-1].window;
      always_ff @(posedge data_clock) begin
        data_register <= data_stage[k-1];
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (data_enable),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    assign data_stage[k] = data_register;
  end

  // LINE BUFFER ACCESS
  // A step reads rows r-1 and r of its word and writes row r+1 over row r-1
  // in the same cycle; the read returns the old word.
  step_t                      access;
  logic [CARRIED-1:0][SB-1:0] access_data;
  logic                       access_go;
  logic [4:0]                 access_word;
  logic [POSITIONS-1:0]       access_positions;
  logic [63:0]                access_mask;
  logic [63:0]                access_write_data;

  assign access = slot_stage[STAGES-3];
  assign access_data = data_stage[STAGES-3];
  assign access_go = access.head | access.window;

  if (L == 1) begin : single_word
    assign access_word = access.step[5:1];
    assign access_positions = access.flush ? 2'b00 : (access.head ? 2'b11 : (access.step[0] ? 2'b10 : 2'b01));
  end else begin : lane_word
    assign access_word = access.step[4:0];
    always_comb begin
      for (int p = 0; p < POSITIONS; p++) begin
        access_positions[p] = !access.flush && (int'(access.step) - 1) * L + 2 + p >= 0 &&
                              (int'(access.step) - 1) * L + 2 + p <= 63;
      end
    end
  end

  always_comb begin
    access_mask = '0;
    access_write_data = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      access_mask[p*SB +: SB] = {SB{access_positions[p]}};
      access_write_data[p*SB +: SB] = (L == 1 && !access.head) ? access_data[0] : access_data[p];
    end
  end

  logic        line_read;
  logic [1:0]  line_write;
  logic [6:0]  line_address;
  logic [63:0] line_mask;
  logic [63:0] line_write_data;
  logic        access_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_read <= 1'b0;
      line_write <= '0;
    end else begin
      line_read <= access_go;
      line_write[0] <= access_go & ~access.row[0] & (|access_positions);
      line_write[1] <= access_go & access.row[0] & (|access_positions);
    end
  end

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_go),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock) begin
    line_address <= {access.layer, access.half, access_word};
    line_mask <= access_mask;
    line_write_data <= access_write_data;
  end

  // LINE BUFFERS
  // Buffer k holds the rows of parity k of both layers.
  logic [63:0] line_data [2];
  logic [63:0] line_word [2];
  logic        line_valid;
  logic        line_clock;

  for (genvar k = 0; k < 2; k++) begin : buffer
    line_ram u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (line_read),
      .read_address  (line_address),
      .read_data     (line_data[k]),
      .write_enable  (line_write[k]),
      .write_address (line_address),
      .write_mask    (line_mask),
      .write_data    (line_write_data)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_read;
    end
  end

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_word <= line_data;
  end

  // WINDOW ASSEMBLY
  step_t                      current;
  step_t                      tail;
  step_t                      step;
  logic [CARRIED-1:0][SB-1:0] current_data;
  logic                       window_go;
  logic [63:0]                word_before;
  logic [63:0]                word_centre;
  logic [VB-1:0]              head_vector [2][2];
  logic [VB-1:0]              kept [2][2];
  logic [VB-1:0]              column63;            // half 0 column 63, west of half 1
  logic [VB-1:0]              east_cross;
  logic [VB-1:0]              west_cross;
  logic [VB-1:0]              head_new [2];
  logic [VB-1:0]              columns [L+2];
  logic [L-1:0]               new_is63;
  logic [L-1:0]               lane_valid;
  logic [VB-1:0]              lane_west [L];
  logic [VB-1:0]              lane_centre [L];
  logic [VB-1:0]              lane_east [L];

  assign current = slot_stage[STAGES];
  assign tail = tail_stage[STAGES];
  assign current_data = data_stage[STAGES];
  assign window_go = current.window | tail.window;
  assign step = current.window ? current : tail;
  assign word_before = current.row[0] ? line_word[1] : line_word[0];
  assign word_centre = current.row[0] ? line_word[0] : line_word[1];

  // Neighbour columns: west COR or half 0 column 63, east COR or half 1 column 0.
  always_comb begin
    if (step.half) begin
      east_cross = {~outer_e, east_store[step.layer][modulo3(step.row + 6'd1)],
                    east_store[step.layer][modulo3(step.row + 6'd2)], east_store[step.layer][modulo3(step.row)]};
      west_cross = column63;
    end else begin
      east_cross = head_vector[1][0];
      west_cross = {~outer_w, west_store[step.layer][modulo3(step.row + 6'd1)],
                    west_store[step.layer][modulo3(step.row + 6'd2)], west_store[step.layer][modulo3(step.row)]};
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      head_new[j] = {1'b1, word_before[(HEAD_POSITION+j)*SB +: SB], word_centre[(HEAD_POSITION+j)*SB +: SB],
                     current_data[HEAD_POSITION+j]};
    end
  end

  always_comb begin
    int column;
    int position;
    logic [VB-1:0] line_vector;

    columns[0] = kept[step.half][0];
    columns[1] = kept[step.half][1];
    for (int i = 0; i < L; i++) begin
      column = (int'(step.step) - LEAD) * L + 2 + i;
      position = (L == 1) ? int'(step.step[0]) : i;
      line_vector = {1'b1, word_before[position*SB +: SB], word_centre[position*SB +: SB],
                     current_data[(L == 1) ? 0 : i]};
      columns[i+2] = (column == 64) ? east_cross : line_vector;
      new_is63[i] = column == 63;
    end
  end

  always_comb begin
    int  centre;
    logic wrap;

    for (int i = 0; i < L; i++) begin
      centre = (int'(step.step) - LEAD) * L + 1 + i;
      wrap = int'(step.step) == LAST_STEP && i == WRAP_LANE;
      lane_valid[i] = window_go && step.row != 6'd0 && (wrap || centre <= 63);
      if (wrap) begin
        lane_west[i] = west_cross;
        lane_centre[i] = head_vector[step.half][0];
        lane_east[i] = head_vector[step.half][1];
      end else begin
        lane_west[i] = columns[i];
        lane_centre[i] = columns[i+1];
        lane_east[i] = columns[i+2];
      end
    end
  end

  // HEAD AND KEPT COLUMNS
  for (genvar h = 0; h < 2; h++) begin : half_state
    logic head_enable;
    logic kept_enable;
    logic head_clock;
    logic kept_clock;

    assign head_enable = current.head && current.half == h[0];
    assign kept_enable = head_enable || (window_go && step.half == h[0]);

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_enable),
      .scan_en   (scan_en),
      .gated_clk (head_clock)
    );

    clock_gate u_kept_gate (
      .clk       (clk),
      .enable    (kept_enable),
      .scan_en   (scan_en),
      .gated_clk (kept_clock)
    );

    logic [VB-1:0] head_register [2];
    logic [VB-1:0] kept_register [2];

    always_ff @(posedge head_clock) begin
      head_register <= head_new;
    end

    always_ff @(posedge kept_clock) begin
      if (head_enable) begin
        kept_register <= head_new;
      end else begin
        kept_register[0] <= columns[L];
        kept_register[1] <= columns[L+1];
      end
    end

    assign head_vector[h] = head_register;
    assign kept[h] = kept_register;
  end

  logic column63_enable;
  logic [VB-1:0] column63_next;
  logic column63_clock;

  always_comb begin
    column63_next = columns[2];
    for (int i = 0; i < L; i++) begin
      if (new_is63[i]) begin
        column63_next = columns[i+2];
      end
    end
  end

  assign column63_enable = window_go && !step.half && (|new_is63);

  clock_gate u_column63_gate (
    .clk       (clk),
    .enable    (column63_enable),
    .scan_en   (scan_en),
    .gated_clk (column63_clock)
  );

  always_ff @(posedge column63_clock) begin
    column63 <= column63_next;
  end

  // WINDOW REGISTERS
  logic window_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_lanes <= '0;
      window_end <= 1'b0;
    end else begin
      window_valid <= |lane_valid;
      window_lanes <= lane_valid;
      window_end <= tail.window && tail.half && int'(tail.step) == LAST_STEP && tail.row != 6'd0;
    end
  end

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (|lane_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_half <= step.half;
    window_step <= step.step;
    window_row <= 5'(step.row - 6'd1);
    window_layer <= step.layer;
    window_north <= step.row >= 6'd2;
    window_south <= !step.flush;
    for (int i = 0; i < L; i++) begin
      window_west[i] <= lane_west[i];
      window_centre[i] <= lane_centre[i];
      window_east[i] <= lane_east[i];
    end
  end

endmodule
