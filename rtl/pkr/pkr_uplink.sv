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

  // OUTPUT BUFFER AND UPLINK
  logic [128:0] output_word;
  logic         last_accepted;

  assign output_word = (beat_kind == BEAT_CRC) ? {1'b1, 96'd0, ~crc_state} : {1'b0, beat_data};

  pkr_uplink_buffer #(
    .DEPTH     (OUTPUT_DEPTH),
    .DATA_BITS (128)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (beat_valid),
    .write_word    (output_word),
    .pop           (output_pop),
    .last_accepted (last_accepted),
    .upl_tdata     (upl_tdata),
    .upl_tvalid    (upl_tvalid),
    .upl_tlast     (upl_tlast),
    .upl_tready    (upl_tready)
  );

  // RELEASE
  // The acceptance of a CRC beat arrives here through a register of the early branch,
  // so the row slot is released two cycles after the beat left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      output_slot <= '0;
    end else begin
      release_valid <= last_accepted;
      if (release_valid) begin
        output_slot <= output_slot + 1'b1;
      end
    end
  end

  assign release_slot = output_slot;
  assign accept_last = release_valid;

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

  header_in_order : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    header_claim |-> (header_slot == issue_slot));

endmodule
