// Bins 1 to 7 of the 16-point DFT of the branch outputs, as a direct-form sum
// over the frame. Each cycle brings branches p and p + 8 (p = 7 - c), which
// enter the even bins as their sum and the odd bins as their difference;
// both are multiplied once by the few twiddle magnitudes, and every bin adds
// the product that its twiddle index selects. The last sum of a frame goes
// straight into a holding register, which is sent out one bin per cycle.
module fft16 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_position,
  input  logic [17:0] newer_branch,
  input  logic [17:0] older_branch,
  input  logic        previous_produce,
  input  logic        previous_restart,
  input  logic [6:0]  previous_frame,
  input  logic        previous_marker,
  input  logic [2:0]  previous_marker_position,
  input  logic [19:0] previous_threshold,
  output logic        out_valid,
  output logic [2:0]  out_channel,
  output logic [19:0] out_real,
  output logic [19:0] out_imag,
  output logic        out_negate,
  output logic        out_last,
  output logic        frame_produce,
  output logic        frame_restart,
  output logic [6:0]  frame_number,
  output logic        frame_marker,
  output logic [2:0]  frame_marker_position,
  output logic [19:0] frame_threshold
);

  // butterfly and products
  logic               product_clk;
  logic               product_valid;
  logic [2:0]         product_position;
  logic signed [17:0] newer;
  logic signed [17:0] older;
  logic signed [18:0] sum;
  logic signed [18:0] difference;
  logic signed [18:0] sum_q;
  logic signed [18:0] difference_q;
  logic signed [32:0] sum_by_11585;
  logic signed [32:0] difference_by_15137;
  logic signed [32:0] difference_by_11585;
  logic signed [31:0] difference_by_6270;

  assign newer = newer_branch;
  assign older = older_branch;
  assign sum = newer + older;
  assign difference = newer - older;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= in_valid;
  end

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    sum_q <= sum;
    difference_q <= difference;
    sum_by_11585 <= sum * 33'sd11585;
    difference_by_15137 <= difference * 33'sd15137;
    difference_by_11585 <= difference * 33'sd11585;
    difference_by_6270 <= difference * 32'sd6270;
    product_position <= in_position;
  end

  // twiddle C[index], with S[i] = C[i + 12]
  function automatic logic signed [35:0] twiddle_term(
    input logic [3:0]         index,
    input logic signed [35:0] by_16384,
    input logic signed [35:0] by_15137,
    input logic signed [35:0] by_11585,
    input logic signed [35:0] by_6270
  );
    logic signed [35:0] magnitude;
    logic               negative;
    case (index[2:0])
      3'd0:       magnitude = by_16384;
      3'd1, 3'd7: magnitude = by_15137;
      3'd2, 3'd6: magnitude = by_11585;
      3'd3, 3'd5: magnitude = by_6270;
      default:    magnitude = '0;
    endcase
    negative = index >= 4'd5 && index <= 4'd11;
    return negative ? -magnitude : magnitude;
  endfunction

  // accumulation
  logic               sum_clk;
  logic               hold_clk;
  logic               frame_done;
  logic signed [35:0] real_sum [1:7];
  logic signed [35:0] imag_sum [1:7];
  logic signed [35:0] real_next [1:7];
  logic signed [35:0] imag_next [1:7];
  logic [19:0]        real_hold [1:7];
  logic [19:0]        imag_hold [1:7];

  assign frame_done = product_valid && product_position == 3'd7;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (frame_done),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  for (genvar k = 1; k <= 7; k++) begin : g_bin
    logic [3:0]         real_index;
    logic [3:0]         imag_index;
    logic signed [35:0] real_base;
    logic signed [35:0] imag_base;
    logic signed [35:0] real_term;
    logic signed [35:0] imag_term;

    assign real_index = 4'(k) * (4'd7 - 4'(product_position));
    assign imag_index = real_index + 4'd12;
    assign real_base = (product_position == 3'd0) ? '0 : real_sum[k];
    assign imag_base = (product_position == 3'd0) ? '0 : imag_sum[k];

    if (k % 2 == 0) begin : g_even
      assign real_term = twiddle_term(real_index, 36'(sum_q) <<< 14, '0, 36'(sum_by_11585), '0);
      assign imag_term = twiddle_term(imag_index, 36'(sum_q) <<< 14, '0, 36'(sum_by_11585), '0);
    end else begin : g_odd
      assign real_term = twiddle_term(real_index, 36'(difference_q) <<< 14, 36'(difference_by_15137),
                                      36'(difference_by_11585), 36'(difference_by_6270));
      assign imag_term = twiddle_term(imag_index, 36'(difference_q) <<< 14, 36'(difference_by_15137),
                                      36'(difference_by_11585), 36'(difference_by_6270));
    end

    assign real_next[k] = real_base + real_term;
    assign imag_next[k] = imag_base + imag_term;

    always_ff @(posedge sum_clk) begin
      real_sum[k] <= real_next[k];
      imag_sum[k] <= imag_next[k];
    end

    always_ff @(posedge hold_clk) begin
      real_hold[k] <= real_next[k][35:16];
      imag_hold[k] <= imag_next[k][35:16];
    end
  end

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      frame_produce <= 1'b0;
      frame_restart <= 1'b0;
    end else begin
      frame_produce <= previous_produce;
      frame_restart <= previous_restart;
    end
  end

  always_ff @(posedge hold_clk) begin
    frame_number <= previous_frame;
    frame_marker <= previous_marker;
    frame_marker_position <= previous_marker_position;
    frame_threshold <= previous_threshold;
  end

  // serializer
  always_ff @(posedge clk) begin
    if (reset)
      out_channel <= '0;
    else if (frame_done)
      out_channel <= 3'd1;
    else if (out_channel != 3'd0)
      out_channel <= out_channel + 3'd1;
  end

  always_comb begin
    case (out_channel)
      3'd1:    {out_real, out_imag} = {real_hold[1], imag_hold[1]};
      3'd2:    {out_real, out_imag} = {real_hold[2], imag_hold[2]};
      3'd3:    {out_real, out_imag} = {real_hold[3], imag_hold[3]};
      3'd4:    {out_real, out_imag} = {real_hold[4], imag_hold[4]};
      3'd5:    {out_real, out_imag} = {real_hold[5], imag_hold[5]};
      3'd6:    {out_real, out_imag} = {real_hold[6], imag_hold[6]};
      default: {out_real, out_imag} = {real_hold[7], imag_hold[7]};
    endcase
  end

  assign out_valid = out_channel != 3'd0;
  assign out_last = out_channel == 3'd7;
  assign out_negate = out_channel[0] && frame_number[0];

endmodule
