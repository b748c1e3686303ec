// Read side of the trace buffers and the AXI4-Stream output on clk_fab.
// Each buffer has two stages of its own, its read register and a skid
// register, so trc_tready only steers the enables behind the output register
// and the buffer reads depend on registered state alone. The output register
// takes a live record first and a history record only while no live record
// waits in the buffer or its stages, and no history word is read on an edge
// at or just before the write of a live record, which keeps the live latency
// constant with trc_tready high.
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
  logic live_waiting;
  logic history_waiting;
  logic live_valid;
  logic live_skid_valid;
  logic history_valid;
  logic history_skid_valid;

  assign live_waiting = live_write_pointer != live_read_pointer;
  assign history_waiting = history_write_pointer != history_read_pointer;
  assign live_read = !smp_reset && live_waiting && (!live_valid || !live_skid_valid);
  assign history_read = !smp_reset && history_waiting && (!history_valid || !history_skid_valid)
                        && !live_waiting && !live_soon;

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

  // output choice
  logic output_valid;
  logic output_free;
  logic live_ready;
  logic history_ready;
  logic history_next;
  logic take_live;
  logic take_history;

  assign output_free = !output_valid || trc_tready;
  assign live_ready = live_valid || live_skid_valid;
  assign history_ready = history_valid || history_skid_valid;
  assign history_next = !live_ready && !live_waiting && history_ready;
  assign take_live = output_free && live_ready;
  assign take_history = output_free && history_next;

  // live stages
  // A buffer's read register holds its word until the next read and is
  // emptied whenever its skid is free.
  always_ff @(posedge clk) begin
    if (reset || smp_reset)
      live_valid <= 1'b0;
    else if (live_read)
      live_valid <= 1'b1;
    else if (!live_skid_valid)
      live_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset || smp_reset)
      live_skid_valid <= 1'b0;
    else if (live_skid_valid)
      live_skid_valid <= !take_live;
    else
      live_skid_valid <= live_valid && !take_live;
  end

  logic live_skid_clk;
  logic [63:0] live_skid_data;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (live_valid && !live_skid_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (live_skid_clk)
  );

  always_ff @(posedge live_skid_clk)
    live_skid_data <= live_read_data;

  // history stages
  always_ff @(posedge clk) begin
    if (reset || smp_reset)
      history_valid <= 1'b0;
    else if (history_read)
      history_valid <= 1'b1;
    else if (!history_skid_valid)
      history_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset || smp_reset)
      history_skid_valid <= 1'b0;
    else if (history_skid_valid)
      history_skid_valid <= !take_history;
    else
      history_skid_valid <= history_valid && !take_history;
  end

  logic history_skid_clk;
  logic [63:0] history_skid_data;

  clock_gate u_history_skid_gate (
    .clk       (clk),
    .enable    (history_valid && !history_skid_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (history_skid_clk)
  );

  always_ff @(posedge history_skid_clk)
    history_skid_data <= history_read_data;

  logic [63:0] live_head;
  logic [63:0] history_head;

  assign live_head = live_skid_valid ? live_skid_data : live_read_data;
  assign history_head = history_skid_valid ? history_skid_data : history_read_data;

  // output register, kept through a sample-domain reset
  always_ff @(posedge clk) begin
    if (reset)
      output_valid <= 1'b0;
    else if (output_free)
      output_valid <= !smp_reset && (live_ready || history_next);
  end

  always_ff @(posedge clk) begin
    if (output_free)
      trc_tdata <= live_ready ? live_head : {1'b0, history_head[62:0]};
  end

  // Last is a control output, so it is reset like valid and is taken from a
  // buffer word only when that word is a record.
  always_ff @(posedge clk) begin
    if (reset)
      trc_tlast <= 1'b0;
    else if (output_free)
      trc_tlast <= history_next && history_head[63];
  end

  // The synchronized reset rises one edge before the output register can
  // clear. Valid is masked for that cycle to keep a transfer out of reset.
  assign trc_tvalid = output_valid && !reset;

endmodule
