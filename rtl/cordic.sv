// Vectoring CORDIC for one channel per cycle, giving the magnitude
// floor(x14/8) and the phase z14 after a pre-rotation stage and seven stages
// of two iterations. The (-1)^km sign of odd channels is applied here rather
// than in the DFT. A negated bin has the same |X|, so only the pre-rotation
// choice and the sign of y change and no negator is needed.
module cordic (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_channel,
  input  logic [19:0] in_real,
  input  logic [19:0] in_imag,
  input  logic        in_negate,
  output logic        out_valid,
  output logic [2:0]  out_channel,
  output logic [19:0] magnitude,
  output logic [15:0] phase
);

  localparam int STAGES = 8;

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic [15:0]        z;
  } vector_t;

  function automatic logic [15:0] angle(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t r;
    if (!v.y[23]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + angle(i);
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - angle(i);
    end
    return r;
  endfunction

  vector_t    state [STAGES];
  logic       valid [STAGES];
  logic [2:0] channel [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++)
        valid[s] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++)
        valid[s] <= valid[s-1];
    end
  end

  // pre-rotation
  logic signed [19:0] real_value;
  logic signed [19:0] imag_value;
  logic               keep;
  logic signed [23:0] real_size;
  logic signed [23:0] imag_scaled;
  vector_t            entry;

  assign real_value = in_real;
  assign imag_value = in_imag;
  assign keep = in_negate ? (real_value <= 0) : (real_value >= 0);
  assign real_size = real_value[19] ? -24'(real_value) : 24'(real_value);
  assign imag_scaled = 24'(imag_value) <<< 2;
  assign entry.x = real_size <<< 2;
  assign entry.y = (keep == in_negate) ? -imag_scaled : imag_scaled;
  assign entry.z = keep ? 16'h0000 : 16'h8000;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic       stage_clk;
    logic       enable;
    vector_t    next;
    logic [2:0] next_channel;
    vector_t    state_q;
    logic [2:0] channel_q;

    if (s == 0) begin : g_entry
      assign enable = in_valid;
      assign next = entry;
      assign next_channel = in_channel;
    end else begin : g_rotate
      assign enable = valid[s-1];
      assign next = rotate(rotate(state[s-1], 2*s - 2), 2*s - 1);
      assign next_channel = channel[s-1];
    end

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      state_q <= next;
      channel_q <= next_channel;
    end

    assign state[s] = state_q;
    assign channel[s] = channel_q;
  end

  assign out_valid = valid[STAGES-1];
  assign out_channel = channel[STAGES-1];
  assign magnitude = state[STAGES-1].x[22:3];
  assign phase = state[STAGES-1].z;

endmodule
