// Polyphase filter arithmetic, two branch outputs per cycle. The newer taps
// meet coefficient slots 0 to TAPS-1 and give branch 7 - c, the older taps
// meet slots TAPS to 2*TAPS-1 and give branch 15 - c. The products are
// registered, then each half is summed, floored by 2^10 and saturated to
// 18 bits in the second stage.
module polyphase_mac #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [2:0]         in_position,
  input  logic [28*TAPS-1:0] coefficients,
  input  logic [12*TAPS-1:0] newer_taps,
  input  logic [12*TAPS-1:0] older_taps,
  output logic               out_valid,
  output logic [2:0]         out_position,
  output logic [17:0]        newer_branch,
  output logic [17:0]        older_branch
);

  logic product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // products
  logic               product_clk;
  logic signed [13:0] newer_coefficient [TAPS];
  logic signed [13:0] older_coefficient [TAPS];
  logic signed [11:0] newer_sample [TAPS];
  logic signed [11:0] older_sample [TAPS];
  logic signed [25:0] newer_product [TAPS];
  logic signed [25:0] older_product [TAPS];
  logic [2:0]         product_position;

  for (genvar t = 0; t < TAPS; t++) begin : g_operand
    assign newer_coefficient[t] = coefficients[14*t +: 14];
    assign older_coefficient[t] = coefficients[14*(TAPS+t) +: 14];
    assign newer_sample[t] = newer_taps[12*t +: 12];
    assign older_sample[t] = older_taps[12*t +: 12];
  end

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      newer_product[t] <= newer_coefficient[t] * newer_sample[t];
      older_product[t] <= older_coefficient[t] * older_sample[t];
    end
    product_position <= in_position;
  end

  // sums
  logic               sum_clk;
  logic signed [29:0] newer_sum;
  logic signed [29:0] older_sum;

  always_comb begin
    newer_sum = '0;
    older_sum = '0;
    for (int t = 0; t < TAPS; t++) begin
      newer_sum = newer_sum + 30'(newer_product[t]);
      older_sum = older_sum + 30'(older_product[t]);
    end
  end

  function automatic logic [17:0] saturate(input logic [19:0] floored);
    if (floored[19:17] == 3'b000 || floored[19:17] == 3'b111)
      return floored[17:0];
    else if (floored[19])
      return 18'h20000;
    else
      return 18'h1ffff;
  endfunction

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    newer_branch <= saturate(newer_sum[29:10]);
    older_branch <= saturate(older_sum[29:10]);
    out_position <= product_position;
  end

endmodule
