// Coefficient memory. While running it reads word 8*bank + position on every
// edge, one position ahead of the multipliers; while stopped it serves the
// configuration's single-word reads and writes. Every read lands in one word
// register, which feeds both the multipliers and the read-back port.
module coef_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         running,
  input  logic         boundary,
  input  logic [2:0]   frame_position,
  input  logic [2:0]   bank,
  input  logic         coef_request,
  input  logic         coef_write,
  input  logic [5:0]   coef_address,
  input  logic [255:0] coef_write_data,
  output logic         coef_read_valid,
  output logic [255:0] word,
  output logic         word_valid,
  output logic [2:0]   word_position
);

  // bank of the current frame
  logic [2:0] bank_latched;
  logic [2:0] read_bank;

  always_ff @(posedge clk) begin
    if (boundary)
      bank_latched <= bank;
  end

  // Position 0 is read on the boundary edge itself, before the latch holds
  // the new bank.
  assign read_bank = boundary ? bank : bank_latched;

  // memory port
  logic         access;
  logic [5:0]   address;
  logic [255:0] read_data;

  assign access = running || coef_request;
  assign address = coef_request ? coef_address : {read_bank, frame_position};

  ram_64x256 u_coef (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (access),
    .write      (coef_request && coef_write),
    .address    (address),
    .write_data (coef_write_data),
    .read_data  (read_data)
  );

  // read tracking
  logic       read_taken;
  logic       run_read_taken;
  logic       ring_read_taken;
  logic [2:0] read_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= 1'b0;
      run_read_taken <= 1'b0;
      ring_read_taken <= 1'b0;
      coef_read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_taken <= access && !(coef_request && coef_write);
      run_read_taken <= running && !coef_request;
      ring_read_taken <= coef_request && !coef_write;
      coef_read_valid <= ring_read_taken;
      word_valid <= run_read_taken;
    end
  end

  always_ff @(posedge clk) begin
    read_position <= frame_position;
  end

  // word register
  logic word_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_taken),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
    word_position <= read_position;
  end

endmodule
