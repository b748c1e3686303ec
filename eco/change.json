{
  "module": "eco_change",
  "source": "eco/change.sv",
  "clock": {"port": "clk", "clock": "clk_smp"},
  "inputs": [
    {"port": "reset", "register": "u_reset_smp.u_sync.stage2", "inverted": true},
    {"port": "age_reaches_next", "next_state_of": "u_hop_tracker.age_reaches"},
    {"port": "step_5", "register": "u_hop_tracker.step[5]"},
    {"port": "step_6", "register": "u_hop_tracker.step[6]"},
    {"port": "frame_marker", "register": "u_hop_tracker.frame_marker"},
    {"port": "frame_restart", "register": "u_hop_tracker.frame_restart"},
    {"port": "checking", "register": "u_hop_tracker.checking"},
    {"port": "settled", "register": "u_hop_tracker.settled"},
    {"port": "timed_out", "register": "u_hop_tracker.timed_out"},
    {"port": "frame_timeout", "register": "u_hop_tracker.frame_timeout", "width": 16},
    {"port": "clear_drops_next", "next_state_of": "u_config_sync.clear_drops"},
    {"port": "captured", "register": "u_config_sync.captured"},
    {"port": "state", "register": "u_config_sync.state", "width": 2},
    {"port": "operation", "register": "u_config_sync.operation", "width": 3},
    {"port": "address", "register": "u_config_sync.address", "width": 8},
    {"port": "answer_11_next", "next_state_of": "u_config_sync.answer_data[11]"}
  ],
  "outputs": [
    {"port": "age_reaches_changed", "next_state_of": "u_hop_tracker.age_reaches"},
    {"port": "answer_11_changed", "next_state_of": "u_config_sync.answer_data[11]"}
  ],
  "registers": [
    {"name": "restarted_sticky", "as": "u_config_sync.restarted_sticky", "clock": "clk_smp"}
  ],
  "revision": {"register": "u_config_sync.answer_data", "from": 3, "to": 4}
}
