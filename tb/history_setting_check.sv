// POST_TRIGGER as the history takes it at a COMMAND trigger, bound into config_sync
`timescale 1ns/1ps

module history_setting_check (
  input logic       clk,
  input logic       reset,
  input logic       register_write,
  input logic [7:0] address,
  input logic [6:0] post_trigger,
  input logic       history_trigger,
  input logic       history_armed,
  input logic       history_triggered,
  input logic [6:0] history_post_trigger
);

  localparam logic [7:0] REGISTER_POST_TRIGGER = 8'd8;

  // The recorder is in ARMED while armed is high and triggered low, and a
  // COMMAND trigger in that cycle loads its count from history_post_trigger.
  // That value must equal post_trigger, the register that holds the last
  // write that landed. A marker trigger takes the setting of its own frame,
  // as the frame settings do, so only COMMAND triggers are held to it.
  logic command_start;

  assign command_start = history_trigger && history_armed && !history_triggered;

  // Counts and distances for the summary
  int starts = 0;
  int failures = 0;
  bit written = 0;
  int since_write = 0;
  int nearest = -1;

  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      written = 0;
    end else if (register_write === 1'b1 && address === REGISTER_POST_TRIGGER) begin
      written = 1;
      since_write = 0;
    end else if (written) begin
      since_write++;
    end

    // A write and a COMMAND trigger are two ring commands and never share
    // a cycle, so the register already holds the write here.
    if (reset === 1'b0 && command_start === 1'b1) begin
      starts++;
      if (written && (nearest < 0 || since_write < nearest))
        nearest = since_write;
      post_trigger_current: assert (history_post_trigger === post_trigger)
        else begin
          failures++;
          $error("history started a post-trigger count with POST_TRIGGER %0d, %0d cycles after a write of %0d landed",
                 history_post_trigger, since_write, post_trigger);
        end
    end
  end

  final begin
    if (nearest < 0)
      $display("history setting check: %0d post-trigger starts checked, %0d failed, none after a POST_TRIGGER write",
               starts, failures);
    else
      $display("history setting check: %0d post-trigger starts checked, %0d failed, nearest %0d cycles after a POST_TRIGGER write",
               starts, failures, nearest);
  end

endmodule

// A flat netlist has no config_sync, and the bind then does nothing. A
// config_sync without these names must stop the build, so implicit nets are
// off for the bind.
`default_nettype none

bind config_sync history_setting_check u_history_setting (
  .clk                  (clk),
  .reset                (reset),
  .register_write       (register_write),
  .address              (address),
  .post_trigger         (post_trigger),
  .history_trigger      (history_trigger),
  .history_armed        (history_armed),
  .history_triggered    (history_triggered),
  .history_post_trigger (history_post_trigger)
);

`default_nettype wire
