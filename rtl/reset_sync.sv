// Reset synchronizer. Assertion and release both pass the two stages, so the
// domain enters and leaves reset on one edge of its own clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  synchronizer u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign reset = ~released;

endmodule
