// CRC-32 update over one 48-bit link beat, six bytes taken least significant first.
module link_crc (
  input  logic [31:0] crc_in,
  input  logic [47:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Output bit j is the parity of the inputs selected by mask j, with
  // data in bits 79:32 and the running CRC in bits 31:0.
  function automatic logic [31:0][79:0] crc_masks();
    logic [31:0][79:0] masks;
    logic [31:0] state;
    logic [47:0] word;
    logic feedback;
    masks = '0;
    for (int input_bit = 0; input_bit < 80; input_bit++) begin
      state = (input_bit < 32) ? (32'd1 << input_bit) : 32'd0;
      word = (input_bit < 32) ? 48'd0 : (48'd1 << (input_bit - 32));
      for (int i = 0; i < 48; i++) begin
        feedback = state[0] ^ word[i];
        state = state >> 1;
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][input_bit] = state[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][79:0] MASKS = crc_masks();

  logic [79:0] terms;

  assign terms = {data, crc_in};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_out[j] = ^(terms & MASKS[j]);
    end
  end

endmodule
