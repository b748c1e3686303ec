-f tb/files.f
tb/history_setting_check.sv
tb/history_setting_tb.sv
