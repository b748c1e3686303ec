// Passband and threshold test, and the result registers. A channel passes
// when its difference lies in the half-open quarter turn [-2^14, 2^14), which
// is the case exactly when bits 15 and 14 agree, and its magnitude reaches
// THRESHOLD.
module arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_channel,
  input  logic [19:0] magnitude,
  input  logic [15:0] phase,
  input  logic [15:0] difference,
  input  logic        tag_load,
  input  logic        frame_produce,
  input  logic        frame_restart,
  input  logic [6:0]  frame_number,
  input  logic        frame_marker,
  input  logic [2:0]  frame_marker_position,
  input  logic [19:0] frame_threshold,
  output logic        result_valid,
  output logic [2:0]  result_channel,
  output logic        result_last,
  output logic        result_restart,
  output logic [6:0]  result_frame,
  output logic [19:0] result_magnitude,
  output logic [15:0] result_phase,
  output logic [15:0] result_difference,
  output logic        result_pass,
  output logic        result_marker,
  output logic [2:0]  result_marker_position
);

  // Frame settings are taken a cycle after channel 7 enters the CORDIC, on
  // the edge at which the DFT moves on to the next frame, and kept until the
  // same edge of the next frame. This covers all seven results of a frame
  // only for a CORDIC of eight or nine stages.
  logic        tag_enable;
  logic        tag_clk;
  logic        produce;
  logic        restart;
  logic [6:0]  frame;
  logic        marker;
  logic [2:0]  marker_position;
  logic [19:0] threshold;

  always_ff @(posedge clk) begin
    if (reset)
      tag_enable <= 1'b0;
    else
      tag_enable <= tag_load;
  end

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (reset) begin
      produce <= 1'b0;
      restart <= 1'b0;
    end else begin
      produce <= frame_produce;
      restart <= frame_restart;
    end
  end

  always_ff @(posedge tag_clk) begin
    frame <= frame_number;
    marker <= frame_marker;
    marker_position <= frame_marker_position;
    threshold <= frame_threshold;
  end

  // results
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= in_valid && produce;
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_channel <= in_channel;
    result_last <= in_channel == 3'd7;
    result_restart <= restart;
    result_frame <= frame;
    result_magnitude <= magnitude;
    result_phase <= phase;
    result_difference <= difference;
    result_pass <= difference[15] == difference[14] && magnitude >= threshold;
    result_marker <= marker;
    result_marker_position <= marker_position;
  end

endmodule
