// CORDIC against the reference model's results (scripts/cordic_vectors.py)
`timescale 1ns/1ps

module cordic_unit_tb;

  // Nine registers from in_valid to out_valid: the pre-rotation and eight
  // iteration stages
  localparam int LATENCY = 9;
  localparam int DEPTH = 1 << 19;
  localparam int REPORTED = 10;

  typedef struct packed {
    logic [3:0]  gap;
    logic [3:0]  channel;
    logic [3:0]  negate;
    logic [19:0] real_part;
    logic [19:0] imag_part;
    logic [19:0] magnitude;
    logic [15:0] phase;
  } vector_t;

  logic        clk = 0;
  logic        reset = 1;
  logic        in_valid = 0;
  logic [2:0]  in_channel = 0;
  logic [19:0] in_real = 0;
  logic [19:0] in_imag = 0;
  logic        in_negate = 0;
  logic        out_valid;
  logic [2:0]  out_channel;
  logic [19:0] magnitude;
  logic [15:0] phase;

  cordic dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_channel  (in_channel),
    .in_real     (in_real),
    .in_imag     (in_imag),
    .in_negate   (in_negate),
    .out_valid   (out_valid),
    .out_channel (out_channel),
    .magnitude   (magnitude),
    .phase       (phase)
  );

  always #1 clk = !clk;

  // vectors
  logic [87:0] vectors [DEPTH];
  logic [31:0] info [1];
  int          count;
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/cordic_unit";
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/vectors.hex"}, vectors);
    count = int'(info[0]);
  end

  // output check
  // Inputs change and outputs are read on the falling edge. The CORDIC's
  // registers sit behind clock gates, and a simulator may let a gated edge
  // see inputs that the ungated edge has just changed.
  logic [LATENCY-1:0] sent = '0;
  int                 received = 0;
  int                 mismatches = 0;

  always @(posedge clk)
    sent <= reset ? '0 : {sent[LATENCY-2:0], in_valid};

  always @(negedge clk) begin
    vector_t want;
    if (!reset && out_valid !== sent[LATENCY-1]) begin
      if (mismatches < REPORTED)
        $display("cordic mismatch at %0t: out_valid %b, expected %b", $time, out_valid, sent[LATENCY-1]);
      mismatches++;
    end else if (!reset && out_valid) begin
      if (received >= count) begin
        if (mismatches < REPORTED)
          $display("cordic mismatch at %0t: output %0d beyond the %0d vectors", $time, received, count);
        mismatches++;
      end else begin
        want = vectors[received];
        if (out_channel !== want.channel[2:0] || magnitude !== want.magnitude || phase !== want.phase) begin
          if (mismatches < REPORTED)
            $display("cordic mismatch at vector %0d: real %0d imag %0d negate %0d, channel %0d magnitude %0d phase %0d, expected %0d %0d %0d",
                     received, $signed(want.real_part), $signed(want.imag_part), want.negate[0],
                     out_channel, magnitude, phase, want.channel[2:0], want.magnitude, want.phase);
          mismatches++;
        end
      end
      received++;
    end
  end

  // stimulus
  // Idle cycles carry random data, which the CORDIC must not take in.
  task automatic drive_idle();
    in_valid = 1'b0;
    in_channel = 3'($urandom);
    in_real = 20'($urandom);
    in_imag = 20'($urandom);
    in_negate = 1'($urandom);
  endtask

  initial begin
    vector_t next;
    repeat (4) @(negedge clk);
    if (count < 1 || count > DEPTH) begin
      $display("CORDIC UNIT FAIL: %0d vectors in %s/info.hex", count, folder);
      $error("no usable vector count");
      $finish;
    end
    reset = 1'b0;

    for (int n = 0; n < count; n++) begin
      next = vectors[n];
      for (int idle = 0; idle < int'(next.gap); idle++) begin
        @(negedge clk);
        drive_idle();
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_channel = next.channel[2:0];
      in_real = next.real_part;
      in_imag = next.imag_part;
      in_negate = next.negate[0];
    end
    @(negedge clk);
    drive_idle();
    repeat (LATENCY + 4) @(negedge clk);

    // result
    if (mismatches == 0 && received == count) begin
      $display("CORDIC UNIT PASS: %0d vectors, %0d outputs, 0 mismatches", count, received);
    end else begin
      $display("CORDIC UNIT FAIL: %0d vectors, %0d outputs, %0d mismatches", count, received, mismatches);
      $error("CORDIC results differ from the reference model");
    end
    $finish;
  end

endmodule
