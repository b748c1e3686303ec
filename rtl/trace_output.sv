// Read side of the trace buffers and the AXI4-Stream output on clk_fab.
// A record goes from a buffer's read register to the output register, with a
// skid register beside it, so trc_tready only steers the enables of those two
// and the buffer reads depend on registered state alone. Live records always
// win, and no history word is started on an edge at or just before the write
// of a live record, which keeps the live latency constant with trc_tready high.
module trace_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        smp_reset,
  input  logic        scan_en,
  input  logic        live_soon,

  input  logic [7:0]  live_write_pointer,
  input  logic [7:0]  history_write_pointer,
  output logic [7:0]  live_read_pointer,
  output logic [7:0]  history_read_pointer,
  output logic        live_read,
  output logic        history_read,
  input  logic [63:0] live_read_data,
  input  logic [63:0] history_read_data,

  output logic [63:0] trc_tdata,
  output logic        trc_tvalid,
  output logic        trc_tlast,
  input  logic        trc_tready,

  output logic        fab_toggle
);

  always_ff @(posedge clk) begin
    if (reset)
      fab_toggle <= 1'b0;
    else
      fab_toggle <= ~fab_toggle;
  end

  // buffer reads
  logic read_valid;
  logic read_history;
  logic skid_valid;
  logic output_valid;
  logic can_read;
  logic live_waiting;
  logic history_waiting;

  assign can_read = !smp_reset && (!read_valid || !skid_valid);
  assign live_waiting = live_write_pointer != live_read_pointer;
  assign history_waiting = history_write_pointer != history_read_pointer;
  assign live_read = can_read && live_waiting;
  assign history_read = can_read && !live_waiting && history_waiting && !live_soon;

  always_ff @(posedge clk) begin
    if (reset || smp_reset) begin
      live_read_pointer <= 8'd0;
      history_read_pointer <= 8'd0;
    end else begin
      if (live_read)
        live_read_pointer <= live_read_pointer + 8'd1;
      if (history_read)
        history_read_pointer <= history_read_pointer + 8'd1;
    end
  end

  // The buffer's read register holds its word until the next read and serves
  // as the first stage. It is emptied whenever the skid is free.
  always_ff @(posedge clk) begin
    if (reset || smp_reset)
      read_valid <= 1'b0;
    else if (live_read || history_read)
      read_valid <= 1'b1;
    else if (!skid_valid)
      read_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (live_read || history_read)
      read_history <= history_read;
  end

  logic [63:0] read_data;
  logic read_last;

  assign read_data = read_history ? {1'b0, history_read_data[62:0]} : live_read_data;
  assign read_last = read_history && history_read_data[63];

  // skid register
  logic skid_clk;
  logic [63:0] skid_data;
  logic skid_last;
  logic output_free;

  assign output_free = !output_valid || trc_tready;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (read_valid && !skid_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
    skid_last <= read_last;
  end

  always_ff @(posedge clk) begin
    if (reset || smp_reset)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= !output_free;
    else
      skid_valid <= read_valid && !output_free;
  end

  // output register, kept through a sample-domain reset
  always_ff @(posedge clk) begin
    if (reset)
      output_valid <= 1'b0;
    else if (output_free)
      output_valid <= !smp_reset && (skid_valid || read_valid);
  end

  always_ff @(posedge clk) begin
    if (output_free)
      trc_tdata <= skid_valid ? skid_data : read_data;
  end

  // Last is a control output, so it is reset like valid and is taken from a
  // buffer word only when that word is a record.
  always_ff @(posedge clk) begin
    if (reset)
      trc_tlast <= 1'b0;
    else if (output_free)
      trc_tlast <= skid_valid ? skid_last : read_valid && read_last;
  end

  // The synchronized reset rises one edge before the output register can
  // clear. Valid is masked for that cycle to keep a transfer out of reset.
  assign trc_tvalid = output_valid && !reset;

endmodule
