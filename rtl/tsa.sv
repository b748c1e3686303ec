// Transient settling analyzer
module tsa #(
  parameter int TAPS = 9
) (
  input  logic        clk_smp,
  input  logic        clk_fab,
  input  logic        clk_ring,
  input  logic        rst_smp_n,
  input  logic        rst_fab_n,
  input  logic        rst_ring_n,

  input  logic [11:0] smp_data,
  input  logic        smp_marker,

  output logic [63:0] trc_tdata,
  output logic        trc_tvalid,
  output logic        trc_tlast,
  input  logic        trc_tready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_first,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_first,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic smp_reset;
  logic fab_reset;
  logic ring_reset;

  reset_sync u_reset_smp (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .reset (smp_reset)
  );

  reset_sync u_reset_fab (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .reset (fab_reset)
  );

  reset_sync u_reset_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .reset (ring_reset)
  );

  // channelizer
  logic fab_toggle;
  logic run;
  logic [2:0] bank;
  logic [19:0] threshold;
  logic coef_request;
  logic coef_write;
  logic [5:0] coef_address;
  logic [255:0] coef_write_data;
  logic coef_read_valid;
  logic [255:0] coef_read_data;
  logic running;
  logic [2:0] frame_position;
  /* verilator lint_off UNUSEDSIGNAL */
  logic frames_started;
  /* verilator lint_on UNUSEDSIGNAL */
  logic result_valid;
  logic [2:0] result_channel;
  logic result_last;
  logic result_restart;
  logic [6:0] result_frame;
  logic [19:0] result_magnitude;
  logic [15:0] result_phase;
  logic [15:0] result_difference;
  logic result_pass;
  logic result_marker;
  logic [2:0] result_marker_position;

  channelizer #(
    .TAPS (TAPS)
  ) u_channelizer (
    .clk                    (clk_smp),
    .reset                  (smp_reset),
    .scan_en                (scan_en),
    .smp_data               (smp_data),
    .smp_marker             (smp_marker),
    .fab_toggle             (fab_toggle),
    .run                    (run),
    .bank                   (bank),
    .threshold              (threshold),
    .coef_request           (coef_request),
    .coef_write             (coef_write),
    .coef_address           (coef_address),
    .coef_write_data        (coef_write_data),
    .coef_read_valid        (coef_read_valid),
    .coef_read_data         (coef_read_data),
    .running                (running),
    .frame_position         (frame_position),
    .frames_started         (frames_started),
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

  // tracker
  logic [19:0] tracker_threshold;
  logic [7:0] tracker_ratio;
  logic [17:0] tracker_target;
  logic [15:0] tracker_window;
  logic [7:0] tracker_dwell;
  logic [15:0] tracker_timeout;
  logic stitch_request;
  logic stitch_write;
  logic [5:0] stitch_address;
  logic [27:0] stitch_write_data;
  logic stitch_grant;
  logic [27:0] stitch_read_data;
  logic reading_valid;
  logic [2:0] reading_channel;
  logic [6:0] reading_frame;
  logic reading_marker;
  logic reading_pass;
  logic [15:0] reading_phase;
  logic [15:0] reading_difference;
  logic [19:1] reading_magnitude;
  logic record_valid;
  logic [6:0] record_frame;
  logic record_marker;
  logic [2:0] record_marker_position;
  logic [2:0] record_channel;
  logic record_settled;
  logic record_timeout;
  logic record_handoff;
  logic [15:0] record_phase;
  logic [17:0] record_frequency;
  logic [19:9] record_magnitude;
  logic record_next;
  logic [2:0] tracked_channel;
  logic settled;
  logic timed_out;
  logic restarted_open;
  logic [15:0] settle_time;

  hop_tracker u_hop_tracker (
    .clk                    (clk_smp),
    .reset                  (smp_reset),
    .scan_en                (scan_en),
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
    .result_marker_position (result_marker_position),
    .threshold              (tracker_threshold),
    .handoff_ratio          (tracker_ratio),
    .settle_target          (tracker_target),
    .settle_window          (tracker_window),
    .settle_dwell           (tracker_dwell),
    .settle_timeout         (tracker_timeout),
    .stitch_request         (stitch_request),
    .stitch_write           (stitch_write),
    .stitch_address         (stitch_address),
    .stitch_write_data      (stitch_write_data),
    .stitch_grant           (stitch_grant),
    .stitch_read_data       (stitch_read_data),
    .reading_valid          (reading_valid),
    .reading_channel        (reading_channel),
    .reading_frame          (reading_frame),
    .reading_marker         (reading_marker),
    .reading_pass           (reading_pass),
    .reading_phase          (reading_phase),
    .reading_difference     (reading_difference),
    .reading_magnitude      (reading_magnitude),
    .record_valid           (record_valid),
    .record_frame           (record_frame),
    .record_marker          (record_marker),
    .record_marker_position (record_marker_position),
    .record_channel         (record_channel),
    .record_settled         (record_settled),
    .record_timeout         (record_timeout),
    .record_handoff         (record_handoff),
    .record_phase           (record_phase),
    .record_frequency       (record_frequency),
    .record_magnitude       (record_magnitude),
    .record_next            (record_next),
    .tracked_channel        (tracked_channel),
    .settled                (settled),
    .timed_out              (timed_out),
    .settle_time            (settle_time),
    .restarted_open         (restarted_open)
  );

  // history
  logic history_arm;
  logic history_trigger;
  logic history_marker_trigger;
  logic [6:0] history_post_trigger;
  logic history_space;
  logic history_write;
  logic [63:0] history_word;
  logic history_armed;
  logic history_triggered;
  logic history_dumping;
  logic history_done;

  history_recorder u_history_recorder (
    .clk                    (clk_smp),
    .reset                  (smp_reset),
    .scan_en                (scan_en),
    .fab_reset              (fab_reset),
    .arm                    (history_arm),
    .trigger                (history_trigger),
    .marker_trigger         (history_marker_trigger),
    .post_trigger           (history_post_trigger),
    .reading_valid          (reading_valid),
    .reading_channel        (reading_channel),
    .reading_frame          (reading_frame),
    .reading_marker         (reading_marker),
    .reading_pass           (reading_pass),
    .reading_phase          (reading_phase),
    .reading_difference     (reading_difference),
    .reading_magnitude      (reading_magnitude),
    .record_valid           (record_valid),
    .record_frame           (record_frame),
    .record_marker          (record_marker),
    .record_marker_position (record_marker_position),
    .record_channel         (record_channel),
    .record_settled         (record_settled),
    .record_timeout         (record_timeout),
    .record_phase           (record_phase),
    .record_frequency       (record_frequency),
    .record_magnitude       (record_magnitude[19:11]),
    .history_space          (history_space),
    .history_write          (history_write),
    .history_word           (history_word),
    .armed                  (history_armed),
    .triggered              (history_triggered),
    .dumping                (history_dumping),
    .done                   (history_done)
  );

  // trace buffers
  logic clear_drops;
  logic [15:0] drop_count;
  logic live_soon;
  logic [7:0] live_write_pointer;
  logic [7:0] history_write_pointer;
  logic [7:0] live_read_pointer;
  logic [7:0] history_read_pointer;
  logic live_read;
  logic history_read;
  logic [63:0] live_read_data;
  logic [63:0] history_read_data;

  trace_formatter u_trace_formatter (
    .clk                    (clk_smp),
    .clk_fab                (clk_fab),
    .reset                  (smp_reset),
    .fab_reset              (fab_reset),
    .scan_en                (scan_en),
    .record_valid           (record_valid),
    .record_frame           (record_frame[5:0]),
    .record_marker          (record_marker),
    .record_marker_position (record_marker_position),
    .record_channel         (record_channel),
    .record_settled         (record_settled),
    .record_timeout         (record_timeout),
    .record_handoff         (record_handoff),
    .record_phase           (record_phase),
    .record_frequency       (record_frequency),
    .record_magnitude       (record_magnitude),
    .record_next            (record_next),
    .history_write          (history_write),
    .history_word           (history_word),
    .history_space          (history_space),
    .clear_drops            (clear_drops),
    .drop_count             (drop_count),
    .live_soon              (live_soon),
    .live_write_pointer     (live_write_pointer),
    .history_write_pointer  (history_write_pointer),
    .live_read_pointer      (live_read_pointer),
    .history_read_pointer   (history_read_pointer),
    .live_read              (live_read),
    .live_read_address      (live_read_pointer[6:0]),
    .live_read_data         (live_read_data),
    .history_read           (history_read),
    .history_read_address   (history_read_pointer[6:0]),
    .history_read_data      (history_read_data)
  );

  trace_output u_trace_output (
    .clk                   (clk_fab),
    .reset                 (fab_reset),
    .smp_reset             (smp_reset),
    .scan_en               (scan_en),
    .live_soon             (live_soon),
    .live_write_pointer    (live_write_pointer),
    .history_write_pointer (history_write_pointer),
    .live_read_pointer     (live_read_pointer),
    .history_read_pointer  (history_read_pointer),
    .live_read             (live_read),
    .history_read          (history_read),
    .live_read_data        (live_read_data),
    .history_read_data     (history_read_data),
    .trc_tdata             (trc_tdata),
    .trc_tvalid            (trc_tvalid),
    .trc_tlast             (trc_tlast),
    .trc_tready            (trc_tready),
    .fab_toggle            (fab_toggle)
  );

  // configuration
  logic request_toggle;
  logic handshake_clear;
  logic [2:0] command_operation;
  logic [7:0] command_address;
  logic [255:0] command_data;
  logic answer_toggle;
  logic [1:0] answer_status;
  logic [255:0] answer_data;

  config_ring u_config_ring (
    .clk               (clk_ring),
    .reset             (ring_reset),
    .smp_reset         (smp_reset),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_first     (ring_in_first),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_out_data     (ring_out_data),
    .ring_out_first    (ring_out_first),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .request_toggle    (request_toggle),
    .handshake_clear   (handshake_clear),
    .command_operation (command_operation),
    .command_address   (command_address),
    .command_data      (command_data),
    .answer_toggle     (answer_toggle),
    .answer_status     (answer_status),
    .answer_data       (answer_data)
  );

  config_sync u_config_sync (
    .clk                    (clk_smp),
    .reset                  (smp_reset),
    .handshake_clear        (handshake_clear),
    .scan_en                (scan_en),
    .frame_position         (frame_position),
    .request_toggle         (request_toggle),
    .command_operation      (command_operation),
    .command_address        (command_address),
    .command_data           (command_data),
    .answer_toggle          (answer_toggle),
    .answer_status          (answer_status),
    .answer_data            (answer_data),
    .run                    (run),
    .bank                   (bank),
    .threshold              (threshold),
    .running                (running),
    .coef_request           (coef_request),
    .coef_write             (coef_write),
    .coef_address           (coef_address),
    .coef_write_data        (coef_write_data),
    .coef_read_valid        (coef_read_valid),
    .coef_read_data         (coef_read_data),
    .stitch_request         (stitch_request),
    .stitch_write           (stitch_write),
    .stitch_address         (stitch_address),
    .stitch_write_data      (stitch_write_data),
    .stitch_grant           (stitch_grant),
    .stitch_read_data       (stitch_read_data),
    .result_frame           (result_frame),
    .tracker_threshold      (tracker_threshold),
    .tracker_ratio          (tracker_ratio),
    .tracker_target         (tracker_target),
    .tracker_window         (tracker_window),
    .tracker_dwell          (tracker_dwell),
    .tracker_timeout        (tracker_timeout),
    .history_marker_trigger (history_marker_trigger),
    .history_post_trigger   (history_post_trigger),
    .history_trigger        (history_trigger),
    .history_arm            (history_arm),
    .clear_drops            (clear_drops),
    .history_armed          (history_armed),
    .history_triggered      (history_triggered),
    .history_dumping        (history_dumping),
    .history_done           (history_done),
    .settled                (settled),
    .timed_out              (timed_out),
    .tracked_channel        (tracked_channel),
    .drop_count             (drop_count),
    .settle_time            (settle_time),
    .restarted_open         (restarted_open)
  );

endmodule
