// Sample-domain end of the configuration handshake, and the registers. A
// command from the ring is carried out once its request toggle arrives
// through the synchronizer, and the answer toggle goes back once any read
// data is held. We keep the settings from before the last write together
// with the number of the first frame that uses the new ones, so the frames
// still inside the channelizer are decided with the values they started with.
module config_sync (
  input  logic         clk,
  input  logic         reset,
  input  logic         handshake_clear,
  input  logic         scan_en,
  input  logic [2:0]   frame_position,

  input  logic         request_toggle,
  input  logic [2:0]   command_operation,
  input  logic [7:0]   command_address,
  input  logic [255:0] command_data,
  output logic         answer_toggle,
  output logic [1:0]   answer_status,
  output logic [255:0] answer_data,

  output logic         run,
  output logic [2:0]   bank,
  output logic [19:0]  threshold,
  input  logic         running,
  output logic         coef_request,
  output logic         coef_write,
  output logic [5:0]   coef_address,
  output logic [255:0] coef_write_data,
  input  logic         coef_read_valid,
  input  logic [255:0] coef_read_data,

  output logic         stitch_request,
  output logic         stitch_write,
  output logic [5:0]   stitch_address,
  output logic [27:0]  stitch_write_data,
  input  logic         stitch_grant,
  input  logic [27:0]  stitch_read_data,

  input  logic [6:0]   result_frame,
  output logic [19:0]  tracker_threshold,
  output logic [7:0]   tracker_ratio,
  output logic [17:0]  tracker_target,
  output logic [15:0]  tracker_window,
  output logic [7:0]   tracker_dwell,
  output logic [15:0]  tracker_timeout,
  output logic         history_marker_trigger,
  output logic [6:0]   history_post_trigger,

  output logic         history_trigger,
  output logic         history_arm,
  output logic         clear_drops,

  input  logic         history_armed,
  input  logic         history_triggered,
  input  logic         history_dumping,
  input  logic         history_done,
  input  logic         settled,
  input  logic         timed_out,
  input  logic [2:0]   tracked_channel,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  settle_time,
  input  logic         restarted_open
);

  // ID: the design in the high bytes, and the revision in the low byte from
  // one tie cell per bit (revision_tie), which a metal-only change can set
  localparam logic [23:0] DESIGN_CODE = 24'h545341;
  localparam logic [7:0] REVISION = 8'h08;

  logic [7:0] revision;

  revision_tie #(.REVISION(REVISION)) u_revision (
    .revision (revision)
  );

  localparam logic [2:0] OPERATION_REG_WRITE = 3'd1;
  localparam logic [2:0] OPERATION_REG_READ = 3'd2;
  localparam logic [2:0] OPERATION_COEF_WRITE = 3'd3;
  localparam logic [2:0] OPERATION_COEF_READ = 3'd4;
  localparam logic [2:0] OPERATION_STITCH_WRITE = 3'd5;
  localparam logic [2:0] OPERATION_STITCH_READ = 3'd6;

  localparam logic [7:0] REGISTER_ID = 8'd0;
  localparam logic [7:0] REGISTER_CONTROL = 8'd1;
  localparam logic [7:0] REGISTER_THRESHOLD = 8'd2;
  localparam logic [7:0] REGISTER_HANDOFF_RATIO = 8'd3;
  localparam logic [7:0] REGISTER_SETTLE_TARGET = 8'd4;
  localparam logic [7:0] REGISTER_SETTLE_WINDOW = 8'd5;
  localparam logic [7:0] REGISTER_SETTLE_DWELL = 8'd6;
  localparam logic [7:0] REGISTER_SETTLE_TIMEOUT = 8'd7;
  localparam logic [7:0] REGISTER_POST_TRIGGER = 8'd8;
  localparam logic [7:0] REGISTER_COMMAND = 8'd9;
  localparam logic [7:0] REGISTER_STATUS = 8'd10;
  localparam logic [7:0] REGISTER_DROP_COUNT = 8'd11;
  localparam logic [7:0] REGISTER_SETTLE_TIME = 8'd12;

  // other domain
  logic clear_seen;
  logic request_seen;

  synchronizer u_clear_sync (
    .clk (clk),
    .d   (handshake_clear),
    .q   (clear_seen)
  );

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // command execution
  typedef enum logic [1:0] {
    IDLE,
    COEF_WAIT,
    STITCH_WAIT,
    STITCH_READ
  } state_t;

  state_t state;
  logic captured;
  logic [2:0] operation;
  logic [7:0] address;
  logic [27:0] write_value;
  logic start;
  logic answer;
  logic refuse;
  logic coefficient_busy;
  logic [31:0] read_value;

  // The held command is copied into this domain before it is decoded, so the
  // paths from clk_ring end at these registers. While the ring side clears the
  // handshake the two toggles may differ for a while, so nothing is taken or
  // started then.
  always_ff @(posedge clk) begin
    if (reset || answer)
      captured <= 1'b0;
    else if (!clear_seen && request_seen != answer_toggle)
      captured <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!captured) begin
      operation <= command_operation;
      address <= command_address;
      write_value <= command_data[251:224];
    end
  end

  assign start = !reset && !clear_seen && state == IDLE && captured;
  assign coefficient_busy = run || running;
  assign refuse = start && coefficient_busy
                  && (operation == OPERATION_COEF_WRITE || operation == OPERATION_COEF_READ);

  assign coef_address = address[5:0];
  assign coef_write_data = command_data;
  assign stitch_address = address[5:0];
  assign stitch_write_data = write_value;
  assign stitch_write = operation == OPERATION_STITCH_WRITE;
  assign stitch_request = state == STITCH_WAIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      coef_request <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      coef_request <= 1'b0;
      case (state)
        IDLE: begin
          if (start && !refuse) begin
            case (operation)
              OPERATION_COEF_WRITE: begin
                coef_request <= 1'b1;
                coef_write <= 1'b1;
              end
              OPERATION_COEF_READ: begin
                coef_request <= 1'b1;
                coef_write <= 1'b0;
                state <= COEF_WAIT;
              end
              OPERATION_STITCH_WRITE,
              OPERATION_STITCH_READ: begin
                state <= STITCH_WAIT;
              end
              default: ;
            endcase
          end
        end
        COEF_WAIT: begin
          if (coef_read_valid)
            state <= IDLE;
        end
        STITCH_WAIT: begin
          if (stitch_grant)
            state <= stitch_write ? IDLE : STITCH_READ;
        end
        STITCH_READ: begin
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_comb begin
    answer = 1'b0;
    if (!reset) begin
      case (state)
        IDLE: answer = start && (refuse || !(operation == OPERATION_COEF_READ
                                             || operation == OPERATION_STITCH_WRITE
                                             || operation == OPERATION_STITCH_READ));
        COEF_WAIT: answer = coef_read_valid;
        STITCH_WAIT: answer = stitch_grant && stitch_write;
        STITCH_READ: answer = 1'b1;
        default: answer = 1'b0;
      endcase
    end
  end

  // The answer toggle is cleared only when the ring side clears the handshake.
  // A command that arrives during a sample-domain reset is carried out after it.
  always_ff @(posedge clk) begin
    if (clear_seen)
      answer_toggle <= 1'b0;
    else if (answer)
      answer_toggle <= request_seen;
  end

  // answer data, held until the next command
  logic answer_clk;
  logic capture;

  assign capture = !reset && ((start && (refuse || operation == OPERATION_REG_READ))
                              || (state == COEF_WAIT && coef_read_valid) || state == STITCH_READ);

  clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  // These keep their own enable because the gate opens in reset and the ring
  // side may still read them after a sample-domain reset.
  always_ff @(posedge answer_clk) begin
    if (capture) begin
      answer_status <= {1'b0, refuse};
      if (refuse)
        answer_data <= '0;
      else if (state == COEF_WAIT)
        answer_data <= coef_read_data;
      else if (state == STITCH_READ)
        answer_data <= {228'd0, stitch_read_data};
      else
        answer_data <= {224'd0, read_value};
    end
  end

  // registers
  logic marker_trigger;
  logic [7:0] handoff_ratio;
  logic [17:0] settle_target;
  logic [15:0] settle_window;
  logic [7:0] settle_dwell;
  logic [15:0] settle_timeout;
  logic [6:0] post_trigger;
  logic refused_sticky;
  logic restarted_sticky;
  logic register_write;

  assign register_write = start && operation == OPERATION_REG_WRITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      bank <= 3'd0;
      marker_trigger <= 1'b0;
      threshold <= 20'h00400;
      handoff_ratio <= 8'h40;
      settle_target <= 18'd0;
      settle_window <= 16'h0040;
      settle_dwell <= 8'd8;
      settle_timeout <= 16'h0400;
      post_trigger <= 7'h40;
    end else if (register_write) begin
      case (address)
        REGISTER_CONTROL: begin
          run <= write_value[0];
          bank <= write_value[3:1];
          marker_trigger <= write_value[4];
        end
        REGISTER_THRESHOLD: threshold <= write_value[19:0];
        REGISTER_HANDOFF_RATIO: handoff_ratio <= write_value[7:0];
        REGISTER_SETTLE_TARGET: settle_target <= write_value[17:0];
        REGISTER_SETTLE_WINDOW: settle_window <= write_value[15:0];
        REGISTER_SETTLE_DWELL: settle_dwell <= write_value[7:0];
        REGISTER_SETTLE_TIMEOUT: settle_timeout <= write_value[15:0];
        REGISTER_POST_TRIGGER: post_trigger <= write_value[6:0];
        default: ;
      endcase
    end
  end

  // COMMAND bits act once per write
  logic command_write;

  assign command_write = register_write && address == REGISTER_COMMAND;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_trigger <= 1'b0;
      history_arm <= 1'b0;
      clear_drops <= 1'b0;
    end else begin
      history_trigger <= command_write && write_value[0];
      history_arm <= command_write && write_value[1];
      clear_drops <= command_write && write_value[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      refused_sticky <= 1'b0;
    else if (refuse)
      refused_sticky <= 1'b1;
    else if (command_write && write_value[2])
      refused_sticky <= 1'b0;
  end

  // A restart is kept over a clear in the same cycle, so that none is lost
  always_ff @(posedge clk) begin
    if (reset)
      restarted_sticky <= 1'b0;
    else if (restarted_open)
      restarted_sticky <= 1'b1;
    else if (command_write && write_value[2])
      restarted_sticky <= 1'b0;
  end

  always_comb begin
    case (address)
      REGISTER_ID: read_value = {DESIGN_CODE, revision};
      REGISTER_CONTROL: read_value = {27'd0, marker_trigger, bank, run};
      REGISTER_THRESHOLD: read_value = {12'd0, threshold};
      REGISTER_HANDOFF_RATIO: read_value = {24'd0, handoff_ratio};
      REGISTER_SETTLE_TARGET: read_value = {14'd0, settle_target};
      REGISTER_SETTLE_WINDOW: read_value = {16'd0, settle_window};
      REGISTER_SETTLE_DWELL: read_value = {24'd0, settle_dwell};
      REGISTER_SETTLE_TIMEOUT: read_value = {16'd0, settle_timeout};
      REGISTER_POST_TRIGGER: read_value = {25'd0, post_trigger};
      REGISTER_STATUS: read_value = {20'd0, restarted_sticky, tracked_channel, timed_out, settled, history_done,
                                     history_dumping, history_triggered, history_armed,
                                     refused_sticky, running};
      REGISTER_DROP_COUNT: read_value = {16'd0, drop_count};
      REGISTER_SETTLE_TIME: read_value = {14'd0, timed_out, settled, settle_time};
      default: read_value = 32'd0;
    endcase
  end

  // frame number of the sample being captured
  logic [2:0] last_position;
  logic new_frame;
  logic [6:0] frame_number;

  assign new_frame = frame_position == 3'd0 && last_position == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_position <= 3'd0;
      frame_number <= 7'd0;
    end else begin
      last_position <= frame_position;
      if (new_frame)
        frame_number <= frame_number + 7'd1;
    end
  end

  // settings of earlier frames
  localparam int SETTINGS_WIDTH = 94;

  logic [SETTINGS_WIDTH-1:0] settings_now;
  logic [SETTINGS_WIDTH-1:0] settings_before;
  logic [6:0] change_frame;
  logic [2:0] change_age;
  logic settings_write;
  logic [SETTINGS_WIDTH-1:8] frame_settings;
  logic frame_before;

  assign settings_now = {threshold, handoff_ratio, settle_target, settle_window, settle_dwell,
                         settle_timeout, marker_trigger, post_trigger};
  assign settings_write = register_write && address >= REGISTER_CONTROL
                          && address <= REGISTER_POST_TRIGGER;

  // Ring commands are at least five frames apart, and seven frame starts
  // after a change no frame in flight uses the old values any more.
  always_ff @(posedge clk) begin
    if (reset) begin
      change_frame <= 7'd0;
      change_age <= 3'd7;
    end else if (settings_write) begin
      change_frame <= frame_number + 7'(new_frame) + 7'd1;
      change_age <= 3'd0;
    end else if (new_frame && change_age != 3'd7) begin
      change_age <= change_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      settings_before <= {20'h00400, 8'h40, 18'd0, 16'h0040, 8'd8, 16'h0400, 1'b0, 7'h40};
    else if (settings_write || (new_frame && change_age == 3'd6))
      settings_before <= settings_now;
  end

  // Frames before the change frame use the earlier values. The choice is
  // made a cycle ahead, from the channelizer's result, and lines up with the
  // tracker's input register. Every frame in flight at a write is earlier.
  always_ff @(posedge clk) begin
    if (reset || settings_write)
      frame_before <= 1'b1;
    else
      frame_before <= 7'(result_frame - change_frame) >= 7'd64;
  end

  assign frame_settings = frame_before ? settings_before[SETTINGS_WIDTH-1:8]
                                       : settings_now[SETTINGS_WIDTH-1:8];

  assign {tracker_threshold, tracker_ratio, tracker_target, tracker_window, tracker_dwell,
          tracker_timeout} = frame_settings;

  // The history's two settings get their own copy of the choice, so its
  // state logic starts from registers.
  always_ff @(posedge clk) begin
    if (reset)
      {history_marker_trigger, history_post_trigger} <= {1'b0, 7'h40};
    else if (!settings_write && 7'(result_frame - change_frame) >= 7'd64)
      {history_marker_trigger, history_post_trigger} <= settings_before[7:0];
    else
      {history_marker_trigger, history_post_trigger} <= settings_now[7:0];
  end

endmodule
