rtl/tile_schedule_pkg.sv
rtl/center_stream.sv
rtl/clock_gate.sv
rtl/column_staging.sv
rtl/direction_or.sv
rtl/direction_port.sv
rtl/drain_fifo.sv
rtl/engine_sequencer.sv
rtl/factor_bank.sv
rtl/factor_drain.sv
rtl/latency_monitor.sv
rtl/pixel_input.sv
rtl/projector.sv
rtl/register_port.sv
rtl/reset_sync.sv
rtl/rotation_tile.sv
rtl/rotation_unit.sv
rtl/schedule_control.sv
rtl/score_fifo.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/sunflower_pca.sv
rtl/sync_2ff.sv
rtl/sync_2ff_clear.sv
rtl/tile_activity.sv
tb/sunflower_model.sv
tb/sunflower_stimulus.sv
tb/sunflower_pca_tb.sv
