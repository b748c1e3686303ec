// Follows the tone from channel to channel and runs the settling check.
// While a frame's readings arrive we keep each channel's reading and the two
// strongest passing channels in order, so that after the last reading the
// decision only weighs the tracked channel against the strongest other one.
// A short pipeline then reads the stitching entry on a handoff, builds the
// continuous phase and absolute frequency, and updates the settling check.
module hop_tracker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [2:0]  result_channel,
  input  logic        result_last,
  input  logic        result_restart,
  input  logic [6:0]  result_frame,
  input  logic [19:0] result_magnitude,
  input  logic [15:0] result_phase,
  input  logic [15:0] result_difference,
  input  logic        result_pass,
  input  logic        result_marker,
  input  logic [2:0]  result_marker_position,

  input  logic [19:0] threshold,
  input  logic [7:0]  handoff_ratio,
  input  logic [17:0] settle_target,
  input  logic [15:0] settle_window,
  input  logic [7:0]  settle_dwell,
  input  logic [15:0] settle_timeout,

  input  logic        stitch_request,
  input  logic        stitch_write,
  input  logic [5:0]  stitch_address,
  input  logic [27:0] stitch_write_data,
  output logic        stitch_grant,
  output logic [27:0] stitch_read_data,

  output logic        reading_valid,
  output logic [2:0]  reading_channel,
  output logic [6:0]  reading_frame,
  output logic        reading_marker,
  output logic        reading_pass,
  output logic [15:0] reading_phase,
  output logic [15:0] reading_difference,
  output logic [19:1] reading_magnitude,

  output logic        record_valid,
  output logic [6:0]  record_frame,
  output logic        record_marker,
  output logic [2:0]  record_marker_position,
  output logic [2:0]  record_channel,
  output logic        record_settled,
  output logic        record_timeout,
  output logic        record_handoff,
  output logic [15:0] record_phase,
  output logic [17:0] record_frequency,
  output logic [19:9] record_magnitude,
  output logic        record_next,

  output logic [2:0]  tracked_channel,
  output logic        settled,
  output logic        timed_out,
  output logic [15:0] settle_time,
  output logic        restarted_open
);

  // The slot count is 4 when the tracker reads the table, so a ring access
  // in slot 7 lands between two handoff reads and is seen from the next
  // frame on.
  localparam logic [2:0] RING_SLOT = 3'd7;

  localparam logic signed [15:0] HOLD_LIMIT = 16'sd24576;
  localparam logic [27:0] OFFSET_ZERO = 28'h0000800;

  // input register
  logic input_clk;
  logic in_valid;
  logic [2:0] in_channel;
  logic in_last;
  logic in_restart;
  logic [6:0] in_frame;
  logic [19:0] in_magnitude;
  logic [15:0] in_phase;
  logic [15:0] in_difference;
  logic in_pass;
  logic in_marker;
  logic [2:0] in_marker_position;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (result_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= result_valid;
  end

  always_ff @(posedge input_clk) begin
    in_channel <= result_channel;
    in_last <= result_last;
    in_restart <= result_restart;
    in_frame <= result_frame;
    in_magnitude <= result_magnitude;
    in_phase <= result_phase;
    in_difference <= result_difference;
    in_pass <= result_pass;
    in_marker <= result_marker;
    in_marker_position <= result_marker_position;
  end

  assign reading_valid = in_valid;
  assign reading_channel = in_channel;
  assign reading_frame = in_frame;
  assign reading_marker = in_marker;
  assign reading_pass = in_pass;
  assign reading_phase = in_phase;
  assign reading_difference = in_difference;
  assign reading_magnitude = in_magnitude[19:1];

  // per-channel readings and the two strongest passing channels
  logic reading_clk;
  logic [19:0] slot_magnitude [1:6];
  logic [15:0] slot_difference [1:6];
  logic [15:0] slot_phase [1:6];

  logic [2:0] best1_channel;
  logic [19:0] best1_magnitude;
  logic [15:0] best1_difference;
  logic [15:0] best1_phase;
  logic [2:0] best2_channel;
  logic [19:0] best2_magnitude;
  logic [15:0] best2_difference;
  logic [15:0] best2_phase;

  logic first_reading;
  logic [2:0] prior_best1;
  logic [2:0] prior_best2;
  logic beats1;
  logic beats2;
  logic [2:0] new_best1_channel;
  logic [19:0] new_best1_magnitude;
  logic [15:0] new_best1_difference;
  logic [15:0] new_best1_phase;
  logic [2:0] new_best2_channel;
  logic [19:0] new_best2_magnitude;
  logic [15:0] new_best2_difference;
  logic [15:0] new_best2_phase;

  clock_gate u_reading_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    for (int k = 1; k <= 6; k++) begin
      if (in_channel == 3'(k)) begin
        slot_magnitude[k] <= in_magnitude;
        slot_difference[k] <= in_difference;
        slot_phase[k] <= in_phase;
      end
    end
  end

  // A strict comparison gives ties to the lower channel because channels
  // arrive in increasing order.
  assign first_reading = (in_channel == 3'd1);
  assign prior_best1 = first_reading ? 3'd0 : best1_channel;
  assign prior_best2 = first_reading ? 3'd0 : best2_channel;
  assign beats1 = in_pass && (prior_best1 == 3'd0 || in_magnitude > best1_magnitude);
  assign beats2 = in_pass && (prior_best2 == 3'd0 || in_magnitude > best2_magnitude);

  always_comb begin
    new_best1_channel = prior_best1;
    new_best1_magnitude = best1_magnitude;
    new_best1_difference = best1_difference;
    new_best1_phase = best1_phase;
    new_best2_channel = prior_best2;
    new_best2_magnitude = best2_magnitude;
    new_best2_difference = best2_difference;
    new_best2_phase = best2_phase;
    if (beats1) begin
      new_best1_channel = in_channel;
      new_best1_magnitude = in_magnitude;
      new_best1_difference = in_difference;
      new_best1_phase = in_phase;
      new_best2_channel = prior_best1;
      new_best2_magnitude = best1_magnitude;
      new_best2_difference = best1_difference;
      new_best2_phase = best1_phase;
    end else if (beats2) begin
      new_best2_channel = in_channel;
      new_best2_magnitude = in_magnitude;
      new_best2_difference = in_difference;
      new_best2_phase = in_phase;
    end
  end

  always_ff @(posedge reading_clk) begin
    best1_channel <= new_best1_channel;
    best1_magnitude <= new_best1_magnitude;
    best1_difference <= new_best1_difference;
    best1_phase <= new_best1_phase;
    best2_channel <= new_best2_channel;
    best2_magnitude <= new_best2_magnitude;
    best2_difference <= new_best2_difference;
    best2_phase <= new_best2_phase;
  end

  // frame snapshot, stable for the eight cycles of the decision
  logic frame_clk;
  logic frame_done;
  logic [2:0] tracked;
  logic [2:0] old_channel;
  logic [19:0] old_magnitude;
  logic [15:0] old_difference;
  logic [15:0] old_phase;

  logic [2:0] frame_tracked;
  logic [19:0] frame_tracked_magnitude;
  logic [15:0] frame_tracked_difference;
  logic [15:0] frame_tracked_phase;
  logic [2:0] frame_best1_channel;
  logic [19:0] frame_best1_magnitude;
  logic [15:0] frame_best1_difference;
  logic [15:0] frame_best1_phase;
  logic [2:0] frame_best2_channel;
  logic [19:0] frame_best2_magnitude;
  logic [15:0] frame_best2_difference;
  logic [15:0] frame_best2_phase;
  logic [6:0] frame_number;
  logic frame_restart;
  logic frame_marker;
  logic [2:0] frame_marker_position;
  logic [19:0] frame_threshold;
  logic [7:0] frame_ratio;
  logic [17:0] frame_target;
  logic [15:0] frame_window;
  logic [7:0] frame_dwell;
  logic [15:0] frame_timeout;

  assign frame_done = in_valid && in_last;
  assign old_channel = in_restart ? 3'd0 : tracked;

  always_comb begin
    old_magnitude = in_magnitude;
    old_difference = in_difference;
    old_phase = in_phase;
    for (int k = 1; k <= 6; k++) begin
      if (old_channel == 3'(k)) begin
        old_magnitude = slot_magnitude[k];
        old_difference = slot_difference[k];
        old_phase = slot_phase[k];
      end
    end
  end

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_done),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_tracked <= old_channel;
    frame_tracked_magnitude <= old_magnitude;
    frame_tracked_difference <= old_difference;
    frame_tracked_phase <= old_phase;
    frame_best1_channel <= new_best1_channel;
    frame_best1_magnitude <= new_best1_magnitude;
    frame_best1_difference <= new_best1_difference;
    frame_best1_phase <= new_best1_phase;
    frame_best2_channel <= new_best2_channel;
    frame_best2_magnitude <= new_best2_magnitude;
    frame_best2_difference <= new_best2_difference;
    frame_best2_phase <= new_best2_phase;
    frame_number <= in_frame;
    frame_restart <= in_restart;
    frame_marker <= in_marker;
    frame_marker_position <= in_marker_position;
    frame_threshold <= threshold;
    frame_ratio <= handoff_ratio;
    frame_target <= settle_target;
    frame_window <= settle_window;
    frame_dwell <= settle_dwell;
    frame_timeout <= settle_timeout;
  end

  // step strobes
  logic [6:1] step;

  always_ff @(posedge clk) begin
    if (reset)
      step <= '0;
    else
      step <= {step[5:1], frame_done};
  end

  // step 1: strongest other channel, hold window, ratio product
  // The product is kept in carry-save form for a step, so that no carry
  // chain runs in the same cycle as the partial products.
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b,
                                           input logic [27:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic use_second;
  logic old_in_window;
  logic signed [15:0] tracked_difference_signed;
  logic [27:0] partial [8];
  logic [27:0] level1 [4];
  logic [27:0] level2 [4];
  logic [27:0] level3 [2];
  logic [27:0] level4 [2];
  logic [27:0] product_sum;
  logic [27:0] product_carry;

  assign tracked_difference_signed = frame_tracked_difference;

  always_comb begin
    for (int k = 0; k < 8; k++)
      partial[k] = frame_ratio[k] ? 28'(frame_tracked_magnitude) << k : 28'd0;
    {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
    {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], partial[6], partial[7]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level2[3]);
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      use_second <= (frame_best1_channel == frame_tracked);
      product_sum <= level4[0];
      product_carry <= level4[1];
      old_in_window <= frame_tracked_magnitude >= frame_threshold
                       && tracked_difference_signed >= -HOLD_LIMIT
                       && tracked_difference_signed < HOLD_LIMIT;
    end
  end

  // step 2: ratio product
  logic [27:0] ratio_product;

  always_ff @(posedge clk) begin
    if (step[2])
      ratio_product <= product_sum + product_carry;
  end

  // step 3: decision
  logic [2:0] other_channel;
  logic [19:0] other_magnitude;
  logic overtaken;
  logic hold;
  logic [2:0] new_channel;
  logic handoff;
  logic acquire;
  logic [1:0] source;

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_OLD = 2'd1;
  localparam logic [1:0] SOURCE_BEST1 = 2'd2;
  localparam logic [1:0] SOURCE_BEST2 = 2'd3;

  assign other_channel = use_second ? frame_best2_channel : frame_best1_channel;
  assign other_magnitude = use_second ? frame_best2_magnitude : frame_best1_magnitude;
  assign overtaken = frame_ratio != 8'd0 && other_channel != 3'd0
                     && 28'({other_magnitude, 4'b0000}) > ratio_product;
  assign hold = frame_tracked != 3'd0 && old_in_window && !overtaken;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracked <= 3'd0;
    end else if (step[3]) begin
      tracked <= hold ? frame_tracked : other_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      handoff <= !hold && frame_tracked != 3'd0 && other_channel != 3'd0;
      acquire <= frame_tracked == 3'd0 && other_channel != 3'd0;
      if (hold)
        source <= SOURCE_OLD;
      else if (other_channel == 3'd0)
        source <= SOURCE_NONE;
      else if (use_second)
        source <= SOURCE_BEST2;
      else
        source <= SOURCE_BEST1;
    end
  end

  assign new_channel = tracked;
  assign tracked_channel = tracked;

  // step 4: stitching read, frequency, distance from the target, phase
  // without the stitching entry
  logic [19:9] chosen_magnitude;
  logic [15:0] chosen_difference;
  logic [15:0] chosen_phase;
  logic [17:0] frequency;
  logic [18:0] distance;
  logic [27:0] offset;
  logic [27:0] kept_offset;
  logic [15:0] phase_base;
  logic [19:9] magnitude;

  always_comb begin
    case (source)
      SOURCE_OLD: begin
        chosen_magnitude = frame_tracked_magnitude[19:9];
        chosen_difference = frame_tracked_difference;
        chosen_phase = frame_tracked_phase;
      end
      SOURCE_BEST1: begin
        chosen_magnitude = frame_best1_magnitude[19:9];
        chosen_difference = frame_best1_difference;
        chosen_phase = frame_best1_phase;
      end
      SOURCE_BEST2: begin
        chosen_magnitude = frame_best2_magnitude[19:9];
        chosen_difference = frame_best2_difference;
        chosen_phase = frame_best2_phase;
      end
      default: begin
        chosen_magnitude = '0;
        chosen_difference = '0;
        chosen_phase = '0;
      end
    endcase
  end

  // The offset register holds the offset plus half an LSB of the record's
  // phase, so its top 16 bits are already rounded half up.
  assign kept_offset = acquire ? OFFSET_ZERO : offset;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      frequency <= {new_channel, 15'd0} + {{2{chosen_difference[15]}}, chosen_difference};
      distance <= {1'b0, new_channel, 15'd0} + {{3{chosen_difference[15]}}, chosen_difference}
                  - {1'b0, frame_target};
      phase_base <= chosen_phase + {new_channel[0] & frame_number[0], 15'd0};
      magnitude <= chosen_magnitude;
    end
  end

  // stitching table, one port shared by fixed slots
  logic [2:0] slot_count;
  logic stitch_enable;
  logic [5:0] stitch_port_address;

  always_ff @(posedge clk) begin
    if (reset)
      slot_count <= 3'd0;
    else if (frame_done)
      slot_count <= 3'd1;
    else
      slot_count <= slot_count + 3'd1;
  end

  assign stitch_grant = stitch_request && slot_count == RING_SLOT;
  assign stitch_enable = stitch_grant || (step[4] && handoff);
  assign stitch_port_address = stitch_grant ? stitch_address : {frame_tracked, new_channel};

  ram_64x28 u_stitch (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stitch_enable),
    .write      (stitch_grant && stitch_write),
    .address    (stitch_port_address),
    .write_data (stitch_write_data),
    .read_data  (stitch_read_data)
  );

  // step 5: offset and continuous phase, settling comparisons
  logic [27:0] stitch_term;
  logic [27:0] next_offset;
  logic [15:0] rounded_offset;
  logic in_window;
  logic signed [18:0] distance_signed;
  logic signed [18:0] window_signed;
  logic checking;
  logic [15:0] next_age;
  logic [7:0] count;
  logic fresh;
  logic [15:0] check_age;
  logic [7:0] count_if_in;
  logic [15:0] frame_age;
  logic [7:0] frame_count;
  logic age_reaches;
  logic count_reaches;

  assign stitch_term = handoff ? stitch_read_data : 28'd0;
  assign next_offset = kept_offset + stitch_term;
  assign distance_signed = distance;
  assign window_signed = {3'b000, frame_window};
  assign fresh = frame_restart || frame_marker;
  assign check_age = frame_marker ? 16'd0 : next_age;
  assign count_if_in = fresh ? 8'd1 : count + 8'd1;

  always_ff @(posedge clk) begin
    if (reset)
      offset <= OFFSET_ZERO;
    else if (step[5])
      offset <= next_offset;
  end

  always_ff @(posedge clk) begin
    if (step[5]) begin
      rounded_offset <= next_offset[27:12];
      in_window <= new_channel != 3'd0 && distance_signed <= window_signed
                   && distance_signed >= -window_signed;
      frame_age <= check_age;
      frame_count <= count_if_in;
      // A timeout of 0 turns the timeout off
      age_reaches <= frame_timeout != 16'd0 && check_age >= frame_timeout;
      count_reaches <= count_if_in >= frame_dwell;
    end
  end

  // step 6: settling check
  // A frame counts only inside the window, so a dwell of 0 acts as 1.
  logic active;
  logic was_settled;
  logic reached;
  logic now_settled;
  logic now_timed_out;

  assign active = frame_marker || (!frame_restart && checking);
  assign was_settled = !fresh && settled;
  assign reached = active && !was_settled && in_window && count_reaches;
  assign now_settled = was_settled || reached;
  assign now_timed_out = (!fresh && timed_out) || (active && !now_settled && age_reaches);

  // A marker that restarts a check which has neither settled nor timed out.
  // A restart of the channelizer in the same frame has ended the check, and
  // the first marker after a reset or a restart finds none running.
  assign restarted_open = step[6] && frame_marker && !frame_restart && checking
                          && !settled && !timed_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b0;
      next_age <= 16'd0;
      count <= 8'd0;
      settled <= 1'b0;
      timed_out <= 1'b0;
      settle_time <= 16'd0;
    end else if (step[6]) begin
      checking <= active;
      settled <= now_settled;
      timed_out <= now_timed_out;
      if (active) begin
        next_age <= (frame_age == 16'hFFFF) ? frame_age : frame_age + 16'd1;
        if (!was_settled)
          count <= in_window ? frame_count : 8'd0;
      end
      if (reached)
        settle_time <= frame_age;
      else if (frame_marker)
        settle_time <= 16'd0;
    end
  end

  // record
  always_ff @(posedge clk) begin
    if (reset)
      record_valid <= 1'b0;
    else
      record_valid <= step[6];
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      record_frame <= frame_number;
      record_marker <= frame_marker;
      record_marker_position <= frame_marker_position;
      record_channel <= new_channel;
      record_settled <= now_settled;
      record_timeout <= now_timed_out;
      record_handoff <= handoff;
      record_phase <= (new_channel == 3'd0) ? 16'd0 : phase_base + rounded_offset;
      record_frequency <= (new_channel == 3'd0) ? 18'd0 : frequency;
      record_magnitude <= magnitude;
    end
  end

  assign record_next = step[6];

endmodule
