// Input registers for the sample pins, with the marker kept beside its sample
module smp_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [11:0] smp_data,
  input  logic        smp_marker,
  output logic [11:0] sample,
  output logic        marker
);

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sample <= smp_data;
    marker <= smp_marker;
  end

endmodule
