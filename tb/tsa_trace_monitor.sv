// Trace port sink and scoreboard for the testbench
`timescale 1ns/1ps

module tsa_trace_monitor (
  input  logic        clk_smp,
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  longint      cycle,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam int MAX_LIVE = 16384;
  localparam int TABLE = 4096;
  localparam int LATENCY_LIMIT = 96;

  // Ready pattern
  real         quarter_ns = 0.208;
  int          ready_percent = 100;

  // Frame timing of the current epoch
  longint      frame0 = -1;
  int          taps = 8;

  // Which records may arrive
  bit          monitor_on = 0;
  bit          live_open = 0;
  longint      first_frame_min = 0;
  longint      first_frame_max = 0;
  longint      live_close_cycle = -1;
  bit          hist_open = 0;
  bit          hist_structure = 1;

  // Model comparison
  longint      case_start = -1;
  int          case_frames = 0;
  int          compare_frames = 0;
  int          compare_hist = 0;
  logic [63:0] expect_live [MAX_LIVE];
  logic [63:0] expect_hist [1024];

  // Results
  int          errors = 0;
  int          live_count = 0;
  int          hist_count = 0;
  int          dumps = 0;
  int          compared_live = 0;
  int          compared_hist = 0;
  int          handoffs = 0;
  int          dropped_records = 0;
  int          missing_frames = 0;
  longint      first_live_edge = -1;
  longint      last_live_edge = -1;
  int          latency = -1;
  int          max_latency = 0;
  int          clean_records = 0;
  longint      last_hist_edge = -1;
  int          waited_live = 0;
  longint      last_frame = -1;
  logic [63:0] last_live;
  longint      last_marker_frame = -1;
  int          settle_time = 0;
  longint      settled_frame = -1;
  longint      timeout_frame = -1;
  bit          settled_seen = 0;
  bit          timeout_seen = 0;

  // STATUS bit 11 as the live records give it
  bit          check_running = 0;
  bit          running_known = 1;
  bit          restarted = 0;
  bit          restarted_known = 1;
  longint      newest_marker = -1;

  // Held record across a sample-domain reset
  bit          held_pending = 0;
  logic [63:0] held_record;
  logic        held_last;

  // Fabric reset bookkeeping
  logic [7:0]  fab_reset_history = '1;
  bit          fresh_pending = 0;
  longint      fab_release_edge = -1;

  // AXI state at the previous sample point
  logic        pending = 0;
  logic [64:0] offered;

  // History dump state
  int          dump_index = 0;
  int          dump_frame = 0;
  longint      dump_base = 0;

  bit          ready_table [TABLE];
  longint      ready_edge [TABLE];
  longint      hist_offer_edge [TABLE];
  int          marker_position [TABLE];
  longint      marker_frame [TABLE];
  logic [63:0] live_table [TABLE];
  longint      live_table_frame [TABLE];

  // Stitching write that meets handoff reads of the same entry
  bit          stitch_on = 0;
  int          stitch_entry = 0;
  logic [27:0] stitch_old;
  logic [27:0] stitch_new;
  logic [27:0] stitch_table [64];
  realtime     edge_time [TABLE];
  real         period_ns = 0.833;
  realtime     write_time = -1;
  realtime     answer_time = -1;
  bit          stitch_switched = 0;
  int          new_uses = 0;
  logic [27:0] model_offset;
  int          meetings_old = 0;
  int          meetings_new = 0;
  int          meetings_either_old = 0;
  int          meetings_either_new = 0;
  int          offset_frames = 0;

  bit          debug = 0;

  initial begin
    debug = $test$plusargs("trace_debug");
    tready = 1;
    clear_tables();
    for (int i = 0; i < TABLE; i++) begin
      ready_edge[i] = -1;
      hist_offer_edge[i] = -1;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns ERROR trace: %s", $realtime, text);
  endfunction

  function automatic void clear_tables();
    for (int i = 0; i < TABLE; i++) begin
      marker_frame[i] = -1;
      live_table_frame[i] = -1;
    end
  endfunction

  // Frame numbering restarts with every sample-domain reset
  function automatic void new_epoch(longint first_edge);
    frame0 = first_edge;
    last_frame = -1;
    last_marker_frame = -1;
    settle_time = 0;
    settled_frame = -1;
    timeout_frame = -1;
    settled_seen = 0;
    timeout_seen = 0;
    check_running = 0;
    running_known = 1;
    restarted = 0;
    restarted_known = 1;
    newest_marker = -1;
    clear_tables();
  endfunction

  // COMMAND clear, called once it has acted and no marker frame is in flight
  function automatic void clear_restarted();
    restarted = 0;
    restarted_known = 1;
  endfunction

  // A marker was placed in a frame whose record has not been taken
  function automatic bit marker_unseen();
    return newest_marker > last_frame;
  endfunction

  // The last record taken shows a check that has neither settled nor timed out
  function automatic bit check_open();
    return running_known && check_running && last_frame >= 0 && !last_live[48] && !last_live[47];
  endfunction

  // SETTLE_TIME as the live records so far give it
  function automatic logic [31:0] settle_register();
    return {14'd0, last_live[47], last_live[48], 16'(settle_time)};
  endfunction

  function automatic void note_marker(longint frame, int position);
    int slot = int'(frame % TABLE);
    if (marker_frame[slot] != frame) begin
      marker_frame[slot] = frame;
      marker_position[slot] = position;
    end
    if (frame > newest_marker)
      newest_marker = frame;
  endfunction

  function automatic longint frame_at(longint at_edge);
    return (at_edge - frame0) >>> 3;
  endfunction

  // Live records are expected from the channelizer start onwards. The write
  // ends at the drive point after its last flit, and we allow four frames for
  // the crossing from the ring.
  function automatic void open_live(longint write_end);
    live_open = 1;
    live_close_cycle = -1;
    last_frame = -1;
    first_frame_min = frame_at(write_end + 7) + 2 * taps + 2;
    first_frame_max = first_frame_min + 4;
  endfunction

  function automatic void close_live(longint write_end);
    live_close_cycle = write_end + 64;
  endfunction

  // Called once a sample-domain reset has acted
  function automatic void smp_reset_seen();
    held_pending = pending;
    held_record = offered[63:0];
    held_last = offered[64];
    live_open = 0;
    hist_open = 0;
    dump_index = 0;
    case_start = -1;
    compare_frames = 0;
    compare_hist = 0;
  endfunction

  // tready at every clk_fab edge in a range, edges not yet seen counting as high
  function automatic bit ready_high(longint from_edge, longint to_edge);
    for (longint at_edge = from_edge; at_edge <= to_edge; at_edge++) begin
      int slot = int'(at_edge % TABLE);
      if (ready_edge[slot] == at_edge && !ready_table[slot])
        return 0;
    end
    return 1;
  endfunction

  // Ready driver
  always @(posedge clk_fab) begin
    #(quarter_ns);
    tready = ($urandom_range(99) < ready_percent);
  end

  // Sample half a clk_smp period before every clk_fab edge
  always @(negedge clk_smp) begin
    if (clk_fab == 1'b0)
      sample();
  end

  function automatic void sample();
    bit fab_in_reset;
    bit near_reset;
    longint at_edge = cycle + 1;

    fab_reset_history = {fab_reset_history[6:0], rst_fab_n === 1'b1};
    ready_table[int'(at_edge % TABLE)] = tready;
    ready_edge[int'(at_edge % TABLE)] = at_edge;
    if (!monitor_on)
      return;

    // fab_reset_history[k] is rst_fab_n at the edge k edges before the
    // coming one. The synchronizer puts the domain in reset two edges after
    // the input was sampled low, and takes it out two edges after it was
    // sampled high.
    fab_in_reset = !fab_reset_history[2];
    near_reset = fab_reset_history[6:0] != 7'h7f;
    if (!fab_reset_history[2] && fab_reset_history[3])
      fab_reset_seen();
    if (fab_reset_history[2] && !fab_reset_history[3]) begin
      fresh_pending = 1;
      fab_release_edge = at_edge;
    end

    if ($isunknown(tvalid))
      fail($sformatf("trc_tvalid is %b", tvalid));
    if (fab_in_reset && tvalid === 1'b1)
      fail("trc_tvalid high while the fabric domain is in reset");

    if (pending && !near_reset) begin
      if (tvalid !== 1'b1)
        fail($sformatf("trc_tvalid fell before record %h was taken", offered[63:0]));
      else if ({tlast, tdata} !== offered)
        fail($sformatf("record changed from %h to %h before it was taken", offered, {tlast, tdata}));
    end

    // History records offered afresh, for the order check at the live records
    if (tvalid === 1'b1 && !pending && tdata[63:62] === 2'd1)
      hist_offer_edge[int'(at_edge % TABLE)] = at_edge;

    if (tvalid === 1'b1 && tready)
      take({tlast, tdata}, at_edge);

    pending = (tvalid === 1'b1) && !tready;
    offered = {tlast, tdata};
  endfunction

  function automatic void fab_reset_seen();
    hist_open = 0;
    dump_index = 0;
  endfunction

  function automatic void take(logic [64:0] record, longint at_edge);
    if ($isunknown(record)) begin
      fail($sformatf("unknown bits in record %h (tlast %b)", record[63:0], record[64]));
      return;
    end
    if (held_pending) begin
      held_pending = 0;
      if (record === {held_last, held_record})
        return;
      fail($sformatf("record offered during the reset was %h, but %h was taken", held_record, record[63:0]));
    end
    case (record[63:62])
      2'd0: take_live(record[63:0], record[64], at_edge);
      2'd1: take_hist(record[63:0], record[64], at_edge);
      default: fail($sformatf("record of type %0d: %h", record[63:62], record[63:0]));
    endcase
  endfunction

  function automatic void take_live(logic [63:0] record, logic last, longint at_edge);
    int     sequence_number = record[61:56];
    bit     dropped = record[46];
    longint frame;
    longint latest;
    longint position0;
    int     record_latency;
    bit     clean;
    logic [63:0] expected;

    live_count++;
    if (first_live_edge < 0)
      first_live_edge = at_edge;
    if (last)
      fail($sformatf("trc_tlast high on live record %h", record));
    if (frame0 < 0 || !live_open) begin
      fail($sformatf("live record %h while the channelizer is stopped", record));
      return;
    end

    // Frame number from the sequence
    latest = frame_at(at_edge);
    frame = latest - ((latest - sequence_number) & 63);
    if (last_frame >= 0 && !dropped) begin
      if (sequence_number != ((last_frame + 1) & 63))
        fail($sformatf("sequence %0d follows %0d without the dropped flag", sequence_number, last_frame & 63));
      frame = last_frame + 1;
    end else if (last_frame >= 0) begin
      dropped_records++;
      if (frame <= last_frame + 1)
        fail($sformatf("dropped flag on frame %0d, which follows frame %0d", frame, last_frame));
      else
        missing_frames += int'(frame - last_frame - 1);
    end else begin
      if (dropped && !fresh_pending)
        fail($sformatf("dropped flag on the first record %h", record));
      if (frame < first_frame_min || frame > first_frame_max)
        fail($sformatf("first live record is frame %0d, expected %0d to %0d", frame, first_frame_min,
                       first_frame_max));
      if (debug)
        $display("first live record: frame %0d, %0d frames after the earliest", frame, frame - first_frame_min);
    end
    if (live_close_cycle >= 0 && frame0 + 8 * frame > live_close_cycle)
      fail($sformatf("live record of frame %0d after the channelizer was stopped", frame));

    // Latency
    position0 = frame0 + 8 * frame;
    record_latency = int'(at_edge - position0);
    if (record_latency > max_latency)
      max_latency = record_latency;
    if (latency < 0) begin
      if (ready_high(position0, at_edge)) begin
        latency = record_latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("record latency %0d cycles is above %0d", latency, LATENCY_LIMIT));
      end
    end else begin
      clean = (last_live_edge < 0 || last_live_edge <= position0 + latency - 8)
              && ready_high(last_live_edge < position0 ? position0 : last_live_edge + 1, position0 + latency);
      if (fresh_pending && record_latency != latency)
        fail($sformatf("first record after the fabric reset (frame %0d) has latency %0d, expected %0d", frame,
                       record_latency, latency));
      else if (clean && record_latency != latency)
        fail($sformatf("frame %0d: latency %0d with no backlog, expected %0d", frame, record_latency, latency));
      else if (record_latency < latency)
        fail($sformatf("frame %0d: latency %0d below the constant %0d", frame, record_latency, latency));
      if (clean && last_hist_edge == at_edge - 2)
        fail($sformatf("frame %0d: a history record was taken in the clk_fab cycle before the live record",
                       frame));
      if (clean)
        clean_records++;
      check_waiting(frame, position0 + latency, at_edge);
    end
    if (fresh_pending && !dropped && last_frame >= 0)
      fail("first record after the fabric reset does not carry the dropped flag");
    fresh_pending = 0;

    check_fields(record, frame);

    // Model comparison, the dropped flag aside
    if (case_start >= 0 && frame >= case_start && frame < case_start + compare_frames) begin
      expected = expect_live[int'(frame - case_start)];
      if (stitch_on)
        expected = stitch_expected(record, expected, frame, at_edge);
      if ((record & ~(64'd1 << 46)) !== (expected & ~(64'd1 << 46)))
        fail($sformatf("frame %0d (case frame %0d): record %h, expected %h", frame, frame - case_start, record,
                       expected));
      compared_live++;
    end

    live_table[int'(frame % TABLE)] = record;
    live_table_frame[int'(frame % TABLE)] = frame;
    last_frame = frame;
    last_live = record;
    last_live_edge = at_edge;
  endfunction

  // The write into the live buffer does not show at the ports. A record
  // must be there by the clk_fab edge before its due edge, so it counts as
  // waiting from that edge until it is taken, and no history record may be
  // offered afresh in between. Such an offer is first seen at the sample
  // before the due edge or later.
  function automatic void check_waiting(longint frame, longint due, longint at_edge);
    longint from = due > at_edge - TABLE + 1 ? due : at_edge - TABLE + 1;
    if (at_edge > due)
      waited_live++;
    for (longint at = from; at < at_edge; at++)
      if (hist_offer_edge[int'(at % TABLE)] == at)
        fail($sformatf("frame %0d: a history record was offered for edge %0d, while the live record due at %0d waited until %0d",
                       frame, at, due, at_edge));
  endfunction

  // A channel is held only while its own reading lies within 0.75 of a
  // channel spacing from its centre
  function automatic bit in_hold_window(logic [63:0] record);
    logic signed [17:0] difference = record[28:11] - {record[51:49], 15'd0};
    return difference >= -18'sd24576 && difference < 18'sd24576;
  endfunction

  // Rules that hold for any stimulus
  function automatic void check_fields(logic [63:0] record, longint frame);
    int     slot = int'(frame % TABLE);
    bit     marked = marker_frame[slot] == frame;
    logic [2:0] channel = record[51:49];
    logic [2:0] previous;

    if (record[55] !== marked || record[54:52] !== (marked ? marker_position[slot][2:0] : 3'd0))
      fail($sformatf("frame %0d: marker %b position %0d, expected %b %0d", frame, record[55], record[54:52],
                     marked, marked ? marker_position[slot] : 0));
    if (channel == 0 && record[44:11] !== 0)
      fail($sformatf("frame %0d: phase or frequency without a channel: %h", frame, record));
    if (record[45])
      handoffs++;
    if (debug && channel != last_live[51:49])
      $display("frame %0d: channel %0d, handoff flag %b, phase %h", frame, channel, record[45], record[44:29]);
    follow_restarts(frame, marked, record[46]);
    if (marked) begin
      last_marker_frame = frame;
      settle_time = 0;
      settled_frame = -1;
      timeout_frame = -1;
    end

    // Flags of the last record seen, so that a gap of lost records does not
    // move the time
    if (record[48] && (marked || !settled_seen) && last_marker_frame >= 0) begin
      settle_time = int'(frame - last_marker_frame > 65535 ? 65535 : frame - last_marker_frame);
      settled_frame = frame;
    end
    if (record[47] && (marked || !timeout_seen))
      timeout_frame = frame;
    settled_seen = record[48];
    timeout_seen = record[47];

    if (last_frame == frame - 1) begin
      previous = last_live[51:49];
      if (record[45] !== (previous != 0 && channel != 0 && previous != channel))
        fail($sformatf("frame %0d: handoff flag %b with channel %0d after %0d", frame, record[45], channel,
                       previous));
      if (!marked && last_live[48] && !record[48])
        fail($sformatf("frame %0d: settled cleared without a marker", frame));
      if (!marked && last_live[47] && !record[47])
        fail($sformatf("frame %0d: timeout cleared without a marker", frame));
      if (channel != 0 && channel == previous && !in_hold_window(record))
        fail($sformatf("frame %0d: channel %0d held with frequency %h, outside its hold window", frame, channel,
                       record[28:11]));
    end
  endfunction

  // A marker sets STATUS bit 11 when it restarts a check that had neither
  // settled nor timed out in the frame before. A check runs from a marker
  // until rst_smp_n or the channelizer restarts, which it does in the frame
  // of the first record after a start. Frames before that record start no
  // check. Markers in frames whose records were lost make the flag unknown
  // until the next clear, unless it is already set, and lost records hide
  // the flags. A first record with the dropped flag may follow lost records
  // of the frames since the start.
  function automatic void follow_restarts(longint frame, bit marked, bit dropped);
    longint from;
    bit     hidden = 0;
    bit     open_before = 0;
    bit     open_known;

    if (last_frame < 0) begin
      check_running = 0;
      running_known = 1;
      from = dropped ? frame - 2 * taps - 2 : frame;
    end else begin
      from = last_frame + 1;
    end
    for (longint earlier = from; earlier < frame; earlier++)
      if (earlier >= 0 && marker_frame[int'(earlier % TABLE)] == earlier)
        hidden = 1;

    if (last_frame >= 0 && frame == last_frame + 1) begin
      open_before = check_running && !last_live[48] && !last_live[47];
      open_known = running_known;
    end else begin
      open_known = !hidden && !check_running && running_known;
    end

    if (hidden) begin
      if (!restarted)
        restarted_known = 0;
      check_running = 1;
      running_known = last_frame >= 0;
    end

    if (marked) begin
      if (!open_known && !restarted)
        restarted_known = 0;
      if (open_known && open_before)
        restarted = 1;
      check_running = 1;
      running_known = 1;
    end
  endfunction

  function automatic void take_hist(logic [63:0] record, logic last, longint at_edge);
    int     word = record[61:59];
    int     frame_field = record[58:52];
    longint frame;
    int     slot;
    logic [63:0] live;

    hist_count++;
    last_hist_edge = at_edge;
    if (!hist_open) begin
      fail($sformatf("history record %h with no dump expected", record));
      return;
    end
    if (last !== (dump_index == 1023))
      fail($sformatf("trc_tlast %b on history record %0d of a dump", last, dump_index));

    if (dumps < compare_hist) begin
      if (record !== expect_hist[dump_index])
        fail($sformatf("history record %0d is %h, expected %h", dump_index, record, expect_hist[dump_index]));
      compared_hist++;
    end

    if (hist_structure) begin
      if (dump_index == 0) begin
        dump_frame = frame_field;
        frame = frame_at(at_edge) - 128;
        dump_base = frame - ((frame - frame_field) & 127);
      end
      if (word != dump_index % 8 || frame_field != (dump_frame + dump_index / 8) % 128)
        fail($sformatf("history record %0d has word %0d of frame %0d", dump_index, word, frame_field));

      // Cross-check with the live record of the same frame
      frame = dump_base + dump_index / 8;
      slot = int'(frame % TABLE);
      live = live_table[slot];
      if (live_table_frame[slot] == frame) begin
        if (word == 0) begin
          if (record[51:27] !== {live[51:47], live[55:52], live[44:29]} || record[26:9] !== live[28:11]
              || record[8:0] !== live[10:2])
            fail($sformatf("tracker word %h disagrees with live record %h of frame %0d", record, live, frame));
        end else if (word == live[51:49]) begin
          if (record[18:8] !== live[10:0]
              || live[28:11] !== 18'(word * 32768 + 32'(signed'(record[34:19]))))
            fail($sformatf("channel word %h disagrees with live record %h of frame %0d", record, live, frame));
        end
      end
    end

    dump_index++;
    if (dump_index == 1024) begin
      dump_index = 0;
      dumps++;
    end
  endfunction

  // The model's records hold the old entry. We follow the model's offset from
  // its records and the case table, recover the bandpass phase of each frame
  // and put back the phase that the entries in use give.
  function automatic logic [15:0] rounded(logic [27:0] offset);
    logic [27:0] sum = offset + 28'h800;
    return sum[27:12];
  endfunction

  function automatic void stitch_start(int entry, logic [27:0] old_value, logic [27:0] new_value);
    stitch_on = 1;
    stitch_entry = entry;
    stitch_old = old_value;
    stitch_new = new_value;
    write_time = -1;
    answer_time = -1;
    stitch_switched = 0;
    new_uses = 0;
    model_offset = 0;
  endfunction

  function automatic logic [63:0] stitch_expected(logic [63:0] record, logic [63:0] expected, longint frame,
                                                  longint at_edge);
    int          index = int'(frame - case_start);
    logic [2:0]  channel = expected[51:49];
    logic [2:0]  previous = index > 0 ? expect_live[index - 1][51:49] : 3'd0;
    logic [15:0] bandpass;
    logic [15:0] phase_old;
    logic [15:0] phase_new;
    realtime     taken_at = edge_time[int'((at_edge - 1) % TABLE)] + period_ns;
    realtime     starts_at = edge_time[int'((frame0 + 8 * frame) % TABLE)];
    bit          must_old;
    bit          must_new;
    logic [27:0] change = stitch_new - stitch_old;
    string       due;

    if (channel == 0)
      return expected;
    if (previous == 0) begin
      model_offset = 0;
      new_uses = 0;
    end else if (expected[45]) begin
      model_offset += stitch_table[8 * previous + channel];
    end
    bandpass = expected[44:29] - rounded(model_offset);

    if (expected[45] && 8 * previous + channel == stitch_entry) begin
      must_old = write_time < 0 || taken_at < write_time;
      must_new = stitch_switched || (answer_time >= 0 && starts_at > answer_time);
      phase_old = bandpass + rounded(model_offset + 28'(new_uses) * change);
      phase_new = bandpass + rounded(model_offset + 28'(new_uses + 1) * change);
      if (phase_old == phase_new)
        fail($sformatf("frame %0d: the old and the new entry give the same phase", frame));
      if (record[44:29] == phase_new && !must_old) begin
        new_uses++;
        if (must_new)
          meetings_new++;
        else
          meetings_either_new++;
        stitch_switched = 1;
      end else if (record[44:29] == phase_old && !must_new) begin
        if (must_old)
          meetings_old++;
        else
          meetings_either_old++;
      end else begin
        due = must_old ? "old" : must_new ? "new" : "either";
        fail($sformatf("frame %0d: handoff through entry %0d gives phase %h, old entry %h, new entry %h, %s due",
                       frame, stitch_entry, record[44:29], phase_old, phase_new, due));
      end
    end
    if (new_uses > 0)
      offset_frames++;
    expected[44:29] = bandpass + rounded(model_offset + 28'(new_uses) * change);
    return expected;
  endfunction

  task automatic load_expected(string directory, int frames, int hist_records);
    if (frames > MAX_LIVE) begin
      fail($sformatf("case has %0d frames, the testbench holds %0d", frames, MAX_LIVE));
      frames = MAX_LIVE;
    end
    case_frames = frames;
    if (frames > 0)
      $readmemh({directory, "/live.hex"}, expect_live, 0, frames - 1);
    if (hist_records > 0)
      $readmemh({directory, "/hist.hex"}, expect_hist, 0, 1023);
  endtask

endmodule
