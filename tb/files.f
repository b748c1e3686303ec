rtl/arbiter.sv
rtl/channelizer.sv
rtl/clock_gate.sv
rtl/revision_tie.sv
rtl/coef_store.sv
rtl/commutator.sv
rtl/config_ring.sv
rtl/config_sync.sv
rtl/cordic.sv
rtl/discriminator.sv
rtl/fft16.sv
rtl/history_recorder.sv
rtl/hop_tracker.sv
rtl/polyphase_mac.sv
rtl/ram_256x64.sv
rtl/ram_64x256.sv
rtl/ram_64x28.sv
rtl/regfile_128x64.sv
rtl/reset_sync.sv
rtl/smp_capture.sv
rtl/synchronizer.sv
rtl/trace_formatter.sv
rtl/trace_output.sv
rtl/tsa.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram7_64x28.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeregfile_128x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
sim/cells/TIEHIx1_ASAP7_75t_R.sv
sim/cells/TIELOx1_ASAP7_75t_R.sv
tb/tsa_ring_master.sv
tb/tsa_trace_monitor.sv
tb/tsa_tb.sv
tb/status_order_check.sv
