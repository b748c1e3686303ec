// Two-stage synchronizer whose first stage may resolve a cycle late
module synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Default of +sync_late_paths, the handshake's four synchronizers
  localparam string HANDSHAKE_PATHS =
    "*.u_config_ring.u_smp_reset_sync,*.u_config_ring.u_answer_sync,*.u_config_sync.u_clear_sync,*.u_config_sync.u_request_sync";

  logic stage1;
  logic stage2;

  bit          chosen;
  bit          held;
  int unsigned percent = 50;
  int unsigned state;
  int unsigned late_count;
  int unsigned seed = 1;
  int unsigned hash = 32'h811c9dc5;
  string       patterns = HANDSHAKE_PATHS;
  string       path;

  function automatic bit glob_match(string pattern, string text);
    int p = 0;
    int t = 0;
    int star = -1;
    int mark = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && pattern[p] != "*" && pattern[p] == text[t]) begin
        p++;
        t++;
      end else if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        mark = t;
        p++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        t = mark;
      end else begin
        return 0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*")
      p++;
    return p == pattern.len();
  endfunction

  function automatic bit any_match(string patterns, string text);
    int start = 0;
    for (int i = 0; i <= patterns.len(); i++)
      if (i == patterns.len() || patterns[i] == ",") begin
        if (i > start && glob_match(patterns.substr(start, i - 1), text))
          return 1;
        start = i + 1;
      end
    return 0;
  endfunction

  // xorshift32
  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // No declarations in this block, or %m names it as well
  initial begin
    path = $sformatf("%m");
    void'($value$plusargs("sync_late_paths=%s", patterns));
    void'($value$plusargs("sync_late_seed=%d", seed));
    void'($value$plusargs("sync_late_percent=%d", percent));
    chosen = any_match(patterns, path);

    // seed from an FNV-1a hash of the path
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ int'(path[i])) * 32'h01000193;
    state = hash ^ (seed * 32'h9e3779b9);
    if (state == 0)
      state = 32'h1;
    if (chosen)
      $display("synchronizer %s: first stage resolves late in %0d%% of changes, seed %0d", path, percent, seed);
  end

  // A first flop that samples a changing input can settle to the old value,
  // and it then takes the new one at the next edge whatever the draw.
  // Each late resolution prints the count so far, since a count printed at
  // the end would follow the bench's verdict, which must be the last line.
  always_ff @(posedge clk) begin
    if (chosen && !held && d != stage1) begin
      state = next_state(state);
      if (state % 100 < percent) begin
        held <= 1'b1;
        late_count = late_count + 1;
        $display("synchronizer %s: late resolution %0d at %0.3f ns", path, late_count, $realtime);
      end else begin
        stage1 <= d;
      end
    end else begin
      held <= 1'b0;
      stage1 <= d;
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
