// Polyphase filter arithmetic, two branch outputs per cycle. The newer taps
// meet coefficient slots 0 to TAPS-1 and give branch 7 - c, the older taps
// meet slots TAPS to 2*TAPS-1 and give branch 15 - c. The taps arrive as
// the commutator's radix-4 Booth digits, so each product is the sum of six
// selected multiples of the coefficient. The products are registered, then
// each half is summed, floored by 2^10 and saturated to 18 bits in the
// second stage.
module polyphase_mac #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [2:0]         in_position,
  input  logic [28*TAPS-1:0] coefficients,
  input  logic [18*TAPS-1:0] newer_digits,
  input  logic [18*TAPS-1:0] older_digits,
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
  logic signed [25:0] newer_product [TAPS];
  logic signed [25:0] older_product [TAPS];
  logic [2:0]         product_position;

  for (genvar t = 0; t < TAPS; t++) begin : g_operand
    assign newer_coefficient[t] = coefficients[14*t +: 14];
    assign older_coefficient[t] = coefficients[14*(TAPS+t) +: 14];
  end

  // A negative digit takes the complement of its multiple, and the missing
  // ones join as a seventh operand, so no partial product has a carry chain
  // of its own.
  function automatic logic signed [25:0] partial(input logic signed [13:0] coefficient,
                                                 input logic [2:0] digit, input int k);
    logic signed [15:0] multiple;
    if (digit[1])
      multiple = 16'(coefficient) <<< 1;
    else if (digit[0])
      multiple = 16'(coefficient);
    else
      multiple = '0;
    if (digit[2])
      multiple = ~multiple;
    return 26'(multiple) <<< (2 * k);
  endfunction

  function automatic logic signed [25:0] product(input logic signed [13:0] coefficient,
                                                 input logic [17:0] digits);
    logic [25:0] ones;
    ones = '0;
    for (int k = 0; k < 6; k++)
      ones[2*k] = digits[3*k+2];
    return partial(coefficient, digits[2:0], 0) + partial(coefficient, digits[5:3], 1)
         + partial(coefficient, digits[8:6], 2) + partial(coefficient, digits[11:9], 3)
         + partial(coefficient, digits[14:12], 4) + partial(coefficient, digits[17:15], 5)
         + $signed(ones);
  endfunction

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      newer_product[t] <= product(newer_coefficient[t], newer_digits[18*t +: 18]);
      older_product[t] <= product(older_coefficient[t], older_digits[18*t +: 18]);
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
