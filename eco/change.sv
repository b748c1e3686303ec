// Release 1.4 as a change of release 1.3's next-state functions. Each input
// is a register output or an existing next-state net of the routed database,
// and each output takes the place of one next-state net. Mapped onto the
// spare islands' cells alone.
module eco_change (
  input  logic        clk,
  input  logic        reset,

  // settling check
  input  logic        age_reaches_next,
  input  logic        step_5,
  input  logic        step_6,
  input  logic        frame_marker,
  input  logic        frame_restart,
  input  logic        checking,
  input  logic        settled,
  input  logic        timed_out,
  input  logic [15:0] frame_timeout,
  output logic        age_reaches_changed,

  // STATUS bit 11
  input  logic        clear_drops_next,
  input  logic        captured,
  input  logic [1:0]  state,
  input  logic [2:0]  operation,
  input  logic [7:0]  address,
  input  logic        answer_11_next,
  output logic        answer_11_changed
);

  // Timeout of 0 is off
  // age_reaches loads only in step 5, so the old function is kept outside it.
  assign age_reaches_changed = age_reaches_next && (frame_timeout != 16'd0 || !step_5);

  // Restarted while open
  // clear_drops_next is the COMMAND clear of this cycle, outside reset.
  logic restarted_open;
  logic restarted_sticky;

  assign restarted_open = step_6 && frame_marker && !frame_restart && checking
                          && !settled && !timed_out;

  always_ff @(posedge clk)
    restarted_sticky <= !reset && (restarted_open || (restarted_sticky && !clear_drops_next));

  // STATUS read
  // A register read of STATUS is the only capture that takes read_value with
  // address 10, so bit 11 is ORed into the old answer.
  assign answer_11_changed = answer_11_next
                             || (!reset && captured && state == 2'd0 && operation == 3'd2
                                 && address == 8'd10 && restarted_sticky);

endmodule
