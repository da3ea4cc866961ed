// Uplink output registers and their two-entry skid buffer.
module pkr_uplink_master #(
  parameter int DATA_BITS = 128
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [DATA_BITS:0]   push_word,        // {last, data}
  output logic                 accepted,
  output logic                 last_accepted,

  output logic [DATA_BITS-1:0] upl_tdata,
  output logic                 upl_tvalid,
  output logic                 upl_tlast,
  input  logic                 upl_tready
);

  // upl_tready reaches registers of this module only. The buffer learns of an accepted
  // beat a cycle late, from the accepted flag, and counts one word too many meanwhile. The
  // second skid entry covers that cycle, so the uplink still moves a beat every cycle.

  // SKID ENTRIES
  // An entry takes every pushed word at the write position, whether it is kept or
  // passed straight to the output register, so its enable does not depend on upl_tready.
  logic [DATA_BITS:0] skid_words [2];
  logic               skid_write;
  logic               skid_read;
  logic [1:0]         skid_count;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic               entry_clk;
    logic [DATA_BITS:0] stored;

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (push && skid_write == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_word;
    end

    assign skid_words[e] = stored;
  end

  // MOVES
  logic                 hold;
  logic                 unload;
  logic                 bypass;
  logic                 store;
  logic                 waiting;                 // a word in the skid entries
  logic [DATA_BITS:0]   skid_head;
  logic [DATA_BITS-1:0] next_data;
  logic                 next_last;

  assign hold = upl_tvalid && !upl_tready;
  assign waiting = skid_count != 2'd0;
  assign unload = !hold && waiting;
  assign bypass = push && !hold && !waiting;
  assign store = push && !bypass;

  // The next beat is chosen from registers alone, so that upl_tready only decides between
  // it and the beat on offer.
  assign skid_head = skid_words[skid_read];
  assign next_data = waiting ? skid_head[DATA_BITS-1:0] : push_word[DATA_BITS-1:0];
  assign next_last = waiting ? skid_head[DATA_BITS] : push && push_word[DATA_BITS];

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    upl_tdata <= hold ? upl_tdata : next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upl_tvalid <= 1'b0;
      upl_tlast <= 1'b0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      accepted <= 1'b0;
      last_accepted <= 1'b0;
    end else begin
      upl_tvalid <= hold || waiting || push;
      upl_tlast <= hold ? upl_tlast : next_last;
      skid_write <= skid_write ^ store;
      skid_read <= skid_read ^ unload;
      skid_count <= skid_count + 2'(store) - 2'(unload);
      accepted <= upl_tvalid && upl_tready;
      last_accepted <= upl_tvalid && upl_tready && upl_tlast;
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

  skid_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    store |-> skid_count != 2'd2);

  skid_behind_output : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    skid_count != 2'd0 |-> upl_tvalid);

  beat_held : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    hold |=> upl_tvalid && $stable(upl_tdata) && $stable(upl_tlast));

endmodule
