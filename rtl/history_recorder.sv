// Pre-trigger history of the last 128 frames. While armed, every channel
// reading is written to the memories as it arrives and the tracker word
// follows after the decision. A trigger starts the post-trigger count, after
// which the memories are frozen and read out oldest frame first into the
// history trace buffer, as fast as the buffer takes the words.
module history_recorder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        fab_reset,

  input  logic        arm,
  input  logic        trigger,
  input  logic        marker_trigger,
  input  logic [6:0]  post_trigger,

  input  logic        reading_valid,
  input  logic [2:0]  reading_channel,
  input  logic [6:0]  reading_frame,
  input  logic        reading_marker,
  input  logic        reading_pass,
  input  logic [15:0] reading_phase,
  input  logic [15:0] reading_difference,
  input  logic [19:1] reading_magnitude,

  input  logic        record_valid,
  input  logic [6:0]  record_frame,
  input  logic        record_marker,
  input  logic [2:0]  record_marker_position,
  input  logic [2:0]  record_channel,
  input  logic        record_settled,
  input  logic        record_timeout,
  input  logic [15:0] record_phase,
  input  logic [17:0] record_frequency,
  input  logic [19:11] record_magnitude,

  input  logic        history_space,
  output logic        history_write,
  output logic [63:0] history_word,

  output logic        armed,
  output logic        triggered,
  output logic        dumping,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    TRIGGERED,
    FREEZING,
    DUMPING
  } state_t;

  state_t state;
  logic [6:0] remaining;
  logic [6:0] last_frame;
  logic frame_recorded;
  logic [1:0] recorded_parity;
  logic [1:0] words_owed;

  // frame accounting at the first reading of each frame
  logic frame_start;
  logic records_now;
  logic marker_fires;

  assign frame_start = reading_valid && reading_channel == 3'd1;
  assign records_now = state == ARMED || state == TRIGGERED;
  assign marker_fires = state == ARMED && reading_marker && marker_trigger;

  // tracker word, written when the first memory is free
  logic tracker_pending;
  logic [6:0] tracker_frame;
  logic tracker_write;
  logic [63:0] tracker_word;

  // dump
  logic [9:0] dump_index;
  logic dump_issue;
  logic read_last_issued;
  logic [6:0] dump_slot;
  logic read_valid;
  logic read_last;
  logic [1:0] read_memory;
  logic dump_valid;
  logic dump_last;
  logic [62:0] dump_data;

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      remaining <= 7'd0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= ARMED;
            done <= 1'b0;
          end
        end
        ARMED: begin
          if (trigger) begin
            state <= (post_trigger == 7'd0) ? FREEZING : TRIGGERED;
            remaining <= post_trigger;
          end else if (frame_start && marker_fires) begin
            state <= (post_trigger == 7'd0) ? FREEZING : TRIGGERED;
            remaining <= post_trigger;
          end
        end
        TRIGGERED: begin
          if (frame_start) begin
            if (remaining == 7'd1)
              state <= FREEZING;
            remaining <= remaining - 7'd1;
          end
        end
        FREEZING: begin
          if (fab_reset)
            state <= IDLE;
          else if (words_owed == 2'd0 && !tracker_pending)
            state <= DUMPING;
        end
        DUMPING: begin
          if (fab_reset) begin
            state <= IDLE;
          end else if (dump_valid && dump_last) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign armed = state == ARMED || state == TRIGGERED;
  assign triggered = state == TRIGGERED;
  assign dumping = state == FREEZING || state == DUMPING;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_recorded <= 1'b0;
      recorded_parity <= 2'b00;
    end else if (frame_start) begin
      frame_recorded <= records_now;
      recorded_parity[reading_frame[0]] <= records_now;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start && records_now)
      last_frame <= reading_frame;
  end

  always_ff @(posedge clk) begin
    if (reset)
      words_owed <= 2'd0;
    else if (frame_start && records_now && !tracker_write)
      words_owed <= words_owed + 2'd1;
    else if (tracker_write && !(frame_start && records_now))
      words_owed <= words_owed - 2'd1;
  end

  // channel words
  logic word_clk;
  logic channel_write;
  logic [1:0] channel_memory;
  logic [7:0] channel_address;
  logic [63:0] channel_word;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (reading_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      channel_write <= 1'b0;
    else
      channel_write <= reading_valid && (frame_start ? records_now : frame_recorded);
  end

  always_ff @(posedge word_clk) begin
    channel_memory <= reading_channel[2:1];
    channel_address <= {reading_frame, reading_channel[0]};
    channel_word <= {2'b01, reading_channel, reading_frame, reading_pass, reading_phase,
                     reading_difference, reading_magnitude};
  end

  // tracker word
  assign tracker_write = tracker_pending && !(channel_write && channel_memory == 2'd0);
  assign tracker_word = {2'b01, 3'd0, record_frame, record_channel, record_settled,
                         record_timeout, record_marker, record_marker_position, record_phase,
                         record_frequency, record_magnitude};

  always_ff @(posedge clk) begin
    if (reset)
      tracker_pending <= 1'b0;
    else if (record_valid)
      tracker_pending <= recorded_parity[record_frame[0]];
    else if (tracker_write)
      tracker_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (record_valid)
      tracker_frame <= record_frame;
  end

  // dump reads, two cycles ahead of the buffer write
  assign dump_issue = state == DUMPING && !fab_reset && history_space && !read_last_issued;
  assign dump_slot = last_frame + 7'd1 + dump_index[9:3];

  always_ff @(posedge clk) begin
    if (reset || state != DUMPING) begin
      dump_index <= 10'd0;
      read_last_issued <= 1'b0;
    end else if (dump_issue) begin
      dump_index <= dump_index + 10'd1;
      read_last_issued <= dump_index == 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || fab_reset) begin
      read_valid <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      read_valid <= dump_issue;
      dump_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_issue) begin
      read_memory <= dump_index[2:1];
      read_last <= dump_index == 10'd1023;
    end
  end

  // memories
  logic [3:0] memory_enable;
  logic [3:0] memory_write;
  logic [7:0] memory_address [4];
  logic [63:0] memory_write_data [4];
  logic [63:0] memory_read_data [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      memory_enable[j] = 1'b0;
      memory_write[j] = 1'b1;
      memory_address[j] = channel_address;
      memory_write_data[j] = channel_word;
      if (channel_write && channel_memory == 2'(j))
        memory_enable[j] = 1'b1;
      if (j == 0 && tracker_write) begin
        memory_enable[j] = 1'b1;
        memory_address[j] = {tracker_frame, 1'b0};
        memory_write_data[j] = tracker_word;
      end
      if (dump_issue && dump_index[2:1] == 2'(j)) begin
        memory_enable[j] = 1'b1;
        memory_write[j] = 1'b0;
        memory_address[j] = {dump_slot, dump_index[0]};
      end
    end
  end

  ram_256x64 u_hist0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (memory_read_data[0])
  );

  ram_256x64 u_hist1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (memory_read_data[1])
  );

  ram_256x64 u_hist2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (memory_write_data[2]),
    .read_data  (memory_read_data[2])
  );

  ram_256x64 u_hist3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (memory_write_data[3]),
    .read_data  (memory_read_data[3])
  );

  // dump word register
  logic dump_clk;

  clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (read_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_data <= memory_read_data[read_memory][62:0];
    dump_last <= read_last;
  end

  // Bit 63 of a history word is always 0, so the buffer carries the dump's
  // last-word flag there and the output stage turns it into trc_tlast.
  assign history_write = dump_valid;
  assign history_word = {dump_last, dump_data};

endmodule
