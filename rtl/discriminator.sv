// Phase difference against the same channel one frame earlier. The last
// seven phases are kept in a shift register, so the oldest entry is always
// the current channel's phase of the previous frame.
module discriminator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] phase,
  output logic [15:0] difference
);

  logic        history_clk;
  logic [15:0] history [7];

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= phase;
    for (int i = 1; i < 7; i++)
      history[i] <= history[i-1];
  end

  assign difference = phase - history[6];

endmodule
