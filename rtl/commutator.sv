// Frame timing and the polyphase delay line. Frame 0 starts on the first
// clk_smp edge that coincides with a clk_fab rising edge and comes at least
// four edges after the first one out of reset, and the position and frame
// number then run freely. The channelizer starts and stops at frame
// boundaries, and each frame hands its settings, marker summary and warm-up
// state on to the result stage. The taps leave as radix-4 Booth digits,
// encoded from the line stage ahead of each tap and registered beside it.
module commutator #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               fab_toggle,
  input  logic               run,
  input  logic [19:0]        threshold,
  input  logic [11:0]        sample,
  input  logic               marker,
  output logic [2:0]         frame_position,
  output logic               frames_started,
  output logic               boundary,
  output logic               running,
  output logic [18*TAPS-1:0] newer_digits,
  output logic [18*TAPS-1:0] older_digits,
  output logic               previous_produce,
  output logic               previous_restart,
  output logic [6:0]         previous_frame,
  output logic               previous_marker,
  output logic [2:0]         previous_marker_position,
  output logic [19:0]        previous_threshold
);

  localparam int LENGTH = 16 * TAPS - 7;
  localparam logic [4:0] WARM_UP = 5'(2 * TAPS + 2);

  // frame 0 placement
  logic       toggle_sampled;
  logic [1:0] settle;
  logic [6:0] frame_number;
  logic       start;

  always_ff @(posedge clk) begin
    toggle_sampled <= fab_toggle;
  end

  // A change of the sampled toggle means the edge after next is coincident,
  // so frames_started can rise one edge ahead of position 0 of frame 0.
  assign start = !frames_started && settle == 2'd3 && (fab_toggle != toggle_sampled);

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
      frames_started <= 1'b0;
      frame_position <= '0;
      frame_number <= '0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      if (start)
        frames_started <= 1'b1;
      if (frames_started) begin
        frame_position <= frame_position + 3'd1;
        if (frame_position == 3'd7)
          frame_number <= frame_number + 7'd1;
      end
    end
  end

  assign boundary = frames_started && frame_position == 3'd0;

  // delay line
  logic        line_clk;
  logic [11:0] line [LENGTH];

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (running),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= sample;
    for (int i = 1; i < LENGTH; i++)
      line[i] <= line[i-1];
  end

  // Booth digits of the taps
  // Each tap's digits are encoded from the stage ahead of it and written on
  // the same edge as the tap, so they always match line[16t] and
  // line[16t + 8]. This takes the encoding off the path into the MAC's
  // product registers at no cost in latency. A digit is {negative, double,
  // single}, and 111 is zero.
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [12:0] bits;
    logic [17:0] digits;
    bits = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      digits[3*k+2] = bits[2*k+2];
      digits[3*k+1] = bits[2*k+2] != bits[2*k+1] && bits[2*k+1] == bits[2*k];
      digits[3*k]   = bits[2*k+1] != bits[2*k];
    end
    return digits;
  endfunction

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    if (t == 0) begin : g_first
      always_ff @(posedge line_clk)
        newer_digits[17:0] <= booth_digits(sample);
    end else begin : g_later
      always_ff @(posedge line_clk)
        newer_digits[18*t +: 18] <= booth_digits(line[16*t - 1]);
    end

    always_ff @(posedge line_clk)
      older_digits[18*t +: 18] <= booth_digits(line[16*t + 7]);
  end

  // marker summary of the frame being captured
  logic [2:0] captured_position;
  logic       marker_seen;
  logic [2:0] marker_first;

  assign captured_position = frame_position - 3'd1;

  always_ff @(posedge clk) begin
    if (captured_position == 3'd0) begin
      marker_seen <= marker;
      marker_first <= '0;
    end else if (!marker_seen && marker) begin
      marker_seen <= 1'b1;
      marker_first <= captured_position;
    end
  end

  // run state and frame settings
  logic        frame_clk;
  logic [4:0]  warm;
  logic [4:0]  warm_next;
  logic        produce;
  logic        current_produce;
  logic        current_restart;
  logic [6:0]  current_frame;
  logic [19:0] current_threshold;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (boundary),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_comb begin
    warm_next = '0;
    if (run && running)
      warm_next = (warm == WARM_UP) ? warm : warm + 5'd1;
  end

  assign produce = warm_next == WARM_UP;

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      running <= 1'b0;
      warm <= '0;
      current_produce <= 1'b0;
      current_restart <= 1'b0;
      previous_produce <= 1'b0;
      previous_restart <= 1'b0;
    end else begin
      running <= run;
      warm <= warm_next;
      current_produce <= produce;
      current_restart <= produce && warm != WARM_UP;
      previous_produce <= current_produce;
      previous_restart <= current_restart;
    end
  end

  // The input register still holds position 7 of the closing frame here, so
  // its marker is merged in directly.
  always_ff @(posedge frame_clk) begin
    current_frame <= frame_number;
    current_threshold <= threshold;
    previous_frame <= current_frame;
    previous_threshold <= current_threshold;
    previous_marker <= marker_seen || marker;
    if (marker_seen)
      previous_marker_position <= marker_first;
    else if (marker)
      previous_marker_position <= 3'd7;
    else
      previous_marker_position <= 3'd0;
  end

endmodule
