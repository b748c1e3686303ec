// Ring master for the testbench: upstream node on ring_in, downstream node on ring_out
`timescale 1ns/1ps

module tsa_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] in_data,
  output logic       in_first,
  output logic       in_valid,
  input  logic       in_ready,
  input  logic [7:0] out_data,
  input  logic       out_first,
  input  logic       out_valid,
  output logic       out_ready
);

  localparam logic [7:0] REG_WRITE    = 8'h01;
  localparam logic [7:0] REG_READ     = 8'h02;
  localparam logic [7:0] COEF_WRITE   = 8'h03;
  localparam logic [7:0] COEF_READ    = 8'h04;
  localparam logic [7:0] STITCH_WRITE = 8'h05;
  localparam logic [7:0] STITCH_READ  = 8'h06;

  real        quarter_ns = 1.25;
  int         ready_percent = 100;
  int         gap_percent = 0;
  int         timeout_cycles = 3000;
  bit         monitor_on = 0;
  bit         abort = 0;
  bit         sending = 0;
  bit         debug = 0;
  realtime    drive_time = -1;
  int         errors = 0;
  int         flits_sent = 0;
  int         flits_received = 0;
  logic [8:0] received [$];
  realtime    in_first_time = -1;
  realtime    in_last_time = -1;
  realtime    out_first_time = -1;
  bit         out_first_due = 0;

  logic [7:0] reset_history = '0;
  logic       out_pending = 0;
  logic [8:0] out_offered;

  initial begin
    in_data = '0;
    in_first = 0;
    in_valid = 0;
    out_ready = 1;
    debug = $test$plusargs("ring_debug");
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns ERROR ring: %s", $realtime, text);
  endfunction

  // Downstream ready
  always @(posedge clk_ring) begin
    reset_history = {reset_history[6:0], rst_ring_n === 1'b1};
    if (out_first_due)
      out_first_time = $realtime;
    out_first_due = 0;
    #(quarter_ns);
    out_ready = ($urandom_range(99) < ready_percent);
  end

  // Port checks and capture, half a cycle before the edge
  always @(negedge clk_ring) begin
    if (monitor_on) begin
      logic in_reset;
      logic near_reset;

      // reset_history[k] holds rst_ring_n at the edge k + 1 edges before the
      // coming one. The node is in reset at that edge when the input was
      // sampled low two edges earlier.
      in_reset = !reset_history[1];
      near_reset = (reset_history[4:0] != 5'h1f) || (rst_ring_n !== 1'b1);

      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("ring_in_ready %b ring_out_valid %b", in_ready, out_valid));
      if (in_reset && in_ready === 1'b1)
        fail("ring_in_ready high while the ring node is in reset");
      if (in_reset && out_valid === 1'b1)
        fail("ring_out_valid high while the ring node is in reset");

      if (out_pending && !near_reset) begin
        if (out_valid !== 1'b1)
          fail("ring_out_valid fell before the flit was taken");
        else if ({out_first, out_data} !== out_offered)
          fail($sformatf("ring_out flit changed from %h to %h before it was taken", out_offered,
                         {out_first, out_data}));
      end

      if (out_valid === 1'b1 && out_ready) begin
        if ($isunknown({out_first, out_data}))
          fail($sformatf("unknown flit %b on ring_out", {out_first, out_data}));
        received.push_back({out_first, out_data});
        flits_received++;
        out_first_due = out_first;
        if (debug)
          $display("%0.1f ns ring out %b %h", $realtime, out_first, out_data);
      end

      out_pending = (out_valid === 1'b1) && !out_ready;
      out_offered = {out_first, out_data};
    end
  end

  task automatic drive_point();
    @(posedge clk_ring);
    #(quarter_ns);
    drive_time = $realtime;
  endtask

  // A flit offered away from the drive point could be taken twice
  task automatic align();
    if ($realtime != drive_time)
      drive_point();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      drive_point();
  endtask

  // Offer one flit and hold it until taken. Returns at a drive point.
  task automatic put_flit(logic [8:0] flit, output bit taken);
    taken = 0;
    in_data = flit[7:0];
    in_first = flit[8];
    in_valid = 1;
    while (!taken && !abort) begin
      @(negedge clk_ring);
      if (in_ready === 1'b1)
        taken = 1;
      drive_point();
    end
    in_valid = 0;
    if (taken) begin
      flits_sent++;
      in_last_time = drive_time - quarter_ns;
      if (flit[8])
        in_first_time = drive_time - quarter_ns;
      if (debug)
        $display("%0.1f ns ring in  %b %h", $realtime, flit[8], flit[7:0]);
    end
  endtask

  // Send flits as given, bit 8 being the first bit. Stops early on abort.
  task automatic send_flits(logic [8:0] flits [$], output int taken_count);
    bit taken;
    taken_count = 0;
    while (sending)
      drive_point();
    sending = 1;
    align();
    foreach (flits[i]) begin
      if (abort)
        break;
      put_flit(flits[i], taken);
      if (taken)
        taken_count++;
      if (i + 1 < flits.size() && gap_percent > 0 && $urandom_range(99) < gap_percent)
        idle($urandom_range(1, 3));
    end
    sending = 0;
  endtask

  task automatic send_packet(logic [7:0] bytes [$]);
    logic [8:0] flits [$];
    int taken_count;
    foreach (bytes[i])
      flits.push_back({i == 0, bytes[i]});
    send_flits(flits, taken_count);
  endtask

  function automatic void push_word(ref logic [7:0] bytes [$], input logic [31:0] value);
    for (int i = 0; i < 4; i++)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  // Packet builders
  function automatic void command(ref logic [7:0] bytes [$], input logic [6:0] hop, logic [7:0] opcode,
                                  logic [7:0] address);
    bytes.delete();
    bytes.push_back({1'b0, hop});
    bytes.push_back(opcode);
    bytes.push_back(address);
  endfunction

  function automatic void write_packet(ref logic [7:0] bytes [$], input logic [6:0] hop, logic [7:0] opcode,
                                       logic [7:0] address, logic [31:0] value);
    command(bytes, hop, opcode, address);
    push_word(bytes, value);
  endfunction

  function automatic void coef_packet(ref logic [7:0] bytes [$], input logic [6:0] hop, logic [7:0] word,
                                      logic [255:0] value);
    command(bytes, hop, COEF_WRITE, word);
    for (int i = 0; i < 32; i++)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  // Received flits
  task automatic get_flit(output logic [8:0] flit, output bit ok);
    int waited = 0;
    while (received.size() == 0 && waited < timeout_cycles) begin
      @(negedge clk_ring);
      waited++;
    end
    ok = received.size() > 0;
    flit = ok ? received.pop_front() : 'x;
  endtask

  task automatic expect_packet(logic [7:0] bytes [$], string what);
    logic [8:0] flit;
    bit ok;
    foreach (bytes[i]) begin
      get_flit(flit, ok);
      if (!ok) begin
        fail($sformatf("%s: timeout at flit %0d", what, i));
        return;
      end
      if (flit !== {i == 0, bytes[i]}) begin
        fail($sformatf("%s: flit %0d is %h, expected %h", what, i, flit, {i == 0, bytes[i]}));
        resynchronize();
        return;
      end
    end
  endtask

  // After a mismatch, skip to the next first flit so that one fault is reported once
  task automatic resynchronize();
    int quiet = 0;
    while (quiet < 20) begin
      if (received.size() == 0) begin
        @(negedge clk_ring);
        quiet++;
      end else if (received[0][8]) begin
        break;
      end else begin
        void'(received.pop_front());
        quiet = 0;
      end
    end
  endtask

  task automatic get_response(logic [7:0] opcode, logic [7:0] address, int data_flits,
                              output logic [7:0] status, output logic [7:0] data [$], output bit ok);
    logic [8:0] flit;
    logic [7:0] header [4];
    data.delete();
    status = 'x;
    for (int i = 0; i < 4 + data_flits; i++) begin
      get_flit(flit, ok);
      if (!ok) begin
        fail($sformatf("response to opcode %h address %h: timeout at flit %0d", opcode, address, i));
        return;
      end
      if (flit[8] !== (i == 0)) begin
        fail($sformatf("response to opcode %h address %h: first bit %b at flit %0d", opcode, address,
                       flit[8], i));
        resynchronize();
        ok = 0;
        return;
      end
      if (i < 4)
        header[i] = flit[7:0];
      else
        data.push_back(flit[7:0]);
      if (i == 3) begin
        status = header[1];
        if (header[0] !== 8'h80 || header[2] !== opcode || header[3] !== address) begin
          fail($sformatf("response header %h %h %h %h, expected 80 .. %h %h", header[0], header[1],
                         header[2], header[3], opcode, address));
          ok = 0;
          return;
        end
        if (status == 8'h03)
          data_flits = 0;
      end
    end
    if (status != 0)
      foreach (data[i])
        if (data[i] !== 0)
          fail($sformatf("response with status %0d carries data %h", status, data[i]));
  endtask

  // Commands for this node
  task automatic reg_write(logic [7:0] address, logic [31:0] value, logic [6:0] hop = 0);
    logic [7:0] bytes [$];
    write_packet(bytes, hop, REG_WRITE, address, value);
    send_packet(bytes);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    logic [7:0] bytes [$];
    logic [7:0] status;
    bit ok;
    command(bytes, 0, REG_READ, address);
    send_packet(bytes);
    get_response(REG_READ, address, 4, status, bytes, ok);
    value = 'x;
    if (ok) begin
      if (status !== 0)
        fail($sformatf("REG_READ %0d answered with status %0d", address, status));
      value = {bytes[3], bytes[2], bytes[1], bytes[0]};
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %0d reads %h, expected %h %s", address, value, expected, what));
  endtask

  task automatic coef_write(logic [5:0] word, logic [255:0] value);
    logic [7:0] bytes [$];
    coef_packet(bytes, 0, {2'b00, word}, value);
    send_packet(bytes);
  endtask

  task automatic coef_read(logic [5:0] word, output logic [255:0] value, output logic [7:0] status);
    logic [7:0] bytes [$];
    bit ok;
    command(bytes, 0, COEF_READ, {2'b00, word});
    send_packet(bytes);
    get_response(COEF_READ, {2'b00, word}, 32, status, bytes, ok);
    value = 'x;
    if (ok)
      foreach (bytes[i])
        value[8*i +: 8] = bytes[i];
  endtask

  task automatic stitch_write(logic [5:0] address, logic [31:0] value);
    logic [7:0] bytes [$];
    write_packet(bytes, 0, STITCH_WRITE, {2'b00, address}, value);
    send_packet(bytes);
  endtask

  task automatic stitch_read(logic [5:0] address, output logic [31:0] value);
    logic [7:0] bytes [$];
    logic [7:0] status;
    bit ok;
    command(bytes, 0, STITCH_READ, {2'b00, address});
    send_packet(bytes);
    get_response(STITCH_READ, {2'b00, address}, 4, status, bytes, ok);
    value = 'x;
    if (ok) begin
      if (status !== 0)
        fail($sformatf("STITCH_READ %0d answered with status %0d", address, status));
      value = {bytes[3], bytes[2], bytes[1], bytes[0]};
    end
  endtask

  // Nothing may arrive on ring_out for a while
  task automatic expect_quiet(int cycles, string what);
    repeat (cycles)
      @(negedge clk_ring);
    if (received.size() != 0) begin
      fail($sformatf("%s: %0d unexpected flits on ring_out, first %h", what, received.size(), received[0]));
      received.delete();
    end
  endtask

endmodule
