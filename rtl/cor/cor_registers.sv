// COR register block: coefficients, NOGOOD count and calibration access.
module cor_registers
  import raja_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // REGISTER PORT
  input  logic                          reg_valid,
  input  logic                          reg_we,
  input  logic [COR_REG_ADDR_BITS-1:0]  reg_addr,
  input  logic [CFG_DATA_BITS-1:0]      reg_wdata,
  output logic                          reg_done,
  output logic [CFG_DATA_BITS-1:0]      reg_rdata,

  // CALIBRATION ACCESS
  input  logic [CAL_BANKS-1:0]          bank_busy,
  output logic [CAL_BANKS-1:0]          port_enable,
  output logic                          port_write,
  output logic [7:0]                    port_address,
  output logic [CAL_WORD_BITS-1:0]      port_write_data,
  output logic                          port_read,
  output logic [2:0]                    port_bank,
  input  logic                          port_word_valid,
  input  logic [CAL_WORD_BITS-1:0]      even_word,
  input  logic [CAL_WORD_BITS-1:0]      odd_word,

  // COEFFICIENTS
  output logic [COEFF_BITS-1:0]         k0,
  output logic [COEFF_BITS-1:0]         k1,
  output logic [COEFF_BITS-1:0]         k2,
  output logic [COEFF_BITS-1:0]         k3,
  output logic [23:0]                   k1_digits,      // {two, one, negative}
  output logic [23:0]                   k2_digits,
  output logic [23:0]                   k3_digits,
  output logic [COEFF_BITS-1:0]         a0_a,
  output logic [COEFF_BITS-1:0]         a0_b,
  output logic [23:0]                   a1_a_digits,
  output logic [23:0]                   a1_b_digits,
  output logic [23:0]                   a2_a_digits,
  output logic [23:0]                   a2_b_digits,

  // NO GOOD NEIGHBOUR EVENTS
  input  logic [L-1:0]                  nogood
);

  localparam logic [13:0] ADDRESS_NOGOOD = 14'h2010;
  localparam logic [13:0] ADDRESS_FILL = 14'h2020;
  localparam int COEFFICIENTS = 10;

  typedef enum logic [2:0] {
    IDLE,
    CAL_READ,
    CAL_WAIT,
    CAL_WRITE,
    FILL,
    RELEASE
  } state_t;

  // Coefficient slots: k0..k3, a0..a2 of module A, a0..a2 of module B.
  function automatic logic [3:0] coefficient_slot(logic [13:0] address);
    case (address)
      14'h2000: return 4'd0;
      14'h2001: return 4'd1;
      14'h2002: return 4'd2;
      14'h2003: return 4'd3;
      14'h2004: return 4'd4;
      14'h2005: return 4'd5;
      14'h2006: return 4'd6;
      14'h2008: return 4'd7;
      14'h2009: return 4'd8;
      14'h200A: return 4'd9;
      default:  return 4'd15;
    endcase
  endfunction

  function automatic logic [COEFF_BITS-1:0] coefficient_reset(int slot);
    return (slot == 0 || slot == 5 || slot == 8) ? 16'd16384 : 16'd0;
  endfunction

  // REQUEST REGISTERS
  // The port is registered before any decode, because the port budget
  // leaves too little of the cycle for the address compare and read mux.
  logic                         request_valid;
  logic                         request_we;
  logic [COR_REG_ADDR_BITS-1:0] request_addr;
  logic [CFG_DATA_BITS-1:0]     request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_valid;
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  state_t      state;
  logic [COEFF_BITS-1:0] coefficient [COEFFICIENTS];
  logic [15:0] nogood_count;
  logic        start;
  logic [3:0]  slot;
  logic [2:0]  bank;
  logic [7:0]  address;
  logic [1:0]  entry;
  logic        write_access;
  logic [7:0]  fill_address;
  logic [7:0]  fill_done;
  logic [1:0]  group_busy;
  logic        issue;
  logic [CAL_WORD_BITS-1:0] word;
  logic [CAL_WORD_BITS-1:0] merged_word;

  function automatic logic [COEFF_BITS-1:0] coefficient_value(logic [3:0] index);
    logic [COEFF_BITS-1:0] selected;
    selected = '0;
    for (int c = 0; c < COEFFICIENTS; c++) begin
      if (index == 4'(c)) begin
        selected = coefficient[c];
      end
    end
    return selected;
  endfunction

  assign start = state == IDLE && request_valid;
  assign slot = coefficient_slot(request_addr);
  assign group_busy[0] = |(bank_busy & 8'b0101_0101);
  assign group_busy[1] = |(bank_busy & 8'b1010_1010);

  // CALIBRATION ACCESS
  // A read waits for a cycle in which the slot reads no bank of the same
  // parity, because the read data share that bank-group register.
  always_comb begin
    port_enable = '0;
    port_write = 1'b0;
    port_read = 1'b0;
    port_address = address;
    port_bank = bank;
    issue = 1'b0;
    case (state)
      CAL_READ: begin
        if (!group_busy[bank[0]]) begin
          port_enable[bank] = 1'b1;
          port_read = 1'b1;
          issue = 1'b1;
        end
      end
      CAL_WRITE: begin
        if (!bank_busy[bank]) begin
          port_enable[bank] = 1'b1;
          port_write = 1'b1;
          issue = 1'b1;
        end
      end
      FILL: begin
        port_enable = ~fill_done & ~bank_busy;
        port_write = 1'b1;
        port_address = fill_address;
      end
      default: begin
      end
    endcase
  end

  assign word = bank[0] ? odd_word : even_word;

  always_comb begin
    for (int e = 0; e < CAL_WORD_BITS / CAL_ENTRY_BITS; e++) begin
      if (entry == 2'(e)) begin
        merged_word[e*CAL_ENTRY_BITS +: CAL_ENTRY_BITS] = request_wdata;
      end else begin
        merged_word[e*CAL_ENTRY_BITS +: CAL_ENTRY_BITS] = word[e*CAL_ENTRY_BITS +: CAL_ENTRY_BITS];
      end
    end
  end

  // ACCESS SEQUENCE
  logic                     done_next;
  logic [CFG_DATA_BITS-1:0] read_value;
  logic                     read_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_address <= '0;
      fill_done <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            if (!request_addr[13]) begin
              state <= CAL_READ;
            end else if (request_we && request_addr == ADDRESS_FILL) begin
              state <= FILL;
              fill_address <= '0;
              fill_done <= '0;
            end else begin
              state <= RELEASE;
            end
          end
        end
        CAL_READ: begin
          if (issue) begin
            state <= CAL_WAIT;
          end
        end
        CAL_WAIT: begin
          if (port_word_valid) begin
            state <= write_access ? CAL_WRITE : RELEASE;
          end
        end
        CAL_WRITE: begin
          if (issue) begin
            state <= RELEASE;
          end
        end
        FILL: begin
          if (&(fill_done | port_enable)) begin
            fill_done <= '0;
            fill_address <= fill_address + 8'd1;
            if (fill_address == 8'hFF) begin
              state <= RELEASE;
            end
          end else begin
            fill_done <= fill_done | port_enable;
          end
        end
        RELEASE: begin
          if (!request_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= request_addr[4:2];
      address <= request_addr[12:5];
      entry <= request_addr[1:0];
      write_access <= request_we;
    end
  end

  // The done pulse follows the last step of every access; the request must
  // then fall before the next access starts.
  always_comb begin
    done_next = 1'b0;
    read_load = 1'b0;
    read_value = '0;
    case (state)
      IDLE: begin
        if (request_valid && request_addr[13] && !(request_we && request_addr == ADDRESS_FILL)) begin
          done_next = 1'b1;
          read_load = 1'b1;
          if (slot != 4'd15) begin
            read_value = {16'd0, coefficient_value(slot)};
          end else if (request_addr == ADDRESS_NOGOOD) begin
            read_value = {16'd0, nogood_count};
          end
        end
      end
      CAL_WAIT: begin
        if (port_word_valid && !write_access) begin
          done_next = 1'b1;
          read_load = 1'b1;
          read_value = word[entry*CAL_ENTRY_BITS +: CAL_ENTRY_BITS];
        end
      end
      CAL_WRITE: begin
        done_next = issue;
      end
      FILL: begin
        done_next = &(fill_done | port_enable) && fill_address == 8'hFF;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      reg_rdata <= read_value;
    end
  end

  // CALIBRATION WRITE WORD
  logic word_enable;
  logic word_clock;

  assign word_enable = (start && request_we && request_addr == ADDRESS_FILL) ||
                       (state == CAL_WAIT && port_word_valid && write_access);

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    port_write_data <= (state == IDLE) ? {4{request_wdata}} : merged_word;
  end

  // COEFFICIENT REGISTERS

  for (genvar c = 0; c < COEFFICIENTS; c++) begin : coefficient_register
    logic write_enable;
    logic coefficient_clock;

    assign write_enable = start && request_we && slot == 4'(c);

    // The gate also opens in reset so that the reset value is loaded.
    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (coefficient_clock)
    );

    logic [COEFF_BITS-1:0] value;

    always_ff @(posedge coefficient_clock) begin
      if (!rst_n) begin
        value <= coefficient_reset(c);
      end else begin
        value <= request_wdata[COEFF_BITS-1:0];
      end
    end

    assign coefficient[c] = value;
  end

  assign k0 = coefficient[0];
  assign k1 = coefficient[1];
  assign k2 = coefficient[2];
  assign k3 = coefficient[3];
  assign a0_a = coefficient[4];
  assign a0_b = coefficient[7];

  // BOOTH DIGITS OF THE COEFFICIENTS
  // Digits are registered so that the partial-product stages start from flops.
  localparam int DIGIT_SOURCE [7] = '{1, 2, 3, 5, 8, 6, 9};

  logic [23:0] digits [7];
  logic [23:0] digits_next [7];

  for (genvar d = 0; d < 7; d++) begin : coefficient_digits
    cor_booth_digits #(
      .BITS (16)
    ) u_digits (
      .value    (coefficient[DIGIT_SOURCE[d]]),
      .negative (digits_next[d][7:0]),
      .one      (digits_next[d][15:8]),
      .two      (digits_next[d][23:16])
    );
  end

  always_ff @(posedge clk) begin
    digits <= digits_next;
  end

  assign k1_digits = digits[0];
  assign k2_digits = digits[1];
  assign k3_digits = digits[2];
  assign a1_a_digits = digits[3];
  assign a1_b_digits = digits[4];
  assign a2_a_digits = digits[5];
  assign a2_b_digits = digits[6];

  // NOGOOD COUNT
  logic [16:0] nogood_sum;

  always_comb begin
    nogood_sum = {1'b0, nogood_count};
    for (int i = 0; i < L; i++) begin
      nogood_sum = nogood_sum + 17'(nogood[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nogood_count <= '0;
    end else if (start && request_we && request_addr == ADDRESS_NOGOOD) begin
      nogood_count <= '0;
    end else begin
      nogood_count <= nogood_sum[16] ? 16'hFFFF : nogood_sum[15:0];
    end
  end

endmodule
