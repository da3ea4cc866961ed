// Reset synchronizer with synchronous assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  // Assertion also waits for the clock, so that no register sees the raw
  // reset fall between its data and request bits.
  sync_bit u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_n)
  );

endmodule
