// Row emission: read sequencing, header and CRC beats, and the uplink master.
module pkr_uplink
  import raja_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [CORS-1:0]         done_valid,
  input  logic [CORS*4-1:0]       done_slot,

  input  logic                    header_available,
  input  logic [3:0]              header_slot,
  output logic                    header_claim,
  input  logic [127:0]            header_beat,
  output logic                    header_advance,

  output logic                    read_valid,
  output logic [1:0]              read_pair,
  output logic [7:0]              read_address,
  input  logic [ROW_BANKS*64-1:0] bank_data,

  output logic                    release_valid,
  output logic [3:0]              release_slot,

  output logic [127:0]            upl_tdata,
  output logic                    upl_tvalid,
  output logic                    upl_tlast,
  input  logic                    upl_tready
);

  localparam int OUTPUT_POINTER_BITS = $clog2(OUTPUT_DEPTH);
  localparam int READ_LATENCY = 4;                 // read issue to registered bank outputs

  typedef enum logic [1:0] {
    BEAT_HEADER = 2'd0,
    BEAT_DATA = 2'd1,
    BEAT_CRC = 2'd2
  } beat_kind_t;

  typedef struct packed {
    beat_kind_t kind;
    logic [1:0] pair;
  } token_t;

  // CRC-32 MATRIX
  function automatic logic [31:0] crc_serial(logic [31:0] state, logic [127:0] data);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 128; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [31:0][159:0] crc_masks();
    logic [31:0][159:0] masks;
    logic [31:0]        column;
    for (int i = 0; i < 160; i++) begin
      if (i < 32) begin
        column = crc_serial(32'd1 << i, 128'd0);
      end else begin
        column = crc_serial(32'd0, 128'd1 << (i - 32));
      end
      for (int o = 0; o < 32; o++) begin
        masks[o][i] = column[o];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][159:0] CRC_MASKS = crc_masks();

  // ROW COMPLETION
  logic [CORS-1:0] done [ROW_SLOTS];
  logic            accept_last;
  logic [3:0]      output_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < ROW_SLOTS; s++) begin
        done[s] <= '0;
      end
    end else begin
      for (int k = 0; k < CORS; k++) begin
        if (done_valid[k]) begin
          done[done_slot[k*4 +: 4]][k] <= 1'b1;
        end
      end
      if (accept_last) begin
        done[output_slot] <= '0;
      end
    end
  end

  // READ ISSUE
  // Every beat, header and CRC included, takes a credit for an output buffer entry, so a
  // read is only issued when its word has a place to land.
  logic [3:0]                   issue_slot;
  logic [6:0]                   issue_beat;       // 0 header, 1 to 64 data, 65 CRC
  logic [OUTPUT_POINTER_BITS:0] credits;
  logic                         issue;
  logic                         output_pop;
  logic [5:0]                   data_beat;
  logic [READ_LATENCY:0]        token_valid;
  token_t                       tokens [READ_LATENCY+1];

  assign data_beat = 6'(issue_beat - 7'd1);
  assign header_claim = issue && issue_beat == 7'd0;
  assign issue = (32'(credits) < OUTPUT_DEPTH)
                 && (issue_beat != 7'd0 || (&done[issue_slot] && header_available));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
      issue_beat <= '0;
      credits <= '0;
      token_valid <= '0;
    end else begin
      credits <= credits + (OUTPUT_POINTER_BITS+1)'(issue) - (OUTPUT_POINTER_BITS+1)'(output_pop);
      if (issue) begin
        if (issue_beat == 7'd65) begin
          issue_beat <= '0;
          issue_slot <= issue_slot + 1'b1;
        end else begin
          issue_beat <= issue_beat + 1'b1;
        end
      end
      token_valid <= {token_valid[READ_LATENCY-1:0], issue};
    end
  end

  // Banks rotate by two per COR, so word pair 2j, 2j+1 of the row sits in bank pair
  // (j + j/16) mod 4 at address {slot, j/16, j/4 mod 4}.
  always_ff @(posedge clk) begin
    if (issue_beat == 7'd0) begin
      tokens[0].kind <= BEAT_HEADER;
    end else if (issue_beat == 7'd65) begin
      tokens[0].kind <= BEAT_CRC;
    end else begin
      tokens[0].kind <= BEAT_DATA;
    end
    tokens[0].pair <= data_beat[1:0] + data_beat[5:4];
    read_address <= {issue_slot, data_beat[5:4], data_beat[3:2]};
    for (int s = 1; s <= READ_LATENCY; s++) begin
      tokens[s] <= tokens[s-1];
    end
  end

  assign read_valid = token_valid[0] && tokens[0].kind == BEAT_DATA;
  assign read_pair = tokens[0].pair;

  // BEAT REGISTER
  logic         last_valid;
  token_t       last_token;
  logic         beat_valid;
  beat_kind_t   beat_kind;
  logic [127:0] beat_data;
  logic [127:0] pair_data;
  logic         beat_clk;

  assign last_valid = token_valid[READ_LATENCY];
  assign last_token = tokens[READ_LATENCY];
  assign header_advance = last_valid && last_token.kind == BEAT_HEADER;

  always_comb begin
    pair_data = '0;
    for (int a = 0; a < 4; a++) begin
      if (last_token.pair == 2'(a)) begin
        pair_data = bank_data[a*128 +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= last_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (last_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= last_token.kind;
    beat_data <= (last_token.kind == BEAT_HEADER) ? header_beat : pair_data;
  end

  // CRC
  // One stage, from the beat register, so the feedback is only the XOR matrix.
  logic [31:0]  crc_state;
  logic [31:0]  crc_base;
  logic [31:0]  crc_next;

  assign crc_base = (beat_kind == BEAT_HEADER) ? 32'hFFFFFFFF : crc_state;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      crc_next[o] = ^(CRC_MASKS[o] & {beat_data, crc_base});
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_kind != BEAT_CRC) begin
      crc_state <= crc_next;
    end
  end

  // OUTPUT BUFFER
  logic [128:0]                 output_entries [OUTPUT_DEPTH];
  logic [OUTPUT_POINTER_BITS-1:0] output_write_pointer;
  logic [OUTPUT_POINTER_BITS-1:0] output_read_pointer;
  logic [OUTPUT_POINTER_BITS:0]   output_count;
  logic [128:0]                 output_word;

  assign output_word = (beat_kind == BEAT_CRC) ? {1'b1, 96'd0, ~crc_state} : {1'b0, beat_data};

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_output
    logic         entry_clk;
    logic [128:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (beat_valid && output_write_pointer == OUTPUT_POINTER_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= output_word;
    end

    assign output_entries[e] = stored;
  end

  // UPLINK MASTER
  // The output register and a skid register take the buffer's words. The buffer side
  // moves only on registered state, so upl_tready reaches just these two registers and
  // the release flag.
  logic [1:0]   skid_count;
  logic [128:0] skid_word;
  logic [128:0] next_word;
  logic         upl_accept;
  logic         output_enable;
  logic         skid_enable;
  logic         upl_clk;
  logic         skid_clk;

  assign output_pop = (output_count != '0) && skid_count != 2'd2;
  assign next_word = output_entries[output_read_pointer];
  assign upl_accept = upl_tvalid && upl_tready;
  assign output_enable = (skid_count == 2'd0 && output_pop)
                         || (upl_accept && (skid_count == 2'd2 || output_pop));
  assign skid_enable = output_pop && skid_count == 2'd1 && !upl_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_write_pointer <= '0;
      output_read_pointer <= '0;
      output_count <= '0;
      skid_count <= '0;
    end else begin
      output_write_pointer <= output_write_pointer + OUTPUT_POINTER_BITS'(beat_valid);
      output_read_pointer <= output_read_pointer + OUTPUT_POINTER_BITS'(output_pop);
      output_count <= output_count + (OUTPUT_POINTER_BITS+1)'(beat_valid)
                      - (OUTPUT_POINTER_BITS+1)'(output_pop);
      skid_count <= skid_count + 2'(output_pop) - 2'(upl_accept);
    end
  end

  clock_gate u_upl_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (upl_clk)
  );

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= next_word;
  end

  always_ff @(posedge upl_clk) begin
    upl_tdata <= (skid_count == 2'd2) ? skid_word[127:0] : next_word[127:0];
  end

  // The flags of the output register are control and take the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upl_tvalid <= 1'b0;
      upl_tlast <= 1'b0;
      release_valid <= 1'b0;
      output_slot <= '0;
    end else begin
      if (output_enable) begin
        upl_tlast <= (skid_count == 2'd2) ? skid_word[128] : next_word[128];
      end
      upl_tvalid <= (skid_count - 2'(upl_accept)) != 2'd0 || output_pop;
      release_valid <= upl_accept && upl_tlast;
      if (release_valid) begin
        output_slot <= output_slot + 1'b1;
      end
    end
  end

  assign release_slot = output_slot;
  assign accept_last = release_valid;

  // CHECKS
  // Checks start at the first reset, because every register is random
  // before it.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  header_in_order : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    header_claim |-> (header_slot == issue_slot));

  output_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    beat_valid |-> (32'(output_count) < OUTPUT_DEPTH || output_pop));

  skid_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    skid_count != 2'd3);

endmodule
