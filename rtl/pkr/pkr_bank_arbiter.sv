// Bank grant for the uplink reads and the four COR write queues.
module pkr_bank_arbiter
  import raja_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [CORS*4-1:0] count,
  input  logic [CORS-1:0]   first_valid,
  input  logic [CORS*3-1:0] first_bank,
  input  logic [CORS*8-1:0] first_address,
  input  logic [CORS-1:0]   first_last,
  input  logic [CORS-1:0]   second_valid,
  input  logic [CORS*3-1:0] second_bank,
  input  logic [CORS*8-1:0] second_address,
  input  logic [CORS-1:0]   second_last,
  output logic [CORS*2-1:0] pop_count,

  input  logic              read_valid,
  input  logic [1:0]        read_pair,        // banks 2*pair and 2*pair+1
  input  logic [7:0]        read_address,

  output logic [ROW_BANKS-1:0]   select_enable,
  output logic [ROW_BANKS-1:0]   select_write,
  output logic [ROW_BANKS*2-1:0] select_cor,
  output logic [ROW_BANKS*8-1:0] select_address,

  output logic [CORS-1:0]   done_valid,       // last word of a row written
  output logic [CORS*4-1:0] done_slot
);

  // PRIORITY
  // The queue holding more words wins a shared bank, ties go to the lower COR.
  logic [CORS-1:0] beats [CORS];

  always_comb begin
    for (int k = 0; k < CORS; k++) begin
      for (int j = 0; j < CORS; j++) begin
        if (k < j) begin
          beats[k][j] = count[k*4 +: 4] >= count[j*4 +: 4];
        end else if (k > j) begin
          beats[k][j] = count[k*4 +: 4] > count[j*4 +: 4];
        end else begin
          beats[k][j] = 1'b0;
        end
      end
    end
  end

  // FIRST WORDS
  logic [ROW_BANKS-1:0] read_banks;
  logic [CORS-1:0]      first_request;
  logic [CORS-1:0]      first_grant;
  logic [ROW_BANKS-1:0] first_taken;

  always_comb begin
    read_banks = '0;
    if (read_valid) begin
      read_banks[{read_pair, 1'b0}] = 1'b1;
      read_banks[{read_pair, 1'b1}] = 1'b1;
    end

    for (int k = 0; k < CORS; k++) begin
      first_request[k] = first_valid[k] && !read_banks[first_bank[k*3 +: 3]];
    end

    first_taken = '0;
    for (int k = 0; k < CORS; k++) begin
      first_grant[k] = first_request[k];
      for (int j = 0; j < CORS; j++) begin
        if (beats[j][k] && first_request[j] && first_bank[j*3 +: 3] == first_bank[k*3 +: 3]) begin
          first_grant[k] = 1'b0;
        end
      end
      if (first_grant[k]) begin
        first_taken[first_bank[k*3 +: 3]] = 1'b1;
      end
    end
  end

  // SECOND WORDS
  // A queue writes its second word only beside a granted first word, into a bank of the
  // other parity, so each queue feeds at most one even and one odd bank.
  logic [CORS-1:0] second_request;
  logic [CORS-1:0] second_grant;

  always_comb begin
    for (int k = 0; k < CORS; k++) begin
      second_request[k] = first_grant[k] && second_valid[k]
                          && second_bank[k*3] != first_bank[k*3]
                          && !read_banks[second_bank[k*3 +: 3]]
                          && !first_taken[second_bank[k*3 +: 3]];
    end

    for (int k = 0; k < CORS; k++) begin
      second_grant[k] = second_request[k];
      for (int j = 0; j < CORS; j++) begin
        if (beats[j][k] && second_request[j] && second_bank[j*3 +: 3] == second_bank[k*3 +: 3]) begin
          second_grant[k] = 1'b0;
        end
      end
      pop_count[k*2 +: 2] = 2'(first_grant[k]) + 2'(second_grant[k]);
    end
  end

  // BANK SELECT
  logic [ROW_BANKS-1:0]   enable_next;
  logic [ROW_BANKS-1:0]   write_next;
  logic [ROW_BANKS*2-1:0] cor_next;
  logic [ROW_BANKS*8-1:0] address_next;

  always_comb begin
    enable_next = read_banks;
    write_next = '0;
    cor_next = '0;
    for (int b = 0; b < ROW_BANKS; b++) begin
      address_next[b*8 +: 8] = read_address;
    end
    for (int k = 0; k < CORS; k++) begin
      for (int b = 0; b < ROW_BANKS; b++) begin
        if (first_grant[k] && first_bank[k*3 +: 3] == 3'(b)) begin
          enable_next[b] = 1'b1;
          write_next[b] = 1'b1;
          cor_next[b*2 +: 2] = 2'(k);
          address_next[b*8 +: 8] = first_address[k*8 +: 8];
        end
        if (second_grant[k] && second_bank[k*3 +: 3] == 3'(b)) begin
          enable_next[b] = 1'b1;
          write_next[b] = 1'b1;
          cor_next[b*2 +: 2] = 2'(k);
          address_next[b*8 +: 8] = second_address[k*8 +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_enable <= '0;
      select_write <= '0;
      done_valid <= '0;
    end else begin
      select_enable <= enable_next;
      select_write <= write_next;
      for (int k = 0; k < CORS; k++) begin
        done_valid[k] <= (first_grant[k] && first_last[k]) || (second_grant[k] && second_last[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    select_cor <= cor_next;
    select_address <= address_next;
    for (int k = 0; k < CORS; k++) begin
      done_slot[k*4 +: 4] <= (first_grant[k] && first_last[k]) ? first_address[k*8+4 +: 4]
                                                               : second_address[k*8+4 +: 4];
    end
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

  read_not_written : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (write_next & read_banks) == '0);

endmodule
