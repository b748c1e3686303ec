// Vectoring CORDIC for one channel per cycle, giving the magnitude
// floor(x14/8) and the phase z14 after a pre-rotation stage and eight
// iteration stages. The (-1)^km sign of odd channels is applied here rather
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

  localparam int STAGES = 9;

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

  // Iterations 4 and 5 get a stage each and the other stages two. The stage
  // that held both had the least setup slack with clk_smp at 750 ps.
  function automatic int first_iteration(input int s);
    case (s)
      1:       return 0;
      2:       return 2;
      3:       return 4;
      4:       return 5;
      5:       return 6;
      6:       return 8;
      7:       return 10;
      8:       return 12;
      default: return 14;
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

  vector_t    state [1:STAGES-1];
  logic       valid [STAGES];
  logic [2:0] channel [1:STAGES-1];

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
  logic               entry_clk;
  logic signed [19:0] real_value;
  logic signed [19:0] imag_value;
  logic               keep;
  logic [19:0]        entry_size;
  logic signed [20:0] entry_imag;
  logic               entry_half_turn;
  logic [2:0]         entry_channel;
  vector_t            entry;

  assign real_value = in_real;
  assign imag_value = in_imag;
  assign keep = in_negate ? (real_value <= 0) : (real_value >= 0);

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_size <= real_value[19] ? 20'(-real_value) : real_value;
    entry_imag <= (keep == in_negate) ? -21'(imag_value) : 21'(imag_value);
    entry_half_turn <= !keep;
    entry_channel <= in_channel;
  end

  assign entry.x = 24'(entry_size) << 2;
  assign entry.y = 24'(entry_imag) <<< 2;
  assign entry.z = {entry_half_turn, 15'd0};

  // iterations
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    localparam int FIRST = first_iteration(s);

    logic       stage_clk;
    vector_t    previous;
    vector_t    next;
    logic [2:0] next_channel;
    vector_t    state_q;
    logic [2:0] channel_q;

    if (s == 1) begin : g_first
      assign previous = entry;
      assign next_channel = entry_channel;
    end else begin : g_later
      assign previous = state[s-1];
      assign next_channel = channel[s-1];
    end

    if (first_iteration(s + 1) - FIRST == 1) begin : g_single
      assign next = rotate(previous, FIRST);
    end else begin : g_double
      assign next = rotate(rotate(previous, FIRST), FIRST + 1);
    end

    clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (valid[s-1]),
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
