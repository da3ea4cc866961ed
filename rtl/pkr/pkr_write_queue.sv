// Word assembly and write queue for one COR stream.
module pkr_write_queue
  import raja_pkg::*;
#(
  parameter int COR_INDEX = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cor_valid,
  input  logic [2:0]            cor_row,          // row bits 2:0, the slot part
  input  logic                  cor_layer,
  input  logic [L-1:0]          cor_lanes,
  input  logic [L*7-1:0]        cor_col,
  input  logic [L*16-1:0]       cor_data,
  input  logic                  cor_end,

  output logic [3:0]            count,
  output logic                  first_valid,
  output logic [2:0]            first_bank,
  output logic [7:0]            first_address,
  output logic                  first_last,
  output logic                  second_valid,
  output logic [2:0]            second_bank,
  output logic [7:0]            second_address,
  output logic                  second_last,
  input  logic [1:0]            pop_count,

  output logic [63:0]           even_data,        // granted word for an even bank, cycle after the grant
  output logic [63:0]           odd_data
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [1:0] COR_ID = 2'(COR_INDEX);

  typedef struct packed {
    logic [3:0]  slot;
    logic [1:0]  word_high;                       // COR-local word index bits 4:3
    logic [2:0]  bank;
    logic        last;
  } tag_t;

  typedef struct packed {
    logic [63:0] data;
    tag_t        tag;
  } entry_t;

  // INPUT REGISTERS
  logic                  in_valid;
  logic [3:0]            in_slot;
  logic                  in_end;
  logic [L-1:0]          in_lanes;
  logic [L*7-1:0]        in_col;
  logic [L*16-1:0]       in_data;
  logic                  input_clk;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (cor_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cor_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    in_slot <= {cor_row, cor_layer};
    in_end <= cor_end;
    in_lanes <= cor_lanes;
    in_col <= cor_col;
    in_data <= cor_data;
  end

  // LANE DECODE
  logic             half;
  logic [L-1:0]     lane_valid;
  logic [L-1:0]     lane_head;
  logic [L-1:0]     lane_before_wrap;
  logic [1:0]       lane_position [L];
  logic [3:0]       lane_word [L];
  logic [15:0]      lane_sample [L];
  logic             run_complete;
  logic             head_complete;
  logic [3:0]       run_word;

  assign half = in_col[6];

  always_comb begin
    run_complete = 1'b0;
    head_complete = 1'b0;
    run_word = '0;
    for (int l = 0; l < L; l++) begin
      lane_valid[l] = in_valid & in_lanes[l];
      lane_position[l] = in_col[l*7 +: 2];
      lane_word[l] = in_col[l*7+2 +: 4];
      lane_sample[l] = in_data[l*16 +: 16];
      lane_head[l] = (lane_word[l] == 4'd0);
      lane_before_wrap[l] = !run_complete;
      if (lane_valid[l] && !lane_head[l] && lane_position[l] == 2'd3) begin
        run_complete = 1'b1;
        run_word = lane_word[l];
      end
      if (lane_valid[l] && lane_head[l] && lane_position[l] == 2'd0) begin
        head_complete = 1'b1;
      end
    end
  end

  // WORD ASSEMBLY
  // Each half keeps its running word and its first word, whose column 0 comes last in the pass.
  logic [15:0]      run_buffer [2][4];
  logic [15:0]      head_buffer [2][4];
  logic [15:0]      run_next [4];
  logic [15:0]      head_next [4];
  logic [63:0]      run_word_data;
  logic [63:0]      head_word_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      run_next[p] = run_buffer[half][p];
      head_next[p] = head_buffer[half][p];
      run_word_data[p*16 +: 16] = run_buffer[half][p];
      for (int l = 0; l < L; l++) begin
        if (lane_valid[l] && lane_position[l] == 2'(p)) begin
          if (lane_head[l]) begin
            head_next[p] = lane_sample[l];
          end else begin
            run_next[p] = lane_sample[l];
            if (lane_before_wrap[l]) begin
              run_word_data[p*16 +: 16] = lane_sample[l];
            end
          end
        end
      end
      head_word_data[p*16 +: 16] = head_next[p];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        half_clk;
    logic [15:0] run_stored [4];
    logic [15:0] head_stored [4];

    clock_gate u_half_gate (
      .clk       (clk),
      .enable    (in_valid && half == 1'(h)),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int p = 0; p < 4; p++) begin
        run_stored[p] <= run_next[p];
        head_stored[p] <= head_next[p];
      end
    end

    assign run_buffer[h] = run_stored;
    assign head_buffer[h] = head_stored;
  end

  // PUSH
  entry_t           run_entry;
  entry_t           head_entry;
  entry_t           first_push;
  entry_t           second_push;
  logic [1:0]       push_count;

  always_comb begin
    run_entry.data = run_word_data;
    run_entry.tag.slot = in_slot;
    run_entry.tag.word_high = {half, run_word[3]};
    run_entry.tag.bank = run_word[2:0] + {COR_ID, 1'b0};
    run_entry.tag.last = in_end & !head_complete;

    head_entry.data = head_word_data;
    head_entry.tag.slot = in_slot;
    head_entry.tag.word_high = {half, 1'b0};
    head_entry.tag.bank = {COR_ID, 1'b0};
    head_entry.tag.last = in_end;

    first_push = run_complete ? run_entry : head_entry;
    second_push = head_entry;
    push_count = 2'(run_complete) + 2'(head_complete);
  end

  // QUEUE STORAGE
  logic [63:0]             entry_data [QUEUE_DEPTH];
  tag_t                    entry_tags [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_next_pointer;
  logic [3:0]              count_next;

  logic [3:0]              count_pushed;

  assign write_next_pointer = write_pointer + 1'b1;
  assign count_pushed = count + 4'(push_count);

  // The pop count arrives late from the grant, so it only selects among ready sums.
  always_comb begin
    case (pop_count)
      2'd1: count_next = count_pushed - 4'd1;
      2'd2: count_next = count_pushed - 4'd2;
      default: count_next = count_pushed;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer <= read_pointer + POINTER_BITS'(pop_count);
      count <= count_next;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic        load_first;
    logic        load_second;
    logic        entry_clk;
    logic [63:0] data_stored;
    tag_t        tag_stored;

    assign load_first = (push_count != 2'd0) && write_pointer == POINTER_BITS'(e);
    assign load_second = (push_count == 2'd2) && write_next_pointer == POINTER_BITS'(e);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load_first | load_second),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      {data_stored, tag_stored} <= load_second ? second_push : first_push;
    end

    assign entry_data[e] = data_stored;
    assign entry_tags[e] = tag_stored;
  end

  // HEADS
  // The tags of the two oldest words are kept in registers, so that the grant starts
  // from flops. Candidates for the next pair are formed beside the grant and selected
  // by the pop count.
  tag_t first_tag;
  tag_t second_tag;
  tag_t candidates [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (4'(i) < count) begin
        if (i == 0) begin
          candidates[i] = first_tag;
        end else if (i == 1) begin
          candidates[i] = second_tag;
        end else begin
          candidates[i] = entry_tags[POINTER_BITS'(read_pointer + POINTER_BITS'(i))];
        end
      end else if (4'(i) == count) begin
        candidates[i] = first_push.tag;
      end else begin
        candidates[i] = second_push.tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_tag <= candidates[pop_count];
    second_tag <= candidates[pop_count + 2'd1];
  end

  assign first_valid = (count != 4'd0);
  assign first_bank = first_tag.bank;
  assign first_address = {first_tag.slot, COR_ID, first_tag.word_high};
  assign first_last = first_tag.last;
  assign second_valid = (count > 4'd1);
  assign second_bank = second_tag.bank;
  assign second_address = {second_tag.slot, COR_ID, second_tag.word_high};
  assign second_last = second_tag.last;

  // GRANTED DATA
  // Popped entries are read one cycle after their grant, so two positions beyond the
  // held entries must stay free.
  logic [POINTER_BITS-1:0] granted_pointer;
  logic                    granted_first_odd;
  logic [63:0]             granted_first_data;
  logic [63:0]             granted_second_data;

  always_ff @(posedge clk) begin
    granted_pointer <= read_pointer;
    granted_first_odd <= first_tag.bank[0];
  end

  assign granted_first_data = entry_data[granted_pointer];
  assign granted_second_data = entry_data[POINTER_BITS'(granted_pointer + 1'b1)];
  assign even_data = granted_first_odd ? granted_second_data : granted_first_data;
  assign odd_data = granted_first_odd ? granted_first_data : granted_second_data;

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

  queue_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    32'(count_next) + 32'(pop_count) <= QUEUE_DEPTH);

  last_with_word : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (in_valid && in_end) |-> (push_count != 2'd0));

endmodule
