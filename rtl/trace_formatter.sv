// Write side of the two trace buffers. A live record is written in the cycle
// the tracker hands it over, and the read side is told a cycle ahead so that
// it starts no history word just before it. A record that finds the buffer
// full, or the fabric domain in reset, is lost, counted and flagged in the
// next record written. History words from a dump go straight in.
module trace_formatter (
  input  logic        clk,
  input  logic        clk_fab,
  input  logic        reset,
  input  logic        fab_reset,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [5:0]  record_frame,
  input  logic        record_marker,
  input  logic [2:0]  record_marker_position,
  input  logic [2:0]  record_channel,
  input  logic        record_settled,
  input  logic        record_timeout,
  input  logic        record_handoff,
  input  logic [15:0] record_phase,
  input  logic [17:0] record_frequency,
  input  logic [19:9] record_magnitude,
  input  logic        record_next,

  input  logic        history_write,
  input  logic [63:0] history_word,
  output logic        history_space,

  input  logic        clear_drops,
  output logic [15:0] drop_count,
  output logic        live_soon,

  output logic [7:0]  live_write_pointer,
  output logic [7:0]  history_write_pointer,
  input  logic [7:0]  live_read_pointer,
  input  logic [7:0]  history_read_pointer,
  input  logic        live_read,
  input  logic [6:0]  live_read_address,
  output logic [63:0] live_read_data,
  input  logic        history_read,
  input  logic [6:0]  history_read_address,
  output logic [63:0] history_read_data
);

  // live write
  logic live_full;
  logic live_write;
  logic dropped;
  logic lost;

  assign live_full = live_write_pointer == {~live_read_pointer[7], live_read_pointer[6:0]};
  assign live_write = record_valid && !live_full && !fab_reset;

  // A live record is written on the clk_smp edge 37 cycles after position 0
  // of its frame, between two clk_fab edges, and read on the clk_fab edge at
  // 38. We hold history back on the edge at 36, which sees record_next, and
  // keep record_valid so that a write on a clk_fab edge holds the right one.
  assign live_soon = record_next || record_valid;

  always_ff @(posedge clk) begin
    if (reset || fab_reset)
      live_write_pointer <= 8'd0;
    else if (live_write)
      live_write_pointer <= live_write_pointer + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (record_valid)
        dropped <= !live_write;
      lost <= record_valid && !live_write;
    end
  end

  // The count follows a cycle after the loss, to keep its adder off the path
  // from the clk_fab read pointer.
  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (lost || clear_drops),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || clear_drops)
      drop_count <= 16'd0;
    else if (lost && drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

  regfile_128x64 u_trace_live (
    .write_clk     (clk),
    .read_clk      (clk_fab),
    .scan_en       (scan_en),
    .write         (live_write),
    .write_address (live_write_pointer[6:0]),
    .write_data    ({2'b00, record_frame, record_marker, record_marker_position, record_channel,
                     record_settled, record_timeout, dropped, record_handoff, record_phase,
                     record_frequency, record_magnitude}),
    .read          (live_read),
    .read_address  (live_read_address),
    .read_data     (live_read_data)
  );

  // history write
  logic [7:0] history_level;
  logic history_accept;

  assign history_accept = history_write && !fab_reset;
  assign history_level = history_write_pointer - history_read_pointer;

  always_ff @(posedge clk) begin
    if (reset || fab_reset)
      history_write_pointer <= 8'd0;
    else if (history_accept)
      history_write_pointer <= history_write_pointer + 8'd1;
  end

  // The space flag is registered and lags by a cycle. With the recorder's two
  // reads in flight, four words can still arrive after the level was taken.
  always_ff @(posedge clk) begin
    if (reset)
      history_space <= 1'b0;
    else
      history_space <= history_level <= 8'd124;
  end

  regfile_128x64 u_trace_hist (
    .write_clk     (clk),
    .read_clk      (clk_fab),
    .scan_en       (scan_en),
    .write         (history_accept),
    .write_address (history_write_pointer[6:0]),
    .write_data    (history_word),
    .read          (history_read),
    .read_address  (history_read_address),
    .read_data     (history_read_data)
  );

endmodule
