// Sample-domain datapath from the sample pins to the channel results: input
// registers, delay line and frame timing, coefficient memory, polyphase MAC,
// 16-point DFT, CORDIC, discriminator and arbiter.
module channelizer #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [11:0]  smp_data,
  input  logic         smp_marker,
  input  logic         fab_toggle,
  input  logic         run,
  input  logic [2:0]   bank,
  input  logic [19:0]  threshold,
  input  logic         coef_request,
  input  logic         coef_write,
  input  logic [5:0]   coef_address,
  input  logic [255:0] coef_write_data,
  output logic         coef_read_valid,
  output logic [255:0] coef_read_data,
  output logic         running,
  output logic [2:0]   frame_position,
  output logic         frames_started,
  output logic         result_valid,
  output logic [2:0]   result_channel,
  output logic         result_last,
  output logic         result_restart,
  output logic [6:0]   result_frame,
  output logic [19:0]  result_magnitude,
  output logic [15:0]  result_phase,
  output logic [15:0]  result_difference,
  output logic         result_pass,
  output logic         result_marker,
  output logic [2:0]   result_marker_position
);

  // capture
  logic [11:0] sample;
  logic        marker;

  smp_capture u_smp_capture (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (running),
    .smp_data   (smp_data),
    .smp_marker (smp_marker),
    .sample     (sample),
    .marker     (marker)
  );

  // frame timing and delay line
  logic               boundary;
  logic [18*TAPS-1:0] newer_digits;
  logic [18*TAPS-1:0] older_digits;
  logic               previous_produce;
  logic               previous_restart;
  logic [6:0]         previous_frame;
  logic               previous_marker;
  logic [2:0]         previous_marker_position;
  logic [19:0]        previous_threshold;

  commutator #(
    .TAPS (TAPS)
  ) u_commutator (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .fab_toggle               (fab_toggle),
    .run                      (run),
    .threshold                (threshold),
    .sample                   (sample),
    .marker                   (marker),
    .frame_position           (frame_position),
    .frames_started           (frames_started),
    .boundary                 (boundary),
    .running                  (running),
    .newer_digits             (newer_digits),
    .older_digits             (older_digits),
    .previous_produce         (previous_produce),
    .previous_restart         (previous_restart),
    .previous_frame           (previous_frame),
    .previous_marker          (previous_marker),
    .previous_marker_position (previous_marker_position),
    .previous_threshold       (previous_threshold)
  );

  // coefficients
  logic [255:0] word;
  logic         word_valid;
  logic [2:0]   word_position;

  coef_store u_coef_store (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .running         (running),
    .boundary        (boundary),
    .frame_position  (frame_position),
    .bank            (bank),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data),
    .coef_read_valid (coef_read_valid),
    .word            (word),
    .word_valid      (word_valid),
    .word_position   (word_position)
  );

  assign coef_read_data = word;

  // branch outputs
  logic        branch_valid;
  logic [2:0]  branch_position;
  logic [17:0] newer_branch;
  logic [17:0] older_branch;

  polyphase_mac #(
    .TAPS (TAPS)
  ) u_polyphase_mac (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (word_valid),
    .in_position  (word_position),
    .coefficients (word[28*TAPS-1:0]),
    .newer_digits (newer_digits),
    .older_digits (older_digits),
    .out_valid    (branch_valid),
    .out_position (branch_position),
    .newer_branch (newer_branch),
    .older_branch (older_branch)
  );

  // channel outputs
  logic        bin_valid;
  logic [2:0]  bin_channel;
  logic [19:0] bin_real;
  logic [19:0] bin_imag;
  logic        bin_negate;
  logic        bin_last;
  logic        frame_produce;
  logic        frame_restart;
  logic [6:0]  frame_number;
  logic        frame_marker;
  logic [2:0]  frame_marker_position;
  logic [19:0] frame_threshold;

  fft16 u_fft16 (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .in_valid                 (branch_valid),
    .in_position              (branch_position),
    .newer_branch             (newer_branch),
    .older_branch             (older_branch),
    .previous_produce         (previous_produce),
    .previous_restart         (previous_restart),
    .previous_frame           (previous_frame),
    .previous_marker          (previous_marker),
    .previous_marker_position (previous_marker_position),
    .previous_threshold       (previous_threshold),
    .out_valid                (bin_valid),
    .out_channel              (bin_channel),
    .out_real                 (bin_real),
    .out_imag                 (bin_imag),
    .out_negate               (bin_negate),
    .out_last                 (bin_last),
    .frame_produce            (frame_produce),
    .frame_restart            (frame_restart),
    .frame_number             (frame_number),
    .frame_marker             (frame_marker),
    .frame_marker_position    (frame_marker_position),
    .frame_threshold          (frame_threshold)
  );

  // magnitude and phase
  logic        polar_valid;
  logic [2:0]  polar_channel;
  logic [19:0] magnitude;
  logic [15:0] phase;

  cordic u_cordic (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (bin_valid),
    .in_channel  (bin_channel),
    .in_real     (bin_real),
    .in_imag     (bin_imag),
    .in_negate   (bin_negate),
    .out_valid   (polar_valid),
    .out_channel (polar_channel),
    .magnitude   (magnitude),
    .phase       (phase)
  );

  // frequency and pass test
  logic [15:0] difference;

  discriminator u_discriminator (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (polar_valid),
    .phase      (phase),
    .difference (difference)
  );

  arbiter u_arbiter (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .in_valid               (polar_valid),
    .in_channel             (polar_channel),
    .magnitude              (magnitude),
    .phase                  (phase),
    .difference             (difference),
    .tag_load               (bin_last),
    .frame_produce          (frame_produce),
    .frame_restart          (frame_restart),
    .frame_number           (frame_number),
    .frame_marker           (frame_marker),
    .frame_marker_position  (frame_marker_position),
    .frame_threshold        (frame_threshold),
    .result_valid           (result_valid),
    .result_channel         (result_channel),
    .result_last            (result_last),
    .result_restart         (result_restart),
    .result_frame           (result_frame),
    .result_magnitude       (result_magnitude),
    .result_phase           (result_phase),
    .result_difference      (result_difference),
    .result_pass            (result_pass),
    .result_marker          (result_marker),
    .result_marker_position (result_marker_position)
  );

endmodule
