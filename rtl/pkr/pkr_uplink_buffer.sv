// Uplink output buffer, which feeds the output registers.
module pkr_uplink_buffer #(
  parameter int DEPTH = 8,
  parameter int DATA_BITS = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 write_valid,
  input  logic [DATA_BITS:0]   write_word,       // {last, data}
  output logic                 pop,
  output logic                 last_accepted,

  output logic [DATA_BITS-1:0] upl_tdata,
  output logic                 upl_tvalid,
  output logic                 upl_tlast,
  input  logic                 upl_tready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // ENTRIES
  logic [DATA_BITS:0]      entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [DATA_BITS:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == POINTER_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_word;
    end

    assign entries[e] = stored;
  end

  // HAND-OVER
  // Words handed to the master and not yet seen accepted, at most its three registers
  logic [1:0] handed;
  logic       accepted;

  assign pop = count != '0 && handed != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      handed <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_valid);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(pop);
      handed <= handed + 2'(pop) - 2'(accepted);
    end
  end

  // MASTER
  pkr_uplink_master #(
    .DATA_BITS (DATA_BITS)
  ) u_master (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (pop),
    .push_word     (entries[read_pointer]),
    .accepted      (accepted),
    .last_accepted (last_accepted),
    .upl_tdata     (upl_tdata),
    .upl_tvalid    (upl_tvalid),
    .upl_tlast     (upl_tlast),
    .upl_tready    (upl_tready)
  );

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

  buffer_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    write_valid |-> (32'(count) < DEPTH || pop));

endmodule
