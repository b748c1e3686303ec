// Scan shift through every chain of a tsa netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_NS = 5.0;
  localparam int MIN_COMPARED = 32;

  logic        clk_scan = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [63:0] trc_tdata;
  wire         trc_tvalid;
  wire         trc_tlast;
  wire         ring_in_ready;
  wire  [7:0]  ring_out_data;
  wire         ring_out_first;
  wire         ring_out_valid;

  // Shift mode: one clock on all three ports, resets released, scan_en high
  tsa dut (
    .clk_smp        (clk_scan),
    .clk_fab        (clk_scan),
    .clk_ring       (clk_scan),
    .rst_smp_n      (1'b1),
    .rst_fab_n      (1'b1),
    .rst_ring_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_data       (12'd0),
    .smp_marker     (1'b0),
    .trc_tdata      (trc_tdata),
    .trc_tvalid     (trc_tvalid),
    .trc_tlast      (trc_tlast),
    .trc_tready     (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_first  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b0)
  );

  int unsigned shifts = 1024;
  int unsigned seed = 1;
  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  logic [7:0] pattern [];
  logic [7:0] response [];

  // One xorshift generator per chain, so that no two chains see the same bits
  int unsigned state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // The first delay at which the response repeats the pattern, true or
  // inverted, over at least MIN_COMPARED shifts
  function automatic void measure(int chain, output int delay, output int inverted);
    delay = -1;
    inverted = 0;
    for (int candidate = 1; candidate + MIN_COMPARED <= shifts && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit same = 1;
        for (int cycle = candidate; cycle < shifts && same; cycle++)
          same = response[cycle][chain] === (pattern[cycle - candidate][chain] ^ polarity[0]);
        if (same) begin
          delay = candidate;
          inverted = polarity;
        end
      end
    end
  endfunction

  initial begin
    automatic int failures = 0;

    void'($value$plusargs("shifts=%d", shifts));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      expected_length[chain] = -1;
      expected_inverted[chain] = -1;
      name = $sformatf("length%0d=%%d", chain);
      void'($value$plusargs(name, expected_length[chain]));
      name = $sformatf("inverted%0d=%%d", chain);
      void'($value$plusargs(name, expected_inverted[chain]));
      state[chain] = (32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (chain + 1)) | 1;
    end
    pattern = new[shifts];
    response = new[shifts];

    // Shift
    // Inputs change and outputs are sampled in the low phase, half a period
    // away from every rising edge.
    for (int cycle = 0; cycle < shifts; cycle++) begin
      response[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = next_bit(chain);
      scan_in = pattern[cycle];
      #(HALF_NS) clk_scan = 1;
      #(HALF_NS) clk_scan = 0;
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay, inverted;
      measure(chain, delay, inverted);
      $display("chain %0d: out after %0d shifts, inverted %0d", chain, delay, inverted);
      if (delay != expected_length[chain] || inverted != expected_inverted[chain]) begin
        $error("chain %0d: expected %0d shifts, inverted %0d", chain,
               expected_length[chain], expected_inverted[chain]);
        failures++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
