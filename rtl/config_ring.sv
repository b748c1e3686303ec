// Node of the configuration ring. Incoming flits pass a two-entry buffer and
// are either forwarded, with the hop count of a command reduced by one, or
// collected into a command for this node. A complete command is handed to
// the sample domain by a toggle handshake, its data held in the staging
// register until the answer comes back. Read answers are loaded into the same
// register and sent out as a response packet between two forwarded packets.
module config_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         smp_reset,
  input  logic         scan_en,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_first,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_first,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,

  output logic         request_toggle,
  output logic         handshake_clear,
  output logic [2:0]   command_operation,
  output logic [7:0]   command_address,
  output logic [255:0] command_data,
  input  logic         answer_toggle,
  input  logic [1:0]   answer_status,
  input  logic [255:0] answer_data
);

  localparam logic [7:0] OPCODE_REG_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_REG_READ = 8'h02;
  localparam logic [7:0] OPCODE_COEF_WRITE = 8'h03;
  localparam logic [7:0] OPCODE_COEF_READ = 8'h04;
  localparam logic [7:0] OPCODE_STITCH_WRITE = 8'h05;
  localparam logic [7:0] OPCODE_STITCH_READ = 8'h06;

  localparam logic [1:0] STATUS_UNKNOWN = 2'd3;

  // An unknown opcode gives no length, so such a command is forwarded up to
  // the next first flit.
  function automatic logic [5:0] command_length(input logic [7:0] opcode, input logic forwarded);
    case (opcode)
      OPCODE_REG_WRITE: command_length = 6'd7;
      OPCODE_REG_READ: command_length = 6'd3;
      OPCODE_COEF_WRITE: command_length = 6'd35;
      OPCODE_COEF_READ: command_length = 6'd3;
      OPCODE_STITCH_WRITE: command_length = 6'd7;
      OPCODE_STITCH_READ: command_length = 6'd3;
      default: command_length = forwarded ? 6'd0 : 6'd3;
    endcase
  endfunction

  function automatic logic [5:0] response_length(input logic [1:0] status, input logic [7:0] opcode);
    if (status == STATUS_UNKNOWN)
      response_length = 6'd4;
    else if (opcode == OPCODE_COEF_READ)
      response_length = 6'd36;
    else
      response_length = 6'd8;
  endfunction

  // other domain
  logic smp_reset_seen;
  logic answer_seen;

  synchronizer u_smp_reset_sync (
    .clk (clk),
    .d   (smp_reset),
    .q   (smp_reset_seen)
  );

  synchronizer u_answer_sync (
    .clk (clk),
    .d   (answer_toggle),
    .q   (answer_seen)
  );

  // input buffer
  logic [8:0] buffer [2];
  logic [1:0] buffer_count;
  logic buffer_head;
  logic buffer_tail;
  logic ready;
  logic push;
  logic pop;
  logic head_valid;
  logic head_first;
  logic [7:0] head_data;

  assign ring_in_ready = ready && !reset;
  assign push = ring_in_valid && ring_in_ready;
  assign head_valid = buffer_count != 2'd0;
  assign head_first = buffer[buffer_head][8];
  assign head_data = buffer[buffer_head][7:0];

  always_ff @(posedge clk) begin
    if (push)
      buffer[buffer_tail] <= {ring_in_first, ring_in_data};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (push)
        buffer_tail <= ~buffer_tail;
      if (pop)
        buffer_head <= ~buffer_head;
      ready <= buffer_count + 2'(push) - 2'(pop) < 2'd2;
    end
  end

  // packet state
  typedef enum logic [1:0] {
    CLOSED,
    FORWARD,
    COMMAND
  } packet_t;

  packet_t packet;
  logic [5:0] packet_index;
  logic [5:0] packet_length;
  logic packet_response;
  logic packet_unknown;

  // command engine
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_TOGGLE,
    ENGINE_WAIT,
    ENGINE_RESPOND
  } engine_t;

  engine_t engine;
  logic engine_free;
  logic [7:0] command_opcode;
  logic [1:0] response_status;
  logic [5:0] response_index;
  logic [5:0] response_size;
  logic sending;
  logic response_older;

  assign engine_free = engine == ENGINE_IDLE && request_toggle == answer_seen;

  // output register
  logic output_free;
  logic forward_flit;
  logic response_flit;
  logic [7:0] forward_data;

  assign output_free = !ring_out_valid || ring_out_ready;

  // head decode
  logic head_forwards;
  logic head_command;
  logic head_last;
  logic waiting_response;
  logic forward_blocked;

  assign head_forwards = head_valid && head_first && (head_data[7] || head_data[6:0] != 7'd0);
  assign head_command = head_valid && head_first && !head_forwards;
  assign head_last = packet_length != 6'd0 && packet_index == packet_length - 6'd1;
  assign waiting_response = engine == ENGINE_RESPOND && !sending;
  assign forward_blocked = sending || (waiting_response && response_older);
  assign forward_data = (head_first && !head_data[7]) ? {1'b0, head_data[6:0] - 7'd1} : head_data;

  always_comb begin
    pop = 1'b0;
    forward_flit = 1'b0;
    if (head_valid) begin
      if (head_forwards) begin
        if (!forward_blocked && output_free) begin
          pop = 1'b1;
          forward_flit = 1'b1;
        end
      end else if (head_command) begin
        pop = engine_free;
      end else if (packet == FORWARD) begin
        if (output_free) begin
          pop = 1'b1;
          forward_flit = 1'b1;
        end
      end else begin
        pop = 1'b1;
      end
    end
  end

  // A first flit that has to wait still ends the packet before it. A packet
  // cut short is then closed at once and a waiting response can go out.
  always_ff @(posedge clk) begin
    if (reset) begin
      packet <= CLOSED;
      packet_index <= 6'd0;
      packet_length <= 6'd63;
    end else if (head_valid && head_first) begin
      packet <= CLOSED;
      if (pop) begin
        packet <= head_forwards ? FORWARD : COMMAND;
        packet_index <= 6'd1;
        packet_length <= 6'd63;
      end
    end else if (pop && packet != CLOSED) begin
      if (packet_index != 6'd63)
        packet_index <= packet_index + 6'd1;
      if (head_last)
        packet <= CLOSED;
      if (packet_index == 6'd1 && !packet_response)
        packet_length <= command_length(head_data, packet == FORWARD);
      if (packet_index == 6'd2 && packet_response)
        packet_length <= packet_unknown ? 6'd4 : response_length(2'd0, head_data);
    end
  end

  // forwarded responses take their length from the status and opcode flits
  always_ff @(posedge clk) begin
    if (pop && head_first)
      packet_response <= head_data[7];
    if (pop && !head_first && packet_index == 6'd1)
      packet_unknown <= head_data == 8'h03;
  end

  // command collection
  logic command_done;
  logic staging_clk;
  logic staging_shift;
  logic command_shift;
  logic staging_load;
  logic [255:0] staging;

  assign command_done = pop && !head_first && packet == COMMAND && head_last;
  assign command_shift = pop && !head_first && packet == COMMAND && packet_index >= 6'd3;
  assign staging_shift = command_shift || (response_flit && response_index >= 6'd4);
  assign staging_load = engine == ENGINE_WAIT && request_toggle == answer_seen;

  always_ff @(posedge clk) begin
    if (pop && !head_first && packet == COMMAND) begin
      if (packet_index == 6'd1)
        command_opcode <= head_data;
      if (packet_index == 6'd2)
        command_address <= head_data;
    end
  end

  clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (staging_shift || staging_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  // Data flits enter at the top and shift down, so a 4-byte value ends in
  // bits 255:224 and a coefficient word fills the whole register. A response
  // leaves from the bottom byte.
  // The staging register keeps its own enables because the gate opens in
  // reset and the register must hold through a ring reset while a transfer is
  // in flight.
  always_ff @(posedge staging_clk) begin
    if (staging_load)
      staging <= answer_data;
    else if (response_flit && response_index >= 6'd4)
      staging <= {8'd0, staging[255:8]};
    else if (command_shift)
      staging <= {head_data, staging[255:8]};
  end

  assign command_data = staging;

  always_comb begin
    case (command_opcode)
      OPCODE_REG_WRITE: command_operation = 3'd1;
      OPCODE_REG_READ: command_operation = 3'd2;
      OPCODE_COEF_WRITE: command_operation = 3'd3;
      OPCODE_COEF_READ: command_operation = 3'd4;
      OPCODE_STITCH_WRITE: command_operation = 3'd5;
      OPCODE_STITCH_READ: command_operation = 3'd6;
      default: command_operation = 3'd0;
    endcase
  end

  // engine
  logic answer_wanted;

  assign answer_wanted = command_opcode == OPCODE_REG_READ || command_opcode == OPCODE_COEF_READ
                         || command_opcode == OPCODE_STITCH_READ;

  // Handshake clear. This side alone decides when both domains are in reset,
  // and the sample side clears its answer toggle by following the decision
  // through its synchronizer. Our toggle falls one edge after the decision
  // goes out and the decision stays out one edge longer, so the sample side
  // sees it all the time the toggle it follows may differ from its own.
  logic both_in_reset;
  logic clear_decided;

  assign both_in_reset = reset && smp_reset_seen;

  always_ff @(posedge clk) begin
    clear_decided <= both_in_reset;
    handshake_clear <= both_in_reset || clear_decided;
  end

  always_ff @(posedge clk) begin
    if (clear_decided)
      request_toggle <= 1'b0;
    else if (!reset && engine == ENGINE_TOGGLE)
      request_toggle <= ~request_toggle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine <= ENGINE_IDLE;
      response_status <= 2'd0;
    end else begin
      case (engine)
        ENGINE_IDLE: begin
          if (command_done) begin
            if (command_operation == 3'd0) begin
              engine <= ENGINE_RESPOND;
              response_status <= STATUS_UNKNOWN;
            end else begin
              engine <= ENGINE_TOGGLE;
            end
          end
        end
        ENGINE_TOGGLE: begin
          engine <= ENGINE_WAIT;
        end
        ENGINE_WAIT: begin
          if (request_toggle == answer_seen) begin
            engine <= answer_wanted ? ENGINE_RESPOND : ENGINE_IDLE;
            response_status <= answer_status;
          end
        end
        ENGINE_RESPOND: begin
          if (response_flit && response_index == response_size - 6'd1)
            engine <= ENGINE_IDLE;
        end
        default: engine <= ENGINE_IDLE;
      endcase
    end
  end

  // response
  logic response_start;

  assign response_size = response_length(response_status, command_opcode);
  assign response_start = waiting_response && packet != FORWARD
                          && !(head_forwards && !response_older) && output_free;
  assign response_flit = response_start || (sending && output_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      response_index <= 6'd0;
    end else if (response_flit) begin
      sending <= response_index != response_size - 6'd1;
      response_index <= (response_index == response_size - 6'd1) ? 6'd0 : response_index + 6'd1;
    end
  end

  // A response is older than a forwarded packet whose first flit was not
  // yet waiting when the response became ready. A waiting first flit that
  // leaves in the same cycle is already ahead of the response.
  always_ff @(posedge clk) begin
    if (reset)
      response_older <= 1'b0;
    else if (engine != ENGINE_RESPOND)
      response_older <= !head_forwards || forward_flit;
    else if (forward_flit && head_first)
      response_older <= 1'b1;
  end

  logic [7:0] response_data;

  always_comb begin
    case (response_index)
      6'd0: response_data = 8'h80;
      6'd1: response_data = {6'd0, response_status};
      6'd2: response_data = command_opcode;
      6'd3: response_data = command_address;
      default: response_data = (response_status == 2'd0) ? staging[7:0] : 8'd0;
    endcase
  end

  // output register
  logic output_valid;

  always_ff @(posedge clk) begin
    if (reset)
      output_valid <= 1'b0;
    else if (output_free)
      output_valid <= forward_flit || response_flit;
  end

  always_ff @(posedge clk) begin
    if (forward_flit)
      ring_out_data <= forward_data;
    else if (response_flit)
      ring_out_data <= response_data;
  end

  // first is a control output, so it is reset like valid
  always_ff @(posedge clk) begin
    if (reset)
      ring_out_first <= 1'b0;
    else if (forward_flit)
      ring_out_first <= head_first;
    else if (response_flit)
      ring_out_first <= response_index == 6'd0;
  end

  assign ring_out_valid = output_valid && !reset;

endmodule
