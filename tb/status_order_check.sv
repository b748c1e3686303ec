// STATUS bit 11 against a COMMAND clear in the same clk_smp cycle, bound into config_sync
`timescale 1ns/1ps

module status_order_check (
  input logic clk,
  input logic reset,
  input logic restarted_open,
  input logic command_write,
  input logic clear_bit,
  input logic restarted_sticky
);

  logic clear;
  assign clear = command_write && clear_bit;

  initial status_order::bound = 1;

  // Counts, so that a run can tell whether a set ever met a clear
  always @(posedge clk) begin
    if (reset === 1'b0 && restarted_open === 1'b1)
      status_order::sets++;
    if (reset === 1'b0 && clear === 1'b1)
      status_order::clears++;
    if (reset === 1'b0 && restarted_open === 1'b1 && clear === 1'b1) begin
      status_order::meetings++;
      $display("%0.1f ns status order: a set and a COMMAND clear in one clk_smp cycle", $realtime);
    end
  end

  // Bit 11 after each cycle
  meeting: assert property (@(posedge clk) !reset && restarted_open && clear |=> restarted_sticky)
    else begin
      status_order::failures++;
      $error("STATUS bit 11 is 0 after a set and a clear in one cycle, the set must win");
    end

  set_alone: assert property (@(posedge clk) !reset && restarted_open && !clear |=> restarted_sticky)
    else begin
      status_order::failures++;
      $error("STATUS bit 11 is 0 after a set");
    end

  clear_alone: assert property (@(posedge clk) !reset && !restarted_open && clear |=> !restarted_sticky)
    else begin
      status_order::failures++;
      $error("STATUS bit 11 is 1 after a COMMAND clear");
    end

  hold: assert property (@(posedge clk)
                         !reset && !restarted_open && !clear |=> restarted_sticky == $past(restarted_sticky))
    else begin
      status_order::failures++;
      $error("STATUS bit 11 changed with neither a set nor a clear");
    end

  in_reset: assert property (@(posedge clk) reset |=> !restarted_sticky)
    else begin
      status_order::failures++;
      $error("STATUS bit 11 is 1 after a cycle in reset");
    end

endmodule

// A flat netlist has no config_sync, and the bind then does nothing. A
// config_sync without these names must stop the build, so implicit nets are
// off for the bind.
`default_nettype none

bind config_sync status_order_check u_status_order (
  .clk              (clk),
  .reset            (reset),
  .restarted_open   (restarted_open),
  .command_write    (command_write),
  .clear_bit        (write_value[2]),
  .restarted_sticky (restarted_sticky)
);

`default_nettype wire
